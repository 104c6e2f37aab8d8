{
  "top": "mbx_top",
  "files": [
    "rtl/mbx_clock_gate.sv",
    "rtl/mbx_clock_mux.sv",
    "rtl/mbx_sync.sv",
    "rtl/mbx_sram_256x128.sv",
    "rtl/mbx_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "axi_clk", "period_ns": 1.8868, "target_ns": 1.8868}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mbx_tb",
    "files": ["tb/mbx_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mbx_ref_model.sv",
  "macros": ["fakeram_256x128", "mbx_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/mbx_top/setup.tcl", "sdc": ["constraints/mbx_top/func.sdc"]},
  "goal": {"figure": "bench_enqueue_rate_milli", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
