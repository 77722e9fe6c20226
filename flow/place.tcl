# =============================================================================
# place.tcl : global placement, electrical repair and legalization
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/pdn/aytos.odb
read_sdc constraints/layout.sdc
set_estimates

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
source flow/ties.tcl

# -----------------------------------------------------------------------------
# Spare groups and scan chains
# -----------------------------------------------------------------------------
source flow/spares.tcl
source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Key SRAM pins
# -----------------------------------------------------------------------------
# The pins of each key pair face the channel between the two macros, and
# their registers lie beyond the far edge, so each route runs around a
# macro. After routing, the read data of u_key1 and u_hkey1 drove up to
# 245.6 fF against their 64 fF limit, and 137 inputs missed their 0.6 ns
# slew limit, while placement estimates stayed within both. A buffer is put
# beside every such pin, just outside the halo, and kept from the resizer so
# that no timing move takes it out again. Clock pins belong to the tree, and
# tied pins need no buffer.
set pin_buffer_offset 12.0
set pin_buffer_count  0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_core\.u_h?key[01]\.} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK $pin]} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
            set y [expr {[$box yMin] / double($dbu) - $pin_buffer_offset}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $pin_buffer_offset}]
        }
        set name pin_buffer_$pin_buffer_count
        if {[$iterm isOutputSignal]} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
                -buffer_name $name -net_name pin_buffer_net_$pin_buffer_count
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
                -load_pins [sta::find_pin "[$inst getName]/$pin"] \
                -buffer_name $name -net_name pin_buffer_net_$pin_buffer_count
        }
        set_dont_touch [get_cells $name]
        incr pin_buffer_count
    }
}
puts "key SRAM pins: $pin_buffer_count buffers"

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The resizer skips nets that case analysis holds constant, which left
# test_mode_core (197 loads on one pad) and the BIST enables unbuffered. They
# are freed for a second pass and held again after it.
set test_nets [concat [get_ports test_mode] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
        {u_core.u_mbist.bist_en_q$* u_core.u_*.bist_en_q$* u_core.u_*.bist_en_?_q$*}] -filter "direction == output"]]
unset_case_analysis $test_nets
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_nets

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
