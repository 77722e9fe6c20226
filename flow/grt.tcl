# =============================================================================
# grt.tcl : global routing, antenna diodes, decap and fillers
# =============================================================================

source flow/common.tcl
source flow/routing.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/cts/aytos.odb
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
set_estimates
file mkdir $build_dir/grt

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Diodes at the SRAM inputs
# -----------------------------------------------------------------------------
# The kit's antenna deck counts a diode only from the layer that joins it. Two
# frame-buffer address nets ran 190 um on Metal2 from the pin and met their
# driver on Metal3 (ratio 262.9, the project's strict check allows 220), so
# every SRAM input gets a diode beside its pin before the nets are routed.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - [$diode_master getHeight]}]
        } else {
            set y [$macro_box yMax]
        }
        set diode [odb::dbInst_create $block $diode_master "ANTENNA_SRAM_$diode_count"]
        $diode setLocation [$pin_box xMin] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diode_count
    }
}
puts "grt: $diode_count diodes at the SRAM inputs"
global_connect
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Layers and capacity
# -----------------------------------------------------------------------------
set_routing_capacity

global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/grt/congestion.rpt \
    -verbose

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------
# Setup reads about 0.6 ns worse on these estimates than after the tree. The
# resizer reroutes the nets it changes; legalization follows, and the nets
# of the cells that moved are routed again. repair_design is left out here:
# it legalized the whole chip after every few nets and had not ended
# after 15 minutes.
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_tns -max

# A second pass takes up what legalization and rerouting of the first
# cost (-0.01 ns after one pass on the run 06 tree).
set_placement_padding -global -left 1 -right 1
foreach pass {1 2} {
    repair_timing -setup -setup_margin 0.1 -skip_pin_swap
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repair_$pass.rpt
    estimate_parasitics -global_routing
}

puts "grt: after repair"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# -----------------------------------------------------------------------------
# Decap and fillers
# -----------------------------------------------------------------------------
# Decap goes into every gap of four sites or more and plain fillers into the
# rest. They come after the antenna diodes, which need free sites, and
# before detailed routing, so that the router sees them.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage grt
