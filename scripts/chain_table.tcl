# =============================================================================
# chain_table.tcl : scan chains traced through the final netlist
# =============================================================================

source flow/common.tcl
read_physical_views
read_timing_views typ
read_verilog $::env(CHAIN_NETLIST)
link_design aytos

set block [ord::get_db_block]
set problems 0

proc problem {message} {
    global problems
    puts "ERROR: $message"
    incr problems
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pad_of_port {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

# Buffers and delay cells pass a bit on; inverters pass it inverted
proc cell_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb|clkbuf)} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_(inv|clkinv)} $name]} {
        return inverter
    }
    return other
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Next scan load of a net, through buffers and inverters
# -----------------------------------------------------------------------------
# Returns a list of {iterm inversions}: every SCD pin and scan_out pad input
# reached from the net. Functional pads are not chain ends, although a chain
# may pass the flop that drives one.
proc scan_loads {net inversions depth} {
    set found {}
    if {$net eq "NULL" || $depth > 32} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "c2p" && $inst in $::scan_out_pads)} {
            lappend found [list $iterm $inversions]
            continue
        }
        set kind [cell_kind $inst]
        if {$kind eq "other"} continue
        set output [single_output $inst]
        if {$output eq "NULL"} continue
        set next [expr {$kind eq "inverter" ? $inversions + 1 : $inversions}]
        lappend found {*}[scan_loads [$output getNet] $next [expr {$depth + 1}]]
    }
    return $found
}

# -----------------------------------------------------------------------------
# Clock port behind a flop, through buffers, inverters and clock gates
# -----------------------------------------------------------------------------
proc clock_ports {net depth} {
    if {$net eq "NULL" || $depth > 64} {
        return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set pin  [[$driver getMTerm] getName]
    if {$pin eq "p2c"} {
        set pad_net [[$inst findITerm pad] getNet]
        return [lmap bterm [$pad_net getBTerms] {$bterm getName}]
    }
    if {$pin eq "GCLK"} {
        return [clock_ports [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ports {*}[clock_ports [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $ports]
}

set scan_out_pads [lmap chain {0 1 2 3} {pad_of_port "scan_out\[$chain\]"}]

# -----------------------------------------------------------------------------
# Placement's chain list
# -----------------------------------------------------------------------------
set listed [dict create]
set list_file [open $::env(CHAIN_LIST)]
while {[gets $list_file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain domain length]} {
        dict set listed $chain [dict create domain $domain length $length flops {}]
    } elseif {[string trim $line] ne ""} {
        dict set listed $chain flops [linsert [dict get $listed $chain flops] end [string trim $line]]
    }
}
close $list_file

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------
set traced [dict create]
dict for {chain entry} $listed {
    set domain [dict get $entry domain]
    set scan_in_pad  [pad_of_port "scan_in\[$chain\]"]
    set scan_out_pad [pad_of_port "scan_out\[$chain\]"]
    set net [[$scan_in_pad findITerm p2c] getNet]
    set flops {}
    set inversions 0
    set seen [dict create]
    set ended 0

    while {1} {
        set loads [scan_loads $net 0 0]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {string cat [plain_name [[lindex $load 0] getInst]] / [[[lindex $load 0] getMTerm] getName]}]
            problem "chain $chain: [llength $loads] scan loads after [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$chain\]"}]: $names"
            break
        }
        lassign [lindex $loads 0] iterm step
        incr inversions $step
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            if {$inst ne $scan_out_pad} {
                problem "chain $chain ends at pad [plain_name $inst], not at scan_out\[$chain\]"
            }
            set ended 1
            break
        }
        set name [plain_name $inst]
        if {[dict exists $seen $name]} {
            problem "chain $chain loops at $name"
            break
        }
        dict set seen $name 1
        lappend flops $name

        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            problem "chain $chain: $name has no scan enable"
        }
        set clocks [clock_ports [[$inst findITerm CLK] getNet] 0]
        if {$domain ni $clocks} {
            problem "chain $chain: $name is clocked from {$clocks}, not $domain"
        }
        set net [[$inst findITerm Q] getNet]
    }

    if {!$ended} continue
    dict set traced $chain [dict create domain $domain flops $flops inversions $inversions]
    if {$flops ne [dict get $entry flops]} {
        problem "chain $chain: [llength $flops] flops traced against [dict get $entry length] in [file tail $::env(CHAIN_LIST)], or in another order"
    }
    puts [format "chain %d %-8s %5d flops, %d inversions, %s to %s" $chain $domain [llength $flops] $inversions \
        [lindex $flops 0] [lindex $flops end]]
}

if {$problems > 0 || [dict size $traced] != [dict size $listed]} {
    puts "CHAIN TRACE FAIL: $problems problems"
    exit 1
}

# -----------------------------------------------------------------------------
# Chain file and documentation table
# -----------------------------------------------------------------------------
set out [open $::env(CHAIN_OUT) w]
dict for {chain entry} $traced {
    set header "chain $chain [dict get $entry domain] [llength [dict get $entry flops]]"
    if {[dict get $entry inversions] % 2} {
        append header " inverted"
    }
    puts $out $header
    foreach flop [dict get $entry flops] {
        puts $out $flop
    }
}
close $out

# Flop names are long, so the first and last flops go below the table
set rows {}
dict for {chain entry} $traced {
    set flops [dict get $entry flops]
    lappend rows [list $chain "``[dict get $entry domain]``" \
        "``scan_in\[$chain\]`` (``[plain_name [pad_of_port "scan_in\[$chain\]"]]``)" \
        "``scan_out\[$chain\]`` (``[plain_name [pad_of_port "scan_out\[$chain\]"]]``)" \
        [format "%d" [llength $flops]] [expr {[dict get $entry inversions] % 2 ? "yes" : "no"}]]
}
set headings {Chain Clock {Scan-in pad} {Scan-out pad} Flops Inverted}
set widths {}
foreach column [lsearch -all $headings *] {
    set width [string length [lindex $headings $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line {widths values} {
    return [string trimright [join [lmap width $widths value $values {format "%-*s" $width $value}] "  "]]
}

set table [open $::env(CHAIN_TABLE) w]
puts $table ".. Generated by scripts/chain_table.tcl from the final netlist; do not edit."
puts $table ""
puts $table [rule $widths]
puts $table [line $widths $headings]
puts $table [rule $widths]
foreach row $rows {
    puts $table [line $widths $row]
}
puts $table [rule $widths]
puts $table ""
puts $table "The first flop of each chain takes ``scan_in`` and the last drives ``scan_out``."
puts $table ""
set rows {}
dict for {chain entry} $traced {
    lappend rows [list $chain "``[lindex [dict get $entry flops] 0]``" "``[lindex [dict get $entry flops] end]``"]
}
set headings {Chain {First flop} {Last flop}}
set widths {}
foreach column {0 1 2} {
    set width [string length [lindex $headings $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
puts $table [rule $widths]
puts $table [line $widths $headings]
puts $table [rule $widths]
foreach row $rows {
    puts $table [line $widths $row]
}
puts $table [rule $widths]
close $table
puts "CHAIN TRACE PASS: [dict size $traced] chains"
