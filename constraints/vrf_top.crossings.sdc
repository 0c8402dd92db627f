# ===========================================================================
# vrf_top.crossings.sdc: register-port crossings and asynchronous resets
# ===========================================================================

# clk and reg_clk are unrelated, so no path between them is timed as a
# transfer. Each crossing below is bounded to one core period instead
# (-ignore_clock_latency) and has no hold check. The bound keeps the request
# and acknowledge fresh at their synchronizers, and it lets the address, data
# and read data settle well inside the two cycles of their own clock that
# pass before the synchronized handshake selects them.

# One core period of the mode: 938 ps in func, the 10 ns shift clock in shift
set crossing_bound   [get_property [get_clocks clk] period]

set request          [get_cells u_reg_port.request_q*]
set request_sync     [get_cells u_reg_port.u_request_sync.sync_stage1_q*]
set port_bus         [get_cells {u_reg_port.write_q* u_reg_port.address_q* u_reg_port.write_data_q*}]
set acknowledge      [get_cells u_reg_port.core_ack_q*]
set acknowledge_sync [get_cells u_reg_port.u_ack_sync.sync_stage1_q*]
set read_bus         [get_cells u_reg_port.core_read_data_q*]

# ---------------------------------------------------------------------------
# reg_clk to clk
# ---------------------------------------------------------------------------

# Request into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to $request_sync
# No hold check across unrelated clocks
set_false_path -hold -from $request -to $request_sync

# Write, address and data: held by the handshake while the request is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from $port_bus -to [get_clocks clk]
# No hold check across unrelated clocks
set_false_path -hold -from $port_bus -to [get_clocks clk]

# ---------------------------------------------------------------------------
# clk to reg_clk
# ---------------------------------------------------------------------------

# Acknowledge into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# No hold check across unrelated clocks
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Read data: loaded with the acknowledge and held until the request falls
set_max_delay $crossing_bound -ignore_clock_latency -from $read_bus -to [get_clocks reg_clk]
# No hold check across unrelated clocks
set_false_path -hold -from $read_bus -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset asserts its synchronizer without a clock. The bound keeps the
# assertion within one core period of the pin.
set core_reset_stages [get_cells u_core_reset.reset_stage*]
set reg_reset_stages  [get_cells u_reg_reset.reset_stage*]

# rst_n into the core reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
# Release is resolved by the synchronizer, so no removal check from the pin
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages

# reg_rst_n into the register-port reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_stages
# Release is resolved by the synchronizer, so no removal check from the pin
set_false_path -hold -from [get_ports reg_rst_n] -to $reg_reset_stages
