Top power grid at G = 3
=======================

The top grid was rebuilt against the two sign-off misses that it caused in
the route run (runs/gemv_top/g3_route.rst): a static drop of 3.84% on VDD and
1.60% on VSS against the top's limit of 1.0%, and 91 M6.W.2 markers in the
spine. The new grid is in ``flow/gemv_top/pdn.tcl`` as of this record. The
top has not been rebuilt with it yet, so every figure below comes from the
grid placed on copies of the top's own databases.

Grid
----

========================= =============================== ===============================
item                      before                          after
========================= =============================== ===============================
M5 straps (top rows)      0.12 um, 10.8 um pitch          0.12 um, 5.4 um pitch, a pair
                                                          just inside the east column
M8 straps                 1.6 um, 21.6 um pitch,          1.6 um, 5.4 um pitch, 1.0 um
                          0.8 um apart, VSS first         apart, VDD first
M9 straps (pins)          1.6 um, 21.6 um pitch,          1.6 um, 10.8 um pitch,
                          0.8 um apart                    1.0 um apart
M7 straps (partitions)    0.544 um, 10.8 um pitch         0.544 um, 5.4 um pitch, a pair
                                                          centred on each partition
V6 to the partition pins  6 cuts (0.34 by 0.08 um)        28 cuts (0.078 um)
M5 to M8 stacks           20 cut rows, M6 landing         6 cut rows, M6 landing
                          1.574 um tall                   0.454 um tall
========================= =============================== ===============================

Static drop
-----------

Two parts of the old grid set the drop. The first is the partitions' feed.
Their current reached the M6 supply pins only through M7 straps every
10.8 um, which met M8 every 21.6 um, so the end segments of the straps over
the north partitions ran 15 to 17.6 um from the nearest M8 of their net. The
drop analysis also draws a partition's current at the middle of each of its
M6 pins. The current of each pin therefore flowed along the 0.288 um pin
from the nearest strap, 2.6 um away, through one 6-cut V6 array.

The second is the top's own rails. The last M5 strap stood at x 229.3 um,
which left 10 um of the core's east edge on the 18 nm M1 and M2 rails alone,
and the port and hold buffers sit exactly there. This also explains the
difference between the rails. Every rail serves the rows on both sides, and
where two busy rows meet at a VDD rail, that rail carries both rows' current
while their VSS current divides between two rails. In the solution with the
workload's power the shared VDD rail at y 157.95 um dropped 25.7 mV, against
10.9 and 6.3 mV on the two VSS rails of the same buffers. The bottom VDD rail
(y 0.81 um) does the same for the first two rows of result port buffers, and
the lowest VDD strap on M8 was 2.4 um further from it than the VSS strap.

The new grid halves both strap pitches, puts a VSS and VDD pair over the
middle of each partition, uses 78 nm V6 cuts (28 to a crossing) and starts
M8 with VDD at the south edge. The M5 offset puts a pair just inside the
west end of the east column and the last pair 3.4 um from the east edge.
The M7 offset is computed from the partition's width, so that the pair stays
centred if the partition changes size.

Method
------

The grid was built on a copy of the routed top (``6_final.odb``) after its
own grid was removed, and OpenROAD's ``analyze_power_grid`` was run on each
rail. The old grid rebuilt this way gave the same figures as the database's
own grid (2.80% and 2.45%). Each partition draws 41.27 mW, its own sign-off
figure, set with ``set_pdnsim_inst_power``, and the top's cells draw what
``report_power`` gives at the default activity (7.45 mW at TT, 0.7 V). M8 and
M9 were run twice, once at the flow's values from ``rc.tcl`` (0.336 and
0.356 ohm a square) and once at the 0.401 ohm a square that sign-off uses
(closing notes of the sign-off tool, section "asap7, at 20,000 cells and
more"). A third run, at sign-off's M8 and M9 values, took the top's cell
power from an earlier sign-off power table of the workload, which names
28,164 of the present instances (11.9 mW in all). The old grid read 3.67% on VDD in that run, at the hold
buffers on the east edge, close to the 3.84% of sign-off.

.. code-block:: text

   old grid, default activity        new grid, default activity
   Net              : VDD            Net              : VDD
   Worstcase IR drop: 1.96e-02 V     Worstcase IR drop: 3.90e-03 V
   Percentage drop  : 2.80 %         Percentage drop  : 0.56 %
   Net              : VSS            Net              : VSS
   Worstcase IR drop: 1.71e-02 V     Worstcase IR drop: 3.62e-03 V
   Percentage drop  : 2.45 %         Percentage drop  : 0.52 %

Results
-------

The worst instance is given for each rail, with its position in um.

=============================== ============================ ============================
case                            before                       after
=============================== ============================ ============================
flow M8 and M9 values, VDD      2.80%, output908             0.56%, ``u_part3``
                                (238.49, 0.81)               (152.17, 63.90)
flow M8 and M9 values, VSS      2.45%, ``u_part1``           0.52%, ``u_part1``
                                (152.17, 221.91)             (152.17, 221.91)
sign-off M8 and M9 values, VDD  2.81%                        0.57%, 4.01 mV, ``u_part3``
sign-off M8 and M9 values, VSS  2.52%                        0.53%, 3.73 mV, ``u_part1``
workload table, VDD             3.67%, hold5004              0.61%, clock buffer
                                (239.25, 157.95)             ``clkbuf_4_6_0_core_clk_regs``
                                                             (163.57, 127.71)
workload table, VSS             2.52%, ``u_part1``           0.64%, input469
                                                             (217.11, 159.30)
partitions at 49.5 mW (+20%)    not run                      0.69% VDD, 0.64% VSS
=============================== ============================ ============================

The mbist mode was not given its own figure. The SRAMs draw their Liberty
power on every clock edge, and the partition's workload already clocks them
every cycle, so their power does not rise in mbist. The run with the
partitions 20% higher stands in for the rest of the logic.

M6.W.2 markers
--------------

The DRC run on the present top (``signoff run signoff/gemv_top.toml --only
drc``) found 88 M6.W.2 markers in its 145 windows. Every one of them is the
M6 landing of an M5 to M8 via stack, 0.05 um wide and 1.58 um tall, where a
0.12 um M5 strap crosses a 1.6 um M8 strap, for example at (164.36, 135.54).
The markers lie in the spine, the east column and the routing channel,
wherever the sampled windows met such a crossing. Partition pins, the M7
straps and signal routing have none.

.. code-block:: text

   fail rule/M6.W.2: 88 of 'Max. vertical width of M6 : 640nm' at (164.36, 135.54) in gemv_top,
        (164.56, 137.94) in gemv_top, (153.76, 137.94) in gemv_top and 85 more

The stacks now have six cut rows, and their M6 landing is 0.454 um tall.
The kit's deck was run on six windows of a GDS written from the floorplan
database with each grid (the spine at x 150 to 170 um, the south end of the
east column, the middle of ``u_part2``, the north partitions' edge, the
routing channel and the east edge), with the partition's own layout merged
in. Markers centred within 0.6 um of a window's cut edge were left out.

=============== ================== ==================
rule            old grid           new grid
=============== ================== ==================
M6.W.2          20 in 5 windows    0
M8.S.8          6                  0
M9.S.8          6                  0
V6.S.1-2-3      0                  0
=============== ================== ==================

The M8 and M9 pairs now stand 1.0 um apart, which also clears M8.S.8 and
M9.S.8. Sign-off counts those two rules among the markers that stock blocks
break too. The other markers in the windows are in the same stock rules
(V2.M3.AUX.2 to V7.M8.AUX.2, and cell rules inside the partition). The AUX
counts rise with the number of cuts, for example V7.M8.AUX.2 from 567 to
3,087 over the middle of ``u_part2``.

Routing resources
-----------------

Global routing of the clock-tree database on M2 to M7, with the flow's
derating of 0.25, was run with each grid.

===================== ================ ================
figure                old grid         new grid
===================== ================ ================
M5 resources          488,275          473,768
M6 resources          332,406          328,953
M7 resources          337,067          330,191
M5, M6, M7 usage      12.5, 18.9,      13.2, 19.6,
                      1.2%             1.9%
overflow              0                0
extra iterations      3                3
wire length           290.1 mm         290.8 mm
===================== ================ ================

Failed, not run or not checked
------------------------------

- The top was not rebuilt with the new grid, and no sign-off ``ir`` or
  ``drc`` check has run on it. Detailed routing over the new stacks is
  unchecked.
- The workload run is an estimate. The power table comes from an earlier
  netlist, and 28,164 instances matched by name while the rest kept the
  default activity.
- The partitions' power includes the SRAMs' abstract Liberty model, so
  every drop figure is an estimate.
- The deck ran on six windows only, not on the whole die.
- No mbist workload exists, so that mode is covered only by the run with
  20% more partition power.
