# =============================================================================
# eco_hold.tcl : slew, test-mode and egress repair on the routed chip
# =============================================================================
# The layout flow repairs hold with the functional constraints, so paths that
# only the test modes time (BIST addresses into the frame buffer's port B,
# scan shift across the clock multiplexer) and the egress outputs, which the
# two-corner layout session leaves out, reach sign-off unrepaired. So do a
# few slew and capacitance misses on nets that detour round a macro row,
# which the earlier stages' estimates cross in a straight line. Each step
# runs in a session of its own (ECO_HOLD_STEP), from the database of the step
# before:
#
#   clock       a buffer beside the registers of a clock net whose pins
#               exceed the clock-pin slew at the slow corner
#   electrical  slew and capacitance at the slow corner: the driver sized
#               up, or a buffer behind a delay cell or other fixed cell
#   mbist       setup and hold repair with constraints/mbist.sdc, slow and
#               fast corners
#   shift       hold repair with constraints/shift.sdc, slow and fast corners
#   func        hold repair with constraints/func.sdc, slow and fast corners
#   egress      delay cells ahead of the egress pads, timed with the fast
#               corner alone, as sign-off times the forwarded clock
#   route       legalization, routing of the changed nets, fillers and
#               antennas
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
# Sign-off read tx_data[6] 0.066 ns below this step's own figure (run 13),
# which reads the kit's newer Liberty, so the egress margin is wider.
set egress_margin     0.15

# Clock-pin slew and electrical limits are judged at the slow corner, and the
# forwarded clock with one corner alone.
set step_corners [dict create clock slow electrical slow egress fast]
set corners {slow fast}
if {[dict exists $step_corners $step]} {
    set corners [dict get $step_corners $step]
}
set corner_spef [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

read_physical_views
read_timing_views $corners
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
    global spef_dir corners corner_spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    # Wire RC for the resizer's own checks; every net keeps sign-off's
    # parasitics (see flow/eco.tcl)
    set_estimates
    if {[llength $corners] == 1} {
        read_spef $spef_dir/[dict get $corner_spef $corners].spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/[dict get $corner_spef $corner].spef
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
# Global routing leaves the timer on its own route estimates, which read
# 0.6 ns of hold slack too little at SRAM BIST pins in shift (run 16), so
# sign-off's parasitics are read again after it.
proc routes_for_callback {} {
    global spef_dir corners corner_spef
    set_routing_capacity
    global_route -congestion_iterations 50
    if {[llength $corners] == 1} {
        read_spef $spef_dir/[dict get $corner_spef $corners].spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/[dict get $corner_spef $corner].spef
    }
}

# Worst rising or falling slew at a pin of the loaded corner
proc pin_slew {name} {
    set pin [sta::find_pin $name]
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Pins over a slew or capacitance limit, read from the timer's own report
proc limit_violators {path} {
    report_check_types -max_slew -max_capacitance -violators > $path
    set pins {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $in
    return [lsort -unique $pins]
}

# The first step of a stage records the database that it starts from, which
# the route step compares with to find the nets to route again.
if {$step ne "route" && ![file exists $::env(ECO_SNAPSHOT)]} {
    eco_snapshot_write $block $::env(ECO_SNAPSHOT)
}

switch $step {
    clock {
        read_mode func
        remove_fillers
        routes_for_callback
        # A leaf net can reach registers across a macro, where its route
        # detours round the macro's end (u_key0 and u_key1 read registers
        # south of u_fresh, 389.6 ps in run 12). Its registers over the limit
        # get a buffer of their own, placed at their centre, so the long wire
        # ends on one buffer input. Sign-off holds clock pins to 150 ps at the
        # typical corner; the slow corner is held to it too, with a margin for
        # the kit's newer Liberty that this session reads.
        set clock_slew_target 0.145
        set clock_group_span  120.0
        set over [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(sdf|df)} [[$inst getMaster] getName]]} {
                continue
            }
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set slew [pin_slew [iterm_name $iterm]]
            if {$slew > $clock_slew_target} {
                dict lappend over [[$iterm getNet] getName] $iterm
                puts [format "clock: %-48s %.3f ns" [iterm_name $iterm] $slew]
            }
        }
        set count 0
        set dbu [$block getDbUnitsPerMicron]
        dict for {name iterms} $over {
            # Registers farther apart than the span go to separate buffers
            set groups [dict create]
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                set key [expr {int($x / $dbu / $clock_group_span)}],[expr {int($y / $dbu / $clock_group_span)}]
                dict lappend groups $key $iterm
            }
            dict for {key group} $groups {
                set pins {}
                foreach iterm $group {
                    lappend pins [sta::find_pin [iterm_name $iterm]]
                }
                insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $pins \
                    -location [centre $group] \
                    -buffer_name eco_clock_$count -net_name eco_clock_net_$count
                incr count
            }
        }
        puts "clock: [dict size $over] nets over [expr {$clock_slew_target * 1000}] ps, $count buffers"
    }
    electrical {
        read_mode func
        remove_fillers
        routes_for_callback
        # Most misses are a weak driver on a net that detours round a macro
        # row: a placement buffer or a hold delay cell whose load sits in a
        # key or subkey channel. A buffer or inverter is sized up. Any other
        # driver (a delay cell has no stronger variant) gets a buffer at its
        # own location, which takes the long wire.
        set report_path [file dirname $db_out]/electrical_violators.rpt
        set inserted 0
        set sized [dict create]
        foreach name [limit_violators $report_path] {
            set pin [sta::find_pin $name]
            if {$pin eq ""} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set driver_cell [get_cells -of_objects $driver]
            set driver_name [get_full_name $driver_cell]
            set master [get_property $driver_cell ref_name]
            if {[string match sg13g2_IOPad* $master] || [dict exists $sized $driver_name]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master]} {
                dict set sized $driver_name $master
                continue
            }
            set inst [$block findInst $driver_name]
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_drive_$inserted -net_name eco_drive_net_$inserted
            dict set sized $driver_name inserted
            incr inserted
            puts "electrical: $name over its limit, buffer behind $driver_name ($master)"
        }
        # Sizing comes after the last inserted buffer (EST-0104), one step at
        # a time while a sized driver's net still misses.
        set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                   sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
        set resize [dict filter $sized value sg13g2_*]
        for {set round 1} {$round <= 3 && [dict size $resize] > 0} {incr round} {
            dict for {driver_name master} $resize {
                set next [lindex $steps [expr {[lsearch $steps $master] + 1}]]
                replace_cell [sta::find_instance $driver_name] $next
                puts "electrical: $driver_name $master -> $next (round $round)"
            }
            set resize [dict create]
            foreach name [limit_violators $report_path] {
                set pin [sta::find_pin $name]
                if {$pin eq ""} {
                    continue
                }
                set net [get_nets -of_objects $pin]
                set driver [get_pins -of_objects $net -filter "direction == output"]
                if {[llength $driver] != 1} {
                    continue
                }
                set driver_cell [get_cells -of_objects $driver]
                set master [get_property $driver_cell ref_name]
                if {[dict exists $sized [get_full_name $driver_cell]] && [regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master]} {
                    dict set resize [get_full_name $driver_cell] $master
                }
            }
        }
        puts "electrical: $inserted buffers, [expr {[dict size $sized] - $inserted}] drivers sized"
        limit_violators $report_path
    }
    func -
    mbist -
    shift {
        read_mode $step
        # With both corners loaded the forwarded clock's latency mixes them,
        # as in the layout flow; the egress outputs have a step of their own.
        set_false_path -to [get_ports $egress_ports]
        report_hold "$step before"
        report_checks -path_delay min -group_path_count 3 -sort_by_slack
        remove_fillers
        routes_for_callback
        # BIST has setup paths of its own. Hold cells that the functional and
        # shift sessions put on scan_in[2] (0.85 ns of hold slack to spare
        # in shift, run 12) leave it 0.54 ns short of the crossing bound in
        # mbist, where its first register runs on core_clk; unbuffering and
        # sizing take them back. The shift step that follows keeps its hold.
        if {$step eq "mbist"} {
            repair_timing -setup -setup_margin $hold_margin -skip_pin_swap -skip_buffering
            report_checks -path_delay max -group_path_count 3 -sort_by_slack
        }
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
                if {$slack >= $egress_margin} {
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

# New cells are legalized before the next step's routes: a hold buffer left
# where the resizer put it, on an SRAM's pin edge, has no routing capacity
# under it and stops the next global route (GRT-0116).
if {$step ne "route"} {
    detailed_placement
}

write_db $db_out
