# =============================================================================
# floorplan.tcl : die, core, pad ring and macro placement
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/synth/aytos.v
link_design aytos
read_sdc constraints/func.sdc
set_estimates

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# Standard-cell area grows after synthesis by scan replacement (flops from
# about 49 to 64 um2), the clock trees and timing repair. The core is sized
# so that the final layout lands near the specification's 53% utilization.
set utilization 0.53
set growth      $::env(CELL_AREA_GROWTH)

set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_side [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]
puts [format "cell area %.0f um2, macro area %.0f um2, core side %.1f um" $cell_area $macro_area $core_side]

# -----------------------------------------------------------------------------
# Die from the pad ring
# -----------------------------------------------------------------------------
# West and east each hold 24 pads of 80 um with a filler of at least 2 um
# between neighbours; the core ring sits in a 60 um gap inside the pads.
set pad_width  80.0
set pad_depth  180.0
set io_offset  140.0
set ring_gap   60.0
set pad_limit  [expr {2.0 * ($io_offset + $pad_depth) + 24 * $pad_width + 23 * 2.0}]
set die_width  [expr {ceil($core_side + 2.0 * ($io_offset + $pad_depth + $ring_gap))}]
set die_height [expr {max(ceil($pad_limit), $die_width)}]

set site_width  0.48
set row_height  3.78
set core_width  [expr {$site_width * round($core_side / $site_width)}]
set core_height [expr {$row_height * round($core_side / $row_height)}]
set core_x0     [expr {$site_width * round(($die_width - $core_width) / 2.0 / $site_width)}]
set core_y0     [expr {$row_height * round(($die_height - $core_height) / 2.0 / $row_height)}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
puts [format "die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height $core_width $core_height $core_x0 $core_y0]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site CoreSite

# Tracks on the cells' own grid
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# -----------------------------------------------------------------------------
# Pad ring and macros
# -----------------------------------------------------------------------------
source flow/pads.tcl
source flow/macros.tcl

# Rows are cut to the narrow channel halo, so that the key pairs' channels
# keep theirs; the hard halos keep cells out of the rest.
cut_rows -halo_width_x $channel_halo -halo_width_y $channel_halo

report_design_area
save_stage floorplan
