// =============================================================================
// aytos_ring.sv : register ring and command crossing
// =============================================================================

module aytos_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         core_rst_n_r,
    input  wire         ring_sdi,
    input  wire         ring_upd,
    output wire         ring_sdo,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         cmd_valid,
    output wire [3:0]   cmd_op,
    output wire [7:0]   cmd_channel,
    output wire [127:0] cmd_data,
    input  wire         cmd_done,
    input  wire         cmd_refused,
    input  wire [15:0]  cmd_rdata,
    input  wire         core_ready,
    input  wire         key_load_aborted,
    input  wire         bist_running,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire         bist_fail,
    output wire         command_pending
);

    localparam logic [15:0] STATUS_MARKER = 16'hA5C3;
    // Layout revision, status bits 19:16
    localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
    localparam logic [3:0]  OP_NOP        = 4'd0;
    localparam logic [3:0]  OP_SETUP_READ = 4'd3;

    reg  [143:0] shift_q;
    reg  [3:0]   cmd_op_q;
    reg  [7:0]   cmd_channel_q;
    reg  [127:0] cmd_data_q;
    reg          request_q;
    reg          busy_q;
    reg          refused_q;
    reg  [3:0]   last_op_q;
    reg  [15:0]  read_data_q;
    reg          ring_up_q;

    wire         acknowledge;
    wire         acknowledge_r;
    wire         result_refused;
    wire [15:0]  result_rdata;
    wire         bist_done_held;
    wire         core_ready_r;
    wire         key_load_aborted_r;
    wire         bist_running_r;
    wire         bist_done_r;
    wire         bist_pass_r;
    wire         bist_fail_r;

    // =========================================================================
    // Status levels from the core
    // =========================================================================
    aytos_sync u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ready),
        .q     (core_ready_r)
    );

    aytos_sync u_key_load_aborted_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (key_load_aborted),
        .q     (key_load_aborted_r)
    );

    aytos_sync u_bist_running_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (bist_running),
        .q     (bist_running_r)
    );

    aytos_sync u_bist_done_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (bist_done_held),
        .q     (bist_done_r)
    );

    aytos_sync u_bist_pass_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (bist_pass),
        .q     (bist_pass_r)
    );

    aytos_sync u_bist_fail_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (bist_fail),
        .q     (bist_fail_r)
    );

    // =========================================================================
    // Command handshake
    // =========================================================================

    // The request toggle and its acknowledge are cleared by the core reset
    // alone. A ring reset leaves them untouched, so the core never sees a
    // toggle from it, and a command still open in the core blocks new ones.
    aytos_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (core_rst_n_r),
        .d     (acknowledge),
        .q     (acknowledge_r)
    );

    wire [3:0] shift_op;
    wire       outstanding;
    wire       core_up;
    wire       command;
    wire       accept;
    wire       refuse;
    wire       finish;
    wire       abort;

    assign shift_op    = shift_q[143:140];
    assign outstanding = request_q ^ acknowledge_r;
    assign core_up     = core_rst_n_r & core_ready_r;
    assign command     = ring_upd & (shift_op != OP_NOP);
    assign accept      = command & ~busy_q & ~outstanding & core_up;
    assign refuse      = command & ~accept;
    assign finish      = busy_q & ~outstanding & core_rst_n_r;
    assign abort       = busy_q & ~core_rst_n_r;

    always @(posedge ring_clk or negedge core_rst_n_r) begin
        if (!core_rst_n_r) begin
            request_q <= 1'b0;
        end else if (accept) begin
            request_q <= ~request_q;
        end
    end

    // Command fields stay stable while the request is open
    always @(posedge ring_clk) begin
        if (accept) begin
            cmd_op_q      <= shift_op;
            cmd_channel_q <= shift_q[139:132];
            cmd_data_q    <= shift_q[127:0];
        end
    end

    // =========================================================================
    // Command status
    // =========================================================================
    reg        busy_d;
    reg        refused_d;
    reg [3:0]  last_op_d;
    reg [15:0] read_data_d;

    always @(*) begin
        busy_d      = busy_q;
        refused_d   = refused_q;
        last_op_d   = last_op_q;
        read_data_d = read_data_q;

        // A command dropped while this one ran stays reported
        if (finish) begin
            busy_d    = 1'b0;
            refused_d = refused_q | result_refused;
            last_op_d = cmd_op_q;
            if (cmd_op_q == OP_SETUP_READ && !result_refused) begin
                read_data_d = result_rdata;
            end
        end

        if (abort) begin
            busy_d    = 1'b0;
            refused_d = 1'b1;
        end

        if (accept) begin
            busy_d    = 1'b1;
            refused_d = 1'b0;
        end

        if (refuse) begin
            refused_d = 1'b1;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            busy_q      <= 1'b0;
            refused_q   <= 1'b0;
            last_op_q   <= 4'd0;
            read_data_q <= 16'h0000;
            ring_up_q   <= 1'b0;
        end else begin
            busy_q      <= busy_d;
            refused_q   <= refused_d;
            last_op_q   <= last_op_d;
            read_data_q <= read_data_d;
            ring_up_q   <= 1'b1;
        end
    end

    // =========================================================================
    // Shift register
    // =========================================================================
    wire [143:0] status_word;

    // Status taken after this edge's update, so a command sees its own result
    assign status_word = {STATUS_MARKER,
                          96'h0,
                          busy_d | outstanding,
                          refused_d,
                          core_up,
                          bist_done_r,
                          bist_pass_r,
                          bist_fail_r,
                          bist_running_r,
                          key_load_aborted_r,
                          last_op_d,
                          LAYOUT_REVISION,
                          read_data_d};

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_q <= 144'h0;
        end else if (ring_upd) begin
            shift_q <= status_word;
        end else begin
            shift_q <= {shift_q[142:0], ring_sdi};
        end
    end

    // First bit out is the word's most significant bit
    assign ring_sdo = shift_q[143];

    // =========================================================================
    // Core side
    // =========================================================================
    aytos_ring_core_side u_core_side (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .request         (request_q),
        .ring_up         (ring_up_q),
        .acknowledge     (acknowledge),
        .result_refused  (result_refused),
        .result_rdata    (result_rdata),
        .cmd_valid       (cmd_valid),
        .cmd_done        (cmd_done),
        .cmd_refused     (cmd_refused),
        .cmd_rdata       (cmd_rdata),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_done_held  (bist_done_held),
        .command_pending (command_pending)
    );

    assign cmd_op      = cmd_op_q;
    assign cmd_channel = cmd_channel_q;
    assign cmd_data    = cmd_data_q;

endmodule
