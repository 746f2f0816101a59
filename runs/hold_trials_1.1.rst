Hold repair trials for release 1.1
==================================

The record of release 1.0's hold buffers found that most of them pay for
clock skew between scan neighbours on different leaves, that the 20 ps
``HOLD_SLACK_MARGIN`` binds for the links with little skew, and that the
partition repaired hold with BUFx2 alone, while the top already used the HB4
delay cell. Each fix below was first judged on the partition at the clock
tree stage, from release 1.0's ``3_place.odb`` (run ``rel_2d16826``), at 4
threads. Hold cells are counted by ``scripts/hold_buffers.tcl`` on the
stage's ``4_cts.odb``.

Trials
------

====== ============================================== ====== ===== ===== ====== ==== ======
trial  change                                         cells  shift ports other  bank shared
====== ============================================== ====== ===== ===== ====== ==== ======
1.0    release 1.0, one pass at 20 ps, BUFx2          7,196  6,057 859   181    99   914
e0     HB4 free for hold, functional pass first,      4,374  3,426 265   658    25   0
       20 ps on both passes
e1     e0 with the chains ordered by leaf             3,555  2,674 265   592    25   0
e2     e1 with 5 ps on the scan links                 1,268  431   265   547    25   0
e4     e2, each leaf taken once on each way           1,808  900   265   620    24   0
e6     e2 with input ports at 20 ps, registers at     842    430   231   168    13   0
       10 ps and a 10 ps earliest input arrival
====== ============================================== ====== ===== ===== ====== ==== ======

"shared" counts the shift-path buffers that also delay a functional or port
path. In release 1.0 the one mixed pass put 914 of them in front of
functional fanout, because a buffer that the resizer adds at a flop's output
takes every failing load of that net, and every later buffer for the same
scan link goes in front of it. With the scan links set aside until the
other classes pass, none remain.

HB4xp67 gives 36 to 44 ps at FF for 0.102 um2, against 13 to 15 ps for
0.073 um2 for BUFx2, so trial e0 needs 40% fewer cells than release 1.0 for
the same margins. In e0 the functional pass also takes the delay that the
scan links had carried for functional paths, which is why "other" grows.

Ordering by leaf cut the partition's leaf changes along the chains from
3,201 to 1,171 (``FLW-0936``). The links grew from 5,338 um to 27,366 um,
because a leaf's flops are spread along a chain's strip. Taking each leaf
once on the way out and once on the way back (e4) kept the links to
13,586 um, but gave 1,838 leaf changes and twice the scan-link buffers, so
it was not kept. Global route of e2 (run as e3) gave 177,583 um of wire
against 168,729 um in release 1.0, with no overflow on any layer.

The scan-link margin of 5 ps rests on the gap between the placement
estimate and extraction, +5.3 ps at the 95th percentile on the partition's
links and +3.8 ps on the top's. Between registers the gap was +6.0 ps
(partition) and +10.6 ps (top), so those paths take 10 ps. Paths from input
ports keep 20 ps, because flat timing reads them worse than each level
alone. The routed-database ECO, which reads an extraction made as sign-off
makes it, repairs what is left at 5 ps at both levels.

Setup after the tree was +1.52 ps at the partition in e2 and e6, against
+1.40 ps in release 1.0, and the worst hold slack read +5.01 ps on the
estimate.

The top
-------

The top's ordering cut its leaf changes from 1,811 to 664. With e2's
margins (20 ps on the functional pass, 5 ps on the links) its tree stage
placed 1,487 hold cells, against 3,907 in release 1.0:

=========== ====== ===== ===== =====
database    cells  shift ports other
=========== ====== ===== ===== =====
1.0         3,907  2,739 1,015 153
trial t1    1,487  234   1,015 238
=========== ====== ===== ===== =====

The top's port registers keep 20 ps, and their budgets are the
specification's, so they stay near 1,015 cells.

Partition to sign-off
---------------------

Run ``p11_dev1`` built the partition with e6's settings at commit c2119b8,
from synthesis through the routed-database ECO, at 8 threads. Detailed
route took 67 minutes and left no marker. The ECO's first round read the
extraction at +12.4 ps setup and +2.0 ps hold and left the database as it
was. ``signoff run`` passed every check but ``record``, which compares the
figures with release 1.0's, and every own check passed.

================================ ============= ============ ============
figure                           release 1.0   p11_dev1     p11_dev2
================================ ============= ============ ============
cells as placed                  29,212        22,610       22,616
hold cells                       7,593         987          993
cell area                        3,994.5 um2   3,541.9 um2  3,542.2 um2
wire length                      127,420 um    138,930 um   138,951 um
setup slack, SS                  +34.3 ps      +12.4 ps     +27.9 ps
hold slack, FF                   +9.6 ps       +2.0 ps      +0.7 ps
power, workload at TT (estimate) 41.62 mW      41.14 mW     41.13 mW
power, BIST at TT (estimate)     28.85 mW      28.81 mW     28.81 mW
SLVT share                       7.7%          9.9%         9.9%
================================ ============= ============ ============

Of the 987 hold cells 509 sit on scan links, 232 at port registers, 13 at
bank inputs and 233 between registers, and none delays a functional path
for a scan link. The worst hold paths are scan links, at +2.0 ps.

Setup fell by 22 ps, and the worst path shows why::

    0.9033 v _24839_/Y (MAJx2_ASAP7_75t_SL)
    1.0111 v hold3094/Y (HB4xp67_ASAP7_75t_R)
    1.0398 v _24840_/Y (XNOR2x2_ASAP7_75t_SL)
    1.1524 v hold3095/Y (HB4xp67_ASAP7_75t_R)
    1.1527 v u_drain.psum_data[63]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.0124   slack (MET)

The two HB4 cells were added after global route, on a path that had 233 ps
of setup slack before them. The resizer admits a hold cell where the setup
slack exceeds the hold deficit, but an HB4 costs 108 to 113 ps at SS for
about 40 ps at FF. 95 of the 112 paths under 60 ps of setup slack carried a
hold cell, through 15 cells in all. Each class is therefore repaired first
with the HB cells where 130 ps of setup slack remain and then with BUFx2
where 40 ps remain. Global route of that flow from e8's tree put no hold cell
on a path with less than 100 ps of setup slack, read on placement
estimates at SS, and its worst setup path read +50.2 ps against +27.5 ps,
for 993 hold cells against 987.

Run ``p11_dev2`` built the partition with that flow at commit 57f8ad2, in a
clean build folder at 8 threads. Sign-off again passed every check but
``record``, which now differs only in cell area and wire length, and every
own check passed. Setup came back to +27.9 ps on a multiplier path with no
hold cell. 17 BUFx2 took the hold repairs that the HB cells were refused.
The worst hold paths are scan links, at +0.7 to
+4.2 ps at FF, which the 5 ps margin on the estimate leaves after
extraction. The ECO's first round read +0.7 ps and left the database as it
was, so no partition route was repeated.

Top to sign-off
---------------

Run ``t11_dev2`` built the top at commit 57f8ad2 against the views of
``p11_dev1``, at 8 threads. The tree stage placed 1,331 hold cells and
global route 1,544. The ECO's first round read -5.8 ps setup and +2.3 ps
hold on the extraction, skewed the same four clock gates as in release 1.0,
added 31 hold buffers and rerouted 140 nets with 8,614 neighbours, and its
second round left the database as it was. The whole ECO took 92 minutes.
Sign-off's timing passed in every mode and corner, with setup +39.9 ps at SS
and hold +3.3 ps (``shift``, SS).

The top places 14,017 cells, of them 1,575 hold cells: 316 on scan links,
977 at port registers and 282 between registers. One BUFx2 that the ECO's
mixed hold repair put on a scan link also delays a functional path, so the
ECO now repairs the scan links after the other paths as well. That change
was not run before this record was written.

Flat timing of ``t11_dev2`` with ``p11_dev1`` passed in all nine modes and
corners, with setup +12.4 ps at SS (the partition's own path, which
``p11_dev2`` moved to +27.9 ps) and hold +2.0 ps at FF. With ``p11_dev2``'s 22,616 cells the engine places
4 x 22,616 + 14,017 = 104,481 cells, against 105,000 and release 1.0's
133,450. These counts were taken from the databases by the categories of
``placed_cells`` (every cell but taps, fill and decaps), not yet from the
sign-off report of the top.

Sign-off of ``t11_dev2`` fails its ``rtl`` check: "4 of 3547 registers' next
states differ from the RTL: u_axi_regs.bresp_error, u_axi_regs.bvalid_q,
u_axi_regs.wait_ack, u_wt_ingress.spine_data[460]". The gate-level runs
of the final netlist failed as well, with wrong result words. The cause is
the chain order. At the top a chain ends on the port itself, and the net of
the last flop carries the port's name. When the order moved that flop
inside the chain, its net kept the name ``scan_out[94]`` without the port,
and the written netlist joined it to the port, so that
``u_wt_ingress.data_q[460]`` fed ``spine_data[460]`` from another flop. The
partition ends its chains on a buffer and was not affected. The order now
renames such a net and gives the port's name to the new last flop's net.
Read on the top's placed database, the earlier order left five nets named
like a ``scan_out`` port without it and the corrected one none. The top was
not built again with the correction before this record was written.

Run ``t11_dev3`` built the top again at commit dcc0d7a, from synthesis
through the tree stage at 4 threads, against the same views of
``p11_dev1``. The tree stage placed 1,331 hold cells (258 on scan links,
946 at port registers, 127 between registers, none shared). Sign-off's
``rtl`` check (7 of 7 items) and its gate-level runs (24 of 24) then passed
on the tree stage's database, given to ``signoff run --only`` as the final
one with ``-D results=``. The routed top was not built in that run, and
the project's scan chain check was not run on it. Neither sign-off check
can see a forked chain (``rtl`` compares with ``scan_en`` at 0), and the
release run ``rel_660f6d1`` found three forked chains on the top at this
stage; the record of sign-off runs gives the cause and the correction.

What was not tried
------------------

An order that follows each leaf's clock arrival, so that a link always
captures earlier than it launches, was not tried, because it would lengthen
the links further. The partition's own clock tree, whose gated and ungated
branches part at the ``clk`` port, was left as it is.

The release run
---------------

The release run ``rel_92d7c3f`` built both levels from a clean checkout with
the corrected chain order and an ECO that reroutes only the nets within
2 um of its new cells, and both passed sign-off: 1,706 hold cells on the
top and 993 in the partition, 104,717 cells as placed in all. The release
record gives its figures beside release 1.0's, and the record of sign-off
runs its steps and the ECO's rounds.
