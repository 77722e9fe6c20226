# =============================================================================
# check_clock_gating.tcl : share of flops behind clock gates
# =============================================================================

# Counts every flop whose clock pin is reached through an integrated clock
# gate (through buffers and inverters of the tree too) and fails below the
# specification's 85%.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc gated {net depth} {
    if {$net eq "NULL" || $depth > 40} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_*lgcp* $name]} {
            return 1
        }
        if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name] || [string match sg13g2_clkbuf* $name]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    return [gated [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
        return 0
    }
    return 0
}

set flops 0
set behind 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} continue
    # Spare flops hold a tied clock and serve no function until an ECO
    if {[string match spare_* [$inst getName]]} continue
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [gated [$clock getNet] 0]} {
        incr behind
    }
}

if {$flops == 0} {
    puts "CLOCK GATING CHECK FAIL: no flops found"
    exit 1
}
set share [expr {100.0 * $behind / $flops}]
puts [format "flops %d, behind clock gates %d, share %.1f%%" $flops $behind $share]
if {$share < 85.0} {
    puts "CLOCK GATING CHECK FAIL"
    exit 1
}
puts "CLOCK GATING CHECK PASS"
