# ===========================================================================
# vrf_top.toml: sign-off of the VRF top level
# ===========================================================================

include  = "signoff/vrf_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/vrf_top/synth/netlist.v"
def   = "build/vrf_top/final/vrf_top.def"
gds   = "build/vrf_top/final/vrf_top.gds"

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
lef  = "build/vrf_slice/final/vrf_slice.lef"
gds  = "build/vrf_slice/final/vrf_slice.gds"
lib  = { slow = "build/vrf_slice/final/vrf_slice_ss.lib", typical = "build/vrf_slice/final/vrf_slice_tt.lib", fast = "build/vrf_slice/final/vrf_slice_ff.lib" }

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
reason = "scan_mode bypasses the reset synchronizers, so the resets are data in shift mode"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location in layout"
