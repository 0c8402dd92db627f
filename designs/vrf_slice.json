{
  "top": "vrf_slice",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/vrf_bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/write_buffer.sv",
    "rtl/operand_collector.sv",
    "rtl/operand_crossbar.sv",
    "rtl/issue_port.sv",
    "rtl/vrf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vrf_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x32.sv",
      "rtl/lds_bank.sv",
      "rtl/lds_crossbar.sv",
      "rtl/vmem_port.sv",
      "rtl/event_counter.sv",
      "rtl/reg_port.sv",
      "rtl/vrf_top.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=workload_loaded", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=core_reset", "+test=reg_reset", "+test=bank", "+test=vmem", "+test=regport",
                 "+test=lds", "+test=queue"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/vrf_slice.func.sdc"]},
  "goal": {"figure": "bench_throughput_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
