# =============================================================================
# views.tcl : hand-off views of the routed chip, one corner a session
# =============================================================================

source flow/common.tcl

# With several corners loaded, a timing view takes the slow corner's clock
# latency into the fast one, so each corner is written in its own session.
set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

read_physical_views
read_timing_views $corner
read_db $build_dir/$::env(VIEW_STAGE)/aytos.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name aytos_$corner -cell_name aytos $views/aytos_$corner.lib
write_spef $views/aytos_$corner.spef

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/aytos.lef
    write_verilog $views/aytos.v
    write_sdc -no_timestamp $views/aytos.sdc
}
