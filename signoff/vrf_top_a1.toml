# ===========================================================================
# vrf_top_a1.toml: sign-off of the A1 top, a metal-only ECO
# ===========================================================================

include  = "signoff/vrf_top.limits.toml"
design   = "designs/vrf_top_a1.json"
patience = 4

[files]
synth = "build/vrf_top_a1/synth/netlist.v"
def   = "build/vrf_top_a1/vrf_top.def"
gds   = "build/vrf_top_a1/vrf_top.gds"

# A1 changes wires and vias only: every A0 cell, fill and slices included,
# stays in place with its size, and the spare flop that the flag takes
# keeps its clock and chain.
[frozen]
start  = "build/vrf_top/final/vrf_top.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*_SDFHx1", "u_reg_port.conflict_flag_q*"]
reason = """stepping A1 is a metal-only respin of the A0 top. The spare flop that \
the new register u_reg_port.conflict_flag_q takes is renamed after it, so that equivalence pairs the \
two, and shows as a spare flop removed and a register added; spare_use.py pairs \
them by master and place and fails on any other change of a cell."""

# No cell is added, removed, resized or moved. The spare flop renamed after
# u_reg_port.conflict_flag_q counts once as removed and once as added.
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

# Supply bumps: 16 um pads on the M9 straps, 18 columns and 5 rows of each
# rail spread evenly over the die (41.1 um by 49.4 um). Both rails share
# each row, their columns alternating, and swap places from row to row.
# Each pad is given as five points along its strap. Written by
# flow/bumps.py from the routed A0 DEF, whose grid A1 keeps.
[power]
# VDD: 18 x 5 bumps of 16 um
sources.VDD = [
  ["M9", 9.560, 16.678], ["M9", 9.560, 20.678], ["M9", 9.560, 24.678], ["M9", 9.560, 28.678],
  ["M9", 9.560, 32.678], ["M9", 31.160, 66.034], ["M9", 31.160, 70.034], ["M9", 31.160, 74.034],
  ["M9", 31.160, 78.034], ["M9", 31.160, 82.034], ["M9", 9.560, 115.390], ["M9", 9.560, 119.390],
  ["M9", 9.560, 123.390], ["M9", 9.560, 127.390], ["M9", 9.560, 131.390], ["M9", 31.160, 164.746],
  ["M9", 31.160, 168.746], ["M9", 31.160, 172.746], ["M9", 31.160, 176.746], ["M9", 31.160, 180.746],
  ["M9", 9.560, 214.102], ["M9", 9.560, 218.102], ["M9", 9.560, 222.102], ["M9", 9.560, 226.102],
  ["M9", 9.560, 230.102], ["M9", 52.760, 16.678], ["M9", 52.760, 20.678], ["M9", 52.760, 24.678],
  ["M9", 52.760, 28.678], ["M9", 52.760, 32.678], ["M9", 74.360, 66.034], ["M9", 74.360, 70.034],
  ["M9", 74.360, 74.034], ["M9", 74.360, 78.034], ["M9", 74.360, 82.034], ["M9", 52.760, 115.390],
  ["M9", 52.760, 119.390], ["M9", 52.760, 123.390], ["M9", 52.760, 127.390], ["M9", 52.760, 131.390],
  ["M9", 74.360, 164.746], ["M9", 74.360, 168.746], ["M9", 74.360, 172.746], ["M9", 74.360, 176.746],
  ["M9", 74.360, 180.746], ["M9", 52.760, 214.102], ["M9", 52.760, 218.102], ["M9", 52.760, 222.102],
  ["M9", 52.760, 226.102], ["M9", 52.760, 230.102], ["M9", 95.960, 16.678], ["M9", 95.960, 20.678],
  ["M9", 95.960, 24.678], ["M9", 95.960, 28.678], ["M9", 95.960, 32.678], ["M9", 117.560, 66.034],
  ["M9", 117.560, 70.034], ["M9", 117.560, 74.034], ["M9", 117.560, 78.034], ["M9", 117.560, 82.034],
  ["M9", 95.960, 115.390], ["M9", 95.960, 119.390], ["M9", 95.960, 123.390], ["M9", 95.960, 127.390],
  ["M9", 95.960, 131.390], ["M9", 117.560, 164.746], ["M9", 117.560, 168.746], ["M9", 117.560, 172.746],
  ["M9", 117.560, 176.746], ["M9", 117.560, 180.746], ["M9", 95.960, 214.102], ["M9", 95.960, 218.102],
  ["M9", 95.960, 222.102], ["M9", 95.960, 226.102], ["M9", 95.960, 230.102], ["M9", 128.360, 16.678],
  ["M9", 128.360, 20.678], ["M9", 128.360, 24.678], ["M9", 128.360, 28.678], ["M9", 128.360, 32.678],
  ["M9", 149.960, 66.034], ["M9", 149.960, 70.034], ["M9", 149.960, 74.034], ["M9", 149.960, 78.034],
  ["M9", 149.960, 82.034], ["M9", 128.360, 115.390], ["M9", 128.360, 119.390], ["M9", 128.360, 123.390],
  ["M9", 128.360, 127.390], ["M9", 128.360, 131.390], ["M9", 149.960, 164.746], ["M9", 149.960, 168.746],
  ["M9", 149.960, 172.746], ["M9", 149.960, 176.746], ["M9", 149.960, 180.746], ["M9", 128.360, 214.102],
  ["M9", 128.360, 218.102], ["M9", 128.360, 222.102], ["M9", 128.360, 226.102], ["M9", 128.360, 230.102],
  ["M9", 171.560, 16.678], ["M9", 171.560, 20.678], ["M9", 171.560, 24.678], ["M9", 171.560, 28.678],
  ["M9", 171.560, 32.678], ["M9", 193.160, 66.034], ["M9", 193.160, 70.034], ["M9", 193.160, 74.034],
  ["M9", 193.160, 78.034], ["M9", 193.160, 82.034], ["M9", 171.560, 115.390], ["M9", 171.560, 119.390],
  ["M9", 171.560, 123.390], ["M9", 171.560, 127.390], ["M9", 171.560, 131.390], ["M9", 193.160, 164.746],
  ["M9", 193.160, 168.746], ["M9", 193.160, 172.746], ["M9", 193.160, 176.746], ["M9", 193.160, 180.746],
  ["M9", 171.560, 214.102], ["M9", 171.560, 218.102], ["M9", 171.560, 222.102], ["M9", 171.560, 226.102],
  ["M9", 171.560, 230.102], ["M9", 214.760, 16.678], ["M9", 214.760, 20.678], ["M9", 214.760, 24.678],
  ["M9", 214.760, 28.678], ["M9", 214.760, 32.678], ["M9", 236.360, 66.034], ["M9", 236.360, 70.034],
  ["M9", 236.360, 74.034], ["M9", 236.360, 78.034], ["M9", 236.360, 82.034], ["M9", 214.760, 115.390],
  ["M9", 214.760, 119.390], ["M9", 214.760, 123.390], ["M9", 214.760, 127.390], ["M9", 214.760, 131.390],
  ["M9", 236.360, 164.746], ["M9", 236.360, 168.746], ["M9", 236.360, 172.746], ["M9", 236.360, 176.746],
  ["M9", 236.360, 180.746], ["M9", 214.760, 214.102], ["M9", 214.760, 218.102], ["M9", 214.760, 222.102],
  ["M9", 214.760, 226.102], ["M9", 214.760, 230.102], ["M9", 257.960, 16.678], ["M9", 257.960, 20.678],
  ["M9", 257.960, 24.678], ["M9", 257.960, 28.678], ["M9", 257.960, 32.678], ["M9", 279.560, 66.034],
  ["M9", 279.560, 70.034], ["M9", 279.560, 74.034], ["M9", 279.560, 78.034], ["M9", 279.560, 82.034],
  ["M9", 257.960, 115.390], ["M9", 257.960, 119.390], ["M9", 257.960, 123.390], ["M9", 257.960, 127.390],
  ["M9", 257.960, 131.390], ["M9", 279.560, 164.746], ["M9", 279.560, 168.746], ["M9", 279.560, 172.746],
  ["M9", 279.560, 176.746], ["M9", 279.560, 180.746], ["M9", 257.960, 214.102], ["M9", 257.960, 218.102],
  ["M9", 257.960, 222.102], ["M9", 257.960, 226.102], ["M9", 257.960, 230.102], ["M9", 301.160, 16.678],
  ["M9", 301.160, 20.678], ["M9", 301.160, 24.678], ["M9", 301.160, 28.678], ["M9", 301.160, 32.678],
  ["M9", 322.760, 66.034], ["M9", 322.760, 70.034], ["M9", 322.760, 74.034], ["M9", 322.760, 78.034],
  ["M9", 322.760, 82.034], ["M9", 301.160, 115.390], ["M9", 301.160, 119.390], ["M9", 301.160, 123.390],
  ["M9", 301.160, 127.390], ["M9", 301.160, 131.390], ["M9", 322.760, 164.746], ["M9", 322.760, 168.746],
  ["M9", 322.760, 172.746], ["M9", 322.760, 176.746], ["M9", 322.760, 180.746], ["M9", 301.160, 214.102],
  ["M9", 301.160, 218.102], ["M9", 301.160, 222.102], ["M9", 301.160, 226.102], ["M9", 301.160, 230.102],
  ["M9", 344.360, 16.678], ["M9", 344.360, 20.678], ["M9", 344.360, 24.678], ["M9", 344.360, 28.678],
  ["M9", 344.360, 32.678], ["M9", 355.160, 66.034], ["M9", 355.160, 70.034], ["M9", 355.160, 74.034],
  ["M9", 355.160, 78.034], ["M9", 355.160, 82.034], ["M9", 344.360, 115.390], ["M9", 344.360, 119.390],
  ["M9", 344.360, 123.390], ["M9", 344.360, 127.390], ["M9", 344.360, 131.390], ["M9", 355.160, 164.746],
  ["M9", 355.160, 168.746], ["M9", 355.160, 172.746], ["M9", 355.160, 176.746], ["M9", 355.160, 180.746],
  ["M9", 344.360, 214.102], ["M9", 344.360, 218.102], ["M9", 344.360, 222.102], ["M9", 344.360, 226.102],
  ["M9", 344.360, 230.102], ["M9", 376.760, 16.678], ["M9", 376.760, 20.678], ["M9", 376.760, 24.678],
  ["M9", 376.760, 28.678], ["M9", 376.760, 32.678], ["M9", 398.360, 66.034], ["M9", 398.360, 70.034],
  ["M9", 398.360, 74.034], ["M9", 398.360, 78.034], ["M9", 398.360, 82.034], ["M9", 376.760, 115.390],
  ["M9", 376.760, 119.390], ["M9", 376.760, 123.390], ["M9", 376.760, 127.390], ["M9", 376.760, 131.390],
  ["M9", 398.360, 164.746], ["M9", 398.360, 168.746], ["M9", 398.360, 172.746], ["M9", 398.360, 176.746],
  ["M9", 398.360, 180.746], ["M9", 376.760, 214.102], ["M9", 376.760, 218.102], ["M9", 376.760, 222.102],
  ["M9", 376.760, 226.102], ["M9", 376.760, 230.102], ["M9", 419.960, 16.678], ["M9", 419.960, 20.678],
  ["M9", 419.960, 24.678], ["M9", 419.960, 28.678], ["M9", 419.960, 32.678], ["M9", 441.560, 66.034],
  ["M9", 441.560, 70.034], ["M9", 441.560, 74.034], ["M9", 441.560, 78.034], ["M9", 441.560, 82.034],
  ["M9", 419.960, 115.390], ["M9", 419.960, 119.390], ["M9", 419.960, 123.390], ["M9", 419.960, 127.390],
  ["M9", 419.960, 131.390], ["M9", 441.560, 164.746], ["M9", 441.560, 168.746], ["M9", 441.560, 172.746],
  ["M9", 441.560, 176.746], ["M9", 441.560, 180.746], ["M9", 419.960, 214.102], ["M9", 419.960, 218.102],
  ["M9", 419.960, 222.102], ["M9", 419.960, 226.102], ["M9", 419.960, 230.102], ["M9", 463.160, 16.678],
  ["M9", 463.160, 20.678], ["M9", 463.160, 24.678], ["M9", 463.160, 28.678], ["M9", 463.160, 32.678],
  ["M9", 484.760, 66.034], ["M9", 484.760, 70.034], ["M9", 484.760, 74.034], ["M9", 484.760, 78.034],
  ["M9", 484.760, 82.034], ["M9", 463.160, 115.390], ["M9", 463.160, 119.390], ["M9", 463.160, 123.390],
  ["M9", 463.160, 127.390], ["M9", 463.160, 131.390], ["M9", 484.760, 164.746], ["M9", 484.760, 168.746],
  ["M9", 484.760, 172.746], ["M9", 484.760, 176.746], ["M9", 484.760, 180.746], ["M9", 463.160, 214.102],
  ["M9", 463.160, 218.102], ["M9", 463.160, 222.102], ["M9", 463.160, 226.102], ["M9", 463.160, 230.102],
  ["M9", 506.360, 16.678], ["M9", 506.360, 20.678], ["M9", 506.360, 24.678], ["M9", 506.360, 28.678],
  ["M9", 506.360, 32.678], ["M9", 527.960, 66.034], ["M9", 527.960, 70.034], ["M9", 527.960, 74.034],
  ["M9", 527.960, 78.034], ["M9", 527.960, 82.034], ["M9", 506.360, 115.390], ["M9", 506.360, 119.390],
  ["M9", 506.360, 123.390], ["M9", 506.360, 127.390], ["M9", 506.360, 131.390], ["M9", 527.960, 164.746],
  ["M9", 527.960, 168.746], ["M9", 527.960, 172.746], ["M9", 527.960, 176.746], ["M9", 527.960, 180.746],
  ["M9", 506.360, 214.102], ["M9", 506.360, 218.102], ["M9", 506.360, 222.102], ["M9", 506.360, 226.102],
  ["M9", 506.360, 230.102], ["M9", 549.560, 16.678], ["M9", 549.560, 20.678], ["M9", 549.560, 24.678],
  ["M9", 549.560, 28.678], ["M9", 549.560, 32.678], ["M9", 560.360, 66.034], ["M9", 560.360, 70.034],
  ["M9", 560.360, 74.034], ["M9", 560.360, 78.034], ["M9", 560.360, 82.034], ["M9", 549.560, 115.390],
  ["M9", 549.560, 119.390], ["M9", 549.560, 123.390], ["M9", 549.560, 127.390], ["M9", 549.560, 131.390],
  ["M9", 560.360, 164.746], ["M9", 560.360, 168.746], ["M9", 560.360, 172.746], ["M9", 560.360, 176.746],
  ["M9", 560.360, 180.746], ["M9", 549.560, 214.102], ["M9", 549.560, 218.102], ["M9", 549.560, 222.102],
  ["M9", 549.560, 226.102], ["M9", 549.560, 230.102], ["M9", 581.960, 16.678], ["M9", 581.960, 20.678],
  ["M9", 581.960, 24.678], ["M9", 581.960, 28.678], ["M9", 581.960, 32.678], ["M9", 603.560, 66.034],
  ["M9", 603.560, 70.034], ["M9", 603.560, 74.034], ["M9", 603.560, 78.034], ["M9", 603.560, 82.034],
  ["M9", 581.960, 115.390], ["M9", 581.960, 119.390], ["M9", 581.960, 123.390], ["M9", 581.960, 127.390],
  ["M9", 581.960, 131.390], ["M9", 603.560, 164.746], ["M9", 603.560, 168.746], ["M9", 603.560, 172.746],
  ["M9", 603.560, 176.746], ["M9", 603.560, 180.746], ["M9", 581.960, 214.102], ["M9", 581.960, 218.102],
  ["M9", 581.960, 222.102], ["M9", 581.960, 226.102], ["M9", 581.960, 230.102], ["M9", 625.160, 16.678],
  ["M9", 625.160, 20.678], ["M9", 625.160, 24.678], ["M9", 625.160, 28.678], ["M9", 625.160, 32.678],
  ["M9", 646.760, 66.034], ["M9", 646.760, 70.034], ["M9", 646.760, 74.034], ["M9", 646.760, 78.034],
  ["M9", 646.760, 82.034], ["M9", 625.160, 115.390], ["M9", 625.160, 119.390], ["M9", 625.160, 123.390],
  ["M9", 625.160, 127.390], ["M9", 625.160, 131.390], ["M9", 646.760, 164.746], ["M9", 646.760, 168.746],
  ["M9", 646.760, 172.746], ["M9", 646.760, 176.746], ["M9", 646.760, 180.746], ["M9", 625.160, 214.102],
  ["M9", 625.160, 218.102], ["M9", 625.160, 222.102], ["M9", 625.160, 226.102], ["M9", 625.160, 230.102],
  ["M9", 668.360, 16.678], ["M9", 668.360, 20.678], ["M9", 668.360, 24.678], ["M9", 668.360, 28.678],
  ["M9", 668.360, 32.678], ["M9", 689.960, 66.034], ["M9", 689.960, 70.034], ["M9", 689.960, 74.034],
  ["M9", 689.960, 78.034], ["M9", 689.960, 82.034], ["M9", 668.360, 115.390], ["M9", 668.360, 119.390],
  ["M9", 668.360, 123.390], ["M9", 668.360, 127.390], ["M9", 668.360, 131.390], ["M9", 689.960, 164.746],
  ["M9", 689.960, 168.746], ["M9", 689.960, 172.746], ["M9", 689.960, 176.746], ["M9", 689.960, 180.746],
  ["M9", 668.360, 214.102], ["M9", 668.360, 218.102], ["M9", 668.360, 222.102], ["M9", 668.360, 226.102],
  ["M9", 668.360, 230.102], ["M9", 711.560, 16.678], ["M9", 711.560, 20.678], ["M9", 711.560, 24.678],
  ["M9", 711.560, 28.678], ["M9", 711.560, 32.678], ["M9", 733.160, 66.034], ["M9", 733.160, 70.034],
  ["M9", 733.160, 74.034], ["M9", 733.160, 78.034], ["M9", 733.160, 82.034], ["M9", 711.560, 115.390],
  ["M9", 711.560, 119.390], ["M9", 711.560, 123.390], ["M9", 711.560, 127.390], ["M9", 711.560, 131.390],
  ["M9", 733.160, 164.746], ["M9", 733.160, 168.746], ["M9", 733.160, 172.746], ["M9", 733.160, 176.746],
  ["M9", 733.160, 180.746], ["M9", 711.560, 214.102], ["M9", 711.560, 218.102], ["M9", 711.560, 222.102],
  ["M9", 711.560, 226.102], ["M9", 711.560, 230.102],
]
# VSS: 18 x 5 bumps of 16 um
sources.VSS = [
  ["M9", 25.760, 16.678], ["M9", 25.760, 20.678], ["M9", 25.760, 24.678], ["M9", 25.760, 28.678],
  ["M9", 25.760, 32.678], ["M9", 14.960, 66.034], ["M9", 14.960, 70.034], ["M9", 14.960, 74.034],
  ["M9", 14.960, 78.034], ["M9", 14.960, 82.034], ["M9", 25.760, 115.390], ["M9", 25.760, 119.390],
  ["M9", 25.760, 123.390], ["M9", 25.760, 127.390], ["M9", 25.760, 131.390], ["M9", 14.960, 164.746],
  ["M9", 14.960, 168.746], ["M9", 14.960, 172.746], ["M9", 14.960, 176.746], ["M9", 14.960, 180.746],
  ["M9", 25.760, 214.102], ["M9", 25.760, 218.102], ["M9", 25.760, 222.102], ["M9", 25.760, 226.102],
  ["M9", 25.760, 230.102], ["M9", 68.960, 16.678], ["M9", 68.960, 20.678], ["M9", 68.960, 24.678],
  ["M9", 68.960, 28.678], ["M9", 68.960, 32.678], ["M9", 47.360, 66.034], ["M9", 47.360, 70.034],
  ["M9", 47.360, 74.034], ["M9", 47.360, 78.034], ["M9", 47.360, 82.034], ["M9", 68.960, 115.390],
  ["M9", 68.960, 119.390], ["M9", 68.960, 123.390], ["M9", 68.960, 127.390], ["M9", 68.960, 131.390],
  ["M9", 47.360, 164.746], ["M9", 47.360, 168.746], ["M9", 47.360, 172.746], ["M9", 47.360, 176.746],
  ["M9", 47.360, 180.746], ["M9", 68.960, 214.102], ["M9", 68.960, 218.102], ["M9", 68.960, 222.102],
  ["M9", 68.960, 226.102], ["M9", 68.960, 230.102], ["M9", 112.160, 16.678], ["M9", 112.160, 20.678],
  ["M9", 112.160, 24.678], ["M9", 112.160, 28.678], ["M9", 112.160, 32.678], ["M9", 90.560, 66.034],
  ["M9", 90.560, 70.034], ["M9", 90.560, 74.034], ["M9", 90.560, 78.034], ["M9", 90.560, 82.034],
  ["M9", 112.160, 115.390], ["M9", 112.160, 119.390], ["M9", 112.160, 123.390], ["M9", 112.160, 127.390],
  ["M9", 112.160, 131.390], ["M9", 90.560, 164.746], ["M9", 90.560, 168.746], ["M9", 90.560, 172.746],
  ["M9", 90.560, 176.746], ["M9", 90.560, 180.746], ["M9", 112.160, 214.102], ["M9", 112.160, 218.102],
  ["M9", 112.160, 222.102], ["M9", 112.160, 226.102], ["M9", 112.160, 230.102], ["M9", 155.360, 16.678],
  ["M9", 155.360, 20.678], ["M9", 155.360, 24.678], ["M9", 155.360, 28.678], ["M9", 155.360, 32.678],
  ["M9", 133.760, 66.034], ["M9", 133.760, 70.034], ["M9", 133.760, 74.034], ["M9", 133.760, 78.034],
  ["M9", 133.760, 82.034], ["M9", 155.360, 115.390], ["M9", 155.360, 119.390], ["M9", 155.360, 123.390],
  ["M9", 155.360, 127.390], ["M9", 155.360, 131.390], ["M9", 133.760, 164.746], ["M9", 133.760, 168.746],
  ["M9", 133.760, 172.746], ["M9", 133.760, 176.746], ["M9", 133.760, 180.746], ["M9", 155.360, 214.102],
  ["M9", 155.360, 218.102], ["M9", 155.360, 222.102], ["M9", 155.360, 226.102], ["M9", 155.360, 230.102],
  ["M9", 198.560, 16.678], ["M9", 198.560, 20.678], ["M9", 198.560, 24.678], ["M9", 198.560, 28.678],
  ["M9", 198.560, 32.678], ["M9", 176.960, 66.034], ["M9", 176.960, 70.034], ["M9", 176.960, 74.034],
  ["M9", 176.960, 78.034], ["M9", 176.960, 82.034], ["M9", 198.560, 115.390], ["M9", 198.560, 119.390],
  ["M9", 198.560, 123.390], ["M9", 198.560, 127.390], ["M9", 198.560, 131.390], ["M9", 176.960, 164.746],
  ["M9", 176.960, 168.746], ["M9", 176.960, 172.746], ["M9", 176.960, 176.746], ["M9", 176.960, 180.746],
  ["M9", 198.560, 214.102], ["M9", 198.560, 218.102], ["M9", 198.560, 222.102], ["M9", 198.560, 226.102],
  ["M9", 198.560, 230.102], ["M9", 230.960, 16.678], ["M9", 230.960, 20.678], ["M9", 230.960, 24.678],
  ["M9", 230.960, 28.678], ["M9", 230.960, 32.678], ["M9", 220.160, 66.034], ["M9", 220.160, 70.034],
  ["M9", 220.160, 74.034], ["M9", 220.160, 78.034], ["M9", 220.160, 82.034], ["M9", 230.960, 115.390],
  ["M9", 230.960, 119.390], ["M9", 230.960, 123.390], ["M9", 230.960, 127.390], ["M9", 230.960, 131.390],
  ["M9", 220.160, 164.746], ["M9", 220.160, 168.746], ["M9", 220.160, 172.746], ["M9", 220.160, 176.746],
  ["M9", 220.160, 180.746], ["M9", 230.960, 214.102], ["M9", 230.960, 218.102], ["M9", 230.960, 222.102],
  ["M9", 230.960, 226.102], ["M9", 230.960, 230.102], ["M9", 274.160, 16.678], ["M9", 274.160, 20.678],
  ["M9", 274.160, 24.678], ["M9", 274.160, 28.678], ["M9", 274.160, 32.678], ["M9", 252.560, 66.034],
  ["M9", 252.560, 70.034], ["M9", 252.560, 74.034], ["M9", 252.560, 78.034], ["M9", 252.560, 82.034],
  ["M9", 274.160, 115.390], ["M9", 274.160, 119.390], ["M9", 274.160, 123.390], ["M9", 274.160, 127.390],
  ["M9", 274.160, 131.390], ["M9", 252.560, 164.746], ["M9", 252.560, 168.746], ["M9", 252.560, 172.746],
  ["M9", 252.560, 176.746], ["M9", 252.560, 180.746], ["M9", 274.160, 214.102], ["M9", 274.160, 218.102],
  ["M9", 274.160, 222.102], ["M9", 274.160, 226.102], ["M9", 274.160, 230.102], ["M9", 317.360, 16.678],
  ["M9", 317.360, 20.678], ["M9", 317.360, 24.678], ["M9", 317.360, 28.678], ["M9", 317.360, 32.678],
  ["M9", 295.760, 66.034], ["M9", 295.760, 70.034], ["M9", 295.760, 74.034], ["M9", 295.760, 78.034],
  ["M9", 295.760, 82.034], ["M9", 317.360, 115.390], ["M9", 317.360, 119.390], ["M9", 317.360, 123.390],
  ["M9", 317.360, 127.390], ["M9", 317.360, 131.390], ["M9", 295.760, 164.746], ["M9", 295.760, 168.746],
  ["M9", 295.760, 172.746], ["M9", 295.760, 176.746], ["M9", 295.760, 180.746], ["M9", 317.360, 214.102],
  ["M9", 317.360, 218.102], ["M9", 317.360, 222.102], ["M9", 317.360, 226.102], ["M9", 317.360, 230.102],
  ["M9", 360.560, 16.678], ["M9", 360.560, 20.678], ["M9", 360.560, 24.678], ["M9", 360.560, 28.678],
  ["M9", 360.560, 32.678], ["M9", 338.960, 66.034], ["M9", 338.960, 70.034], ["M9", 338.960, 74.034],
  ["M9", 338.960, 78.034], ["M9", 338.960, 82.034], ["M9", 360.560, 115.390], ["M9", 360.560, 119.390],
  ["M9", 360.560, 123.390], ["M9", 360.560, 127.390], ["M9", 360.560, 131.390], ["M9", 338.960, 164.746],
  ["M9", 338.960, 168.746], ["M9", 338.960, 172.746], ["M9", 338.960, 176.746], ["M9", 338.960, 180.746],
  ["M9", 360.560, 214.102], ["M9", 360.560, 218.102], ["M9", 360.560, 222.102], ["M9", 360.560, 226.102],
  ["M9", 360.560, 230.102], ["M9", 403.760, 16.678], ["M9", 403.760, 20.678], ["M9", 403.760, 24.678],
  ["M9", 403.760, 28.678], ["M9", 403.760, 32.678], ["M9", 382.160, 66.034], ["M9", 382.160, 70.034],
  ["M9", 382.160, 74.034], ["M9", 382.160, 78.034], ["M9", 382.160, 82.034], ["M9", 403.760, 115.390],
  ["M9", 403.760, 119.390], ["M9", 403.760, 123.390], ["M9", 403.760, 127.390], ["M9", 403.760, 131.390],
  ["M9", 382.160, 164.746], ["M9", 382.160, 168.746], ["M9", 382.160, 172.746], ["M9", 382.160, 176.746],
  ["M9", 382.160, 180.746], ["M9", 403.760, 214.102], ["M9", 403.760, 218.102], ["M9", 403.760, 222.102],
  ["M9", 403.760, 226.102], ["M9", 403.760, 230.102], ["M9", 446.960, 16.678], ["M9", 446.960, 20.678],
  ["M9", 446.960, 24.678], ["M9", 446.960, 28.678], ["M9", 446.960, 32.678], ["M9", 425.360, 66.034],
  ["M9", 425.360, 70.034], ["M9", 425.360, 74.034], ["M9", 425.360, 78.034], ["M9", 425.360, 82.034],
  ["M9", 446.960, 115.390], ["M9", 446.960, 119.390], ["M9", 446.960, 123.390], ["M9", 446.960, 127.390],
  ["M9", 446.960, 131.390], ["M9", 425.360, 164.746], ["M9", 425.360, 168.746], ["M9", 425.360, 172.746],
  ["M9", 425.360, 176.746], ["M9", 425.360, 180.746], ["M9", 446.960, 214.102], ["M9", 446.960, 218.102],
  ["M9", 446.960, 222.102], ["M9", 446.960, 226.102], ["M9", 446.960, 230.102], ["M9", 479.360, 16.678],
  ["M9", 479.360, 20.678], ["M9", 479.360, 24.678], ["M9", 479.360, 28.678], ["M9", 479.360, 32.678],
  ["M9", 457.760, 66.034], ["M9", 457.760, 70.034], ["M9", 457.760, 74.034], ["M9", 457.760, 78.034],
  ["M9", 457.760, 82.034], ["M9", 479.360, 115.390], ["M9", 479.360, 119.390], ["M9", 479.360, 123.390],
  ["M9", 479.360, 127.390], ["M9", 479.360, 131.390], ["M9", 457.760, 164.746], ["M9", 457.760, 168.746],
  ["M9", 457.760, 172.746], ["M9", 457.760, 176.746], ["M9", 457.760, 180.746], ["M9", 479.360, 214.102],
  ["M9", 479.360, 218.102], ["M9", 479.360, 222.102], ["M9", 479.360, 226.102], ["M9", 479.360, 230.102],
  ["M9", 522.560, 16.678], ["M9", 522.560, 20.678], ["M9", 522.560, 24.678], ["M9", 522.560, 28.678],
  ["M9", 522.560, 32.678], ["M9", 500.960, 66.034], ["M9", 500.960, 70.034], ["M9", 500.960, 74.034],
  ["M9", 500.960, 78.034], ["M9", 500.960, 82.034], ["M9", 522.560, 115.390], ["M9", 522.560, 119.390],
  ["M9", 522.560, 123.390], ["M9", 522.560, 127.390], ["M9", 522.560, 131.390], ["M9", 500.960, 164.746],
  ["M9", 500.960, 168.746], ["M9", 500.960, 172.746], ["M9", 500.960, 176.746], ["M9", 500.960, 180.746],
  ["M9", 522.560, 214.102], ["M9", 522.560, 218.102], ["M9", 522.560, 222.102], ["M9", 522.560, 226.102],
  ["M9", 522.560, 230.102], ["M9", 565.760, 16.678], ["M9", 565.760, 20.678], ["M9", 565.760, 24.678],
  ["M9", 565.760, 28.678], ["M9", 565.760, 32.678], ["M9", 544.160, 66.034], ["M9", 544.160, 70.034],
  ["M9", 544.160, 74.034], ["M9", 544.160, 78.034], ["M9", 544.160, 82.034], ["M9", 565.760, 115.390],
  ["M9", 565.760, 119.390], ["M9", 565.760, 123.390], ["M9", 565.760, 127.390], ["M9", 565.760, 131.390],
  ["M9", 544.160, 164.746], ["M9", 544.160, 168.746], ["M9", 544.160, 172.746], ["M9", 544.160, 176.746],
  ["M9", 544.160, 180.746], ["M9", 565.760, 214.102], ["M9", 565.760, 218.102], ["M9", 565.760, 222.102],
  ["M9", 565.760, 226.102], ["M9", 565.760, 230.102], ["M9", 608.960, 16.678], ["M9", 608.960, 20.678],
  ["M9", 608.960, 24.678], ["M9", 608.960, 28.678], ["M9", 608.960, 32.678], ["M9", 587.360, 66.034],
  ["M9", 587.360, 70.034], ["M9", 587.360, 74.034], ["M9", 587.360, 78.034], ["M9", 587.360, 82.034],
  ["M9", 608.960, 115.390], ["M9", 608.960, 119.390], ["M9", 608.960, 123.390], ["M9", 608.960, 127.390],
  ["M9", 608.960, 131.390], ["M9", 587.360, 164.746], ["M9", 587.360, 168.746], ["M9", 587.360, 172.746],
  ["M9", 587.360, 176.746], ["M9", 587.360, 180.746], ["M9", 608.960, 214.102], ["M9", 608.960, 218.102],
  ["M9", 608.960, 222.102], ["M9", 608.960, 226.102], ["M9", 608.960, 230.102], ["M9", 652.160, 16.678],
  ["M9", 652.160, 20.678], ["M9", 652.160, 24.678], ["M9", 652.160, 28.678], ["M9", 652.160, 32.678],
  ["M9", 630.560, 66.034], ["M9", 630.560, 70.034], ["M9", 630.560, 74.034], ["M9", 630.560, 78.034],
  ["M9", 630.560, 82.034], ["M9", 652.160, 115.390], ["M9", 652.160, 119.390], ["M9", 652.160, 123.390],
  ["M9", 652.160, 127.390], ["M9", 652.160, 131.390], ["M9", 630.560, 164.746], ["M9", 630.560, 168.746],
  ["M9", 630.560, 172.746], ["M9", 630.560, 176.746], ["M9", 630.560, 180.746], ["M9", 652.160, 214.102],
  ["M9", 652.160, 218.102], ["M9", 652.160, 222.102], ["M9", 652.160, 226.102], ["M9", 652.160, 230.102],
  ["M9", 684.560, 16.678], ["M9", 684.560, 20.678], ["M9", 684.560, 24.678], ["M9", 684.560, 28.678],
  ["M9", 684.560, 32.678], ["M9", 662.960, 66.034], ["M9", 662.960, 70.034], ["M9", 662.960, 74.034],
  ["M9", 662.960, 78.034], ["M9", 662.960, 82.034], ["M9", 684.560, 115.390], ["M9", 684.560, 119.390],
  ["M9", 684.560, 123.390], ["M9", 684.560, 127.390], ["M9", 684.560, 131.390], ["M9", 662.960, 164.746],
  ["M9", 662.960, 168.746], ["M9", 662.960, 172.746], ["M9", 662.960, 176.746], ["M9", 662.960, 180.746],
  ["M9", 684.560, 214.102], ["M9", 684.560, 218.102], ["M9", 684.560, 222.102], ["M9", 684.560, 226.102],
  ["M9", 684.560, 230.102], ["M9", 727.760, 16.678], ["M9", 727.760, 20.678], ["M9", 727.760, 24.678],
  ["M9", 727.760, 28.678], ["M9", 727.760, 32.678], ["M9", 706.160, 66.034], ["M9", 706.160, 70.034],
  ["M9", 706.160, 74.034], ["M9", 706.160, 78.034], ["M9", 706.160, 82.034], ["M9", 727.760, 115.390],
  ["M9", 727.760, 119.390], ["M9", 727.760, 123.390], ["M9", 727.760, 127.390], ["M9", 727.760, 131.390],
  ["M9", 706.160, 164.746], ["M9", 706.160, 168.746], ["M9", 706.160, 172.746], ["M9", 706.160, 176.746],
  ["M9", 706.160, 180.746], ["M9", 727.760, 214.102], ["M9", 727.760, 218.102], ["M9", 727.760, 222.102],
  ["M9", 727.760, 226.102], ["M9", 727.760, 230.102],
]

[[mode]]
name = "func"
sdc  = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "vrf_slice"
lef  = "build/vrf_slice_a1/vrf_slice.lef"
gds  = "build/vrf_slice_a1/vrf_slice.gds"
lib  = { slow = "build/vrf_slice_a1/vrf_slice_ss.lib", typical = "build/vrf_slice_a1/vrf_slice_tt.lib", fast = "build/vrf_slice_a1/vrf_slice_ff.lib" }

# Top budgets beyond the locked ones
[[timing.port]]
name      = "vmem_done"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q"]
reason = "the registered request is the only reg_clk signal that enters clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_ack_q"]
reason = "the acknowledge is the only clk signal that enters reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q", "u_reg_port.address_q", "u_reg_port.write_data_q"]
reason = "held by the four-phase handshake while the synchronized request selects them"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_read_data_q"]
reason = "loaded before the acknowledge and held until the request falls"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is synchronized in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift mode each reset reaches only its synchronizer, whose output scan_mode holds inactive"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location in layout"
