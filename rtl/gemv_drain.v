// Drain tree and result push

`include "gemv_defs.vh"

module gemv_drain (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       clear,

    input  wire [`LANE_GROUPS-1:0]    drain_full,
    input  wire [64*`LANE_GROUPS-1:0] drain,
    output wire                       take,

    input  wire                       psum_credit,
    output reg                        psum_valid,
    output reg  [63:0]                psum_data
);

    localparam       G       = `LANE_GROUPS;
    localparam [2:0] CREDITS = `PSUM_CREDITS;

    reg        psum_full;
    reg [63:0] psum_partial;
    reg [63:0] psum_carry;
    reg [2:0]  credits;

    assign take = (&drain_full) & ~psum_full;

    wire push = psum_full & (credits != 3'd0);

    // Sum the partials of each row
    // The psum register holds each row in carry-save form, and the carry
    // chain is left to the push into the output register.
    genvar r;
    genvar g;
    generate
        for (r = 0; r < 2; r = r + 1) begin : gen_row
            wire [31:0] partial [2:G-1];
            wire [31:0] carry   [2:G-1];

            wire [31:0] first  = drain[32*r +: 32];
            wire [31:0] second = drain[64+32*r +: 32];
            wire [31:0] third  = drain[128+32*r +: 32];

            assign partial[2] = first ^ second ^ third;
            assign carry[2]   = (first & second) | (first & third) | (second & third);

            for (g = 3; g < G; g = g + 1) begin : gen_stage
                wire [31:0] shifted = {carry[g-1][30:0], 1'b0};
                wire [31:0] value   = drain[64*g+32*r +: 32];

                assign partial[g] = partial[g-1] ^ shifted ^ value;
                assign carry[g]   = (partial[g-1] & shifted) | (partial[g-1] & value) | (shifted & value);
            end

            always @(posedge clk) begin
                if (take) begin
                    psum_partial[32*r +: 32] <= partial[G-1];
                    psum_carry[32*r +: 32]   <= {carry[G-1][30:0], 1'b0};
                end
            end

            always @(posedge clk) begin
                if (push) begin
                    psum_data[32*r +: 32] <= psum_partial[32*r +: 32] + psum_carry[32*r +: 32];
                end
            end
        end
    endgenerate

    // Hold the tree result until a credit is free
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            psum_full <= 1'b0;
        end else if (take) begin
            psum_full <= 1'b1;
        end else if (push) begin
            psum_full <= 1'b0;
        end
    end

    // Count the free result buffer entries at the top
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else if (push && !psum_credit) begin
            credits <= credits - 3'd1;
        end else if (psum_credit && !push) begin
            credits <= credits + 3'd1;
        end
    end

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            psum_valid <= 1'b0;
        end else begin
            psum_valid <= push;
        end
    end

endmodule
