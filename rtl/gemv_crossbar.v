// Request and return crossbar

`include "gemv_defs.vh"

module gemv_crossbar (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire [4*`LANE_GROUPS-1:0]  grant,
    input  wire [8*`LANE_GROUPS-1:0]  request_addr,
    input  wire [3:0]                 write,
    input  wire [7:0]                 write_addr,
    output wire [3:0]                 bank_ce,
    output wire [31:0]                bank_addr,

    input  wire [255:0]               bank_rdata,
    input  wire [`LANE_GROUPS-1:0]    high_load,
    input  wire [`LANE_GROUPS-1:0]    beat_high,
    output wire [32*`LANE_GROUPS-1:0] half
);

    localparam G = `LANE_GROUPS;

    genvar b;
    genvar g;
    generate
        // Route the granted address to each bank
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire [G-1:0] chosen;
            wire [7:0]   routed [0:G];

            assign routed[0] = write_addr & {8{write[b]}};

            for (g = 0; g < G; g = g + 1) begin : gen_group
                assign chosen[g]   = grant[4*g+b];
                assign routed[g+1] = routed[g] | (request_addr[8*g +: 8] & {8{chosen[g]}});
            end

            assign bank_ce[b]          = write[b] | (|chosen);
            assign bank_addr[8*b +: 8] = routed[G];
        end

        // Load each group's word from the bank it was granted
        for (g = 0; g < G; g = g + 1) begin : gen_return
            reg  [3:0]  granted;
            reg  [63:0] word;
            reg  [31:0] high;
            wire [63:0] picked = (bank_rdata[63:0]    & {64{granted[0]}})
                               | (bank_rdata[127:64]  & {64{granted[1]}})
                               | (bank_rdata[191:128] & {64{granted[2]}})
                               | (bank_rdata[255:192] & {64{granted[3]}});

            always @(posedge clk) begin
                if (!rst_n) begin
                    granted <= 4'd0;
                end else begin
                    granted <= grant[4*g +: 4];
                end
            end

            // The macro output is valid only in the cycle after the read, so
            // the word is taken then even while the group holds.
            always @(posedge clk) begin
                if (|granted) begin
                    word <= picked;
                end
            end

            // Keep bytes 4 to 7 for the odd beat, because a read issued just
            // before a hold can replace the word while that beat waits in A3.
            always @(posedge clk) begin
                if (high_load[g]) begin
                    high <= word[63:32];
                end
            end

            assign half[32*g +: 32] = beat_high[g] ? high : word[31:0];
        end
    endgenerate

endmodule
