# =============================================================================
# drop_spare_group.tcl : layout copy without its most needed spare group
# =============================================================================

# The group removed is the one whose cells would then be farthest from the
# next group, each group taken at the mean position of its gates and flops.
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# -----------------------------------------------------------------------------
# Group positions
# -----------------------------------------------------------------------------
set sums [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_\d+$} [$inst getName] -> group]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    dict lappend sums $group $x $y
}
set positions {}
dict for {group coordinates} $sums {
    set x 0.0
    set y 0.0
    foreach {cx cy} $coordinates {
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [expr {[llength $coordinates] / 2}]
    lappend positions $group [expr {$x / $count}] [expr {$y / $count}]
}
if {[llength $positions] < 6} {
    puts "fewer than two spare groups"
    exit 1
}

# -----------------------------------------------------------------------------
# Distance to the second nearest group
# -----------------------------------------------------------------------------
set score [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set first  1e12
    set second 1e12
    set nearest {}
    foreach {group gx gy} $positions {
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $first} {
            set second  $first
            set first   $distance
            set nearest $group
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {![dict exists $score $nearest] || [dict get $score $nearest] < $second} {
        dict set score $nearest $second
    }
}
set chosen [lindex [lsort -stride 2 -index 1 -real -decreasing $score] 0]
puts [format "removing %s, next group up to %.1f um away" $chosen [dict get $score $chosen]]

# The group's cells and tie nets are dont_touch, which blocks their removal
set nets {}
foreach net [$block getNets] {
    if {[string match ${chosen}_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${chosen}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "removed $removed cells"
write_db $::env(FAULT_DB_OUT)
