# ==============================================================================
# aytos.common.toml : sign-off settings of the Aytos-CSE chip
# ==============================================================================
# Included by signoff/aytos.toml, which names the design, files and faults.
# signoff/aytos_eco.toml, release 1.4's configuration, includes it too; that
# configuration and the build it judges belong to commit 51c68ca.

# ------------------------------------------------------------------------------
# Corners: the kit's, with the pad library beside the cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Power: back-to-back 64-byte verify frames over all 256 channels
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "verify_start_ns"
to_ns    = "verify_end_ns"

# Every supply net is fed at its pads (power.sources in signoff/aytos.sources.toml,
# written from the placed ring by scripts/pad_supplies.py)

# ------------------------------------------------------------------------------
# Scan ports, against each chain's clock at its pin
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 8000

# Outside shift the scan pins carry no data; they keep their chain's
# functional budget (constraints/ports.sdc), the tightest being core_clk's.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff   = 8000

# ------------------------------------------------------------------------------
# Functional ports during scan shift, on the shift clocks
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_last", "tx_ready"]
modes    = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_last", "rx_ready", "tx_clk"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 8000

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

# The 30 mA pad's Liberty capacitance limit (2.63 pF at the slow corner) lies
# below the board's 8 pF, while its delay tables reach 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_rx_ready/pad", "u_pad_tx_clk/pad", "g_tx_data*.u_pad/pad", "u_pad_tx_valid/pad",
          "u_pad_tx_last/pad", "u_pad_ring_sdo/pad", "g_scan_out*.u_pad/pad"]
reason = "the board load of 8 pF exceeds the pad's Liberty limit and lies inside its delay tables"

# ------------------------------------------------------------------------------
# Scan and test enables added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow, and the inferred clock gates take test_mode on their test enable"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Gray pointers, a toggle and single-register levels, each through a two-flop
# synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_context.key_load_aborted_q", "u_core.u_context.ready_q", "u_core.u_fbuf.free_gray_q",
          "u_core.u_fbuf.u_desc_fifo.rd_bin_q[2]", "u_core.u_fbuf.u_desc_fifo.rd_gray_q",
          "u_core.u_fbuf.u_desc_fifo.wr_gray_q", "u_core.u_ingress.u_fifo.rd_gray_q", "u_core.u_ingress.u_fifo.wr_gray_q", "u_core.u_mbist.fail_q", "u_core.u_mbist.pass_q",
          "u_core.u_mbist.running_q", "u_core.u_ring.request_q", "u_core.u_ring.u_core_side.acknowledge_q",
          "u_core.u_ring.u_core_side.bist_done_q"]
reason = "Gray-coded FIFO pointers (the top bit of a descriptor pointer is shared with its binary count), the ring request and acknowledge toggles and single-register status levels"

# Reset pins, asserted asynchronously and released through two-stage synchronizers
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_core.u_ring_rst_sync_c.stage1_q", "u_core.u_ring_rst_sync_c.stage2_q",
          "u_core.u_ring_rst_sync_r.stage1_q", "u_core.u_ring_rst_sync_r.stage2_q"]
modes  = ["func", "mbist"]
reason = "ring reset pin into its synchronizers in the ring and core domains"

[[crossing]]
scheme = "reset"
from   = ["port_rst_n"]
to     = ["u_core.u_dp_rst_sync_c.stage1_q", "u_core.u_dp_rst_sync_c.stage2_q", "u_core.u_dp_rst_sync_p.stage1_q",
          "u_core.u_dp_rst_sync_p.stage2_q", "u_core.u_port_rst_sync_p.stage1_q", "u_core.u_port_rst_sync_p.stage2_q"]
modes  = ["func", "mbist"]
reason = "port reset pin into the port and datapath reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "u_core.u_ring.ring_up_q"]
modes  = ["func", "mbist"]
reason = "core reset pin, and the ring's own reset state that joins it for the ring side, into their reset synchronizers"

# Held data, qualified by a synchronized toggle or pointer from the same domain
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.u_core_side.result_rdata_q", "u_core.u_ring.u_core_side.result_refused_q"]
reason = "ring read data and refusal, held by the core side until the ring sees the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.cmd_data_q", "u_core.u_ring.cmd_channel_q", "u_core.u_ring.cmd_op_q"]
reason = "ring command word, held until the core sees the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ingress.u_fifo.storage", "u_core.u_fbuf.u_desc_fifo.storage"]
reason = "asynchronous FIFO entries, read only once the synchronized write pointer covers them"

# Paths between the frame buffer's port B and the BIST, which are never live together
[[crossing]]
scheme = "static"
from   = ["u_core.u_mbist.sram_clk_en_q", "u_core.u_mbist.addr_q", "u_core.u_mbist.rd_all_q"]
modes  = ["func", "shift"]
reason = "BIST controls of port B, which hold still outside BIST; BIST starts only with the egress idle, and then runs port B on core_clk"

[[crossing]]
scheme = "static"
from   = ["u_core.u_fbuf0.b_rdata", "u_core.u_fbuf1.b_rdata"]
to     = ["u_core.u_mbist.u_compare.all_mismatch_q"]
modes  = ["func", "shift"]
reason = "port B read data reaches the BIST compare, whose enable is low outside BIST"

[[crossing]]
scheme = "static"
from   = ["u_core.u_egress.rd_addr_q", "u_core.u_egress.meta_valid_q[0]"]
modes  = ["mbist"]
reason = "egress read request and address into port B, which runs on core_clk while BIST runs: BIST is refused unless no frame is in flight and rx_ready is low, the request register is then 0 and a datapath reset clears it to 0, and the address register loads only with a request"

[[crossing]]
scheme = "static"
from   = ["u_core.u_fbuf0.b_rdata", "u_core.u_fbuf1.b_rdata"]
modes  = ["mbist"]
reason = "port B read data, which BIST reads on core_clk, into the egress on rx_clk: the egress stores read data only at the end of its own read pipeline (meta_valid_q[3]), which is 0 while BIST runs and which a datapath reset clears (BIST is refused unless no frame is in flight and rx_ready is low)"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "aytos_mbist_compare"
text   = ["(|lo_mismatch_q) || (|all_mismatch_q)"]
reason = "the functional SRAM models keep every write, so no March C- read differs and the error flag needs a faulty memory"

[[coverage.exclude]]
module = "aytos_reset_sync"
text   = ["test_mode ? arst_n : stage2_q"]
reason = "test_mode is 0 in functional use, and at 1 the netlists' inferred clock gates open and registers lose their enables"

[[coverage.exclude]]
module = "aytos_crypt"
text   = ["default: begin"]
reason = "the issue state is reset to ISSUE_SCAN and loaded only with its three codes, so code 3 never occurs"

[[coverage.exclude]]
module = "aytos_parser"
text   = ["default: begin"]
reason = "the body state is reset to BODY_IDLE and loaded only with its five codes, so codes 5 to 7 never occur"
