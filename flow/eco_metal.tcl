# =============================================================================
# eco_metal.tcl : metal-only change of the layout revision field
# =============================================================================
# Status bits 19:16 are ring shift-register bits whose update value is a
# constant. Each bit whose value changes gets its next-state logic from the
# spare group nearest its register. Only pins are disconnected and
# connected, and only the changed nets are routed again: no cell is added,
# removed, moved or resized, fillers and decaps included. The assembly also
# moves each signal port's terminal to its pad pin's Metal5 rectangle.

source flow/common.tcl
source flow/routing.tcl

set out_dir      $::env(ECO_METAL_DIR)
set step         $::env(ECO_METAL_STEP)
set old_revision $::env(BASE_LAYOUT_REVISION)
set new_revision $::env(LAYOUT_REVISION)
set started      [clock seconds]

# Every session starts from the base and makes the same changes
read_physical_views
read_db $::env(ECO_METAL_IN)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The update net must come from the ring_upd pad through buffers alone
proc check_update_net {net} {
    set path [list [$net getName]]
    while {1} {
        set inst [[driver_of $net] getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadIn"} {
            if {[$inst getName] ne "u_pad_ring_upd"} {
                error "update net [lindex $path 0] starts at pad [$inst getName]"
            }
            return [join $path " < "]
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            error "update net [lindex $path 0] passes $master [$inst getName]"
        }
        set net [input_net $inst A]
        lappend path [$net getName]
    }
}

# Every buffered copy of the ring_upd pad's output, with its load count.
# Antenna diodes are not loads.
proc update_copies {block} {
    set pad [$block findInst u_pad_ring_upd]
    if {$pad eq "NULL"} {
        error "no ring_upd pad"
    }
    set queue [list [[$pad findITerm p2c] getNet]]
    set copies [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_antennanp"} continue
            incr loads
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
        dict set copies $net $loads
    }
    return $copies
}

proc distance_to {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    return $nearest
}

# A spare gate is free while every input is on its group's tie net and
# its output drives nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Spare groups by name, with their gate and flop centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> column row]} continue
    dict lappend groups spare_${column}_${row} $inst
}

proc group_centre {members} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst $members {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc free_gate {members master taken} {
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $master && $inst ni $taken && [spare_free $inst]} {
            return $inst
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Changed bits and rewiring
# -----------------------------------------------------------------------------
# Bit 16 + k of the status word is ring bit 16 + k. At an update edge it
# loads revision bit k, and otherwise the bit below.
set changes {}
for {set k 0} {$k < 4} {incr k} {
    set old_bit [expr {($old_revision >> $k) & 1}]
    set new_bit [expr {($new_revision >> $k) & 1}]
    if {$old_bit == $new_bit} continue
    if {$new_bit == 0} {
        error "revision bit $k goes from 1 to 0, which this stage does not wire"
    }
    lappend changes [expr {16 + $k}]
}
if {[llength $changes] == 0} {
    error "layout revision $new_revision equals the base's $old_revision"
}

# Rewiring
set edits [list [format "layout revision %d to %d, status bits %s" $old_revision $new_revision [join $changes ", "]]]
set rerouted {}
set taken {}

foreach bit $changes {
    # Bus bits are stored with escaped brackets
    set q_net    [$block findNet "u_core.u_ring.shift_q\\\[$bit\\\]"]
    set prev_net [$block findNet "u_core.u_ring.shift_q\\\[[expr {$bit - 1}]\\\]"]
    if {$q_net eq "NULL" || $prev_net eq "NULL"} {
        error "ring bits [expr {$bit - 1}] and $bit not found"
    }
    set register [[driver_of $q_net] getInst]
    set d_iterm  [$register findITerm D]
    set old_net  [$d_iterm getNet]

    # Present logic: D = nor2b(A = update, B_N = bit below) loads 0
    set old_gate [[driver_of $old_net] getInst]
    if {[[$old_gate getMaster] getName] ne "sg13g2_nor2b_1" || [input_net $old_gate B_N] ne $prev_net} {
        error "[$register getName]/D is not driven by a nor2b of the bit below"
    }
    check_update_net [input_net $old_gate A]

    # Nearest group with a free nor2 and inverter
    lassign [centre $register] rx ry
    set best ""
    dict for {name members} $groups {
        set nor [free_gate $members sg13g2_nor2_2 $taken]
        set inv [free_gate $members sg13g2_inv_2 $taken]
        if {$nor eq "" || $inv eq ""} continue
        lassign [group_centre $members] gx gy
        set distance [expr {abs($gx - $rx) + abs($gy - $ry)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance $nor $inv $gx $gy]
        }
    }
    if {$best eq ""} {
        error "no spare group has a free nor2 and inverter"
    }
    lassign $best group distance nor inv gx gy
    lappend taken $nor $inv

    # The copy of ring_upd nearest the group that can take one more load
    # within the kit's fanout limit of 8
    set update_net ""
    dict for {net loads} [update_copies $block] {
        if {$loads >= 8} continue
        set reach [distance_to $net $gx $gy]
        if {$update_net eq "" || $reach < $update_reach} {
            set update_net   $net
            set update_reach $reach
            set update_loads $loads
        }
    }
    if {$update_net eq ""} {
        error "no copy of ring_upd can take another load"
    }
    set update_path [check_update_net $update_net]

    # New logic: D = inv(nor2(update, bit below)) loads 1
    set tie_nets {}
    foreach iterm [list [$nor findITerm A] [$nor findITerm B] [$inv findITerm A]] {
        set tie [$iterm getNet]
        if {$tie ni $tie_nets} {
            lappend tie_nets $tie
        }
    }
    foreach object [concat [list $nor $inv] $tie_nets] {
        $object setDoNotTouch 0
    }
    set nor_net [odb::dbNet_create $block "eco_metal_shift_q${bit}_n"]
    set d_net   [odb::dbNet_create $block "eco_metal_shift_q${bit}_d"]
    foreach {iterm net} [list [$nor findITerm A] $update_net [$nor findITerm B] $prev_net \
                              [$nor findITerm Y] $nor_net [$inv findITerm A] $nor_net \
                              [$inv findITerm Y] $d_net] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    $d_iterm disconnect
    $d_iterm connect $d_net

    # The old gate keeps its inputs, and its output net goes with its wire
    set old_name [$old_net getName]
    [$old_gate findITerm Y] disconnect
    if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
    }
    odb::dbNet_destroy $old_net
    foreach object [concat [list $nor $inv] $tie_nets] {
        $object setDoNotTouch 1
    }

    foreach net [concat [list $update_net $prev_net $nor_net $d_net] $tie_nets] {
        if {$net ni $rerouted} {
            lappend rerouted $net
        }
    }
    lappend edits [format "bit %d: register %s at (%.1f, %.1f) um" $bit [$register getName] $rx $ry]
    lappend edits [format "  old logic %s %s, output cut with its net %s" \
        [[$old_gate getMaster] getName] [$old_gate getName] $old_name]
    lappend edits [format "  update net %s, %d loads before, a pin %.1f um from the group" \
        $update_path $update_loads $update_reach]
    lappend edits [format "  spare group %s at (%.1f, %.1f) um, %.1f um from the register" $group $gx $gy $distance]
    lappend edits [format "  %s %s: A %s, B %s, Y %s" [[$nor getMaster] getName] [$nor getName] \
        [$update_net getName] [$prev_net getName] [$nor_net getName]]
    lappend edits [format "  %s %s: A %s, Y %s to %s/D" [[$inv getMaster] getName] [$inv getName] \
        [$nor_net getName] [$d_net getName] [$register getName]]
    lappend edits [format "  cut from tie nets %s" [join [lmap net $tie_nets {$net getName}] ", "]]
}

# Old nets found in a new pin's way by an earlier round
if {[file exists $out_dir/reroute.txt]} {
    set reroute_file [open $out_dir/reroute.txt]
    foreach name [split [string trim [read $reroute_file]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $out_dir/reroute.txt is not in the base"
        }
        if {$net ni $rerouted} {
            lappend rerouted $net
        }
    }
    close $reroute_file
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# -----------------------------------------------------------------------------
# Routing rounds
# -----------------------------------------------------------------------------
# On a routed database the detailed router's first three passes route only
# nets without wires and keep every other wire as an obstacle; the later
# passes would rip up old nets round any marker, so a round stops after
# those three. The router also rewrites nets of a nondefault rule near its
# work without their tapered ends, which widens them (212 clock nets in the
# first trial, with about 540 markers at the rails). A round therefore only
# routes and writes a DEF, and the assembly below takes from it the wires of
# the nets routed again and nothing else. A marker between a changed net and
# an old signal net means that the old wire blocks a new pin's access, so
# that net joins the changed nets in the next round.
set names [lmap net $rerouted {$net getName}]
if {$step eq "route"} {
    set round $::env(ECO_METAL_ROUND)
    set_routing_capacity
    global_route -congestion_iterations 50
    detailed_route -output_drc $out_dir/drc_$round.rpt -droute_end_iter 2 -verbose 1
    write_def $out_dir/routed.def

    set blockers {}
    set on_changed 0
    set drc [open $out_dir/drc_$round.rpt]
    while {[gets $drc line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set nets [lmap source [regexp -all -inline {\S+} $sources] {regsub {^net:} $source ""}]
        set hit 0
        foreach name $nets {
            if {$name in $names} {
                set hit 1
            }
        }
        if {!$hit} continue
        incr on_changed
        foreach name $nets {
            set net [$block findNet $name]
            if {$name ni $names && $name ni $blockers && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend blockers $name
            }
        }
    }
    close $drc

    set rounds [open $out_dir/rounds.txt a]
    puts $rounds [format "routing round %d: %d nets, %d router markers on them, %d s" \
        $round [llength $names] $on_changed [expr {[clock seconds] - $started}]]
    foreach name $blockers {
        puts $rounds "  $name blocks a changed pin and is routed again"
    }
    close $rounds
    if {$on_changed > 0} {
        if {$round == 3 || [llength $blockers] == 0} {
            error "$on_changed router markers on the changed nets in round $round: $out_dir/drc_$round.rpt"
        }
        set reroute_file [open $out_dir/reroute.txt a]
        puts $reroute_file [join $blockers "\n"]
        close $reroute_file
        close [open $out_dir/again w]
    }
    exit
}

# -----------------------------------------------------------------------------
# Assembly
# -----------------------------------------------------------------------------
# The base keeps every wire but those of the nets routed again, which are
# encoded from the last round's DEF
proc route_text {path names} {
    set found [dict create]
    set def [open $path]
    set inside 0
    set name ""
    while {[gets $def line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {!$inside} continue
        set line [string trim $line]
        if {[regexp {^- (\S+)} $line -> first]} {
            set name [expr {$first in $names ? $first : ""}]
            set text ""
        }
        if {$name eq ""} continue
        append text " $line"
        if {[string match "*;" $line]} {
            dict set found $name $text
            set name ""
        }
    }
    close $def
    return $found
}

proc encode_route {block net text} {
    set tech [$block getTech]
    if {![regexp {\+ ROUTED (.*);\s*$} $text -> routing]} {
        error "no routing for [$net getName] in the routed DEF"
    }
    if {[regexp {TAPER|STYLE|VIRTUAL|MASK|NONDEFAULTRULE} $text]} {
        error "[$net getName] has DEF routing that this stage does not encode"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path [split [regsub -all {\s+NEW\s+} [string trim $routing] "\n"] "\n"] {
        set tokens [regexp -all -inline {\(\s*[^)]*\)|\S+} $path]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "unknown layer in [$net getName]: $path"
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        for {set index 1} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {[string index $token 0] eq "("} {
                set values [regexp -all -inline {\S+} [string trim $token "()"]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            } elseif {$token eq "RECT"} {
                incr index
                $encoder addRect {*}[regexp -all -inline {\S+} [string trim [lindex $tokens $index] "()"]]
            } else {
                set via [$block findVia $token]
                if {$via ne "NULL"} {
                    $encoder addVia $via
                } else {
                    set via [$tech findVia $token]
                    if {$via eq "NULL"} {
                        error "unknown via $token in [$net getName]"
                    }
                    $encoder addTechVia $via
                }
            }
        }
    }
    $encoder end
}

set routes [route_text $out_dir/routed.def $names]
foreach net $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $routes [$net getName]]} {
        error "[$net getName] is not in $out_dir/routed.def"
    }
    encode_route $block $net [dict get $routes [$net getName]]
}

# A diode would be a new cell, so an antenna miss stops the stage
if {[check_antennas -report_file $out_dir/antenna.rpt]} {
    error "the changed nets break an antenna rule: $out_dir/antenna.rpt"
}

# -----------------------------------------------------------------------------
# Port terminals on Metal5
# -----------------------------------------------------------------------------
# Each signal port's terminal moves from the top layer of its pad pin
# (TopMetal2) to the pin's Metal5 rectangle at the same place; no cell, wire,
# via or fill changes (flow/port_terminals.tcl).
source flow/port_terminals.tcl
set terminals [move_port_terminals $block Metal5]

# Routed length from the wire's own segments
proc wire_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$length / double($dbu)}]
}

set report [open $out_dir/changes.txt w]
puts $report [join $edits "\n"]
set rounds [open $out_dir/rounds.txt]
puts -nonewline $report [read $rounds]
close $rounds
puts $report "port terminals moved to their pad pin's Metal5 rectangle: [llength $terminals]"
puts $report [join $terminals "\n"]
puts $report "nets routed again:"
foreach net $rerouted {
    puts $report [format "  %-32s %4d pins %8.1f um" [$net getName] [llength [$net getITerms]] [wire_length $net]]
}
close $report

write_db  $out_dir/aytos.odb
write_def $out_dir/aytos.def
write_verilog $out_dir/aytos.v
write_verilog -include_pwr_gnd $out_dir/aytos_pg.v
