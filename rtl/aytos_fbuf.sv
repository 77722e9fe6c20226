// =============================================================================
// aytos_fbuf.sv : frame buffer writer and descriptor FIFO
// =============================================================================

module aytos_fbuf (
    input  wire         core_clk,
    input  wire         sync_clk,
    input  wire         dp_rst_n_c,
    input  wire         rx_clk,
    input  wire         dp_rst_n_p,
    input  wire         fw_valid,
    output wire         fw_ready,
    input  wire [1:0]   fw_kind,
    input  wire [127:0] fw_data,
    input  wire [4:0]   fw_nbytes,
    input  wire [11:0]  fw_len,
    input  wire         fw_has_tag,
    input  wire         vd_valid,
    output wire         vd_ready,
    input  wire [4:0]   vd_status,
    input  wire [127:0] vd_tag,
    output wire         wr_req,
    output wire [8:0]   wr_addr,
    output wire [63:0]  wr_data,
    output wire         desc_valid,
    input  wire         desc_pop,
    output wire [8:0]   desc_start,
    output wire [11:0]  desc_len,
    output wire [4:0]   desc_status,
    output wire         desc_has_tag,
    input  wire [9:0]   free_ptr,
    output wire         idle
);

    localparam logic [1:0] KIND_HEADER   = 2'd0;
    localparam logic [1:0] KIND_TEXT     = 2'd1;
    localparam logic [1:0] KIND_END      = 2'd2;
    localparam logic [9:0] ROOM_MAX_USED = 10'd508;

    function automatic [9:0] gray_to_bin(input [9:0] gray);
        reg [9:0] bin;
        bin[9] = gray[9];
        for (int i = 8; i >= 0; i--) begin
            bin[i] = bin[i+1] ^ gray[i];
        end
        return bin;
    endfunction

    // =========================================================================
    // Free pointer from the port clock
    // =========================================================================
    reg  [9:0] free_gray_q;
    wire [9:0] free_gray_c;
    reg  [9:0] free_bin_q;

    always @(posedge rx_clk or negedge dp_rst_n_p) begin
        if (!dp_rst_n_p) begin
            free_gray_q <= 10'd0;
        end else begin
            free_gray_q <= free_ptr ^ (free_ptr >> 1);
        end
    end

    aytos_sync_bus #(
        .WIDTH (10)
    ) u_free_sync (
        .clk   (sync_clk),
        .rst_n (dp_rst_n_c),
        .d     (free_gray_q),
        .q     (free_gray_c)
    );

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            free_bin_q <= 10'd0;
        end else begin
            free_bin_q <= gray_to_bin(free_gray_c);
        end
    end

    // =========================================================================
    // Ended frames waiting for their verdict
    // =========================================================================
    // Each entry holds {start, length, tag flag, tag address}
    reg  [3:0][30:0] ended_q;
    wire [30:0]      ended_head;
    reg  [2:0]       ended_wr_q;
    reg  [2:0]       ended_rd_q;
    wire             ended_empty;
    wire             ended_full;
    wire [8:0]       head_start;
    wire [11:0]      head_len;
    wire             head_tag;
    wire [8:0]       head_tag_addr;

    assign ended_empty   = (ended_wr_q == ended_rd_q);
    assign ended_full    = (ended_wr_q == {~ended_rd_q[2], ended_rd_q[1:0]});
    assign ended_head    = ended_q[ended_rd_q[1:0]];
    assign head_start    = ended_head[30:22];
    assign head_len      = ended_head[21:10];
    assign head_tag      = ended_head[9];
    assign head_tag_addr = ended_head[8:0];

    // =========================================================================
    // Handshakes
    // =========================================================================
    // A two-entry item (header, text over 8 bytes, tag) writes its first entry
    // while still presented and is taken with its second entry, so neither
    // half needs a holding register.
    reg         half_fw_q;
    reg         half_vd_q;
    reg         room_q;
    reg  [1:0]  push_wait_q;
    wire        desc_full;
    wire        is_header;
    wire        is_text;
    wire        is_end;
    wire        text_two;
    wire        fw_two;
    wire        vd_start;
    wire        fw_start;
    wire        vd_take;
    wire        fw_take;

    assign is_header = (fw_kind == KIND_HEADER);
    assign is_text   = (fw_kind == KIND_TEXT);
    assign is_end    = (fw_kind == KIND_END);
    assign text_two  = is_text & (fw_nbytes > 5'd8);
    assign fw_two    = is_header | text_two;

    // A verdict goes first, since its frame is the oldest in the buffer
    assign vd_start = vd_valid & ~ended_empty & ~half_fw_q & ~half_vd_q & (push_wait_q == 2'd0) & ~desc_full;
    assign vd_ready = half_vd_q | (vd_start & ~head_tag);
    assign vd_take  = vd_valid & vd_ready;
    assign fw_start = fw_valid & ~half_fw_q & ~half_vd_q & ~vd_start & room_q & ~ended_full;
    assign fw_ready = half_fw_q | (fw_start & ~fw_two);
    assign fw_take  = fw_valid & fw_ready;

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            half_fw_q <= 1'b0;
        end else if (half_fw_q) begin
            half_fw_q <= 1'b0;
        end else if (fw_start & fw_two) begin
            half_fw_q <= 1'b1;
        end
    end

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            half_vd_q <= 1'b0;
        end else if (half_vd_q) begin
            half_vd_q <= 1'b0;
        end else if (vd_start & head_tag) begin
            half_vd_q <= 1'b1;
        end
    end

    // =========================================================================
    // Allocation
    // =========================================================================
    wire [1:0] alloc;
    reg  [9:0] wr_ptr_q;
    wire [9:0] wr_ptr_next;
    wire [9:0] used;

    assign alloc = ~fw_take                 ? 2'd0 :
                   fw_two                   ? 2'd2 :
                   is_text                  ? 2'd1 :
                   (is_end & fw_has_tag)    ? 2'd2 :
                                              2'd0;

    assign wr_ptr_next = wr_ptr_q + {8'd0, alloc};
    assign used        = wr_ptr_q - free_bin_q;

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            wr_ptr_q <= 10'd0;
        end else if (fw_take) begin
            wr_ptr_q <= wr_ptr_next;
        end
    end

    // Four free entries: two may be taken in the cycle that forms room_q and
    // two by the item that it admits, which keeps the adder out of this path
    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            room_q <= 1'b0;
        end else begin
            room_q <= (used <= ROOM_MAX_USED);
        end
    end

    // =========================================================================
    // Entry writes
    // =========================================================================
    reg         wr_req_q;
    reg  [8:0]  wr_addr_q;
    reg  [63:0] wr_data_q;
    wire        tag_side;
    wire        second;
    wire        write_any;
    wire [8:0]  base_addr;
    wire [63:0] fw_second_entry;
    wire [63:0] entry;

    assign tag_side        = half_vd_q | (vd_start & head_tag);
    assign second          = half_vd_q | half_fw_q;
    assign write_any       = tag_side | half_fw_q | (fw_start & (is_header | is_text));
    assign base_addr       = tag_side ? head_tag_addr : wr_ptr_q[8:0];
    assign fw_second_entry = is_header ? {fw_data[63:32], 32'h0} : fw_data[63:0];
    assign entry           = tag_side ? (second ? vd_tag[63:0] : vd_tag[127:64]) :
                                        (second ? fw_second_entry : fw_data[127:64]);

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            wr_req_q <= 1'b0;
        end else begin
            wr_req_q <= write_any;
        end
    end

    always @(posedge core_clk) begin
        if (write_any) begin
            wr_addr_q <= base_addr + {8'd0, second};
            wr_data_q <= entry;
        end
    end

    assign wr_req  = wr_req_q;
    assign wr_addr = wr_addr_q;
    assign wr_data = wr_data_q;

    // =========================================================================
    // Frame tracking
    // =========================================================================
    reg         frame_open_q;
    reg  [8:0]  frame_start_q;
    reg  [8:0]  text_entries_q;
    wire [9:0]  len_entries;
    wire        len_match;
    wire [11:0] ended_len;

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            frame_open_q <= 1'b0;
        end else if (fw_take & is_header) begin
            frame_open_q <= 1'b1;
        end else if (fw_take & is_end) begin
            frame_open_q <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (fw_take & is_header) begin
            frame_start_q <= wr_ptr_q[8:0];
        end
    end

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            text_entries_q <= 9'd0;
        end else if (fw_take & is_header) begin
            text_entries_q <= 9'd0;
        end else if (fw_take & is_text) begin
            text_entries_q <= text_entries_q + (text_two ? 9'd2 : 9'd1);
        end
    end

    // The descriptor length must cover exactly the entries written. A frame
    // cut short upstream (rejected) gets the length of what it holds.
    assign len_entries = {1'b0, fw_len[11:3]} + {9'd0, |fw_len[2:0]};
    assign len_match   = (len_entries == {1'b0, text_entries_q});
    assign ended_len   = len_match ? fw_len : {text_entries_q, 3'b000};

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            ended_wr_q <= 3'd0;
        end else if (fw_take & is_end) begin
            ended_wr_q <= ended_wr_q + 3'd1;
        end
    end

    for (genvar e = 0; e < 4; e++) begin : g_ended
        always @(posedge core_clk) begin
            if (fw_take & is_end & (ended_wr_q[1:0] == e)) begin
                ended_q[e] <= {frame_start_q, ended_len, fw_has_tag, wr_ptr_q[8:0]};
            end
        end
    end

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            ended_rd_q <= 3'd0;
        end else if (vd_take) begin
            ended_rd_q <= ended_rd_q + 3'd1;
        end
    end

    // =========================================================================
    // Descriptor push
    // =========================================================================
    // The push comes one cycle after the macro has taken the last entry of
    // the frame, so the port side can never read an entry before it is written
    reg  [26:0] desc_data_q;
    wire        desc_push;
    wire [2:0]  desc_used;
    wire [26:0] desc_head;
    wire        desc_empty;

    always @(posedge core_clk) begin
        if (vd_take) begin
            desc_data_q <= {head_start, head_len, vd_status, head_tag};
        end
    end

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            push_wait_q <= 2'd0;
        end else if (vd_take) begin
            push_wait_q <= head_tag ? 2'd3 : 2'd1;
        end else if (push_wait_q != 2'd0) begin
            push_wait_q <= push_wait_q - 2'd1;
        end
    end

    assign desc_push = (push_wait_q == 2'd1);

    aytos_async_fifo #(
        .WIDTH     (27),
        .ADDR_BITS (2)
    ) u_desc_fifo (
        .wr_clk      (core_clk),
        .wr_sync_clk (sync_clk),
        .wr_rst_n    (dp_rst_n_c),
        .wr_en       (desc_push),
        .wr_data     (desc_data_q),
        .wr_full     (desc_full),
        .wr_used     (desc_used),
        .rd_clk      (rx_clk),
        .rd_sync_clk (rx_clk),
        .rd_rst_n    (dp_rst_n_p),
        .rd_en       (desc_pop),
        .rd_data     (desc_head),
        .rd_empty    (desc_empty)
    );

    assign desc_valid   = ~desc_empty;
    assign desc_start   = desc_head[26:18];
    assign desc_len     = desc_head[17:6];
    assign desc_status  = desc_head[5:1];
    assign desc_has_tag = desc_head[0];

    // =========================================================================
    // Idle
    // =========================================================================
    reg idle_q;

    always @(posedge core_clk or negedge dp_rst_n_c) begin
        if (!dp_rst_n_c) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= (desc_used == 3'd0) & (wr_ptr_q == free_bin_q) & ~frame_open_q & ended_empty &
                      ~half_fw_q & ~half_vd_q & ~wr_req_q & (push_wait_q == 2'd0);
        end
    end

    assign idle = idle_q;

endmodule
