{
  "top": "srl",
  "files": ["rtl/srl_pkg.sv", "rtl/srl.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "aclk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {"top": "srl_tb", "files": ["tb/srl_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "tb/srl_ref_model.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srl_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Leveraging Coupled Cores for Single-Threaded Application Performance, section 2.1.3"]}
}
