# =============================================================================
# cts.tcl : clock trees, then setup and hold repair at both corners
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views {slow fast}
read_db $build_dir/place/aytos.odb
read_sdc constraints/layout.sdc
set_estimates

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most eight sinks. Buffers every 200 um on the trunks gave 0.6 ns less
# insertion delay than every 100 um. With sg13g2_buf_16 in the list the
# builder used it for every buffer, which took half the idle power.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 200

# The constraints are read again once the tree exists, and the clocks they
# create are then propagated.
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]

source flow/clock_balance.tcl
detailed_placement

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# Global-route parasitics read about 0.6 ns worse than these estimates on
# long nets, so setup keeps a margin.
repair_timing -setup -setup_margin 0.2 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage cts

# -----------------------------------------------------------------------------
# Hold in the test modes
# -----------------------------------------------------------------------------
# OpenSTA keeps every constraint read in a session, so each test mode is
# repaired in a session of its own on the saved stage, and a last session
# with the functional constraints checks setup again.
foreach mode {mbist shift func} {
    set log $build_dir/cts/hold_$mode.log
    if {[catch {exec env HOLD_MODE=$mode HOLD_ESTIMATE=placement \
            HOLD_DB_IN=$build_dir/cts/aytos.odb HOLD_DB_OUT=$build_dir/cts/aytos.odb \
            openroad -exit flow/hold_mode.tcl > $log 2>@1} message]} {
        error "hold repair in $mode failed, see $log: $message"
    }
    set report [open $log]
    foreach line [split [read $report] \n] {
        if {[regexp {^(hold_mode|worst slack|tns|\[INFO RSZ-00(32|46|40|51)\])} $line]} {
            puts $line
        }
    }
    close $report
}
