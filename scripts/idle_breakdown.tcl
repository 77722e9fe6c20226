# =============================================================================
# idle_breakdown.tcl : power of one activity window by unit and group
# =============================================================================
source flow/common.tcl

read_physical_views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macro_list {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef_file $::env(POWER_SPEF)
if {$spef_file ne "" && [file exists $spef_file]} {
    read_spef $spef_file
    puts "BREAKDOWN parasitics extracted $spef_file"
} else {
    set_estimates
    estimate_parasitics -placement
    puts "BREAKDOWN parasitics placement estimates"
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set parts [split $name "."]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit [lindex $parts 1]
        regsub {^u_} $unit "" unit
        regsub {_rst_sync.*} $unit "_rst_sync" unit
        if {[string match *rst_sync $unit]} { set unit reset_sync }
        return $unit
    }
    return top
}

# Each clock sink is walked upstream to its pad, and every tree cell on the
# way is tagged with the sink's unit. A cell that serves several units is
# counted as shared.
array set tree_units {}
array set flop_unit {}
array set sink_domain {}
proc walk {net unit} {
    global tree_units tree_seen cell_domain
    set depth 0
    set visited {}
    set domain unknown
    while {$net ne "NULL" && $depth < 60} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set dname [$driver getName]
        set dmaster [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $dmaster]} {
            regsub {^u_pad_} $dname "" domain
            break
        }
        if {[string match sg13g2_*df* $dmaster]} break
        lappend visited $dname
        if {![info exists tree_seen($dname,$unit)]} {
            set tree_seen($dname,$unit) 1
            lappend tree_units($dname) $unit
        }
        set next "NULL"
        foreach input [$driver getITerms] {
            if {![$input isInputSignal]} continue
            set mterm [[$input getMTerm] getName]
            if {$mterm in {CLK A A0 A1 I B}} { set next [$input getNet] ; break }
        }
        set net $next
        incr depth
    }
    foreach cell $visited {
        set cell_domain($cell) $domain
    }
    return $domain
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13* $master]} {
        set unit [unit_of $name]
        foreach iterm [$inst getITerms] {
            if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                walk [$iterm getNet] $unit
            }
        }
        continue
    }
    if {![string match sg13g2_*df* $master]} continue
    set unit [unit_of $name]
    set flop_unit($name) $unit
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set flop_domain($name) [walk [$clock getNet] $unit]
}

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------
set scene [sta::cmd_scene]
array set sum {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13* $master]} continue
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set total [lindex [sta::instance_power $sta_inst $scene] 3]
    if {[info exists flop_unit($name)]} {
        set group flops
        set unit $flop_unit($name)
        if {[info exists flop_domain($name)]} {
            set key "$flop_domain($name) flops"
            if {![info exists domain_sum($key)]} { set domain_sum($key) 0.0 }
            set domain_sum($key) [expr {$domain_sum($key) + $total}]
        }
    } elseif {[info exists tree_units($name)]} {
        set units [lsort -unique $tree_units($name)]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
        set group [expr {[string match sg13g2_*lgcp* $master] ? "gates" : "tree"}]
        set key "$cell_domain($name) clock"
        if {![info exists domain_sum($key)]} { set domain_sum($key) 0.0 }
        set domain_sum($key) [expr {$domain_sum($key) + $total}]
    } else {
        set group logic
        set unit all
        lappend logic_list [list $total $name $master]
    }
    set key "$unit $group"
    if {![info exists sum($key)]} { set sum($key) 0.0 ; set count($key) 0 }
    set sum($key) [expr {$sum($key) + $total}]
    incr count($key)
}
foreach key [lsort [array names sum]] {
    puts [format "BREAKDOWN %-14s %-6s %6d cells %9.4f mW" {*}$key $count($key) [expr {1e3 * $sum($key)}]]
}

foreach key [lsort [array names domain_sum]] {
    puts [format "DOMAIN %-14s %9.4f mW" $key [expr {1e3 * $domain_sum($key)}]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $logic_list] 0 40] {
    puts [format "TOPLOGIC %9.4f mW %s %s" [expr {1e3 * [lindex $item 0]}] [lindex $item 1] [lindex $item 2]]
}
