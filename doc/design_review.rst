Musala-GEMV design review
=========================

The plan was reviewed in two rounds, working from the requirements and the
plan alone. Rows R17 to R20 were found later, while the design was built and
checked. Each finding is shown with a concrete failing case, and its fix is
part of the Musala-GEMV specification and the Musala-GEMV interface. The last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At K = 512 with both streams valid, a beat needs about 4 cycles to
       reach a group FIFO and its credit about 3 to return, and the last
       group runs 3 cycles behind the first. Eight credits against a loop of
       10 cycles hold the stream to 0.8 beats a cycle (51.2 MACs).
     - high
     - The FIFO depth covers forward latency, return latency and G - 1
       cycles of slip, 7 + G cycles as built (R18). The depth is 16, and the
       model contains the loop.
     - Workload run (``layer_cycles`` goal), model cycle count against RTL
   * - R2
     - At K = 32 a pass is 2 beats. With ``res_ready`` low for 10 cycles the
       drain, psum and boundary registers are overwritten, about 4 result
       beats are lost and DONE never sets.
     - high
     - Back-pressure reaches the lanes. A group holds at the end of its pass
       while its drain register is full, and the top buffers result beats for
       the round trip. The boundary handshake was later replaced (R16).
     - Stall runs with long and random low ``res_ready`` spans at K = 32 and
       K = 512, every result checked
   * - R3
     - About 960 data and 250 other nets cross the east end of the spine,
       where M2, M4 and M6 give 770 tracks in 12 um. Over a partition the top
       has only vertical M7.
     - high
     - The spine is the top's placement region in the L, and its height is
       derived from a track count at a routable fraction. Channels stay at
       most 12 um.
     - Global route of the top without overflow, floorplan run record
   * - R4
     - The top's limits gave power to ``fakeram_256x64``, which the top does
       not contain, and the power and IR checks stopped.
     - high
     - Removed from the top's limits. Each partition's run brings its macro
       power to the top.
     - Power and IR checks of the top
   * - R5
     - A BIST start at weight beat 5,000 overwrote the activations, a START
       during BIST computed on March patterns, K = 0 never ended a pass and
       K = 8,224 wrapped the bank address.
     - high
     - One BUSY flag covers a layer and a BIST pass. START and BIST_START are
       refused while it is set, and START also when K or R is out of range,
       each with its own status bit. K and R are latched at START.
     - Refusal runs that check the status bits and the undisturbed operation
   * - R6
     - Registers on ``scan_en`` and ``test_mode`` at the partition boundary
       became scan flops, and in shift the partitions' ``scan_en`` followed
       chain data. Case analysis hid it from timing.
     - high
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the chain ends reach
       the partitions through buffers only. The partitions' reset is held
       inactive while ``test_mode`` is 1.
     - Scan shift simulation through every chain on the final netlists
   * - R7
     - The lane slot 8p + 2g + r collided at G = 6 and left part of the beat
       unused at G = 3. Requiring K to be a multiple of 8G made the workload
       layer illegal at G = 3, 5 and 6.
     - medium
     - The slot is 2Gp + 2g + r. K is any multiple of 8, a group takes
       ceil(W / G) words and the stream pads the last blocks with zeros,
       which the lanes skip.
     - Bench runs at K = 8 and at K not a multiple of 32, model run at every
       G from 3 to 6
   * - R8
     - ``rst_n`` fell just after an edge while ``w_valid`` and ``w_ready``
       were high. The registered ``w_ready`` stayed high to the next edge,
       so the sender counted a beat that the reset cleared. The AXI outputs
       did the same on ``aresetn``.
     - medium
     - Every ready and valid output is gated by the synchronized reset of its
       domain after its register.
     - Reset runs that assert each reset with a transfer offered, in
       mid-traffic
   * - R9
     - Launched on ``clk``, ``irq`` had 63 ps left inside the 850 ps output
       budget, less than a clock to output at SS.
     - low
     - ``irq`` is launched from the AXI domain.
     - Port budget check of the top in ``func`` and ``mbist``
   * - R10
     - A bench that reported the dense MAC count (2,097,152) would have
       halved the throughput bar.
     - medium
     - The goal divides the fixed 1,048,576 multiplies of the workload layer
       by the measured cycles and requires 40.5 at G = 3 (R17).
     - Goals check of the top
   * - R11
     - The cell ceilings of 44,000 and 23,000 pass a design three times the
       estimate.
     - medium
     - Not changed. The ceiling absorbs the spread of synthesis settings,
       which alone move the count by half. The size is held by choosing G
       from the trial synthesis and reporting the count of each level.
     - Trial synthesis cell count in the runs table
   * - R12
     - Sign-off adds the 3.5 mW of each macro to the power of its Liberty
       view, about 6.4 mW in all.
     - low
     - Not changed. It errs on the strict side, and the Liberty view alone
       would fall below 3.5 mW once a clock gate sits on the macro.
     - IR check of the partition in ``func`` and ``mbist``
   * - R13
     - ``rst_n`` falls 10 ps before a ``clk`` edge. An asynchronous
       assertion resets some synchronous-reset flops and not others, and the
       AXI domain samples core flops in the middle of the reset.
     - high
     - Both resets are asserted and released synchronously by plain two-flop
       synchronizers. Their latency is counted in the minimum lengths.
     - Reset runs of the core alone, the AXI domain alone and both at
       minimum length from a random state, and the crossings check
   * - R14
     - No limit was set on the skew between the ``clk`` and ``aclk`` ports.
       A skew of 30 ps breaks hold on a crossing with zero slack.
     - high
     - A skew of at most 20 ps is part of the interface and the integration
       notes, and is added to the setup and hold uncertainty of paths
       between the two clocks.
     - Timing check in every mode, with the added uncertainty in the SDC
   * - R15
     - The AXI4-Lite slave accepted a START while only the core was in
       reset, and the command was lost.
     - high
     - The AXI readies are held low while the core reset is in effect. A
       CTRL write is answered once the core has taken the command, and with
       SLVERR if the core reset takes effect first. The CORE_RESET status bit
       records the reset.
     - Core reset run of the bench
   * - R16
     - With registers on both sides of the psum boundary, a valid/ready
       handshake lost or duplicated a beat when ready changed.
     - high
     - ``psum_valid`` is a one-cycle push sent only against a credit. The top
       returns a credit when it frees a buffer entry, and 4 entries cover the
       round trip.
     - Stall runs with long low ``res_ready`` spans at K = 32 and K = 512
   * - R17
     - At G = 4 the trial synthesis gave 29,298 cells a partition and 10,168
       at the top, about 127,000 in all, 27% above the planned 100,000.
     - medium
     - ``LANE_GROUPS`` is 3, about 94,000 cells. The workload then takes
       22,609 cycles (46.38 MACs a cycle), which meets the required 13.5 G
       (40.5), the bar of the top's locked sign-off limits.
     - Workload run (``layer_cycles``), goals check of the top
   * - R18
     - The credit loop table counted the top's credit counter and the
       ``w_ready`` register in separate cycles, 12 cycles at G = 4. Both load
       at the same edge, so the loop is one cycle shorter.
     - low
     - The loop is 7 + G cycles, 10 at G = 3. The depth of 16 is unchanged.
     - Exact counts of the unstalled stall layers, model count against RTL
   * - R19
     - The plan had ``mbist`` time the BIST paths, but the collar's compare
       registers also take the macro read data in ``func``, where no
       exception covers them.
     - low
     - Not changed. The compare paths are closed at 943 ps in both modes,
       which holds while they meet it without an exception.
     - Timing checks of the partition in ``func`` and ``mbist``
   * - R20
     - The plan listed one result register at the top port. With a spare
       stage behind it loaded under ``res_ready``, the input port drove the
       256 load enables of the spare directly.
     - low
     - The spare loads whenever it is empty, so ``res_ready`` steers only
       the head register and the spare's enables come from a flop. The
       specification lists both stages.
     - Held layers of the stall runs (39 beats at K = 24 and 417 at K = 512)

Any later change to the architecture is reviewed in the same way, and its
findings are added to this table.
