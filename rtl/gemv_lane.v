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
    // The three operands are reduced by one carry-save row first, so that
    // only one 32-bit carry chain remains in the stage.
    reg  [31:0] sum;
    wire [31:0] start  = sum_first ? 32'd0 : sum;
    wire [31:0] term0  = {{16{product0[15]}}, product0};
    wire [31:0] term1  = {{16{product1[15]}}, product1};
    wire [31:0] partial = start ^ term0 ^ term1;
    wire [30:0] carry  = (start[30:0] & term0[30:0]) | (start[30:0] & term1[30:0]) | (term0[30:0] & term1[30:0]);

    always @(posedge clk) begin
        if (sum_load) begin
            sum <= partial + {carry, 1'b0};
        end
    end

    // D keeps the pass total
    always @(posedge clk) begin
        if (drain_load) begin
            drain <= sum;
        end
    end

endmodule
