// Lane multiply and accumulate

module gemv_lane (
    input  wire        clk,

    input  wire [31:0] half,
    input  wire [19:0] block,
    input  wire        beat_real,

    input  wire        operand_load,
    input  wire        product_load,
    input  wire        sum_load,
    input  wire        sum_first,
    input  wire        drain_load,
    output reg  [31:0] drain
);

    // Block fields
    wire [7:0] value0    = block[7:0];
    wire [7:0] value1    = block[15:8];
    wire [1:0] position0 = block[17:16];
    wire [1:0] position1 = block[19:18];

    // A3 gathers the two named bytes
    // Padding beats load zero activations, so their products add nothing.
    wire [7:0] byte0 = half[8*position0 +: 8] & {8{beat_real}};
    wire [7:0] byte1 = half[8*position1 +: 8] & {8{beat_real}};

    reg [7:0] weight0;
    reg [7:0] weight1;
    reg [7:0] act0;
    reg [7:0] act1;

    always @(posedge clk) begin
        if (operand_load) begin
            weight0 <= value0;
            weight1 <= value1;
            act0    <= byte0;
            act1    <= byte1;
        end
    end

    // M0 multiplies
    reg [15:0] product0;
    reg [15:0] product1;

    always @(posedge clk) begin
        if (product_load) begin
            product0 <= $signed(weight0) * $signed(act0);
            product1 <= $signed(weight1) * $signed(act1);
        end
    end

    // M1 adds both products to the accumulator
    // The sum is kept as a low half, a high half and the carry pending
    // between them, so that the stage holds two 16-bit adds instead of one
    // 32-bit add. The pending carry is folded in by D.
    reg  [15:0] low;
    reg  [15:0] high;
    reg  [1:0]  pending;

    wire [15:0] low_start     = sum_first ? 16'd0 : low;
    wire [15:0] high_start    = sum_first ? 16'd0 : high;
    wire [1:0]  pending_start = sum_first ? 2'd0 : pending;

    wire [15:0] low_partial = low_start ^ product0 ^ product1;
    wire [15:0] low_carry   = (low_start & product0) | (low_start & product1) | (product0 & product1);
    wire [17:0] low_sum     = {2'b00, low_partial} + {1'b0, low_carry, 1'b0};

    // Each negative product takes one from the high half
    wire [2:0]  high_step = {1'b0, pending_start} - {2'b00, product0[15]} - {2'b00, product1[15]};
    wire [15:0] high_sum  = high_start + {{13{high_step[2]}}, high_step};

    always @(posedge clk) begin
        if (sum_load) begin
            low     <= low_sum[15:0];
            pending <= low_sum[17:16];
            high    <= high_sum;
        end
    end

    // D keeps the pass total
    always @(posedge clk) begin
        if (drain_load) begin
            drain <= {high + {14'd0, pending}, low};
        end
    end

endmodule
