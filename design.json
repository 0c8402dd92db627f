{
  "top": "vrf_top",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/vrf_bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/write_buffer.sv",
    "rtl/operand_collector.sv",
    "rtl/operand_crossbar.sv",
    "rtl/issue_port.sv",
    "rtl/vrf_slice.sv",
    "rtl/lds_bank.sv",
    "rtl/lds_crossbar.sv",
    "rtl/vmem_port.sv",
    "rtl/event_counter.sv",
    "rtl/reg_port.sv",
    "rtl/vrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vrf_tb",
    "files": ["tb/vrf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=workload_loaded", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=core_reset", "+test=reg_reset", "+test=bank", "+test=vmem", "+test=regport",
                 "+test=lds", "+test=queue"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "vrf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/vrf_top.func.sdc"]},
  "goal": {"figure": "bench_throughput_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
