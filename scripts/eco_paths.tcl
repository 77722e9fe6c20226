# =============================================================================
# eco_paths.tcl : slack through the nets of the metal-only change
# =============================================================================

source flow/common.tcl

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)

read_physical_views
read_timing_views $corner
read_db $::env(PATHS_DB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Nets routed again by the change, from its own record
set names {}
set record [open $::env(PATHS_CHANGES)]
set listing 0
while {[gets $record line] >= 0} {
    if {$line eq "nets routed again:"} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s+\d+ pins} $line -> name]} {
        lappend names $name
    }
}
close $record
if {[llength $names] == 0} {
    error "no changed nets in $::env(PATHS_CHANGES)"
}

set out [open $::env(PATHS_OUT) w]
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        error "changed net $name is not in the database"
    }
    # Tie nets carry no timed path
    if {[string match spare_*_low $name]} continue
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -through $net -path_delay $delay]
        if {[llength $paths] == 0} {
            puts $out [format "%-6s %-5s %-5s %-28s unconstrained" $mode $corner $kind $name]
            continue
        }
        set path [lindex $paths 0]
        puts $out [format "%-6s %-5s %-5s %-28s %8.3f  %s -> %s" $mode $corner $kind $name \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $out
puts "wrote $::env(PATHS_OUT)"
