// Group address generator and stage control

`include "gemv_defs.vh"

module gemv_group_ctrl #(
    parameter GROUP = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [10:0] words,
    input  wire [8:0]  span,

    input  wire        not_empty,
    input  wire [39:0] head,
    output wire        pop,

    output wire [3:0]  request,
    output reg  [7:0]  request_addr,
    input  wire        grant,

    output wire        high_load,
    output reg         beat_high,
    output reg         beat_real,
    output reg  [39:0] beat_block,

    output wire        operand_load,
    output wire        product_load,
    output wire        sum_load,
    output reg         sum_first,
    output wire        drain_load,
    output reg         drain_full,
    input  wire        take,

    input  wire        credit,
    output wire        credit_ready
);

    localparam [10:0] INDEX = GROUP;
    localparam        BITS  = `WT_FIFO_BITS;

    // Pass geometry
    wire [10:0] base      = INDEX * {2'b00, span};
    wire        base_real = base < words;
    wire [8:0]  last_pair = span - 9'd1;

    // Next beat to pop
    reg        beat_odd;
    reg        beat_first;
    reg [9:0]  word;
    reg [8:0]  pairs_left;
    reg        word_real;

    wire        beat_last = beat_odd & (pairs_left == 9'd0);
    wire [10:0] word_next = {1'b0, word} + 11'd1;
    wire        next_real = word_real & (word_next != words);
    wire [3:0]  word_bank = 4'b0001 << word[1:0];

    // Stage state
    reg        a1_valid;
    reg [3:0]  a1_bank;
    reg        a1_real;
    reg        a1_odd;
    reg        a1_first;
    reg        a1_last;
    reg [39:0] a1_block;

    reg        a2_valid;
    reg        a2_real;
    reg        a2_odd;
    reg        a2_first;
    reg        a2_last;
    reg [39:0] a2_block;

    reg        a3_valid;
    reg        a3_first;
    reg        a3_last;

    reg        m0_valid;
    reg        m0_first;
    reg        m0_last;

    reg        m1_valid;
    reg        m1_last;

    reg        d_valid;
    reg        d_last;

    // Hold the group while its pass total waits for the drain register
    wire hold = d_valid & d_last & drain_full;

    // A lost request keeps A1 and stops the pops
    wire a1_moves   = ~(|a1_bank) | grant;
    wire a1_advance = a1_moves & ~hold;

    assign pop     = a1_advance & not_empty;
    assign request = a1_bank & {4{~hold}};

    // Count beats and words
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_odd   <= 1'b0;
            beat_first <= 1'b1;
            word       <= 10'd0;
            pairs_left <= 9'd0;
            word_real  <= 1'b0;
        end else if (clear) begin
            beat_odd   <= 1'b0;
            beat_first <= 1'b1;
            word       <= base[9:0];
            pairs_left <= last_pair;
            word_real  <= base_real;
        end else if (pop) begin
            beat_odd   <= ~beat_odd;
            beat_first <= beat_last;
            if (beat_last) begin
                word       <= base[9:0];
                pairs_left <= last_pair;
                word_real  <= base_real;
            end else if (beat_odd) begin
                word       <= word_next[9:0];
                pairs_left <= pairs_left - 9'd1;
                word_real  <= next_real;
            end
        end
    end

    // A0 registers the request
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            a1_valid <= 1'b0;
            a1_bank  <= 4'd0;
        end else if (a1_advance) begin
            a1_valid <= not_empty;
            a1_bank  <= word_bank & {4{not_empty & ~beat_odd & word_real}};
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            request_addr <= word[9:2];
            a1_real      <= word_real;
            a1_odd       <= beat_odd;
            a1_first     <= beat_first;
            a1_last      <= beat_last;
            a1_block     <= head;
        end
    end

    // Advance the stage flags unless the group holds
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            a2_valid <= 1'b0;
            a3_valid <= 1'b0;
            m0_valid <= 1'b0;
            m1_valid <= 1'b0;
            d_valid  <= 1'b0;
        end else if (!hold) begin
            a2_valid <= a1_valid & a1_moves;
            a3_valid <= a2_valid;
            m0_valid <= a3_valid;
            m1_valid <= m0_valid;
            d_valid  <= m1_valid;
        end
    end

    // Copy A1 even when its request lost, so that the grant only reaches
    // a2_valid and not the enables of the whole stage.
    always @(posedge clk) begin
        if (!hold && a1_valid) begin
            a2_real  <= a1_real;
            a2_odd   <= a1_odd;
            a2_first <= a1_first;
            a2_last  <= a1_last;
            a2_block <= a1_block;
        end
    end

    always @(posedge clk) begin
        if (!hold && a2_valid) begin
            beat_real  <= a2_real;
            beat_high  <= a2_odd;
            a3_first   <= a2_first;
            a3_last    <= a2_last;
            beat_block <= a2_block;
        end
    end

    // Flags for the multiply and sum stages
    always @(posedge clk) begin
        if (operand_load) begin
            m0_first <= a3_first;
            m0_last  <= a3_last;
        end
        if (product_load) begin
            sum_first <= m0_first;
            m1_last   <= m0_last;
        end
        if (sum_load) begin
            d_last <= m1_last;
        end
    end

    assign high_load    = ~hold & a3_valid & ~beat_high & beat_real;
    assign operand_load = ~hold & a3_valid;
    assign product_load = ~hold & m0_valid;
    assign sum_load     = ~hold & m1_valid;
    assign drain_load   = d_valid & d_last & ~drain_full;

    // Drain register state
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            drain_full <= 1'b0;
        end else if (drain_load) begin
            drain_full <= 1'b1;
        end else if (take) begin
            drain_full <= 1'b0;
        end
    end

    // Count entries popped here but not yet by every group
    reg [BITS:0] ahead;

    assign credit_ready = (ahead != {(BITS+1){1'b0}}) | pop;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            ahead <= {(BITS+1){1'b0}};
        end else if (pop && !credit) begin
            ahead <= ahead + 1'b1;
        end else if (credit && !pop) begin
            ahead <= ahead - 1'b1;
        end
    end

endmodule
