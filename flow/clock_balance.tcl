# =============================================================================
# clock_balance.tcl : latency balancing between gated clock subtrees
# =============================================================================

# The tree builder makes one subtree for each clock gate and for the free
# registers, and leaves their latencies up to 1.4 ns apart. Each subtree
# whose mean sink arrival is early is given a chain of buffers, up to the
# latest subtree of the same clock. The chain goes behind the gate, where it
# stops with its registers when the gate is off; ahead of a gate it drew
# 2.6 mW of idle power.

set balance_buffer    sg13g2_buf_2
set balance_tolerance 0.08
set balance_rounds    3

proc clock_tree_cell {master} {
    return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc clock_gate_cell {master} {
    return [regexp {^sg13g2_s?lgcp_} $master]
}

# Net driver as an iterm, or "" for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks from a sink back to the top of its subtree. Returns the head iterm
# (clock gate input, or the input of the topmost free buffer), the source pad
# and whether the head can take delay.
proc subtree_head {sink} {
    set head $sink
    while {1} {
        set net [$head getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list $head "" 0]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[clock_tree_cell $master]} {
            set head [$inst findITerm A]
        } elseif {[clock_gate_cell $master]} {
            return [list [$inst findITerm CLK] [subtree_pad [$inst findITerm CLK]] 1]
        } elseif {[string match sg13g2_IOPad* $master]} {
            return [list $head [$inst getName] [expr {$head ne $sink}]]
        } else {
            return [list $head "" 0]
        }
    }
}

proc subtree_pad {iterm} {
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [$inst getName]
        } elseif {[clock_tree_cell $master]} {
            set iterm [$inst findITerm A]
        } elseif {[clock_gate_cell $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# -----------------------------------------------------------------------------
# Sinks: register clock pins and SRAM clock pins
# -----------------------------------------------------------------------------
proc clock_sinks {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^sg13g2_(sdf|df)} $name]} {
            set iterm [$inst findITerm CLK]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sinks $iterm
            }
        } elseif {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend sinks $iterm
                }
            }
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Balancing rounds
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set balance_count 0

for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement

    set groups [dict create]
    set heads  [dict create]
    foreach sink [clock_sinks $block] {
        lassign [subtree_head $sink] head pad movable
        if {$pad eq ""} {
            continue
        }
        set arrival [get_property [sta::find_pin [iterm_name $sink]] arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} {
            continue
        }
        set key [iterm_name $head]
        dict set heads $key [list $head $pad $movable]
        dict lappend groups $key $arrival
    }

    # Latest subtree mean of each clock
    set latest [dict create]
    set means  [dict create]
    dict for {key arrivals} $groups {
        set pad  [lindex [dict get $heads $key] 1]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $key $mean
        if {![dict exists $latest $pad] || $mean > [dict get $latest $pad]} {
            dict set latest $pad $mean
        }
    }

    set inserted 0
    dict for {key mean} $means {
        lassign [dict get $heads $key] head pad movable
        set late [expr {[dict get $latest $pad] - $mean}]
        if {!$movable || $late < $balance_tolerance} {
            continue
        }

        # One buffer gives about 0.12 ns at the slow corner; a round adds at
        # most what half the gap calls for, so the next one can correct.
        set count [expr {max(1, int($late / 0.12 / ($round < $balance_rounds ? 1.5 : 1.0)))}]
        set inst  [$head getInst]
        lassign [$inst getLocation] x y
        set dbu   [$block getDbUnitsPerMicron]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set n 0} {$n < $count} {incr n} {
            if {[clock_gate_cell [[$inst getMaster] getName]]} {
                # Behind the gate: the new buffer takes every load of its output
                insert_buffer -buffer_cell $balance_buffer -net [[[$inst findITerm GCLK] getNet] getName] \
                    -location $location \
                    -buffer_name clock_balance_$balance_count \
                    -net_name clock_balance_net_$balance_count
            } else {
                insert_buffer -buffer_cell $balance_buffer -net [[$head getNet] getName] \
                    -load_pins [list [iterm_name $head]] \
                    -location $location \
                    -buffer_name clock_balance_$balance_count \
                    -net_name clock_balance_net_$balance_count
            }
            incr balance_count
            incr inserted
        }
    }
    puts "clock balance round $round: [dict size $means] subtrees, $inserted buffers"
    dict for {pad value} $latest {
        puts [format "  %-20s latest subtree mean %.3f ns" $pad $value]
    }
    if {$inserted == 0} {
        break
    }
}
