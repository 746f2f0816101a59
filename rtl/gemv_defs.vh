// Musala-GEMV shared sizes

`ifndef GEMV_DEFS_VH
`define GEMV_DEFS_VH

`define LANE_GROUPS   3
`define WT_FIFO_DEPTH 16
`define WT_FIFO_BITS  4
`define PART_CHAINS   20
`define TOP_CHAINS    16
`define PSUM_CREDITS  4

`endif
