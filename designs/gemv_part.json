{
  "top": "gemv_part",
  "files": [
    "rtl/gemv_part.v",
    "rtl/gemv_wt_fifo.v",
    "rtl/gemv_group_ctrl.v",
    "rtl/gemv_lane.v",
    "rtl/gemv_bank_arbiter.v",
    "rtl/gemv_crossbar.v",
    "rtl/gemv_drain.v",
    "rtl/gemv_bist_ctrl.v",
    "rtl/gemv_bist_collar.v",
    "rtl/gemv_sram.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gemv_top_tb",
    "files": [
      "rtl/gemv_top.v",
      "rtl/gemv_axi_regs.v",
      "rtl/gemv_sequencer.v",
      "rtl/gemv_wt_ingress.v",
      "rtl/gemv_act_ingress.v",
      "rtl/gemv_result_buffer.v",
      "rtl/gemv_bist_sched.v",
      "rtl/gemv_reset_sync.v",
      "rtl/gemv_clock_mux.v",
      "tb/fakeram_256x64.sv",
      "tb/gemv_top_tb.sv"
    ],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gemv_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_part/config.mk",
    "sdc": ["constraints/gemv_part_func.sdc", "constraints/gemv_part_mbist.sdc", "constraints/gemv_part_shift.sdc"]
  },
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/specification.rst"]}
}
