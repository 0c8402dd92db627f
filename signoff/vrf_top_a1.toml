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
reason = "stepping A1 is a metal-only respin of the A0 top"

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Supply bumps: 16 um pads on the M9 straps, each rail's bumps 43.2 um
# apart in x and 50 um in y, the two rails offset like a checkerboard.
# Each pad is given as five points along its strap. Written by
# flow/bumps.py from the routed DEF.
[power]
# VDD: 17 x 5 bumps of 16 um
sources.VDD = [
  ["M9", 7.360, 17.000], ["M9", 7.360, 21.000], ["M9", 7.360, 25.000], ["M9", 7.360, 29.000],
  ["M9", 7.360, 33.000], ["M9", 7.360, 67.000], ["M9", 7.360, 71.000], ["M9", 7.360, 75.000],
  ["M9", 7.360, 79.000], ["M9", 7.360, 83.000], ["M9", 7.360, 117.000], ["M9", 7.360, 121.000],
  ["M9", 7.360, 125.000], ["M9", 7.360, 129.000], ["M9", 7.360, 133.000], ["M9", 7.360, 167.000],
  ["M9", 7.360, 171.000], ["M9", 7.360, 175.000], ["M9", 7.360, 179.000], ["M9", 7.360, 183.000],
  ["M9", 7.360, 217.000], ["M9", 7.360, 221.000], ["M9", 7.360, 225.000], ["M9", 7.360, 229.000],
  ["M9", 7.360, 233.000], ["M9", 50.560, 17.000], ["M9", 50.560, 21.000], ["M9", 50.560, 25.000],
  ["M9", 50.560, 29.000], ["M9", 50.560, 33.000], ["M9", 50.560, 67.000], ["M9", 50.560, 71.000],
  ["M9", 50.560, 75.000], ["M9", 50.560, 79.000], ["M9", 50.560, 83.000], ["M9", 50.560, 117.000],
  ["M9", 50.560, 121.000], ["M9", 50.560, 125.000], ["M9", 50.560, 129.000], ["M9", 50.560, 133.000],
  ["M9", 50.560, 167.000], ["M9", 50.560, 171.000], ["M9", 50.560, 175.000], ["M9", 50.560, 179.000],
  ["M9", 50.560, 183.000], ["M9", 50.560, 217.000], ["M9", 50.560, 221.000], ["M9", 50.560, 225.000],
  ["M9", 50.560, 229.000], ["M9", 50.560, 233.000], ["M9", 93.760, 17.000], ["M9", 93.760, 21.000],
  ["M9", 93.760, 25.000], ["M9", 93.760, 29.000], ["M9", 93.760, 33.000], ["M9", 93.760, 67.000],
  ["M9", 93.760, 71.000], ["M9", 93.760, 75.000], ["M9", 93.760, 79.000], ["M9", 93.760, 83.000],
  ["M9", 93.760, 117.000], ["M9", 93.760, 121.000], ["M9", 93.760, 125.000], ["M9", 93.760, 129.000],
  ["M9", 93.760, 133.000], ["M9", 93.760, 167.000], ["M9", 93.760, 171.000], ["M9", 93.760, 175.000],
  ["M9", 93.760, 179.000], ["M9", 93.760, 183.000], ["M9", 93.760, 217.000], ["M9", 93.760, 221.000],
  ["M9", 93.760, 225.000], ["M9", 93.760, 229.000], ["M9", 93.760, 233.000], ["M9", 136.960, 17.000],
  ["M9", 136.960, 21.000], ["M9", 136.960, 25.000], ["M9", 136.960, 29.000], ["M9", 136.960, 33.000],
  ["M9", 136.960, 67.000], ["M9", 136.960, 71.000], ["M9", 136.960, 75.000], ["M9", 136.960, 79.000],
  ["M9", 136.960, 83.000], ["M9", 136.960, 117.000], ["M9", 136.960, 121.000], ["M9", 136.960, 125.000],
  ["M9", 136.960, 129.000], ["M9", 136.960, 133.000], ["M9", 136.960, 167.000], ["M9", 136.960, 171.000],
  ["M9", 136.960, 175.000], ["M9", 136.960, 179.000], ["M9", 136.960, 183.000], ["M9", 136.960, 217.000],
  ["M9", 136.960, 221.000], ["M9", 136.960, 225.000], ["M9", 136.960, 229.000], ["M9", 136.960, 233.000],
  ["M9", 180.160, 17.000], ["M9", 180.160, 21.000], ["M9", 180.160, 25.000], ["M9", 180.160, 29.000],
  ["M9", 180.160, 33.000], ["M9", 180.160, 67.000], ["M9", 180.160, 71.000], ["M9", 180.160, 75.000],
  ["M9", 180.160, 79.000], ["M9", 180.160, 83.000], ["M9", 180.160, 117.000], ["M9", 180.160, 121.000],
  ["M9", 180.160, 125.000], ["M9", 180.160, 129.000], ["M9", 180.160, 133.000], ["M9", 180.160, 167.000],
  ["M9", 180.160, 171.000], ["M9", 180.160, 175.000], ["M9", 180.160, 179.000], ["M9", 180.160, 183.000],
  ["M9", 180.160, 217.000], ["M9", 180.160, 221.000], ["M9", 180.160, 225.000], ["M9", 180.160, 229.000],
  ["M9", 180.160, 233.000], ["M9", 223.360, 17.000], ["M9", 223.360, 21.000], ["M9", 223.360, 25.000],
  ["M9", 223.360, 29.000], ["M9", 223.360, 33.000], ["M9", 223.360, 67.000], ["M9", 223.360, 71.000],
  ["M9", 223.360, 75.000], ["M9", 223.360, 79.000], ["M9", 223.360, 83.000], ["M9", 223.360, 117.000],
  ["M9", 223.360, 121.000], ["M9", 223.360, 125.000], ["M9", 223.360, 129.000], ["M9", 223.360, 133.000],
  ["M9", 223.360, 167.000], ["M9", 223.360, 171.000], ["M9", 223.360, 175.000], ["M9", 223.360, 179.000],
  ["M9", 223.360, 183.000], ["M9", 223.360, 217.000], ["M9", 223.360, 221.000], ["M9", 223.360, 225.000],
  ["M9", 223.360, 229.000], ["M9", 223.360, 233.000], ["M9", 266.560, 17.000], ["M9", 266.560, 21.000],
  ["M9", 266.560, 25.000], ["M9", 266.560, 29.000], ["M9", 266.560, 33.000], ["M9", 266.560, 67.000],
  ["M9", 266.560, 71.000], ["M9", 266.560, 75.000], ["M9", 266.560, 79.000], ["M9", 266.560, 83.000],
  ["M9", 266.560, 117.000], ["M9", 266.560, 121.000], ["M9", 266.560, 125.000], ["M9", 266.560, 129.000],
  ["M9", 266.560, 133.000], ["M9", 266.560, 167.000], ["M9", 266.560, 171.000], ["M9", 266.560, 175.000],
  ["M9", 266.560, 179.000], ["M9", 266.560, 183.000], ["M9", 266.560, 217.000], ["M9", 266.560, 221.000],
  ["M9", 266.560, 225.000], ["M9", 266.560, 229.000], ["M9", 266.560, 233.000], ["M9", 309.760, 17.000],
  ["M9", 309.760, 21.000], ["M9", 309.760, 25.000], ["M9", 309.760, 29.000], ["M9", 309.760, 33.000],
  ["M9", 309.760, 67.000], ["M9", 309.760, 71.000], ["M9", 309.760, 75.000], ["M9", 309.760, 79.000],
  ["M9", 309.760, 83.000], ["M9", 309.760, 117.000], ["M9", 309.760, 121.000], ["M9", 309.760, 125.000],
  ["M9", 309.760, 129.000], ["M9", 309.760, 133.000], ["M9", 309.760, 167.000], ["M9", 309.760, 171.000],
  ["M9", 309.760, 175.000], ["M9", 309.760, 179.000], ["M9", 309.760, 183.000], ["M9", 309.760, 217.000],
  ["M9", 309.760, 221.000], ["M9", 309.760, 225.000], ["M9", 309.760, 229.000], ["M9", 309.760, 233.000],
  ["M9", 352.960, 17.000], ["M9", 352.960, 21.000], ["M9", 352.960, 25.000], ["M9", 352.960, 29.000],
  ["M9", 352.960, 33.000], ["M9", 352.960, 67.000], ["M9", 352.960, 71.000], ["M9", 352.960, 75.000],
  ["M9", 352.960, 79.000], ["M9", 352.960, 83.000], ["M9", 352.960, 117.000], ["M9", 352.960, 121.000],
  ["M9", 352.960, 125.000], ["M9", 352.960, 129.000], ["M9", 352.960, 133.000], ["M9", 352.960, 167.000],
  ["M9", 352.960, 171.000], ["M9", 352.960, 175.000], ["M9", 352.960, 179.000], ["M9", 352.960, 183.000],
  ["M9", 352.960, 217.000], ["M9", 352.960, 221.000], ["M9", 352.960, 225.000], ["M9", 352.960, 229.000],
  ["M9", 352.960, 233.000], ["M9", 396.160, 17.000], ["M9", 396.160, 21.000], ["M9", 396.160, 25.000],
  ["M9", 396.160, 29.000], ["M9", 396.160, 33.000], ["M9", 396.160, 67.000], ["M9", 396.160, 71.000],
  ["M9", 396.160, 75.000], ["M9", 396.160, 79.000], ["M9", 396.160, 83.000], ["M9", 396.160, 117.000],
  ["M9", 396.160, 121.000], ["M9", 396.160, 125.000], ["M9", 396.160, 129.000], ["M9", 396.160, 133.000],
  ["M9", 396.160, 167.000], ["M9", 396.160, 171.000], ["M9", 396.160, 175.000], ["M9", 396.160, 179.000],
  ["M9", 396.160, 183.000], ["M9", 396.160, 217.000], ["M9", 396.160, 221.000], ["M9", 396.160, 225.000],
  ["M9", 396.160, 229.000], ["M9", 396.160, 233.000], ["M9", 439.360, 17.000], ["M9", 439.360, 21.000],
  ["M9", 439.360, 25.000], ["M9", 439.360, 29.000], ["M9", 439.360, 33.000], ["M9", 439.360, 67.000],
  ["M9", 439.360, 71.000], ["M9", 439.360, 75.000], ["M9", 439.360, 79.000], ["M9", 439.360, 83.000],
  ["M9", 439.360, 117.000], ["M9", 439.360, 121.000], ["M9", 439.360, 125.000], ["M9", 439.360, 129.000],
  ["M9", 439.360, 133.000], ["M9", 439.360, 167.000], ["M9", 439.360, 171.000], ["M9", 439.360, 175.000],
  ["M9", 439.360, 179.000], ["M9", 439.360, 183.000], ["M9", 439.360, 217.000], ["M9", 439.360, 221.000],
  ["M9", 439.360, 225.000], ["M9", 439.360, 229.000], ["M9", 439.360, 233.000], ["M9", 482.560, 17.000],
  ["M9", 482.560, 21.000], ["M9", 482.560, 25.000], ["M9", 482.560, 29.000], ["M9", 482.560, 33.000],
  ["M9", 482.560, 67.000], ["M9", 482.560, 71.000], ["M9", 482.560, 75.000], ["M9", 482.560, 79.000],
  ["M9", 482.560, 83.000], ["M9", 482.560, 117.000], ["M9", 482.560, 121.000], ["M9", 482.560, 125.000],
  ["M9", 482.560, 129.000], ["M9", 482.560, 133.000], ["M9", 482.560, 167.000], ["M9", 482.560, 171.000],
  ["M9", 482.560, 175.000], ["M9", 482.560, 179.000], ["M9", 482.560, 183.000], ["M9", 482.560, 217.000],
  ["M9", 482.560, 221.000], ["M9", 482.560, 225.000], ["M9", 482.560, 229.000], ["M9", 482.560, 233.000],
  ["M9", 525.760, 17.000], ["M9", 525.760, 21.000], ["M9", 525.760, 25.000], ["M9", 525.760, 29.000],
  ["M9", 525.760, 33.000], ["M9", 525.760, 67.000], ["M9", 525.760, 71.000], ["M9", 525.760, 75.000],
  ["M9", 525.760, 79.000], ["M9", 525.760, 83.000], ["M9", 525.760, 117.000], ["M9", 525.760, 121.000],
  ["M9", 525.760, 125.000], ["M9", 525.760, 129.000], ["M9", 525.760, 133.000], ["M9", 525.760, 167.000],
  ["M9", 525.760, 171.000], ["M9", 525.760, 175.000], ["M9", 525.760, 179.000], ["M9", 525.760, 183.000],
  ["M9", 525.760, 217.000], ["M9", 525.760, 221.000], ["M9", 525.760, 225.000], ["M9", 525.760, 229.000],
  ["M9", 525.760, 233.000], ["M9", 568.960, 17.000], ["M9", 568.960, 21.000], ["M9", 568.960, 25.000],
  ["M9", 568.960, 29.000], ["M9", 568.960, 33.000], ["M9", 568.960, 67.000], ["M9", 568.960, 71.000],
  ["M9", 568.960, 75.000], ["M9", 568.960, 79.000], ["M9", 568.960, 83.000], ["M9", 568.960, 117.000],
  ["M9", 568.960, 121.000], ["M9", 568.960, 125.000], ["M9", 568.960, 129.000], ["M9", 568.960, 133.000],
  ["M9", 568.960, 167.000], ["M9", 568.960, 171.000], ["M9", 568.960, 175.000], ["M9", 568.960, 179.000],
  ["M9", 568.960, 183.000], ["M9", 568.960, 217.000], ["M9", 568.960, 221.000], ["M9", 568.960, 225.000],
  ["M9", 568.960, 229.000], ["M9", 568.960, 233.000], ["M9", 612.160, 17.000], ["M9", 612.160, 21.000],
  ["M9", 612.160, 25.000], ["M9", 612.160, 29.000], ["M9", 612.160, 33.000], ["M9", 612.160, 67.000],
  ["M9", 612.160, 71.000], ["M9", 612.160, 75.000], ["M9", 612.160, 79.000], ["M9", 612.160, 83.000],
  ["M9", 612.160, 117.000], ["M9", 612.160, 121.000], ["M9", 612.160, 125.000], ["M9", 612.160, 129.000],
  ["M9", 612.160, 133.000], ["M9", 612.160, 167.000], ["M9", 612.160, 171.000], ["M9", 612.160, 175.000],
  ["M9", 612.160, 179.000], ["M9", 612.160, 183.000], ["M9", 612.160, 217.000], ["M9", 612.160, 221.000],
  ["M9", 612.160, 225.000], ["M9", 612.160, 229.000], ["M9", 612.160, 233.000], ["M9", 655.360, 17.000],
  ["M9", 655.360, 21.000], ["M9", 655.360, 25.000], ["M9", 655.360, 29.000], ["M9", 655.360, 33.000],
  ["M9", 655.360, 67.000], ["M9", 655.360, 71.000], ["M9", 655.360, 75.000], ["M9", 655.360, 79.000],
  ["M9", 655.360, 83.000], ["M9", 655.360, 117.000], ["M9", 655.360, 121.000], ["M9", 655.360, 125.000],
  ["M9", 655.360, 129.000], ["M9", 655.360, 133.000], ["M9", 655.360, 167.000], ["M9", 655.360, 171.000],
  ["M9", 655.360, 175.000], ["M9", 655.360, 179.000], ["M9", 655.360, 183.000], ["M9", 655.360, 217.000],
  ["M9", 655.360, 221.000], ["M9", 655.360, 225.000], ["M9", 655.360, 229.000], ["M9", 655.360, 233.000],
  ["M9", 698.560, 17.000], ["M9", 698.560, 21.000], ["M9", 698.560, 25.000], ["M9", 698.560, 29.000],
  ["M9", 698.560, 33.000], ["M9", 698.560, 67.000], ["M9", 698.560, 71.000], ["M9", 698.560, 75.000],
  ["M9", 698.560, 79.000], ["M9", 698.560, 83.000], ["M9", 698.560, 117.000], ["M9", 698.560, 121.000],
  ["M9", 698.560, 125.000], ["M9", 698.560, 129.000], ["M9", 698.560, 133.000], ["M9", 698.560, 167.000],
  ["M9", 698.560, 171.000], ["M9", 698.560, 175.000], ["M9", 698.560, 179.000], ["M9", 698.560, 183.000],
  ["M9", 698.560, 217.000], ["M9", 698.560, 221.000], ["M9", 698.560, 225.000], ["M9", 698.560, 229.000],
  ["M9", 698.560, 233.000],
]
# VSS: 17 x 4 bumps of 16 um
sources.VSS = [
  ["M9", 25.760, 42.000], ["M9", 25.760, 46.000], ["M9", 25.760, 50.000], ["M9", 25.760, 54.000],
  ["M9", 25.760, 58.000], ["M9", 25.760, 92.000], ["M9", 25.760, 96.000], ["M9", 25.760, 100.000],
  ["M9", 25.760, 104.000], ["M9", 25.760, 108.000], ["M9", 25.760, 142.000], ["M9", 25.760, 146.000],
  ["M9", 25.760, 150.000], ["M9", 25.760, 154.000], ["M9", 25.760, 158.000], ["M9", 25.760, 192.000],
  ["M9", 25.760, 196.000], ["M9", 25.760, 200.000], ["M9", 25.760, 204.000], ["M9", 25.760, 208.000],
  ["M9", 68.960, 42.000], ["M9", 68.960, 46.000], ["M9", 68.960, 50.000], ["M9", 68.960, 54.000],
  ["M9", 68.960, 58.000], ["M9", 68.960, 92.000], ["M9", 68.960, 96.000], ["M9", 68.960, 100.000],
  ["M9", 68.960, 104.000], ["M9", 68.960, 108.000], ["M9", 68.960, 142.000], ["M9", 68.960, 146.000],
  ["M9", 68.960, 150.000], ["M9", 68.960, 154.000], ["M9", 68.960, 158.000], ["M9", 68.960, 192.000],
  ["M9", 68.960, 196.000], ["M9", 68.960, 200.000], ["M9", 68.960, 204.000], ["M9", 68.960, 208.000],
  ["M9", 112.160, 42.000], ["M9", 112.160, 46.000], ["M9", 112.160, 50.000], ["M9", 112.160, 54.000],
  ["M9", 112.160, 58.000], ["M9", 112.160, 92.000], ["M9", 112.160, 96.000], ["M9", 112.160, 100.000],
  ["M9", 112.160, 104.000], ["M9", 112.160, 108.000], ["M9", 112.160, 142.000], ["M9", 112.160, 146.000],
  ["M9", 112.160, 150.000], ["M9", 112.160, 154.000], ["M9", 112.160, 158.000], ["M9", 112.160, 192.000],
  ["M9", 112.160, 196.000], ["M9", 112.160, 200.000], ["M9", 112.160, 204.000], ["M9", 112.160, 208.000],
  ["M9", 155.360, 42.000], ["M9", 155.360, 46.000], ["M9", 155.360, 50.000], ["M9", 155.360, 54.000],
  ["M9", 155.360, 58.000], ["M9", 155.360, 92.000], ["M9", 155.360, 96.000], ["M9", 155.360, 100.000],
  ["M9", 155.360, 104.000], ["M9", 155.360, 108.000], ["M9", 155.360, 142.000], ["M9", 155.360, 146.000],
  ["M9", 155.360, 150.000], ["M9", 155.360, 154.000], ["M9", 155.360, 158.000], ["M9", 155.360, 192.000],
  ["M9", 155.360, 196.000], ["M9", 155.360, 200.000], ["M9", 155.360, 204.000], ["M9", 155.360, 208.000],
  ["M9", 198.560, 42.000], ["M9", 198.560, 46.000], ["M9", 198.560, 50.000], ["M9", 198.560, 54.000],
  ["M9", 198.560, 58.000], ["M9", 198.560, 92.000], ["M9", 198.560, 96.000], ["M9", 198.560, 100.000],
  ["M9", 198.560, 104.000], ["M9", 198.560, 108.000], ["M9", 198.560, 142.000], ["M9", 198.560, 146.000],
  ["M9", 198.560, 150.000], ["M9", 198.560, 154.000], ["M9", 198.560, 158.000], ["M9", 198.560, 192.000],
  ["M9", 198.560, 196.000], ["M9", 198.560, 200.000], ["M9", 198.560, 204.000], ["M9", 198.560, 208.000],
  ["M9", 241.760, 42.000], ["M9", 241.760, 46.000], ["M9", 241.760, 50.000], ["M9", 241.760, 54.000],
  ["M9", 241.760, 58.000], ["M9", 241.760, 92.000], ["M9", 241.760, 96.000], ["M9", 241.760, 100.000],
  ["M9", 241.760, 104.000], ["M9", 241.760, 108.000], ["M9", 241.760, 142.000], ["M9", 241.760, 146.000],
  ["M9", 241.760, 150.000], ["M9", 241.760, 154.000], ["M9", 241.760, 158.000], ["M9", 241.760, 192.000],
  ["M9", 241.760, 196.000], ["M9", 241.760, 200.000], ["M9", 241.760, 204.000], ["M9", 241.760, 208.000],
  ["M9", 284.960, 42.000], ["M9", 284.960, 46.000], ["M9", 284.960, 50.000], ["M9", 284.960, 54.000],
  ["M9", 284.960, 58.000], ["M9", 284.960, 92.000], ["M9", 284.960, 96.000], ["M9", 284.960, 100.000],
  ["M9", 284.960, 104.000], ["M9", 284.960, 108.000], ["M9", 284.960, 142.000], ["M9", 284.960, 146.000],
  ["M9", 284.960, 150.000], ["M9", 284.960, 154.000], ["M9", 284.960, 158.000], ["M9", 284.960, 192.000],
  ["M9", 284.960, 196.000], ["M9", 284.960, 200.000], ["M9", 284.960, 204.000], ["M9", 284.960, 208.000],
  ["M9", 328.160, 42.000], ["M9", 328.160, 46.000], ["M9", 328.160, 50.000], ["M9", 328.160, 54.000],
  ["M9", 328.160, 58.000], ["M9", 328.160, 92.000], ["M9", 328.160, 96.000], ["M9", 328.160, 100.000],
  ["M9", 328.160, 104.000], ["M9", 328.160, 108.000], ["M9", 328.160, 142.000], ["M9", 328.160, 146.000],
  ["M9", 328.160, 150.000], ["M9", 328.160, 154.000], ["M9", 328.160, 158.000], ["M9", 328.160, 192.000],
  ["M9", 328.160, 196.000], ["M9", 328.160, 200.000], ["M9", 328.160, 204.000], ["M9", 328.160, 208.000],
  ["M9", 371.360, 42.000], ["M9", 371.360, 46.000], ["M9", 371.360, 50.000], ["M9", 371.360, 54.000],
  ["M9", 371.360, 58.000], ["M9", 371.360, 92.000], ["M9", 371.360, 96.000], ["M9", 371.360, 100.000],
  ["M9", 371.360, 104.000], ["M9", 371.360, 108.000], ["M9", 371.360, 142.000], ["M9", 371.360, 146.000],
  ["M9", 371.360, 150.000], ["M9", 371.360, 154.000], ["M9", 371.360, 158.000], ["M9", 371.360, 192.000],
  ["M9", 371.360, 196.000], ["M9", 371.360, 200.000], ["M9", 371.360, 204.000], ["M9", 371.360, 208.000],
  ["M9", 414.560, 42.000], ["M9", 414.560, 46.000], ["M9", 414.560, 50.000], ["M9", 414.560, 54.000],
  ["M9", 414.560, 58.000], ["M9", 414.560, 92.000], ["M9", 414.560, 96.000], ["M9", 414.560, 100.000],
  ["M9", 414.560, 104.000], ["M9", 414.560, 108.000], ["M9", 414.560, 142.000], ["M9", 414.560, 146.000],
  ["M9", 414.560, 150.000], ["M9", 414.560, 154.000], ["M9", 414.560, 158.000], ["M9", 414.560, 192.000],
  ["M9", 414.560, 196.000], ["M9", 414.560, 200.000], ["M9", 414.560, 204.000], ["M9", 414.560, 208.000],
  ["M9", 457.760, 42.000], ["M9", 457.760, 46.000], ["M9", 457.760, 50.000], ["M9", 457.760, 54.000],
  ["M9", 457.760, 58.000], ["M9", 457.760, 92.000], ["M9", 457.760, 96.000], ["M9", 457.760, 100.000],
  ["M9", 457.760, 104.000], ["M9", 457.760, 108.000], ["M9", 457.760, 142.000], ["M9", 457.760, 146.000],
  ["M9", 457.760, 150.000], ["M9", 457.760, 154.000], ["M9", 457.760, 158.000], ["M9", 457.760, 192.000],
  ["M9", 457.760, 196.000], ["M9", 457.760, 200.000], ["M9", 457.760, 204.000], ["M9", 457.760, 208.000],
  ["M9", 500.960, 42.000], ["M9", 500.960, 46.000], ["M9", 500.960, 50.000], ["M9", 500.960, 54.000],
  ["M9", 500.960, 58.000], ["M9", 500.960, 92.000], ["M9", 500.960, 96.000], ["M9", 500.960, 100.000],
  ["M9", 500.960, 104.000], ["M9", 500.960, 108.000], ["M9", 500.960, 142.000], ["M9", 500.960, 146.000],
  ["M9", 500.960, 150.000], ["M9", 500.960, 154.000], ["M9", 500.960, 158.000], ["M9", 500.960, 192.000],
  ["M9", 500.960, 196.000], ["M9", 500.960, 200.000], ["M9", 500.960, 204.000], ["M9", 500.960, 208.000],
  ["M9", 544.160, 42.000], ["M9", 544.160, 46.000], ["M9", 544.160, 50.000], ["M9", 544.160, 54.000],
  ["M9", 544.160, 58.000], ["M9", 544.160, 92.000], ["M9", 544.160, 96.000], ["M9", 544.160, 100.000],
  ["M9", 544.160, 104.000], ["M9", 544.160, 108.000], ["M9", 544.160, 142.000], ["M9", 544.160, 146.000],
  ["M9", 544.160, 150.000], ["M9", 544.160, 154.000], ["M9", 544.160, 158.000], ["M9", 544.160, 192.000],
  ["M9", 544.160, 196.000], ["M9", 544.160, 200.000], ["M9", 544.160, 204.000], ["M9", 544.160, 208.000],
  ["M9", 587.360, 42.000], ["M9", 587.360, 46.000], ["M9", 587.360, 50.000], ["M9", 587.360, 54.000],
  ["M9", 587.360, 58.000], ["M9", 587.360, 92.000], ["M9", 587.360, 96.000], ["M9", 587.360, 100.000],
  ["M9", 587.360, 104.000], ["M9", 587.360, 108.000], ["M9", 587.360, 142.000], ["M9", 587.360, 146.000],
  ["M9", 587.360, 150.000], ["M9", 587.360, 154.000], ["M9", 587.360, 158.000], ["M9", 587.360, 192.000],
  ["M9", 587.360, 196.000], ["M9", 587.360, 200.000], ["M9", 587.360, 204.000], ["M9", 587.360, 208.000],
  ["M9", 630.560, 42.000], ["M9", 630.560, 46.000], ["M9", 630.560, 50.000], ["M9", 630.560, 54.000],
  ["M9", 630.560, 58.000], ["M9", 630.560, 92.000], ["M9", 630.560, 96.000], ["M9", 630.560, 100.000],
  ["M9", 630.560, 104.000], ["M9", 630.560, 108.000], ["M9", 630.560, 142.000], ["M9", 630.560, 146.000],
  ["M9", 630.560, 150.000], ["M9", 630.560, 154.000], ["M9", 630.560, 158.000], ["M9", 630.560, 192.000],
  ["M9", 630.560, 196.000], ["M9", 630.560, 200.000], ["M9", 630.560, 204.000], ["M9", 630.560, 208.000],
  ["M9", 673.760, 42.000], ["M9", 673.760, 46.000], ["M9", 673.760, 50.000], ["M9", 673.760, 54.000],
  ["M9", 673.760, 58.000], ["M9", 673.760, 92.000], ["M9", 673.760, 96.000], ["M9", 673.760, 100.000],
  ["M9", 673.760, 104.000], ["M9", 673.760, 108.000], ["M9", 673.760, 142.000], ["M9", 673.760, 146.000],
  ["M9", 673.760, 150.000], ["M9", 673.760, 154.000], ["M9", 673.760, 158.000], ["M9", 673.760, 192.000],
  ["M9", 673.760, 196.000], ["M9", 673.760, 200.000], ["M9", 673.760, 204.000], ["M9", 673.760, 208.000],
  ["M9", 716.960, 42.000], ["M9", 716.960, 46.000], ["M9", 716.960, 50.000], ["M9", 716.960, 54.000],
  ["M9", 716.960, 58.000], ["M9", 716.960, 92.000], ["M9", 716.960, 96.000], ["M9", 716.960, 100.000],
  ["M9", 716.960, 104.000], ["M9", 716.960, 108.000], ["M9", 716.960, 142.000], ["M9", 716.960, 146.000],
  ["M9", 716.960, 150.000], ["M9", 716.960, 154.000], ["M9", 716.960, 158.000], ["M9", 716.960, 192.000],
  ["M9", 716.960, 196.000], ["M9", 716.960, 200.000], ["M9", 716.960, 204.000], ["M9", 716.960, 208.000],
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
