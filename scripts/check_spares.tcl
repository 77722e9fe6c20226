# =============================================================================
# check_spares.tcl : distance from every cell to a spare group
# =============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {![file exists $::env(CHECK_DB)]} {
    puts "SPARE CHECK FAIL: no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set limit $::env(SPARE_DISTANCE)

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_tie {master} {
    return [string match sg13g2_tie* $master]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Gates and flops of each group count, and its tie cells do not. Spare cells
# are binned on a 100 um grid to keep the search local.
set bin    100.0
set groups [dict create]
set bins   [dict create]
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> column row]} continue
    if {[is_tie [[$inst getMaster] getName]]} continue
    dict incr groups ${column}_$row
    lassign [centre $inst] x y
    dict lappend bins [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}] $x $y
    incr spares
}
puts "spare groups [dict size $groups], spare gates and flops $spares"
if {$spares == 0} {
    puts "SPARE CHECK FAIL: no spare cells"
    exit 1
}

# Rings of bins are searched outwards until no closer spare cell can remain
proc nearest_spare {x y} {
    global bin bins
    set column [expr {int(floor($x / $bin))}]
    set row    [expr {int(floor($y / $bin))}]
    set best   1e12
    for {set ring 0} {$ring < 100} {incr ring} {
        if {$ring > 0 && ($ring - 1) * $bin > $best} break
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {abs($i - $column) != $ring && abs($j - $row) != $ring} continue
                if {![dict exists $bins $i,$j]} continue
                foreach {sx sy} [dict get $bins $i,$j] {
                    set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
                }
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Distance of every other standard cell
# -----------------------------------------------------------------------------
set checked 0
set far     0
set worst   -1.0
set worst_cell {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$master getName]
    if {[string match spare_* [$inst getName]] || [string match sg13g2_fill_* $name] ||
        [string match sg13g2_decap_* $name] || [is_tie $name]} continue
    incr checked
    lassign [centre $inst] x y
    set distance [nearest_spare $x $y]
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
    }
    if {$distance > $limit} {
        incr far
        if {$far <= 5} {
            puts [format "  %s at (%.1f, %.1f) lies %.1f um from a spare group" [$inst getName] $x $y $distance]
        }
    }
}

if {$checked == 0} {
    puts "SPARE CHECK FAIL: no standard cells to check"
    exit 1
}
puts [format "cells %d, worst distance %.1f um at %s, limit %.1f um" $checked $worst $worst_cell $limit]
if {$far > 0} {
    puts "SPARE CHECK FAIL: $far cells farther than $limit um"
    exit 1
}
puts "SPARE CHECK PASS"
