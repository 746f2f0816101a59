// Musala-GEMV top level

`include "gemv_defs.vh"

module gemv_top (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        aclk,
    input  wire                        aresetn,

    input  wire                        w_valid,
    output wire                        w_ready,
    input  wire [160*`LANE_GROUPS-1:0] w_data,

    input  wire                        act_valid,
    output wire                        act_ready,
    input  wire [63:0]                 act_data,

    output wire                        res_valid,
    input  wire                        res_ready,
    output wire [255:0]                res_data,

    input  wire [11:0]                 s_axi_awaddr,
    input  wire                        s_axi_awvalid,
    output wire                        s_axi_awready,
    input  wire [31:0]                 s_axi_wdata,
    input  wire [3:0]                  s_axi_wstrb,
    input  wire                        s_axi_wvalid,
    output wire                        s_axi_wready,
    output wire [1:0]                  s_axi_bresp,
    output wire                        s_axi_bvalid,
    input  wire                        s_axi_bready,
    input  wire [11:0]                 s_axi_araddr,
    input  wire                        s_axi_arvalid,
    output wire                        s_axi_arready,
    output wire [31:0]                 s_axi_rdata,
    output wire [1:0]                  s_axi_rresp,
    output wire                        s_axi_rvalid,
    input  wire                        s_axi_rready,
    output wire                        irq,

    input  wire                        scan_clk,
    input  wire                        test_mode,
    input  wire                        scan_en,
    input  wire [95:0]                 scan_in,
    output wire [95:0]                 scan_out
);

    // Clock trees
    wire core_clk;
    wire axi_clk;

    gemv_clock_mux u_clk_mux_core (
        .clk_func  (clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    gemv_clock_mux u_clk_mux_axi (
        .clk_func  (aclk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (axi_clk)
    );

    // Resets
    // Test mode holds both resets off, for the partitions as for the top,
    // so that shift and capture never meet a reset.
    wire core_sync_n;
    wire axi_sync_n;

    gemv_reset_sync u_rst_sync_core (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_sync_n)
    );

    gemv_reset_sync u_rst_sync_axi (
        .clk       (axi_clk),
        .rst_in_n  (aresetn),
        .rst_out_n (axi_sync_n)
    );

    wire core_rst_n = core_sync_n | test_mode;
    wire axi_rst_n  = axi_sync_n | test_mode;

    // Crossing signals
    wire [13:0]  k_value;
    wire [16:0]  r_value;
    wire         cmd_start;
    wire         cmd_bist;
    wire         ack_event;
    wire [6:1]   status_event;
    wire         bist_go_event;
    wire         core_busy;
    wire [15:0]  result_fail;
    wire [127:0] result_addr;

    gemv_axi_regs u_axi_regs (
        .clk           (axi_clk),
        .rst_n         (axi_rst_n),
        .core_rst_n    (core_rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .k_value       (k_value),
        .r_value       (r_value),
        .cmd_start     (cmd_start),
        .cmd_bist      (cmd_bist),
        .ack_event     (ack_event),
        .status_event  (status_event),
        .bist_go_event (bist_go_event),
        .core_busy     (core_busy),
        .bist_fail     (result_fail),
        .bist_addr     (result_addr)
    );

    // Sequencer
    wire         result_taken;
    wire         bist_finish;
    wire         bist_failed;
    wire         layer_start;
    wire [10:0]  words;
    wire [8:0]   span;
    wire [12:0]  passes;
    wire         bist_go;
    wire         cfg_start;
    wire [10:0]  cfg_words;
    wire [8:0]   cfg_span;

    gemv_sequencer u_sequencer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .cmd_start     (cmd_start),
        .cmd_bist      (cmd_bist),
        .k_value       (k_value),
        .r_value       (r_value),
        .result_taken  (result_taken),
        .bist_finish   (bist_finish),
        .bist_failed   (bist_failed),
        .layer_start   (layer_start),
        .words         (words),
        .span          (span),
        .passes        (passes),
        .bist_go       (bist_go),
        .busy          (core_busy),
        .ack_event     (ack_event),
        .status_event  (status_event),
        .bist_go_event (bist_go_event),
        .cfg_start     (cfg_start),
        .cfg_words     (cfg_words),
        .cfg_span      (cfg_span)
    );

    // Activation ingress
    wire         load_done;
    wire         act_spine_valid;
    wire [9:0]   act_spine_addr;
    wire [63:0]  act_spine_data;

    gemv_act_ingress u_act_ingress (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .layer_start    (layer_start),
        .words          (words),
        .load_done      (load_done),
        .act_valid      (act_valid),
        .act_ready      (act_ready),
        .act_data       (act_data),
        .spine_valid    (act_spine_valid),
        .spine_addr     (act_spine_addr),
        .spine_data     (act_spine_data)
    );

    // Weight ingress
    localparam PART_BITS = 40 * `LANE_GROUPS;

    wire                   wt_spine_valid;
    wire [4*PART_BITS-1:0] wt_spine_data;
    wire [3:0]             part_wt_credit;

    gemv_wt_ingress u_wt_ingress (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .layer_start    (layer_start),
        .load_done      (load_done),
        .span           (span),
        .passes         (passes),
        .w_valid        (w_valid),
        .w_ready        (w_ready),
        .w_data         (w_data),
        .spine_valid    (wt_spine_valid),
        .spine_data     (wt_spine_data),
        .part_wt_credit (part_wt_credit)
    );

    // Result path
    wire [3:0]   part_psum_valid;
    wire [255:0] part_psum_data;
    wire         psum_credit;

    gemv_result_buffer u_result_buffer (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .part_psum_valid  (part_psum_valid),
        .part_psum_data   (part_psum_data),
        .psum_credit      (psum_credit),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .result_taken     (result_taken)
    );

    // BIST scheduler
    wire         bist_start;
    wire [3:0]   part_bist_done;
    wire [15:0]  part_bist_fail;
    wire [127:0] part_bist_addr;

    gemv_bist_sched u_bist_sched (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .bist_go         (bist_go),
        .bist_finish     (bist_finish),
        .bist_failed     (bist_failed),
        .bist_start      (bist_start),
        .part_bist_done  (part_bist_done),
        .part_bist_fail  (part_bist_fail),
        .part_bist_addr  (part_bist_addr),
        .result_fail     (result_fail),
        .result_addr     (result_addr)
    );

    // Partitions
    gemv_part u_part0 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:0]),
        .scan_out    (scan_out[19:0]),
        .wt_valid    (wt_spine_valid),
        .wt_data     (wt_spine_data[0*PART_BITS +: PART_BITS]),
        .wt_credit   (part_wt_credit[0]),
        .act_valid   (act_spine_valid),
        .act_addr    (act_spine_addr),
        .act_data    (act_spine_data),
        .cfg_start   (cfg_start),
        .cfg_words   (cfg_words),
        .cfg_span    (cfg_span),
        .psum_valid  (part_psum_valid[0]),
        .psum_data   (part_psum_data[63:0]),
        .psum_credit (psum_credit),
        .bist_start  (bist_start),
        .bist_done   (part_bist_done[0]),
        .bist_fail   (part_bist_fail[3:0]),
        .bist_addr   (part_bist_addr[31:0])
    );

    gemv_part u_part1 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[39:20]),
        .scan_out    (scan_out[39:20]),
        .wt_valid    (wt_spine_valid),
        .wt_data     (wt_spine_data[1*PART_BITS +: PART_BITS]),
        .wt_credit   (part_wt_credit[1]),
        .act_valid   (act_spine_valid),
        .act_addr    (act_spine_addr),
        .act_data    (act_spine_data),
        .cfg_start   (cfg_start),
        .cfg_words   (cfg_words),
        .cfg_span    (cfg_span),
        .psum_valid  (part_psum_valid[1]),
        .psum_data   (part_psum_data[127:64]),
        .psum_credit (psum_credit),
        .bist_start  (bist_start),
        .bist_done   (part_bist_done[1]),
        .bist_fail   (part_bist_fail[7:4]),
        .bist_addr   (part_bist_addr[63:32])
    );

    gemv_part u_part2 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[59:40]),
        .scan_out    (scan_out[59:40]),
        .wt_valid    (wt_spine_valid),
        .wt_data     (wt_spine_data[2*PART_BITS +: PART_BITS]),
        .wt_credit   (part_wt_credit[2]),
        .act_valid   (act_spine_valid),
        .act_addr    (act_spine_addr),
        .act_data    (act_spine_data),
        .cfg_start   (cfg_start),
        .cfg_words   (cfg_words),
        .cfg_span    (cfg_span),
        .psum_valid  (part_psum_valid[2]),
        .psum_data   (part_psum_data[191:128]),
        .psum_credit (psum_credit),
        .bist_start  (bist_start),
        .bist_done   (part_bist_done[2]),
        .bist_fail   (part_bist_fail[11:8]),
        .bist_addr   (part_bist_addr[95:64])
    );

    gemv_part u_part3 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[79:60]),
        .scan_out    (scan_out[79:60]),
        .wt_valid    (wt_spine_valid),
        .wt_data     (wt_spine_data[3*PART_BITS +: PART_BITS]),
        .wt_credit   (part_wt_credit[3]),
        .act_valid   (act_spine_valid),
        .act_addr    (act_spine_addr),
        .act_data    (act_spine_data),
        .cfg_start   (cfg_start),
        .cfg_words   (cfg_words),
        .cfg_span    (cfg_span),
        .psum_valid  (part_psum_valid[3]),
        .psum_data   (part_psum_data[255:192]),
        .psum_credit (psum_credit),
        .bist_start  (bist_start),
        .bist_done   (part_bist_done[3]),
        .bist_fail   (part_bist_fail[15:12]),
        .bist_addr   (part_bist_addr[127:96])
    );

    // Top chains
    // The top's own chains are stitched by the flow, so their outputs are
    // tied low here and scan_in[95:80] is left for the flow to connect.
    assign scan_out[95:80] = {`TOP_CHAINS{1'b0}};

endmodule
