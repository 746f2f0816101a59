// March C- controller

module gemv_bist_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,

    output reg        active,
    output reg        ce,
    output reg        we,
    output reg  [7:0] addr,
    output reg        wbit,
    output reg        check,
    output reg        ebit,
    output reg        clear,
    output reg        done
);

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    localparam LAST_ELEMENT = 3'd5;

    reg       running;
    reg [2:0] element;
    reg [7:0] address;
    reg       phase;
    reg [1:0] tail;

    wire descending   = (element == 3'd3) || (element == 3'd4);
    wire single_op    = (element == 3'd0) || (element == LAST_ELEMENT);
    wire element_end  = single_op || phase;
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire pass_end     = (element == LAST_ELEMENT) && last_address;

    // Decode the operation of this step
    wire op_write = (element == 3'd0) || phase;
    wire op_bit   = (element == 3'd0) ? 1'b0 :
                    phase ? element[0] : ~element[0];

    // Step through the pass
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (start && !running) begin
            running <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (running) begin
            if (!element_end) begin
                phase <= 1'b1;
            end else if (!last_address) begin
                phase   <= 1'b0;
                address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (pass_end) begin
                running <= 1'b0;
            end else begin
                phase   <= 1'b0;
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
        end
    end

    // Register the operation for the collars
    always @(posedge clk) begin
        if (!rst_n) begin
            ce    <= 1'b0;
            we    <= 1'b0;
            check <= 1'b0;
        end else begin
            ce    <= running;
            we    <= running & op_write;
            check <= running & ~op_write;
        end
    end

    always @(posedge clk) begin
        addr <= address;
        wbit <= op_bit;
        ebit <= op_bit;
    end

    // Hold the select until the last compare
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            clear  <= 1'b0;
            tail   <= 2'd0;
            done   <= 1'b0;
        end else begin
            clear <= start & ~running;
            tail  <= {tail[0], running};
            if (start && !running) begin
                active <= 1'b1;
                done   <= 1'b0;
            end else if (tail == 2'b10 && !running) begin
                active <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

endmodule
