Hold buffers of release 1.0
===========================

Musala-GEMV's release 1.0 carries 7,593 hold buffers in each partition and
4,251 in the top. This record reads why on the release databases of run
``rel_2d16826`` (commit 2d16826), kept in that run's build folder. It read
``6_final.odb`` of both levels with the sign-off ``FF.spef`` and ``SS.spef``,
the partition's ``5_1_grt.odb`` and the top's partition views. The corner
SPEFs of a level are one file, byte for byte. Every reading is in ``func``
mode, which times the SI pins.

Cause
-----

Most hold buffers pay for clock skew between launching and capturing flop,
and about half of that skew is the 5% OCV derate on clock paths that the two
flops do not share. Reconvergence pessimism is credited only down to where
two clock paths part, and in the partition the gated trees and the ungated
``clk_regs`` tree part at the ``clk`` port. Scan neighbours on one leaf see
an effective skew of 0.4 ps (partition) and 0.3 ps (top). Neighbours behind
two different clock gates see 15.4 and 11.2 ps on average, up to 36 ps, of
which 7.1 and 3.7 ps are nominal. Four in five sampled partition links cross
leaves.

Input delays count from the register nearest the mean clock arrival. In the
partition that register sits behind clock gate ``_36489_`` at 145.2 ps,
while the input registers hang at 168 to 180 ps with no shared clock path.
In the top the reference is at 269.8 ps and the ingress registers at 306 to
334 ps. With a 0 ps minimum input delay each input register starts 23 to
65 ps short before uncertainty and margin.

The 20 ps ``HOLD_SLACK_MARGIN`` binds for links with an effective skew
under about 12 ps. In the top the one hold cell such a link gets is an
HB4xp67 of 40 to 53 ps, not a BUFx2, which overshoots the margin by 30 to
44 ps. The 8 ps
uncertainty binds for a few paths. The gap between placement estimate and
extraction averages near zero on scan links and binds for none of the 60
paths. 7,196 of the partition's 7,593 buffers were already in ``4_cts.odb``,
whose repair ran on placement estimates.

The top gives the partition's inputs far more hold room than the budget
assumes. Its earliest arrival comes 31 ps (``wt_``) to 160 ps (``rst_n``)
after the partition's mean register clock arrival at FF nominal, and 14 to
136 ps on the derated lower bound. On those bounds 7 of the 10 partition
input registers read would need no hold cell, and the ``wt_`` and ``cfg_``
chains would shorten. This is an estimate and was not tried.

Method
------

``scripts/hold_paths.tcl`` prints one ``PATH`` line per endpoint with the
terms of its hold check, parsed from ``report_checks -path_delay min -format
full_clock_expanded``, and writes the report to a side log. Each level and
corner had three readings. These were after repair on the corner's sign-off
SPEF, the same state after ``unset_timing_derate`` (nominal), and before
repair. The before reading ran ``remove_buffers`` on exactly the paths' hold
cells in a scratch session, then ``estimate_parasitics -placement``, so its
figures use placement estimates on every net. The paths were drawn with a
fixed seed, spread over a 3 by 3 grid of the die and over the hold-cell count
in front of the pin. No output port of either level carries a hold buffer,
so the ten port paths per level are input registers. The sampling and table
scripts and the logs were kept outside the repository.

The binding term is the first that fits, at the corner that came out worse
(FF for all 60 paths), with S the slack without hold cells:

============= ==========================================================
Term          Condition
============= ==========================================================
skew          S is below -8 ps even with no derate (nominal skew alone)
skew (OCV)    nominal S is -8 ps or more, derated extracted S below -8 ps
uncertainty   derated extracted S between -8 and 0 ps
margin        derated extracted S between 0 and 20 ps
estimate gap  extracted S is 20 ps or more, placement estimate below 20 ps
============= ==========================================================

Paths read
----------

Launch and capture arrivals, clock to QN (the port's drive for an input port)
and hold time are FF after repair, extracted, in ps. A leaf marked ``*`` hangs
behind a clock gate and ``port`` marks a path launched from an input port at
the reference register, and ``cb_`` stands for ``clkbuf_``. "FF bef." and "SS
bef." are read with the hold cells removed, on placement estimates. "FF
arith." is the extracted FF slack minus the hold cells' stage delays.

====  =============================================  =========  ==========================  ==========================  ======  =======  ====  =====  =========  =======  =========  ========  =======  ========  ===========
Lvl   Endpoint                                       Class      Launch leaf                 Capture leaf                Launch  Capture  CQ    Hold   Bufs / ps  FF bef.  FF arith.  FF after  SS bef.  SS after  Binding
====  =============================================  =========  ==========================  ==========================  ======  =======  ====  =====  =========  =======  =========  ========  =======  ========  ===========
part  gen_group[0].u_lane1.drain[31]/SI              SI link    cb_3_2__f__19480_*          cb_3_2__f__19486_*          149.4   174.9    33.9  4.7    1 / 16.8   10.6     11.8       28.6      31.5     64.6      margin
part  gen_group[2].u_fifo.entry[10][18]/SI           SI link    cb_2_3__f__19469_*          cb_2_3__f__19467_*          157.5   185.3    28.4  5.2    1 / 14.2   6.8      6.1        20.4      24.5     50.8      margin
part  u_crossbar.gen_return[2].word[48]/SI           SI link    cb_3_5_0__19495_*           cb_3_5_0__19495_*           157.2   185.6    25.5  4.7    1 / 14.2   16.1     12.6       26.8      42.9     64.5      margin
part  gen_group[0].u_fifo.entry[15][28]/SI           SI link    cb_2_1__f__19443_*          cb_2_1__f__19430_*          156.1   184.0    27.7  5.3    1 / 13.9   7.4      5.6        19.6      27.4     50.0      margin
part  gen_group[2].u_fifo.entry[10][31]/SI           SI link    cb_2_3__f__19469_*          cb_2_3__f__19467_*          157.4   184.9    27.9  5.1    1 / 14.1   7.3      6.1        20.3      25.4     50.1      margin
part  gen_group[2].u_fifo.entry[9][18]/SI            SI link    cb_2_3__f__19467_*          cb_2_3__f__19468_*          156.8   187.3    28.1  5.3    2 / 25.6   -2.9     -4.2       21.6      9.8      60.8      uncertainty
part  gen_group[0].u_lane0.low[14]/SI                SI link    cb_3_4__f__19486_*          cb_3_1_0__19487_*           147.9   180.9    30.5  5.7    2 / 27.1   -0.6     -3.7       23.5      14.0     65.9      uncertainty
part  gen_group[0].u_fifo.entry[1][22]/SI            SI link    cb_2_0__f__19431_*          cb_2_1__f__19444_*          154.9   184.4    28.7  5.1    2 / 26.0   -2.3     -1.6       24.5      12.8     65.4      uncertainty
part  gen_group[0].u_lane1.product1[14]/SI           SI link    cb_3_6_0__19487_*           cb_3_4__f__19488_*          151.7   179.0    27.8  4.9    2 / 25.7   1.0      0.0        25.9      15.5     65.3      margin
part  gen_group[1].u_fifo.entry[15][12]/SI           SI link    cb_2_0__f__19461_*          cb_2_0__f__19446_*          156.5   172.8    28.2  5.1    2 / 25.4   -4.1     5.4        30.8      10.2     68.3      margin
part  gen_group[2].u_fifo.entry[14][6]/SI            SI link    cb_leaf_12_clk_regs         cb_2_0__f__19463_*          154.6   185.8    33.6  5.0    3 / 39.8   -11.8    -10.4      29.6      -5.7     79.2      skew (OCV)
part  gen_group[1].u_lane0.act0[5]/SI                SI link    cb_leaf_6_clk_regs          cb_3_7__f__19483_*          157.0   189.7    36.6  4.9    3 / 40.8   -4.5     -8.8       32.1      1.6      83.7      skew (OCV)
part  u_bist_ctrl.addr[7]/SI                         SI link    cb_3_5__f__19502_*          cb_leaf_8_clk_regs          152.6   184.7    34.0  5.5    3 / 40.6   -10.7    -11.3      29.6      4.9      90.6      skew (OCV)
part  gen_group[2].u_ctrl.a2_first/SI                SI link    cb_2_2__f__19478_*          cb_2_2__f__19479_*          150.3   182.7    25.8  5.1    3 / 36.9   -1.4     -8.2       28.9      13.1     81.7      skew (OCV)
part  gen_group[2].u_lane0.weight1[6]/SI             SI link    cb_2_3__f__19478_*          cb_3_3__f__19505_*          149.1   188.1    25.7  5.1    4 / 48.4   -9.0     -14.9      33.7      2.1      96.4      skew (OCV)
part  gen_group[2].u_lane0.weight1[4]/SI             SI link    cb_2_3__f__19478_*          cb_3_7__f__19505_*          149.1   187.2    26.3  4.8    4 / 49.1   -7.7     -13.0      36.4      4.4      101.4     skew (OCV)
part  gen_group[1].u_lane0.product0[10]/SI           SI link    cb_3_5__f__19481_*          cb_3_7__f__19482_*          147.7   190.8    25.8  4.9    4 / 48.5   -12.4    -23.7      25.0      -4.6     83.3      skew
part  gen_group[1].u_fifo.entry[9][1]/SI             SI link    cb_2_0__f__19450_*          cb_2_0__f__19452_*          137.5   173.7    28.0  5.2    4 / 47.9   -19.7    -12.4      35.6      -11.2    96.0      skew (OCV)
part  gen_group[1].u_fifo.entry[0][35]/SI            SI link    cb_2_3__f__19450_*          cb_2_3__f__19461_*          137.6   185.5    28.4  5.3    5 / 60.2   -21.4    -26.2      34.3      -16.0    106.3     skew
part  u_drain.psum_valid/SI                          SI link    port                        cb_leaf_17_clk_regs         145.2   179.9    1.7   5.8    6 / 71.1   -40.0    -46.8      24.8      -55.2    91.9      skew
part  cfg_span_q[0]/D                                input reg  port                        cb_leaf_19_clk_regs         145.2   178.1    1.5   5.3    3 / 40.2   -9.1     -18.4      23.0      4.5      88.8      skew (OCV)
part  bist_start_q/D                                 input reg  port                        cb_leaf_10_clk_regs         145.2   176.7    4.0   5.3    3 / 42.5   -5.2     -12.4      31.3      12.2     103.5     skew (OCV)
part  act_addr_q[1]/D                                input reg  port                        cb_3_5_0__19503_*           145.2   176.4    2.3   4.2    3 / 44.5   -15.0    -23.7      23.9      -20.0    73.3      skew (OCV)
part  act_addr_q[2]/D                                input reg  port                        cb_3_4_0__19503_*           145.2   176.2    3.9   5.3    3 / 44.0   -11.1    -27.7      19.8      -9.1     69.0      skew
part  act_data_q[0]/D                                input reg  port                        cb_3_6_0__19503_*           145.2   173.4    1.8   3.9    4 / 55.5   -16.9    -23.3      34.3      -23.6    95.9      skew (OCV)
part  wt_data_q[92]/D                                input reg  port                        cb_4_15__f__19504_*         145.2   170.0    2.4   4.6    4 / 50.3   -17.3    -23.6      27.2      -20.7    89.5      skew (OCV)
part  wt_data_q[53]/D                                input reg  port                        cb_4_3__f__19504_*          145.2   168.2    2.5   4.5    4 / 47.5   -17.4    -23.2      24.7      -20.8    82.5      skew (OCV)
part  act_data_q[7]/D                                input reg  port                        cb_3_6_0__19503_*           145.2   173.5    2.9   3.8    4 / 55.7   -17.6    -22.6      35.4      -24.9    97.8      skew (OCV)
part  act_data_q[32]/D                               input reg  port                        cb_3_0_0__19503_*           145.2   176.3    2.8   5.3    5 / 64.2   -32.1    -30.7      34.8      -46.2    104.6     skew
part  act_data_q[37]/D                               input reg  port                        cb_3_2_0__19503_*           145.2   176.5    4.0   5.5    5 / 65.2   -28.2    -29.5      36.5      -38.2    108.7     skew
top   u_wt_ingress.data_q[1]/SI                      SI link    cb_leaf_34_core_clk_regs    cb_leaf_33_core_clk_regs    268.2   307.7    28.5  5.3    1 / 43.3   11.3     11.0       54.3      34.8     120.5     margin
top   u_axi_regs.k_q[9]/SI                           SI link    cb_3_0_0_axi_clk_regs       cb_3_2_0_axi_clk_regs       264.0   299.8    30.0  4.6    1 / 45.0   14.3     13.4       58.5      40.6     128.5     margin
top   u_wt_ingress.spine_data[234]/SI                SI link    cb_leaf_65_core_clk_regs    cb_leaf_63_core_clk_regs    269.1   313.9    33.8  5.3    1 / 52.0   13.4     8.8        61.3      41.1     145.7     margin
top   u_wt_ingress.data_q[367]/SI                    SI link    cb_leaf_50_core_clk_regs    cb_leaf_50_core_clk_regs    288.0   333.9    31.1  5.5    1 / 45.8   17.3     16.4       62.2      44.6     138.6     margin
top   u_result_buffer.spare_data[105]/SI             SI link    cb_leaf_129_core_clk_regs   cb_leaf_129_core_clk_regs   309.4   360.0    30.9  6.0    1 / 44.4   16.9     16.6       61.0      43.3     133.1     margin
top   u_result_buffer.psum_data_q[180]/SI            SI link    cb_leaf_4_core_clk_regs     cb_leaf_4_core_clk_regs     271.1   310.0    31.4  5.4    1 / 44.5   19.1     19.1       63.6      46.5     136.1     margin
top   u_axi_regs.wready_q/SI                         SI link    cb_1_0__f__07863_*          cb_3_2_0_axi_clk_regs       247.7   300.6    37.4  4.6    1 / 52.5   -4.4     -5.1       47.5      23.9     134.9     uncertainty
top   u_wt_ingress.data_q[176]/SI                    SI link    cb_leaf_54_core_clk_regs    cb_leaf_58_core_clk_regs    279.2   326.5    32.9  5.6    1 / 50.3   12.4     9.0        59.6      41.2     143.9     margin
top   u_result_buffer.gen_buffer[0].entry[2][62]/SI  SI link    cb_3_5__f__07852_*          cb_3_5__f__07853_*          254.5   293.2    28.1  4.6    1 / 43.4   6.6      6.1        49.5      24.8     108.6     margin
top   u_result_buffer.head_data[141]/SI              SI link    cb_3_7__f__07857__split_2*  cb_3_2__f__07857__split_3*  269.7   325.4    36.2  5.3    1 / 50.4   0.7      -4.6       46.0      16.1     118.5     uncertainty
top   u_wt_ingress.spine_data[455]/SI                SI link    cb_3_6__f__07851_*          cb_leaf_78_core_clk_regs    245.2   321.6    30.5  -2.6   2 / 74.2   -40.6    -36.2      38.1      -23.5    132.0     skew
top   u_result_buffer.spare_data[234]/SI             SI link    cb_3_5__f__07857__split_2*  cb_leaf_127_core_clk_regs   269.8   335.4    30.8  -2.6   2 / 76.3   -31.5    -25.0      51.5      -7.8     156.7     skew (OCV)
top   u_wt_ingress.spine_data[283]/SI                SI link    cb_3_7__f__07852_*          cb_leaf_1_core_clk_regs     254.8   306.8    27.7  5.4    2 / 55.0   -19.9    -22.5      32.6      6.5      108.9     skew (OCV)
top   u_bist_sched.fail_q[8]/SI                      SI link    cb_3_0_0__07844_*           cb_leaf_4_core_clk_regs     246.6   309.6    29.7  -2.6   2 / 75.8   -31.7    -23.6      52.4      -11.2    151.9     skew (OCV)
top   u_sequencer.event_hold[0]/SI                   SI link    cb_3_2__f__07848_*          cb_leaf_124_core_clk_regs   245.2   321.6    28.0  -4.8   2 / 78.0   -45.4    -36.5      41.7      -28.1    147.7     skew
top   u_result_buffer.spare_data[121]/SI             SI link    cb_3_6__f__07857__split_2*  cb_leaf_129_core_clk_regs   270.7   358.0    32.0  -2.5   3 / 111.0  -50.9    -45.6      65.5      -24.9    207.2     skew
top   u_result_buffer.spare_data[125]/SI             SI link    cb_3_1__f__07857__split_2*  cb_leaf_129_core_clk_regs   270.3   358.1    34.0  -2.5   3 / 113.6  -49.0    -44.1      69.7      -20.7    218.4     skew
top   u_result_buffer.spare_data[108]/SI             SI link    cb_3_3__f__07857__split_3*  cb_leaf_130_core_clk_regs   279.3   358.0    31.3  -2.5   3 / 112.3  -42.8    -37.7      74.8      -10.8    223.1     skew
top   u_result_buffer.spare_data[116]/SI             SI link    cb_3_3_0__07857_*           cb_leaf_129_core_clk_regs   269.6   360.2    30.1  -2.4   3 / 111.3  -55.3    -51.1      60.4      -33.6    198.7     skew
top   u_result_buffer.spare_data[239]/SI             SI link    cb_3_4__f__07857__split_2*  cb_leaf_125_core_clk_regs   270.6   336.2    30.9  -2.6   3 / 86.1   -34.1    -25.0      61.2      -11.9    175.6     skew (OCV)
top   u_wt_ingress.data_q[132]/D                     input reg  port                        cb_leaf_94_core_clk_regs    269.8   318.3    1.1   0.7    1 / 41.5   -16.6    -6.3       35.2      -10.2    98.5      uncertainty
top   u_wt_ingress.data_q[129]/D                     input reg  port                        cb_leaf_65_core_clk_regs    269.8   307.6    1.0   1.9    1 / 41.1   -19.4    -17.1      24.1      -16.2    80.3      skew (OCV)
top   u_wt_ingress.data_q[259]/D                     input reg  port                        cb_leaf_47_core_clk_regs    269.8   305.9    1.0   -0.1   1 / 40.5   -10.1    -1.7       38.8      -3.6     103.5     uncertainty
top   u_wt_ingress.data_q[347]/D                     input reg  port                        cb_leaf_50_core_clk_regs    269.8   332.7    0.9   3.1    2 / 65.5   -26.9    -50.5      21.9      -26.9    105.3     skew
top   u_act_ingress.data_q[2]/D                      input reg  port                        cb_leaf_94_core_clk_regs    269.8   316.6    1.9   -5.5   2 / 76.1   -44.7    -34.1      42.4      -50.0    129.9     skew (OCV)
top   u_wt_ingress.data_q[74]/D                      input reg  port                        cb_leaf_67_core_clk_regs    269.8   313.3    1.1   -10.7  2 / 85.4   -27.8    -23.4      63.5      -25.4    177.5     skew (OCV)
top   u_wt_ingress.data_q[381]/D                     input reg  port                        cb_leaf_118_core_clk_regs   269.8   334.4    1.0   2.8    2 / 66.6   -21.4    -51.7      22.7      -20.6    107.0     skew
top   u_wt_ingress.data_q[304]/D                     input reg  port                        cb_leaf_106_core_clk_regs   269.8   319.4    1.1   -7.9   2 / 92.0   -37.2    -30.1      65.1      -41.8    179.0     skew (OCV)
top   u_wt_ingress.data_q[360]/D                     input reg  port                        cb_leaf_51_core_clk_regs    269.8   333.9    1.1   3.3    3 / 78.9   -28.8    -51.3      33.4      -28.6    131.4     skew
top   u_wt_ingress.data_q[338]/D                     input reg  port                        cb_leaf_72_core_clk_regs    269.8   325.8    1.2   -5.5   3 / 84.1   -56.6    -45.5      38.9      -68.0    127.1     skew
====  =============================================  =========  ==========================  ==========================  ======  =======  ====  =====  =========  =======  =========  ========  =======  ========  ===========

Binding term by class
---------------------

========= ============== ==== ========== =========== ====== ============
Level     Class          skew skew (OCV) uncertainty margin estimate gap
========= ============== ==== ========== =========== ====== ============
gemv_part SI link (20)   3    7          3           7      0
gemv_part input reg (10) 3    7          0           0      0
gemv_top  SI link (20)   6    4          2           8      0
gemv_top  input reg (10) 4    4          2           0      0
========= ============== ==== ========== =========== ====== ============

After repair the SS hold slack of these paths is 50 to 223 ps.

Skew between chain neighbours
-----------------------------

150 SI endpoints per level were drawn at random, with or without hold
cells, and read at FF after repair, extracted. Effective skew is capture
arrival plus reconvergence pessimism minus launch arrival, in ps.

========= ================================ ==== ====== ==== ===== ======= =======
Level     Launch and capture clock         n    median mean max   nominal buffers
========= ================================ ==== ====== ==== ===== ======= =======
gemv_part same leaf                        31   0.4    0.4  1.1   0.2     0.26
gemv_part other leaf, same gate or none    13   4.4    4.9  7.5   1.9     0.85
gemv_part other leaf, two different gates  100  14.9   15.4 35.5  7.1     1.86
gemv_part other leaf, one of them gated    5    19.4   22.5 35.1  5.9     2.40
gemv_top  same leaf                        53   0.3    0.3  1.9   0.2     0.64
gemv_top  other leaf, same gate or none    50   5.0    6.0  38.5  2.2     0.58
gemv_top  other leaf, two different gates  37   10.9   11.2 28.6  3.7     1.00
gemv_top  other leaf, one of them gated    10   5.2    12.1 75.2  -5.6    0.40
========= ================================ ==== ====== ==== ===== ======= =======

Estimate against extraction
---------------------------

Every timed endpoint of ``6_final.odb`` at FF was read on placement
estimates and on the FF sign-off SPEF. Figures are estimate minus extracted
hold slack in ps, so a negative one is a more pessimistic estimate. The
global-route rows read ``5_1_grt.odb`` with its guides against the same
extraction, so they include what route and fill changed.

========= ============ ============== ==== ===== ===== ===== ======
Level     Estimate     Class          n    mean  p95   max   min
========= ============ ============== ==== ===== ===== ===== ======
gemv_part placement    SI link        4138 +0.0  +5.3  +15.7 -12.3
gemv_part placement    input register 489  -2.9  +6.5  +15.4 -23.4
gemv_part placement    output port    103  -4.8  -3.3  -1.5  -7.6
gemv_part placement    other          4004 -1.4  +6.0  +21.1 -16.5
gemv_part global route SI link        4138 +2.3  +17.9 +31.9 -51.5
gemv_part global route input register 489  -24.9 +12.4 +16.1 -103.6
gemv_part global route output port    103  -7.3  +1.1  +4.9  -18.7
gemv_part global route other          4004 -1.6  +17.6 +31.4 -59.9
gemv_top  placement    SI link        3504 +0.2  +3.8  +28.6 -23.6
gemv_top  placement    input register 679  +1.3  +10.6 +25.4 -20.4
gemv_top  placement    output port    285  +13.3 +18.0 +28.6 -1.1
gemv_top  placement    other          3750 -0.7  +10.6 +32.2 -61.4
========= ============ ============== ==== ===== ===== ===== ======

Partition inputs as the top drives them
---------------------------------------

The top was read at FF with ``gemv_part_fast.lib`` for 19 pins in each of
``u_part0`` to ``u_part3``. "min" is the earliest data arrival at a pin
minus the clock arrival at that partition's ``clk`` pin (154 to 160 ps). The
partition's reference register sits 135.5 ps after its ``clk`` pin (FF
nominal, less the port's driving cell), or 128.8 ps derated early. "over
mean" subtracts that, for comparison with the 0 ps minimum input delay. The
derated column pairs early data with a late clock, so it is a lower bound.
The view's hold check passes on every pin read by 58.6 ps or more.

=========== ==== ============= ============= ============= =============
Group       pins min, nominal  min, derated  over mean,    over mean,
                                             nominal       derated
=========== ==== ============= ============= ============= =============
wt\_        20   166.9         143.1         +31.4         +14.3
act\_       24   209.3         183.4         +73.8         +54.6
cfg\_       20   183.5         158.9         +48.0         +30.1
psum_credit 4    188.5         163.6         +53.0         +34.8
bist_start  4    208.6         182.7         +73.1         +53.9
rst_n       4    295.5         265.2         +160.0        +136.4
=========== ==== ============= ============= ============= =============

The spine registers launch at 263 to 286 ps (group means), 7 to 30 ps
before the partition's registers at about 293 ps, and clock to QN and wire
come on top. Only a sample of pins was read.

Report lines
------------

The partition's worst-buffered link in the sample,
``gen_group[1].u_fifo.entry[0][35]/SI`` at FF, extracted, launches behind one
clock gate and captures behind another::

     1.27  137.62 ^ gen_group[1].u_fifo.entry[11][32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    28.38  166.00 v gen_group[1].u_fifo.entry[11][32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    11.50  226.57 v hold6864/Y (BUFx2_ASAP7_75t_R)
     1.75  185.50 ^ gen_group[1].u_fifo.entry[0][35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  193.50   clock uncertainty
    -6.51  186.99   clock reconvergence pessimism
     5.29  192.29   library hold time
           34.33   slack (MET)

What failed or was not measured
-------------------------------

* The partition's first removal passed the list to ``remove_buffers`` as
  one argument, which matched nothing and took every buffer in the session
  (``removed 9200 of 92 hold buffers``). The count check stopped it with
  exit code 2. With the list expanded it took exactly 92.
* The top's first removal stopped with ``remove_buffers took 7 buffers for
  54 asked``, since the check counted only ``BUF*`` cells and 47 of the 54
  hold cells there are HB4xp67. Counting those too, it took exactly 54.
* ``hold_paths.tcl`` was run once with a pin that does not exist
  (``no_such_flop$_DFF_P_/SI``). It printed ``HOLD ERROR: no pin or port
  named no_such_flop$_DFF_P_/SI`` and exited with code 2.
* The top's global-route estimate was not measured, nor ``shift``,
  ``mbist`` or TT.
* The flow repaired on ``4_cts.odb`` with that stage's tree and placement. The
  before figures reread the final placement and tree with the hold cells
  taken out, not the stage that inserted them.
* Class counts rest on 30 paths per level and skew figures on 150 links
  per level.
