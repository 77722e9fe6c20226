// =============================================================================
// aytos_ring_core_side.sv : core-clock end of the ring command crossing
// =============================================================================

module aytos_ring_core_side (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        request,
    input  wire        ring_up,
    output wire        acknowledge,
    output wire        result_refused,
    output wire [15:0] result_rdata,
    output wire        cmd_valid,
    input  wire        cmd_done,
    input  wire        cmd_refused,
    input  wire [15:0] cmd_rdata,
    input  wire        bist_running,
    input  wire        bist_done,
    output wire        bist_done_held,
    output wire        command_pending
);

    wire        request_c;
    wire        ring_up_c;
    reg         request_seen_q;
    reg         cmd_valid_q;
    reg         pending_q;
    reg         acknowledge_q;
    reg         result_refused_q;
    reg  [15:0] result_rdata_q;
    reg         bist_running_q;
    reg         bist_done_q;

    // =========================================================================
    // Request from the ring
    // =========================================================================
    aytos_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_c)
    );

    aytos_sync u_ring_up_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ring_up),
        .q     (ring_up_c)
    );

    // A ring reset drops the open command here, since the context abandons it
    // without a done. Requests are acknowledged unseen until the ring is up.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen_q <= 1'b0;
            cmd_valid_q    <= 1'b0;
            pending_q      <= 1'b0;
            acknowledge_q  <= 1'b0;
        end else begin
            request_seen_q <= request_c;
            cmd_valid_q    <= (request_c ^ request_seen_q) & ring_up_c;
            if (!ring_up_c) begin
                pending_q     <= 1'b0;
                acknowledge_q <= request_seen_q;
            end else if (cmd_valid_q) begin
                pending_q <= 1'b1;
            end else if (pending_q && cmd_done) begin
                pending_q     <= 1'b0;
                acknowledge_q <= request_seen_q;
            end
        end
    end

    // =========================================================================
    // Result held for the ring
    // =========================================================================
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            result_refused_q <= 1'b0;
            result_rdata_q   <= 16'h0000;
        end else if (pending_q && cmd_done && ring_up_c) begin
            result_refused_q <= cmd_refused;
            result_rdata_q   <= cmd_rdata;
        end
    end

    // =========================================================================
    // BIST done level
    // =========================================================================
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_running_q <= 1'b0;
            bist_done_q    <= 1'b0;
        end else begin
            bist_running_q <= bist_running;
            if (bist_done) begin
                bist_done_q <= 1'b1;
            end else if (bist_running && !bist_running_q) begin
                bist_done_q <= 1'b0;
            end
        end
    end

    assign acknowledge    = acknowledge_q;
    assign result_refused = result_refused_q;
    assign result_rdata   = result_rdata_q;
    assign cmd_valid      = cmd_valid_q;
    assign bist_done_held = bist_done_q;

    // Raised one cycle ahead of cmd_valid and held until the done
    assign command_pending = ((request_c ^ request_seen_q) & ring_up_c) | cmd_valid_q | pending_q;

endmodule
