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
# Areas
# -----------------------------------------------------------------------------
# Filler and decap cells are left out. They only take up whitespace, and once
# decap fills the rows, counting them would measure the fill and not the
# design. Sign-off's utilization figure leaves them out too. Spare groups and
# tie cells count as standard cells.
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
