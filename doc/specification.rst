Musala-GEMV specification
=========================

Musala-GEMV computes y = W x for layers of INT8 weights pruned 2:4 along the
input dimension. It runs the decode-phase matrix-vector products of pruned
language models beside the dense array of the NPU. The design is built in
ASAP7 for a core clock of 1.06 GHz (943 ps) at the SS corner, and holds about
94,000 cells and 16 SRAM macros with memory BIST and scan.

The top level, ``gemv_top``, takes a weight stream and an activation stream,
broadcasts both along a central spine to four copies of one hardened
partition, ``gemv_part``, and returns the results. Each partition keeps the
whole activation vector in four SRAM banks and computes two rows of every
eight. Software controls the engine over AXI4-Lite at half the core clock.

The ports, registers, data formats and the outcome of every meeting of
requests are given in the Musala-GEMV interface and are not repeated here.

Sizing
------

``LANE_GROUPS`` (G) sets the number of lane groups in a partition. A group
has two lanes, one for each row of the partition. Each lane does two
multiplies a cycle, which gives four MACs a cycle for a group. The following
quantities scale with G.

=============================== ============== ================
quantity                        formula        at G = 3
=============================== ============== ================
weight beat                     160 G bits     480 bits
weight slice of a partition     40 G bits      120 bits
lane slot of partition p        2Gp + 2g + r   6p + 2g + r
words taken by a group (S)      ceil(W / G)    ceil(W / 3)
weight FIFOs in a partition     G              3
read crossbar                   G x 4          3 x 4
partial sums added at drain     G per row      3 per row
peak rate                       16 G MACs      48 MACs a cycle
required average rate           13.5 G MACs    40.5 MACs a cycle
=============================== ============== ================

The number of partitions, the four banks in each and the 256-bit result beat
don't depend on G. Every width in the rest of this document is given for
G = 3.

G was chosen from a trial synthesis through the flow's own script, with scan
flops and clock gates, as the value that brings the whole design nearest to
100,000 cells.

============================ ============ ============
figure                       G = 4        G = 3
============================ ============ ============
cells in a partition         29,298       21,121
flops in a partition         5,355        4,118
cells at the top             10,168       about 9,700
cells in all                 about        about
                             127,000      94,000
============================ ============ ============

G = 3 lands 6% below the target and G = 4 27% above it, so ``LANE_GROUPS``
is 3.

Data flow and mapping
---------------------

You write K and R over AXI4-Lite and set START. The top then takes K / 8
activation beats and sends each word along the spine to all four partitions.
Each partition writes word n at address n / 4 of bank n mod 4, so the banks
are interleaved by word.

The top then takes the weight beats. It splits each beat into four slices of
120 bits, one for each partition, and a slice holds one 20-bit block for each
of the partition's six lanes. A block names two columns within four and
carries their two values.

Group g of a partition works on the contiguous activation words gS to
(g+1)S - 1, where W = K / 8 and S = ceil(W / 3). Both lanes of a group read
the same words, and the group issues one bank read for the two of them. A word
holds eight activations, which is two blocks, and a group reads a new word
every second beat. Each lane selects the two bytes that its block names,
multiplies them by the block's values and adds both products to its
accumulator. Slots past the end of the row carry padding, and the lane
neither reads nor adds for them.

The sequencer derives S with a small restoring divider, which is ready three
cycles after START, before the earliest weight beat can reach a group. It is
exact for every W from 1 to 1,024 and every G from 3 to 6.

A pass is 2S beats and computes eight rows. At the end of a pass the drain
tree of each partition adds the three partial sums of each of its two rows,
and the partition pushes the two results to the top. The top waits until all
four partitions have delivered the pass, then sends one result beat.

Partition pipeline
------------------

===== ===================================================================
stage work
===== ===================================================================
W     input registers for weights, activations and control
Q     one weight FIFO for each group, 16 entries of 40 bits
A0    the group pops a beat, and an even beat of a real word takes its
      read request with it into A1
A1    the bank arbiter grants one request for each bank, round robin, and
      the crossbar and the collar's BIST mux drive the macro pins
A2    the macro reads, and the return crossbar loads the group's word
      register
A3    per-lane muxes select the two named bytes into operand registers
M0    two signed 8 x 8 multiplies for each lane into product registers
M1    the two products are added to the accumulator
D     at the end of a pass each accumulator moves to its drain register,
      and a tree sums the three partials of each row into the psum register
===== ===================================================================

A read request reaches the multiplier operands in four cycles (A0 to A3),
against a limit of six cycles without contention, SRAM read included.

A ``wt_valid`` at the partition port in cycle c loads the input register at
the end of c and writes the FIFO at the end of c + 1, so the beat can be
popped in c + 2. A group pops at A0 when its FIFO is not empty, the group is
not holding, and A1 is free for it. A1 is free when it is empty, holds no
request, or is granted in this cycle. Odd beats and padding beats pass A1
without a request, and padding beats load zero operands.

A1 is the single-cycle path that the architecture fixes. In one cycle the
arbiter grants each bank, the crossbar routes the address and the collar's
input mux drives the macro. Neither A1 nor the collars get an extra stage,
because a group that loses arbitration must stall in the same cycle as the
grant. The loser keeps A1 and its request, and A2 takes a bubble. With a
register between the arbiter and the macro the stall would act one cycle late
and the lost request would have to be replayed. The timing budget of A1 is
derived under `Memories`_.

Each bank has a one-hot round-robin pointer. The first requesting group at or
after the pointer wins, and the pointer moves to the winner plus one when a
read wins. An activation write always wins its bank.

Each group keeps a 32-bit register of bytes 4 to 7 of its word. The odd beat
of a word reads these bytes from the register, because a read that returns
while the group holds would otherwise overwrite the word before the odd beat
has used it.

The accumulator is two 16-bit halves with a pending carry between them, which
is folded in when the drain register loads. The accumulators have no reset,
and the first beat of a pass starts from 0. The psum register holds each row
in carry-save form, and the final add takes place as the beat is pushed. M1
and the drain tree thereby carry no 32-bit carry chain.

At the end of a pass the drain register loads the total when the last beat is
in D and the register is free. Otherwise the whole group holds, with its FIFO
and its request. The tree takes all three drain registers when every one is
full and the psum register is empty. The partition pushes when the psum
register is full and a credit is free, and ``psum_valid`` is high in the next
cycle.

``cfg_start`` clears the FIFO pointers, the pass counters, the stage flags,
the drain and psum full flags and the ``wt_credit`` tracking.

Bank conflicts and group slip
-----------------------------

Group g starts a pass on bank gS mod 4. Groups whose first word lies on the
same bank are served one a cycle, and each ends up one cycle behind the one
before it. Since a group reads every second cycle, groups that request in the
same cycle afterwards read different banks, and no further conflict occurs.
The slip is one less than the largest number of groups with real words that
start on one bank, at most G - 1 cycles. The weight FIFOs absorb it.

At K = 512, S is 22 and the groups start on banks 0, 2 and 0, so groups 0
and 2 meet once and the slip is one cycle.

A stall of the weight stream that empties the FIFOs can bring the groups back
in step. They then restart together, and the same arbitration spreads them
again.

The reference model reproduces this behavior, and the RTL matches its cycle
count. The order in which two groups are served doesn't change any result.

The activation writes never meet a read on a bank, because the load phase
ends before the first weight beat is accepted.

Top level
---------

Every data register at the ports, the spine and the partition boundaries
loads in every cycle without an enable, and a valid bit beside it qualifies
the data. The exception is the partition's input registers of ``wt_data``,
``act_addr`` and ``act_data``, which load only with their valid. Each broadcast input of the partitions comes from one spine
register.

A weight beat passes the port register, one spine register and the
partition's input register, and is written into the FIFO at the fourth edge
after the handshake. The top keeps 16 credits for each partition.
``wt_credit`` is a registered pulse in the cycle after the pop of the slowest
group. The spine register takes it at the next edge, and the credit counter
and the ``w_ready`` register both take it at the edge after. The ``w_ready``
register loads 1 when the weight phase goes on and every counter is non-zero
after this edge's take and return.

The result path has a head register and a spare behind it. ``res_ready``
steers only the head register, and the spare loads whenever it is empty.

A CTRL write takes AW and W at an ``aclk`` edge a0. The command register loads
at a1, the core takes the command at the next ``clk`` edge and holds its
acknowledge for two ``clk`` cycles, and the write response is given at a2.
Other writes are answered at a1, and a read whose AR is taken at r0 is
answered at r1.

Weight FIFO depth
-----------------

``w_ready`` is driven from a register and rises only while every partition
has a credit. A credit is spent when a beat is accepted and returns when the
last group of the partition pops the beat. To sustain one beat a cycle, every
FIFO must hold all the beats that are inside this loop at one time.

========================================================== =======
step in the credit loop                                    cycles
========================================================== =======
top port register                                          1
spine register                                             1
partition input register                                   1
FIFO write                                                 1
slip between the first and the last group (G - 1)          2
pop of the beat by the last group                          1
partition credit register (``wt_credit``)                  1
spine register                                             1
top credit counter and ``w_ready`` register                1
total at G = 3                                             10
========================================================== =======

The loop is 7 + G cycles, and the 16 entries of the FIFO
(``WT_FIFO_DEPTH``) cover it with 6 to spare at G = 3 and 3 to spare at
G = 6. With fewer entries than the loop the stream runs at depth / loop beats
a cycle.

Result path
-----------

A partition pushes each pass result as a one-cycle ``psum_valid`` beat, and
only while it holds a credit. It starts with 4 credits (``PSUM_CREDITS``),
which is the depth of the buffer that the top keeps for it. The top returns a
credit on ``psum_credit`` whenever a beat leaves that buffer, and sends a
result beat once all four buffers hold the same pass. A low ``res_ready``
fills the buffers, stops the pushes and holds the groups at the end of their
pass. The FIFOs then fill and ``w_ready`` falls, and no result is dropped.

The port is a push with credits, not a valid/ready handshake, because every
partition port is registered on both sides of the boundary. A ready signal
would reach the partition two registers late. A partition that still saw
ready high would send beats that the top had no room for, and a sender that
held valid over the delay would have one beat taken twice. With credits the
partition never sends a beat that the top can't store, and the top takes
every beat that arrives.

The credit must return before the partition runs out of credits at the
fastest pass rate. When K is 24 or less, S is 1 and a pass is 2 beats, and a
partition then pushes once every second cycle.

========================================================== ======
step in the result loop                                    edge
========================================================== ======
partition output register loaded, credit spent             1
top boundary register                                      2
buffer write                                               3
beat leaves the buffer, ``psum_credit`` register and       4
result head register loaded
partition input register                                   5
partition credit counter incremented                       6
credit spent again                                         7
========================================================== ======

A credit is away for 6 cycles, in which the partition pushes 3 beats at the
fastest rate. The 4 entries cover this with one spare, which absorbs a cycle
in which the top waits for the slowest partition.

Throughput
----------

The peak rate is 48 MACs a cycle. The workload layer of 4,096 rows by 512
columns holds 1,048,576 multiplies, and at the required average of 40.5 MACs
a cycle it must end within 25,891 cycles. The count runs in core cycles from
the first activation beat accepted to the last result beat accepted, with
both streams always valid and ``res_ready`` always high. Counted so, a layer
at full rate takes W + 2S R/8 + 4 + slip + 12 cycles, with the slip of the
section on bank conflicts.

At K = 512, W is 64 and S is 22, so group 2 carries 20 words and two words
of padding. A pass is 44 beats, and the 512 passes take 22,528 weight beats.

======================================================== ========
step                                                     cycles
======================================================== ========
activation beats                                         64
weight beats, one a cycle                                22,528
port, spine and partition input registers, FIFO write    4
slip of the first bank conflict                          1
last pop to the last result beat accepted                12
total                                                    22,609
======================================================== ========

22,609 cycles is 46.38 MACs a cycle, 15% above the required average. The
padding alone holds the rate to 64 / 66 of the peak.

Memories
--------

Each bank is one ``fakeram_256x64`` macro, four to a partition. The macros
are instantiated only inside the ``gemv_sram`` wrapper.

=========================== ===================================
property                    value
=========================== ===================================
size                        16.72 um x 42.0 um
organization                256 words of 64 bits, one port
clock to output             218 ps (240 ps with the derate)
setup and hold              50 ps (55 ps with the derate)
views                       typical only, derated by 10%
=========================== ===================================

Every figure that rests on this abstract model is an estimate. The kit's
simulation model ORs the write data into the stored word, so the testbench
uses a model of its own that writes as a RAM does.

Functional paths into and out of every macro must keep 47 ps of setup slack
with the collars in. On A1 the period less 30 ps of uncertainty, the derated
55 ps setup and the 47 ps slack leaves 811 ps for the request register, the
arbiter, the crossbar, the collar mux and the wire to the pins. On A2 the
derated 240 ps clock to output leaves 673 ps, less the capture setup and the
47 ps slack, for the return crossbar into the word register. Both figures are
before OCV.

Each bank hangs on a clock leaf of its own, tapped from the ungated register
tree and buffered at its pin. No bank is placed behind a clock gate.

Memory BIST
-----------

Each partition has a BIST controller and one collar on each bank. The collar
muxes the address, data, write enable and chip enable into the macro and
compares the read data with the expected background. The top's scheduler
starts the four controllers with one ``bist_start`` pulse, and all 16 macros
run March C- together at core speed. The top collects the pass or fail and
the first failing address of every macro into the BIST_RESULT registers,
which you read over AXI4-Lite. A BIST pass overwrites the activations.

March C- takes 10 operations on each of the 256 words, 2,560 operations at
one a cycle. The pass must end within 4,000 cycles, counted from BIST start
in the core domain to the done of the last controller. At the partition ports
``bist_done`` rises 2,565 cycles after ``bist_start``, and the testbench
measures 2,570 cycles from the write response of BIST_START to ``irq``. About
1,400 cycles remain.

Clocks
------

============ ============================================== ==========
clock        source                                         period
============ ============================================== ==========
``clk``      port                                           943 ps
``aclk``     port, ``clk`` divided by two in the SoC clock  1,886 ps
             controller, edge-aligned with ``clk``
``scan_clk`` test port, asynchronous to both                10 ns
============ ============================================== ==========

``clk`` and ``aclk`` are timed as related clocks. The skew between them at the
ports may reach 20 ps in either direction, and this skew is added to the
setup and hold uncertainty of every path between the two clocks.

The crossings between ``clk`` and ``aclk`` rely on the fixed phase and use no
synchronizers. A command from the AXI domain (START or BIST_START) is one
``aclk`` cycle long. The core takes it on the first ``clk`` edge at which it is
high and ignores the second. Two commands are never adjacent, because the
slave handles one write at a time. The sizes that the core derives from K and
R (``cfg_words``, ``cfg_span``) are stable from the command on. An event from
the core (DONE, BIST_DONE) is held for two ``clk`` cycles, and one ``aclk``
edge samples it. Levels such as BUSY, the BIST results and the core-reset
state are stable for at least two ``clk`` cycles. ``irq`` is launched from the
AXI domain, because from ``clk`` the 850 ps output budget would leave only
63 ps for the register and its wire.

In shift mode ``test_mode`` selects ``scan_clk`` on both trees, through clock
muxes behind the ``gemv_clock_mux`` wrapper. A partition has a single clock
pin, ``clk``, which carries the core clock or the scan clock.

Resets
------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asserted and released synchronously, each through a plain two-flop
synchronizer in its own domain (``gemv_reset_sync``) without an asynchronous
clear. Every other flop has a synchronous reset, because the ASAP7 scan flops
have none. An asynchronous assertion would reach those flops inside their
setup window and leave some of them reset and some not, and it would reach
the other domain without a timing check. The synchronizer takes two edges to
assert the reset and two to release it, and the synchronous resets act at the
edge after that.

Every ready and valid output is gated by the synchronized reset of its domain
after its register. A handshake sampled at the edge at which a reset takes
effect completes, and none completes after it until the reset ends. The
sequencer's event hold finishes its second ``clk`` cycle in reset, so an
event raised at that edge still reaches the AXI domain. The AXI readies are also held low while the core reset is in
effect, so that no command is accepted that the core would lose.

The minimum length of each reset counts its own latency, so that the reset
has done all its work before the port may rise.

================================================== ========== ===========
work of the reset                                  ``rst_n``  ``aresetn``
================================================== ========== ===========
port falls inside the setup window of the first    1          1
synchronizer edge
two synchronizer edges                             2          2
one edge for the synchronous resets                1          1
core-reset state crossing into the AXI domain,     2          none
held for two ``clk`` cycles
total                                              6          4
minimum length                                     8 ``clk``  4 ``aclk``
================================================== ========== ===========

The 8 cycles of ``rst_n`` are a whole number of ``aclk`` cycles and leave 2
cycles of margin.

Modes
-----

The sign-off modes are set by case analysis on the test inputs.

========= ============== ============ ========================================
mode      ``test_mode``  ``scan_en``  what is timed
========= ============== ============ ========================================
func      0              0            the functional paths on ``clk`` and
                                      ``aclk``, with the collars in
shift     1              1            the scan chains on ``scan_clk`` at 10 ns
mbist     0              0            the BIST paths at core speed, with the
                                      BIST select of every collar held at 1
========= ============== ============ ========================================

Note that the collar's compare registers are BIST paths but are also timed in
func, where they must meet 943 ps as well.

``test_mode``, ``scan_en`` and the partition's ``rst_n`` reach the partitions
through buffers only. A register on any of them would become a scan flop and
load chain data in shift, and the partitions' ``scan_en`` would then follow
the chain. The partitions' ``rst_n`` is the output of the top's core
reset synchronizer, held inactive while ``test_mode`` is 1.

Scan
----

Scan flops replace every flop except those of the reset synchronizers. No
chain holds more than 300 flops.

============ ======== =================================================
level        chains   ends
============ ======== =================================================
partition    20       on the spine edge, each a top-level chain of its
                      own (205 or 206 flops)
top          16       at the test pins on the east edge
total        96       ``scan_in[95:0]`` and ``scan_out[95:0]``
============ ======== =================================================

In a partition the core is cut into 20 vertical strips of equal flop count,
west to east. Each chain climbs its strip and returns, so both of its ends lie
at the spine edge. Every ``SDFH`` inverts, because it has only a QN output.

The top's chains keep to one clock domain, because a shift step from a
``clk`` flop into an ``aclk`` flop has no timing bound in the functional
modes. The ``aclk`` flops form chain 80 and the ``clk`` flops chains 81 to 95.

Floorplan
---------

The partitions stand in two rows about a horizontal spine: ``u_part0``
northwest, ``u_part1`` northeast, ``u_part2`` southwest and ``u_part3``
southeast. The north pair is placed R0 and the south pair MX, so the spine
edge is a partition's south edge in R0 and its north edge in MX. All partition
pins sit on that edge, and one pin plan serves both orientations.

Partition
~~~~~~~~~

The four macros stand in two stacks of two against the north edge, flush with
the core edges, with a keep-out of 2 um. The west stack is placed MY and the
east stack R0, which turns all macro pins towards the center column. The
stacks set the height, and leave a band of 35.5 um along the spine edge for
the weight FIFOs, the lanes and the drain tree.

=========================================== ====================
figure                                      value
=========================================== ====================
cell area after the scan swap               3,180 um2
macro area, 4 x 16.72 um x 42.0 um          2,809 um2
core area needed at 52%                     11,518 um2
core                                        94.82 x 121.50 um
utilization at the floorplan                52.0%
=========================================== ====================

All signal pins sit on the south edge on M5, the lowest vertical layer that
the top reaches from its spine. Each weight slice lies under its lane group,
and ``scan_in[c]`` lies beside ``scan_out[c]``.

Every partition port carries a budget of 377 ps (40% of the period) outside
the block in each direction, counted from the mean clock arrival. Inside,
943 - 377 - 30 = 536 ps remain for the input buffer and the wire to the
capture register. Of the 377 ps outside, the top's spine register and its wire
use about 150 ps, and the rest is held for the difference between the clock
arrivals of the two levels.

Top
~~~

The die is a polygon of six vertices, a rectangle less its northeast corner
(the notch), which holds the NPU's local-memory controller. The top's logic
fills an L made of the spine and an east column below the notch. The spine is
the top's main placement region. Every horizontal top-level wire to a
partition runs in it, because over a partition the top has only M7, which is
vertical.

The spine height was derived at G = 4, with 1,250 nets across the east end
of the spine. At G = 3 about 1,050 cross there, and the height is kept.

=============================== ===================================================
figure                          value
=============================== ===================================================
spine height                    35.64 um, 1,250 nets at 0.55 of 64.2 tracks per um
                                on M2, M4 and M6
routing channel (notch side)    10.368 um
east column                     29.376 um, set by the pin slots on the notch's south
                                edge
partition routing layers        M1 to M6
top routing layers              up to M7
top power grid                  M8 and M9
=============================== ===================================================

Die outline
~~~~~~~~~~~

The outline is derived from the partition's block size and the widths above.
The partition's core takes its 3,180 um2 of cells and 2,809 um2 of macros at
52%, and the block adds 1.08 um on each side, which gives W = 96.984 um and
H = 123.66 um. The partitions stand 1.728 um from the west edge and 1.62 um
from the south and north edges. The east pair starts on the 1.728 um site grid
at least 3.456 um beyond the west pair, and the north pair starts on the
0.54 um row grid above the spine.

.. code-block:: text

   die width   = 1.728 + snap(W + 3.456, 1.728) + W + 10.368 + 29.376
   die height  = 1.62 + H + 35.64 + H + 1.62
   notch       = 29.376 wide, from the spine's top edge to the die's top edge

=============================== ===================================================
figure                          value at G = 3
=============================== ===================================================
partition block                 96.984 x 123.66 um
die bounding box                240.408 x 286.2 um
notch                           29.376 x 125.28 um
die area                        65,125 um2
four partitions                 47,972 um2
area left to the top            17,152 um2
top cells at synthesis          9,652 cells, 1,497 um2
top cells once routed           14,577 cells, 2,395 um2 (14% of the area left),
                                run top_g3_route
=============================== ===================================================

The top's own logic needs about 4,600 um2 at 52% once routed, so it does not
set the outline. The spine's routing and the pin slots of the column do.
``flow/gemv_top/outline.tcl`` computes the same figures from the partition's
LEF.

``act_*`` and ``w_data[255:0]`` enter on the notch's west edge, and the
routing channel carries them down to the spine. ``w_valid``, ``w_ready`` and
the rest of ``w_data`` enter on the notch's south edge. ``res_*`` leave on the
south edge of the east column. Clocks, resets and test pins sit on the east
edge at the height of the spine, with ``scan_in`` above and ``scan_out``
below, and AXI4-Lite and ``irq`` sit 30 um below the spine.

Each clock mux output drives one tree. The partitions' clock pins are sinks of
the ``clk`` tree, balanced against their internal insertion delay, and
``aclk`` is matched to ``clk`` within the 20 ps skew.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps at 5.4 um, with
its supply pins on M6. Extra M5 straps at 2.7 um cover each bank. The top adds
M8 and M9 straps over the whole die and reaches the partitions' M6 through
M7.

Static IR drop may reach 2.5% of each rail in total, in ``func`` and in
``mbist``, with 3.5 mW for each macro. The drops of the two levels add, and
the budget is split between them.

=========== ================
level       IR drop budget
=========== ================
partition   1.5%
top         1.0%
=========== ================

The partition limits add the 3.5 mW of each macro to the power of its typical
Liberty view (about 2.9 mW at 1.06 GHz), which is on the strict side. The
top's limits name no macro power, because the macros sit inside the
partitions, whose own runs bring their power to the top.

Timing targets
--------------

=========================================== ==================================
target                                      value
=========================================== ==================================
setup corner                                SS, 0.63 V, 100 C
hold corners                                SS and FF
on-chip variation                           5%
clock uncertainty                           30 ps setup, 8 ps hold
uncertainty between ``clk`` and ``aclk``    50 ps setup, 28 ps hold
port budgets                                Port timing section of the
                                            Musala-GEMV interface
setup slack into and out of every macro     47 ps, functional paths, collars
                                            in
SLVT share of cells                         at most 32%
=========================================== ==================================

Timing is closed on each partition against its budgets, and then flat across
both levels with extracted parasitics. Every timing exception carries a
written reason in its constraint file.

Verification
------------

The self-checking top-level testbench has twelve runs, which are listed in
the Top-level testbench guide. It compares every result beat with its own computation from the
data formats. The workload run prints ``FIGURE layer_cycles``, and the BIST
run prints ``FIGURE bist_cycles``. The unstalled layers of the stall runs
must take exactly the cycle counts of the pipeline above, and the held layers
must store exactly as many weight beats as the engine can hold. The other
runs cover the special cases of the Musala-GEMV design review, among them the
resets, long spans of low ``res_ready`` and refused commands.

``make model`` checks the reference model, writes its vectors and predicts
the cycle count of the workload at G = 3 to 6. Sign-off is the ``signoff``
command, configured in ``signoff/`` for the partition and for the top. The
project's own scripts cover the macro slack, the SLVT share, utilization,
clock skew and latency, the scan chains, a scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, and
flat timing across both levels, as the Own sign-off checks guide describes.
Each of them fails on a bad input of its own.

Status
------

================================== ========================================
item                               state
================================== ========================================
workload at G = 3                  22,609 cycles on the RTL, as the model
                                   predicts, 46.38 MACs a cycle
throughput goal                    40.5 MACs a cycle at G = 3, a goal of
                                   the top's locked sign-off limits, met
die outline                        a goal of the top's locked sign-off
                                   limits, met
RTL freeze                         declared
coverage, RTL                      at least 90% of lines and branches at
                                   both levels, with no exclusions, checked
                                   on every landing
================================== ========================================

RTL freeze
~~~~~~~~~~

The RTL is frozen. A change to ``rtl/`` now needs a reason from a sign-off
report, a review finding or a failing test, and its commit names that reason.
Coverage is part of the checks run on every landing from the freeze on. The
die outline of the section above belongs to the frozen design.
