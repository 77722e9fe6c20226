# =============================================================================
# mbist.sdc : memory BIST mode constraints
# =============================================================================

source constraints/clocks.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# BIST runs on the core clock with the BIST-enable register high
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST-enable register and its copies in the SRAM wrappers
# The filter keeps out tie cells, which the layout names after their loads
set bist_enables [get_cells -filter "ref_name =~ sg13g2_*df*" {u_core.u_mbist.bist_en_q$* u_core.u_*.bist_en_q$* u_core.u_*.bist_en_?_q$*}]
set_case_analysis 1 [get_pins -of_objects $bist_enables -filter "direction == output"]

# The frame buffer's port B runs on the core clock: the rx_clk branch of its
# clock multiplexer is off.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_core.u_fbuf*.g_b_mux.u_clock_mux.a_on_q$*}] -filter "direction == output"]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_core.u_fbuf*.g_b_mux.u_clock_mux.b_on_q$*}] -filter "direction == output"]
# The timer passes a clock through a gate whose enable is constant, so the
# idle branch is cut here as well.
set_disable_timing -from CLK -to GCLK [get_cells {u_core.u_fbuf*.g_b_mux.u_clock_mux.u_gate_a.u_icg}]

source constraints/ports.sdc

# -----------------------------------------------------------------------------
# Scan input of chain 2
# -----------------------------------------------------------------------------
# The chain's first register sits in the frame buffer's port B, which runs on
# core_clk in BIST, so the pin is budgeted against core_clk like the core
# chains' inputs. Against rx_clk it was bounded as a crossing with no clock
# latency, and the hold delay that shift needs on it (2.2 ns at the slow
# corner) left it 0.29 ns over that bound.
set_input_delay  -clock core_clk -max 4.0 [get_ports {scan_in[2]}]
set_input_delay  -clock core_clk -min 1.0 [get_ports {scan_in[2]}]
