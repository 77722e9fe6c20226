# =============================================================================
# pdn.tcl : core power ring, straps and SRAM grids
# =============================================================================

source flow/common.tcl

read_physical_views
read_timing_views slow
read_db $build_dir/scan/aytos.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The ring fills the 60 um gap between core and pads. Rings and straps on
# TopMetal2 wider than 5 um keep 6 um apart, above the kit's 5 um rule for
# parallel runs over 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {16.0 16.0} -spacings {6.0 6.0} \
    -core_offsets {8.0 8.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_list -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn

# -----------------------------------------------------------------------------
# Pad straps
# -----------------------------------------------------------------------------
# pdngen joins no core supply pad to the ring, and its north and south pad
# straps stop 5 um short of the rings. The pads then feed the core only along
# the pad ring's rails to the east and west straps, so the missing straps are
# drawn into the saved stage.
exec openroad -python -exit flow/pad_straps.py $build_dir/pdn/aytos.odb $build_dir/pdn/aytos.odb >@ stdout 2>@ stderr
