# =============================================================================
# macros.tcl : SRAM placement facing their logic
# =============================================================================

# Every SRAM has its pins on the bottom edge (R0) and MX turns them up. None
# is turned by 90 degrees: its Metal4 supply pins would then lie along the
# Metal5 straps that must cross them.
set macro_halo   40.0
set channel_halo 10.0
set pair_channel 120.0

proc sram_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc find_sram {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Lower-left corner of the placed outline, on the 5 nm manufacturing grid
proc put_sram {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {5 * int(floor($x * 200.0))}] [expr {5 * int(floor($y * 200.0))}]
    $inst setPlacementStatus FIRM
}

set key0  [find_sram u_core.u_key0.*]
set key1  [find_sram u_core.u_key1.*]
set hkey0 [find_sram u_core.u_hkey0.*]
set hkey1 [find_sram u_core.u_hkey1.*]
set fresh [find_sram u_core.u_fresh.*]
set setup [find_sram u_core.u_setup.*]
set fbuf0 [find_sram u_core.u_fbuf0.*]
set fbuf1 [find_sram u_core.u_fbuf1.*]

lassign [sram_size $key0]  key_width key_height
lassign [sram_size $fresh] fresh_width fresh_height
lassign [sram_size $setup] setup_width setup_height
lassign [sram_size $fbuf0] fbuf_width fbuf_height

# -----------------------------------------------------------------------------
# North-west: key pair facing each other, AES below
# -----------------------------------------------------------------------------
put_sram $key0 $core_x0 [expr {$core_y1 - $key_height}] R0
put_sram $key1 $core_x0 [expr {$core_y1 - 2 * $key_height - $pair_channel}] MX

# -----------------------------------------------------------------------------
# South-west: subkey pair facing each other, GHASH above
# -----------------------------------------------------------------------------
put_sram $hkey0 $core_x0 $core_y0 MX
put_sram $hkey1 $core_x0 [expr {$core_y0 + $key_height + $pair_channel}] R0

# -----------------------------------------------------------------------------
# West edge: freshness under the key pair, pins down to the verdict
# -----------------------------------------------------------------------------
# The macros block Metal2 to Metal4 and Metal5 runs across, so no route
# crosses an SRAM upright. Midway between the pairs, u_fresh cut the west
# half's logic in two along 703 um, and nets between its two sides went round
# it (a two-pin net of the verdict 600 um long, 6.56 ns on global-route
# estimates). Under u_key1, whose lower edge has no pins, the two barriers
# are one.
put_sram $fresh $core_x0 [expr {$core_y1 - 2 * $key_height - $pair_channel - $macro_halo - $fresh_height}] R0

# -----------------------------------------------------------------------------
# North-east and south-east: frame buffer, egress between them
# -----------------------------------------------------------------------------
put_sram $fbuf0 [expr {$core_x1 - $fbuf_width - 0.01}] [expr {$core_y1 - $fbuf_height}] R0
put_sram $fbuf1 [expr {$core_x1 - $fbuf_width - 0.01}] $core_y0 MX

# -----------------------------------------------------------------------------
# East edge: channel setup between the buffers, pins down
# -----------------------------------------------------------------------------
put_sram $setup [expr {$core_x1 - $setup_width - 0.01}] [expr {($core_y0 + $core_y1 - $setup_height) / 2.0}] R0

# -----------------------------------------------------------------------------
# Halos and channel blockages
# -----------------------------------------------------------------------------
# Hard halos keep cells off the macro edges and leave the pin edges facing
# logic room for their routes: with 10 um all round, global routing
# overflowed below u_fresh. The pin edges of the key pairs face each other
# across a channel that the soft blockage keeps free of logic, so their halo
# is narrow enough for a buffer to sit within reach of every read-data pin
# (behind 40 um, u_key1 and u_hkey1 drove up to 245.6 fF against 64 fF).
# Repair buffers may still be legalized inside the soft blockage.
set block [ord::get_db_block]
set key_srams [list $key0 $key1 $hkey0 $hkey1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * 1000)}]
    set below $halo
    set above $halo
    if {[$inst getName] in $key_srams} {
        if {[$inst getOrient] eq "R0"} {
            set below [expr {int($channel_halo * 1000)}]
        } else {
            set above [expr {int($channel_halo * 1000)}]
        }
    }
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, int($core_x0 * 1000))}] [expr {max([$box yMin] - $below, int($core_y0 * 1000))}] \
        [expr {min([$box xMax] + $halo, int($core_x1 * 1000))}] [expr {min([$box yMax] + $above, int($core_y1 * 1000))}]
}

foreach {lower upper} [list $key1 $key0 $hkey0 $hkey1] {
    set low_box  [[$block findInst $lower] getBBox]
    set high_box [[$block findInst $upper] getBBox]
    set halo [expr {int($channel_halo * 1000)}]
    set channel [odb::dbBlockage_create $block \
        [$low_box xMin] [expr {[$low_box yMax] + $halo}] \
        [$low_box xMax] [expr {[$high_box yMin] - $halo}]]
    $channel setSoft
}
