Sign-off runs of both levels
============================

``make signoff`` was run seven times, each on a 15-core machine. For
release 1.0 it ran three times at 8 cores. The first two, at commits 7cb1370
(``rel_7cb1370``, a clean checkout with an empty build folder) and 440626d
(``rel_440626d``, the same build folder), ended with status 1 and are kept
below for their findings. The third, ``rel_2d16826``, is release 1.0's run:
it ran at commit 2d16826 in a new clean checkout with an empty build folder
and ended with status 0.

For release 1.1 it ran three times, each in a new clean checkout with an
empty build folder. ``rel_dcc0d7a`` (commit dcc0d7a, 8 cores) was cut off by
a machine stop during the top's second ECO round. ``rel_660f6d1`` (commit
660f6d1, which adds only the report excerpt writer to dcc0d7a, 14 cores)
ended with status 1: its top failed hold and the project's scan chain check.
``rel_92d7c3f`` (commit 92d7c3f, with the corrected chain order and the ECO
that reroutes only the nets near its new cells, 14 cores) ended with status
0 and is release 1.1's run.

For release 1.2 it ran once, ``rel_7d6aef7``, at commit 7d6aef7 (the
sequencer's event hold finished in reset, and the SRAM derate in the flat
timing and the top's macro slack), in a new clean checkout with an empty
build folder at 14 cores, and ended with status 0.

Run rel_7d6aef7
---------------

``make signoff NUM_CORES=14 SIGNOFF_RECORD=--record``, started at 10:40 and
ended at 14:55 with status 0 (4 h 14 min). Beside the run ran the local CI
check of the next commit (16 min, during the top's synthesis and placement)
and the two ``--release`` runs. Times come from ``build/signoff_steps.csv``.
The machine was new to the project, and it routed more slowly than the one
of ``rel_92d7c3f``: the same partition's detailed route took 50 m 35 s
against 26 m 16 s. The cause was not looked into.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-eco       67 m 50 s pass   partition from RTL to GDS, detailed route
                                     50 m 35 s (14 threads); the ECO's round 1
                                     read setup +17.6 ps and hold +0.7 ps and left
                                     the database as it was
gemv_top-views      2 m 12 s  pass
gemv_part-signoff   22 m 16 s pass   SIGNOFF PASS, 28 checks and the record written;
                                     mbist power and drop; own checks; beside the
                                     top's flow
gemv_top-eco        2 h 3 m   pass   top from RTL to GDS (detailed route 32 m 46 s),
                                     then two ECO rounds (detailed route 57.2 min
                                     in round 1, round 2 clean)
gemv_top-signoff    34 m 9 s  pass   SIGNOFF PASS, 29 checks and the record written;
                                     mbist power and drop; own checks, the macro
                                     slack with the 10% SRAM derate among them
check-own-flat-...  12 m 23 s pass   setup +20.1 ps at SS, hold +1.1 ps at FF, in
                                     func and mbist, with the 10% SRAM derate;
                                     shift passes too
check-own-cell-...  1 s       pass   4 x 22,616 + 14,173 = 104,637 cells as placed,
                                     limit 105,000
handoff             15 m 25 s pass   every view of both levels read back; the test
                                     maps compared with the written netlists
record              2 s       pass   hold buffers by class
total               4 h 14 m
=================== ========= ====== ================================================

The partition came out as in ``rel_92d7c3f``, figure for figure, and its
routed picture is byte for byte the same, since the RTL change lies in the
top. The top differs: synthesis gave 9,777 cells against 9,652, and the
tree, the chain order and hold repair followed from that.

===== ================= ============= ======= ============= ========
round hold, setup read  new or        touched rerouted      detailed
      by the ECO        resized cells nets    neighbours    route
===== ================= ============= ======= ============= ========
1     -3.8, +1.9 ps     133           255     4,078 + 72    57.2 min
2     +4.6, +20.9 ps    none, clean
===== ================= ============= ======= ============= ========

Round 1 read no slew or load miss, buffered 16 output ports and gave four
clock gates three clock buffers each. Its detailed route stopped once on a
pin without access (DRT-1231), in the router's second iteration, on
``u_result_buffer.spare_data[149]/SE``. The ECO took the wires off the 72
nets near it, and the second attempt finished. Sign-off read the top's hold
at +4.6 ps at FF (+8.1 ps at SS, +9.4 ps at TT), the same as round 2. The
worst hold path runs from ``u_axi_regs.rdata_q[9]`` to ``u_axi_regs.r_q[11]``,
and the worst setup path (+26.6 ps at SS) from ``res_ready`` into
``u_sequencer.results[11]``.

Flat timing and the top's macro slack now take the partition's SRAM derate
(0.90 early, 1.10 late). On this run's netlists and parasitics, the same
checks with the 5% derate of the top's constraints on the SRAMs read every
macro's output side about 11 ps better (worst 123.1 ps against 112.2 ps at
SS in ``func``), and the worst flat slack is unchanged (setup +20.1 ps,
hold +1.1 ps), because neither worst path passes a macro. These figures
were read by hand with the flat timing and macro slack scripts, once each
with the two SRAM derate lines at 0.95 and 1.05.

``signoff run signoff/gemv_part.toml --release`` passed on the partition's
database (SIGNOFF PASS, 29 checks), beside the top's flow, and ``signoff run
signoff/gemv_top.toml --release`` on the top's (SIGNOFF PASS, 30 checks),
beside the run's flat timing and hand-off, each with its own output folder.
``make record-boundary-slack`` then wrote the flat slack at the partition
boundary (the integration notes give it).

Run rel_92d7c3f
---------------

``make signoff NUM_CORES=14 SIGNOFF_RECORD=--record``, started at 23:32 and
ended at 02:49 with status 0 (3 h 16 min). Beside the run ran the
partition's ``--release`` run, and nothing else. Times come from
``build/signoff_steps.csv``.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-eco       36 m 50 s pass   partition from RTL to GDS, detailed route
                                     26 m 16 s (14 threads); the ECO's round 1
                                     read setup +17.6 ps and hold +0.7 ps and left
                                     the database as it was
gemv_top-views      47 s      pass
gemv_part-signoff   11 m 38 s pass   SIGNOFF PASS, 28 checks and the record written;
                                     mbist power and drop; own checks; beside the
                                     top's flow
gemv_top-eco        1 h 57 m  pass   top from RTL to GDS (detailed route 24 m 46 s),
                                     then three ECO rounds (detailed route 21.2 and
                                     45.5 min, the third round clean)
gemv_top-signoff    22 m 11 s pass   SIGNOFF PASS, 29 checks and the record written;
                                     mbist power and drop; own checks, the scan
                                     chain check among them
check-own-flat-...  7 m 50 s  pass   setup +26.7 ps at SS, hold +1.1 ps at FF, in
                                     func and mbist; shift passes too
check-own-cell-...  1 s       pass   4 x 22,616 + 14,253 = 104,717 cells as placed,
                                     limit 105,000
handoff             11 m 1 s  pass   every view of both levels read back; the test
                                     maps compared with the written netlists
record              2 s       pass   hold buffers by class
total               3 h 16 m
=================== ========= ====== ================================================

The partition came out as in ``rel_660f6d1`` and ``rel_dcc0d7a``, figure for
figure, and its routed picture is byte for byte the same. Its detailed route
took 26 m 16 s against 38 m 46 s, with no trial beside it. The top is not
``eco_t2``'s before its ECO: the run's round 1 read 7 slew misses, setup
-9.7 ps and hold -15.2 ps, where ``eco_t2``'s read none, -21.6 ps and
-10.1 ps, so the flow's top differs between 8 and 14 threads, or between the
two versions of the chain order's code, which were meant to give the same
chains. Which of the two it is was not looked into.

===== ================= ============= ======= ============= ========
round hold, setup read  new or        touched rerouted      detailed
      by the ECO        resized cells nets    neighbours    route
===== ================= ============= ======= ============= ========
1     -15.2, -9.7 ps    277           546     5,113         21.2 min
2     -5.9, +38.3 ps    57            114     1,891 + 68    45.5 min
                                              + 90
3     +4.3, +38.8 ps    none, clean
===== ================= ============= ======= ============= ========

Round 1 also buffered 16 output ports and gave four clock gates three clock
buffers each. Round 2's detailed route stopped twice on a pin without
access (DRT-1231), on ``u_result_buffer.gen_buffer[0].entry[2][17]/D`` and
``gen_buffer[2].entry[2][11]/D``, each in the router's third iteration
about 13 minutes in; the ECO took the wires off the 68 and 90 nets near
each, and the third attempt finished. Sign-off read the top's hold at
+4.3 ps at FF (+7.8 ps at SS, +10.1 ps at TT), the same as round 3. The
worst hold path runs from ``gen_buffer[3].entry[3][12]`` to
``spare_data[204]/D`` of the result buffer.

``signoff run signoff/gemv_part.toml --release`` passed on the partition's
database (SIGNOFF PASS, 29 checks), beside the top's flow, and ``signoff run
signoff/gemv_top.toml --release`` on the top's (SIGNOFF PASS, 30 checks),
beside the run's flat timing and hand-off, each at 4 cores with its own
output folder. ``make record-boundary-slack`` then wrote the flat slack at
the partition boundary (the integration notes give it).

Run rel_660f6d1
---------------

``make signoff NUM_CORES=14 SIGNOFF_RECORD=--record``, started at 17:04 and
ended at 20:56 with status 1 (3 h 52 min). The partition passed; the top
failed sign-off on hold and the project's scan chain check, so release 1.1
was not made from this run. Beside the run ran the partition's release run,
and, once the top had failed, the probes and trials below. Times come from
``build/signoff_steps.csv``.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-eco       53 m 37 s pass   partition from RTL to GDS, detailed route
                                     38 m 46 s (14 threads); the ECO's round 1
                                     read setup +17.6 ps and hold +0.7 ps and left
                                     the database as it was
gemv_top-views      1 m 7 s   pass
gemv_part-signoff   16 m 23 s pass   SIGNOFF PASS, 28 checks and the record written;
                                     mbist power and drop; own checks; beside the
                                     top's flow
gemv_top-eco        2 h 20 m  pass   top from RTL to GDS (detailed route 21 m 29 s),
                                     then three ECO rounds (detailed route 27.8,
                                     37.1 and 19.2 min)
gemv_top-signoff    18 m 38 s fail   SIGNOFF FAIL on ``slack`` alone (28 checks
                                     pass): hold -7.5 ps at FF in func, mbist and
                                     shift; mbist power and drop pass; own checks:
                                     scan chains fail, the others pass
check-own-flat-...  6 m 37 s  fail   hold -7.5 ps at FF in func and mbist (the same
                                     path); setup +27.9 ps at SS
check-own-cell-...  1 s       pass   4 x 22,616 + 14,239 = 104,703 cells as placed,
                                     limit 105,000
handoff             11 m 11 s pass   every view of both levels read back; the test
                                     maps compared with the written netlists (of
                                     the forked chains too, since the map listed
                                     them short)
record              3 s       pass   hold buffers by class
total               3 h 52 m
=================== ========= ====== ================================================

``signoff run signoff/gemv_part.toml --release`` on the partition's database
passed (SIGNOFF PASS, 29 checks, release bars applied). The partition came
out as in ``rel_dcc0d7a`` at 8 cores, figure for figure (22,616 cells,
138,951 um of wire, setup +27.9 ps, hold +0.7 ps), and so did the top's
first ECO round.

The top's hold
~~~~~~~~~~~~~~

The top's ECO ran all three of its rounds, each judged on its own
extraction:

===== ================= ============= ======= ============= ========
round hold, setup read  new or        touched rerouted      detailed
      by the ECO        resized cells nets    neighbours    route
===== ================= ============= ======= ============= ========
1     -10.4, +0.5 ps    124           245     10,191        27.8 min
2     -1.1, +54.4 ps    27            54      7,956 + 2,962 37.1 min
3     -5.9, +48.5 ps    26            52      4,485         19.2 min
===== ================= ============= ======= ============= ========

Round 1 also read 7 slew misses (the worst on a ``scan_out`` port): it
buffered the 16 ports ``scan_out[80]`` to ``scan_out[95]`` at their pins,
mended 4 slew nets, skewed the result buffer's 4 split clock gates with 3
clock buffers each, and placed 77 hold buffers. Rounds 2 and 3 placed hold
buffers only, for misses at ``u_result_buffer.spare_data[214]/D`` and
``u_result_buffer.spare_data[202]/D``. In round 2 the detailed route stopped
on a pin without access (DRT-1231) and was run again with the nets of every
cell within 20 um of the new ones taken off. The stage stops after its third
round and leaves that round's result to sign-off.

Sign-off read 4 endpoints under 0 at FF, the worst
``u_result_buffer.gen_buffer[3].entry[3][48]/QN`` to
``u_result_buffer.spare_data[240]/D`` at -7.5 ps (TNS -12.9 ps), in func,
mbist and shift. One more ECO round's check on the final database, run by
hand in a copy of the build folder, read the same -7.537 ps and -12.862 ps
TNS, so the ECO's extraction agrees with sign-off's here, and the miss comes
from the last reroute, not from a gap between the two. The capture clock of
``spare_data[240]`` reaches it through ``clkbuf_leaf_124_core_clk_regs``,
whose leaf is 85 um from its parent buffer, but the clock nets changed
little between the rounds (``clknet_4_5_0_core_clk_regs`` 18.50, 18.44,
18.76 and 18.76 fF in the extractions before rounds 1, 2, 3 and after
round 3). The data net of the path, driven by ``_08100_`` (OA211x2), read
19.4, 18.0 and 18.0 fF before rounds 1 to 3 and 12.0 fF after round 3: the
last reroute shortened it. The endpoint's slack moved by at least 12.5 ps,
from at least the round's repair margin of +5.0 ps to -7.5 ps; how much of
that is the data net and how much the clock wires was not split. So a
round's reroute of thousands of neighbouring nets can move a repaired
endpoint by more than its 5 ps margin, which is why rounds 1 to 3 each left
a new miss.

The ECO now repairs functional and port paths with a margin of their own,
``ECO_HOLD_MARGIN_FUNC`` = 15 ps, and the scan links still with 5 ps. At FF
178 functional endpoints of the failing top read under 15 ps (91 under
10 ps, 11 under 5 ps); sign-off's scan links did not miss in any round.

The top's scan chains
~~~~~~~~~~~~~~~~~~~~~

The project's scan chain check failed on the top with 332 misses: chains 82,
86 and 95 fork after 113, 115 and 125 flops, where their ``scan_out`` port
hangs on a link, and 326 flops are on no chain. The fork is there from the
clock tree stage on (``4_cts.odb``), not from the ECO: the chain order by
clock leaf traced each chain from its port and followed a buffer only at the
scan-in port, so it stopped at the first repeater that placement's repair
had put on a link. It then restitched the part it had traced and hung the
port on its last flop, and the rest of the chain stayed on the old link.
Sign-off's ``rtl`` check compares the netlists with ``scan_en`` at 0 and
leaves ``scan_out`` out, and the project's shift simulation follows the
test map, which listed the short chains, so both passed. The order now
follows a link through buffers anywhere, stops the flow when a traced chain
does not reach its port, and removes link buffers that the new order leaves
without a load. On the run's placed top (``3_place.odb``) the corrected
order restitches all 96 chains, removes 5 such buffers, and the project's
scan chain check passes (3,520 flops on chains, 4 exempt). ``make
test-scan-order`` runs the same order on two hand-written chains.

Trials of the two corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ran on copies of this run's build folder, at 10 and 8 threads beside
each other, and are not release runs.

``eco_t1``: the top's ECO stage alone (``make gemv_top-eco-steps``) with
``ECO_HOLD_MARGIN_FUNC`` = 15 ps, from the run's routed top (whose chains
are still forked), then ``signoff run`` on the top:

===== ================= ============= ======= ============= ========
round hold, setup read  new or        touched rerouted      detailed
      by the ECO        resized cells nets    neighbours    route
===== ================= ============= ======= ============= ========
1     -10.4, +0.5 ps    234           460     11,982        30.7 min
2     -6.5, +50.8 ps    96            192     11,578        40.8 min
3     +3.0, +46.8 ps    none, clean
===== ================= ============= ======= ============= ========

Round 2 found 120 endpoints under 0 (against 10 in the run's round 2) and
repaired them to 15 ps; its reroute left them at +3.0 ps or more, and round
3 left the database as it was. ``signoff run`` on that top then passed
every check of the design (29, among them slack, electrical, drc, rtl,
gatesim and mutants) and failed only ``record``, whose cell area (2,434.6
against 2,641 um2) and wire length (285,883 against 268,170 um) come from
release 1.0: setup +43.2 ps at SS, hold +3.0 ps at FF, +6.9 ps at TT and
+9.2 ps at SS, 14,392 cells as placed (4 x 22,616 + 14,392 = 104,856). The
own checks were not run on it, as its chains are forked. The ECO repairs hold with
BUFx2, because it keeps the flow's dont-use list, in which the HB4 delay
cell is barred; the top's final database holds 1,855 hold cells (351 on
shift paths, 1,009 at port registers, 495 other; 286 BUFx2 and 1,569
HB4xp67), 153 more than the run's.

``eco_t2``: the top again from RTL (the stage stamps name the build folder,
so the copy ran from synthesis) with both corrections. Its placement is the
run's. At the clock tree stage the corrected order restitched all 96
chains, removed 5 link buffers left without a load, and the project's scan
chain check passed on ``4_cts.odb``; the stage placed 1,258 hold cells
(202 on shift paths, 922 at port registers, 134 other), against the run's
1,328 (270 on shift paths), because the three chains are now ordered whole.
Its ECO's round 1 read hold -10.1 ps and setup -21.6 ps in its own view,
placed 214 new or resized cells and rerouted 11,165 neighbouring nets
(detailed route 37.9 min); round 2 then read hold -10.2 ps at 96 endpoints,
all of them registers of the result buffer that round 1 had repaired to
15 ps or more. Its later rounds and its sign-off did not finish in this
session, so the 15 ps margin converged in one trial of two.

Every miss of both trials and of the run sits on the result buffer's
registers ``spare_data`` and ``head_data``, whose hold paths start at the
buffer's gated entry registers. On the run's failing path the launch clock
reaches ``gen_buffer[3].entry[3][48]`` at 257.9 ps and the capture clock
reaches ``spare_data[240]`` at 369.7 ps at FF, through a leaf buffer 85 um
from its parent: 112 ps of skew, which the path's own gates and hold cells
must cover and which a reroute moves. The ECO's margin treats the effect;
the skew between the result buffer's gated and ungated trees is its cause,
and it is not corrected.

``eco_t3``: the ECO stage alone, at 14 threads, on ``eco_t2``'s routed top
before its ECO, with the ECO of commit 92d7c3f. On ``eco_t2``'s round-2
miss the cause was read on the extracted wires: the path from
``gen_buffer[3].entry[3][25]`` to ``spare_data[217]/D`` read +16.0 ps at FF
before round 1, which left it alone as above its margin, and -6.7 ps after.
Its clock arrivals moved by less than 1 ps. Its net ``_05841_``, a two-pin
net of about 100 um whose pins the round did not change, was rerouted as a
neighbour of a new cell, and its load fell from 17.0 to 10.2 fF and its wire
delay from 36.8 to 17.1 ps. The ECO of commit 92d7c3f therefore reroutes the
nets within 2 um of a new cell in place of 10 um, and on a pin without access
(DRT-1231) reroutes the nets near that pin alone:

===== ================= ============= ======= ============= ========
round hold, setup read  new or        touched rerouted      detailed
      by the ECO        resized cells nets    neighbours    route
===== ================= ============= ======= ============= ========
1     -10.1, -21.6 ps   214           430     4,396         15.7 min
2     -6.7, +10.3 ps    122           242     2,480         15.9 min
3     +4.7, +10.4 ps    none, clean
===== ================= ============= ======= ============= ========

No route stopped on a pin without access. The stage took 40 minutes, and the
final database holds 14,333 cells as placed by an own count (every cell but
taps, fill, decaps and the four partitions), so 4 x 22,616 + 14,333 =
104,797. ``signoff run`` was not run on it: the release run at commit
92d7c3f rebuilds the same top, since the flow gave the same databases at 8
and 14 threads.


Run rel_dcc0d7a
---------------

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, started at 11:29. The
machine stop took its build folder and logs; the figures below were read
from them while the run went on.

=================== ========= ====== ================================================
step                wall time status note
=================== ========= ====== ================================================
gemv_part-eco       1 h 45 m  pass   route stage 88 m 55 s, detailed route 81 m 24 s
                                     (8 threads); the ECO's round 1 read nothing
                                     to repair
gemv_part-signoff   not kept  pass   SIGNOFF PASS, 28 checks and the record written;
                                     mbist power and drop; own checks
gemv_top-eco        cut off   none   top from RTL to GDS (detailed route about
                                     60 min); ECO round 1 and the detailed route
                                     of round 2, which the stop cut off
=================== ========= ====== ================================================

``signoff run signoff/gemv_part.toml --release`` passed on the partition's
database (SIGNOFF PASS, 29 checks). The partition placed 22,616 cells, with
setup +27.9 ps at SS and hold +0.7 ps at FF (a scan link into
``gen_group[0].u_ctrl.pairs_left[1]``). The top's ECO round 1 read 7 slew
misses (the worst 553 ps), setup +0.5 ps and hold -10.4 ps in its own timing
view; it buffered the 16 ports ``scan_out[80]`` to ``scan_out[95]`` at their
pins, 4 slew nets and the 4 split clock gates of the result buffer, and
placed 77 hold buffers: 124 new or resized cells, 245 touched nets, and
10,191 nets of neighbouring cells rerouted (detailed route 66.6 min). Round 2
read setup +54.4 ps and hold -1.1 ps (``u_result_buffer.spare_data[214]/D``)
and placed 27 hold buffers, which took 7,956 neighbouring nets off their
wires. Most of the ECO's route time goes to those neighbours: the stage
reroutes every net of a cell within 10 um of a new one, and only 1,162 of
the rerouted nets touch a partition.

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
