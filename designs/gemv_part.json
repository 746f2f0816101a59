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
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stall_k24 +seed=2",
      "+test=stall_k512 +seed=3",
      "+test=refusals +seed=4",
      "+test=sizes +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +seed=7 +stuck0=0,0,00,0,1 +stuck1=1,3,ff,63,0 +stuck2=2,1,35,17,1 +stuck3=3,2,80,40,0",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=registers +seed=11",
      "+test=vectors +seed=12"
    ]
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
