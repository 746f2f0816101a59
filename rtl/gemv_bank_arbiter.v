// Bank arbiter

`include "gemv_defs.vh"

module gemv_bank_arbiter (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire [4*`LANE_GROUPS-1:0] request,
    input  wire [3:0]                write,
    output wire [4*`LANE_GROUPS-1:0] grant,
    output wire [`LANE_GROUPS-1:0]   group_grant
);

    localparam G = `LANE_GROUPS;

    genvar b;
    genvar g;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire [G-1:0] asking;
            wire [G-1:0] winner;

            // The group after the last winner goes first
            reg  [G-1:0] first;

            for (g = 0; g < G; g = g + 1) begin : gen_group
                assign asking[g] = request[4*g+b];

                // Block g when a group that comes before it is asking
                wire [G-1:0] earlier;
                genvar k;
                for (k = 1; k < G; k = k + 1) begin : gen_earlier
                    wire [G-1:0] turn;
                    genvar m;
                    for (m = 0; m < G; m = m + 1) begin : gen_turn
                        if (m <= G - 1 - k) begin : gen_in
                            assign turn[m] = first[(g + 2*G - k - m) % G];
                        end else begin : gen_out
                            assign turn[m] = 1'b0;
                        end
                    end
                    assign earlier[k] = asking[(g + G - k) % G] & (|turn);
                end
                assign earlier[0] = 1'b0;

                // The activation write takes the bank first
                assign winner[g]     = asking[g] & ~(|earlier) & ~write[b];
                assign grant[4*g+b]  = winner[g];
            end

            // Rotate the priority past the winner
            always @(posedge clk) begin
                if (!rst_n) begin
                    first <= {{(G-1){1'b0}}, 1'b1};
                end else if (|winner) begin
                    first <= {winner[G-2:0], winner[G-1]};
                end
            end
        end

        for (g = 0; g < G; g = g + 1) begin : gen_any
            assign group_grant[g] = |grant[4*g +: 4];
        end
    endgenerate

endmodule
