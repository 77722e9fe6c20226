# =============================================================================
# extra_cells.tcl : layout copy with cells worth a fifth of the core
# =============================================================================

# Unplaced flops worth 20% of the core area lift any utilization inside the
# band above its upper limit.
read_db $::env(FAULT_DB_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set core   [$block getCoreArea]
set count  [expr {int(ceil(0.2 * double([$core dx]) * [$core dy] / ([$master getWidth] * double([$master getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master fault_extra_$index
}
puts "added $count cells of [$master getName]"
write_db $::env(FAULT_DB_OUT)
