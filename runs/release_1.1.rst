Release 1.1
===========

Release 1.1 of Musala-GEMV is built from commit 92d7c3f: its RTL, testbench,
constraints, flow, sign-off configuration and scripts are those of that
commit, where the release run was made. The commits after it and up to this
record change only the run records and the documents. The RTL, the function
and the locked limits are those of release 1.0. The flow orders each scan
chain by clock leaf once the tree is built, repairs hold by class of path
with the HB4 delay cell, and runs the routed-database ECO on both levels, as
the record of release 1.0's hold buffers and the record of the hold trials
describe.

The release run
---------------

``make signoff NUM_CORES=14 SIGNOFF_RECORD=--record`` ran at commit 92d7c3f
in a clean checkout with an empty build folder, on the 15-core machine, and
ended with status 0 in one run (``rel_92d7c3f``, 3 h 16 min). The record of sign-off runs gives
its steps and times, and those of the two earlier release runs that did not
pass (``rel_660f6d1``, whose top failed hold and the scan chain check, and
``rel_dcc0d7a``, cut off by a machine stop). On the databases it built, the
release bars were then applied to both levels:

================================================ ==========================================
command                                          verdict
================================================ ==========================================
``signoff run signoff/gemv_part.toml --record``  SIGNOFF PASS, 28 checks, the record written
mbist power and drop, ``gemv_part``              pass: 28.81 mW, drop 0.60% VDD, 0.28% VSS
``signoff run signoff/gemv_top.toml --record``   SIGNOFF PASS, 29 checks, the record written
mbist power and drop, ``gemv_top``               pass: 172.7 mW, drop 0.57% VDD, 0.53% VSS
own checks, ``gemv_part`` and ``gemv_top``       CHECK PASS on every check
own flat timing across both levels               CHECK PASS in 9 mode and corner pairs
own cell count                                   CHECK PASS, 104,717 of at most 105,000
``make handoff``, every view read back           CHECK PASS, both levels read back
``signoff run signoff/gemv_part.toml --release`` SIGNOFF PASS, 29 checks, release bars
``signoff run signoff/gemv_top.toml --release``  SIGNOFF PASS, 30 checks, release bars
``make record-boundary-slack``                   written for 3 modes at SS and FF
================================================ ==========================================

The mbist runs are ``signoff run signoff/LEVEL.toml --only power,ir -D
power_mode=mbist -D power_run=test=bist,seed=6``. The two ``--release`` runs
were made on the release run's databases at 4 cores, the partition's beside
the top's flow and the top's beside the run's flat timing and hand-off,
each with its own output folder.

``signoff/pending`` is empty at the release: nothing is open in sign-off.

Cells as placed
---------------

``placed_cells`` is sign-off's count of every placed cell but taps, fill and
decaps. Hold cells are counted by class with ``scripts/hold_buffers.tcl`` on
each level's final database (the ``record`` step of the run).

=============================== ============= ============= ============= =============
figure                          partition 1.0 partition 1.1 top 1.0       top 1.1
=============================== ============= ============= ============= =============
cells as placed                 29,212        22,616        16,602        14,253
hold cells                      7,593         993           4,251         1,706
on scan links                   6,395         518           2,786         252
at port registers               860           234           1,071         990
at bank inputs                  99            8             none          none
between registers               239           233           394           464
scan-link cells that also       1,009         0             113           1
delay a functional path
hold cell masters               BUFx2         HB4xp67 976,  HB4xp67       HB4xp67
                                              BUFx2 17      3,882, BUFx2  1,417, BUFx2
                                                            369           289
=============================== ============= ============= ============= =============

The 1.0 counts by class were read again with the current
``scripts/hold_buffers.tcl`` on ``rel_2d16826``'s final databases, which
the run that wrote them did not count as shared.

The engine places 4 x 22,616 + 14,253 = 104,717 cells, against the 105,000 that
``make check-own-cell-count`` allows and release 1.0's 133,450.

Figures
-------

All 1.1 figures are from ``rel_92d7c3f``, the 1.0 figures from
``rel_2d16826``. Timing, power and IR drop figures that involve the SRAM
macros rest on the abstract SRAM model (a typical view only, derated by 10%)
and are estimates.

================================== ================= ================= ================= =================
figure                             partition 1.0     partition 1.1     top 1.0           top 1.1
================================== ================= ================= ================= =================
setup slack, SS, 5% OCV            +34.3 ps          +27.9 ps          +26.6 ps          +35.7 ps
hold slack, worst corner           +9.6 ps (FF)      +0.7 ps (FF)      +7.6 ps (SS)      +4.3 ps (FF)
hold slack at SS / TT / FF         not kept          +18.0 / +8.6 /    not kept          +7.8 / +10.1 /
                                                     +0.7 ps                             +4.3 ps
slew, worst at SS (limit 320 ps)   270 ps            272.5 ps          304 ps            313.5 ps
cell area                          3,994 um2         3,542 um2         2,641 um2         2,420 um2
wire length                        127,415 um        138,951 um        268,170 um        284,268 um
SLVT share (limit 32%)             7.7%              9.9%              5.8%              6.9%
utilization, routed                59.4%             55.5%             not kept          74.2%
static IR drop, func               0.61% VDD,        0.60% VDD,        0.58% VDD,        0.57% VDD,
                                   0.48% VSS         0.43% VSS         0.66% VSS         0.63% VSS
static IR drop, mbist              0.59% VDD,        0.60% VDD,        0.58% VDD,        0.57% VDD,
                                   0.28% VSS         0.28% VSS         0.57% VSS         0.53% VSS
power at TT, func                  41.6 mW           41.1 mW           178.6 mW          176.7 mW
power at TT, mbist                 28.9 mW           28.8 mW           174.7 mW          172.7 mW
ECO rounds                         1, nothing to     1, nothing to     2, 62.9 min of    3, the third
                                   mend              mend              route in round 1  clean
die area (goal)                    11,993 um2        11,993 um2        68,805 um2        68,805 um2
                                   (11,994)          (11,994)          (68,805)          (68,805)
workload, MACs a cycle (40.5)      through the top   through the top   46.38             46.38
BIST cycles (4,000)                through the top   through the top   2,570             2,570
mutants caught                     90.0%             90.0%             96.7%             96.7%
================================== ================= ================= ================= =================

The power of the top counts its four partitions. The partition's 1.1 power
falls by 0.5 mW in func and by 0.04 mW in mbist: the hold buffers that the
flow no longer places switched with their flops, but most of the power is
in the macros (26.3 mW of the partition's 41.1 mW in func).

The project's flat timing across both levels, with both levels' extracted
parasitics, gives setup +26.7 ps (at SS in ``func`` and ``mbist``, from
``res_ready`` into the sequencer) and hold +1.1 ps (at FF in ``func`` and
``mbist``, a scan link inside ``u_part3``) as its worst slack over every mode
and corner, against +11.0 ps and +7.6 ps in release 1.0.

The top's ECO ran three rounds. Round 1 read hold -15.2 ps, setup -9.7 ps and
7 slew misses on the extracted wires, buffered 16 output ports, gave four
clock gates three clock buffers each, and placed or resized 277 cells; the
reroute took the wires off 546 touched and 5,113 neighbouring nets (detailed
route 21.2 min). Round 2 read hold -5.9 ps and setup +38.3 ps and placed 57
cells, touching 114 nets and 1,891 neighbours; its detailed route stopped
twice on a pin without access (DRT-1231, on two entry registers of the
result buffer), took the wires off the 68 and 90 nets near them, and
finished in 45.5 min in all. Round 3 read hold +4.3 ps and setup +38.8 ps
and left the database as it was. Sign-off then read the same hold slack,
+4.3 ps at FF.

Listed misses, weaknesses and unchecked items
---------------------------------------------

The items of release 1.0's record stand, except its last (the hold buffers),
which this release answers. These are new or changed:

* Hold slack is thinner. The partition's worst hold path is a scan link at
  +0.7 ps at FF, against +9.6 ps in release 1.0, because the scan links are
  repaired at a 5 ps margin on placement estimates, and extraction reads
  them up to 5.3 ps worse (the trials record).
  Flat timing reads that link at +1.1 ps, inside ``u_part3``; release 1.0's
  record had found hold inside a block 4 to 6 ps worse in flat timing than
  alone, and here it is 0.4 ps better. The top's worst hold path is +4.3 ps
  at FF, on the result buffer.
* The top's result buffer captures its ``spare_data`` and ``head_data``
  registers from an ungated branch of the tree up to 112 ps after its gated
  entry registers launch at FF (on the worst path of run rel_660f6d1). The
  flow's and the ECO's hold repair cover that skew with delay on the data
  paths; the skew itself is not corrected.
* The ECO reroutes the nets of every cell within 2 um of a new one. A
  rerouted long net can lose delay (one lost 20 ps in trial ``eco_t3``), so
  functional and port paths are repaired to 15 ps, and when the last allowed
  round still mends, only sign-off shows what its reroute left.
  In this run round 3 found nothing to mend.
  Its fallback after four stops on a pin without access, a reroute of every
  net within 20 um of the new cells, was not needed in this run and has
  not run on this flow.
* Each stop of the ECO's detailed route on a pin without access costs about
  13 minutes, because the router names one pin at each stop; two stops made round 2
  the longest of the run (45.5 min).
* The ECO repairs hold with BUFx2, not the HB4 delay cell, because it keeps
  the flow's dont-use list: 289 of the top's 1,706 hold cells are BUFx2.
* The top's worst slew is 313.5 ps at SS (``wire5168/A``), against the limit
  of 320 ps and 304 ps in release 1.0.
* One shift-path hold cell on the top also delays a functional path, placed
  by the flow ahead of a repeater that feeds a functional load and a scan
  link.
* Wire length grew. The partition's wire is 138,951 um against 127,415 um,
  because the leaf-ordered scan links are longer (27,366 um against
  5,338 um at the tree stage). The top's is 284,268 um against 268,170 um.
* SLVT share rose from 7.7% to 9.9% in the partition, still under the 32%
  limit of the specification.
