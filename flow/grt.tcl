# =============================================================================
# grt.tcl : global routing, antenna diodes, decap and fillers
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/cts/aytos.odb
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
set_estimates
file mkdir $build_dir/grt

# -----------------------------------------------------------------------------
# Layers and capacity
# -----------------------------------------------------------------------------
# Signals stay below TopMetal1, which carries the grid. Metal2 takes the cell
# pins and the SRAM pins, so it keeps most of its capacity in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_iterations 30 \
    -congestion_report_file $build_dir/grt/congestion.rpt \
    -verbose

# -----------------------------------------------------------------------------
# Timing on routed estimates
# -----------------------------------------------------------------------------
# Repair is not run here: on this database the resizer's own incremental
# routing stops with an edge usage of 65535 (GRT-0229, an underflow), from
# repair_design as from global_route -end_incremental. Timing must therefore
# reach this stage with margin from the clock-tree stage.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full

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
