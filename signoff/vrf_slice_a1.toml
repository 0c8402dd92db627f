# ===========================================================================
# vrf_slice_a1.toml: sign-off of the A1 slice, a metal-only ECO
# ===========================================================================

include = "signoff/vrf_slice.limits.toml"
design  = "designs/vrf_slice_a1.json"

[files]
synth = "build/vrf_slice_a1/synth/netlist.v"
def   = "build/vrf_slice_a1/vrf_slice.def"
gds   = "build/vrf_slice_a1/vrf_slice.gds"

# A1 changes wires and vias only: every A0 cell, fill included, stays in
# place with its size, and the spare flop that a change takes keeps its
# clock and chain.
[frozen]
start  = "build/vrf_slice/final/vrf_slice.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*_SDFHx1", "u_arbiter.write_first_q*"]
reason = """stepping A1 is a metal-only respin of the A0 slice. The spare flop that \
the new register u_arbiter.write_first_q takes is renamed after it, so that equivalence pairs the \
two, and shows as a spare flop removed and a register added; spare_use.py pairs \
them by master and place and fails on any other change of a cell."""

# No cell is added, removed, resized or moved. The spare flop renamed after
# u_arbiter.write_first_q counts once as removed and once as added.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[mode]]
name = "func"
sdc  = ["constraints/vrf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The slice is tested where it stands, so the top's LDS macro is simulated too
[[macro]]
name = "fakeram7_256x32"

# Port budgets of the slice, derived from the top's budgets and wires
# (specification, section on port budgets)
[[timing.port]]
name      = "opnd*"
output_ns = [0.0, 0.400]
load_ff   = 3

[[timing.port]]
name     = "issue_op*"
input_ns = [0.030, 0.440]

[[timing.port]]
name     = "issue_accept"
input_ns = [0.030, 0.500]

[[timing.port]]
name     = "wb_*"
input_ns = [0.030, 0.480]

[[timing.port]]
name      = "ldsd_req_*"
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "issue_stall"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "ld_ready"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "replay_event"
output_ns = [0.0, 0.650]

[[timing.port]]
name     = "ld_*"
input_ns = [0.030, 0.250]

[[timing.port]]
name     = "ldsd_*"
input_ns = [0.030, 0.250]

[[timing.port]]
name     = "rst_n"
input_ns = [0.030, 0.250]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 18

# Scan chains are stitched after placement, so the RTL's scan outputs are tied
# low and its scan inputs are unread.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location in layout"
