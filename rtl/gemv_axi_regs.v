// AXI4-Lite registers

`include "gemv_defs.vh"

module gemv_axi_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         irq,

    output wire [13:0]  k_value,
    output wire [16:0]  r_value,
    output wire         cmd_start,
    output wire         cmd_bist,
    input  wire         ack_event,
    input  wire [6:1]   status_event,
    input  wire         bist_go_event,
    input  wire         core_busy,
    input  wire [15:0]  bist_fail,
    input  wire [127:0] bist_addr
);

    // Sample core levels
    // These two follow the core even through an AXI reset, so that neither
    // BUSY nor CORE_RESET shows a stale value when the reset ends.
    reg core_alive;
    reg busy_seen;

    always @(posedge clk) begin
        core_alive <= core_rst_n;
        busy_seen  <= core_busy;
    end

    // Handshakes
    reg awready_q;
    reg wready_q;
    reg arready_q;
    reg bvalid_q;
    reg rvalid_q;
    reg irq_q;

    wire port_open = rst_n & core_alive;

    assign s_axi_awready = awready_q & port_open;
    assign s_axi_wready  = wready_q & port_open;
    assign s_axi_arready = arready_q & port_open;
    assign s_axi_bvalid  = bvalid_q & rst_n;
    assign s_axi_rvalid  = rvalid_q & rst_n;
    assign irq           = irq_q & rst_n;

    wire aw_take = s_axi_awvalid & s_axi_awready;
    wire w_take  = s_axi_wvalid & s_axi_wready;
    wire b_done  = s_axi_bvalid & s_axi_bready;
    wire ar_take = s_axi_arvalid & s_axi_arready;
    wire r_done  = s_axi_rvalid & s_axi_rready;

    // Capture write address and data
    reg        aw_full;
    reg [11:0] aw_addr;
    reg        w_full;
    reg [16:0] w_data;
    reg [2:0]  w_strb;

    always @(posedge clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr;
        end
        if (w_take) begin
            w_data <= s_axi_wdata[16:0];
            w_strb <= s_axi_wstrb[2:0];
        end
    end

    // Decode write
    wire write_now    = aw_full & w_full;
    wire sel_ctrl     = aw_addr == 12'h000;
    wire sel_status   = aw_addr == 12'h004;
    wire sel_irq_en   = aw_addr == 12'h008;
    wire sel_k        = aw_addr == 12'h00C;
    wire sel_r        = aw_addr == 12'h010;
    wire write_mapped = sel_ctrl | sel_status | sel_irq_en | sel_k | sel_r;
    wire ctrl_start   = sel_ctrl & w_strb[0] & w_data[0];
    wire ctrl_bist    = sel_ctrl & w_strb[0] & w_data[1];
    wire ctrl_command = ctrl_start | ctrl_bist;

    // Write channel sequence
    reg wait_ack;
    reg bresp_error;
    reg cmd_start_q;
    reg cmd_bist_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_full     <= 1'b0;
            w_full      <= 1'b0;
            awready_q   <= 1'b1;
            wready_q    <= 1'b1;
            wait_ack    <= 1'b0;
            bvalid_q    <= 1'b0;
            bresp_error <= 1'b0;
            cmd_start_q <= 1'b0;
            cmd_bist_q  <= 1'b0;
        end else begin
            cmd_start_q <= 1'b0;
            cmd_bist_q  <= 1'b0;

            if (aw_take) begin
                aw_full   <= 1'b1;
                awready_q <= 1'b0;
            end
            if (w_take) begin
                w_full   <= 1'b1;
                wready_q <= 1'b0;
            end

            if (write_now) begin
                aw_full <= 1'b0;
                w_full  <= 1'b0;
                if (ctrl_command && core_alive) begin
                    cmd_start_q <= ctrl_start;
                    cmd_bist_q  <= ctrl_bist;
                    wait_ack    <= 1'b1;
                end else begin
                    bvalid_q    <= 1'b1;
                    bresp_error <= !write_mapped || ctrl_command;
                end
            end

            // Answer SLVERR if the core reset cuts off a command
            if (wait_ack) begin
                if (!core_alive) begin
                    wait_ack    <= 1'b0;
                    bvalid_q    <= 1'b1;
                    bresp_error <= 1'b1;
                end else if (ack_event) begin
                    wait_ack    <= 1'b0;
                    bvalid_q    <= 1'b1;
                    bresp_error <= 1'b0;
                end
            end

            if (b_done) begin
                bvalid_q  <= 1'b0;
                awready_q <= 1'b1;
                wready_q  <= 1'b1;
            end
        end
    end

    assign s_axi_bresp = {bresp_error, 1'b0};
    assign cmd_start   = cmd_start_q;
    assign cmd_bist    = cmd_bist_q;

    // Writable registers
    reg [13:0] k_q;
    reg [16:0] r_q;
    reg [7:1]  irq_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            k_q        <= 14'd0;
            r_q        <= 17'd0;
            irq_enable <= 7'd0;
        end else if (write_now) begin
            if (sel_k && w_strb[0]) k_q[7:0] <= w_data[7:0];
            if (sel_k && w_strb[1]) k_q[13:8] <= w_data[13:8];
            if (sel_r && w_strb[0]) r_q[7:0] <= w_data[7:0];
            if (sel_r && w_strb[1]) r_q[15:8] <= w_data[15:8];
            if (sel_r && w_strb[2]) r_q[16] <= w_data[16];
            if (sel_irq_en && w_strb[0]) irq_enable <= w_data[7:1];
        end
    end

    assign k_value = k_q;
    assign r_value = r_q;

    // Sticky status bits
    reg  [7:1] status;
    wire [7:1] status_set   = {!core_alive, status_event};
    wire [7:1] status_clear = (write_now && sel_status && w_strb[0]) ? w_data[7:1] : 7'd0;
    wire [7:1] fail_clear   = {1'b0, bist_go_event, 5'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 7'd0;
            irq_q  <= 1'b0;
        end else begin
            status <= (status & ~status_clear & ~fail_clear) | status_set;
            irq_q  <= |(status & irq_enable);
        end
    end

    // Read channel
    reg        ar_full;
    reg [11:0] ar_addr;
    reg [31:0] rdata_q;
    reg        rresp_error;

    always @(posedge clk) begin
        if (ar_take) begin
            ar_addr <= s_axi_araddr;
        end
    end

    // Select read data
    wire        sel_result  = (ar_addr[11:6] == 6'd1) && (ar_addr[1:0] == 2'd0);
    wire [3:0]  result_slot = ar_addr[5:2];
    wire [31:0] config_word = {16'd0, 8'd`WT_FIFO_DEPTH, 4'd0, 4'd`LANE_GROUPS};
    reg  [31:0] read_value;
    reg         read_mapped;

    always @(*) begin
        read_value  = 32'd0;
        read_mapped = 1'b1;
        case (ar_addr)
            12'h000: read_value = 32'd0;
            12'h004: read_value = {24'd0, status, busy_seen};
            12'h008: read_value = {24'd0, irq_enable, 1'b0};
            12'h00C: read_value = {18'd0, k_q};
            12'h010: read_value = {15'd0, r_q};
            12'h014: read_value = config_word;
            default: begin
                if (sel_result) begin
                    read_value = {bist_fail[result_slot], 23'd0, bist_addr[8*result_slot +: 8]};
                end else begin
                    read_mapped = 1'b0;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ar_full     <= 1'b0;
            arready_q   <= 1'b1;
            rvalid_q    <= 1'b0;
            rresp_error <= 1'b0;
        end else begin
            if (ar_take) begin
                ar_full   <= 1'b1;
                arready_q <= 1'b0;
            end
            if (ar_full) begin
                ar_full     <= 1'b0;
                rvalid_q    <= 1'b1;
                rresp_error <= !read_mapped;
            end
            if (r_done) begin
                rvalid_q  <= 1'b0;
                arready_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ar_full) begin
            rdata_q <= read_value;
        end
    end

    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = {rresp_error, 1'b0};

endmodule
