# vrf_slice: one operand slice, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 instances

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 7.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                  # 1,066 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_throughput_cycles"
max = 4010                         # 1,000 three-source instructions per slice without conflicts

[[goal]]
figure = "die_area_um2"
max = 23932                        # outline at RTL freeze: 177.984 x 134.460 um, 48% starting utilization
