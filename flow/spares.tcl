# =============================================================================
# spares.tcl : spare gate and scan flop groups over the core
# =============================================================================

set spare_block [ord::get_db_block]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# No cell may lie farther than 200 um from a group along the routing axes.
# The farthest point of a grid square is half a pitch from its group along
# each axis, so the pitch stays below 180 um to leave room for legalization
# and for the groups that must leave a macro's keep-out.
set core_x0 [expr {[$spare_core xMin] / double($spare_dbu)}]
set core_y0 [expr {[$spare_core yMin] / double($spare_dbu)}]
set core_x1 [expr {[$spare_core xMax] / double($spare_dbu)}]
set core_y1 [expr {[$spare_core yMax] / double($spare_dbu)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / 180.0))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / 180.0))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]

# Keep-outs: every macro with a 40 um margin, and every hard placement
# blockage. Soft blockages hold logic in the channels between SRAMs, so
# groups may sit there. A group keeps 10 um clear of keep-outs and the core
# edge.
set spare_halo      40.0
set spare_clearance 10.0
set keepouts {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / double($spare_dbu) - $spare_halo}] [expr {[$box yMin] / double($spare_dbu) - $spare_halo}] \
        [expr {[$box xMax] / double($spare_dbu) + $spare_halo}] [expr {[$box yMax] / double($spare_dbu) + $spare_halo}]]
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / double($spare_dbu)}] [expr {[$box yMin] / double($spare_dbu)}] \
        [expr {[$box xMax] / double($spare_dbu)}] [expr {[$box yMax] / double($spare_dbu)}]]
}

proc spare_blocker {x y {clearance {}}} {
    global keepouts spare_clearance
    if {$clearance eq ""} {
        set clearance $spare_clearance
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    return {}
}

proc spare_clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

# Best-first search over the points just outside each keep-out in the way
proc spare_free_spot {x y} {
    global core_x0 core_y0 core_x1 core_y1 spare_clearance
    set low_x  [expr {$core_x0 + $spare_clearance}]
    set low_y  [expr {$core_y0 + $spare_clearance}]
    set high_x [expr {$core_x1 - $spare_clearance}]
    set high_y [expr {$core_y1 - $spare_clearance}]
    set queue [list [list 0.0 [spare_clamp $x $low_x $high_x] [spare_clamp $y $low_y $high_y]]]
    set seen [dict create]
    while {[llength $queue] > 0 && [dict size $seen] < 2000} {
        set queue [lsort -real -index 0 $queue]
        lassign [lindex $queue 0] distance px py
        set queue [lrange $queue 1 end]
        set key [format "%.2f,%.2f" $px $py]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        set box [spare_blocker $px $py]
        if {$box eq ""} {
            return [list $px $py]
        }
        lassign $box x0 y0 x1 y1
        foreach {cx cy} [list [expr {$x0 - 0.5}] $py [expr {$x1 + 0.5}] $py $px [expr {$y0 - 0.5}] $px [expr {$y1 + 0.5}]] {
            if {$cx < $low_x || $cx > $high_x || $cy < $low_y || $cy > $high_y} continue
            lappend queue [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        }
    }
    error "no free spot for a spare group near $x $y"
}

set groups {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set spot [spare_free_spot [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]]
        lappend groups [list $column $row {*}$spot]
    }
}

# -----------------------------------------------------------------------------
# Coverage of the rows
# -----------------------------------------------------------------------------
# Groups moved out of a keep-out can leave a gap. Every second row is sampled
# every 10 um outside the keep-outs, and a sample farther than 180 um from
# every group gets a group of its own, numbered after the grid.
set extra 0
set row_list [$spare_block getRows]
for {set index 0} {$index < [llength $row_list]} {incr index 2} {
    set box [[lindex $row_list $index] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    for {set x [expr {[$box xMin] / double($spare_dbu)}]} {$x <= [$box xMax] / double($spare_dbu)} {set x [expr {$x + 10.0}]} {
        if {[spare_blocker $x $y 0.0] ne ""} continue
        set nearest 1e9
        foreach group $groups {
            lassign $group column row gx gy
            set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
        }
        if {$nearest <= 180.0} continue
        set spot [spare_free_spot $x $y]
        if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) > 180.0} {
            puts [format "no room for a spare group near (%.0f, %.0f)" $x $y]
            continue
        }
        lappend groups [list [expr {$columns + $extra}] 0 {*}$spot]
        incr extra
    }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Each group holds 2 nand2, 2 nor2, 2 inverters, 1 mux2, 1 a21oi and 2 scan
# flops, with four tie-low cells. The flops share one row, and the gates and
# ties take the row above. Gates and ties are dont_touch, the flops are not,
# because a dont_touch flop stops the clock tree builder.
set gate_row {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2
              sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo}
set flop_row {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
set site       [[lindex $row_list 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [[[lindex $row_list 0] getBBox] yMin]
set db         [ord::get_db]

proc spare_row_width {masters} {
    global db
    set width 0
    foreach name $masters {
        incr width [[$db findMaster $name] getWidth]
    }
    return $width
}

set untouched {}
foreach group $groups {
    lassign $group column row gx gy
    set prefix spare_${column}_${row}
    set base_y [expr {$row_origin + int(round(($gy * $spare_dbu - $row_origin) / $row_height)) * $row_height}]
    set number 0
    set loads  {}
    set ties   {}

    foreach masters [list $flop_row $gate_row] offset {0 1} {
        set x [expr {int($gx * $spare_dbu) - [spare_row_width $masters] / 2}]
        set x [expr {($x / $site_width) * $site_width}]
        set y [expr {$base_y + $offset * $row_height}]
        foreach name $masters {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $spare_block $master ${prefix}_$number]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            incr number
            if {$name ni $flop_row} {
                lappend untouched [$inst getName]
            }
            if {$name eq "sg13g2_tielo"} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend loads $iterm
                }
            }
        }
    }

    # Flops sit in reset with a stopped clock, so they hold 0 and no tree
    # reaches them.
    foreach tie $ties {
        set net [odb::dbNet_create $spare_block [$tie getName]_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads 0 7] {
            $iterm connect $net
        }
        set loads [lrange $loads 8 end]
    }
    if {[llength $loads] > 0} {
        error "$prefix has [llength $loads] inputs left without a tie cell"
    }
}

global_connect
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets spare_*_low]

puts [format "spare groups %d (%d on a %d x %d grid, %d for coverage), %.0f um pitch" \
    [llength $groups] [expr {$columns * $rows}] $columns $rows $extra [expr {max($pitch_x, $pitch_y)}]]
