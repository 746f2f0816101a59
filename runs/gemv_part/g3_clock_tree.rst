Partition at G = 3: clock tree and bank clocks
==============================================

The clock tree step (``make gemv_part-cts NUM_CORES=7``) now repairs at SS
and FF together (``CORNERS = slow fast``, the SRAM's typical view in both
lists) with a hold margin of 10 ps. It ran three times on the first
placement while the bank clocks were reworked, and once more after the banks
of each stack were moved 0.48 um apart for routing. The figures below come
from a separate session for each corner with the sign-off SDC (test pins
held) and placement parasitics.

Bank clocks
-----------

The banks are taken off the clock before the tree and hung on it afterwards.
At G = 4 the hook took the leaf of the nearest scan flop, whatever drove it.
That put banks 0 and 1 on one leaf and banks 2 and 3 on another, and both
leaves came out of clock gates (the lane weight registers), so a bank would
have lost its clock whenever that lane's weights were held.

.. code-block:: text

   [INFO FLW-0941] clock: gen_bank\[0\].u_sram.u_macro on clknet_3_5__leaf__26003_, beside gen_group\[0\].u_lane1.weight0\[6\]$_DFFE_PP_
   [INFO FLW-0941] clock: gen_bank\[1\].u_sram.u_macro on clknet_3_5__leaf__26003_, beside gen_group\[0\].u_lane1.weight0\[6\]$_DFFE_PP_

The hook now follows each candidate leaf up through the buffers and accepts
only one that reaches the ``clk`` port. At G = 3 only 315 registers are
ungated, on 20 leaves, and none sits near the clock pins of the upper banks,
which are at the top corner of each macro. The nearest ungated leaf is 76 to
79 um away from banks 0 and 2 and 34 to 37 um from banks 1 and 3.

Hung straight on those leaves, the upper banks clocked 60 ps after the
register median and their read side kept only 67 ps. A copy of the leaf
buffer driving the bank alone left 150 ps of slew at the pin, because the
pin loads 25 fF at the end of the long wire. The hook now taps the branch one
level above the leaf buffer with a copy of that branch's buffer, which drives
the long wire to a ``BUFx12`` beside the bank's pin. Each bank therefore has
a leaf of its own, two buffers deep. All three columns are on the first
placement, and the middle one was tried in a scratch session on the first
run's database and never ran in the flow.

.. code-block:: text

   [INFO FLW-0943] clock: 20 leaf buffers on the ungated clock
   [INFO FLW-0941] clock: gen_bank\[0\].u_sram.u_macro on bank0_clock, tapped beside clkbuf_1_1__f_clk_regs on clknet_0_clk_regs, leaf 79.0 um from the pin

====================================== ============ ============ ============
figure at SS                           nearest      leaf buffer  branch
                                       leaf         copy         tap
====================================== ============ ============ ============
bank clock latency (ps)                370 to 409   370 to 410   354 to 375
bank clock pin slew (ps)               not measured 60 to 149    33 to 35
worst slack into a bank (ps)           185          190          227
worst slack out of a bank (ps)         67           60           104
setup WNS, func (ps)                   +42.6        +45.5        +45.5
====================================== ============ ============ ============

Tree and repair
---------------

The tree builder puts the 79 clock gates on a tree of their own and the 315
ungated registers on another, and then balances the two. The gated branches
are not late at G = 3. In the final run at SS the gated registers are clocked
at 293 to 341 ps (median 328) and the ungated ones at 339 to 372 ps (median
344). The worst functional paths run between the group controllers
(``gen_group[0].u_ctrl.d_last`` to ``gen_group[2].u_ctrl.ahead[3]``, and
into ``gen_group[1].u_ctrl.word[1]``), 19 cells deep, and are launched less
than 20 ps late before the OCV derates.

With ``scan_en`` free, the flow also times the chains at the functional
period. Their hold at FF was short by up to 72 ps at about 3,000 endpoints,
where neighbours in a chain hang on different gated branches. In the final
run repair added 4,111 hold buffers, and the cell area rose from 3,162 to
3,740 um2 (57% of the core). Of those buffers, 2,948 feed only scan inputs,
978 only functional pins and 185 both.

.. code-block:: text

   [INFO RSZ-0046] Found 2928 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4111 hold buffers.
   worst slack max 7.43
   worst slack min 9.52

The flow's setup figure of +7.4 ps is set by the clock gates' SE pins, which
``scan_en`` reaches with its 377 ps budget at the functional period. The
sign-off modes hold ``scan_en`` and time it only in shift.

==================================== ============ ============
figure                               G = 4 (SS)   G = 3
==================================== ============ ============
setup WNS, func at SS                +2 ps        +50.9 ps
hold WNS at SS                       +10 ps       +20.2 ps
hold WNS at FF                       not repaired +9.5 ps
hold buffers                         1,165        4,111
bank clock latency at SS             not kept     351 to 372 ps
==================================== ============ ============

``make check-own-macro-slack`` on ``4_cts.odb`` passes in func and mbist
with placement parasitics, at 167 ps into and 101 ps out of the banks at
worst. The paths out of the banks into the BIST compare registers
(``fail_addr``) are the closest to the 47 ps margin, which they missed by up
to 42 ps at G = 4.

Not checked
-----------

The flow loads SS and FF in one session. A few ASAP7 cells (``XNOR2x1``,
``HAxp5``) have arcs in the FF files that the SS files lack (``STA-1111``),
so hold repair may see those arcs wrongly at FF. Sign-off times each corner
alone.
