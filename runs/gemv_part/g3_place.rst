Partition at G = 3: synthesis and placement
===========================================

The partition was rebuilt with ``LANE_GROUPS`` at 3 by
``make gemv_part-place NUM_CORES=7``. Synthesis, floorplan and placement took
4.5 minutes.

Trial count
-----------

The synthesis at G = 3 is the trial count that sets ``LANE_GROUPS``. At G = 4
it gave 29,298 cells a partition.

.. code-block:: text

   == gemv_part after synth (1_synth.odb)
   cells 21121 (flops 4118, scan flops 0, clock gates 79, buffers 1308), taps 0, macros 4
   area: standard cells 2880 um2, macros 2809 um2
   Vt share: LVT 21.6%, RVT 64.9%, SLVT 13.5%

The weight FIFOs shrink from 2,560 to 1,920 flops, and one lane group, its
address generator and a quarter of the read crossbar go with them.

Floorplan
---------

The core had been sized from the first synthesis at G = 4 and would have
started at 44% with the smaller netlist. It is sized again for 52% on the
netlist that enters placement. The scan swap raises the cell area from
2,880 to 3,180 um2, and with the four banks (2,809 um2) the core needs
11,518 um2. The macro stacks fix the height at 121.50 um, so the width falls
from 112.32 to 94.82 um (1,756 sites). The floorplan then starts at 52.0%.

The pin plan had four weight slices written into it. It now reads every bus
width from the netlist, centres each 40-bit slice on its group's third of the
south edge and splits the other pins around the middle slice. The 20 scan
chains hold 205 or 206 flops, and every chain end lies within 8 um of the
spine edge.

``scan_en`` and ``rst_n`` each reach a single buffer at the pin now
(``BUFx12`` and ``BUFx3``), because the flow reads the functional SDC with
``GEMV_TEST_PINS_FREE`` set and the resizer builds a tree behind them. With
the case analysis in force the pin drove about 4,200 SE pins on one net, which
the top saw as 6 pF. ``test_mode`` is unread in the partition and has no
load.

Results
-------

Timing at placement is at SS with ideal clocks. The banks of each stack
were later set 0.48 um apart for routing (partition route record), and the
figures are from the placement that followed. The first placement gave
20,723 cells and +92.8 ps.

================================ ============ ============
figure                           G = 4        G = 3
================================ ============ ============
cells after synthesis            29,298       21,121
flops                            5,355        4,118
clock gates                      104          79
core (um)                        112.32 x     94.82 x
                                 121.50       121.50
cells after placement            27,211       20,716
standard cell area (um2)         4,150        3,162
utilization                      51.0%        51.8%
setup WNS after detailed place   +73 ps       +93.0 ps
================================ ============ ============

The floorplan check passes with no miss (utilization, keep-outs, pins on M5
of the south edge, supply pins on M6, 20 chains traced), and the flow checks
pass in all three modes on ``3_place.odb``. The worst paths at placement run
inside the lanes, from an activation register to a product register, 18 to 20
cells deep.

Not checked
-----------

The runs used the working copy of ``rtl/gemv_defs.vh`` with ``LANE_GROUPS``
at 3 before that change was committed. The synthesis stamp hashes the RTL it
reads, so a commit with other content would rerun the block.
