# vrf_top: compute-unit VRF top with LDS, register port and four slices
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                  # 1,066 MHz, shared with the memory controller
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0                   # register port, asynchronous
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*_ready*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "vmem_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "opnd*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_throughput_cycles"
max = 4010                         # 1,000 three-source instructions per slice without conflicts

[[goal]]
figure = "die_area_um2"
max = 182515                       # outline at RTL freeze: 739.584 x 246.780 um, four slices in a row on the south edge
