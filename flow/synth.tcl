# =============================================================================
# synth.tcl : Yosys synthesis of the chip to IHP SG13G2 cells
# =============================================================================

yosys -import

set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set columns   $::env(SBOX_COLUMNS)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells kept out of mapping: clock gates are placed only by clockgate, the
# sighold is a bus keeper, and the two-drive reset flop only duplicates dfrbp_1.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# -----------------------------------------------------------------------------
# Libraries and RTL
# -----------------------------------------------------------------------------
read_liberty -lib $cell_lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Assertions serve simulation only
read_slang --top aytos -G SBOX_COLUMNS=$columns --ignore-assertions {*}$rtl_files
hierarchy -check -top aytos

# -----------------------------------------------------------------------------
# Generic synthesis and clock gating
# -----------------------------------------------------------------------------
synth -top aytos -flatten

# Every group of four or more flops on one enable gets a gate. The gate
# needs the fine-grained enable flops that only the full synth leaves. The
# test enable is tied low here and joined to test_mode below.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -liberty $cell_lib -D [expr {int($::env(CLOCK_PERIOD_PS))}] {*}$dont_use_args
splitnets
opt_clean -purge

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
set inferred [tee -q -s result.string select -list aytos/t:sg13g2_slgcp_1 aytos/n:\$auto* %i]
yosys cd aytos
foreach path [split [string trim $inferred] "\n"] {
    set cell [lindex [split $path "/"] end]
    yosys connect -port $cell SCE test_mode_core
}
yosys cd ..

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/aytos.v
