Musala-GEMV interface
=====================

Musala-GEMV computes y = W x for INT8 weights pruned 2:4 along the input
dimension. You load the activation vector over a 64-bit stream, then send the
pruned weights over a 480-bit stream, and the engine returns eight INT32 rows
per result beat. Software controls it over AXI4-Lite. This page gives what is
seen at the ports and registers of the top level, ``gemv_top``, and of the
hardened partition, ``gemv_part``, for ``LANE_GROUPS`` = 3, the value chosen
after trial synthesis (G below). Every width that depends on G is given for
G = 3, with its formula.

Data formats
------------

A layer has R rows and K columns. K is a multiple of 8 from 8 to 8,192, and R
is a multiple of 8 from 8 to 65,528. Activations and weights are signed
two's-complement INT8. Every sum wraps at 32 bits.

Activation i is byte i mod 8 of activation word i / 8, so a row needs
W = K / 8 words. Word n is carried on the n-th activation beat, with byte 0 in
``act_data[7:0]``.

A weight block holds columns 4j to 4j+3 of one row as two values and two
positions:

======= ======== =============================================
bits    field    meaning
======= ======== =============================================
19:18   pos1     column 4j + pos1 of the second value
17:16   pos0     column 4j + pos0 of the first value
15:8    val1     second value
7:0     val0     first value
======= ======== =============================================

A lane adds val0 x a[4j+pos0] + val1 x a[4j+pos1] to its accumulator. The two
positions may be equal.

Rows are computed eight at a time. Pass q computes rows 8q to 8q+7, and a
layer has R / 8 passes. Partition p (0 to 3) computes rows 8q+2p and 8q+2p+1,
and lane r (0 or 1) of each of its groups takes row 8q+2p+r. Group g (0 to G-1)
takes the contiguous activation words g S to (g+1) S - 1, where
S = ceil(W / G), and so the blocks 2gS to 2(g+1)S - 1 of its row. A pass is
2S weight beats.

Beat t (0 to 2S-1) of pass q carries, in lane slot L = 2Gp + 2g + r, block
2gS + t of the row of that lane, in ``w_data[20L+19:20L]``. A slot whose block
index is K/4 or more carries padding, which the lane neither reads nor adds,
so its contents never change a result. Zeros are recommended. For example, at
K = 40 the row has ten blocks (W = 5) and S = 2, so group 1 carries blocks 4
to 7 and group 2 carries blocks 8 and 9 followed by two padding slots. At K = 8 (W = 1, S = 1) groups 1 and 2 carry padding only.

The result beat of pass q carries row 8q+i in ``res_data[32i+31:32i]``.

Top-level ports
---------------

================== ===== ======= ============================================
port               dir   width   function
================== ===== ======= ============================================
``clk``            in    1       core clock, 943 ps
``rst_n``          in    1       core reset, active low, synchronized inside
``aclk``           in    1       AXI4-Lite clock, ``clk`` divided by two
``aresetn``        in    1       AXI4-Lite reset, active low, synchronized inside
``w_valid``        in    1       weight beat valid
``w_ready``        out   1       weight beat accepted when both are high
``w_data``         in    480     8G = 24 weight blocks, slot L in bits 20L+19:20L
``act_valid``      in    1       activation beat valid
``act_ready``      out   1       activation beat accepted when both are high
``act_data``       in    64      one activation word
``res_valid``      out   1       result beat valid
``res_ready``      in    1       result beat accepted when both are high
``res_data``       out   256     eight INT32 rows, row 8q+i in bits 32i+31:32i
``s_axi_awaddr``   in    12      write address, byte address
``s_axi_awvalid``  in    1
``s_axi_awready``  out   1
``s_axi_wdata``    in    32
``s_axi_wstrb``    in    4       byte lane enables
``s_axi_wvalid``   in    1
``s_axi_wready``   out   1
``s_axi_bresp``    out   2       OKAY, or SLVERR (see below)
``s_axi_bvalid``   out   1
``s_axi_bready``   in    1
``s_axi_araddr``   in    12      read address, byte address
``s_axi_arvalid``  in    1
``s_axi_arready``  out   1
``s_axi_rdata``    out   32
``s_axi_rresp``    out   2
``s_axi_rvalid``   out   1
``s_axi_rready``   in    1
``irq``            out   1       interrupt, active high, level
``scan_clk``       in    1       scan shift clock, 100 MHz, asynchronous
``test_mode``      in    1       selects ``scan_clk`` on both clock trees
``scan_en``        in    1       shift enable
``scan_in``        in    96      scan chain inputs
``scan_out``       out   96      scan chain outputs
================== ===== ======= ============================================

The weight, activation and result streams use the usual valid/ready rules. A
sender keeps valid and data stable until the beat is accepted, and ready may
fall without a transfer. ``w_data`` and ``act_data`` are sampled only when
valid and ready are both high. ``res_data`` is stable while ``res_valid`` is
high and ``res_ready`` is low.

Every ready and valid output is low while the reset of its own domain is in
effect. The AXI4-Lite ready outputs are also low while the core reset is in
effect, because the commands behind them need the core.

The scan ports are listed in the test maps. Chains 0 to 79 belong to the
partitions (chain 20p + c is chain c of partition p), and chains 80 to 95 to
the top level. Each chain holds at most 300 flops. In functional use
``test_mode`` and ``scan_en`` are held low and ``scan_clk`` may be left
toggling or held.

Port timing
-----------

All stream ports are timed against ``clk`` and the AXI4-Lite ports and
``irq`` against ``aclk``. The budgets are given as the delay outside the
block:

==================================== ========= =========
ports                                input     output
==================================== ========= =========
``w_*``, ``act_*``                   377 ps    377 ps
``res_*``                            470 ps    470 ps
``s_axi_*``, ``irq``                 850 ps    850 ps
``scan_*`` (shift mode)              4 ns      4 ns
==================================== ========= =========

``aclk`` must be edge-aligned with ``clk``. The skew between the two at the
ports must stay within 20 ps in either direction, and paths between the two
clocks are timed with that skew added to their uncertainty. Every output is
launched from a register and every input is captured by one, with buffers
only in between, so the block adds no combinational path between ports. The
one exception is the reset gate after each ready and valid output register.

Operation
---------

A layer runs as follows.

1. Write K and R into their registers.
2. Write CTRL with START set. The write response is returned once the core
   has taken the command. BUSY then reads 1, or a refusal bit is set.
3. Send exactly K / 8 activation beats. ``act_ready`` is high only in this
   phase. It is low in the cycle after the last activation beat, and
   ``w_ready`` rises in that cycle.
4. Send exactly R / 8 x 2S weight beats. ``w_ready`` is high only in this
   phase, and only while every weight FIFO of every partition has room.
5. Accept R / 8 result beats, one for each pass, in pass order.
6. DONE is set, and ``irq`` rises if enabled, once the last result beat has
   been accepted. BUSY is cleared at the same time.

Weight beats may be sent without gaps, and the engine takes one beat every
cycle while the partitions keep pace. A low ``res_ready`` stops, in turn, the
drain of results, the lanes, the weight FIFOs and finally ``w_ready``. No
result is dropped.

K and R are latched at START. A write to K or R during a layer takes effect at
the next START.

A BIST pass runs March C- on all 16 macros at once at core speed. Write CTRL
with BIST_START set. BUSY is set for the pass, and BIST_DONE is set when every
macro has finished. BIST_RESULT then gives, for each macro, a fail bit and the
first failing address, which is the address of the first read of the pass, in
time order, whose data differed from the expected background. A BIST pass
overwrites the activations, so load them again before the next layer.

Registers
---------

All registers are 32 bits wide. Reserved bits read 0 and ignore writes. A
byte lane is written only when its ``s_axi_wstrb`` bit is set.

=========== ================= ====== ==============================================
address     name              access contents
=========== ================= ====== ==============================================
0x000       CTRL              W      bit 0 START, bit 1 BIST_START; reads 0
0x004       STATUS            R/W1C  see below
0x008       IRQ_ENABLE        RW     one enable for each STATUS bit 1 to 7
0x00C       K                 RW     bits 13:0, number of columns
0x010       R                 RW     bits 16:0, number of rows
0x014       CONFIG            R      bits 3:0 LANE_GROUPS, bits 15:8 weight FIFO depth
0x040+4m    BIST_RESULT[m]    R      bit 31 FAIL, bits 7:0 first failing address
=========== ================= ====== ==============================================

BIST_RESULT[m] belongs to bank m mod 4 of partition m / 4, for m from 0 to
15. Each bank holds activation words 4a + (m mod 4) at address a.

===== ============= ==========================================================
bit   name          set when
===== ============= ==========================================================
0     BUSY          a layer or a BIST pass runs; read only
1     DONE          the last result beat of a layer has been accepted
2     START_BUSY    START was refused because BUSY was set
3     START_RANGE   START was refused because K or R was out of range
4     BIST_BUSY     BIST_START was refused because BUSY was set
5     BIST_DONE     a BIST pass has ended
6     BIST_FAIL     at least one macro failed the last BIST pass
7     CORE_RESET    the core reset has been in effect
===== ============= ==========================================================

Bits 1 to 7 are sticky and are cleared by writing 1. BIST_FAIL is also
cleared when a BIST pass starts, and is set together with BIST_DONE at the end
of a pass. IRQ_ENABLE bit 0 reads 0. BIST_RESULT of a macro that passed reads
exactly 0. CORE_RESET is also set when the AXI4-Lite reset ends at or before
the edge at which the core reset ends, as after power-up when the AXI4-Lite
domain leaves reset first. Clear it before you enable its interrupt.
``irq`` is high while any STATUS bit from 1 to 7 is set together with its
IRQ_ENABLE bit. It is a register and follows STATUS and IRQ_ENABLE one
``aclk`` cycle later, so a write to IRQ_ENABLE changes ``irq`` at the ``aclk``
edge after its response is given.

Addresses are decoded on all 12 bits, so an address that is not a multiple
of 4 is unmapped. Reads of unmapped addresses return 0 with SLVERR, and writes
to them, or to read-only registers, are ignored and answered with SLVERR. A
read of CTRL returns 0 with OKAY, and a write to CTRL with ``s_axi_wstrb[0]``
low, or with neither command bit set, does nothing and is answered with OKAY.

The slave takes one write and one read at a time. It accepts a write address
and its data in either order, and takes no new write until the previous write
response has been accepted. Counted in ``aclk`` cycles from the cycle in which
both address and data have been taken, a write to CTRL that carries a
command is answered 2 cycles later (1 cycle, with SLVERR, when the core reset
took effect before the write was taken), and every other write 1 cycle later.
A read returns its data in the cycle after the address is accepted.
``s_axi_wdata[31:17]`` and ``s_axi_wstrb[3]`` are not read.

Where requests meet
-------------------

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
START while BUSY                                 refused, START_BUSY set, the running operation goes on
BIST_START while BUSY                            refused, BIST_BUSY set, the running operation goes on
START with K or R out of range                   refused, START_RANGE set, nothing starts
START with K or R out of range while BUSY        refused, START_BUSY set alone
START and BIST_START in one write                START is judged first. BIST_START is refused with
                                                 BIST_BUSY when START is taken, and runs when START is
                                                 refused for its range (START_RANGE set)
START that meets the last result beat of a layer refused with START_BUSY or taken, the order is free
write to K or R during a layer                   stored, used by the next START
read of BIST_RESULT during a pass                returns the pass so far, which is 0 from the BIST_START
                                                 response until the pass finds a failure; valid once
                                                 BIST_DONE is set
two groups read one bank in one cycle            one is served and the other stalls a cycle, round robin;
                                                 the order is free and results do not depend on it
activation write and a read on one bank          cannot meet, because the load phase ends before the first
                                                 weight beat is accepted
weight or activation beat outside its phase      refused, ready stays low
extra weight or activation beats                 refused, ready stays low
write to CTRL while the core is in reset         not accepted until the core reset ends. A command
                                                 already accepted is answered with SLVERR and has no
                                                 effect
START or BIST_START as a reset takes effect      a command on its way to the core when a reset of either
                                                 domain takes effect is taken or lost, the order is free.
                                                 A core reset abandons a taken command (the write is
                                                 answered OKAY) and answers a lost one with SLVERR. After
                                                 an AXI4-Lite reset, BUSY shows whether it runs
write of 1 to a STATUS bit as its event sets it  the bit stays set when both fall in one ``aclk`` cycle
================================================ ==========================================================

Resets
------

Both resets are asserted and released synchronously. ``rst_n`` is sampled by
a two-flop synchronizer on ``clk`` and ``aresetn`` by one on ``aclk``, so a
reset takes effect at the second rising edge of its clock at which the port is
seen low, and ends at the second rising edge at which it is seen high.

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``aresetn`` for
at least 4 ``aclk`` cycles. The two may be asserted and released in any
order.

A core reset alone abandons any layer or BIST pass, empties the weight FIFOs
and the result buffers, restores every credit and clears BUSY and the BIST
results. An abandoned BIST pass sets neither BIST_DONE nor BIST_FAIL. The
contents of the activation banks are undefined afterwards. The
AXI4-Lite registers keep their values and CORE_RESET is set. An event at the
edge at which the core reset takes effect is recorded, so a layer whose last
result beat is accepted at that edge sets DONE.

The AXI4-Lite ready outputs fall within 4 ``clk`` cycles of the core reset
taking effect. Once they have fallen, the slave takes no new access until the
core reset has ended. A write taken before they fall is stored and answered
OKAY, except a CTRL write that carries a command, which is answered SLVERR
and has no effect. ``irq`` rises within 8 ``clk`` cycles of the event that
sets its STATUS bit.

An AXI4-Lite reset alone returns K, R, IRQ_ENABLE and STATUS bits 1 to 7 to
0 and lowers ``irq``. CONFIG keeps its value, and BUSY and BIST_RESULT follow
the core. A running layer or BIST pass goes on, and BUSY shows its state once
the reset has ended. DONE is recorded when the last result beat is accepted
at or after the edge at which the AXI4-Lite reset ends, and not when it is
accepted before that edge. BIST_DONE follows the same rule at the end of a
BIST pass.

Partition ports
---------------

Each partition has one clock pin. Every data and control port is registered
on both sides of the boundary. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
and the scan chain ends reach the partition through buffers only. The
partition's ``rst_n`` is the synchronized core reset, held high while
``test_mode`` is 1.

================= ===== ======= ===============================================
port              dir   width   function
================= ===== ======= ===============================================
``clk``           in    1       core clock, or ``scan_clk`` in shift
``rst_n``         in    1       synchronized core reset, active low
``test_mode``     in    1       test mode
``scan_en``       in    1       shift enable
``scan_in``       in    20      scan chain inputs
``scan_out``      out   20      scan chain outputs
``wt_valid``      in    1       weight beat for this partition
``wt_data``       in    120     40G bits, lane slot 2g + r in bits 20(2g+r)+19:20(2g+r)
``wt_credit``     out   1       one FIFO entry freed by the last group
``act_valid``     in    1       activation word to write
``act_addr``      in    10      activation word index
``act_data``      in    64      activation word
``cfg_start``     in    1       one-cycle pulse at START
``cfg_words``     in    11      W = K / 8, stable from ``cfg_start`` on
``cfg_span``      in    9       S = ceil(W / G), stable from ``cfg_start`` on
``psum_valid``    out   1       one result beat pushed, one cycle per beat
``psum_data``     out   64      row 2p in bits 31:0, row 2p+1 in bits 63:32
``psum_credit``   in    1       one result buffer entry freed at the top
``bist_start``    in    1       one-cycle pulse, starts March C- on all banks
``bist_done``     out   1       high from the end of a pass, low from the
                                third cycle after the next ``bist_start``
``bist_fail``     out   4       fail bit of each bank, valid with ``bist_done``
``bist_addr``     out   32      first failing address of bank b in 8b+7:8b
================= ===== ======= ===============================================

Partition p receives ``w_data[40Gp+40G-1:40Gp]`` (bits 120p+119 to 120p) as
``wt_data``, and its ``psum_data`` becomes ``res_data[64p+63:64p]``.

A ``wt_valid`` in cycle c can be popped by a group in cycle c + 2.
``wt_credit`` is a one-cycle pulse in the cycle after the last group of the
partition pops a FIFO entry. The top holds 16 credits for each partition, one
for each FIFO entry, and sends a beat only when every partition has one. The
count is back at 16 whenever the engine is idle.

``psum_valid`` is a push, not a valid/ready handshake. The partition holds a
credit count that is set to 4 by reset, the depth of the result buffer that
the top keeps for it. It sends a beat only against a credit and gets one back
for every ``psum_credit`` pulse, which it can spend two cycles after the
pulse. ``cfg_start`` clears the partition's weight and pass state but leaves
the credit count, which is back at 4 whenever the engine is idle. The top
sends ``cfg_start`` only while the engine is idle.
