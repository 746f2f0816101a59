Release 1.0
===========

Release 1.0 of Musala-GEMV is built from commit 2d16826: its RTL, testbench,
constraints, flow, sign-off configuration and scripts are those of that
commit, where the release run was made. The commits after it and up to this
record change only the run records and the documents.

The release run
---------------

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran at commit 2d16826 in
a clean checkout with an empty build folder, on the 15-core machine, and
ended with status 0 in one run (``rel_2d16826``, 5 h 7 min). The record of
sign-off runs gives its steps and times. On the databases it built, the
release bars were then applied to both levels, and the flat slack at the
partition boundary was recorded:

================================================ ==========================================
command                                          verdict
================================================ ==========================================
``signoff run signoff/gemv_part.toml --record``  SIGNOFF PASS, 28 checks, the record written
mbist power and drop, ``gemv_part``              pass: 28.85 mW, drop 0.59% VDD, 0.28% VSS
``signoff run signoff/gemv_top.toml --record``   SIGNOFF PASS, 29 checks, the record written
mbist power and drop, ``gemv_top``               pass: 174.7 mW, drop 0.58% VDD, 0.57% VSS
own checks, ``gemv_part`` and ``gemv_top``       CHECK PASS on every check
own flat timing across both levels               CHECK PASS in 9 mode and corner pairs
``make handoff``, every view read back           CHECK PASS, both levels read back
``signoff run signoff/gemv_part.toml --release`` SIGNOFF PASS, 29 checks, release bars
``signoff run signoff/gemv_top.toml --release``  SIGNOFF PASS, 30 checks, release bars
``make record-boundary-slack``                   written for 3 modes at SS and FF
================================================ ==========================================

The mbist runs are ``signoff run signoff/LEVEL.toml --only power,ir -D
power_mode=mbist -D power_run=test=bist,seed=6``. The two ``--release`` runs
were made on the release run's databases, each beside the top's flow or
sign-off, with their own output folders.

``signoff/pending`` is empty at the release: nothing is open in sign-off.

Figures
-------

All figures are from ``rel_2d16826``. Timing, power and IR drop figures that
involve the SRAM macros rest on the abstract SRAM model (a typical view only,
derated by 10%) and are estimates.

================================== ========================== ==========================
figure                             ``gemv_part``              ``gemv_top``
================================== ========================== ==========================
setup slack, SS, 5% OCV            +34.3 ps                   +26.6 ps
hold slack, worst corner           +9.6 ps (FF)               +7.6 ps (SS)
slew, worst at SS (limit 320 ps)   270 ps                     304 ps
die area (goal)                    11,993 um2 (11,994)        68,805 um2 (68,805)
cells at synthesis                 21,121                     9,652 (94,136 with four
                                                              partitions)
workload, MACs a cycle (40.5)      tested through the top     46.38 (22,609 cycles)
BIST cycles (4,000)                tested through the top     2,570
static IR drop, func               0.61% VDD, 0.48% VSS       0.58% VDD, 0.66% VSS
static IR drop, mbist              0.59% VDD, 0.28% VSS       0.58% VDD, 0.57% VSS
power at TT, func / mbist          41.6 / 28.9 mW             178.6 / 174.7 mW
mutants caught                     90.0% (27 of 30)           96.7% (29 of 30)
================================== ========================== ==========================

The project's flat timing across both levels, with both levels' extracted
parasitics, gives setup +11.0 ps and hold +7.6 ps (both at SS in ``func``)
as its worst slack over every mode and corner.

Gate-level runs
---------------

The sign-off command runs the bench on the synthesized and on the final
netlist of each level, with the macros' behavioural model:

``workload``, ``stall_k24``, ``stall_k512``, ``refusals``, ``sizes``,
``bist``, ``bist_fault``, ``core_reset``, ``axi_reset``, ``both_resets``,
``registers`` and ``vectors``, each on the synthesized and on the final
netlist and each from four start states (three random ones and all ones).
All 24 runs pass at both levels. The ``workload`` run gives the throughput
and the ``bist`` run the BIST cycles on the final netlists.

Listed misses, weaknesses and unchecked items
---------------------------------------------

None of these fails sign-off; each is a limit of what was checked, taken from
the notes of the sign-off reports of ``rel_2d16826`` or from the records.

* Estimates. The SRAM macros have a typical view only, derated by 10% for SS
  and FF. The macro path slack, the power in both modes and the static IR
  drop rest on it. The power's activity comes from a run without cell delays,
  so glitch power is left out, and the IR drop is static with ideal supplies.
* Surviving mutants. Three mutants survive in the partition (the bank
  arbiter's write request of bank 3, the drain collar's reset, one bit of a
  group's request address) and one in the top (a crossbar bank enable,
  ``'|chosen'`` stuck at 1 in ``u_part2``). The testbench guide argues each
  to be unobservable at the ports; no input shows them, and no proof was run.
  At the top, 25 further mutants were set aside by the command's rule without
  proof, each changing only a RAM's idle pins, unused reads, the order of
  words, or scan mode.
* Equivalence. Both comparisons (netlist with synthesized netlist, netlist
  with RTL) hold ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out``
  out. The scan path is checked only by the project's shift simulation of the
  final netlists through all 96 chains. At the top, 2 of 11,890 compare
  points (``u_sequencer.quotient[11]``, ``u_sequencer.remainder[2]``) rest on
  20,000 random cycles, not on a proof.
* Scan capture. The bench never toggles ``scan_clk``; capture on ``scan_clk``
  is neither timed as a mode nor simulated. The crossing search leaves the
  ``shift`` mode out, since it only shifts.
* Layout checks. The DRC deck runs on a sample of windows (36 of the
  partition's 130, 145 of the top's 725), and the markers in rules that stock
  blocks break too are not judged (13 rules in the partition, 16 in the
  top). The kit has no antenna rules and no LVS deck: sign-off traces the
  GDS's metal and vias to the cells' pins and extracts no device. The flow's
  own ``make lvs`` fails as installed and is not used. One set of RC rules
  serves the slow and the fast corner.
* Hierarchy. The top is signed off with the partition's timing views; the
  project's flat timing across both levels, with both levels' extracted
  parasitics, stands in as the check of those views. The views'
  clock-to-output arcs carry no OCV derate, and only input setup at SS was
  compared with flat timing (four port paths, within 5.0 ps).
* ECO. The ECO stage repairs setup and skews clock gates in its first round
  only, because ``repair_timing -setup`` stopped with signal 11 in a second
  round on the top. Its setup margin of 45 ps was derived from one path. Its
  detailed route takes about as long as routing every net again, although
  about seven nets in ten keep their wires: 12,064 nets kept them, and 57
  touched and 5,412 neighbouring nets were rerouted, in 62.9 minutes.
* Hold buffers: 7,593 in the partition and 4,251 in the top, most of them
  on the scan links. They are the first area to recover after the
  release.
