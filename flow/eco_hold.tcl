# =============================================================================
# eco_hold.tcl : hold repair in the test modes and on the egress outputs
# =============================================================================
# The layout flow repairs hold with the functional constraints, so paths that
# only the test modes time (BIST addresses into the frame buffer's port B,
# scan shift across the clock multiplexer) and the egress outputs, which the
# two-corner layout session leaves out, reach sign-off unrepaired. Each step
# runs in a session of its own (ECO_HOLD_STEP), from the database of the step
# before:
#
#   mbist   hold repair with constraints/mbist.sdc, slow and fast corners
#   shift   hold repair with constraints/shift.sdc, slow and fast corners
#   egress  delay cells ahead of the egress pads, timed with the fast corner
#           alone, as sign-off times the forwarded clock
#   route   legalization, routing of the changed nets, fillers and antennas
#
# Sign-off's parasitics of the ECO database (ECO_SPEF_DIR) time every net
# that the steps have not changed.

source flow/common.tcl
source flow/routing.tcl

set step        $::env(ECO_HOLD_STEP)
set db_in       $::env(ECO_HOLD_IN)
set db_out      $::env(ECO_HOLD_OUT)
set spef_dir    $::env(ECO_SPEF_DIR)
set hold_margin 0.05

# Egress outputs, timed against the forwarded tx_clk at their pins
set egress_ports {tx_data* tx_valid tx_last rx_ready}
set egress_delay_cell sg13g2_dlygate4sd3_1
set egress_max_cells  2

read_physical_views
if {$step eq "egress"} {
    read_timing_views fast
} else {
    read_timing_views {slow fast}
}
read_db $db_in
set block [ord::get_db_block]
file mkdir [file dirname $db_out]

# -----------------------------------------------------------------------------
# Snapshot of the database before the ECO: cells and the pins of each net
# -----------------------------------------------------------------------------
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc eco_snapshot_write {block path} {
    set out [open $path w]
    foreach inst [$block getInsts] {
        puts $out [list inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            puts $out [list net [$net getName] [eco_net_pins $net]]
        }
    }
    close $out
}

# Nets whose pins changed, are new, or touch a cell that moved or changed size
proc eco_touched_nets {block path} {
    set insts [dict create]
    set nets [dict create]
    set in [open $path r]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "inst"} {
            dict set insts [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set nets [lindex $line 1] [lindex $line 2]
        }
    }
    close $in
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $insts $name] || [dict get $insts $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    return [dict keys $touched]
}

proc read_mode {mode} {
    global spef_dir step
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$step eq "egress"} {
        read_spef $spef_dir/fast_1p32V_m40C.spef
    } else {
        read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
        read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
    }
}

proc report_hold {label} {
    puts "eco_hold $label"
    report_worst_slack -min
    report_tns -min
    report_worst_slack -max
}

# The global router must hold routes before the resizer edits a cell (its
# database callback crashes on a router without them, see flow/eco.tcl).
proc routes_for_callback {} {
    set_routing_capacity
    global_route -congestion_iterations 50
}

switch $step {
    mbist -
    shift {
        if {$step eq "mbist"} {
            eco_snapshot_write $block $::env(ECO_SNAPSHOT)
        }
        read_mode $step
        # With both corners loaded the forwarded clock's latency mixes them,
        # as in the layout flow; the egress outputs have a step of their own.
        set_false_path -to [get_ports $egress_ports]
        report_hold "$step before"
        report_checks -path_delay min -group_path_count 3 -sort_by_slack
        remove_fillers
        routes_for_callback
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
        report_hold "$step after"
    }
    egress {
        read_mode func
        report_hold "egress before"
        remove_fillers
        routes_for_callback
        # Delay cells are placed by script rather than by repair_timing. The
        # egress paths end on the forwarded tx_clk, whose latency is only
        # right with one corner loaded, and the resizer can crash where a
        # clock is the data. One cell at a time goes ahead of each failing
        # pad, up to two, which the slow corner's output setup slack of
        # about 2.3 ns (sign-off, run 06) can carry.
        set inserted 0
        for {set round 1} {$round <= $egress_max_cells} {incr round} {
            set failing 0
            foreach port [get_ports $egress_ports] {
                set name [get_full_name $port]
                set path [find_timing_paths -to $port -path_delay min]
                if {[llength $path] == 0} {
                    continue
                }
                set slack [get_property [lindex $path 0] slack]
                if {$slack >= $hold_margin} {
                    continue
                }
                incr failing
                set pad_pin ""
                foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                    set pad [$iterm getInst]
                    foreach pin [$pad getITerms] {
                        if {[[$pin getMTerm] getName] eq "c2p"} {
                            set pad_pin $pin
                        }
                    }
                }
                if {$pad_pin eq ""} {
                    error "no pad input found for $name"
                }
                set pad_net [$pad_pin getNet]
                set pad_name [[$pad_pin getInst] getName]
                insert_buffer -buffer_cell $egress_delay_cell -net [$pad_net getName] \
                    -load_pins [get_pins $pad_name/c2p] \
                    -buffer_name egress_hold_${round}_[regsub -all {[^A-Za-z0-9]} $name _]
                incr inserted
                puts [format "egress %-12s hold %.3f ns, delay cell %d" $name $slack $round]
            }
            if {$failing == 0} {
                break
            }
        }
        puts "egress: $inserted delay cells"
        report_checks -path_delay min -to [get_ports $egress_ports] -group_path_count 5 -sort_by_slack
        report_hold "egress after"
    }
    route {
        source flow/eco_reroute.tcl
    }
    default {
        error "unknown ECO_HOLD_STEP $step"
    }
}

write_db $db_out
