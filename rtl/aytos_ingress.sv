// =============================================================================
// aytos_ingress.sv : ingress capture registers and asynchronous FIFO
// =============================================================================

module aytos_ingress (
    input  wire        rx_clk,
    input  wire        dp_rst_n_p,
    input  wire        port_rst_n_p,
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output wire        rx_ready,
    input  wire        core_clk,
    input  wire        dp_rst_n_c,
    input  wire        core_accept,
    output wire        word_valid,
    output wire [15:0] word_data,
    output wire        word_last,
    input  wire        word_ready,
    output wire        empty
);

    // rx_ready falls while 11 entries are still free: one word in the capture
    // register, two launched before the host sees the change, eight allowed after
    localparam logic [5:0] READY_MAX_USED = 6'd20;

    // =========================================================================
    // Pad capture
    // =========================================================================
    reg [15:0] rx_data_q;
    reg        rx_valid_q;
    reg        rx_last_q;

    // No reset here: a word sent just after port_rst_n rises must still reach
    // the open-frame flag once the synchronized port reset ends
    always @(posedge rx_clk) begin
        rx_valid_q <= rx_valid;
    end

    // Data is taken with a valid word only. A host may drive anything between
    // words, and that would otherwise toggle every FIFO entry's inputs while
    // the chip idles.
    always @(posedge rx_clk) begin
        if (rx_valid) begin
            rx_data_q <= rx_data;
            rx_last_q <= rx_last;
        end
    end

    // =========================================================================
    // Levels seen on the port clock
    // =========================================================================
    wire datapath_run;
    wire core_accept_p;

    aytos_sync u_datapath_sync (
        .clk   (rx_clk),
        .rst_n (port_rst_n_p),
        .d     (dp_rst_n_p),
        .q     (datapath_run)
    );

    aytos_sync u_accept_sync (
        .clk   (rx_clk),
        .rst_n (dp_rst_n_p),
        .d     (core_accept),
        .q     (core_accept_p)
    );

    // =========================================================================
    // Open frame and discard
    // =========================================================================
    // Every word at the capture register moves the open-frame flag, written or
    // not, so the flag follows the host's framing through a core reset.
    reg  frame_open_q;
    reg  discard_q;
    wire frame_open_next;

    assign frame_open_next = rx_valid_q ? ~rx_last_q : frame_open_q;

    always @(posedge rx_clk or negedge port_rst_n_p) begin
        if (!port_rst_n_p) begin
            frame_open_q <= 1'b0;
        end else if (rx_valid_q) begin
            frame_open_q <= ~rx_last_q;
        end
    end

    always @(posedge rx_clk or negedge port_rst_n_p) begin
        if (!port_rst_n_p) begin
            discard_q <= 1'b0;
        end else if (!datapath_run) begin
            discard_q <= frame_open_next;
        end else if (rx_valid_q & rx_last_q) begin
            discard_q <= 1'b0;
        end
    end

    // =========================================================================
    // Word FIFO
    // =========================================================================
    wire        fifo_write;
    wire        fifo_full;
    wire [5:0]  fifo_used;
    wire        fifo_read;
    wire [16:0] fifo_rd_data;
    wire        fifo_empty;

    assign fifo_write = rx_valid_q & ~discard_q & datapath_run;

    aytos_async_fifo #(
        .WIDTH     (17),
        .ADDR_BITS (5)
    ) u_fifo (
        .wr_clk      (rx_clk),
        .wr_sync_clk (rx_clk),
        .wr_rst_n    (dp_rst_n_p),
        .wr_en       (fifo_write),
        .wr_data     ({rx_last_q, rx_data_q}),
        .wr_full     (fifo_full),
        .wr_used     (fifo_used),
        .rd_clk      (core_clk),
        .rd_sync_clk (core_clk),
        .rd_rst_n    (dp_rst_n_c),
        .rd_en       (fifo_read),
        .rd_data     (fifo_rd_data),
        .rd_empty    (fifo_empty)
    );

    // =========================================================================
    // Ready to the host
    // =========================================================================
    reg        rx_ready_q;
    wire [5:0] used_next;

    assign used_next = fifo_used + {5'd0, fifo_write & ~fifo_full};

    always @(posedge rx_clk or negedge dp_rst_n_p) begin
        if (!dp_rst_n_p) begin
            rx_ready_q <= 1'b0;
        end else begin
            rx_ready_q <= datapath_run & core_accept_p & (used_next <= READY_MAX_USED);
        end
    end

    assign rx_ready = rx_ready_q;

    // =========================================================================
    // Core-side output register
    // =========================================================================
    reg        word_valid_q;
    reg        word_last_q;
    reg [15:0] word_data_q;

    assign fifo_read = ~fifo_empty & (~word_valid_q | word_ready);

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            word_valid_q <= 1'b0;
        end else if (fifo_read) begin
            word_valid_q <= 1'b1;
        end else if (word_ready) begin
            word_valid_q <= 1'b0;
        end
    end

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            word_last_q <= 1'b0;
        end else if (fifo_read) begin
            word_last_q <= fifo_rd_data[16];
        end
    end

    always @(posedge core_clk) begin
        if (fifo_read) begin
            word_data_q <= fifo_rd_data[15:0];
        end
    end

    assign word_valid = word_valid_q;
    assign word_data  = word_data_q;
    assign word_last  = word_last_q;
    assign empty      = fifo_empty & ~word_valid_q;

endmodule
