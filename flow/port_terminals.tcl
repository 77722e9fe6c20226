# =============================================================================
# port_terminals.tcl : each signal port's terminal on its pad pin's Metal5
# =============================================================================
# Each pad cell's pad pin has one and the same rectangle on Metal2 to
# TopMetal2, and place_io_terminals makes each signal port's terminal on the
# pin's highest layer, TopMetal2, above the signal routing layers (Metal1 to
# Metal5). move_port_terminals replaces each signal port's terminal by one on
# the pin's rectangle on the given layer, at the same place, found from the
# pad master's pin geometry, and returns one line per port. Nothing else
# changes.

# A master's point in the instance's place (odb's orientations)
proc placed_point {inst x y} {
    lassign [$inst getOrigin] ox oy
    switch [$inst getOrient] {
        R0    { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
        R90   { return [list [expr {$ox - $y}] [expr {$oy + $x}]] }
        R180  { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
        R270  { return [list [expr {$ox + $y}] [expr {$oy - $x}]] }
        MX    { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
        MY    { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
        MXR90 { return [list [expr {$ox + $y}] [expr {$oy + $x}]] }
        MYR90 { return [list [expr {$ox - $y}] [expr {$oy - $x}]] }
    }
    error "unknown orientation [$inst getOrient] of [$inst getName]"
}

proc pad_pin_rect {iterm layer} {
    set inst  [$iterm getInst]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} continue
            lassign [placed_point $inst [$shape xMin] [$shape yMin]] ax ay
            lassign [placed_point $inst [$shape xMax] [$shape yMax]] bx by
            lappend rects [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
        }
    }
    if {[llength $rects] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has [llength $rects] rectangles on [$layer getName], not one"
    }
    return [lindex $rects 0]
}

proc move_port_terminals {block layer_name} {
    set terminal_layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set terminals {}
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        incr signal_ports
        set pad_iterms {}
        foreach iterm [$net getITerms] {
            if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                lappend pad_iterms $iterm
            }
        }
        if {[llength $pad_iterms] != 1} {
            error "port [$bterm getName] reaches [llength $pad_iterms] pad pins, not one"
        }
        set iterm [lindex $pad_iterms 0]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            error "port [$bterm getName] has other than one terminal shape"
        }
        set bpin   [lindex $bpins 0]
        set box    [lindex [$bpin getBoxes] 0]
        set old    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer  [[$box getTechLayer] getName]
        set target [pad_pin_rect $iterm $terminal_layer]
        if {$old ne [pad_pin_rect $iterm [$box getTechLayer]]} {
            error "port [$bterm getName]: terminal $old on $layer is not its pad pin's rectangle there"
        }
        if {$target ne $old} {
            error "port [$bterm getName]: the pad pin's $layer_name rectangle $target is not at the terminal's place $old"
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $terminal_layer {*}$target
        $bpin setPlacementStatus $status
        lappend terminals [format "  %-16s %-10s -> %s %s (%s/%s)" [$bterm getName] $layer $layer_name \
            [join [lmap value $target {format %.3f [expr {$value / double($dbu)}]}] " "] \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    if {[llength $terminals] != $signal_ports || $signal_ports == 0} {
        error "[llength $terminals] of $signal_ports signal port terminals moved"
    }
    return $terminals
}
