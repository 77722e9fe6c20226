# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

# Reads a placed database (CHECK_DB) and fails on the first class of miss:
# utilization, macro sides and orientations, halos, pad sides, scan flops,
# supply layers.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Standard cells and macros over the core area. At placement the trees and
# hold repair are still to come, so the band sits below the final 53%.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
set low  $::env(UTILIZATION_LOW)
set high $::env(UTILIZATION_HIGH)
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# -----------------------------------------------------------------------------
# Macros: edge, orientation, halo
# -----------------------------------------------------------------------------
# Each SRAM sits flush on its core edge with its pin edge facing the logic
set macro_plan {
    u_core.u_key0.  R0 north west
    u_core.u_key1.  MX {}    west
    u_core.u_hkey0. MX south west
    u_core.u_hkey1. R0 {}    west
    u_core.u_fresh. R0 {}    west
    u_core.u_fbuf0. R0 north east
    u_core.u_fbuf1. MX south east
    u_core.u_setup. R0 {}    east
}
set tolerance    1000
set halo         [expr {int($::env(MACRO_HALO) * 1000)}]
set channel_halo [expr {int($::env(CHANNEL_HALO) * 1000)}]
set key_prefixes {u_core.u_key0. u_core.u_key1. u_core.u_hkey0. u_core.u_hkey1.}
set macro_boxes {}
foreach {prefix orientation vertical horizontal} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "expected one SRAM under $prefix, found [llength $found]"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]

    # The key pairs' pin edges face their channel with the narrow halo
    set below $halo
    set above $halo
    if {$prefix in $key_prefixes} {
        if {$orientation eq "R0"} {
            set below $channel_halo
        } else {
            set above $channel_halo
        }
    }
    lappend macro_boxes [list $box $below $above]
    if {[$inst getOrient] ne $orientation} {
        miss "$prefix orientation [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "$prefix placement status [$inst getPlacementStatus]"
    }
    switch $vertical {
        north { if {abs([$core yMax] - [$box yMax]) > $tolerance} { miss "$prefix not on the north core edge" } }
        south { if {abs([$box yMin] - [$core yMin]) > $tolerance} { miss "$prefix not on the south core edge" } }
    }
    switch $horizontal {
        west { if {abs([$box xMin] - [$core xMin]) > $tolerance} { miss "$prefix not on the west core edge" } }
        east { if {abs([$core xMax] - [$box xMax]) > $tolerance} { miss "$prefix not on the east core edge" } }
    }
}

# The flow's halos must be the ones checked
set macro_file [open flow/macros.tcl]
set macro_text [read $macro_file]
close $macro_file
foreach {variable limit} {macro_halo MACRO_HALO channel_halo CHANNEL_HALO} {
    if {![regexp -line "^set $variable\\s+(\\S+)" $macro_text -> flow_halo]} {
        miss "flow/macros.tcl sets no $variable"
    } elseif {abs($flow_halo - $::env($limit)) > 0.001} {
        miss "flow/macros.tcl $variable $flow_halo um, checked against $::env($limit) um"
    }
}

# No standard cell may start inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set cell [$inst getBBox]
    foreach item $macro_boxes {
        lassign $item box below above
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $below && [$cell yMin] < [$box yMax] + $above} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside a macro halo"
            }
        }
    }
}
if {$intruders > 0} {
    miss "$intruders standard cells inside macro halos"
}

# -----------------------------------------------------------------------------
# Pad sides
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set pad_plan {
    west  {rx_clk rx_data rx_valid rx_last rx_ready}
    east  {tx_clk tx_data tx_valid tx_last tx_ready}
    north {core_clk core_rst_n port_rst_n test_mode scan_en scan_in_n}
    south {ring_clk ring_rst_n ring_sdi ring_upd ring_sdo scan_in_3 scan_out}
}
set pad_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    incr pad_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set name [string map {\\ ""} [$inst getName]]
    dict for {planned signals} $pad_plan {
        foreach signal $signals {
            if {[string match "*_$signal*" $name] || [string match "*g_${signal}\\\[*" $name]} {
                if {$side ne $planned} {
                    miss "pad $name on the $side side, planned $planned"
                }
            }
        }
    }
}
set side_counts [dict create west 0 east 0 north 0 south 0]
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    dict incr side_counts [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
puts "pads per side: $side_counts"
foreach {side count} {west 24 east 24 north 14 south 14} {
    if {[dict get $side_counts $side] != $count} {
        miss "$side side holds [dict get $side_counts $side] pads, planned $count"
    }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
        if {$plain <= 5} {
            puts "  plain flop [$inst getName] ($master)"
        }
    }
}
puts "scan flops $scan, plain flops $plain"
if {$scan == 0 || $plain > 0} {
    miss "$plain flops without scan"
}

# -----------------------------------------------------------------------------
# Supply layers
# -----------------------------------------------------------------------------
# The grid uses TopMetal1 and TopMetal2, Metal1 follow-pins, and Metal5 only
# over the SRAMs; vias join them.
set allowed {Metal1 Metal5 TopMetal1 TopMetal2}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $allowed} {
                miss "supply wire of [$net getName] on $layer"
                break
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Signal routing layers of the flow
# -----------------------------------------------------------------------------
# Signals and clocks route on Metal2 to Metal5; TopMetal1 and TopMetal2 carry
# only the grid. Every script that sets routing layers is read.
set layer_settings 0
foreach script [lsort [glob flow/*.tcl]] {
    set flow_file [open $script]
    set flow_text [read $flow_file]
    close $flow_file
    foreach {line signal_layers clock_layers} [regexp -all -inline -line {^\s*set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)} $flow_text] {
        incr layer_settings
        foreach range [list $signal_layers $clock_layers] {
            if {[lindex [split $range -] end] ne "Metal5"} {
                miss "$script: routing layers $range do not end at Metal5"
            }
        }
    }
}
if {$layer_settings == 0} {
    miss "no flow script sets the signal and clock routing layers"
}

if {$misses > 0} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
