# =============================================================================
# extract.tcl : wire calibration inputs from a routed database
# =============================================================================

source flow/common.tcl

set rc_dir $::env(RC_DIR)

read_physical_views
read_timing_views typ
read_db $build_dir/route/aytos.odb
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
set_estimates
file mkdir $rc_dir

# -----------------------------------------------------------------------------
# Steiner lengths and net classes
# -----------------------------------------------------------------------------
# Placement estimates at 0.1 fF/um on every net give each net's Steiner
# length. A second pass at 0.2 fF/um on clock nets marks the nets that the
# estimator times with the clock figures, which are the clock nets that
# drive no register.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-4
set_wire_rc -clock  -resistance 1e-3 -capacitance 1e-4
estimate_parasitics -placement -spef_file $rc_dir/steiner.spef

set_wire_rc -clock  -resistance 1e-3 -capacitance 2e-4
estimate_parasitics -placement -spef_file $rc_dir/classes.spef

# -----------------------------------------------------------------------------
# Nominal extraction
# -----------------------------------------------------------------------------
extract_corners $rc_dir/aytos
