// =============================================================================
// aytos_context.sv : channel fetch, key load and ring commands
// =============================================================================

module aytos_context (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         dp_rst_n,
    input  wire         ring_rst_n,
    input  wire         fetch_valid,
    input  wire [7:0]   fetch_channel,
    input  wire [1:0]   fetch_service,
    output wire         fetch_ready,
    output wire         reply_valid,
    output wire [15:0]  reply_setup,
    output wire [4:0]   reply_status,
    output wire [31:0]  reply_fv,
    output wire         rsv_valid,
    output wire [7:0]   rsv_channel,
    input  wire         rsv_ready,
    input  wire         rsv_done,
    input  wire [32:0]  rsv_fv,
    input  wire         frame_done,
    input  wire         key_rd_valid,
    input  wire [7:0]   key_rd_channel,
    output wire [127:0] key_rd_data,
    input  wire         hkey_rd_valid,
    input  wire [7:0]   hkey_rd_channel,
    output wire [127:0] hkey_rd_data,
    output wire         s_job_valid,
    output wire [127:0] s_job_key,
    input  wire         s_job_ready,
    input  wire         s_res_valid,
    input  wire [127:0] s_res_block,
    output wire         fz_valid,
    output wire [7:0]   fz_channel,
    input  wire         fz_ready,
    input  wire         cmd_valid,
    input  wire [3:0]   cmd_op,
    input  wire [7:0]   cmd_channel,
    input  wire [127:0] cmd_data,
    output wire         cmd_done,
    output wire         cmd_refused,
    output wire [15:0]  cmd_rdata,
    output wire         key_load_aborted,
    input  wire         datapath_idle,
    output wire         bist_start,
    input  wire         bist_running,
    input  wire         bist_done,
    output wire         core_accept,
    output wire         core_ready,
    output wire         setup_req,
    output wire         setup_we,
    output wire [7:0]   setup_addr,
    output wire [15:0]  setup_wdata,
    input  wire [15:0]  setup_rdata,
    output wire         key_req,
    output wire         key_we,
    output wire [7:0]   key_addr,
    output wire [127:0] key_wdata,
    input  wire [127:0] key_rdata,
    output wire         hkey_req,
    output wire         hkey_we,
    output wire [7:0]   hkey_addr,
    output wire [127:0] hkey_wdata,
    input  wire [127:0] hkey_rdata,
    output wire         idle
);

    localparam logic [4:0]  STATUS_OK       = 5'd0;
    localparam logic [4:0]  STATUS_DISABLED = 5'd3;
    localparam logic [4:0]  STATUS_NOKEY    = 5'd4;
    localparam logic [4:0]  STATUS_SERVICE  = 5'd5;
    localparam logic [4:0]  STATUS_FRESH    = 5'd6;
    localparam logic [32:0] FV_LIMIT        = 33'h0_FFFF_FFFF;
    localparam int          TABLE_DEPTH     = 8;

    localparam logic [3:0]  OP_KEY_WRITE    = 4'd1;
    localparam logic [3:0]  OP_SETUP_WRITE  = 4'd2;
    localparam logic [3:0]  OP_SETUP_READ   = 4'd3;
    localparam logic [3:0]  OP_BIST_START   = 4'd4;

    // setup word fields
    localparam int          SETUP_ENABLE    = 15;
    localparam int          SETUP_PROTECT   = 14;
    localparam int          SETUP_GMAC      = 13;
    localparam int          SETUP_KEY_VALID = 12;

    typedef enum logic [1:0] {
        FETCH_IDLE,
        FETCH_READ,
        FETCH_RESERVE,
        FETCH_WAIT
    } fetch_state_t;

    typedef enum logic [3:0] {
        CMD_IDLE,
        CMD_SETUP_ISSUE,
        CMD_SETUP_WAIT,
        CMD_KEY_WAIT,
        CMD_KEY_WRITE,
        CMD_KEY_JOB,
        CMD_KEY_RESULT,
        CMD_KEY_HKEY,
        CMD_KEY_FRESH,
        CMD_KEY_FRESH_WAIT
    } command_state_t;

    // what a setup access of a command is for
    typedef enum logic [1:0] {
        ACCESS_READ,
        ACCESS_WRITE,
        ACCESS_KEY_CLEAR,
        ACCESS_KEY_SET
    } access_t;

    // =========================================================================
    // Declarations
    // =========================================================================

    // setup clear and BIST
    reg              clear_active_q;
    reg  [7:0]       clear_index_q;
    reg              bist_active_q;
    reg              bist_start_q;

    // setup port
    reg              setup_req_q;
    reg              setup_we_q;
    reg  [7:0]       setup_addr_q;
    reg  [15:0]      setup_wdata_q;
    reg  [2:0]       setup_read_q;

    // fetch
    fetch_state_t    fetch_state_q;
    reg  [7:0]       fetch_channel_q;
    reg  [1:0]       fetch_service_q;
    reg              reply_valid_q;
    reg  [15:0]      reply_setup_q;
    reg  [4:0]       reply_status_q;
    reg  [31:0]      reply_fv_q;

    // in-flight table
    reg  [7:0]             table_channel_q [TABLE_DEPTH];
    reg  [TABLE_DEPTH-1:0] table_valid_q;
    reg  [2:0]             table_head_q;
    reg  [2:0]             table_tail_q;
    reg  [3:0]             table_count_q;

    // commands and key load
    command_state_t  command_state_q;
    access_t         access_q;
    reg  [7:0]       command_channel_q;
    reg  [14:0]      command_word_q;
    reg              abort_seen_q;
    reg              channel_hold_q;
    reg              key_load_active_q;
    reg              key_load_aborted_q;
    reg  [127:0]     key_block_q;
    reg              job_valid_q;
    reg              result_wait_q;
    reg              fz_valid_q;
    reg  [7:0]       fz_channel_q;
    reg              cmd_done_q;
    reg              cmd_refused_q;
    reg  [15:0]      cmd_rdata_q;

    wire ready = ~clear_active_q & ~bist_active_q & ~bist_running;
    reg  ready_q;

    // The level crosses into the port and ring domains, so it leaves from a
    // register: a gate output of three registers could glitch into a
    // synchronizer.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready;
        end
    end

    assign core_ready  = ready_q;
    assign core_accept = ready_q;

    // =========================================================================
    // Setup clear
    // =========================================================================
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_active_q <= 1'b1;
            clear_index_q  <= 8'd0;
            bist_active_q  <= 1'b0;
        end else begin
            if (bist_done) begin
                clear_active_q <= 1'b1;
                clear_index_q  <= 8'd0;
                bist_active_q  <= 1'b0;
            end else begin
                if (clear_active_q) begin
                    clear_index_q <= clear_index_q + 8'd1;
                    if (clear_index_q == 8'd255) begin
                        clear_active_q <= 1'b0;
                    end
                end
                if (bist_start_q) begin
                    bist_active_q <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Setup port
    // =========================================================================
    // A read may only be issued when no other read is still in flight, so
    // the read data in cycle three always belongs to its issuer.
    wire setup_read_busy  = (setup_req_q & ~setup_we_q) | setup_read_q[0] | setup_read_q[1];
    wire setup_read_ready = setup_read_q[2];
    wire fetch_owns_port  = (fetch_state_q == FETCH_READ);
    wire command_wants    = (command_state_q == CMD_SETUP_ISSUE) | (command_state_q == CMD_SETUP_WAIT);
    wire aborting         = abort_seen_q | ~ring_rst_n;

    wire command_read  = (command_state_q == CMD_SETUP_ISSUE) & ~fetch_owns_port & ~setup_read_busy &
                         (~aborting | (access_q == ACCESS_KEY_CLEAR));
    wire command_write = (command_state_q == CMD_SETUP_WAIT) & setup_read_ready &
                         (access_q != ACCESS_READ) &
                         (~aborting | (access_q == ACCESS_KEY_CLEAR));

    reg [15:0] command_wdata;

    always @(*) begin
        case (access_q)
            ACCESS_WRITE: begin
                command_wdata = {command_word_q[14:12], setup_rdata[SETUP_KEY_VALID], command_word_q[11:0]};
            end
            ACCESS_KEY_SET: begin
                command_wdata = {setup_rdata[15:13], 1'b1, setup_rdata[11:0]};
            end
            default: begin
                command_wdata = {setup_rdata[15:13], 1'b0, setup_rdata[11:0]};
            end
        endcase
    end

    wire fetch_fire = fetch_valid & fetch_ready;

    // Synchronous reset on the request, which drives the macro enable
    always @(posedge clk) begin
        if (!core_rst_n) begin
            setup_req_q <= 1'b0;
            setup_we_q  <= 1'b0;
        end else begin
            setup_req_q <= clear_active_q | command_read | command_write | fetch_fire;
            setup_we_q  <= clear_active_q | command_write;
        end
    end

    always @(posedge clk) begin
        if (clear_active_q) begin
            setup_addr_q  <= clear_index_q;
            setup_wdata_q <= 16'd0;
        end else if (command_read || command_write) begin
            setup_addr_q  <= command_channel_q;
            setup_wdata_q <= command_wdata;
        end else if (fetch_fire) begin
            setup_addr_q  <= fetch_channel;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            setup_read_q <= 3'b000;
        end else begin
            setup_read_q <= {setup_read_q[1:0], setup_req_q & ~setup_we_q};
        end
    end

    assign setup_req   = setup_req_q;
    assign setup_we    = setup_we_q;
    assign setup_addr  = setup_addr_q;
    assign setup_wdata = setup_wdata_q;

    // =========================================================================
    // In-flight table
    // =========================================================================
    wire       table_full = (table_count_q == 4'd8);
    wire       table_push;
    reg        table_has_key_channel;

    always @(*) begin
        table_has_key_channel = 1'b0;
        for (int i = 0; i < TABLE_DEPTH; i++) begin
            if (table_valid_q[i] && table_channel_q[i] == command_channel_q) begin
                table_has_key_channel = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (table_push) begin
            table_channel_q[table_tail_q] <= fetch_channel_q;
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            table_valid_q <= '0;
            table_head_q  <= 3'd0;
            table_tail_q  <= 3'd0;
            table_count_q <= 4'd0;
        end else begin
            if (table_push) begin
                table_valid_q[table_tail_q] <= 1'b1;
                table_tail_q                <= table_tail_q + 3'd1;
            end
            if (frame_done) begin
                table_valid_q[table_head_q] <= 1'b0;
                table_head_q                <= table_head_q + 3'd1;
            end
            if (table_push && !frame_done) begin
                table_count_q <= table_count_q + 4'd1;
            end else if (frame_done && !table_push) begin
                table_count_q <= table_count_q - 4'd1;
            end
        end
    end

    // =========================================================================
    // Fetch
    // =========================================================================
    wire channel_blocked = channel_hold_q & (command_channel_q == fetch_channel);

    assign fetch_ready = (fetch_state_q == FETCH_IDLE) & ready & ~table_full & ~channel_blocked &
                         ~command_wants & ~setup_read_busy;

    // -------------------------------------------------------------------------
    // Setup decode
    // -------------------------------------------------------------------------
    wire       setup_arrived = (fetch_state_q == FETCH_READ) & setup_read_ready;
    wire       service_bad   = fetch_service_q[1] | (fetch_service_q[0] != setup_rdata[SETUP_GMAC]);
    reg  [4:0] setup_status;

    always @(*) begin
        if (!setup_rdata[SETUP_ENABLE]) begin
            setup_status = STATUS_DISABLED;
        end else if (!setup_rdata[SETUP_KEY_VALID]) begin
            setup_status = STATUS_NOKEY;
        end else if (service_bad) begin
            setup_status = STATUS_SERVICE;
        end else begin
            setup_status = STATUS_OK;
        end
    end

    wire need_reserve = setup_arrived & (setup_status == STATUS_OK) & setup_rdata[SETUP_PROTECT];
    wire reply_setup_now = setup_arrived & ~need_reserve;
    wire reply_reserve_now = (fetch_state_q == FETCH_WAIT) & rsv_done;
    wire fv_exhausted = (rsv_fv >= FV_LIMIT);

    assign table_push = reply_setup_now | reply_reserve_now;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fetch_state_q <= FETCH_IDLE;
            reply_valid_q <= 1'b0;
        end else begin
            reply_valid_q <= table_push;
            case (fetch_state_q)
                FETCH_IDLE: begin
                    if (fetch_fire) begin
                        fetch_state_q <= FETCH_READ;
                    end
                end
                FETCH_READ: begin
                    if (need_reserve) begin
                        fetch_state_q <= FETCH_RESERVE;
                    end else if (setup_arrived) begin
                        fetch_state_q <= FETCH_IDLE;
                    end
                end
                FETCH_RESERVE: begin
                    if (rsv_ready) begin
                        fetch_state_q <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    if (rsv_done) begin
                        fetch_state_q <= FETCH_IDLE;
                    end
                end
                default: begin
                    fetch_state_q <= FETCH_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (fetch_fire) begin
            fetch_channel_q <= fetch_channel;
            fetch_service_q <= fetch_service;
        end
    end

    always @(posedge clk) begin
        if (setup_arrived) begin
            reply_setup_q <= setup_rdata;
        end
    end

    always @(posedge clk) begin
        if (reply_setup_now) begin
            reply_status_q <= setup_status;
            reply_fv_q     <= 32'd0;
        end else if (reply_reserve_now) begin
            reply_status_q <= fv_exhausted ? STATUS_FRESH : STATUS_OK;
            reply_fv_q     <= fv_exhausted ? 32'd0 : rsv_fv[31:0];
        end
    end

    assign reply_valid  = reply_valid_q;
    assign reply_setup  = reply_setup_q;
    assign reply_status = reply_status_q;
    assign reply_fv     = reply_fv_q;
    assign rsv_valid    = (fetch_state_q == FETCH_RESERVE);
    assign rsv_channel  = fetch_channel_q;

    // =========================================================================
    // Key and subkey memories
    // =========================================================================
    // Crypt reads have a fixed latency, so they always take the port and the
    // key load writes in a cycle without a read.
    wire key_write_pending  = (command_state_q == CMD_KEY_WRITE);
    wire hkey_write_pending = (command_state_q == CMD_KEY_HKEY);
    wire key_write_grant    = key_write_pending & ~key_rd_valid;
    wire hkey_write_grant   = hkey_write_pending & ~hkey_rd_valid;

    assign key_req      = key_rd_valid | key_write_pending;
    assign key_we       = key_write_grant;
    assign key_addr     = key_rd_valid ? key_rd_channel : command_channel_q;
    assign key_wdata    = key_block_q;
    assign key_rd_data  = key_rdata;

    assign hkey_req     = hkey_rd_valid | hkey_write_pending;
    assign hkey_we      = hkey_write_grant;
    assign hkey_addr    = hkey_rd_valid ? hkey_rd_channel : command_channel_q;
    assign hkey_wdata   = key_block_q;
    assign hkey_rd_data = hkey_rdata;

    // =========================================================================
    // Subkey job and freshness clear
    // =========================================================================
    // Both handshakes run on after an abort, and a later key load waits for
    // them, so a stale subkey result is never taken for a new key.
    wire job_start       = (command_state_q == CMD_KEY_JOB) & ~job_valid_q & ~result_wait_q & ~aborting;
    wire result_take     = (command_state_q == CMD_KEY_RESULT) & result_wait_q & s_res_valid;
    wire fresh_start     = (command_state_q == CMD_KEY_FRESH) & ~fz_valid_q & ~aborting;
    wire fresh_accepted  = fz_valid_q & fz_ready;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            job_valid_q   <= 1'b0;
            result_wait_q <= 1'b0;
            fz_valid_q    <= 1'b0;
        end else begin
            if (job_start) begin
                job_valid_q <= 1'b1;
            end else if (s_job_ready) begin
                job_valid_q <= 1'b0;
            end
            if (job_valid_q && s_job_ready) begin
                result_wait_q <= 1'b1;
            end else if (s_res_valid) begin
                result_wait_q <= 1'b0;
            end
            if (fresh_start) begin
                fz_valid_q <= 1'b1;
            end else if (fz_ready) begin
                fz_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fresh_start) begin
            fz_channel_q <= command_channel_q;
        end
    end

    assign s_job_valid = job_valid_q;
    assign s_job_key   = key_block_q;
    assign fz_valid    = fz_valid_q;
    assign fz_channel  = fz_channel_q;

    // =========================================================================
    // Ring commands
    // =========================================================================
    wire command_idle   = (command_state_q == CMD_IDLE);
    wire command_accept = command_idle & cmd_valid;
    wire command_refuse = command_accept & (~ready | ~ring_rst_n);
    wire command_start  = command_accept & ~command_refuse;
    wire fetch_busy     = (fetch_state_q != FETCH_IDLE);
    wire bist_allowed   = datapath_idle & (table_count_q == 4'd0) & ~fetch_busy &
                          ~job_valid_q & ~result_wait_q & ~fz_valid_q;

    // A key load or setup write waits for every frame of its channel, both
    // those in the table and one still being fetched.
    wire key_channel_free = ~table_has_key_channel & ~job_valid_q &
                            ~(fetch_busy & (fetch_channel_q == command_channel_q));

    // -------------------------------------------------------------------------
    // Command sequence
    // -------------------------------------------------------------------------
    reg             finish;
    reg             finish_aborted;
    command_state_t command_state_d;
    access_t        access_d;

    always @(*) begin
        command_state_d = command_state_q;
        access_d        = access_q;
        finish          = 1'b0;
        finish_aborted  = aborting;
        case (command_state_q)
            CMD_IDLE: begin
                finish_aborted = 1'b0;
                if (command_start) begin
                    case (cmd_op)
                        OP_KEY_WRITE: begin
                            command_state_d = CMD_KEY_WAIT;
                            access_d        = ACCESS_KEY_CLEAR;
                        end
                        // A setup write drains the channel first, so that a
                        // protect frame never reserves an FV below one that a
                        // verify frame still in flight can commit.
                        OP_SETUP_WRITE: begin
                            command_state_d = CMD_KEY_WAIT;
                            access_d        = ACCESS_WRITE;
                        end
                        OP_SETUP_READ: begin
                            command_state_d = CMD_SETUP_ISSUE;
                            access_d        = ACCESS_READ;
                        end
                        default: begin
                            finish = 1'b1;
                        end
                    endcase
                end
            end
            CMD_SETUP_ISSUE: begin
                if (command_read) begin
                    command_state_d = CMD_SETUP_WAIT;
                end else if (aborting && access_q != ACCESS_KEY_CLEAR) begin
                    finish = 1'b1;
                end
            end
            CMD_SETUP_WAIT: begin
                if (setup_read_ready) begin
                    if (access_q == ACCESS_KEY_CLEAR && !aborting) begin
                        command_state_d = CMD_KEY_WRITE;
                    end else begin
                        finish = 1'b1;
                    end
                end
            end
            CMD_KEY_WAIT: begin
                if (aborting) begin
                    command_state_d = CMD_SETUP_ISSUE;
                end else if (key_channel_free) begin
                    command_state_d = CMD_SETUP_ISSUE;
                end
            end
            CMD_KEY_WRITE: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (key_write_grant) begin
                    command_state_d = CMD_KEY_JOB;
                end
            end
            CMD_KEY_JOB: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (job_start) begin
                    command_state_d = CMD_KEY_RESULT;
                end
            end
            CMD_KEY_RESULT: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (result_take) begin
                    command_state_d = CMD_KEY_HKEY;
                end
            end
            CMD_KEY_HKEY: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (hkey_write_grant) begin
                    command_state_d = CMD_KEY_FRESH;
                end
            end
            CMD_KEY_FRESH: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (fresh_start) begin
                    command_state_d = CMD_KEY_FRESH_WAIT;
                end
            end
            CMD_KEY_FRESH_WAIT: begin
                if (aborting) begin
                    finish = 1'b1;
                end else if (fresh_accepted) begin
                    command_state_d = CMD_SETUP_ISSUE;
                    access_d        = ACCESS_KEY_SET;
                end
            end
            default: begin
                finish = 1'b1;
            end
        endcase
        if (finish) begin
            command_state_d = CMD_IDLE;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_state_q    <= CMD_IDLE;
            access_q           <= ACCESS_READ;
            abort_seen_q       <= 1'b0;
            channel_hold_q     <= 1'b0;
            key_load_active_q  <= 1'b0;
            key_load_aborted_q <= 1'b0;
            bist_start_q       <= 1'b0;
            cmd_done_q         <= 1'b0;
            cmd_refused_q      <= 1'b0;
        end else begin
            command_state_q <= command_state_d;
            access_q        <= access_d;
            bist_start_q    <= 1'b0;
            cmd_done_q      <= 1'b0;

            // abort
            if (command_start) begin
                abort_seen_q <= 1'b0;
            end else if (!command_idle && !ring_rst_n) begin
                abort_seen_q <= 1'b1;
            end

            // refusal, NOP and BIST start
            if (command_refuse) begin
                cmd_done_q    <= 1'b1;
                cmd_refused_q <= 1'b1;
            end else if (command_start && cmd_op == OP_BIST_START) begin
                cmd_done_q    <= 1'b1;
                cmd_refused_q <= ~bist_allowed;
                bist_start_q  <= bist_allowed;
            end else if (finish) begin
                cmd_done_q    <= 1'b1;
                cmd_refused_q <= finish_aborted;
            end

            // fetch hold of the channel
            if (command_start && (cmd_op == OP_KEY_WRITE || cmd_op == OP_SETUP_WRITE)) begin
                channel_hold_q <= 1'b1;
            end else if (finish) begin
                channel_hold_q <= 1'b0;
            end

            // key load
            if (command_start && cmd_op == OP_KEY_WRITE) begin
                key_load_active_q  <= 1'b1;
                key_load_aborted_q <= 1'b0;
            end else if (finish && key_load_active_q) begin
                key_load_active_q  <= 1'b0;
                key_load_aborted_q <= finish_aborted;
            end
        end
    end

    always @(posedge clk) begin
        if (command_start) begin
            command_channel_q <= cmd_channel;
            command_word_q    <= {cmd_data[15:13], cmd_data[11:0]};
        end
    end

    always @(posedge clk) begin
        if (command_state_q == CMD_SETUP_WAIT && setup_read_ready && access_q == ACCESS_READ) begin
            cmd_rdata_q <= setup_rdata;
        end
    end

    // Key first, then the subkey over the same register
    always @(posedge clk) begin
        if (command_state_q == CMD_KEY_WAIT && key_channel_free && !aborting) begin
            key_block_q <= cmd_data;
        end else if (result_take) begin
            key_block_q <= s_res_block;
        end
    end

    assign cmd_done         = cmd_done_q;
    assign cmd_refused      = cmd_refused_q;
    assign cmd_rdata        = cmd_rdata_q;
    assign key_load_aborted = key_load_aborted_q;
    assign bist_start       = bist_start_q;

    // =========================================================================
    // Idle
    // =========================================================================
    // Every register that still has to move counts, the one-cycle pulses and
    // the ready level included, because the core clock stops once this is set.
    assign idle = command_idle & ~fetch_busy & (table_count_q == 4'd0) & ~clear_active_q & ~bist_active_q &
                  ~bist_start_q & ~job_valid_q & ~result_wait_q & ~fz_valid_q & ~cmd_done_q & ~reply_valid_q &
                  ~setup_req_q & (setup_read_q == 3'b000) & (ready_q == ready);

    // =========================================================================
    // Assertions
    // =========================================================================
    reg check_q;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            check_q <= 1'b0;
        end else begin
            check_q <= 1'b1;
        end
    end

    // table stays within its depth
    a_table_push : assert property (@(posedge clk) !check_q || !table_push || !table_full || frame_done);
    a_table_pop  : assert property (@(posedge clk) !check_q || !frame_done || table_count_q != 4'd0);

    // one ring command at a time
    a_command_single : assert property (@(posedge clk) !check_q || !cmd_valid || command_idle);

    // key valid set and setup written only with no frame of the channel in flight
    a_write_drained : assert property (@(posedge clk)
        !check_q || !command_write || access_q == ACCESS_KEY_CLEAR ||
        (!table_has_key_channel && !(fetch_busy && fetch_channel_q == command_channel_q)));

endmodule
