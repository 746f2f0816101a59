// Musala-GEMV partition

`include "gemv_defs.vh"

module gemv_part (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       test_mode,
    input  wire                       scan_en,
    input  wire [`PART_CHAINS-1:0]    scan_in,
    output wire [`PART_CHAINS-1:0]    scan_out,

    input  wire                       wt_valid,
    input  wire [40*`LANE_GROUPS-1:0] wt_data,
    output reg                        wt_credit,

    input  wire                       act_valid,
    input  wire [9:0]                 act_addr,
    input  wire [63:0]                act_data,

    input  wire                       cfg_start,
    input  wire [10:0]                cfg_words,
    input  wire [8:0]                 cfg_span,

    output wire                       psum_valid,
    output wire [63:0]                psum_data,
    input  wire                       psum_credit,

    input  wire                       bist_start,
    output reg                        bist_done,
    output reg  [3:0]                 bist_fail,
    output reg  [31:0]                bist_addr
);

    localparam G = `LANE_GROUPS;

    // Input registers
    reg                wt_valid_q;
    reg [40*G-1:0]     wt_data_q;
    reg                act_valid_q;
    reg [9:0]          act_addr_q;
    reg [63:0]         act_data_q;
    reg                cfg_start_q;
    reg [10:0]         cfg_words_q;
    reg [8:0]          cfg_span_q;
    reg                psum_credit_q;
    reg                bist_start_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            wt_valid_q    <= 1'b0;
            act_valid_q   <= 1'b0;
            cfg_start_q   <= 1'b0;
            cfg_words_q   <= 11'd0;
            cfg_span_q    <= 9'd0;
            psum_credit_q <= 1'b0;
            bist_start_q  <= 1'b0;
        end else begin
            wt_valid_q    <= wt_valid;
            act_valid_q   <= act_valid;
            cfg_start_q   <= cfg_start;
            cfg_words_q   <= cfg_words;
            cfg_span_q    <= cfg_span;
            psum_credit_q <= psum_credit;
            bist_start_q  <= bist_start;
        end
    end

    always @(posedge clk) begin
        if (wt_valid) begin
            wt_data_q <= wt_data;
        end
        if (act_valid) begin
            act_addr_q <= act_addr;
            act_data_q <= act_data;
        end
    end

    // Group signals
    wire [4*G-1:0]  request;
    wire [8*G-1:0]  request_addr;
    wire [4*G-1:0]  grant;
    wire [G-1:0]    group_grant;
    wire [G-1:0]    high_load;
    wire [G-1:0]    beat_high;
    wire [32*G-1:0] half;
    wire [G-1:0]    drain_full;
    wire [64*G-1:0] drain;
    wire [G-1:0]    credit_ready;
    wire            take;
    wire            credit = &credit_ready;

    genvar g;
    generate
        for (g = 0; g < G; g = g + 1) begin : gen_group
            wire        not_empty;
            wire [39:0] head;
            wire        pop;
            wire        beat_real;
            wire [39:0] beat_block;
            wire        operand_load;
            wire        product_load;
            wire        sum_load;
            wire        sum_first;
            wire        drain_load;

            gemv_wt_fifo u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (cfg_start_q),
                .push      (wt_valid_q),
                .push_data (wt_data_q[40*g +: 40]),
                .pop       (pop),
                .not_empty (not_empty),
                .head      (head)
            );

            gemv_group_ctrl #(
                .GROUP (g)
            ) u_ctrl (
                .clk          (clk),
                .rst_n        (rst_n),
                .clear        (cfg_start_q),
                .words        (cfg_words_q),
                .span         (cfg_span_q),
                .not_empty    (not_empty),
                .head         (head),
                .pop          (pop),
                .request      (request[4*g +: 4]),
                .request_addr (request_addr[8*g +: 8]),
                .grant        (group_grant[g]),
                .high_load    (high_load[g]),
                .beat_high    (beat_high[g]),
                .beat_real    (beat_real),
                .beat_block   (beat_block),
                .operand_load (operand_load),
                .product_load (product_load),
                .sum_load     (sum_load),
                .sum_first    (sum_first),
                .drain_load   (drain_load),
                .drain_full   (drain_full[g]),
                .take         (take),
                .credit       (credit),
                .credit_ready (credit_ready[g])
            );

            gemv_lane u_lane0 (
                .clk          (clk),
                .half         (half[32*g +: 32]),
                .block        (beat_block[19:0]),
                .beat_real    (beat_real),
                .operand_load (operand_load),
                .product_load (product_load),
                .sum_load     (sum_load),
                .sum_first    (sum_first),
                .drain_load   (drain_load),
                .drain        (drain[64*g +: 32])
            );

            gemv_lane u_lane1 (
                .clk          (clk),
                .half         (half[32*g +: 32]),
                .block        (beat_block[39:20]),
                .beat_real    (beat_real),
                .operand_load (operand_load),
                .product_load (product_load),
                .sum_load     (sum_load),
                .sum_first    (sum_first),
                .drain_load   (drain_load),
                .drain        (drain[64*g+32 +: 32])
            );
        end
    endgenerate

    // Return a weight credit when the slowest group pops
    always @(posedge clk) begin
        if (!rst_n) begin
            wt_credit <= 1'b0;
        end else begin
            wt_credit <= credit;
        end
    end

    // Bank arbitration and crossbar
    wire [3:0]   write = {4{act_valid_q}} & (4'b0001 << act_addr_q[1:0]);
    wire [3:0]   func_ce;
    wire [31:0]  func_addr;
    wire [255:0] bank_rdata;

    gemv_bank_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (request),
        .write       (write),
        .grant       (grant),
        .group_grant (group_grant)
    );

    gemv_crossbar u_crossbar (
        .clk          (clk),
        .rst_n        (rst_n),
        .grant        (grant),
        .request_addr (request_addr),
        .write        (write),
        .write_addr   (act_addr_q[9:2]),
        .bank_ce      (func_ce),
        .bank_addr    (func_addr),
        .bank_rdata   (bank_rdata),
        .high_load    (high_load),
        .beat_high    (beat_high),
        .half         (half)
    );

    // Drain tree and result push
    gemv_drain u_drain (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (cfg_start_q),
        .drain_full  (drain_full),
        .drain       (drain),
        .take        (take),
        .psum_credit (psum_credit_q),
        .psum_valid  (psum_valid),
        .psum_data   (psum_data)
    );

    // Memory BIST
    wire       bist_active;
    wire       bist_ce;
    wire       bist_we;
    wire [7:0] bist_word;
    wire       bist_wbit;
    wire       bist_check;
    wire       bist_ebit;
    wire       bist_clear;
    wire       bist_end;
    wire [3:0] bank_fail;
    wire [31:0] bank_fail_addr;

    gemv_bist_ctrl u_bist_ctrl (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (bist_start_q),
        .active (bist_active),
        .ce     (bist_ce),
        .we     (bist_we),
        .addr   (bist_word),
        .wbit   (bist_wbit),
        .check  (bist_check),
        .ebit   (bist_ebit),
        .clear  (bist_clear),
        .done   (bist_end)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire        mem_ce;
            wire        mem_we;
            wire [7:0]  mem_addr;
            wire [63:0] mem_wdata;

            gemv_bist_collar u_collar (
                .clk        (clk),
                .rst_n      (rst_n),
                .select     (bist_active),
                .func_ce    (func_ce[b]),
                .func_we    (write[b]),
                .func_addr  (func_addr[8*b +: 8]),
                .func_wdata (act_data_q),
                .bist_ce    (bist_ce),
                .bist_we    (bist_we),
                .bist_addr  (bist_word),
                .bist_wbit  (bist_wbit),
                .bist_check (bist_check),
                .bist_ebit  (bist_ebit),
                .bist_clear (bist_clear),
                .mem_ce     (mem_ce),
                .mem_we     (mem_we),
                .mem_addr   (mem_addr),
                .mem_wdata  (mem_wdata),
                .mem_rdata  (bank_rdata[64*b +: 64]),
                .fail       (bank_fail[b]),
                .fail_addr  (bank_fail_addr[8*b +: 8])
            );

            gemv_sram u_sram (
                .clk   (clk),
                .ce    (mem_ce),
                .we    (mem_we),
                .addr  (mem_addr),
                .wdata (mem_wdata),
                .rdata (bank_rdata[64*b +: 64])
            );
        end
    endgenerate

    // BIST output registers
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 4'd0;
            bist_addr <= 32'd0;
        end else begin
            bist_done <= bist_end;
            bist_fail <= bank_fail;
            bist_addr <= bank_fail_addr;
        end
    end

    // Scan chains are stitched by the flow
    assign scan_out = {`PART_CHAINS{1'b0}};

endmodule
