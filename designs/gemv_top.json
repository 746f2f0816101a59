{
  "top": "gemv_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "aclk", "period_ns": 1.886, "target_ns": 1.886},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gemv_top_tb",
    "files": ["tb/fakeram_256x64.sv", "tb/gemv_top_tb.sv"],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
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
  "macros": ["fakeram_256x64", "gemv_part"],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_top/config.mk",
    "sdc": ["constraints/gemv_top_func.sdc", "constraints/gemv_top_mbist.sdc", "constraints/gemv_top_shift.sdc"]
  },
  "goal": {"figure": "layer_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/specification.rst"]}
}
