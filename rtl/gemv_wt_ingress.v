// Weight ingress and credits

`include "gemv_defs.vh"

module gemv_wt_ingress (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire                        layer_start,
    input  wire                        load_done,
    input  wire [8:0]                  span,
    input  wire [12:0]                 passes,

    input  wire                        w_valid,
    output wire                        w_ready,
    input  wire [160*`LANE_GROUPS-1:0] w_data,

    output reg                         spine_valid,
    output reg  [160*`LANE_GROUPS-1:0] spine_data,
    input  wire [3:0]                  part_wt_credit
);

    wire take = w_valid & w_ready;

    // Count beats of the layer
    reg         open_q;
    reg  [9:0]  beat;
    reg  [12:0] pass;
    wire [9:0]  beat_next  = beat + 10'd1;
    wire [12:0] pass_next  = pass + 13'd1;
    wire        pass_last  = beat_next == {span, 1'b0};
    wire        layer_last = pass_last & (pass_next == passes);

    always @(posedge clk) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            beat   <= 10'd0;
            pass   <= 13'd0;
        end else begin
            if (load_done) begin
                open_q <= 1'b1;
            end else if (take && layer_last) begin
                open_q <= 1'b0;
            end

            if (layer_start) begin
                beat <= 10'd0;
                pass <= 13'd0;
            end else if (take) begin
                if (pass_last) begin
                    beat <= 10'd0;
                    pass <= pass_next;
                end else begin
                    beat <= beat_next;
                end
            end
        end
    end

    // Credit counters, one per partition
    reg  [3:0] credit_return;
    wire [3:0] room_after_take;
    wire [3:0] room_after_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 4'd0;
        end else begin
            credit_return <= part_wt_credit;
        end
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_credit
            reg  [4:0] credit;
            wire [4:0] count_take = credit_return[p] ? credit : credit - 5'd1;
            wire [4:0] count_idle = credit_return[p] ? credit + 5'd1 : credit;

            assign room_after_take[p] = count_take != 5'd0;
            assign room_after_idle[p] = count_idle != 5'd0;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit <= `WT_FIFO_DEPTH;
                end else begin
                    credit <= take ? count_take : count_idle;
                end
            end
        end
    endgenerate

    // Ready for the next cycle
    // Both outcomes are prepared from registers and w_valid only picks one,
    // because w_valid arrives late in the cycle.
    reg  ready_q;
    wire ready_after_take = open_q & ~layer_last & (&room_after_take);
    wire ready_after_idle = (open_q | load_done) & (&room_after_idle);

    assign w_ready = ready_q & rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= take ? ready_after_take : ready_after_idle;
        end
    end

    // Port register
    // Data loads every cycle and the beat flag qualifies it, so w_valid
    // does not have to reach 480 load enables within its input budget.
    reg                        beat_q;
    reg [160*`LANE_GROUPS-1:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_q <= 1'b0;
        end else begin
            beat_q <= take;
        end
    end

    always @(posedge clk) begin
        data_q <= w_data;
    end

    // Spine registers
    always @(posedge clk) begin
        if (!rst_n) begin
            spine_valid <= 1'b0;
        end else begin
            spine_valid <= beat_q;
        end
    end

    always @(posedge clk) begin
        spine_data <= data_q;
    end

endmodule
