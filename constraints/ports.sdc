# =============================================================================
# ports.sdc : board drivers, loads and port budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Board
# -----------------------------------------------------------------------------
set clock_ports  [get_ports {core_clk rx_clk ring_clk}]
set input_ports  [all_inputs]
set output_ports [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_load 8.0 $output_ports

# -----------------------------------------------------------------------------
# Ingress, against rx_clk at its pin
# -----------------------------------------------------------------------------
set ingress_inputs [get_ports {rx_data[*] rx_valid rx_last tx_ready}]
set_input_delay -clock rx_clk -max 4.5 $ingress_inputs
set_input_delay -clock rx_clk -min 1.0 $ingress_inputs

# -----------------------------------------------------------------------------
# Egress, against the forwarded tx_clk at its pin
# -----------------------------------------------------------------------------
# rx_ready is sampled by the host on tx_clk, because its clock-to-pad delay
# leaves nothing of a budget against rx_clk.
set egress_outputs [get_ports {tx_data[*] tx_valid tx_last rx_ready}]
set_output_delay -clock tx_clk -max 4.0 $egress_outputs
set_output_delay -clock tx_clk -min 0.0 $egress_outputs

# -----------------------------------------------------------------------------
# Register ring, against ring_clk at its pin
# -----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_sdi ring_upd}]
set_input_delay  -clock ring_clk -max 18.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_sdo]

# -----------------------------------------------------------------------------
# Scan ports, against each chain's clock at its pin
# -----------------------------------------------------------------------------
# Outside scan shift these pins carry no data. Inputs keep the budget of
# their chain's functional port (half a period on core_clk) so that every
# path stays bounded; shift.sdc sets the tester's.
set_input_delay  -clock core_clk -max 4.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  -clock core_clk -min 1.0 [get_ports {scan_in[0] scan_in[1]}]

set_input_delay  -clock rx_clk -max 4.5 [get_ports {scan_in[2]}]
set_input_delay  -clock rx_clk -min 1.0 [get_ports {scan_in[2]}]

set_input_delay  -clock ring_clk -max 18.0 [get_ports {scan_in[3]}]
set_input_delay  -clock ring_clk -min 1.0  [get_ports {scan_in[3]}]

# A scan output follows the last flop of its chain, which in the functional
# modes is ordinary state. It keeps its chain's output budget so that every
# output is bounded, but its 30 mA pad alone takes about 5 ns into 8 pF, so
# no core-clock budget fits, and nothing reads the pin outside shift: the
# paths to it are false in the functional modes.
set_output_delay -clock core_clk -max 4.0  [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock rx_clk   -max 4.0  [get_ports {scan_out[2]}]
set_output_delay -clock rx_clk   -min 0.0  [get_ports {scan_out[2]}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {scan_out[3]}]
set_output_delay -clock ring_clk -min 0.0  [get_ports {scan_out[3]}]
set_false_path -to [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset pin is asynchronous and reaches only reset synchronizers, so its
# path is bounded to one core period and has no hold relation.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
