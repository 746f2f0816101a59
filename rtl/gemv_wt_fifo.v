// Weight FIFO of one group

`include "gemv_defs.vh"

module gemv_wt_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    input  wire        push,
    input  wire [39:0] push_data,

    input  wire        pop,
    output wire        not_empty,
    output wire [39:0] head
);

    localparam BITS = `WT_FIFO_BITS;

    reg [39:0]   entry [0:`WT_FIFO_DEPTH-1];
    reg [BITS:0] write_ptr;
    reg [BITS:0] read_ptr;

    assign not_empty = write_ptr != read_ptr;
    assign head      = entry[read_ptr[BITS-1:0]];

    // Move the pointers
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_ptr <= {(BITS+1){1'b0}};
            read_ptr  <= {(BITS+1){1'b0}};
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
        end
    end

    // Store the beat
    always @(posedge clk) begin
        if (push) begin
            entry[write_ptr[BITS-1:0]] <= push_data;
        end
    end

endmodule
