{
  "top": "vrf_top",
  "files": [
    "build/a1/rtl/vrf_pkg.sv",
    "build/a1/rtl/clock_gate.sv",
    "build/a1/rtl/sync_cell.sv",
    "build/a1/rtl/reset_sync.sv",
    "build/a1/rtl/sram_256x128.sv",
    "build/a1/rtl/sram_256x32.sv",
    "build/a1/rtl/vrf_bank.sv",
    "build/a1/rtl/bank_arbiter.sv",
    "build/a1/rtl/write_buffer.sv",
    "build/a1/rtl/operand_collector.sv",
    "build/a1/rtl/operand_crossbar.sv",
    "build/a1/rtl/issue_port.sv",
    "build/a1/rtl/vrf_slice.sv",
    "build/a1/rtl/lds_bank.sv",
    "build/a1/rtl/lds_crossbar.sv",
    "build/a1/rtl/vmem_port.sv",
    "build/a1/rtl/event_counter.sv",
    "build/a1/rtl/reg_port.sv",
    "build/a1/rtl/vrf_top.sv"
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
    "files": ["build/a1/tb/vrf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +a1", "+test=workload_loaded +a1", "+test=random +seed=1 +a1", "+test=random +seed=2 +a1",
                 "+test=core_reset +a1", "+test=reg_reset +a1", "+test=bank +a1", "+test=vmem +a1", "+test=regport +a1",
                 "+test=lds +a1", "+test=queue +a1", "+test=a1_cases +a1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "vrf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/vrf_top.func.sdc"]},
  "goal": {"figure": "bench_throughput_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
