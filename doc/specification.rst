Musala-GEMV specification
=========================

Musala-GEMV computes y = W x for layers of INT8 weights pruned 2:4 along the
input dimension. It runs the decode-phase matrix-vector products of pruned
language models beside the dense array of the NPU. The design is built in
ASAP7 for a core clock of 1.06 GHz (943 ps) at the SS corner, and holds about
100,000 cells and 16 SRAM macros with memory BIST and scan.

The top level, ``gemv_top``, takes a weight stream and an activation stream,
broadcasts both along a central spine to four copies of one hardened
partition, ``gemv_part``, and returns the results. Each partition keeps the
whole activation vector in four SRAM banks and computes two rows of every
eight. Software controls the engine over AXI4-Lite at half the core clock.

The ports, registers, data formats and the outcome of every meeting of
requests are given in the Musala-GEMV interface and are not repeated here.

Overview and sizing
-------------------

``LANE_GROUPS`` (G) sets the number of lane groups in a partition. It stays at
4 until the trial synthesis, and can then be set from 3 to 6, whichever brings
the total cell count nearest 100,000. A group has two lanes, one for each row
of the partition. Each lane does two multiplies a cycle, which gives four MACs
a cycle for a group. The following quantities scale with G.

=============================== ============== ================
quantity                        value          at G = 4
=============================== ============== ================
weight beat                     160 G bits     640 bits
weight slice of a partition     40 G bits      160 bits
lane slot of partition p        2Gp + 2g + r   8p + 2g + r
words taken by a group (S)      ceil(W / G)    ceil(W / 4)
weight FIFOs in a partition     G              4
read crossbar                   G x 4          4 x 4
partial sums added at drain     G per row      4 per row
peak rate                       16 G MACs      64 MACs a cycle
required average rate           13.5 G MACs    54 MACs a cycle
=============================== ============== ================

The number of partitions, the four banks in each and the 256-bit result beat
don't depend on G. Every width in the rest of this document is given for
G = 4. If G moves from 4, the throughput goal in the sign-off limits must be
locked again for the new rate.

The cell estimate is 22,000 for each partition and 11,500 for the top. The
count after the trial synthesis is recorded with the runs, and G is chosen
from it.

Data flow and mapping
---------------------

You write K and R over AXI4-Lite and set START. The top then takes K / 8
activation beats and sends each word along the spine to all four partitions.
Each partition writes word n at address n / 4 of bank n mod 4, and the banks
are thereby interleaved by word.

The top then takes the weight beats. It splits each beat into four slices of
160 bits, one for each partition, and a slice holds one 20-bit block for each
of the partition's eight lanes. A block names two columns within four and
carries their two values.

Group g of a partition works on the contiguous activation words gS to
(g+1)S - 1, where W = K / 8 and S = ceil(W / G). Both lanes of a group read
the same words, and the group issues one bank read for the two of them. A word
holds eight activations, which is two blocks, and a group reads a new word
every second beat. Each lane selects the two bytes that its block names,
multiplies them by the block's values and adds both products to its INT32
accumulator. Slots past the end of the row carry zero padding, and the lane
neither reads nor adds for them.

A pass is 2S beats and computes eight rows. At the end of a pass the drain
tree of each partition adds the G partial sums of each of its two rows, and
the partition pushes the two results to the top. The top waits until all four
partitions have delivered the pass, then sends one result beat.

The bit layout of blocks, beats and results is given in the Data formats
section of the Musala-GEMV interface.

Partition pipeline
------------------

===== ===================================================================
stage work
===== ===================================================================
W     input registers for weights, activations and control
Q     one weight FIFO for each group, 16 entries of two blocks
A0    the group's address generator registers a read request, one for
      each word
A1    the bank arbiter grants one request for each bank, round robin, and
      the crossbar and the collar's BIST mux drive the macro pins
A2    the macro reads, and the return crossbar loads the group's word
      register
A3    per-lane muxes select the two named bytes into operand registers
M0    two signed 8 x 8 multiplies for each lane into product registers
M1    the two products are added to the accumulator
D     at the end of a pass each accumulator moves to its drain register,
      and a tree sums the G partials of each row into the psum register
===== ===================================================================

A read request reaches the multiplier operands in four cycles (A0 to A3),
against a limit of six cycles without contention, SRAM read included.

A1 is the single-cycle path that the architecture fixes. In one cycle the
arbiter grants each bank, the crossbar routes the address and the collar's
input mux drives the macro. Neither A1 nor the collars get an extra stage,
because a group that loses arbitration must stall in the same cycle as the
grant, and then simply holds its request register. With a register between
the arbiter and the macro the stall would act one cycle late and the lost
request would have to be replayed. The timing budget of A1 is derived under
`Memories`_.

A group whose drain register is still full at the end of a pass holds there,
with its FIFO and its requests, until the drain register is free.

Bank conflicts and group slip
-----------------------------

The bank on which a group starts depends on S. When G = 4 and K is a multiple
of 128, S is a multiple of 4 and all four groups start on bank 0. In the first
cycle one group is granted and three stall. The round-robin arbiter serves the
others on the following cycles, and each group ends up one cycle behind the
one before it. Since a group reads every second cycle, the groups that request
in the same cycle are then g and g + 2, which are one word apart and read
different banks. No further conflict occurs. The weight FIFOs absorb the slip,
which is G - 1 cycles between the first and the last group.

A stall of the weight stream that empties the FIFOs can bring the groups back
in step. They then restart together, and the same arbitration spreads them
again at a cost of G - 1 cycles.

The reference model reproduces this behavior, and the RTL must match its
cycle count. The order in which two groups are served doesn't change any
result.

The activation writes have an arbiter input of their own. They never meet a
read on a bank, because the load phase ends before the first weight beat is
accepted.

Weight FIFO depth
-----------------

The top keeps a credit count for each partition and raises ``w_ready`` only
while each partition has a credit. This lets ``w_ready`` be driven from a
register. A credit is spent when a beat is accepted and returns when the last group of
the partition pops the block. To sustain one beat a cycle, every FIFO must
hold all the beats that are inside this loop at one time.

========================================================== =======
step in the credit loop                                    cycles
========================================================== =======
top port register                                          1
spine register                                             1
partition input register                                   1
FIFO write                                                 1
partition credit register (``wt_credit``)                  1
spine register                                             1
top credit counter                                         1
``w_ready`` register                                       1
slip between the first and the last group (G - 1)          3
pop of the block by the last group                         1
total at G = 4                                             12
========================================================== =======

The FIFO is 16 entries deep (``WT_FIFO_DEPTH``), and the top holds 16 credits
for each partition. The 4 spare entries cover G = 6 (a loop of 14 cycles), or
a second spine register in each direction at G = 4, without a change of depth.
With fewer entries than the loop the stream runs at depth / loop beats a
cycle. At 8 entries it would run at two thirds of a beat a cycle (43 MACs a
cycle), below the required average.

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
fastest pass rate. When K is 32 or less, S is 1 and a pass is 2 beats, and a
partition then pushes once every second cycle.

========================================================== ======
step in the result loop                                    edge
========================================================== ======
partition output register loaded, credit spent             1
top input register                                         2
buffer write                                               3
beat leaves the buffer, top credit register loaded         4
partition input register                                   5
partition credit counter incremented                       6
credit can be spent again                                  7
========================================================== ======

A credit is away for 6 cycles, in which the partition pushes 3 beats at the
fastest rate. The 4 entries cover this with one spare, which absorbs a cycle
in which the top waits for the slowest partition or one more register in the
loop.

Throughput
----------

The peak rate is 64 MACs a cycle. The workload layer of 4,096 rows by 512
columns holds 1,048,576 multiplies. At the required average of 54 MACs a cycle
it must end within 1,048,576 / 54 = 19,418 cycles. The count runs in core
cycles from the first activation beat accepted to the last result beat
accepted, with both streams always valid and ``res_ready`` always high.

At K = 512, W is 64 and S is 16. A pass is then 32 beats, and the layer's 512
passes take 16,384 weight beats after 64 activation beats. Because the credit
loop is covered, the beats follow back to back, and the ideal count is 16,448
cycles plus the pipeline latency and the 3 cycles of the first bank conflict.
That is about 16,500 cycles (63.5 MACs a cycle), a margin of about 2,900
cycles (15%) on the limit.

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
simulation model ORs the write data into the stored word. The testbench
therefore uses a model of its own that writes as a RAM does.

Functional paths into and out of every macro must keep 47 ps of setup slack
with the collars in. On A1 the period less 30 ps of uncertainty, the derated
55 ps setup and the 47 ps slack leaves 811 ps for the request register, the
arbiter, the crossbar, the collar mux and the wire to the pins. On A2 the
derated 240 ps clock to output leaves 673 ps, less the capture setup and the
47 ps slack, for the return crossbar into the word register. Both figures are
before OCV.

Memory BIST
-----------

Each partition has a BIST controller and one collar on each bank. The collar
muxes the address, data, write enable and chip enable into the macro and
compares the read data with the expected background. The top's scheduler
starts the four controllers with one ``bist_start`` pulse, and all 16 macros
run March C- together at core speed. The top collects the pass or fail and
the first failing address of every macro into the BIST_RESULT registers,
which you read over AXI4-Lite. A BIST pass overwrites the activations.

March C- takes 10 operations on each of the 256 words, which is 2,560 cycles
at one operation a cycle. The pass must end within 4,000 cycles, counted from
BIST start in the core domain to the done of the last controller. The start
path through the top and the spine, the compare register after the last read
and the done path add only a few cycles each, and about 1,400 cycles remain.
The controller can spend a cycle between March elements without coming near
the limit.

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
the core (DONE, BIST_DONE) is held for two ``clk`` cycles, and exactly one
``aclk`` edge samples it. Levels such as BUSY, the BIST results and the
core-reset state are stable for at least two ``clk`` cycles. ``irq`` is
launched from the AXI domain, because from ``clk`` the 850 ps output budget
would leave only 63 ps for the register and its wire.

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
after its register. No handshake can then complete in the cycle in which a
reset takes effect. The AXI readies are also held low while the core reset is in
effect, so that no command is accepted that the core would lose. What a reset
of one domain alone does is given in the Resets section of the Musala-GEMV
interface.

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
                      own
top          16       at the test pins on the east edge
total        96       ``scan_in[95:0]`` and ``scan_out[95:0]``
============ ======== =================================================

The weight FIFOs alone hold 2,560 flops in each partition, and the rest of
the partition about 1,800 more. Twenty chains of at most 300 flops leave
room for both. The final chain counts follow the flop count after synthesis, and the test
maps give the assignment.

Floorplan
---------

The partitions stand in two rows about a horizontal spine. The north pair is
placed R0 and the south pair MX. The spine edge is therefore a partition's
south edge in R0 and its north edge in MX, and all partition pins sit on that
edge, so that one pin plan serves both orientations.

In a partition the four macros stand in two stacks of two against the edge
away from the spine. The west stack is placed MY and the east stack R0, which
turns all macro pins towards the center column. The center column holds the
arbiter, the crossbar, the collars and the BIST controller. A stack is
84.0 um tall before halos. The band along the spine edge holds the weight
FIFOs, the lanes and the drain tree, next to the pins that feed them.

The die is a rectangle less its northeast corner, which holds the NPU's
local-memory controller. The top's logic fills an L made of the spine and an
east column below the notch. The spine is the top's main placement region,
not a channel. Every horizontal top-level wire to a partition runs in it,
because over a partition the top has only M7, which is vertical. At its east
end the spine carries about 1,000 data nets and 250 control, BIST and scan
nets. M2, M4 and M6 give about 64 horizontal tracks for each micron of
height, and the spine height follows from the net count at a routable
fraction of these tracks.

Weight and activation ports enter on the notch's south and west edges, and a
routing channel between the northeast partition and the notch's west edge
carries the west-edge ports down to the spine. Results leave on the south
edge of the east column. AXI4-Lite, clocks, resets and test pins sit on its
east edge.

======================================= ====================================
floorplan figure                        value
======================================= ====================================
partition starting utilization          52%, cells and macros over the core
channels between partitions and to the  at most 12 um
die edge
spine height                            derived by the floorplan script, see
                                        the floorplan run record
partition routing layers                M1 to M6
top routing layers                      up to M7
power grid of the top                   M8 and M9
======================================= ====================================

The die outline follows from the partition size, the spine and the top
logic's area, and joins the sign-off limits at RTL freeze.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its power
pins on M6. The top adds M8 and M9 straps over the whole die and reaches the
partitions' M6 through M7.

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

The self-checking top-level testbench is written from this specification and
the interface. It compares every result beat with the reference model, which
predicts the results of a layer and its cycle count, including the credit
loop, the group slip and the result back-pressure. One run is the workload
layer with both streams always valid, which prints ``FIGURE layer_cycles``
and gives the activity for power. The BIST run prints ``FIGURE bist_cycles``.
The other runs cover the special cases listed in the Musala-GEMV design review, among
them the resets, long spans of low ``res_ready`` and refused commands.

Sign-off is the ``signoff`` command, configured in ``signoff/`` for the
partition and for the top. The project's own scripts cover the scan shift
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across both levels, the partition's port
budgets, utilization, skew, scan chains, SLVT share, macro slack and the
``mbist`` IR drop.

RTL freeze
----------

The RTL is not frozen. At freeze the die outline joins the sign-off limits and
coverage joins the checks run on every landing.
