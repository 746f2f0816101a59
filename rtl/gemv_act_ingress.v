// Activation ingress

module gemv_act_ingress (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         layer_start,
    input  wire [10:0]  words,
    output wire         load_done,

    input  wire         act_valid,
    output wire         act_ready,
    input  wire [63:0]  act_data,

    output reg          spine_valid,
    output reg  [9:0]   spine_addr,
    output reg  [63:0]  spine_data
);

    // Accept exactly W words
    reg        ready_q;
    reg  [9:0] word_count;
    wire [10:0] count_next = {1'b0, word_count} + 11'd1;
    wire       take        = act_valid & act_ready;
    wire       last_word   = count_next == words;

    assign act_ready = ready_q & rst_n;
    assign load_done = take & last_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q    <= 1'b0;
            word_count <= 10'd0;
        end else if (layer_start) begin
            ready_q    <= 1'b1;
            word_count <= 10'd0;
        end else if (take) begin
            word_count <= count_next[9:0];
            if (last_word) begin
                ready_q <= 1'b0;
            end
        end
    end

    // Port register
    // Data loads every cycle and only the beat flag says it was taken,
    // which keeps act_valid off the enables of 64 flops.
    reg        beat_q;
    reg [9:0]  addr_q;
    reg [63:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_q <= 1'b0;
        end else begin
            beat_q <= take;
        end
    end

    always @(posedge clk) begin
        addr_q <= word_count;
        data_q <= act_data;
    end

    // Spine register, broadcast to all partitions
    always @(posedge clk) begin
        if (!rst_n) begin
            spine_valid <= 1'b0;
        end else begin
            spine_valid <= beat_q;
        end
    end

    always @(posedge clk) begin
        spine_addr <= addr_q;
        spine_data <= data_q;
    end

endmodule
