# =============================================================================
# utilization_breakdown.tcl : cell area by kind at each layout stage
# =============================================================================

# Reads the database of each stage in UTIL_BUILD that has been built. Fill
# and decap cells are left out, spare groups count. The script fails when a
# stage's database cannot be read or no stage has been built.

set build_dir $::env(UTIL_BUILD)
set stages    {floorplan place cts grt route eco eco_hold}
set kinds     {logic clock_tree repair_buffers hold_buffers spares ties diodes}

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------
# Kinds follow the names that each stage gives its cells. Hold buffers are
# the resizer's hold<n> cells, the egress delay cells and any other delay
# cell; registers named hold_* in the RTL stay logic.
proc cell_kind {leaf master} {
    if {[string match spare_* $leaf]} { return spares }
    if {[regexp {^(clkbuf|clkload|clock_balance|clock_fanout|clock_slew)} $leaf]} { return clock_tree }
    if {[regexp {^(hold[0-9]+|egress_hold_.*)$} $leaf] || [string match sg13g2_dlygate* $master]} { return hold_buffers }
    if {[regexp {^sg13g2_tie(hi|lo)} $master]} { return ties }
    if {[string match sg13g2_antenna* $master]} { return diodes }
    if {[regexp {^(place|fanout|wire|rebuffer|split|max_|input|output|buffer|test_enable|pin_buffer)} $leaf]
        && [regexp {^sg13g2_(buf|inv)_} $master]} { return repair_buffers }
    return logic
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
puts [format "%-10s %7s %9s %9s %9s %9s %9s %9s %9s %9s %7s" \
    stage cells logic clock_tree repair hold spares ties diodes macros util]
set built 0
foreach stage $stages {
    set path $build_dir/$stage/aytos.odb
    if {![file exists $path]} {
        puts [format "%-10s not built" $stage]
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "UTILIZATION BREAKDOWN FAIL: $path: $message"
        exit 1
    }
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    foreach kind $kinds {
        set area($kind) 0.0
    }
    set cells      0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $cell_area}]
        } elseif {[$master isCore]} {
            if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
                continue
            }
            set kind [cell_kind [lindex [split [$inst getName] .] end] $name]
            set area($kind) [expr {$area($kind) + $cell_area}]
            incr cells
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0.0 || $cells == 0} {
        puts "UTILIZATION BREAKDOWN FAIL: $path holds no placed core"
        exit 1
    }
    set total $macro_area
    set row [format "%-10s %7d" $stage $cells]
    foreach kind $kinds {
        set total [expr {$total + $area($kind)}]
        append row [format " %8.2f%%" [expr {100.0 * $area($kind) / $core_area}]]
    }
    append row [format " %8.2f%% %6.2f%%" [expr {100.0 * $macro_area / $core_area}] [expr {100.0 * $total / $core_area}]]
    puts $row
    odb::dbDatabase_destroy $db
    incr built
}

if {$built == 0} {
    puts "UTILIZATION BREAKDOWN FAIL: no stage built in $build_dir"
    exit 1
}
