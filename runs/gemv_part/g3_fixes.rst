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
