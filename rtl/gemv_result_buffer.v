// Result buffers and output stage

`include "gemv_defs.vh"

module gemv_result_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   part_psum_valid,
    input  wire [255:0] part_psum_data,
    output reg          psum_credit,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire         result_taken
);

    // Output stage state
    reg         head_valid;
    reg [255:0] head_data;
    reg         spare_valid;
    reg [255:0] spare_data;

    // Partition boundary registers
    reg [3:0]   psum_valid_q;
    reg [255:0] psum_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            psum_valid_q <= 4'd0;
        end else begin
            psum_valid_q <= part_psum_valid;
        end
    end

    always @(posedge clk) begin
        psum_data_q <= part_psum_data;
    end

    // Pop all four buffers together
    wire [3:0]   filled;
    wire [255:0] assembled;
    wire         pop = (&filled) & ~spare_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            psum_credit <= 1'b0;
        end else begin
            psum_credit <= pop;
        end
    end

    // One buffer per partition
    // No full check is made: the partition pushes only against one of the
    // PSUM_CREDITS credits, and a credit goes back only after a pop.
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_buffer
            reg [63:0] entry [0:`PSUM_CREDITS-1];
            reg [2:0]  write_ptr;
            reg [2:0]  read_ptr;

            assign filled[p]             = write_ptr != read_ptr;
            assign assembled[64*p +: 64] = entry[read_ptr[1:0]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_ptr <= 3'd0;
                    read_ptr  <= 3'd0;
                end else begin
                    if (psum_valid_q[p]) begin
                        write_ptr <= write_ptr + 3'd1;
                    end
                    if (pop) begin
                        read_ptr <= read_ptr + 3'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (psum_valid_q[p]) begin
                    entry[write_ptr[1:0]] <= psum_data_q[64*p +: 64];
                end
            end
        end
    endgenerate

    // Output stage, head and one spare
    // The spare takes a beat when res_ready is low, so res_ready only
    // steers this stage and never reaches the pop or the credits.
    wire head_free = ~head_valid | result_taken;

    assign res_valid    = head_valid & rst_n;
    assign res_data     = head_data;
    assign result_taken = res_valid & res_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_free) begin
            head_valid  <= spare_valid | pop;
            spare_valid <= 1'b0;
        end else if (pop) begin
            spare_valid <= 1'b1;
        end
    end

    // Load the spare whenever it is empty, which keeps res_ready off its
    // 256 enables. spare_valid alone says whether it holds a beat.
    always @(posedge clk) begin
        if (head_free) begin
            head_data <= spare_valid ? spare_data : assembled;
        end
        if (!spare_valid) begin
            spare_data <= assembled;
        end
    end

endmodule
