Partition at G = 3: flow fixes after the first sign-off
========================================================

The first whole sign-off of the routed partition missed three items that
belong to the flow: the slew of the ``scan_en`` tree, the unbuffered
``scan_out`` ports and hold at FF. All three were fixed in the settings and
the stitcher, and the partition was built again from synthesis with
``make gemv_part-final NUM_CORES=7``. The netlist, floorplan and pin plan
came out as before, since only the settings file changed.

Slew on the scan_en tree
------------------------

After routing, 37 pins of the ``scan_en`` tree reached 332 ps at SS against
the 320 ps limit. The miss was already present at global route, where the
old database gave 20 ``SE`` pins over the limit with the sign-off SDC:

.. code-block:: text

   _36446_/SE                            320.000  332.276  -12.276 (VIOLATED)
   _36447_/SE                            320.000  332.225  -12.225 (VIOLATED)
   gen_group[2].u_fifo.entry[6][19]$_DFFE_PP_/SE  320.000  324.540   -4.540 (VIOLATED)

The flow leaves ``scan_en`` free, so it times the ``SE`` pins of the clock
gates at the functional period, and they are its worst setup endpoints. The
repair at global route found one slew violation and fixed it, and setup repair
then removed three buffers on those paths, which put 111 loads on a single
``BUFx10`` (``place2204``). Two settings now guard the tree:

* ``SLEW_MARGIN = 15``, so that ``repair_design`` aims at 272 ps at
  placement and at global route.
* ``SKIP_BUFFER_REMOVAL = 1``, so that setup repair no longer takes buffers
  out of the tree.

Note that ``SKIP_BUFFER_REMOVAL`` was added to the settings while the clock
tree step of this run was already going, and it reached only global route. The
tree step's repair removed no buffer, so the result is the one a run with the
setting from the start would give, but the stamps of synthesis to clock tree
hold the earlier settings and the next ``make gemv_part-final`` will redo
every stage.

Scan outputs
------------

ORFS buffers the ports in global placement, before the chains are stitched,
so each ``scan_out[c]`` ended up on the net of its chain's last flop, which
also drives logic. The stitcher now drives each port through
``scan_out_buffer_c`` (``BUFx2_ASAP7_75t_R``), placed at the pin and left to
legalization. The cell is named by ``SCAN_OUT_BUFFER``, which only the
partition sets, so the top's flow is unchanged. All 20 ports were driven by
their buffer, with no other load on the port net, in the clock tree database.

Hold at FF
----------

Hold at FF missed by up to 1.5 ps once the wires were extracted, at bank 2
``wd_in[62]`` and two ``cfg_*`` inputs. The flow lost up to 9 ps of hold
between the global route estimate and extraction. ``HOLD_SLACK_MARGIN`` is
now 20 ps, which also covers the few picoseconds that flat timing at the top
reads worse than the block alone.

Global route
------------

Read with the sign-off SDC (test pins held), the global route parasitics and
one corner a session:

.. code-block:: text

   == gemv_part_func.sdc corners slow
   worst slack max 9.47
   worst slack min 44.00
   == gemv_part_func.sdc corners fast
   worst slack min 15.56

No pin exceeded its slew or capacitance limit at SS. The clock tree step
inserted 2,877 hold buffers (4,111 before) and global route 397 (482 before).
The worst setup path is still ``gen_group[2].u_ctrl.ahead[4]`` in the group
controllers, 10.6 ps worse than before.

The larger hold margin costs cells. The clock tree step grew the netlist from
20,737 to 28,814 cells (25,717 before), nearly all of it buffers on the scan
inputs, and global route ended at 29,212 cells and 59.1% utilization.

=================================== ============ ============
figure at global route              before       after
=================================== ============ ============
setup WNS, func at SS (ps)          +20.1        +9.5
hold WNS, func at FF (ps)           +7.3         +15.6
pins over the slew limit at SS      20           0
``scan_out`` ports on a buffer      0 of 20      20 of 20
global route overflow               0            0
cells (no taps or fill)             26,197       29,212
standard cell area (um2)            3,775        3,994
utilization                         57.1%        59.1%
=================================== ============ ============

Detailed routing
----------------

Detailed routing was stopped in its fourth iteration, after 48 minutes, to
keep to the time set for this run. It was slower than before (13.2 and
15.6 minutes for the first two iterations, against 10.1 and 13.4), as the
netlist had 3,000 more cells:

================ ============ ============
iteration        markers now  markers before
================ ============ ============
0                6,814        7,047
1                963          898
2                713          660
3                61           13
================ ============ ============

Not run or not checked
----------------------

* The route was not finished, so there is no final database, extraction, GDS
  or layout picture from these settings. ``6_final.odb``, ``6_final.gds`` and
  ``gemv_part_final.png`` are still those of the earlier run, while
  ``4_cts.odb`` and ``5_1_grt.odb`` in the same results folder come from this
  one. Do not write the top's views from that folder until the route is done.
* The whole sign-off was not run again, so the slew, ``port_buffers`` and
  hold rows stay open. The fixes are shown only at global route.
* ``make check-own OWN_LEVEL=gemv_part`` was not run, because it reads the
  final database and sign-off's netlist and parasitics.
* Whether 61 markers after the third iteration clear as easily as the 13 of
  the earlier run is not known.
* Because ``SKIP_BUFFER_REMOVAL`` entered the settings during the run, the
  stamps from synthesis to clock tree do not match the settings, and the next
  ``make gemv_part-final NUM_CORES=7`` starts again from synthesis (about
  15 minutes before detailed routing, which takes about 50).
