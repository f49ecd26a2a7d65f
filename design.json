{
  "top": "rename_stage",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/checkpoint_sram.sv",
    "rtl/map_merge.sv",
    "rtl/map_bank.sv",
    "rtl/dependence_check.sv",
    "rtl/steering.sv",
    "rtl/free_list.sv",
    "rtl/free_stamp.sv",
    "rtl/config_regs.sv",
    "rtl/credit_counter.sv",
    "rtl/input_buffer.sv",
    "rtl/dispatch_crossbar.sv",
    "rtl/checkpoint_store.sv",
    "rtl/rename_stage.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rename_stage_tb",
    "files": ["tb/fakeram7_128x64.sv", "model/rename_model_pkg.sv", "tb/rename_stage_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=restore", "+test=reset", "+test=config", "+test=limits", "+test=review"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rename_model_pkg.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
