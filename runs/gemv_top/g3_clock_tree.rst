Top placement and clock tree at G = 3
======================================

The top was synthesized, placed and given its clock trees at ``LANE_GROUPS``
= 3 (RTL as of commit d59534c), with ``make gemv_top-place`` and ``make
gemv_top-cts``. The partitions are represented by views written from the
partition's clock-tree database at G = 3 (96.984 x 123.66 um, placed from
the same partition RTL as the commit). Its ``scan_en`` pin now loads 1.4 fF,
so timing-driven placement is on again. Repair sees SS and FF.

Results
-------

=================================== ===========================================
figure                              value
=================================== ===========================================
die bounding box                    240.408 x 286.2 um, notch 29.376 x 125.28 um
cells at synthesis                  9,652 (3,524 flops, 24 clock gates,
                                    577 buffers), 1,497 um2
cells after placement               11,165 and 2,882 taps, 1,904 um2
utilization                         73.3% (cells and macros over the core)
placement setup WNS, TNS            +20.7 ps, 0
scan                                3,520 flops in chains 80 to 95: the 123
                                    ``aclk`` flops in chain 80, 226 or 227
                                    ``clk`` flops in each of the others
partition tree depth (view)         251 ps at SS, 160 ps at FF (middle of
                                    214 to 288 ps at SS)
=================================== ===========================================

Synthesis at G = 4 gave 10,168 cells and 1,590 um2. The floorplan check
passes with every chain traced. The reset paths of the G = 4 run
(``u_rst_sync_core.stage2`` to ``w_ready`` at -52 ps and to the partitions'
``rst_n``) are no longer among the worst at placement, and after the tree the
partitions' ``rst_n`` had +7.9 ps, so no duplicated reset register is needed
for now.

First clock tree
----------------

With the partition pins on the tree and no other change, the tree builder
put the top's registers at 651 ps at SS. The setup WNS after repair was
-188.6 ps (TNS -1,238 ps), all on clock gate enables and the sequencer's
quotient. Hold closed at +9.8 ps with 2,893 HB cells. After global routing
the WNS was -201.7 ps.

Two things set that latency. The tree builder balanced the registers against
the clock gates' subtrees, with 48 delay buffers on the register trunk. The
worst subtree belonged to the result buffer's gate, which drives 256
registers from y = 4 um to y = 146 um. Its split left the original gate at
y = 125 um with the lowest band of registers, so its subtree began with a
120 um trunk:

.. code-block:: text

   u_result_buffer.head_data\[195\]$_DFFE_PP_/CLK SDFHx1_ASAP7_75t_L ( 227.1    4.2) 793/15
   clkbuf_3_7_0__07857_/A                     BUFx24_ASAP7_75t_L     ( 230.6    3.9) 757/41
   clkbuf_0__07857_/A                         BUFx24_ASAP7_75t_L     ( 220.1    3.6) 675/414
   _13951_/CLK                                ICGx1_ASAP7_75t_R      ( 204.5  125.4) 457/17

(arrival/slew in ps at SS). The same gate's enable comes from ``res_ready``,
and its clock arrived 380 ps ahead of the mean, which gave -177 ps there. The
input buffer of ``res_ready`` had also been pulled away from its pin, so the
port's own driver carried 24 fF (115 ps).

The fix places every copy of a split gate, the original too, in the middle of
its own band, and moves every port buffer onto its pin after global
placement. Without balancing, the registers then arrive at 382 ps at SS, and
only 10 delay buffers are added by the tree builder. The partition pins and
the ``aclk`` tree are delayed to meet them.

Second clock tree
-----------------

.. code-block:: text

   [INFO FLW-0952] clock: slow clk 484.7 aclk 493.9 ps, u_part0 495.4, u_part1 492.4, u_part2 494.1, u_part3 491.0
   [INFO FLW-0952] clock: fast clk 298.9 aclk 290.1 ps, u_part0 313.4, u_part1 305.9, u_part2 312.4, u_part3 304.7
   [INFO FLW-0954] clock: 19 delay buffers added
   [INFO RSZ-0032] Inserted 1283 hold buffers.
   worst slack max -8.45
   worst slack min 9.56
   tns max -33.07

The partitions' registers (pin arrival plus the view's depth) lie within
11 ps of the top's mean arrival at SS and within 15 ps at FF. ``aclk`` is
within 9 ps of ``clk`` at both corners.

================================== ========== ========== ============ =============
run                                registers  setup WNS  setup TNS    hold buffers
                                   (SS mean)
================================== ========== ========== ============ =============
partition pins on the tree (G = 4) 658 ps     not run    not run      not run
first tree, pins on a branch       651 ps     -188.6 ps  -1,238 ps    2,893
second tree, gates in their bands, 485 ps     -8.5 ps    -33.1 ps     1,283
port buffers on their pins
================================== ========== ========== ============ =============

Early sign-off on the first placed database failed ``constrained`` in func
and mbist on one item, ``clk`` to ``aclk`` into
``u_axi_regs.ar_addr[0]$_DFFE_PP_/SI``. That flop heads chain 80, whose
``scan_in`` carried a ``clk`` input delay. Chain 80's ends now count against
``aclk``.

Failed, not run or not checked
------------------------------

- The first tree was routed as far as the third detailed-routing iteration
  (287 violations left) and then stopped, because the second tree replaced it.
- The partition views come from its clock-tree database, not its final one.
  Its latency will move with routing.
- The remaining setup misses after the tree are the ``res_ready`` paths to the
  result buffer's clock gates and to ``u_sequencer.layer_run``.
- Hold repair uses the HB delay cells, which the flow otherwise bars. Their
  routability was not judged apart from the routing run.
