Release 1.2
===========

Release 1.2 of Musala-GEMV is built from commit 7d6aef7: its RTL, testbench,
constraints, flow, sign-off configuration and scripts are those of that
commit, where the release run was made. The commits after it and up to this
record change only the documents, the run records and the writer of the
report excerpts. Release 1.2 carries two changes to release 1.1, laid out in
one new run.

* The sequencer holds each event for its two ``clk`` cycles even when the
  core reset takes effect at the edge after the event. In release 1.1 a
  layer whose last result beat was accepted at the edge at which the core
  reset takes effect lost its DONE when that edge was an ``aclk`` edge:
  STATUS read 0x80 where 0x82 is due. The ``core_reset`` run of the
  top-level testbench takes that beat on an ``aclk`` edge and between two,
  and fails on release 1.1's RTL with "read of 0x004 gave 00000080,
  expected 00000082". The same cut applied to every event of the sequencer
  (BIST_DONE, BIST_FAIL, the refusals and the command acknowledge).
* Flat timing and the top's macro slack check take the partition's SRAM
  derate (0.90 early, 1.10 late on the macro's clock to output). In release
  1.1 they read both netlists with the top's constraints alone, which give
  the macros the 5% OCV derate, so every SRAM arc was about 11 ps
  optimistic there.

The release run
---------------

``make signoff NUM_CORES=14 SIGNOFF_RECORD=--record`` ran at commit 7d6aef7
in a clean checkout with an empty build folder, on a 15-core machine, and
ended with status 0 in one run (``rel_7d6aef7``, 4 h 14 min). The record of
sign-off runs gives its steps and times. On the databases it built, the
release bars were then applied to both levels:

================================================ ==========================================
command                                          verdict
================================================ ==========================================
``signoff run signoff/gemv_part.toml --record``  SIGNOFF PASS, 28 checks, the record written
mbist power and drop, ``gemv_part``              pass: 28.81 mW, drop 0.60% VDD, 0.28% VSS
``signoff run signoff/gemv_top.toml --record``   SIGNOFF PASS, 29 checks, the record written
mbist power and drop, ``gemv_top``               pass: 172.6 mW, drop 0.57% VDD, 0.56% VSS
own checks, ``gemv_part`` and ``gemv_top``       CHECK PASS on every check
own flat timing across both levels               CHECK PASS in 9 mode and corner pairs
own cell count                                   CHECK PASS, 104,637 of at most 105,000
``make handoff``, every view read back           CHECK PASS, both levels read back
``signoff run signoff/gemv_part.toml --release`` SIGNOFF PASS, 29 checks, release bars
``signoff run signoff/gemv_top.toml --release``  SIGNOFF PASS, 30 checks, release bars
``make record-boundary-slack``                   written for 3 modes at SS and FF
================================================ ==========================================

``signoff/pending`` is empty at the release: nothing is open in sign-off.

Figures
-------

All 1.2 figures are from ``rel_7d6aef7``, the 1.1 figures from
``rel_92d7c3f``. The partition is the same in both, figure for figure, so
only the top is set out here. Timing, power and IR drop figures that involve
the SRAM macros rest on the abstract SRAM model (a typical view only,
derated by 10%) and are estimates.

=================================== ================= =================
figure                              top 1.1           top 1.2
=================================== ================= =================
cells at synthesis                  9,652             9,777
cells as placed                     14,253            14,173
hold cells                          1,706             1,710
setup slack, SS, 5% OCV             +35.7 ps          +26.6 ps
hold slack at SS / TT / FF          +7.8 / +10.1 /    +8.1 / +9.4 /
                                    +4.3 ps           +4.6 ps
slew, worst at SS (limit 320 ps)    313.5 ps          278.4 ps
cell area                           2,420 um2         2,399 um2
wire length                         284,268 um        281,332 um
SLVT share (limit 32%)              6.9%              2.9%
utilization, routed                 74.2%             74.1%
static IR drop, func                0.57% VDD,        0.57% VDD,
                                    0.63% VSS         0.64% VSS
static IR drop, mbist               0.57% VDD,        0.57% VDD,
                                    0.53% VSS         0.56% VSS
power at TT, func / mbist           176.7 / 172.7 mW  176.6 / 172.6 mW
ECO rounds                          3, the third      2, the second
                                    clean             clean
flat setup / hold, worst            +26.7 / +1.1 ps,  +20.1 / +1.1 ps,
                                    SRAMs at 5%       SRAMs at 10%
flat macro slack, worst             47 ps or more,    112.2 ps (out of
                                    SRAMs at 5%       bank 1), SRAMs
                                                      at 10%
mutants caught                      96.7%             96.7%
=================================== ================= =================

The engine places 4 x 22,616 + 14,173 = 104,637 cells. Of the top's 1,710
hold cells, 266 are on scan links, 1,043 at port registers and 401 between
registers, and one scan-link cell also delays a functional path. 1,614 are
HB4xp67 and 96 BUFx2.

The flat figures of release 1.1 were read with the SRAMs at the 5% derate
of the top's constraints, and its databases were not kept, so they were not
read again at 10%. On ``rel_7d6aef7``'s netlists and parasitics the two
settings differ only at the macros: the worst output side reads 123.1 ps
at 5% and 112.2 ps at 10% (SS, ``func``), the worst input side 164.9 ps in
both, and the worst flat setup and hold (+20.1 ps from ``res_ready`` into
the sequencer, +1.1 ps on a scan link inside ``u_part3``) pass no macro.

Listed misses, weaknesses and unchecked items
---------------------------------------------

The items of release 1.1's record stand, except these:

* The top's worst slew is 278.4 ps at SS (``_09356_/B``), where release 1.1
  read 313.5 ps.
* The top's worst hold path is +4.6 ps at FF, from ``u_axi_regs.rdata_q[9]``
  to ``u_axi_regs.r_q[11]``. The result buffer's gated-to-ungated skew
  stands as in release 1.1's record.
* The ECO repaired hold in one round this time, and its detailed route
  stopped once on a pin without access, which the retry handled.
* The ECO still repairs hold with BUFx2: 96 of the top's 1,710 hold cells
  are BUFx2, where release 1.1 had 289 of 1,706.

New in this release:

* The partition's constraints derate the SRAM's clock to output by 10%, but
  not its setup and hold checks (``set_timing_derate -cell_delay`` alone),
  so sign-off times the macro's inputs against 50 ps where the
  specification's Memories section gives 55 ps with the derate. A probe on
  ``rel_7d6aef7``'s partition with ``-cell_check`` derates of 1.10 added
  read the worst macro input hold at FF as +1.5 ps in ``func`` (+6.5 ps
  without) and +9.9 ps in ``mbist`` (+14.9 ps), and the worst input setup at
  SS as +152.7 ps (+157.7 ps). Nothing fails there, but sign-off does not
  check it, and the margin at FF is thin.
* This machine's detailed routing was about twice as slow as the one of
  release 1.1 on the same partition, so ``make signoff`` took 4 h 14 min.
