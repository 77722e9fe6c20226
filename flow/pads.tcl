# =============================================================================
# pads.tcl : pad ring in side order with fillers and corners
# =============================================================================

# Pad order per side: west and east bottom to top, north and south left to
# right. Supply pads sit between signal groups; the I/O fillers placed in every
# gap keep them apart from their neighbours.
set pad_order [dict create \
    IO_WEST [concat u_pad_iovdd_w \
        [lmap bit {0 1 2 3 4 5 6 7} {string cat "g_rx_data\[$bit\].u_pad"}] \
        u_pad_vss_w u_pad_rx_clk u_pad_vdd_w \
        [lmap bit {8 9 10 11 12 13 14 15} {string cat "g_rx_data\[$bit\].u_pad"}] \
        u_pad_rx_valid u_pad_rx_last u_pad_rx_ready u_pad_iovss_w] \
    IO_EAST [concat u_pad_iovdd_e \
        [lmap bit {0 1 2 3 4 5 6 7} {string cat "g_tx_data\[$bit\].u_pad"}] \
        u_pad_vss_e u_pad_tx_clk u_pad_vdd_e \
        [lmap bit {8 9 10 11 12 13 14 15} {string cat "g_tx_data\[$bit\].u_pad"}] \
        u_pad_tx_valid u_pad_tx_last u_pad_tx_ready u_pad_iovss_e] \
    IO_NORTH [list u_pad_iovdd_n u_pad_vdd_n0 \
        {g_scan_in_n[0].u_pad} {g_scan_in_n[1].u_pad} {g_scan_in_n[2].u_pad} \
        u_pad_vss_n0 u_pad_core_clk u_pad_core_rst_n u_pad_port_rst_n u_pad_vdd_n1 \
        u_pad_test_mode u_pad_scan_en u_pad_vss_n1 u_pad_iovss_n] \
    IO_SOUTH [list u_pad_iovdd_s \
        {g_scan_out[0].u_pad} {g_scan_out[1].u_pad} {g_scan_out[2].u_pad} {g_scan_out[3].u_pad} \
        u_pad_vss_s u_pad_ring_clk u_pad_ring_rst_n u_pad_vdd_s \
        u_pad_ring_sdi u_pad_ring_upd u_pad_ring_sdo u_pad_scan_in_3 u_pad_iovss_s]]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# -----------------------------------------------------------------------------
# Signal and supply pads
# -----------------------------------------------------------------------------
# Pads are spread evenly along each side on whole microns, so every gap can
# take a filler.
set block [ord::get_db_block]
set pad_names [dict create]
foreach inst [$block getInsts] {
    dict set pad_names [string map {\\ ""} [$inst getName]] [$inst getName]
}

dict for {row names} $pad_order {
    if {$row in {IO_WEST IO_EAST}} {
        set side_length $die_height
    } else {
        set side_length $die_width
    }
    set span  [expr {$side_length - 2.0 * ($io_offset + $pad_depth)}]
    set pitch [expr {$span / [llength $names]}]
    set index 0
    foreach name $names {
        if {![dict exists $pad_names $name]} {
            error "pad $name not found in the netlist"
        }
        set location [expr {round($io_offset + $pad_depth + $index * $pitch + ($pitch - $pad_width) / 2.0)}]
        place_pad -row $row -location $location [dict get $pad_names $name]
        incr index
    }
}

# -----------------------------------------------------------------------------
# Corners, fillers, terminals
# -----------------------------------------------------------------------------
place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment
place_io_terminals */pad

# Signal port terminals on Metal5, the top signal routing layer
source flow/port_terminals.tcl
set port_terminals [move_port_terminals $block Metal5]
puts "port terminals on their pad pin's Metal5 rectangle: [llength $port_terminals]"
puts [join $port_terminals "\n"]
remove_io_rows
