# =============================================================================
# common.tcl : kit views, corners and helpers shared by every stage
# =============================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir  $::env(BUILD_DIR)
set macro_list {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
proc read_physical_views {} {
    global kit macro_list
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $macro_list {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# The slow corner sets setup, the fast corner hold. Both are loaded from the
# clock tree onwards; earlier stages time the slow corner alone.
proc read_timing_views {corners} {
    global kit macro_list
    set names [dict create \
        slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
        typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C} \
        fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        lassign [dict get $names $corner] cell_corner io_corner sram_corner
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        read_liberty {*}$corner_args $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
        read_liberty {*}$corner_args $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
        foreach macro $macro_list {
            read_liberty {*}$corner_args $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
        }
    }
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------
proc set_estimates {} {
    global platform
    source $platform/setRC.tcl
}

# -----------------------------------------------------------------------------
# Stage checkpoint
# -----------------------------------------------------------------------------
proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/aytos.odb
    write_sdc -no_timestamp $build_dir/$stage/aytos.sdc
}
