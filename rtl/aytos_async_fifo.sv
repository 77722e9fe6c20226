// =============================================================================
// aytos_async_fifo.sv : asynchronous FIFO with Gray-coded pointers
// =============================================================================

module aytos_async_fifo #(
    parameter int WIDTH     = 17,
    parameter int ADDR_BITS = 5
) (
    input  wire                 wr_clk,
    input  wire                 wr_sync_clk,
    input  wire                 wr_rst_n,
    input  wire                 wr_en,
    input  wire [WIDTH-1:0]     wr_data,
    output wire                 wr_full,
    output wire [ADDR_BITS:0]   wr_used,
    input  wire                 rd_clk,
    input  wire                 rd_sync_clk,
    input  wire                 rd_rst_n,
    input  wire                 rd_en,
    output wire [WIDTH-1:0]     rd_data,
    output wire                 rd_empty
);

    localparam int DEPTH = 1 << ADDR_BITS;

    function automatic [ADDR_BITS:0] gray_to_bin(input [ADDR_BITS:0] gray);
        reg [ADDR_BITS:0] bin;
        bin[ADDR_BITS] = gray[ADDR_BITS];
        for (int i = ADDR_BITS - 1; i >= 0; i--) begin
            bin[i] = bin[i+1] ^ gray[i];
        end
        return bin;
    endfunction

    reg  [DEPTH-1:0][WIDTH-1:0] storage;
    reg  [ADDR_BITS:0]          wr_bin_q;
    reg  [ADDR_BITS:0]          wr_gray_q;
    reg  [ADDR_BITS:0]          rd_bin_q;
    reg  [ADDR_BITS:0]          rd_gray_q;
    wire [ADDR_BITS:0]          rd_gray_w;
    wire [ADDR_BITS:0]          wr_gray_r;
    reg  [ADDR_BITS:0]          rd_bin_w_q;
    wire [ADDR_BITS:0]          wr_bin_next;
    wire [ADDR_BITS:0]          rd_bin_next;
    wire                        write;
    wire                        read;

    // =========================================================================
    // Write side
    // =========================================================================
    // Each pointer synchronizer takes its own clock input, which stays on while
    // the other registers of its side can sit behind a clock gate.
    aytos_sync_bus #(
        .WIDTH (ADDR_BITS + 1)
    ) u_rd_ptr_sync (
        .clk   (wr_sync_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_w)
    );

    // The decoded read pointer is registered to keep the Gray decode out of
    // the used count. The count then sees reads one cycle late, which only
    // overstates it, so full and the ready threshold stay safe.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_bin_w_q <= '0;
        end else begin
            rd_bin_w_q <= gray_to_bin(rd_gray_w);
        end
    end

    assign wr_used     = wr_bin_q - rd_bin_w_q;
    assign wr_full     = wr_used[ADDR_BITS];
    assign write       = wr_en & ~wr_full;
    assign wr_bin_next = wr_bin_q + 1'b1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q  <= '0;
            wr_gray_q <= '0;
        end else if (write) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // One enable per entry, so that each entry sits behind its own clock gate
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        always @(posedge wr_clk) begin
            if (write & (wr_bin_q[ADDR_BITS-1:0] == e)) begin
                storage[e] <= wr_data;
            end
        end
    end

    // =========================================================================
    // Read side
    // =========================================================================
    aytos_sync_bus #(
        .WIDTH (ADDR_BITS + 1)
    ) u_wr_ptr_sync (
        .clk   (rd_sync_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray_q),
        .q     (wr_gray_r)
    );

    assign rd_empty    = (rd_gray_q == wr_gray_r);
    assign read        = rd_en & ~rd_empty;
    assign rd_bin_next = rd_bin_q + 1'b1;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q  <= '0;
            rd_gray_q <= '0;
        end else if (read) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // The entry under the read pointer was written at least two read-clock
    // edges before its pointer value arrived, so it is stable here
    assign rd_data = storage[rd_bin_q[ADDR_BITS-1:0]];

endmodule
