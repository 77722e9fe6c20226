# =============================================================================
# eco_reroute.tcl : routing of an ECO's changes on a routed database
# =============================================================================
# Sourced by flow/eco_hold.tcl. The database before the ECO was described by
# eco_snapshot_write in its first step (ECO_SNAPSHOT). Cells are legalized,
# the wires of every net whose pins changed or whose cells moved are removed,
# guides are made again, and the router keeps the wires that are left.

set eco_dir [file dirname $db_out]

detailed_placement
check_placement -verbose

set touched [eco_touched_nets $block $::env(ECO_SNAPSHOT)]
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_hold: [llength $touched] nets touched, $destroyed wires removed"

set_routing_capacity
global_route -congestion_iterations 50

filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1

# Antennas: diodes in place of fillers, then an incremental route
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement -verbose
check_antennas -report_file $eco_dir/antenna.rpt
report_design_area
write_sdc -no_timestamp $eco_dir/aytos.sdc
write_def $eco_dir/aytos.def
write_verilog $eco_dir/aytos.v
write_verilog -include_pwr_gnd $eco_dir/aytos_pg.v
