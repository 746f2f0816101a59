Top placement run
=================

The top was synthesized and placed on the notched floorplan at 943 ps, from
the RTL as of commit 1b91779 (``LANE_GROUPS`` = 4). The partitions are represented by views written
from the partition's database after its clock tree (114.48 x 123.66 um), and
the top is timed at the slow corner (SS, 0.63 V, 100 C). The top's clocks are
ideal, and the flow reads the func SDC with the test pins free.

Results
-------

=================================== ===========================================
figure                              value
=================================== ===========================================
die bounding box                    275.184 x 286.2 um, notch 29.376 x 125.28 um
spine height                        35.64 um
cells at synthesis                  10,168 (3,835 flops, 22 clock gates), 1,590 um2
cells after placement               12,635 and 2,941 taps, 2,258 um2
utilization                         75.5% (cells and macros over the core's box),
                                    about 14% of the top's own rows
scan                                3,831 flops in chains 80 to 95, 239 or 240
                                    each
setup WNS, TNS                      -52.4 ps, -101.4 ps (4 endpoints)
hold WNS                            +11.2 ps (ideal clocks)
global route                        no overflow after 7 extra iterations,
                                    344 mm of wire
nets across the spine's east end    1,227 (54% of the 2,288 tracks)
=================================== ===========================================

The global router used 22.7% of M2, 26.9% of M4 and 19.7% of M6 over the
whole die. At the spine's east end its guides carry 447 nets on M2, 510 on M4
and 301 on M6, which confirms the estimate of 1,250 nets behind the spine
height. The floorplan check passes, with every chain traced. An early
sign-off run on the placed database passed its lock, sdc, exceptions and tap
checks in all three modes and failed one item of ``constrained`` (see the
last section).

Worst paths
-----------

================================ ==================== ======== ====================================
start                            end                  slack    where the delay goes
================================ ==================== ======== ====================================
``u_rst_sync_core.stage2``       ``w_ready``          -52.4 ps 349 ps in the reset's buffer tree
                                                               (slews to 150 ps), then the ready
                                                               gate and the port buffer
``u_rst_sync_core.stage2``       ``u_part0/rst_n``    -23.3 ps the same tree and two long-wire
                                                               buffers to the west end, against the
                                                               view's 179 ps setup and 200 ps of
                                                               partition clock tree
``u_rst_sync_core.stage2``       ``u_part2/rst_n``    -17.9 ps as for ``u_part0``
``res_ready``                    ``u_sequencer.``     -7.8 ps  108 ps on the port net (23 fF), then
                                 ``layer_run``                 seven levels of logic
================================ ==================== ======== ====================================

The report lines of the first path:

.. code-block:: text

     2    2.3   39.4   63.6   63.6 v u_rst_sync_core.stage2$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    10   26.3  150.2  102.2  310.4 ^ _12621_/Y (BUFx2_ASAP7_75t_SL)
    10   17.4  102.2  102.2  412.6 ^ _13527_/Y (BUFx2_ASAP7_75t_SL)
     1   23.9  158.3   65.5  546.3 ^ output1260/Y (BUFx2_ASAP7_75t_L)
                             588.4   data arrival time
                             -52.4   slack (VIOLATED)

The flow repairs setup only after the clock tree. A ``repair_timing -setup``
run on the placed database, outside the flow, resized six cells (two
up-sizes and four Vt swaps) and left a WNS of +0.8 ps and no TNS, so the
misses are within reach of the normal repair. The reset paths are the ones to
watch, because the reset tree of 3,800 flops sits between the synchronizer
and every ready output and partition reset.

Causes and fixes
----------------

A hard placement blockage over the routing channel left the port buffers of
the notch's west edge with no legal site within reach, and 190 cells failed
legalization on the first trial with a stand-in partition. The channel now
holds cells at the normal density.

The func SDC holds ``scan_en`` by case analysis, and the resizer builds no
buffer tree on a constant net, so ``scan_en`` reached 3,858 pins as one net.
The flow now sets ``GEMV_TEST_PINS_FREE``, which leaves the test pins free in
its own reading of the SDC. Sign-off reads the case analysis as before.

Timing-driven placement stopped with ``RSZ-2008`` (wire step options empty)
on the port buffer that drives the partitions' ``scan_en`` pins. Each of
those pins loads 1.6 pF (6.3 pF in the latest view), because the partition
holds ``scan_en`` by case analysis as well and leaves it unbuffered. The top
places without the timing-driven mode until the partition buffers that pin.

With the larger partition, 67 repair buffers landed over the south
partitions, on the ``scan_in`` nets from the south end of the east edge to the
partitions' spine edges, and on weight nets over the north pair. The
legalizer reaches 27 um by default, and the middle of a partition is 62 um
from a row. The scan ends now stand at the spine's height, and the legalizer
may move a cell up to 70 um.

The 4.75 um channel between the pairs kept a 0.65 um sliver of rows, which
took 1,844 taps and endcaps and 23 stray inverters. The rows are now cut
2.7 um beside a partition, which leaves none there, and the tap count fell
from 4,821 to 2,941.

==================================== ============= ============= ============
run                                  legalization  WNS           TNS
==================================== ============= ============= ============
stand-in partition, channel blocked  190 failed    not reached   not reached
stand-in partition, channel open     passed        +7.1 ps       0
placed partition, timing-driven      RSZ-2008      not reached   not reached
placed partition (112.32 x 110.16)   passed        -96.6 ps      -100.3 ps
placed partition (114.48 x 123.66),  67 failed     not reached   not reached
scan ends at the south
the same, scan ends at the spine     passed        -59.2 ps      -108.8 ps
the same, no rows between the pairs  passed        -44.7 ps      -95.4 ps
views after the partition's tree     passed        -48.9 ps      -94.5 ps
the same, top chains stitched        passed        -52.4 ps      -101.4 ps
==================================== ============= ============= ============

Failed, not run or not checked
------------------------------

- The stitcher mixes ``clk`` and ``aclk`` flops in some chains. The early
  sign-off run fails ``constrained`` in func and mbist on three such steps
  (``clk`` to ``aclk`` into ``u_axi_regs.aw_addr[8]``, ``cmd_bist_q`` and
  one more ``SI`` pin), which have no bound. The chains must keep to one
  clock domain, or carry a lockup latch where they change domain.
- The partition views come from its database after the clock tree but
  before routing. Its ``scan_en`` pin loads 6.4 pF, and the top's slack on
  the partition pins will move with the routed views.
- Only the slow corner was examined, with ideal clocks. Hold at the fast
  corner, the clock tree, routing and the drop analysis were not run.
- The shift and mbist SDCs were read only by the early sign-off runs, not by
  the flow.
- The working copy of the RTL is moving to ``LANE_GROUPS`` = 3 (a 480-bit
  ``w_data``). The pin plan reads the widths from the netlist, but the top was
  not placed at that width, because the partition views are still for 4.
- The GDS of the polygon die and the decks were not exercised.
