Sign-off runs of both levels
============================

``make signoff NUM_CORES=8`` was run three times, each on the 15-core
machine. The first two, at commits 7cb1370 (``rel_7cb1370``, a clean
checkout with an empty build folder) and 440626d (``rel_440626d``, the same
build folder), ended with status 1 and are kept below for their findings.
The third, ``rel_2d16826``, is the release run: it ran at commit 2d16826 in a
new clean checkout with an empty build folder and ended with status 0.

Run rel_2d16826
---------------

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, started at 20:27 and
ended at 01:34 (5 h 7 min). Beside it ran only the two release runs and the
boundary slack record listed below. Times come from
``build/signoff_steps.csv``.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-final     95 m 40 s pass   detailed route 77 m 50 s (8 threads)
gemv_top-views      1 m 19 s  pass
gemv_part-signoff   17 m 15 s pass   SIGNOFF PASS, 28 checks and the record written;
                                     mbist power and drop; own checks; beside the
                                     top's flow
gemv_top-eco        2 h 24 m  pass   top from RTL to GDS, then the ECO: round 1
                                     skews four clock gates, detailed route
                                     62.9 min; round 2 leaves the database
gemv_top-signoff    39 m 31 s pass   SIGNOFF PASS, 29 checks and the record
                                     written; mbist power and drop; own checks;
                                     beside the top's release run
check-own-flat-...  11 m 28 s pass   every mode and corner: setup +11.0 ps, hold +7.6 ps
handoff             14 m 58 s pass   every view of both levels read back
record              4 s       pass   hold buffers by class
total               5 h 7 min
=================== ========= ====== ================================================

Every figure of the sign-off record (``runs/signoff.csv``) came out as in
``rel_440626d``, so ``--record`` left the file unchanged, and the ECO made the
same moves (the four split clock gates of the result buffer given three clock
buffers each, 31 new or resized cells, 57 touched nets and 5,412 neighbouring
nets rerouted, 12,064 nets kept their wires). Round 2 read no slew or load
miss, setup -6.7 ps in the ECO's own view (sign-off reads +26.6 ps) and hold
+7.6 ps, and left the database as it was. The routes ran slower than in the
earlier runs on the same machine (partition detailed route 77.8 min against
45.2 min in ``rel_7cb1370``, the ECO's 62.9 min against 31.4 min in
``rel_440626d``) for the same results.

The top's timing view at SS gave these port slacks beside flat timing in the
hand-off check (the largest difference is the bar of 5.0 ps):

================= ========= ========= ==========
port              flat      view      difference
================= ========= ========= ==========
``w_valid``       15.2 ps   16.5 ps   +1.3 ps
``act_valid``     11.6 ps   11.5 ps   -0.1 ps
``res_ready``     11.0 ps   15.9 ps   +4.9 ps
``s_axi_awvalid`` 531.8 ps  532.1 ps  +0.3 ps
================= ========= ========= ==========

After the run, on its databases and each with its own output folder:

=================================================== ==================================
command                                             result
=================================================== ==================================
``signoff run signoff/gemv_part.toml --release``    SIGNOFF PASS, 29 checks, release
                                                    bars applied; beside the top's
                                                    flow
``signoff run signoff/gemv_top.toml --release``     SIGNOFF PASS, 30 checks, release
                                                    bars applied; beside the top's
                                                    sign-off
``make record-boundary-slack``                      the boundary slack of the
                                                    integration notes' partition
                                                    budgets
=================================================== ==================================

Run rel_7cb1370
---------------

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-final     52 m 55 s pass   detailed route 45 m 11 s
gemv_top-views      43 s      pass
gemv_part-signoff   9 m 52 s  pass   SIGNOFF PASS, beside the top's flow
gemv_top-eco        69 m 29 s pass   top to GDS 33 m 10 s, then the ECO 36 m 20 s
gemv_top-signoff    17 m 42 s fail   SIGNOFF FAIL: setup -16.1 ps, record
check-own-flat-...  6 m 58 s  fail   setup -30.5 ps at SS (same path), hold
                                     -0.2 ps at TT on ``res_data[139]``
handoff             2 m 12 s  pass   the hand-off of that commit
total               2 h 30 m
=================== ========= ====== ================================================

The top's slew and load passed on extraction for the first time (0 pins over
320 ps). The one setup miss ran from ``res_ready`` through an AO21 and a
BUFx24 to the enables of the result buffer's four split clock gates, which
sample 196 ps before the registers whose clock pin the port budget counts
from. The ECO's own timing view read the path at +3.4 ps and did not repair
it.

Run rel_440626d
---------------

The ECO stage changed (setup repair with a 45 ps margin, three clock buffers
ahead of a clock gate whose enable still misses it), so the run redid the ECO
and every sign-off and skipped the rest.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-final     2 s       pass   inputs unchanged
gemv_top-views      1 m 13 s  pass
gemv_part-signoff   17 m 22 s pass   SIGNOFF PASS, 28 checks, with ``--record``
gemv_top-eco        33 m 42 s fail   round 1: the four gates skewed, 31 new or
                                     resized cells, detailed route 31.4 min;
                                     round 2: ``repair_timing -setup`` stopped
                                     with signal 11 after RSZ-0075
=================== ========= ====== ================================================

The run was stopped there. The ECO stage's last three steps (final report, GDS
and the copy over the base results) were run by hand on round 1's database,
then sign-off and the own checks:

=================================== ===================================================
step                                result
=================================== ===================================================
``signoff run`` on the top          SIGNOFF FAIL, only on the record (its figures had
                                    moved); setup +26.6 ps, hold +7.6 ps, slew 0 over
``signoff run --record`` on the top SIGNOFF PASS, 29 checks; ``runs/signoff.csv``
                                    renewed
``mbist`` power and drop, top       pass: 174.7 mW, 0.58% VDD, 0.57% VSS
own checks, top                     pass: SLVT 5.8%, macro slack, 96 chains, shift
                                    through 96 chains, reset four-state run, clock
                                    tree in every mode and corner
own flat timing, both levels        pass in every mode and corner: setup +11.0 ps,
                                    hold +7.6 ps (both at SS in func)
hand-off views                      ``make handoff-views-gemv_part handoff-views-gemv_top``:
                                    every view read back in OpenROAD and OpenSTA;
                                    the top's SS view within 5 ps of flat timing on
                                    4 port paths (largest +4.9 ps, ``res_ready``)
=================================== ===================================================

Hold buffers
------------

Cells named ``hold<N>`` in the final databases, classed by what their chain
of buffers reaches (``scripts/hold_buffers.tcl``):

================== ============ ============ ============
class              mode         gemv_part    gemv_top
================== ============ ============ ============
shift paths        shift        6,395 (84%)  2,786 (66%)
bank or partition  func, mbist  99 (1%)      0
inputs
port registers     func, mbist  860 (11%)    1,071 (25%)
other              func, mbist  239 (3%)     394 (9%)
all                             7,593        4,251
================== ============ ============ ============

Most hold buffers sit on the scan links (QN to the next flop's SI), where
there is no logic between the flops. They are the first place to recover area
after the release.
