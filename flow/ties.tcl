# =============================================================================
# ties.tcl : tie cells shared by nearby loads
# =============================================================================

# Synthesis gives one tie cell of each kind, and repair_tie_fanout gave every
# load a tie cell of its own (7,799 cells, 1.7% of the core), whatever its
# -max_fanout. The loads are grouped here by location instead, in squares of
# tie_square um, and each group of up to eight gets one tie cell beside its
# first load, within the kit's fanout limit. The spare groups keep their own.
set tie_square  40.0
set tie_fanout  8
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]

foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    set old_ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
        lappend old_ties $inst
    }

    # Old ties and their nets
    foreach inst $old_ties {
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }

    # Groups by square, then by eight in order of x
    set squares [dict create]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set key "[expr {int($x / ($tie_square * $dbu))}],[expr {int($y / ($tie_square * $dbu))}]"
        dict lappend squares $key [list $x $y $iterm]
    }
    set count 0
    dict for {key members} $squares {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
            set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
            set name  tie_${port}_$count
            set inst  [odb::dbInst_create $block $master $name]
            set net   [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $port] connect $net
            foreach member $group {
                [lindex $member 2] connect $net
            }
            lassign [lindex $group 0] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "ties: [llength $loads] loads of $master_name on $count cells, [llength $old_ties] before"
}
global_connect
