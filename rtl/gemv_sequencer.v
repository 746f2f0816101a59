// Layer and BIST sequencer

`include "gemv_defs.vh"

module gemv_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmd_start,
    input  wire        cmd_bist,
    input  wire [13:0] k_value,
    input  wire [16:0] r_value,

    input  wire        result_taken,
    input  wire        bist_finish,
    input  wire        bist_failed,

    output reg         layer_start,
    output reg  [10:0] words,
    output wire [8:0]  span,
    output reg  [12:0] passes,
    output reg         bist_go,

    output wire        busy,
    output wire        ack_event,
    output wire [6:1]  status_event,
    output wire        bist_go_event,

    output reg         cfg_start,
    output reg  [10:0] cfg_words,
    output reg  [8:0]  cfg_span
);

    // Take each command once
    // The command pulse comes from the AXI clock and lasts two core cycles.
    // Acting on its first edge keeps the acknowledge inside one AXI cycle.
    reg cmd_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_seen <= 1'b0;
        end else begin
            cmd_seen <= cmd_start | cmd_bist;
        end
    end

    wire take_start = cmd_start & ~cmd_seen;
    wire take_bist  = cmd_bist & ~cmd_seen;
    wire take       = take_start | take_bist;

    // Check layer sizes
    wire k_fits   = ~k_value[13] | (k_value[12:3] == 10'd0);
    wire k_ok     = (k_value[2:0] == 3'd0) & (k_value[13:3] != 11'd0) & k_fits;
    wire r_ok     = (r_value[2:0] == 3'd0) & (r_value[15:3] != 13'd0) & ~r_value[16];
    wire start_ok = take_start & ~busy & k_ok & r_ok;
    wire bist_ok  = take_bist & ~busy & ~start_ok;

    // Count accepted result beats
    reg         layer_run;
    reg         bist_run;
    reg  [12:0] results;
    wire [12:0] results_next = results + 13'd1;
    wire        layer_done   = layer_run & result_taken & (results_next == passes);

    assign busy = layer_run | bist_run;

    always @(posedge clk) begin
        if (!rst_n) begin
            layer_run   <= 1'b0;
            bist_run    <= 1'b0;
            results     <= 13'd0;
            layer_start <= 1'b0;
            bist_go     <= 1'b0;
        end else begin
            layer_start <= start_ok;
            bist_go     <= bist_ok;

            if (start_ok) begin
                layer_run <= 1'b1;
                results   <= 13'd0;
            end else if (layer_run && result_taken) begin
                results <= results_next;
                if (layer_done) begin
                    layer_run <= 1'b0;
                end
            end

            if (bist_ok) begin
                bist_run <= 1'b1;
            end else if (bist_finish) begin
                bist_run <= 1'b0;
            end
        end
    end

    // Latch sizes at START
    always @(posedge clk) begin
        if (start_ok) begin
            words  <= k_value[13:3];
            passes <= r_value[15:3];
        end
    end

    // Divide W + G - 1 by G
    // The first cycle divides the top eight bits and the second the low four,
    // so S is ready three cycles after START. That is the cycle of the
    // earliest weight beat (W = 1), and no ready waits for S, so the divider
    // must not take a third cycle. Eight and four steps keep both cycles
    // functions of seven bits, which the logic flattens into a short path.
    localparam [3:0]  GROUPS = `LANE_GROUPS;
    localparam [10:0] ROUND  = `LANE_GROUPS - 1;

    reg  [11:0] quotient;
    reg  [2:0]  remainder;
    reg  [1:0]  cycles_left;
    reg         span_new;
    reg  [7:0]  digits_high;
    reg  [3:0]  digits_low;
    reg  [2:0]  rest_high;
    reg  [2:0]  rest_low;
    reg  [3:0]  trial_high;
    reg  [3:0]  trial_low;
    integer     i;

    always @(*) begin
        rest_high = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            trial_high       = {rest_high, quotient[11-i]};
            digits_high[7-i] = trial_high >= GROUPS;
            rest_high        = digits_high[7-i] ? trial_high[2:0] - GROUPS[2:0] : trial_high[2:0];
        end
    end

    always @(*) begin
        rest_low = remainder;
        for (i = 0; i < 4; i = i + 1) begin
            trial_low       = {rest_low, quotient[3-i]};
            digits_low[3-i] = trial_low >= GROUPS;
            rest_low        = digits_low[3-i] ? trial_low[2:0] - GROUPS[2:0] : trial_low[2:0];
        end
    end

    assign span = quotient[8:0];

    always @(posedge clk) begin
        if (start_ok) begin
            quotient <= {1'b0, k_value[13:3] + ROUND};
        end else if (cycles_left == 2'd2) begin
            quotient  <= {digits_high, quotient[3:0]};
            remainder <= rest_high;
        end else if (cycles_left == 2'd1) begin
            quotient <= {quotient[11:4], digits_low};
        end
    end

    // Count the two division cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            cycles_left <= 2'd0;
            span_new   <= 1'b0;
        end else begin
            span_new <= cycles_left == 2'd1;
            if (start_ok) begin
                cycles_left <= 2'd2;
            end else if (cycles_left != 2'd0) begin
                cycles_left <= cycles_left - 2'd1;
            end
        end
    end

    // Hold events for one AXI edge
    // Each trigger is held for exactly two core cycles, so exactly one AXI
    // edge samples it whatever the phase. The hold finishes its second cycle
    // in reset, because a trigger at the edge at which the reset takes effect
    // (the last result beat, say) has already happened.
    wire [7:0] trigger = {
        bist_ok,
        bist_finish & bist_failed,
        bist_finish,
        take_bist & ~bist_ok,
        take_start & ~busy & ~(k_ok & r_ok),
        take_start & busy,
        layer_done,
        take
    };

    reg [7:0] event_first;
    reg [7:0] event_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_first <= 8'd0;
            event_hold  <= event_first;
        end else begin
            event_first <= trigger;
            event_hold  <= trigger | event_first;
        end
    end

    assign ack_event     = event_hold[0];
    assign status_event  = event_hold[6:1];
    assign bist_go_event = event_hold[7];

    // Configure the partitions once S is known
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_start <= 1'b0;
        end else begin
            cfg_start <= span_new;
        end
    end

    always @(posedge clk) begin
        cfg_words <= words;
        cfg_span  <= span;
    end

endmodule
