Top route, GDS and sign-off at G = 3
=====================================

The top from the second clock tree (see the clock tree record at G = 3) was
routed on M2 to M7 with ``make gemv_top-route``, and ``make gemv_top-final``
wrote ``6_final.odb`` and the GDS (RTL as of commit d59534c, flow as of
commit e8a0eb9). The partition views are the same as for the tree, from the
partition's clock-tree database. Its final GDS did not exist yet, so the
top's GDS holds an empty ``gemv_part`` cell (``GDS_ALLOW_EMPTY``).

Results
-------

=================================== ===========================================
figure                              value
=================================== ===========================================
global route                        no overflow, 289.5 mm; M2 18.2%, M3 18.5%,
                                    M4 24.3%, M5 12.4%, M6 19.4%, M7 0.9%
after global route repair           setup WNS -21.3 ps, TNS -81.3 ps (4
                                    endpoints), hold +10.0 ps, 273 hold buffers
detailed route                      0 violations after 6 iterations (4,920,
                                    560, 292, 1, 1, 0), 22 min 38 s on 7
                                    threads, 11.3 GB at peak
signal wire                         262.4 mm, 147,104 vias, none above M7
placed cells (sign-off)             14,577, 2,395 um2, utilization 74.1%
sign-off setup slack (SS)           +2.9 ps func and mbist, +907 ps shift
sign-off hold slack                 +0.1 ps func at FF, -89.6 ps shift at SS
clock latency, skew, slew           496 ps, 75 ps, 25.6 ps (top registers)
port skew                           51.5 ps
=================================== ===========================================

Global routing showed the spine well inside its capacity (M4, the busiest
layer, at 24%). The setup misses left after global route were the result
buffer's clock gate enables from ``res_ready``; with the extracted wires
sign-off finds +2.9 ps at SS, so the estimate was pessimistic there.

The polygon die
---------------

The first final report stopped in its own obstruction clean-up:

.. code-block:: text

   write_db .../6_final.odb
   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

OpenROAD reserves obstructions over the notch of a polygon die. The final
report hook now skips reserved obstructions when the report clears the
routing obstructions, and the rerun wrote the DEF and the GDS. The GDS outline
is the six-vertex die (layer 235/0, from 0,0 to 240.408,286.2 less the notch
from x = 211.032 and y = 160.92), and no other shape lies inside the notch.
Sign-off passed ``placement`` and ``routing`` (with ``inside``) on it.

Sign-off
--------

The whole run (``signoff run signoff/gemv_top.toml --record``), with the
register map's constant and unread bits and the scan pass-through listed,
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, parasitics, corners,
clocks, sdc, constrained and exceptions. Its verdict is FAIL, because the
pending row for ``power`` no longer covers a miss (the row has since been
removed).

=========== ========= ========================================================
check       verdict   cause
=========== ========= ========================================================
electrical  open      29 slews over 320 ps at SS (worst 420 ps on an output
                      buffer's input), 30 unbuffered own scan ports
slack       open      shift hold -89.6 ps at SS on the 16 own chain inputs
ir          open      3.84% on VDD and 1.60% on VSS against 1.0%
drc         open      empty partition cell, and 91 M6.W.2 markers (vertical
                      M6 wider than 640 nm) in the spine near x 154 to 165 um
lvs         open      empty partition cell, connections not traced
levels      open      the partition's own run does not pass yet
goals       open      the locked rate bar is still for G = 4
=========== ========= ========================================================

An earlier whole run, before the register map and the scan pass-through were
listed, failed ``structure`` on 16 constant outputs and 16 unread inputs and
``crossings`` on 80 scan paths into the partitions. ``--only
structure,crossings`` passed once they were listed.

The slews and the shift hold come from the last flow changes. Moving the
output buffers onto their pins left their inputs on long wires, which the
global-route repair did not fully mend. The own chains are stitched after
the ports are buffered and the flow times only func mode, so ``scan_in[80]``
to ``[95]`` reach their first flops with no buffer and no hold repair. A
later pass should buffer the chain ports in the stitcher and give the shift
paths a minimum delay in the flow's SDC.

================================ ========== ========== ========== ===========
run                              setup WNS  hold WNS   DRT        final
================================ ========== ========== ========== ===========
first tree, routed               -201.7 ps  +10.0 ps   287 left   not run
                                 (global)              (stopped)
second tree, routed              +2.9 ps    -89.6 ps   0          GDS written
                                 (sign-off) (shift)
================================ ========== ========== ========== ===========

Failed, not run or not checked
------------------------------

- The views are from the partition's clock-tree database. The top was not
  redone with the partition's final views, which did not exist in time, so
  ``levels``, ``drc`` and ``lvs`` stay open.
- The drop is static and fed at the M9 pins, and the partitions' power is
  only what their Liberty states, so the drop figures are estimates.
- The deck ran on 145 of the die's 725 windows.
- Timing inside the partitions rests on their views. Flat timing across both
  levels (``make check-own-flat-timing``) was not run.
