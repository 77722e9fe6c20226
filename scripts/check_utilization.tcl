# =============================================================================
# check_utilization.tcl : cell and macro area over the core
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
    puts "UTILIZATION CHECK FAIL: no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas by kind
# -----------------------------------------------------------------------------
# Filler and decap cells are left out. They only take up whitespace, and once
# decap fills the rows, counting them would measure the fill and not the
# design. Sign-off's utilization figure leaves them out too. Spare groups,
# tie cells and antenna diodes count as standard cells. The kinds follow the
# names that each stage gives its cells.
proc cell_kind {leaf master} {
    if {[string match spare_* $leaf]} { return spares }
    if {[regexp {^(clkbuf|clkload|clock_balance)} $leaf]} { return clock_tree }
    if {[string match sg13g2_dlygate* $master]} { return hold_buffers }
    if {[regexp {^sg13g2_tie(hi|lo)} $master]} { return ties }
    if {[string match sg13g2_antenna* $master]} { return diodes }
    if {[regexp {^(place|fanout|wire|rebuffer|split|max_|input|output|buffer|test_enable)} $leaf]
        && [regexp {^sg13g2_(buf|inv)_} $master]} { return repair_buffers }
    return logic
}

set kinds {logic clock_tree repair_buffers hold_buffers spares ties diodes}
foreach kind $kinds {
    set kind_cells($kind) 0
    set kind_area($kind)  0.0
}
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set left_out   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isCore]} {
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            incr left_out
            continue
        }
        set kind [cell_kind [lindex [split [$inst getName] .] end] $name]
        incr kind_cells($kind)
        set kind_area($kind) [expr {$kind_area($kind) + $area}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set low         $::env(UTILIZATION_LOW)
set high        $::env(UTILIZATION_HIGH)

puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "macros         %d, %.0f um2" $macros $macro_area]
puts [format "core           %.0f um2" $core_area]
puts [format "fill and decap %d cells, not counted" $left_out]
puts [format "%-16s %8s %12s %8s" kind cells um2 "% core"]
foreach kind $kinds {
    puts [format "%-16s %8d %12.0f %8.2f" $kind $kind_cells($kind) $kind_area($kind) \
        [expr {$core_area > 0.0 ? 100.0 * $kind_area($kind) / $core_area : 0.0}]]
}
puts [format "%-16s %8d %12.0f %8.2f" macros $macros $macro_area \
    [expr {$core_area > 0.0 ? 100.0 * $macro_area / $core_area : 0.0}]]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$cells == 0 || $macros == 0 || $core_area <= 0.0} {
    puts "UTILIZATION CHECK FAIL: empty layout"
    exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f, target %.2f, limits %.2f to %.2f" $utilization $::env(UTILIZATION_TARGET) $low $high]
if {$utilization < $low || $utilization > $high} {
    puts "UTILIZATION CHECK FAIL"
    exit 1
}
puts "UTILIZATION CHECK PASS"
