// =============================================================================
// aytos_core.sv : core logic, resets, memories and unit wiring
// =============================================================================

module aytos_core #(
    parameter int SBOX_COLUMNS = 16
) (
    input  wire        core_clk,
    input  wire        rx_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        port_rst_n,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output wire        rx_ready,
    output wire        tx_clk,
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    input  wire        tx_ready,
    input  wire        ring_sdi,
    input  wire        ring_upd,
    output wire        ring_sdo
);

    // Scan chains are stitched in the layout flow
    assign scan_out = 4'b0000;

    // The egress runs on the port clock and forwards it
    assign tx_clk = rx_clk;

    // =========================================================================
    // Resets
    // =========================================================================
    wire core_rst_n_c;
    wire dp_rst_n_c;
    wire dp_rst_n_p;
    wire port_rst_n_p;
    wire ring_rst_n_r;
    wire ring_rst_n_c;
    wire core_rst_n_r;
    wire datapath_rst_n;

    // A reset of either end drops every frame in flight
    assign datapath_rst_n = core_rst_n & port_rst_n;

    aytos_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n_c)
    );

    aytos_reset_sync u_dp_rst_sync_c (
        .clk       (core_clk),
        .arst_n    (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n     (dp_rst_n_c)
    );

    aytos_reset_sync u_dp_rst_sync_p (
        .clk       (rx_clk),
        .arst_n    (datapath_rst_n),
        .test_mode (test_mode),
        .rst_n     (dp_rst_n_p)
    );

    aytos_reset_sync u_port_rst_sync_p (
        .clk       (rx_clk),
        .arst_n    (port_rst_n),
        .test_mode (test_mode),
        .rst_n     (port_rst_n_p)
    );

    aytos_reset_sync u_ring_rst_sync_r (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_r)
    );

    aytos_reset_sync u_ring_rst_sync_c (
        .clk       (core_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_c)
    );

    aytos_reset_sync u_core_rst_sync_r (
        .clk       (ring_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n_r)
    );

    // =========================================================================
    // Interconnect
    // =========================================================================

    // ingress to parser
    wire         word_valid;
    wire [15:0]  word_data;
    wire         word_last;
    wire         word_ready;
    wire         ingress_empty;
    wire         core_accept;

    // parser to context
    wire         fetch_valid;
    wire [7:0]   fetch_channel;
    wire [1:0]   fetch_service;
    wire         fetch_ready;
    wire         reply_valid;
    wire [15:0]  reply_setup;
    wire [4:0]   reply_status;
    wire [31:0]  reply_fv;

    // parser to crypt
    wire         tok_valid;
    wire         tok_ready;
    wire [1:0]   tok_kind;
    wire [127:0] tok_data;
    wire [31:0]  tok_aux;

    // key reads for crypt
    wire         key_rd_valid;
    wire [7:0]   key_rd_channel;
    wire [127:0] key_rd_data;
    wire         hkey_rd_valid;
    wire [7:0]   hkey_rd_channel;
    wire [127:0] hkey_rd_data;

    // AES frame jobs
    wire         f_job_valid;
    wire         f_job_ready;
    wire [127:0] f_job_key;
    wire [127:0] f_job_block;
    wire         f_job_mask;
    wire         f_res_valid;
    wire         f_res_ready;
    wire [127:0] f_res_block;
    wire         f_res_mask;

    // AES subkey jobs
    wire         s_job_valid;
    wire         s_job_ready;
    wire [127:0] s_job_key;
    wire         s_res_valid;
    wire [127:0] s_res_block;

    // GHASH
    wire         gh_valid;
    wire         gh_ready;
    wire [127:0] gh_block;
    wire         gh_first;
    wire         gh_last;
    wire [127:0] gh_h;
    wire         s_valid;
    wire         s_ready;
    wire [127:0] s_value;

    // crypt to verdict
    wire         fi_valid;
    wire         fi_ready;
    wire [7:0]   fi_channel;
    wire         fi_dir;
    wire         fi_reserved;
    wire [11:0]  fi_window;
    wire [31:0]  fi_fv;
    wire [4:0]   fi_status;
    wire [127:0] fi_rx_tag;
    wire [127:0] fi_mask;

    // crypt to frame buffer
    wire         fw_valid;
    wire         fw_ready;
    wire [1:0]   fw_kind;
    wire [127:0] fw_data;
    wire [4:0]   fw_nbytes;
    wire [11:0]  fw_len;
    wire         fw_has_tag;

    // verdict to frame buffer and context
    wire         vd_valid;
    wire         vd_ready;
    wire [4:0]   vd_status;
    wire [127:0] vd_tag;
    wire         frame_done;

    // freshness reservation and key-load clear
    wire         rsv_valid;
    wire         rsv_ready;
    wire [7:0]   rsv_channel;
    wire         rsv_done;
    wire [32:0]  rsv_fv;
    wire         fz_valid;
    wire         fz_ready;
    wire [7:0]   fz_channel;

    // frame buffer to egress
    wire         desc_valid;
    wire         desc_pop;
    wire [8:0]   desc_start;
    wire [11:0]  desc_len;
    wire [4:0]   desc_status;
    wire         desc_has_tag;
    wire [9:0]   free_ptr;

    // ring commands
    wire         cmd_valid;
    wire [3:0]   cmd_op;
    wire [7:0]   cmd_channel;
    wire [127:0] cmd_data;
    wire         cmd_done;
    wire         cmd_refused;
    wire [15:0]  cmd_rdata;
    wire         key_load_aborted;
    wire         core_ready;

    // memory BIST
    wire         bist_start;
    wire         bist_running;
    wire         bist_done;
    wire         bist_pass;
    wire         bist_fail;
    wire         bist_en;
    wire         sram_clk_en;
    wire         bist_req_lo;
    wire         bist_req_all;
    wire         bist_we;
    wire [8:0]   bist_addr;
    wire         bist_wbit;
    wire         bist_rd_lo;
    wire         bist_rd_all;
    wire [8:0]   bist_rd_addr;

    // idle flags
    wire         parser_idle;
    wire         crypt_idle;
    wire         ghash_idle;
    wire         verdict_idle;
    wire         fbuf_idle;
    wire         context_idle;
    wire         datapath_idle;
    wire         command_pending;

    assign datapath_idle = ingress_empty & parser_idle & crypt_idle & ghash_idle & verdict_idle & fbuf_idle;

    // SRAM functional ports
    wire         setup_req;
    wire         setup_we;
    wire [7:0]   setup_addr;
    wire [15:0]  setup_wdata;
    wire [15:0]  setup_rdata;
    wire         key_req;
    wire         key_we;
    wire [7:0]   key_addr;
    wire [127:0] key_wdata;
    wire [127:0] key_rdata;
    wire         hkey_req;
    wire         hkey_we;
    wire [7:0]   hkey_addr;
    wire [127:0] hkey_wdata;
    wire [127:0] hkey_rdata;
    wire         fresh_rd_req;
    wire [7:0]   fresh_rd_addr;
    wire [31:0]  fresh_rdata;
    wire         fresh_wr_req;
    wire [7:0]   fresh_wr_addr;
    wire [31:0]  fresh_wdata;
    wire         fbuf_wr_req;
    wire [8:0]   fbuf_wr_addr;
    wire [63:0]  fbuf_wdata;
    wire         fbuf_rd_req;
    wire [8:0]   fbuf_rd_addr;
    wire [63:0]  fbuf_rdata;

    // SRAM read data seen by the BIST
    wire [31:0]  fresh_bist_rdata;
    wire [31:0]  fbuf0_a_rdata;
    wire [31:0]  fbuf1_a_rdata;

    // =========================================================================
    // Root clock gates
    // =========================================================================
    // The gated units hand work to each other in consecutive cycles, and some
    // of it (frame_done, rsv_done, s_res_valid) as pulses without a ready, so
    // every root gate opens on one enable. The ingress read side, the ring's
    // core side, the synchronizers and the reset synchronizers stay on core_clk.
    localparam logic [1:0] RUN_HOLD = 2'd3;

    wire       run_next;
    reg        core_run_q;
    reg  [1:0] run_hold_q;
    wire       core_clk_parser;
    wire       core_clk_context;
    wire       core_clk_crypt;
    wire       core_clk_verdict;
    wire       core_clk_fbuf;
    wire       core_clk_bist;
    wire       core_clk_memory;

    // A word in the ingress FIFO and a ring request both show a cycle before
    // the units see them, so the enable can come from a register.
    assign run_next = ~datapath_idle | ~context_idle | command_pending | bist_running | ~dp_rst_n_c;

    // The hold keeps the clocks on for three cycles after the last activity,
    // so that one-cycle pulses and registered idle flags settle first.
    always @(posedge core_clk or negedge core_rst_n_c) begin
        if (!core_rst_n_c) begin
            run_hold_q <= RUN_HOLD;
        end else if (run_next) begin
            run_hold_q <= RUN_HOLD;
        end else if (run_hold_q != 2'd0) begin
            run_hold_q <= run_hold_q - 2'd1;
        end
    end

    always @(posedge core_clk or negedge core_rst_n_c) begin
        if (!core_rst_n_c) begin
            core_run_q <= 1'b1;
        end else begin
            core_run_q <= run_next | (run_hold_q != 2'd0);
        end
    end

    aytos_clock_gate u_gate_parser (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_parser)
    );

    aytos_clock_gate u_gate_context (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_context)
    );

    aytos_clock_gate u_gate_crypt (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_crypt)
    );

    aytos_clock_gate u_gate_verdict (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_verdict)
    );

    aytos_clock_gate u_gate_fbuf (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_fbuf)
    );

    aytos_clock_gate u_gate_bist (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_bist)
    );

    aytos_clock_gate u_gate_memory (
        .clk         (core_clk),
        .enable      (core_run_q),
        .test_enable (test_mode),
        .gated_clk   (core_clk_memory)
    );

    // =========================================================================
    // Units
    // =========================================================================
    aytos_ingress u_ingress (
        .rx_clk        (rx_clk),
        .dp_rst_n_p    (dp_rst_n_p),
        .port_rst_n_p  (port_rst_n_p),
        .rx_data       (rx_data),
        .rx_valid      (rx_valid),
        .rx_last       (rx_last),
        .rx_ready      (rx_ready),
        .core_clk      (core_clk),
        .dp_rst_n_c    (dp_rst_n_c),
        .core_accept   (core_accept),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_ready    (word_ready),
        .empty         (ingress_empty)
    );

    aytos_parser u_parser (
        .clk           (core_clk_parser),
        .rst_n         (dp_rst_n_c),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_ready    (word_ready),
        .fetch_valid   (fetch_valid),
        .fetch_channel (fetch_channel),
        .fetch_service (fetch_service),
        .fetch_ready   (fetch_ready),
        .reply_valid   (reply_valid),
        .reply_setup   (reply_setup),
        .reply_status  (reply_status),
        .reply_fv      (reply_fv),
        .tok_valid     (tok_valid),
        .tok_ready     (tok_ready),
        .tok_kind      (tok_kind),
        .tok_data      (tok_data),
        .tok_aux       (tok_aux),
        .idle          (parser_idle)
    );

    aytos_context u_context (
        .clk              (core_clk_context),
        .core_rst_n       (core_rst_n_c),
        .dp_rst_n         (dp_rst_n_c),
        .ring_rst_n       (ring_rst_n_c),
        .fetch_valid      (fetch_valid),
        .fetch_channel    (fetch_channel),
        .fetch_service    (fetch_service),
        .fetch_ready      (fetch_ready),
        .reply_valid      (reply_valid),
        .reply_setup      (reply_setup),
        .reply_status     (reply_status),
        .reply_fv         (reply_fv),
        .rsv_valid        (rsv_valid),
        .rsv_channel      (rsv_channel),
        .rsv_ready        (rsv_ready),
        .rsv_done         (rsv_done),
        .rsv_fv           (rsv_fv),
        .frame_done       (frame_done),
        .key_rd_valid     (key_rd_valid),
        .key_rd_channel   (key_rd_channel),
        .key_rd_data      (key_rd_data),
        .hkey_rd_valid    (hkey_rd_valid),
        .hkey_rd_channel  (hkey_rd_channel),
        .hkey_rd_data     (hkey_rd_data),
        .s_job_valid      (s_job_valid),
        .s_job_key        (s_job_key),
        .s_job_ready      (s_job_ready),
        .s_res_valid      (s_res_valid),
        .s_res_block      (s_res_block),
        .fz_valid         (fz_valid),
        .fz_channel       (fz_channel),
        .fz_ready         (fz_ready),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_channel      (cmd_channel),
        .cmd_data         (cmd_data),
        .cmd_done         (cmd_done),
        .cmd_refused      (cmd_refused),
        .cmd_rdata        (cmd_rdata),
        .key_load_aborted (key_load_aborted),
        .datapath_idle    (datapath_idle),
        .bist_start       (bist_start),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .core_accept      (core_accept),
        .core_ready       (core_ready),
        .setup_req        (setup_req),
        .setup_we         (setup_we),
        .setup_addr       (setup_addr),
        .setup_wdata      (setup_wdata),
        .setup_rdata      (setup_rdata),
        .key_req          (key_req),
        .key_we           (key_we),
        .key_addr         (key_addr),
        .key_wdata        (key_wdata),
        .key_rdata        (key_rdata),
        .hkey_req         (hkey_req),
        .hkey_we          (hkey_we),
        .hkey_addr        (hkey_addr),
        .hkey_wdata       (hkey_wdata),
        .hkey_rdata       (hkey_rdata),
        .idle             (context_idle)
    );

    aytos_crypt u_crypt (
        .clk             (core_clk_crypt),
        .rst_n           (dp_rst_n_c),
        .tok_valid       (tok_valid),
        .tok_ready       (tok_ready),
        .tok_kind        (tok_kind),
        .tok_data        (tok_data),
        .tok_aux         (tok_aux),
        .key_rd_valid    (key_rd_valid),
        .key_rd_channel  (key_rd_channel),
        .key_rd_data     (key_rd_data),
        .hkey_rd_valid   (hkey_rd_valid),
        .hkey_rd_channel (hkey_rd_channel),
        .hkey_rd_data    (hkey_rd_data),
        .job_valid       (f_job_valid),
        .job_ready       (f_job_ready),
        .job_key         (f_job_key),
        .job_block       (f_job_block),
        .job_mask        (f_job_mask),
        .res_valid       (f_res_valid),
        .res_ready       (f_res_ready),
        .res_block       (f_res_block),
        .res_mask        (f_res_mask),
        .gh_valid        (gh_valid),
        .gh_ready        (gh_ready),
        .gh_block        (gh_block),
        .gh_first        (gh_first),
        .gh_last         (gh_last),
        .gh_h            (gh_h),
        .fi_valid        (fi_valid),
        .fi_ready        (fi_ready),
        .fi_channel      (fi_channel),
        .fi_dir          (fi_dir),
        .fi_reserved     (fi_reserved),
        .fi_window       (fi_window),
        .fi_fv           (fi_fv),
        .fi_status       (fi_status),
        .fi_rx_tag       (fi_rx_tag),
        .fi_mask         (fi_mask),
        .fw_valid        (fw_valid),
        .fw_ready        (fw_ready),
        .fw_kind         (fw_kind),
        .fw_data         (fw_data),
        .fw_nbytes       (fw_nbytes),
        .fw_len          (fw_len),
        .fw_has_tag      (fw_has_tag),
        .idle            (crypt_idle)
    );

    aytos_aes #(
        .SBOX_COLUMNS (SBOX_COLUMNS)
    ) u_aes (
        .clk          (core_clk_crypt),
        .rst_n        (core_rst_n_c),
        .frame_flush  (~dp_rst_n_c),
        .f_job_valid  (f_job_valid),
        .f_job_ready  (f_job_ready),
        .f_job_key    (f_job_key),
        .f_job_block  (f_job_block),
        .f_job_mask   (f_job_mask),
        .f_res_valid  (f_res_valid),
        .f_res_ready  (f_res_ready),
        .f_res_block  (f_res_block),
        .f_res_mask   (f_res_mask),
        .s_job_valid  (s_job_valid),
        .s_job_ready  (s_job_ready),
        .s_job_key    (s_job_key),
        .s_res_valid  (s_res_valid),
        .s_res_block  (s_res_block)
    );

    aytos_ghash u_ghash (
        .clk       (core_clk_crypt),
        .rst_n     (dp_rst_n_c),
        .in_valid  (gh_valid),
        .in_ready  (gh_ready),
        .in_block  (gh_block),
        .in_first  (gh_first),
        .in_last   (gh_last),
        .in_h      (gh_h),
        .s_valid   (s_valid),
        .s_ready   (s_ready),
        .s_value   (s_value),
        .idle      (ghash_idle)
    );

    aytos_verdict u_verdict (
        .clk           (core_clk_verdict),
        .dp_rst_n      (dp_rst_n_c),
        .core_rst_n    (core_rst_n_c),
        .fi_valid      (fi_valid),
        .fi_ready      (fi_ready),
        .fi_channel    (fi_channel),
        .fi_dir        (fi_dir),
        .fi_reserved   (fi_reserved),
        .fi_window     (fi_window),
        .fi_fv         (fi_fv),
        .fi_status     (fi_status),
        .fi_rx_tag     (fi_rx_tag),
        .fi_mask       (fi_mask),
        .s_valid       (s_valid),
        .s_ready       (s_ready),
        .s_value       (s_value),
        .vd_valid      (vd_valid),
        .vd_ready      (vd_ready),
        .vd_status     (vd_status),
        .vd_tag        (vd_tag),
        .frame_done    (frame_done),
        .rsv_valid     (rsv_valid),
        .rsv_channel   (rsv_channel),
        .rsv_ready     (rsv_ready),
        .rsv_done      (rsv_done),
        .rsv_fv        (rsv_fv),
        .fz_valid      (fz_valid),
        .fz_channel    (fz_channel),
        .fz_ready      (fz_ready),
        .fresh_rd_req  (fresh_rd_req),
        .fresh_rd_addr (fresh_rd_addr),
        .fresh_rdata   (fresh_rdata),
        .fresh_wr_req  (fresh_wr_req),
        .fresh_wr_addr (fresh_wr_addr),
        .fresh_wdata   (fresh_wdata),
        .idle          (verdict_idle)
    );

    aytos_fbuf u_fbuf (
        .core_clk     (core_clk_fbuf),
        .sync_clk     (core_clk),
        .dp_rst_n_c   (dp_rst_n_c),
        .rx_clk       (rx_clk),
        .dp_rst_n_p   (dp_rst_n_p),
        .fw_valid     (fw_valid),
        .fw_ready     (fw_ready),
        .fw_kind      (fw_kind),
        .fw_data      (fw_data),
        .fw_nbytes    (fw_nbytes),
        .fw_len       (fw_len),
        .fw_has_tag   (fw_has_tag),
        .vd_valid     (vd_valid),
        .vd_ready     (vd_ready),
        .vd_status    (vd_status),
        .vd_tag       (vd_tag),
        .wr_req       (fbuf_wr_req),
        .wr_addr      (fbuf_wr_addr),
        .wr_data      (fbuf_wdata),
        .desc_valid   (desc_valid),
        .desc_pop     (desc_pop),
        .desc_start   (desc_start),
        .desc_len     (desc_len),
        .desc_status  (desc_status),
        .desc_has_tag (desc_has_tag),
        .free_ptr     (free_ptr),
        .idle         (fbuf_idle)
    );

    aytos_egress u_egress (
        .clk          (rx_clk),
        .dp_rst_n     (dp_rst_n_p),
        .port_rst_n   (port_rst_n_p),
        .desc_valid   (desc_valid),
        .desc_pop     (desc_pop),
        .desc_start   (desc_start),
        .desc_len     (desc_len),
        .desc_status  (desc_status),
        .desc_has_tag (desc_has_tag),
        .free_ptr     (free_ptr),
        .rd_req       (fbuf_rd_req),
        .rd_addr      (fbuf_rd_addr),
        .rd_data      (fbuf_rdata),
        .tx_data      (tx_data),
        .tx_valid     (tx_valid),
        .tx_last      (tx_last),
        .tx_ready     (tx_ready)
    );

    aytos_ring u_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n_r),
        .core_rst_n_r     (core_rst_n_r),
        .ring_sdi         (ring_sdi),
        .ring_upd         (ring_upd),
        .ring_sdo         (ring_sdo),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_c),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_channel      (cmd_channel),
        .cmd_data         (cmd_data),
        .cmd_done         (cmd_done),
        .cmd_refused      (cmd_refused),
        .cmd_rdata        (cmd_rdata),
        .core_ready       (core_ready),
        .key_load_aborted (key_load_aborted),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .bist_fail        (bist_fail),
        .command_pending  (command_pending)
    );

    aytos_mbist u_mbist (
        .clk           (core_clk_bist),
        .rst_n         (core_rst_n_c),
        .start         (bist_start),
        .running       (bist_running),
        .done          (bist_done),
        .pass          (bist_pass),
        .fail          (bist_fail),
        .bist_en       (bist_en),
        .sram_clk_en   (sram_clk_en),
        .req_lo        (bist_req_lo),
        .req_all       (bist_req_all),
        .we            (bist_we),
        .addr          (bist_addr),
        .wbit          (bist_wbit),
        .rd_lo         (bist_rd_lo),
        .rd_all        (bist_rd_all),
        .rd_addr       (bist_rd_addr),
        .key0_rdata    (key_rdata[63:0]),
        .key1_rdata    (key_rdata[127:64]),
        .hkey0_rdata   (hkey_rdata[63:0]),
        .hkey1_rdata   (hkey_rdata[127:64]),
        .setup_rdata   (setup_rdata),
        .fresh_rdata   (fresh_bist_rdata),
        .fbuf0_rdata   (fbuf_rdata[31:0]),
        .fbuf1_rdata   (fbuf_rdata[63:32])
    );

    // =========================================================================
    // Memories
    // =========================================================================
    aytos_sram_sp #(.WORDS(256), .BITS(64)) u_key0 (
        .clk       (core_clk_memory),
        .rst_n     (core_rst_n_c),
        .test_mode (test_mode),
        .clk_en    (sram_clk_en),
        .req       (key_req),
        .we        (key_we),
        .addr      (key_addr),
        .wdata     (key_wdata[63:0]),
        .wmask     ({64{1'b1}}),
        .rdata     (key_rdata[63:0]),
        .bist_en   (bist_en),
        .bist_req  (bist_req_lo),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[7:0]),
        .bist_wbit (bist_wbit)
    );

    aytos_sram_sp #(.WORDS(256), .BITS(64)) u_key1 (
        .clk       (core_clk_memory),
        .rst_n     (core_rst_n_c),
        .test_mode (test_mode),
        .clk_en    (sram_clk_en),
        .req       (key_req),
        .we        (key_we),
        .addr      (key_addr),
        .wdata     (key_wdata[127:64]),
        .wmask     ({64{1'b1}}),
        .rdata     (key_rdata[127:64]),
        .bist_en   (bist_en),
        .bist_req  (bist_req_lo),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[7:0]),
        .bist_wbit (bist_wbit)
    );

    aytos_sram_sp #(.WORDS(256), .BITS(64)) u_hkey0 (
        .clk       (core_clk_memory),
        .rst_n     (core_rst_n_c),
        .test_mode (test_mode),
        .clk_en    (sram_clk_en),
        .req       (hkey_req),
        .we        (hkey_we),
        .addr      (hkey_addr),
        .wdata     (hkey_wdata[63:0]),
        .wmask     ({64{1'b1}}),
        .rdata     (hkey_rdata[63:0]),
        .bist_en   (bist_en),
        .bist_req  (bist_req_lo),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[7:0]),
        .bist_wbit (bist_wbit)
    );

    aytos_sram_sp #(.WORDS(256), .BITS(64)) u_hkey1 (
        .clk       (core_clk_memory),
        .rst_n     (core_rst_n_c),
        .test_mode (test_mode),
        .clk_en    (sram_clk_en),
        .req       (hkey_req),
        .we        (hkey_we),
        .addr      (hkey_addr),
        .wdata     (hkey_wdata[127:64]),
        .wmask     ({64{1'b1}}),
        .rdata     (hkey_rdata[127:64]),
        .bist_en   (bist_en),
        .bist_req  (bist_req_lo),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[7:0]),
        .bist_wbit (bist_wbit)
    );

    aytos_sram_sp #(.WORDS(256), .BITS(16)) u_setup (
        .clk       (core_clk_memory),
        .rst_n     (core_rst_n_c),
        .test_mode (test_mode),
        .clk_en    (sram_clk_en),
        .req       (setup_req),
        .we        (setup_we),
        .addr      (setup_addr),
        .wdata     (setup_wdata),
        .wmask     ({16{1'b1}}),
        .rdata     (setup_rdata),
        .bist_en   (bist_en),
        .bist_req  (bist_req_lo),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[7:0]),
        .bist_wbit (bist_wbit)
    );

    // Freshness: port A reads, port B writes, both on the core clock
    aytos_sram_dp #(.WORDS(256), .BITS(32), .B_CLOCK_MUX(1'b0)) u_fresh (
        .a_clk       (core_clk_memory),
        .a_rst_n     (core_rst_n_c),
        .b_clk       (core_clk_memory),
        .b_rst_n     (core_rst_n_c),
        .bist_rst_n  (core_rst_n_c),
        .test_mode   (test_mode),
        .clk_en      (sram_clk_en),
        .a_req       (fresh_rd_req),
        .a_we        (1'b0),
        .a_addr      (fresh_rd_addr),
        .a_wdata     (32'h0),
        .a_wmask     (32'h0),
        .a_rdata     (fresh_rdata),
        .b_req       (fresh_wr_req),
        .b_we        (1'b1),
        .b_addr      (fresh_wr_addr),
        .b_wdata     (fresh_wdata),
        .b_wmask     ({32{1'b1}}),
        .b_rdata     (fresh_bist_rdata),
        .bist_en     (bist_en),
        .bist_a_req  (bist_req_lo),
        .bist_a_we   (bist_we),
        .bist_a_addr (bist_addr[7:0]),
        .bist_wbit   (bist_wbit),
        .bist_b_req  (bist_rd_lo),
        .bist_b_addr (bist_rd_addr[7:0])
    );

    // Frame buffer: port A written on the core clock, port B read on the port clock
    aytos_sram_dp #(.WORDS(512), .BITS(32), .B_CLOCK_MUX(1'b1)) u_fbuf0 (
        .a_clk       (core_clk_memory),
        .a_rst_n     (dp_rst_n_c),
        .b_clk       (rx_clk),
        .b_rst_n     (dp_rst_n_p),
        .bist_rst_n  (core_rst_n_c),
        .test_mode   (test_mode),
        .clk_en      (sram_clk_en),
        .a_req       (fbuf_wr_req),
        .a_we        (1'b1),
        .a_addr      (fbuf_wr_addr),
        .a_wdata     (fbuf_wdata[31:0]),
        .a_wmask     ({32{1'b1}}),
        .a_rdata     (fbuf0_a_rdata),
        .b_req       (fbuf_rd_req),
        .b_we        (1'b0),
        .b_addr      (fbuf_rd_addr),
        .b_wdata     (32'h0),
        .b_wmask     (32'h0),
        .b_rdata     (fbuf_rdata[31:0]),
        .bist_en     (bist_en),
        .bist_a_req  (bist_req_all),
        .bist_a_we   (bist_we),
        .bist_a_addr (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_b_req  (bist_rd_all),
        .bist_b_addr (bist_rd_addr)
    );

    aytos_sram_dp #(.WORDS(512), .BITS(32), .B_CLOCK_MUX(1'b1)) u_fbuf1 (
        .a_clk       (core_clk_memory),
        .a_rst_n     (dp_rst_n_c),
        .b_clk       (rx_clk),
        .b_rst_n     (dp_rst_n_p),
        .bist_rst_n  (core_rst_n_c),
        .test_mode   (test_mode),
        .clk_en      (sram_clk_en),
        .a_req       (fbuf_wr_req),
        .a_we        (1'b1),
        .a_addr      (fbuf_wr_addr),
        .a_wdata     (fbuf_wdata[63:32]),
        .a_wmask     ({32{1'b1}}),
        .a_rdata     (fbuf1_a_rdata),
        .b_req       (fbuf_rd_req),
        .b_we        (1'b0),
        .b_addr      (fbuf_rd_addr),
        .b_wdata     (32'h0),
        .b_wmask     (32'h0),
        .b_rdata     (fbuf_rdata[63:32]),
        .bist_en     (bist_en),
        .bist_a_req  (bist_req_all),
        .bist_a_we   (bist_we),
        .bist_a_addr (bist_addr),
        .bist_wbit   (bist_wbit),
        .bist_b_req  (bist_rd_all),
        .bist_b_addr (bist_rd_addr)
    );

    // =========================================================================
    // Assertions
    // =========================================================================
    reg check_q;

    always @(posedge core_clk or negedge core_rst_n_c) begin
        if (!core_rst_n_c) begin
            check_q <= 1'b0;
        end else begin
            check_q <= 1'b1;
        end
    end

    // no work reaches a unit, or stays in one, behind closed root gates
    a_word_clocked    : assert property (@(posedge core_clk) !check_q || !word_valid || core_run_q);
    a_command_clocked : assert property (@(posedge core_clk) !check_q || !cmd_valid || core_run_q);

    // A port reset clears the frame buffer's idle flag without a clock, and
    // the gates open one cycle later.
    a_units_clocked   : assert property (@(posedge core_clk)
        !check_q || !dp_rst_n_c || core_run_q ||
        (parser_idle & crypt_idle & ghash_idle & verdict_idle & fbuf_idle & context_idle & ~bist_running));

endmodule
