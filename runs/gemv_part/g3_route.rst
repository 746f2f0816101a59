Partition at G = 3: routing, final and sign-off
===============================================

The partition was routed on M2 to M6 and finished to GDS with
``make gemv_part-final NUM_CORES=7``. The timing figures come from a separate
session for each corner with the sign-off SDC (test pins held), read with
global-route estimates or with the flow's extracted ``6_final.spef``.

Abutting banks
--------------

The first route stopped with two M4 spacing markers, one at each stack, that
detailed routing could not clear after 20 iterations:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:gen_bank\[3\].u_sram.u_macro net:gen_bank\[2\].u_collar.mem_rdata\[0\]
           bbox = (79.1640, 80.5440) - (79.1880, 80.5920) on Layer M4

The upper bank's ``rd_out[0]`` lies 48 nm above its lower edge, and the
banks of a stack abutted, so the pin's M4 access ran into the lower bank's
obstruction. That run was stopped. ``macros.tcl`` now leaves 0.48 um (ten M4
tracks) between the banks of a stack, which moves banks 1 and 3 down to
y = 38.064 um. No row fits in the gap. The floorplan, placement and tree were
run again, and the second route ended with no marker after 6 iterations in
44 minutes.

ORFS's ``do-final`` writes no GDS, so the ``final`` target of every level now
also runs ``do-gds`` and checks for ``6_final.gds``.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              226457         59242           26.16%             0 /  0 /  0
   M3              313456        104681           33.40%             0 /  0 /  0
   Total          1233946        213827           17.33%             0 /  0 /  0

At global route, setup was +20.1 ps at SS and hold +7.3 ps at FF, after the
flow added 482 hold buffers there. The worst setup path is again
``gen_group[0].u_ctrl.d_last`` to ``gen_group[2].u_ctrl.ahead[3]``. After
detailed routing and extraction it gained 29 ps.

Results
-------

=================================== ============ ============ ============
figure                              clock tree   global route final
=================================== ============ ============ ============
setup WNS, func at SS (ps)          +50.9        +20.1        +48.9
hold WNS, func at FF (ps)           +9.5         +7.3         -1.5
global route overflow               none         0            none
detailed route markers              none         none         0
cells (no taps or fill)             25,717       26,197       26,197
standard cell area (um2)            3,740        3,775        3,775
utilization                         56.8%        57.1%        57.1%
=================================== ============ ============ ============

The final database holds 31,360 fill and decap cells, 121,981 um of signal
wire and 240,599 vias. The bank clocks arrive at 325 to
335 ps at SS against a register median of 307 ps (gated) and 320 ps
(ungated).

Hold at FF now misses by up to 1.5 ps on three endpoints, which the margin of
10 ps in the flow did not cover once the wires were extracted:

.. code-block:: text

   gen_bank[2].u_sram.u_macro/wd_in[62] (fakeram_256x64)  258.00  256.45   -1.54 (VIOLATED)
   cfg_span_q[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  208.45  207.07   -1.37 (VIOLATED)
   cfg_words_q[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  209.50  208.46   -1.03 (VIOLATED)

The first is the SRAM's 50 ps hold at bank 2, which is clocked 49 ps after
the launching ``act_data_q`` register. The other two run from the ``cfg_*``
ports, whose minimum input delay of 0 counts from the mean clock arrival. The
fix is a hold repair on the routed database with the extracted parasitics,
or a larger ``HOLD_SLACK_MARGIN`` and a new tree and route.

Views for the top
-----------------

``make gemv_top-views gemv_part_PLACED_DB=build/gemv_part/results/asap7/gemv_part/base/6_final.odb``
writes the LEF and the three Liberty views from the final database, one
corner a session. The check run wrote them to a folder of its own
(``GEMV_TOP_VIEWS=build/gemv_part/views``) to leave the top's views alone.
``scan_en`` now loads 1.26 fF in the slow view.

The layout picture is ``gemv_part_final.png`` beside this record.

Sign-off
--------

``signoff run signoff/gemv_part.toml --out build/signoff/gemv_part --record``
took 10 minutes on 6 cores and ended in ``SIGNOFF FAIL``. Of 27 checks that
applied, 22 passed, among them routing, drc, lvs, equiv, rtl, gatesim, sdc,
constrained, exceptions, clocks, corners, ir and power. Sign-off's own
extraction gives the same setup slack as the flow's (+48.9 ps).

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail slew/func/SS: 37 pins over; worst place2201/A 0.3319 ns (at most 0.32), place2203/A 0.3319 ns (at most 0.32)
   fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   fail hold/func/FF: -0.001545 ns (at least 0), act_data_q[62]$_DFFE_PP_/QN to gen_bank[2].u_sram.u_macro/wd_in[62]
   fail branches: 82.812 % (at least 90), 106 of 128 covered
   fail all: 66.667 % (at least 85), 20 of 30 caught

============================ ============================================ ==============
item                         cause                                        status
============================ ============================================ ==============
structure: unread_input      ``test_mode`` has no reader in the partition allowed, passes
electrical: slew, 3 modes    ``scan_en`` tree, 332 ps against 320 ps      pending
                             after routing, no slew margin in repair
electrical: port_buffers     ``scan_out`` on the last flop of each chain  pending
slack: hold at FF, 2 modes   bank 2 ``wd_in[62]``, -1.5 ps                pending
coverage: branches           bench, 82.8% against 90%                     pending
mutants: all                 bench, 66.7% against 85%                     pending
============================ ============================================ ==============

The unread ``test_mode`` is now listed under ``[[allow]]`` with its reason,
and ``--only structure`` passes with it. The three flow items need one more run from placement: a slew margin for
``repair_design``, a buffer between each ``scan_out`` port and its chain's
last flop after stitching, and a larger hold margin (or a hold repair on the
routed database). The bench items belong to the top bench.

Own checks
----------

``make check-own OWN_LEVEL=gemv_part`` on the final database, with sign-off's
netlist and parasitics:

========================= ==================================================
check                     result
========================= ==================================================
Vt share                  pass, SLVT 8.5% (2,232 cells)
utilization               57.1% against the 52% start target (reported)
scan chains               pass, 20 chains, 4,118 flops
macro slack, func at SS   pass, 171.7 ps into and 116.4 ps out at worst
macro slack, mbist at SS  pass
clock tree, 9 runs        pass (no limit given), latency 222 to 335 ps at SS,
                          131 to 200 ps at FF in func
scan shift                pass, 20 chains of 205 or 206 flops, no wrong bit
xprop after reset         pass on the RTL, 101 cycles
flat timing, 9 runs       fail in 5: hold at FF -9.9 ps in func and mbist
                          (``w_data[401]`` into ``u_wt_ingress``), and in
                          shift -56 to -86 ps at every corner (``SI`` pins of
                          ``u_wt_ingress.data_q``); setup passes
========================= ==================================================

The worst flat misses end on registers of the top, and the top's netlist and
parasitics came from its own sign-off run at the time. The check reports only
the worst paths, so misses inside the partition are not ruled out by it.

The skew figures of the clock tree check (198 ps setup at SS in func) take
the gated branches and the banks together, and no limit is set for them.
