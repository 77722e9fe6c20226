# =============================================================================
# scan_stitch.tcl : scan chains stitched by clock domain and placement
# =============================================================================

namespace eval scan_stitch {

variable block [ord::get_db_block]

# Chain number, clock port
variable chain_domains {0 core_clk 1 core_clk 2 rx_clk 3 ring_clk}

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_pad {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan stitch: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "scan stitch: no pad on port $port"
}

proc pad_core_net {port} {
    set net [[[port_pad $port] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "scan stitch: pad of $port drives no core net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Clock domain tracing
# -----------------------------------------------------------------------------
variable domain_of_net [dict create]

proc buffer_input {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $name]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock gate driving a net through buffers, or NULL
proc gate_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            return $inst
        }
        set input [buffer_input $inst]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

proc clock_domain {net depth} {
    variable domain_of_net
    variable test_mode_net
    if {$net eq "NULL" || $depth > 64} {
        return ""
    }
    set key [$net getId]
    if {[dict exists $domain_of_net $key]} {
        return [dict get $domain_of_net $key]
    }

    set domain ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin  [[$driver getMTerm] getName]
        if {$pin eq "p2c"} {
            set pad_net [[$inst findITerm pad] getNet]
            if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]] == 1} {
                set domain [[lindex [$pad_net getBTerms] 0] getName]
            }
        } elseif {$pin eq "GCLK"} {
            set domain [clock_domain [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
        } elseif {[buffer_input $inst] ne "NULL"} {
            set domain [clock_domain [[buffer_input $inst] getNet] [expr {$depth + 1}]]
        } else {
            # A gate that merges clocks is a clock multiplexer. In test mode
            # only the branch whose clock gate is held open by test_mode runs.
            set active {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set gate [gate_behind [$iterm getNet]]
                if {$gate ne "NULL" && [[$gate findITerm SCE] getNet] eq $test_mode_net} {
                    lappend active $iterm
                }
            }
            if {[llength $active] == 1} {
                set domain [clock_domain [[lindex $active 0] getNet] [expr {$depth + 1}]]
            }
        }
    }

    dict set domain_of_net $key $domain
    return $domain
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------
variable test_mode_net [pad_core_net test_mode]
variable scan_en_net   [pad_core_net scan_en]

variable flops_of [dict create core_clk {} rx_clk {} ring_clk {}]
variable plain_flops 0
variable spare_flops 0
variable lost {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || ![string match sg13g2_*df* [$master getName]]} continue
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        incr plain_flops
        continue
    }

    # Spare flops have their clock tied off
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver [driver_of $clock_net]
    if {$clock_driver ne "NULL" && [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]} {
        incr spare_flops
        continue
    }

    set domain [clock_domain $clock_net 0]
    if {![dict exists $flops_of $domain]} {
        lappend lost "[plain_name $inst] ([expr {$domain eq "" ? "no clock pad" : $domain}])"
        continue
    }
    dict lappend flops_of $domain [concat [list $inst] [center $inst]]
}

if {[llength $lost] > 0} {
    foreach name [lrange $lost 0 19] {
        puts "scan stitch: no shift clock for $name"
    }
    error "scan stitch: [llength $lost] scan flops without a shift clock domain"
}
if {$plain_flops > 0} {
    puts "scan stitch: warning, $plain_flops flops without scan left out of the chains"
}
puts "scan stitch: $spare_flops spare flops with a tied clock left out of the chains"

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Horizontal bands walked alternately left and right. The band count that
# keeps the wire shortest for points spread evenly over a box is
# sqrt(n * height / (3 * width)).
proc serpentine {flops start_x start_y} {
    set x_values [lmap flop $flops {lindex $flop 1}]
    set y_values [lmap flop $flops {lindex $flop 2}]
    set x_low  [tcl::mathfunc::min {*}$x_values]
    set x_high [tcl::mathfunc::max {*}$x_values]
    set y_low  [tcl::mathfunc::min {*}$y_values]
    set y_high [tcl::mathfunc::max {*}$y_values]
    set width  [expr {max(1.0, $x_high - $x_low)}]
    set height [expr {max(1.0, $y_high - $y_low)}]
    set bands  [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
    set band_height [expr {$height / $bands}]

    set members [dict create]
    foreach flop $flops {
        set band [expr {min($bands - 1, int(([lindex $flop 2] - $y_low) / $band_height))}]
        dict lappend members $band $flop
    }

    set band_order [lsort -integer [dict keys $members]]
    if {$start_y > ($y_low + $y_high) / 2} {
        set band_order [lreverse $band_order]
    }
    set rising [expr {$start_x < ($x_low + $x_high) / 2}]

    set order {}
    foreach band $band_order {
        set row [lsort -integer -index 1 [dict get $members $band]]
        if {!$rising} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set rising [expr {!$rising}]
    }
    return $order
}

# No chain ends on a synchronizer's first stage. The long route and buffers
# to the scan_out pad would load it and eat into the time it has to settle.
proc first_stage {inst} {
    return [regexp {(stage1_q|sync1_q)} [plain_name $inst]]
}

proc move_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index 0]]} {
            set flop [lindex $order $index]
            return [linsert [lreplace $order $index $index] end $flop]
        }
    }
    error "scan stitch: a chain holds synchronizer first stages only"
}

# Core flops split at the median x into a left and a right chain
set core_flops [lsort -integer -index 1 [dict get $flops_of core_clk]]
set half [expr {([llength $core_flops] + 1) / 2}]
variable members [dict create \
    0 [lrange $core_flops 0 [expr {$half - 1}]] \
    1 [lrange $core_flops $half end] \
    2 [dict get $flops_of rx_clk] \
    3 [dict get $flops_of ring_clk]]

variable chains [dict create]
dict for {chain domain} $chain_domains {
    set flops [dict get $members $chain]
    if {[llength $flops] == 0} {
        error "scan stitch: chain $chain ($domain) has no flops"
    }
    lassign [center [port_pad "scan_in\[$chain\]"]] start_x start_y
    dict set chains $chain [move_end [serpentine $flops $start_x $start_y]]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
variable released {}

proc attach {iterm net} {
    variable released
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
    }
    $iterm connect $net
}

proc output_net {inst} {
    variable block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[plain_name $inst]_q"]
        $q connect $net
    }
    return $net
}

dict for {chain order} $chains {
    set previous [pad_core_net "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        attach [$inst findITerm SCD] $previous
        attach [$inst findITerm SCE] $scan_en_net
        set previous [output_net $inst]
    }

    set c2p [[port_pad "scan_out\[$chain\]"] findITerm c2p]
    set driver [driver_of [$c2p getNet]]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [plain_name [$driver getInst]], not a tie cell"
    }
    attach $c2p $previous
}

# Tie cells left without loads
variable removed 0
foreach net [lsort -unique $released] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------
file mkdir $::build_dir/place
set chain_file [open $::build_dir/place/scan_chains.txt w]
dict for {chain order} $chains {
    set domain [dict get $chain_domains $chain]
    puts $chain_file "chain $chain $domain [llength $order]"
    foreach flop $order {
        puts $chain_file [plain_name [lindex $flop 0]]
    }
    puts [format "scan chain %d  %-8s  %5d flops" $chain $domain [llength $order]]
}
close $chain_file
puts "scan stitch: $removed tie cells removed"

}
