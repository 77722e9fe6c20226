# =============================================================================
# route.tcl : detailed routing, checks and hand-off views
# =============================================================================

source flow/common.tcl
source flow/routing.tcl

file mkdir $build_dir/route

# -----------------------------------------------------------------------------
# Hold in the test modes on global-route estimates
# -----------------------------------------------------------------------------
# Each mode is repaired in a session of its own (see flow/cts.tcl), and a
# last one with the functional constraints checks setup again.
set hold_db $build_dir/route/hold.odb
file copy -force $build_dir/grt/aytos.odb $hold_db
foreach mode {mbist shift func} {
    set log $build_dir/route/hold_$mode.log
    if {[catch {exec env HOLD_MODE=$mode HOLD_ESTIMATE=global_routing \
            HOLD_DB_IN=$hold_db HOLD_DB_OUT=$hold_db \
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

read_physical_views
read_timing_views slow
read_db $hold_db
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
set_estimates

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# Guides are made again for every net after the hold sessions' changes
set_routing_capacity
global_route -congestion_iterations 50
detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# -----------------------------------------------------------------------------
# Antennas left by the router
# -----------------------------------------------------------------------------
# Jumpers cannot be added once the nets are detail-routed, and the fillers
# leave no free site, so each round takes the fillers out, puts diodes beside
# the offending gates, fills again and routes incrementally.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route \
        -output_drc $build_dir/route/drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $build_dir/route/antenna.rpt

report_design_area

save_stage route
write_def $build_dir/route/aytos.def
write_verilog $build_dir/route/aytos.v
write_verilog -include_pwr_gnd $build_dir/route/aytos_pg.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_corners $build_dir/route/aytos
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators
