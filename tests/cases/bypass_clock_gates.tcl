# =============================================================================
# bypass_clock_gates.tcl : clock gates' loads moved to their input clock
# =============================================================================

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {![string match $::env(FAULT_MATCH) [$inst getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
        incr moved
    }
}
puts "moved $moved loads"
write_db $::env(FAULT_DB_OUT)
