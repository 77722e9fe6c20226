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
