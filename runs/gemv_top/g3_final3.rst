Top at G = 3: rebuilt on the signed-off partition, with the new grid and an ECO
================================================================================

The top was built again from synthesis by ``make gemv_top-views`` and
``make gemv_top-final NUM_CORES=8``, on views written one corner a session
from the partition's signed-off ``6_final.odb`` (run part_g3_signoff3). The
run used the strengthened grid of the top grid record, the slew repair after
the port buffers move onto their pins, and a hold margin of 20 ps. The scan
port buffer hook of the earlier rebuild is gone.

Stages
------

================ ========== ===============================================
stage            time       note
================ ========== ===============================================
synthesis        0 m 58 s   9,652 cells
floorplan        1 m 11 s   notched die 240.408 x 286.2 um
global placement 3 m 59 s   16 chains (123 ``aclk`` flops in chain 80, the
                            rest at most 227); 965 port buffers moved onto
                            their pins
clock tree       3 m 31 s   result buffer gate split into 4 of 256
                            registers, 20 delay buffers, 1,815 hold buffers;
                            setup -3.0 ps, hold +19.4 ps (flow figures)
route            36 m 04 s  270 hold buffers at global route, setup +3.9 ps;
                            detailed route 29 m 53 s, clean after 5
                            iterations (5,603, 671, 458, 20, 0 markers)
final and GDS    2 m 26 s
================ ========== ===============================================

The tree put the partitions' registers (pin arrival plus the view's depth)
within 10 ps of the top's mean arrival at SS:

.. code-block:: text

   [INFO FLW-0952] clock: slow clk 471.6 aclk 469.9 ps, u_part0 464.3, u_part1 481.7, u_part2 462.7, u_part3 480.1
   [INFO FLW-0952] clock: fast clk 290.4 aclk 276.2 ps, u_part0 294.2, u_part1 299.1, u_part2 293.0, u_part3 297.8

Sign-off before the ECO
-----------------------

``signoff run signoff/gemv_top.toml`` gave 17 passes. Equivalence, the RTL
comparison, structure, gate-level simulation (24 runs), power, drop, DRC, LVS
and ``levels`` now pass, so the netlist faults of the earlier rebuild are
gone with its hook.

.. code-block:: text

   setup/func/SS  0.024834 ns
   hold/func/FF   -0.000663 ns, u_result_buffer.gen_buffer[3].entry[0][55]$_DFFE_PP_/QN to u_result_buffer.spare_data[247]$_DFF_P_/D
   slew/func/SS   37 pins over; worst _08661_/B 0.4442 ns (at most 0.32)
   port_buffers   15 ports meet logic with no buffer or pad between: scan_out[80], scan_out[82], ...
   slew/func/TT   82.805 ps (at most 60), u_wt_ingress.spine_data[168]$_DFF_P_/CLK; 1 of 3524 pins over
   drop/VSS       0.71414 % (at most 1), 5 mV at input469 (216.729, 159.3)
   drop/VDD       0.57757 % (at most 1), 4.04 mV at u_part3 (152.172, 63.903)
   total          178.5 mW on the run test=workload,seed=1, mode func, corner TT

The slews sit on wires of about 44 fF from placement buffers in the spine to
the result buffer in the east column. The clock slew is one flop of the weight
ingress that the tree clustered with flops in the channel, 96 um from its leaf
buffer. The unbuffered outputs are the scan outputs of the top's own chains,
which are stitched after the ports are buffered. All four are mended by the
ECO stage below rather than by another run from placement.

=================================== ============== ==============
figure                              rebuild with   this run,
                                    the hook       before the ECO
=================================== ============== ==============
setup WNS, SS (ps)                  -25.3          +24.8
hold WNS, FF (ps)                   -0.6           -0.7
static drop, worse rail             not measured   0.71% (VSS)
equivalence and gate-level runs     fail           pass
DRC (rules beyond a stock block)    not finished   0
=================================== ============== ==============

The drop and power figures rest on the abstract SRAM model, so they are
estimates.

The routed-database ECO
-----------------------

``make gemv_top-eco`` runs ``flow/lib/eco.tcl`` on ``6_1_fill.odb``. It took
three attempts, each read from its own sign-off run or report:

* The first ECO repaired slew on the extracted wires. Every net that a repair
  split then had no parasitics, so 9 misses over 320 ps stayed hidden.
  ``repair_design`` also took a hold cell (``HB1xp67``) as a repeater, 218 ps
  on one net, because ``load_design`` leaves the flow's barred cells to each
  stage. The stage now calls ``set_dont_use`` itself and repairs slew on
  placement estimates, then hold on the extracted wires.
* The port buffer of ``scan_out[81]`` was put on a new net while the old net
  kept the name ``scan_out[81]``. A netlist joins an inner net of that name to
  the port, so sign-off found a loop, two drivers on the port and a wrong
  ``res_data[253]`` in equivalence and in 11 gate-level runs. The port's net
  now keeps the port's name.
* The database was written after ``extract_parasitics``, which drops the
  router's patches: 11,950 M2 minimum-area markers and 7 wires that the GDS
  merge joined away. The database is now written first.

Detailed routing keeps the guides and routes every signal net again, because
kept wires of untouched nets came out as 504,192 markers in the first
iteration.

Sign-off after the ECO
----------------------

The ECO added 16 port buffers, one clock buffer, 29 slew buffers and 12 hold
buffers (60 new or resized cells), and detailed routing was clean after 7
iterations.

.. code-block:: text

   SIGNOFF FAIL gemv_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: goals
   setup/func/SS  0.0223 ns (at least 0), res_ready to _13951_/ENA
   hold/func/FF   0.007166 ns (at least 0)
   slew/func/SS   11 pins over; worst _08980_/B 0.3437 ns (at most 0.32), _11494_/Y 0.3386 ns (at most 0.32)
   drop/VSS       0.71329 % (at most 1), 4.99 mV at input469 (216.729, 159.3)
   drop/VDD       0.57757 % (at most 1), 4.04 mV at u_part3 (152.172, 63.903)

The slack and clocks failures were only pending rows with nothing left under
them, and ``record`` wanted the new figures, which a ``--record`` run of
placement, slack and power then wrote. The ``mbist`` variant of power and drop
gave 174.65 mW and 0.58% on VDD and 0.54% on VSS.

=================================== ============== ==============
figure                              before the ECO after the ECO
=================================== ============== ==============
setup WNS, SS (ps)                  +24.8          +22.3
hold WNS, FF (ps)                   -0.7           +7.2
pins over the slew limit, SS        37             11
clock pins over 60 ps, TT           1              0
unbuffered output ports             15             0
cell area (um2)                     2,562          2,573
=================================== ============== ==============

The project's own checks on this database all pass: SLVT 5.6%, 96 chains
traced and shifted, the 16 macros at 47 ps or more, the clock trees in every
mode and corner, the reset simulation, and flat timing across both levels
(setup +7.2 ps at SS, hold +7.2 ps at FF, shift hold +12.9 ps).

Not run or not checked
----------------------

* The 11 slew pins remain. The ECO read them under the limit on placement
  estimates. A second round on extracted wires was not run.
* ``make signoff`` was not run in one go from a clean checkout. Its steps were
  run one at a time.
* The hand-off target was run for the partition only.
