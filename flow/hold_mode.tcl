# =============================================================================
# hold_mode.tcl : timing repair of one mode on a placed or routed stage
# =============================================================================

source flow/common.tcl
source flow/routing.tcl

set mode        $::env(HOLD_MODE)
set db_in       $::env(HOLD_DB_IN)
set db_out      $::env(HOLD_DB_OUT)
set estimate    $::env(HOLD_ESTIMATE)
set hold_margin 0.05
set setup_margin [expr {$estimate eq "placement" ? 0.2 : 0.1}]

read_physical_views
read_timing_views {slow fast}
read_db $db_in
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc constraints/layout.sdc
} else {
    read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
set_estimates

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_placement_padding -global -left 1 -right 1

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# On a routed stage the fillers come out for the new cells, and the global
# routes are made again for the estimates and the resizer's own rerouting.
if {$estimate eq "global_routing"} {
    remove_fillers
    set_routing_capacity
    global_route -congestion_iterations 50
}
estimate_parasitics -$estimate
puts "hold_mode $mode on $estimate estimates: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Egress outputs end on the forwarded tx_clk, whose latency mixes the two
# corners loaded here. They are repaired at the fast corner alone in the
# hold ECO (flow/eco_hold.tcl).
# BIST mode has setup paths of its own (the frame buffer's port B read on
# the core clock), which missed by 0.22 ns on the clock-tree estimates, so it
# is repaired for setup as well.
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
} else {
    set_false_path -to [get_ports {tx_data* tx_valid tx_last rx_ready}]
    report_checks -path_delay min -group_path_count 3 -sort_by_slack
    if {$mode eq "mbist"} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
if {$estimate eq "global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
} else {
    detailed_placement
}
check_placement -verbose

estimate_parasitics -$estimate
puts "hold_mode $mode on $estimate estimates: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
if {$mode eq "func"} {
    set worst 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "hold_mode worst register clock pin slew %.3f ns at %s" $worst $worst_pin]
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $db_out
