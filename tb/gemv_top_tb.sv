// Musala-GEMV top-level testbench

`include "gemv_defs.vh"

module gemv_top_tb;

    // Sizes that follow LANE_GROUPS
    localparam integer GROUPS    = `LANE_GROUPS;
    localparam integer SLOTS     = 8 * GROUPS;
    localparam integer BEAT_BITS = 20 * SLOTS;
    localparam real    GOAL_MACS = 13.5 * GROUPS;

    // Register map
    localparam [11:0] CTRL        = 12'h000;
    localparam [11:0] STATUS      = 12'h004;
    localparam [11:0] IRQ_ENABLE  = 12'h008;
    localparam [11:0] K_REG       = 12'h00C;
    localparam [11:0] R_REG       = 12'h010;
    localparam [11:0] CONFIG      = 12'h014;
    localparam [11:0] BIST_RESULT = 12'h040;

    localparam [31:0] BUSY        = 32'h01;
    localparam [31:0] DONE        = 32'h02;
    localparam [31:0] START_BUSY  = 32'h04;
    localparam [31:0] START_RANGE = 32'h08;
    localparam [31:0] BIST_BUSY   = 32'h10;
    localparam [31:0] BIST_DONE   = 32'h20;
    localparam [31:0] BIST_FAIL   = 32'h40;
    localparam [31:0] CORE_RESET  = 32'h80;
    localparam [31:0] STICKY      = 32'hFE;

    localparam [31:0] CONFIG_VALUE = (32'd16 << 8) | GROUPS;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam integer IRQ_ANY  = 0;
    localparam integer IRQ_LOW  = 1;
    localparam integer IRQ_HIGH = 2;
    localparam integer IRQ_DONE = 3;

    // Drive from the test process a little after the edge, because its
    // assignments would otherwise race the design's flops on the same edge.
    // The simulator runs each such assignment as a delay and a blocking write,
    // so every handshake is checked right after an edge, before any drive.
    localparam real DRIVE = 0.05;

    localparam integer WEIGHT_BLOCKS = 524288;
    localparam integer MAX_ROWS      = 65536;

    // Clocks and resets
    real  period_ns = 0.943;
    real  high_ns = 0.471;
    real  low_ns = 0.472;
    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic rst_n = 1'b0;
    logic aresetn = 1'b0;

    // Design inputs and outputs
    logic         w_valid = 1'b0;
    logic         w_ready;
    logic [BEAT_BITS-1:0] w_data = '0;
    logic         act_valid = 1'b0;
    logic         act_ready;
    logic [63:0]  act_data = '0;
    logic         res_valid;
    logic         res_ready = 1'b0;
    logic [255:0] res_data;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic         irq;
    logic         scan_clk = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [95:0]  scan_in = '0;
    logic [95:0]  scan_out;

    gemv_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .w_valid       (w_valid),
        .w_ready       (w_ready),
        .w_data        (w_data),
        .act_valid     (act_valid),
        .act_ready     (act_ready),
        .act_data      (act_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Bench state shared by the test and the monitors
    string       test_name = "";
    integer      seed = 1;
    logic [31:0] data_state = 32'h1;
    logic [31:0] stall_state = 32'h2;
    longint      cycle = 0;
    longint      watchdog_cycles = 200000;

    logic [63:0] act_mem [0:1023];
    logic [19:0] wt_mem [0:WEIGHT_BLOCKS-1];
    logic [31:0] expected_row [0:MAX_ROWS-1];

    integer lay_k = 8;
    integer lay_r = 8;
    integer lay_words = 1;
    integer lay_span = 1;
    integer lay_blocks = 2;
    integer lay_pass_beats = 2;
    integer lay_passes = 1;
    integer lay_beats = 2;

    integer layer_request = 0;
    integer layer_cancel = 0;
    logic   start_sent = 1'b0;
    logic   feed_on = 1'b0;
    logic   extra_beats = 1'b0;
    logic   random_inputs = 1'b0;
    integer act_gap_pct = 0;
    integer wt_gap_pct = 0;
    integer res_low_pct = 0;
    integer res_burst_permil = 0;
    integer res_burst_max = 0;
    logic   res_blocked = 1'b0;
    logic   padding_noise = 1'b0;

    // Monitor-owned state of the core domain
    logic   core_sync1 = 1'b1;
    logic   core_sync2 = 1'b1;
    logic   core_checked = 1'b0;
    integer core_reset_age = 0;
    integer layer_seen = 0;
    integer cancel_seen = 0;
    logic   lay_on = 1'b0;
    integer act_taken = 0;
    integer wt_taken = 0;
    integer res_taken = 0;
    integer done_count = 0;
    integer abandon_count = 0;
    longint first_act_cycle = 0;
    longint last_res_cycle = 0;
    logic   res_hold = 1'b0;
    logic [255:0] res_last = '0;
    integer res_low_left = 0;

    // Monitor-owned state of the AXI domain
    logic   axi_sync1 = 1'b1;
    logic   axi_sync2 = 1'b1;
    logic   axi_sync3 = 1'b1;
    logic   axi_checked = 1'b0;
    integer aw_count = 0;
    integer w_count = 0;
    integer b_count = 0;
    integer ar_count = 0;
    integer r_count = 0;
    logic   b_hold = 1'b0;
    logic   r_hold = 1'b0;
    logic [1:0]  b_last = 2'b0;
    logic [33:0] r_last = '0;

    // Interrupt rule set by the test
    integer irq_rule = IRQ_ANY;
    longint irq_rule_cycle = 0;
    integer irq_rule_done = 0;

    // Results of the last AXI access
    logic [1:0]  last_resp = 2'b0;
    logic [31:0] last_rdata = '0;
    logic        last_aborted = 1'b0;
    longint      last_bcycle = 0;
    integer      axi_gap = 0;
    integer      bready_delay = 0;
    integer      rready_delay = 0;

    // Stop the run at the first failure. The simulator ends the run only
    // when the calling process waits, so later failures are not printed.
    logic failed = 1'b0;

    task automatic fail(input string message);
        if (!failed)
            $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, test_name);
        failed = 1'b1;
        $finish;
    endtask

    function automatic logic [31:0] shuffle(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] data_random();
        data_state = shuffle(data_state);
        return data_state;
    endfunction

    function automatic logic [31:0] stall_random();
        stall_state = shuffle(stall_state);
        return stall_state;
    endfunction

    // Lane slot L = 2Gp + 2g + r carries block 2gS + t of row 8q + 2p + r
    function automatic integer slot_row(input integer pass, input integer slot);
        return 8 * pass + 2 * (slot / (2 * GROUPS)) + slot % 2;
    endfunction

    function automatic integer slot_block(input integer t, input integer slot);
        return 2 * ((slot / 2) % GROUPS) * lay_span + t;
    endfunction

    // Assemble one weight beat from the block store
    function automatic logic [BEAT_BITS-1:0] weight_beat(input integer index);
        logic [BEAT_BITS-1:0] beat;
        integer pass;
        integer t;
        integer slot;
        integer block;
        beat = '0;
        pass = index / lay_pass_beats;
        t = index % lay_pass_beats;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            block = slot_block(t, slot);
            if (block < lay_blocks)
                beat[20 * slot +: 20] = wt_mem[slot_row(pass, slot) * lay_blocks + block];
            else if (padding_noise)
                beat[20 * slot +: 20] = stall_random()[19:0];
        end
        return beat;
    endfunction

    function automatic logic [255:0] result_beat(input integer pass);
        logic [255:0] beat;
        integer i;
        for (i = 0; i < 8; i = i + 1)
            beat[32 * i +: 32] = expected_row[8 * pass + i];
        return beat;
    endfunction

    // Core clock and the AXI clock at half its rate, rising edges aligned
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            clk = 1'b1;
            aclk = !aclk;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // Core domain: stream drivers and monitors
    always @(posedge clk) begin : core_side
        logic   act_fire;
        logic   wt_fire;
        logic   res_fire;
        logic   act_open;
        logic   wt_open;
        integer next_act;
        integer next_wt;
        logic [31:0] pick;
        logic   fresh;

        cycle <= cycle + 1;
        if (cycle > watchdog_cycles)
            fail("watchdog expired");

        // Follow the reset synchronizer, whose output gates every ready and
        // valid, so no handshake may complete from the edge after it falls.
        core_sync1 <= rst_n;
        core_sync2 <= core_sync1;
        core_reset_age <= core_sync2 ? 0 : core_reset_age + 1;

        act_fire = act_valid && act_ready;
        wt_fire = w_valid && w_ready;
        res_fire = res_valid && res_ready;
        next_act = act_taken;
        next_wt = wt_taken;

        if (!core_sync2) begin
            if (act_ready || w_ready || res_valid)
                fail($sformatf("stream handshake output high in core reset (act_ready %b, w_ready %b, res_valid %b)", act_ready, w_ready, res_valid));
            if (lay_on)
                abandon_count <= abandon_count + 1;
            lay_on <= 1'b0;
            res_hold <= 1'b0;
            next_act = 0;
            next_wt = 0;
            core_checked <= 1'b1;
        end else if (core_checked) begin
            // Check the phases of the three streams
            act_open = lay_on && start_sent && act_taken < lay_words;
            wt_open = lay_on && act_taken == lay_words && wt_taken < lay_beats;
            if (act_ready && !act_open)
                fail($sformatf("act_ready high outside the load phase (%0d of %0d words taken)", act_taken, lay_words));
            if (w_ready && !wt_open)
                fail($sformatf("w_ready high outside the weight phase (%0d of %0d words, %0d of %0d beats taken)", act_taken, lay_words, wt_taken, lay_beats));
            if (res_valid && !(lay_on && res_taken < lay_passes && wt_taken >= (res_taken + 1) * lay_pass_beats))
                fail($sformatf("res_valid high with no pass complete (result %0d, %0d weight beats taken)", res_taken, wt_taken));
            if (res_hold && (!res_valid || res_data !== res_last))
                fail("res_valid or res_data changed while res_ready was low");
            res_hold <= res_valid && !res_ready;
            res_last <= res_data;

            if (act_fire) begin
                if (act_taken == 0)
                    first_act_cycle <= cycle;
                next_act = act_taken + 1;
            end
            if (wt_fire)
                next_wt = wt_taken + 1;
            if (res_fire) begin
                if (res_data !== result_beat(res_taken))
                    fail($sformatf("result beat %0d (rows %0d to %0d) is %h, expected %h", res_taken, 8 * res_taken, 8 * res_taken + 7, res_data, result_beat(res_taken)));
                res_taken <= res_taken + 1;
                if (res_taken + 1 == lay_passes) begin
                    lay_on <= 1'b0;
                    last_res_cycle <= cycle;
                    done_count <= done_count + 1;
                end
            end
        end

        // Drop a layer that the test knows did not start
        if (layer_cancel != cancel_seen) begin
            cancel_seen <= layer_cancel;
            lay_on <= 1'b0;
        end

        // Take up a new layer from the test, dropping any refused beat
        fresh = layer_request != layer_seen;
        if (fresh) begin
            layer_seen <= layer_request;
            lay_on <= 1'b1;
            next_act = 0;
            next_wt = 0;
            res_taken <= 0;
            res_hold <= 1'b0;
        end
        act_taken <= next_act;
        wt_taken <= next_wt;

        // Drive activation beats, holding an offered beat until it is taken
        if (random_inputs) begin
            act_valid <= stall_random() % 2 == 1;
            act_data <= {stall_random(), stall_random()};
        end else if (fresh) begin
            act_valid <= 1'b0;
        end else if (!(act_valid && !act_ready && feed_on)) begin
            pick = stall_random();
            if (feed_on && lay_on && (next_act < lay_words || extra_beats) && (pick % 100) >= act_gap_pct) begin
                act_valid <= 1'b1;
                act_data <= (next_act < lay_words) ? act_mem[next_act] : {stall_random(), stall_random()};
            end else begin
                act_valid <= 1'b0;
            end
        end

        // Drive weight beats
        if (random_inputs) begin
            w_valid <= stall_random() % 2 == 1;
            w_data <= {(BEAT_BITS / 32){stall_random()}};
        end else if (fresh) begin
            w_valid <= 1'b0;
        end else if (!(w_valid && !w_ready && feed_on)) begin
            pick = stall_random();
            if (feed_on && lay_on && (next_wt < lay_beats || extra_beats) && (pick % 100) >= wt_gap_pct) begin
                w_valid <= 1'b1;
                w_data <= (next_wt < lay_beats) ? weight_beat(next_wt) : {(BEAT_BITS / 32){stall_random()}};
            end else begin
                w_valid <= 1'b0;
            end
        end

        // Drive res_ready with short gaps and long stops
        pick = stall_random();
        if (random_inputs) begin
            res_ready <= pick[7];
        end else if (res_blocked) begin
            res_ready <= 1'b0;
        end else if (res_low_left > 0) begin
            res_ready <= 1'b0;
            res_low_left <= res_low_left - 1;
        end else if (res_burst_permil > 0 && (pick % 1000) < res_burst_permil) begin
            res_ready <= 1'b0;
            res_low_left <= 10 + (stall_random() % res_burst_max);
        end else begin
            res_ready <= (stall_random() % 100) >= res_low_pct;
        end
    end

    // AXI domain: protocol and interrupt monitor
    always @(posedge aclk) begin : axi_side
        logic aw_fire;
        logic w_fire;
        logic b_fire;
        logic ar_fire;
        logic r_fire;

        axi_sync1 <= aresetn;
        axi_sync2 <= axi_sync1;
        axi_sync3 <= axi_sync2;

        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire = s_axi_wvalid && s_axi_wready;
        b_fire = s_axi_bvalid && s_axi_bready;
        ar_fire = s_axi_arvalid && s_axi_arready;
        r_fire = s_axi_rvalid && s_axi_rready;

        if (!axi_sync2) begin
            if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
                fail("AXI4-Lite ready or valid high in AXI reset");
            if (!axi_sync3 && irq)
                fail("irq high in AXI reset");
            axi_checked <= 1'b1;
            aw_count <= 0;
            w_count <= 0;
            b_count <= 0;
            ar_count <= 0;
            r_count <= 0;
            b_hold <= 1'b0;
            r_hold <= 1'b0;
        end else if (axi_checked) begin
            if (core_reset_age >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
                fail("AXI4-Lite ready high while the core is in reset");

            // Check one access at a time and responses only to taken requests
            if (aw_fire && aw_count != b_count)
                fail("write address taken before the previous response");
            if (w_fire && w_count != b_count)
                fail("write data taken before the previous response");
            if (ar_fire && ar_count != r_count)
                fail("read address taken before the previous read data");
            if (s_axi_bvalid && !(aw_count > b_count && w_count > b_count))
                fail("bvalid without a complete write");
            if (s_axi_rvalid && !(ar_count > r_count))
                fail("rvalid without a read address");
            if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
                fail($sformatf("bresp %b", s_axi_bresp));
            if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
                fail($sformatf("rresp %b", s_axi_rresp));
            if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_last))
                fail("write response changed before it was taken");
            if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_last))
                fail("read data changed before it was taken");
            b_hold <= s_axi_bvalid && !s_axi_bready;
            b_last <= s_axi_bresp;
            r_hold <= s_axi_rvalid && !s_axi_rready;
            r_last <= {s_axi_rresp, s_axi_rdata};
            aw_count <= aw_count + aw_fire;
            w_count <= w_count + w_fire;
            b_count <= b_count + b_fire;
            ar_count <= ar_count + ar_fire;
            r_count <= r_count + r_fire;

            // Check irq against the rule the test last set
            if (cycle - irq_rule_cycle >= 8) begin
                case (irq_rule)
                    IRQ_LOW:
                        if (irq)
                            fail("irq high with no enabled STATUS bit set");
                    IRQ_HIGH:
                        if (!irq)
                            fail("irq low with an enabled STATUS bit set");
                    IRQ_DONE:
                        if (done_count == irq_rule_done && irq)
                            fail("irq high before the last result beat was taken");
                        else if (done_count != irq_rule_done && cycle - last_res_cycle > 48 && !irq)
                            fail("irq still low 48 cycles after the last result beat");
                    default: ;
                endcase
            end
        end
    end

    task automatic set_irq(input integer rule);
        irq_rule = rule;
        irq_rule_cycle = cycle;
        irq_rule_done = done_count;
    endtask

    // AXI4-Lite write; order 0 offers address and data together, 1 the
    // address first and 2 the data first, each after axi_gap idle cycles
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, input integer order);
        logic   address_done;
        logic   data_done;
        integer waited;
        integer held;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        held = 0;
        last_aborted = 1'b0;
        s_axi_awaddr <= #(DRIVE) address;
        s_axi_wdata <= #(DRIVE) data;
        s_axi_wstrb <= #(DRIVE) strobes;
        s_axi_awvalid <= #(DRIVE) (order != 2);
        s_axi_wvalid <= #(DRIVE) (order != 1);
        s_axi_bready <= #(DRIVE) 1'b0;
        while (!(address_done && data_done) && !last_aborted) begin
            @(posedge aclk);
            if (!aresetn) begin
                last_aborted = 1'b1;
            end else begin
                if (s_axi_awvalid && s_axi_awready)
                    address_done = 1'b1;
                if (s_axi_wvalid && s_axi_wready)
                    data_done = 1'b1;
                if (address_done || data_done)
                    held = held + 1;
                s_axi_awvalid <= #(DRIVE) !address_done && (order != 2 || (data_done && held > axi_gap));
                s_axi_wvalid <= #(DRIVE) !data_done && (order != 1 || (address_done && held > axi_gap));
                waited = waited + 1;
                if (waited > 2000)
                    fail($sformatf("write to 0x%03h not taken", address));
            end
        end
        held = 0;
        while (!last_aborted) begin
            s_axi_bready <= #(DRIVE) (held >= bready_delay);
            @(posedge aclk);
            if (!aresetn) begin
                last_aborted = 1'b1;
            end else if (s_axi_bvalid && s_axi_bready) begin
                last_resp = s_axi_bresp;
                last_bcycle = cycle;
                s_axi_bready <= #(DRIVE) 1'b0;
                break;
            end else begin
                if (s_axi_bvalid)
                    held = held + 1;
                waited = waited + 1;
                if (waited > 2000)
                    fail($sformatf("no write response for 0x%03h", address));
            end
        end
        if (last_aborted) begin
            s_axi_awvalid <= #(DRIVE) 1'b0;
            s_axi_wvalid <= #(DRIVE) 1'b0;
            s_axi_bready <= #(DRIVE) 1'b0;
        end
    endtask

    task automatic axi_read(input logic [11:0] address);
        integer waited;
        integer held;
        waited = 0;
        held = 0;
        last_aborted = 1'b0;
        s_axi_araddr <= #(DRIVE) address;
        s_axi_arvalid <= #(DRIVE) 1'b1;
        s_axi_rready <= #(DRIVE) 1'b0;
        while (1) begin
            @(posedge aclk);
            if (!aresetn) begin
                last_aborted = 1'b1;
                break;
            end
            if (s_axi_arvalid && s_axi_arready)
                break;
            waited = waited + 1;
            if (waited > 2000)
                fail($sformatf("read of 0x%03h not taken", address));
        end
        s_axi_arvalid <= #(DRIVE) 1'b0;
        while (!last_aborted) begin
            s_axi_rready <= #(DRIVE) (held >= rready_delay);
            @(posedge aclk);
            if (!aresetn) begin
                last_aborted = 1'b1;
            end else if (s_axi_rvalid && s_axi_rready) begin
                last_rdata = s_axi_rdata;
                last_resp = s_axi_rresp;
                s_axi_rready <= #(DRIVE) 1'b0;
                break;
            end else begin
                if (s_axi_rvalid)
                    held = held + 1;
                waited = waited + 1;
                if (waited > 2000)
                    fail($sformatf("no read data for 0x%03h", address));
            end
        end
        if (last_aborted)
            s_axi_rready <= #(DRIVE) 1'b0;
    endtask

    task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
        axi_write(address, data, 4'hF, 0);
        if (last_resp != response)
            fail($sformatf("write of %h to 0x%03h answered %b, expected %b", data, address, last_resp, response));
    endtask

    task automatic lanes_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
        axi_write(address, data, strobes, 0);
        if (last_resp != OKAY)
            fail($sformatf("write of %h to 0x%03h with strobes %b answered %b", data, address, strobes, last_resp));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care, input logic [1:0] response);
        axi_read(address);
        if (last_resp != response)
            fail($sformatf("read of 0x%03h answered %b, expected %b", address, last_resp, response));
        if ((last_rdata & care) != (value & care))
            fail($sformatf("read of 0x%03h gave %h, expected %h under mask %h", address, last_rdata, value, care));
    endtask

    task automatic status_check(input logic [31:0] value);
        read_check(STATUS, value, 32'hFFFF_FFFF, OKAY);
    endtask

    // Count cycles of a hand-driven AXI sequence and stop a hung one
    integer hand_cycles = 0;

    task automatic hand_step(input string what);
        @(posedge aclk);
        hand_cycles = hand_cycles + 1;
        if (hand_cycles > 2000)
            fail($sformatf("AXI4-Lite slave stuck: %s", what));
    endtask

    task automatic hand_write_taken();
        logic address_done;
        logic data_done;
        address_done = 1'b0;
        data_done = 1'b0;
        hand_cycles = 0;
        do begin
            hand_step("write not taken");
            if (s_axi_awvalid && s_axi_awready)
                address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready)
                data_done = 1'b1;
            if (address_done)
                s_axi_awvalid <= #(DRIVE) 1'b0;
            if (data_done)
                s_axi_wvalid <= #(DRIVE) 1'b0;
        end while (!(address_done && data_done));
    endtask

    // Offer a write with bready low and return once it is taken
    task automatic hand_write(input logic [11:0] address, input logic [31:0] data);
        s_axi_awaddr <= #(DRIVE) address;
        s_axi_wdata <= #(DRIVE) data;
        s_axi_wstrb <= #(DRIVE) 4'hF;
        s_axi_bready <= #(DRIVE) 1'b0;
        s_axi_awvalid <= #(DRIVE) 1'b1;
        s_axi_wvalid <= #(DRIVE) 1'b1;
        hand_write_taken();
    endtask

    task automatic hand_response();
        s_axi_bready <= #(DRIVE) 1'b1;
        hand_cycles = 0;
        do
            hand_step("no write response");
        while (!(s_axi_bvalid && s_axi_bready));
        s_axi_bready <= #(DRIVE) 1'b0;
    endtask

    task automatic aclk_cycles(input integer count);
        repeat (count) @(posedge aclk);
    endtask

    task automatic clk_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // Resets, held for a number of cycles of their own clock
    task automatic core_reset(input integer cycles);
        rst_n <= #(DRIVE) 1'b0;
        clk_cycles(cycles);
        rst_n <= #(DRIVE) 1'b1;
    endtask

    task automatic axi_reset(input integer cycles);
        aresetn <= #(DRIVE) 1'b0;
        aclk_cycles(cycles);
        aresetn <= #(DRIVE) 1'b1;
    endtask

    task automatic both_resets();
        rst_n <= #(DRIVE) 1'b0;
        aresetn <= #(DRIVE) 1'b0;
        aclk_cycles(4);
        rst_n <= #(DRIVE) 1'b1;
        aresetn <= #(DRIVE) 1'b1;
    endtask

    // Wait until both resets have ended, then clear the sticky bits
    task automatic settle_after_reset();
        clk_cycles(8);
        axi_write(STATUS, STICKY, 4'hF, 0);
        if (last_resp != OKAY)
            fail("STATUS clear after reset not answered OKAY");
        status_check(32'h0);
    endtask

    // Compute the expected rows from the data formats
    task automatic compute_rows();
        integer row;
        integer block;
        integer column;
        integer sum;
        integer v0;
        integer v1;
        integer a0;
        integer a1;
        logic [19:0] entry;
        for (row = 0; row < lay_r; row = row + 1) begin
            sum = 0;
            for (block = 0; block < lay_blocks; block = block + 1) begin
                entry = wt_mem[row * lay_blocks + block];
                column = 4 * block + {30'd0, entry[17:16]};
                a0 = $signed(act_mem[column / 8][8 * (column % 8) +: 8]);
                column = 4 * block + {30'd0, entry[19:18]};
                a1 = $signed(act_mem[column / 8][8 * (column % 8) +: 8]);
                v0 = $signed(entry[7:0]);
                v1 = $signed(entry[15:8]);
                sum = sum + v0 * a0 + v1 * a1;
            end
            expected_row[row] = sum;
        end
    endtask

    // Derive the stream sizes of a layer
    task automatic set_shape(input integer k, input integer r);
        lay_k = k;
        lay_r = r;
        lay_words = k / 8;
        lay_blocks = k / 4;
        lay_span = (lay_words + GROUPS - 1) / GROUPS;
        lay_pass_beats = 2 * lay_span;
        lay_passes = r / 8;
        lay_beats = lay_passes * lay_pass_beats;
    endtask

    // Generate a layer of random 2:4 weights and its expected rows
    task automatic prepare_layer(input integer k, input integer r);
        integer i;
        set_shape(k, r);
        if (r * lay_blocks > WEIGHT_BLOCKS)
            fail($sformatf("layer K=%0d R=%0d is too large for the bench", k, r));
        for (i = 0; i < lay_words; i = i + 1)
            act_mem[i] = {data_random(), data_random()};
        for (i = 0; i < r * lay_blocks; i = i + 1)
            wt_mem[i] = data_random()[19:0];
        compute_rows();
    endtask

    task automatic set_stalls(input integer act_gap, input integer wt_gap, input integer res_low, input integer burst_permil, input integer burst_max);
        act_gap_pct = act_gap;
        wt_gap_pct = wt_gap;
        res_low_pct = res_low;
        res_burst_permil = burst_permil;
        res_burst_max = burst_max;
    endtask

    // Hand the prepared layer to the drivers, then write K, R and START
    task automatic start_layer();
        start_sent = 1'b0;
        layer_request = layer_request + 1;
        feed_on = 1'b1;
        clk_cycles(2);
        write_check(K_REG, lay_k, OKAY);
        write_check(R_REG, lay_r, OKAY);
        start_sent = 1'b1;
        write_check(CTRL, 32'h1, OKAY);
        $display("%s: layer K=%0d R=%0d started at cycle %0d", test_name, lay_k, lay_r, cycle);
    endtask

    // Poll STATUS until the layer ends, then check DONE and clear it
    task automatic finish_layer(input logic [31:0] other_bits);
        integer target;
        target = done_count + (lay_on ? 1 : 0);
        while (done_count < target) begin
            axi_read(STATUS);
            if (last_resp != OKAY)
                fail("STATUS read during a layer not answered OKAY");
            if (last_rdata[1] && done_count < target)
                fail("DONE set before the last result beat was taken");
            if (last_rdata[0] == last_rdata[1])
                fail($sformatf("BUSY and DONE read %b together during a layer", last_rdata[1:0]));
            if ((last_rdata & ~32'h3) != other_bits)
                fail($sformatf("STATUS reads %h during a layer, expected other bits %h", last_rdata, other_bits));
            aclk_cycles(20 + stall_random() % 200);
        end
        aclk_cycles(24);
        status_check(DONE | other_bits);
        if (irq_rule == IRQ_DONE)
            set_irq(IRQ_HIGH);
        write_check(STATUS, DONE, OKAY);
        set_irq(IRQ_LOW);
        status_check(other_bits);
        feed_on = 1'b0;
        clk_cycles(2);
        $display("%s: layer K=%0d R=%0d done, %0d results checked", test_name, lay_k, lay_r, lay_passes);
    endtask

    task automatic run_layer(input integer k, input integer r);
        prepare_layer(k, r);
        start_layer();
        finish_layer(32'h0);
    endtask

    // Refused START: nothing may start, and the refusal bit must be set
    task automatic refused_start(input integer k, input integer r);
        write_check(K_REG, k, OKAY);
        write_check(R_REG, r, OKAY);
        set_irq(IRQ_ANY);
        write_check(CTRL, 32'h1, OKAY);
        aclk_cycles(16);
        status_check(START_RANGE);
        set_irq(IRQ_HIGH);
        aclk_cycles(8);
        write_check(STATUS, START_RANGE, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);
        $display("%s: START with K=%0d R=%0d refused", test_name, k, r);
    endtask

    logic [31:0] bist_expected [0:15];
    longint      bist_cycles = 0;

    // 2,565 cycles from bist_start to bist_done, one edge to the AXI domain
    localparam integer BIST_MIN_CYCLES = 2566;

    // Read the stuck-bit plusargs the SRAM model also reads
    task automatic expect_bist_faults();
        string  entry;
        integer n;
        integer partition;
        integer bank;
        integer address;
        integer bit_index;
        integer value;
        for (n = 0; n < 16; n = n + 1)
            bist_expected[n] = 32'h0;
        for (n = 0; n < 4; n = n + 1)
            if ($value$plusargs($sformatf("stuck%0d=%%s", n), entry)) begin
                void'($sscanf(entry, "%d,%d,%h,%d,%d", partition, bank, address, bit_index, value));
                bist_expected[4 * partition + bank] = 32'h8000_0000 | (address & 32'hFF);
            end
    endtask

    // Load a case written by the reference model and run it
    logic [31:0]  case_layer [0:1];
    logic [63:0]  case_act [0:1023];
    logic [BEAT_BITS-1:0] case_wt [0:4095];
    logic [255:0] case_res [0:1023];

    task automatic run_case(input string name);
        string  folder;
        integer i;
        integer slot;
        integer pass;
        integer t;
        integer block;
        folder = {"tests/cases/", name, "/"};

        // Clear the arrays so that a short or missing file shows
        case_layer[0] = 32'h0;
        case_layer[1] = 32'h0;
        for (i = 0; i < 4096; i = i + 1)
            case_wt[i] = '0;
        for (i = 0; i < 1024; i = i + 1) begin
            case_act[i] = '0;
            case_res[i] = '0;
        end
        $readmemh({folder, "layer.hex"}, case_layer);
        set_shape(case_layer[0], case_layer[1]);
        if (lay_k < 8 || lay_k > 8192 || lay_k % 8 != 0 || lay_r < 8 || lay_r > 8192 || lay_r % 8 != 0)
            fail($sformatf("case %s has K=%0d R=%0d", name, lay_k, lay_r));
        if (lay_beats > 4096)
            fail($sformatf("case %s has %0d weight beats, more than the bench holds", name, lay_beats));
        $readmemh({folder, "act.hex"}, case_act);
        $readmemh({folder, "wt.hex"}, case_wt);
        $readmemh({folder, "res.hex"}, case_res);
        for (i = 0; i < lay_words; i = i + 1)
            act_mem[i] = case_act[i];

        // Unpack the weight beats and check their padding
        for (i = 0; i < lay_beats; i = i + 1) begin
            pass = i / lay_pass_beats;
            t = i % lay_pass_beats;
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                block = slot_block(t, slot);
                if (block < lay_blocks)
                    wt_mem[slot_row(pass, slot) * lay_blocks + block] = case_wt[i][20 * slot +: 20];
                else if (case_wt[i][20 * slot +: 20] != 20'h0)
                    fail($sformatf("case %s beat %0d slot %0d holds padding %h", name, i, slot, case_wt[i][20 * slot +: 20]));
            end
        end

        // Check the model results against the bench computation
        compute_rows();
        for (pass = 0; pass < lay_passes; pass = pass + 1)
            if (case_res[pass] !== result_beat(pass))
                fail($sformatf("case %s result %0d from the model is %h, the bench computes %h", name, pass, case_res[pass], result_beat(pass)));
        $display("%s: case %s loaded, K=%0d R=%0d, %0d weight beats", test_name, name, lay_k, lay_r, lay_beats);

        start_layer();
        finish_layer(32'h0);
    endtask

    // Groups that start a pass on the same bank are served one a cycle and
    // then stay apart, so the last of them trails the first by this slip.
    function automatic integer start_slip();
        integer on_bank [0:3];
        integer g;
        integer b;
        integer slip;
        for (b = 0; b < 4; b = b + 1)
            on_bank[b] = 0;
        for (g = 0; g < GROUPS; g = g + 1)
            if (g * lay_span < lay_words)
                on_bank[(g * lay_span) % 4] = on_bank[(g * lay_span) % 4] + 1;
        slip = 0;
        for (b = 0; b < 4; b = b + 1)
            if (on_bank[b] - 1 > slip)
                slip = on_bank[b] - 1;
        return slip;
    endfunction

    // Cycles of a layer with no stall: one beat a cycle on both streams, 4
    // cycles into the FIFO, the start slip and 12 cycles from the last pop
    // to the last result beat, counted from the first activation beat.
    function automatic longint unstalled_cycles();
        return lay_words + lay_beats + 4 + start_slip() + 12;
    endfunction

    // Weight beats a layer takes while no result beat is taken: 8 finished
    // passes (result register and spare, 4 buffer entries, psum and drain
    // registers), the pass held in the lanes with 5 beats behind it, and 16
    // FIFO entries.
    function automatic integer held_beats();
        return 9 * lay_pass_beats + 5 + 16;
    endfunction

    // Tests
    task automatic test_workload();
        real macs_per_cycle;
        longint layer_cycles;
        write_check(IRQ_ENABLE, DONE, OKAY);
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(512, 4096);
        set_irq(IRQ_DONE);
        start_layer();
        finish_layer(32'h0);
        layer_cycles = last_res_cycle - first_act_cycle + 1;
        macs_per_cycle = 1048576.0 / layer_cycles;
        $display("FIGURE layer_cycles %0d", layer_cycles);
        $display("%s: %0.2f MACs a cycle at G=%0d, peak %0d, required %0.1f", test_name, macs_per_cycle, GROUPS, 16 * GROUPS, GOAL_MACS);
        if (macs_per_cycle < GOAL_MACS)
            fail($sformatf("workload gives %0.2f MACs a cycle, below %0.1f", macs_per_cycle, GOAL_MACS));
        set_irq(IRQ_LOW);
    endtask

    // Take one weight beat a cycle when nothing stalls
    task automatic unstalled_layer(input integer k, input integer r);
        longint layer_cycles;
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(k, r);
        set_irq(IRQ_DONE);
        start_layer();
        finish_layer(32'h0);
        layer_cycles = last_res_cycle - first_act_cycle + 1;
        $display("%s: unstalled layer took %0d cycles for %0d beats, expected %0d", test_name, layer_cycles, lay_words + lay_beats, unstalled_cycles());
        if (layer_cycles != unstalled_cycles())
            fail($sformatf("unstalled layer took %0d cycles, expected %0d (%0d beats, slip %0d)", layer_cycles, unstalled_cycles(), lay_words + lay_beats, start_slip()));
    endtask

    // Hold res_ready low until w_ready stays low, then count what was stored
    task automatic held_layer(input integer k, input integer r);
        integer low_run;
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(k, r);
        res_blocked = 1'b1;
        set_irq(IRQ_DONE);
        start_layer();
        low_run = 0;
        while (low_run < 100) begin
            @(posedge clk);
            low_run = (act_taken == lay_words && !w_ready) ? low_run + 1 : 0;
        end
        $display("%s: %0d weight beats taken with res_ready low, expected %0d", test_name, wt_taken, held_beats());
        if (wt_taken != held_beats())
            fail($sformatf("%0d weight beats taken with res_ready low, expected %0d", wt_taken, held_beats()));
        res_blocked = 1'b0;
        finish_layer(32'h0);
    endtask

    task automatic test_stalls(input integer k, input integer r, input integer layers, input integer slip_k);
        integer n;
        write_check(IRQ_ENABLE, DONE, OKAY);
        unstalled_layer(k, r / 2);
        held_layer(k, r / 4);
        for (n = 0; n < layers; n = n + 1) begin
            set_stalls(10 + 20 * n, 15 + 20 * n, 25, 8, 300);
            prepare_layer(k, r);
            set_irq(IRQ_DONE);
            start_layer();
            finish_layer(32'h0);
            set_irq(IRQ_LOW);
        end

        // Hold a layer whose first group to stop is served first on its
        // start bank, so the last pops before the hold come from another group
        if (slip_k > 0)
            held_layer(slip_k, 128);

        // Every credit must be back once the engine is idle, so the stalled
        // layers must leave the same storage and the same exact count.
        held_layer(k, r / 4);
        unstalled_layer(k, r / 2);
    endtask

    task automatic test_refusals();
        integer n;
        integer bad_k [0:5];
        integer bad_r [0:4];
        bad_k = '{0, 12, 8200, 8224, 16376, 4};
        bad_r = '{0, 4, 65532, 65536, 65544};
        write_check(IRQ_ENABLE, START_RANGE, OKAY);
        set_irq(IRQ_LOW);

        // Refuse K and R out of range
        for (n = 0; n < 6; n = n + 1)
            refused_start(bad_k[n], 64);
        for (n = 0; n < 5; n = n + 1)
            refused_start(64, bad_r[n]);
        refused_start(0, 0);

        write_check(IRQ_ENABLE, DONE, OKAY);

        // Refuse START and BIST_START during a layer
        set_stalls(5, 5, 10, 2, 100);
        prepare_layer(512, 512);
        set_irq(IRQ_DONE);
        start_layer();
        while (wt_taken < 1000)
            @(posedge clk);
        write_check(CTRL, 32'h1, OKAY);
        aclk_cycles(8);
        status_check(BUSY | START_BUSY);
        write_check(CTRL, 32'h2, OKAY);
        aclk_cycles(8);
        status_check(BUSY | START_BUSY | BIST_BUSY);
        write_check(STATUS, START_BUSY | BIST_BUSY, OKAY);
        status_check(BUSY);
        write_check(CTRL, 32'h3, OKAY);
        aclk_cycles(8);
        status_check(BUSY | START_BUSY | BIST_BUSY);
        write_check(STATUS, START_BUSY | BIST_BUSY, OKAY);

        // Store K and R written during the layer for the next START
        write_check(K_REG, 72, OKAY);
        write_check(R_REG, 24, OKAY);
        read_check(K_REG, 72, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 24, 32'hFFFF_FFFF, OKAY);
        if (!lay_on)
            fail("layer ended before the refusals were checked");
        $display("%s: START, BIST_START and both refused during the layer", test_name);
        finish_layer(32'h0);
        set_irq(IRQ_LOW);

        // Take START first when both bits come in one write
        prepare_layer(72, 24);
        start_sent = 1'b0;
        layer_request = layer_request + 1;
        feed_on = 1'b1;
        clk_cycles(2);
        start_sent = 1'b1;
        set_irq(IRQ_ANY);
        write_check(CTRL, 32'h3, OKAY);
        aclk_cycles(4);
        read_check(STATUS, BIST_BUSY, ~(BUSY | DONE), OKAY);
        finish_layer(BIST_BUSY);
        write_check(STATUS, BIST_BUSY, OKAY);
        status_check(32'h0);
        $display("%s: START and BIST_START in one write took the layer", test_name);

        // Accept the largest K
        set_stalls(0, 0, 0, 0, 1);
        set_irq(IRQ_DONE);
        run_layer(8192, 8);

        // Accept the largest R, then abandon it with a core reset
        prepare_layer(8, 65528);
        set_irq(IRQ_ANY);
        start_layer();
        while (wt_taken < 64)
            @(posedge clk);
        status_check(BUSY);
        @(posedge clk);
        core_reset(8);
        clk_cycles(4);
        if (abandon_count != 1)
            fail("the layer with R=65528 was not abandoned by the core reset");
        feed_on = 1'b0;
        status_check(CORE_RESET);
        write_check(STATUS, CORE_RESET, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);
        $display("%s: START with R=65528 taken", test_name);
    endtask

    task automatic test_sizes();
        integer n;
        integer sizes_k [0:8];
        integer sizes_r [0:8];
        sizes_k = '{8, 40, 200, 8, 24, 256, 104, 480, 32};
        sizes_r = '{8, 16, 24, 64, 40, 8, 16, 8, 24};
        write_check(IRQ_ENABLE, DONE, OKAY);
        extra_beats = 1'b1;
        for (n = 0; n < 9; n = n + 1) begin
            set_stalls(n % 3 * 10, n % 2 * 20, n % 4 * 10, 0, 1);
            padding_noise = n % 2 == 1;
            prepare_layer(sizes_k[n], sizes_r[n]);
            set_irq(IRQ_DONE);
            start_layer();
            finish_layer(32'h0);
            set_irq(IRQ_LOW);
        end
        extra_beats = 1'b0;
        padding_noise = 1'b0;
    endtask

    task automatic test_bist(input logic faults);
        integer m;
        expect_bist_faults();
        if (!faults) begin
            // Refuse streams and START while the pass runs
            write_check(IRQ_ENABLE, BIST_DONE, OKAY);
            write_check(K_REG, 64, OKAY);
            write_check(R_REG, 32, OKAY);
            set_irq(IRQ_ANY);
            write_check(CTRL, 32'h2, OKAY);
            begin : measure
                longint started;
                started = last_bcycle;
                status_check(BUSY);
                read_check(BIST_RESULT, 32'h0, 32'hFFFF_FFFF, OKAY);
                write_check(CTRL, 32'h1, OKAY);
                aclk_cycles(4);
                status_check(BUSY | START_BUSY);
                while (!irq) begin
                    @(posedge aclk);
                    if (cycle - started > 20000)
                        fail("BIST_DONE not seen within 20000 cycles");
                end
                // Counted from the write response to irq, so the two crossings
                // are included and the figure is above the core-side length.
                bist_cycles = cycle - started;
            end
            $display("FIGURE bist_cycles %0d", bist_cycles);
            if (bist_cycles > 4000)
                fail($sformatf("BIST took %0d cycles, above 4000", bist_cycles));

            // Hold the pass to its full length. The response to BIST_START is
            // given at a2, no later than the bist_start spine register loads,
            // and the response and irq are sampled alike, so the count starts
            // no later than the partition's own. The AXI domain samples
            // bist_done at least one edge after it rises.
            if (bist_cycles < BIST_MIN_CYCLES)
                fail($sformatf("BIST took %0d cycles, below %0d for a full March C- pass", bist_cycles, BIST_MIN_CYCLES));
            status_check(BIST_DONE | START_BUSY);
            for (m = 0; m < 16; m = m + 1)
                read_check(BIST_RESULT + 4 * m, 32'h0, 32'hFFFF_FFFF, OKAY);
            write_check(STATUS, BIST_DONE | START_BUSY, OKAY);
            set_irq(IRQ_LOW);
            status_check(32'h0);
            $display("%s: all 16 macros passed", test_name);

            // Run a layer on fresh activations
            write_check(IRQ_ENABLE, DONE, OKAY);
            set_stalls(5, 5, 10, 0, 1);
            set_irq(IRQ_DONE);
            run_layer(64, 32);
            set_irq(IRQ_LOW);
        end else begin
            write_check(IRQ_ENABLE, BIST_FAIL, OKAY);
            set_irq(IRQ_ANY);
            run_bist_with_faults();
            $display("%s: faulted macros reported, others passed", test_name);
            run_bist_with_faults();
            bist_reset_rounds();
            run_bist_with_faults();
        end
    endtask

    // March C- writes every word before its first read, so a pass has read
    // nothing in its first 256 operations and every faulted macro must read 0.
    // Only the first read after the response lands in the first few cycles of
    // the pass, so the reads start at macro first.
    task automatic early_result_check(input longint started, input integer first);
        integer n;
        integer m;
        for (n = 0; n < 16; n = n + 1) begin
            m = (first + n) % 16;
            if (bist_expected[m] != 32'h0) begin
                axi_read(BIST_RESULT + 4 * m);
                if (last_resp != OKAY || last_rdata != 32'h0)
                    fail($sformatf("BIST_RESULT[%0d] reads %h %0d cycles into the pass, before any read", m, last_rdata, cycle - started));
            end
        end
        if (cycle - started > 200)
            fail("reads at the start of the BIST pass took over 200 cycles");
    endtask

    task automatic run_bist_with_faults();
        integer m;
        longint started;
        set_irq(IRQ_ANY);
        write_check(CTRL, 32'h2, OKAY);
        started = last_bcycle;
        early_result_check(started, 0);
        while (1) begin
            aclk_cycles(64);
            axi_read(STATUS);
            if (last_rdata[5])
                break;
            if ((last_rdata & ~BIST_FAIL) != BUSY)
                fail($sformatf("STATUS reads %h during BIST", last_rdata));
            axi_read(BIST_RESULT);
            if (last_resp != OKAY || (last_rdata[31] && last_rdata != bist_expected[0]))
                fail($sformatf("BIST_RESULT[0] reads %h during the pass, expected 0 or %h", last_rdata, bist_expected[0]));
            if (cycle - started > 20000)
                fail("BIST_DONE not seen within 20000 cycles");
        end
        status_check(BIST_DONE | BIST_FAIL);
        set_irq(IRQ_HIGH);
        for (m = 0; m < 16; m = m + 1)
            read_check(BIST_RESULT + 4 * m, bist_expected[m], 32'hFFFF_FFFF, OKAY);
        write_check(STATUS, BIST_DONE, OKAY);
        status_check(BIST_FAIL);
        write_check(STATUS, BIST_FAIL, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);
    endtask

    // Cycles from the BIST_START response by which every stuck bit has been
    // read: the last first read of a faulty word is operation 1,278 of March C-
    localparam integer BIST_FAULTS_READ = 1600;

    // Reset the core with failures held, then start a pass after each reset,
    // each with a different faulted macro read first
    task automatic bist_reset_rounds();
        integer faulted [0:15];
        integer count;
        integer round;
        integer n;
        integer m;
        longint started;
        count = 0;
        for (m = 0; m < 16; m = m + 1)
            if (bist_expected[m] != 32'h0) begin
                faulted[count] = m;
                count = count + 1;
            end
        if (count == 0)
            fail("no stuck bit given for the BIST reset rounds");
        set_irq(IRQ_ANY);
        @(posedge clk);
        core_reset(8);
        for (round = 0; round <= count; round = round + 1) begin
            // Check that the reset cleared the results
            clk_cycles(4);
            status_check(CORE_RESET);
            for (m = 0; m < 16; m = m + 1)
                read_check(BIST_RESULT + 4 * m, 32'h0, 32'hFFFF_FFFF, OKAY);
            write_check(STATUS, CORE_RESET, OKAY);
            status_check(32'h0);
            if (round == count)
                break;

            // Read the faulted macros at once, then after their faulty words
            write_check(CTRL, 32'h2, OKAY);
            started = last_bcycle;
            early_result_check(started, faulted[round]);
            while (cycle - started < BIST_FAULTS_READ)
                @(posedge clk);
            axi_read(STATUS);
            if ((last_rdata & ~BIST_FAIL) != BUSY)
                fail($sformatf("STATUS reads %h during BIST", last_rdata));
            for (n = 0; n < count; n = n + 1) begin
                m = faulted[n];
                read_check(BIST_RESULT + 4 * m, bist_expected[m], 32'hFFFF_FFFF, OKAY);
            end

            // Abandon the pass with the failures held
            @(posedge clk);
            core_reset(8);
            $display("%s: BIST pass %0d after a core reset read clear at its start, then reset mid-pass", test_name, round + 1);
        end
    endtask

    task automatic test_core_reset();
        integer offset;
        integer taken_after;
        integer refused_by_reset;
        integer answered_slverr;
        integer low_run;
        integer held;
        integer abandoned;
        integer phase;
        logic [1:0] response;
        taken_after = 0;
        refused_by_reset = 0;
        answered_slverr = 0;
        write_check(IRQ_ENABLE, DONE | CORE_RESET, OKAY);
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(32, 4096);
        set_irq(IRQ_LOW);
        start_layer();
        while (wt_taken < 300)
            @(posedge clk);

        // Reset the core with every stream offering a transfer
        extra_beats = 1'b1;
        set_irq(IRQ_ANY);
        @(posedge clk);
        rst_n <= #(DRIVE) 1'b0;
        clk_cycles(12);
        fork
            begin
                clk_cycles(28);
                rst_n <= #(DRIVE) 1'b1;
            end
            begin
                aclk_cycles(1);
                write_check(R_REG, 16, OKAY);
                read_check(K_REG, 32, 32'hFFFF_FFFF, OKAY);
            end
        join
        if (abandon_count != 1)
            fail("the layer was not abandoned by the core reset");
        feed_on = 1'b0;
        extra_beats = 1'b0;
        $display("%s: core reset taken mid-layer", test_name);

        // Check what the reset kept and cleared
        status_check(CORE_RESET);
        set_irq(IRQ_HIGH);
        read_check(IRQ_ENABLE, DONE | CORE_RESET, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 16, 32'hFFFF_FFFF, OKAY);
        read_check(BIST_RESULT + 4 * 5, 32'h0, 32'hFFFF_FFFF, OKAY);
        write_check(STATUS, CORE_RESET, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);

        // Offer an access in the first cycle after a reset ends
        set_irq(IRQ_ANY);
        @(posedge clk);
        rst_n <= #(DRIVE) 1'b0;
        clk_cycles(8);
        rst_n <= #(DRIVE) 1'b1;
        clk_cycles(2);
        read_check(STATUS, CORE_RESET, 32'hFFFF_FFFF, OKAY);
        write_check(STATUS, CORE_RESET, OKAY);
        set_irq(IRQ_LOW);

        // Reset the core alone in each cycle of a START write
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(64, 32);
        for (offset = 0; offset < 16; offset = offset + 1) begin
            write_check(K_REG, 64, OKAY);
            write_check(R_REG, 32, OKAY);
            start_sent = 1'b0;
            layer_request = layer_request + 1;
            feed_on = 1'b1;
            clk_cycles(2 + offset % 2);
            start_sent = 1'b1;
            set_irq(IRQ_ANY);
            fork
                axi_write(CTRL, 32'h1, 4'hF, 0);
                begin
                    clk_cycles(offset);
                    core_reset(8);
                    clk_cycles(2);
                    layer_request = layer_request + 1;
                end
            join
            response = last_resp;
            if (response == SLVERR)
                answered_slverr = answered_slverr + 1;
            aclk_cycles(16);
            axi_read(STATUS);
            if (last_rdata[0] && response == SLVERR)
                fail("START answered SLVERR took effect");
            if (last_rdata[0]) begin
                finish_layer(CORE_RESET);
                taken_after = taken_after + 1;
            end else begin
                layer_cancel = layer_cancel + 1;
                if ((last_rdata & ~DONE) != CORE_RESET)
                    fail($sformatf("STATUS reads %h after a START cut by a core reset", last_rdata));
                refused_by_reset = refused_by_reset + 1;
            end
            feed_on = 1'b0;
            write_check(STATUS, CORE_RESET | DONE, OKAY);
            set_irq(IRQ_LOW);
            status_check(32'h0);
        end
        $display("%s: START cut by a core reset at 16 offsets, %0d answered SLVERR, %0d ran after the reset, %0d did not run", test_name, answered_slverr, taken_after, refused_by_reset);

        // Back up results until every psum register and buffer is full
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(24, 512);
        res_blocked = 1'b1;
        set_irq(IRQ_ANY);
        start_layer();
        low_run = 0;
        while (low_run < 100) begin
            @(posedge clk);
            low_run = (act_taken == lay_words && !w_ready) ? low_run + 1 : 0;
        end
        if (wt_taken != held_beats())
            fail($sformatf("%0d weight beats taken with res_ready low before the core reset, expected %0d", wt_taken, held_beats()));
        held = wt_taken;
        abandoned = abandon_count;

        // Reset the core alone with the results still held
        @(posedge clk);
        core_reset(8);
        res_blocked = 1'b0;
        feed_on = 1'b0;
        clk_cycles(4);
        if (abandon_count != abandoned + 1)
            fail("the held layer was not abandoned by the core reset");
        clk_cycles(100);
        status_check(CORE_RESET);
        write_check(STATUS, CORE_RESET, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);
        $display("%s: core reset taken with %0d weight beats held, no result beat after it", test_name, held);

        // Take the last result beat at the edge at which the core reset takes
        // effect, once on an aclk edge and once between two. The beat is
        // accepted, so the layer is complete and DONE must be recorded.
        for (phase = 0; phase < 2; phase = phase + 1) begin
            set_stalls(0, 0, 0, 0, 1);
            prepare_layer(32, 8);
            res_blocked = 1'b1;
            set_irq(IRQ_ANY);
            start_layer();
            while (!res_valid)
                @(posedge clk);
            @(posedge aclk);
            if (phase == 1)
                @(posedge clk);
            res_blocked <= #(DRIVE) 1'b0;
            rst_n <= #(DRIVE) 1'b0;
            clk_cycles(10);
            rst_n <= #(DRIVE) 1'b1;
            feed_on = 1'b0;
            clk_cycles(8);
            if (res_taken != lay_passes)
                fail($sformatf("last result beat not taken at the edge at which the core reset takes effect (phase %0d)", phase));
            status_check(DONE | CORE_RESET);
            set_irq(IRQ_HIGH);
            write_check(STATUS, DONE | CORE_RESET, OKAY);
            set_irq(IRQ_LOW);
            status_check(32'h0);
            $display("%s: last result beat taken as the core reset takes effect, DONE recorded (phase %0d)", test_name, phase);
        end

        // Run a complete layer with new activations
        set_stalls(5, 5, 10, 2, 100);
        set_irq(IRQ_DONE);
        run_layer(64, 64);
        set_irq(IRQ_LOW);

        // Watch for a stale result beat after the last one
        clk_cycles(200);
        if (res_taken != lay_passes)
            fail($sformatf("%0d result beats taken in the last layer, expected %0d", res_taken, lay_passes));
        $display("%s: no result beat after the layer", test_name);
    endtask

    task automatic test_axi_reset();
        // Raise irq before the reset
        write_check(IRQ_ENABLE, START_RANGE | DONE, OKAY);
        write_check(K_REG, 0, OKAY);
        write_check(CTRL, 32'h1, OKAY);
        set_irq(IRQ_HIGH);
        set_stalls(5, 5, 10, 2, 100);
        prepare_layer(512, 256);
        start_sent = 1'b0;
        layer_request = layer_request + 1;
        feed_on = 1'b1;
        clk_cycles(2);
        write_check(K_REG, 512, OKAY);
        write_check(R_REG, 256, OKAY);
        start_sent = 1'b1;
        write_check(CTRL, 32'h1, OKAY);
        while (wt_taken < 300)
            @(posedge clk);

        // Reset the AXI side alone, then access it at once
        set_irq(IRQ_ANY);
        @(posedge aclk);
        axi_reset(6);
        aclk_cycles(2);
        set_irq(IRQ_LOW);
        status_check(BUSY);
        read_check(K_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(IRQ_ENABLE, 0, 32'hFFFF_FFFF, OKAY);
        if (!lay_on)
            fail("layer ended before the AXI reset was checked");
        $display("%s: AXI reset taken mid-layer, registers cleared", test_name);
        finish_layer(32'h0);

        // Drop a DONE that falls inside an AXI reset
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(64, 64);
        start_layer();
        while (wt_taken < 8)
            @(posedge clk);
        @(posedge aclk);
        aresetn <= #(DRIVE) 1'b0;
        while (lay_on)
            @(posedge aclk);
        aclk_cycles(40);
        aresetn <= #(DRIVE) 1'b1;
        aclk_cycles(2);
        status_check(32'h0);
        feed_on = 1'b0;
        $display("%s: DONE inside an AXI reset was not recorded", test_name);
        set_stalls(5, 5, 10, 0, 1);
        run_layer(40, 16);
    endtask

    task automatic test_both_resets();
        integer n;
        integer offset;
        integer m;

        // Start from random inputs with no reset applied
        random_inputs = 1'b1;
        repeat (30) begin
            @(posedge aclk);
            begin
                s_axi_awvalid <= #(DRIVE) data_random()[0];
                s_axi_awaddr <= #(DRIVE) data_random()[11:0];
                s_axi_wvalid <= #(DRIVE) data_random()[0];
                s_axi_wdata <= #(DRIVE) data_random();
                s_axi_wstrb <= #(DRIVE) data_random()[3:0];
                s_axi_bready <= #(DRIVE) data_random()[0];
                s_axi_arvalid <= #(DRIVE) data_random()[0];
                s_axi_araddr <= #(DRIVE) data_random()[11:0];
                s_axi_rready <= #(DRIVE) data_random()[0];
            end
        end
        @(posedge aclk);
        random_inputs = 1'b0;
        s_axi_awvalid <= #(DRIVE) 1'b0;
        s_axi_wvalid <= #(DRIVE) 1'b0;
        s_axi_arvalid <= #(DRIVE) 1'b0;
        s_axi_bready <= #(DRIVE) 1'b0;
        s_axi_rready <= #(DRIVE) 1'b0;
        both_resets();
        clk_cycles(8);
        read_check(STATUS, 32'h0, ~CORE_RESET, OKAY);
        read_check(K_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(IRQ_ENABLE, 0, 32'hFFFF_FFFF, OKAY);
        read_check(CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, OKAY);
        for (m = 0; m < 16; m = m + 1)
            read_check(BIST_RESULT + 4 * m, 32'h0, 32'hFFFF_FFFF, OKAY);
        write_check(STATUS, STICKY, OKAY);
        status_check(32'h0);
        set_irq(IRQ_LOW);
        $display("%s: registers clear after both resets from a random start", test_name);

        // Reset both sides in every core cycle of a START crossing
        set_stalls(0, 0, 0, 0, 1);
        prepare_layer(64, 32);
        for (offset = 0; offset < 16; offset = offset + 1) begin
            write_check(K_REG, 64, OKAY);
            write_check(R_REG, 32, OKAY);
            start_sent = 1'b0;
            layer_request = layer_request + 1;
            feed_on = 1'b1;
            clk_cycles(2 + offset % 2);
            start_sent = 1'b1;
            fork
                axi_write(CTRL, 32'h1, 4'hF, 0);
                begin
                    clk_cycles(offset);
                    rst_n <= #(DRIVE) 1'b0;
                    aresetn <= #(DRIVE) 1'b0;
                    clk_cycles(8);
                    rst_n <= #(DRIVE) 1'b1;
                    aresetn <= #(DRIVE) 1'b1;
                end
            join
            feed_on = 1'b0;
            clk_cycles(8 + offset % 3);
            read_check(STATUS, 32'h0, ~CORE_RESET, OKAY);
            read_check(K_REG, 0, 32'hFFFF_FFFF, OKAY);
            write_check(STATUS, STICKY, OKAY);
        end
        $display("%s: START crossing reset at %0d offsets, nothing started", test_name, 16);

        // Run a complete layer after the resets
        write_check(IRQ_ENABLE, DONE, OKAY);
        set_stalls(5, 5, 10, 2, 60);
        set_irq(IRQ_DONE);
        run_layer(96, 48);
        set_irq(IRQ_LOW);
    endtask

    task automatic test_registers();
        integer n;
        logic [11:0] unmapped [0:5];
        logic [11:0] address;
        unmapped = '{12'h018, 12'h020, 12'h03C, 12'h080, 12'h100, 12'hFFC};

        // Check reset values
        read_check(CTRL, 0, 32'hFFFF_FFFF, OKAY);
        read_check(IRQ_ENABLE, 0, 32'hFFFF_FFFF, OKAY);
        read_check(K_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, OKAY);
        for (n = 0; n < 16; n = n + 1)
            read_check(BIST_RESULT + 4 * n, 0, 32'hFFFF_FFFF, OKAY);

        // Keep only the defined bits
        write_check(K_REG, 32'hFFFF_FFFF, OKAY);
        read_check(K_REG, 32'h3FFF, 32'hFFFF_FFFF, OKAY);
        write_check(R_REG, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 32'h1FFFF, 32'hFFFF_FFFF, OKAY);
        write_check(IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
        read_check(IRQ_ENABLE, 32'hFE, 32'hFFFF_FFFF, OKAY);
        write_check(IRQ_ENABLE, 32'h0, OKAY);
        write_check(K_REG, 32'h0, OKAY);
        write_check(R_REG, 32'h0, OKAY);
        set_irq(IRQ_LOW);

        // Write single byte lanes
        lanes_check(K_REG, 32'h1234_5678, 4'b0001);
        read_check(K_REG, 32'h0078, 32'hFFFF_FFFF, OKAY);
        lanes_check(K_REG, 32'h1234_5A00, 4'b0010);
        read_check(K_REG, 32'h1A78, 32'hFFFF_FFFF, OKAY);
        lanes_check(R_REG, 32'h0003_0000, 4'b0100);
        read_check(R_REG, 32'h10000, 32'hFFFF_FFFF, OKAY);
        lanes_check(R_REG, 32'hFFFF_FFFF, 4'b1000);
        read_check(R_REG, 32'h10000, 32'hFFFF_FFFF, OKAY);
        lanes_check(R_REG, 32'h0000_C3A5, 4'b0011);
        read_check(R_REG, 32'h1C3A5, 32'hFFFF_FFFF, OKAY);
        lanes_check(IRQ_ENABLE, 32'hFF, 4'b1110);
        read_check(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, OKAY);

        // Ignore a START whose byte lane is off
        write_check(K_REG, 0, OKAY);
        lanes_check(CTRL, 32'h3, 4'b1110);
        aclk_cycles(16);
        status_check(32'h0);
        write_check(CTRL, 32'h0, OKAY);
        aclk_cycles(16);
        status_check(32'h0);

        // Show each interrupt source through its enable
        write_check(IRQ_ENABLE, DONE, OKAY);
        write_check(CTRL, 32'h1, OKAY);
        aclk_cycles(16);
        status_check(START_RANGE);
        set_irq(IRQ_LOW);
        aclk_cycles(16);
        write_check(IRQ_ENABLE, START_RANGE, OKAY);
        set_irq(IRQ_HIGH);
        aclk_cycles(16);
        write_check(IRQ_ENABLE, STICKY & ~START_RANGE, OKAY);
        set_irq(IRQ_LOW);
        aclk_cycles(16);
        write_check(IRQ_ENABLE, STICKY, OKAY);
        set_irq(IRQ_HIGH);
        lanes_check(STATUS, START_RANGE, 4'b1110);
        aclk_cycles(16);
        status_check(START_RANGE);
        write_check(STATUS, ~START_RANGE, OKAY);
        aclk_cycles(16);
        status_check(START_RANGE);
        write_check(STATUS, START_RANGE, OKAY);
        set_irq(IRQ_LOW);
        status_check(32'h0);
        write_check(R_REG, 0, OKAY);
        $display("%s: enables, W1C and byte lanes checked", test_name);

        // Refuse unmapped and read-only addresses
        for (n = 0; n < 6; n = n + 1) begin
            address = unmapped[n];
            read_check(address, 32'h0, 32'hFFFF_FFFF, SLVERR);
            write_check(address, 32'hFFFF_FFFF, SLVERR);
        end
        write_check(CONFIG, 32'h0, SLVERR);
        read_check(CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, OKAY);
        write_check(BIST_RESULT + 4 * 7, 32'h8000_00FF, SLVERR);
        read_check(BIST_RESULT + 4 * 7, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_check(K_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 0, 32'hFFFF_FFFF, OKAY);
        read_check(IRQ_ENABLE, STICKY, 32'hFFFF_FFFF, OKAY);
        status_check(32'h0);
        $display("%s: unmapped and read-only addresses refused", test_name);

        // Take address and data in either order, with gaps
        for (n = 0; n < 6; n = n + 1) begin
            axi_gap = n;
            axi_write(K_REG, 8 * (n + 1), 4'hF, 1 + n % 2);
            if (last_resp != OKAY)
                fail("split write not answered OKAY");
            read_check(K_REG, 8 * (n + 1), 32'hFFFF_FFFF, OKAY);
        end
        axi_gap = 0;
        $display("%s: address before data and data before address taken", test_name);

        // Hold responses and run accesses back to back
        bready_delay = 5;
        rready_delay = 7;
        for (n = 0; n < 4; n = n + 1) begin
            axi_write(R_REG, 16 * (n + 1), 4'hF, 0);
            axi_read(R_REG);
            if (last_rdata != 16 * (n + 1))
                fail("held read returned the wrong value");
        end
        bready_delay = 0;
        rready_delay = 0;
        $display("%s: held responses stayed stable", test_name);
        for (n = 0; n < 8; n = n + 1)
            axi_write(K_REG, 8 * n, 4'hF, 0);
        for (n = 0; n < 8; n = n + 1)
            read_check(R_REG, 64, 32'hFFFF_FFFF, OKAY);
        fork
            write_check(IRQ_ENABLE, DONE, OKAY);
            begin
                logic [31:0] value;
                s_axi_araddr <= #(DRIVE) K_REG;
                s_axi_arvalid <= #(DRIVE) 1'b1;
                s_axi_rready <= #(DRIVE) 1'b1;
                hand_cycles = 0;
                do
                    hand_step("read beside a write not taken");
                while (!(s_axi_arvalid && s_axi_arready));
                s_axi_arvalid <= #(DRIVE) 1'b0;
                do
                    hand_step("no data for the read beside a write");
                while (!(s_axi_rvalid && s_axi_rready));
                value = s_axi_rdata;
                s_axi_rready <= #(DRIVE) 1'b0;
                if (value != 56)
                    fail("read beside a write returned the wrong value");
            end
        join
        $display("%s: back-to-back and overlapping accesses checked", test_name);

        // Offer a second write while the first response is held
        hand_write(K_REG, 32'd16);
        s_axi_awaddr <= #(DRIVE) R_REG;
        s_axi_wdata <= #(DRIVE) 32'd24;
        s_axi_awvalid <= #(DRIVE) 1'b1;
        s_axi_wvalid <= #(DRIVE) 1'b1;
        aclk_cycles(12);
        if (!s_axi_bvalid || s_axi_bresp != OKAY)
            fail("first write response not waiting with OKAY");
        hand_response();
        hand_write_taken();
        hand_response();
        read_check(K_REG, 16, 32'hFFFF_FFFF, OKAY);
        read_check(R_REG, 24, 32'hFFFF_FFFF, OKAY);
        $display("%s: second write held off until the first response was taken", test_name);

        // Run a layer with the registers as left
        set_stalls(5, 5, 10, 0, 1);
        set_irq(IRQ_DONE);
        run_layer(16, 24);
        set_irq(IRQ_LOW);
    endtask

    // Main sequence
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        data_state = 32'h9E37_79B9 ^ seed;
        stall_state = 32'h85EB_CA6B ^ (seed * 7919);
        $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        if (test_name == "both_resets") begin
            rst_n = 1'b1;
            aresetn = 1'b1;
            watchdog_cycles = 40000;
            test_both_resets();
        end else begin
            rst_n = 1'b0;
            aresetn = 1'b0;
            clk_cycles(16);
            @(posedge aclk);
            rst_n <= #(DRIVE) 1'b1;
            aresetn <= #(DRIVE) 1'b1;
            clk_cycles(8);
            settle_after_reset();

            // Check that the design has the bench's LANE_GROUPS
            axi_read(CONFIG);
            if (last_rdata[3:0] != GROUPS)
                fail($sformatf("CONFIG reads LANE_GROUPS %0d, the bench is built for %0d", last_rdata[3:0], GROUPS));
            read_check(CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, OKAY);
            set_irq(IRQ_LOW);
            case (test_name)
                "workload": begin
                    watchdog_cycles = 40000;
                    test_workload();
                end
                "stall_k24": begin
                    watchdog_cycles = 60000;
                    test_stalls(24, 2048, 2, 0);
                end
                "stall_k512": begin
                    watchdog_cycles = 60000;
                    test_stalls(512, 512, 1, 320);
                end
                "refusals": begin
                    watchdog_cycles = 60000;
                    test_refusals();
                end
                "sizes": begin
                    watchdog_cycles = 60000;
                    test_sizes();
                end
                "bist": begin
                    watchdog_cycles = 30000;
                    test_bist(1'b0);
                end
                "bist_fault": begin
                    watchdog_cycles = 30000;
                    test_bist(1'b1);
                end
                "core_reset": begin
                    watchdog_cycles = 40000;
                    test_core_reset();
                end
                "axi_reset": begin
                    watchdog_cycles = 40000;
                    test_axi_reset();
                end
                "registers": begin
                    watchdog_cycles = 30000;
                    test_registers();
                end
                "vectors": begin
                    watchdog_cycles = 40000;
                    set_stalls(10, 10, 15, 2, 80);
                    write_check(IRQ_ENABLE, DONE, OKAY);
                    set_irq(IRQ_DONE);
                    run_case("k40_r16");
                    set_irq(IRQ_DONE);
                    run_case("k200_r24");
                    set_irq(IRQ_DONE);
                    run_case("k512_r64");
                    set_irq(IRQ_LOW);
                end
                default:
                    fail($sformatf("unknown test %s", test_name));
            endcase
        end
        aclk_cycles(8);
        $display("%s: finished at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
        $finish;
    end
endmodule
