# =============================================================================
# place.tcl : global placement, electrical repair and legalization
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/pdn/aytos.odb
read_sdc constraints/layout.sdc
set_estimates

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Synthesis leaves one tie cell for every constant pin, among them the reset
# pins of some 7,400 flops without a reset. Each placed group of up to eight
# loads gets its own tie cell, within the kit's fanout limit.
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO

# -----------------------------------------------------------------------------
# Spare groups and scan chains
# -----------------------------------------------------------------------------
source flow/spares.tcl
source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
