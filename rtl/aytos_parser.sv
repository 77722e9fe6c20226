// =============================================================================
// aytos_parser.sv : frame header parser and block assembly
// =============================================================================

module aytos_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         word_valid,
    input  wire [15:0]  word_data,
    input  wire         word_last,
    output wire         word_ready,
    output wire         fetch_valid,
    output wire [7:0]   fetch_channel,
    output wire [1:0]   fetch_service,
    input  wire         fetch_ready,
    input  wire         reply_valid,
    input  wire [15:0]  reply_setup,
    input  wire [4:0]   reply_status,
    input  wire [31:0]  reply_fv,
    output wire         tok_valid,
    input  wire         tok_ready,
    output wire [1:0]   tok_kind,
    output wire [127:0] tok_data,
    output wire [31:0]  tok_aux,
    output wire         idle
);

    // -------------------------------------------------------------------------
    // Codes
    // -------------------------------------------------------------------------
    localparam logic [1:0] KIND_START    = 2'd0;
    localparam logic [1:0] KIND_TEXT     = 2'd1;
    localparam logic [1:0] KIND_END      = 2'd2;

    localparam logic [4:0] STATUS_LENGTH = 5'd7;
    localparam logic [4:0] STATUS_FORMAT = 5'd8;

    localparam logic [2:0] BODY_IDLE     = 3'd0;
    localparam logic [2:0] BODY_WORDS    = 3'd1;
    localparam logic [2:0] BODY_DRAIN    = 3'd2;
    localparam logic [2:0] BODY_FLUSH    = 3'd3;
    localparam logic [2:0] BODY_END      = 3'd4;

    localparam logic [10:0] MAX_WORDS    = 11'd1024;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    // header and fetch
    reg  [2:0]   header_count_q;
    reg  [95:0]  header_q;
    reg          header_done_q;
    reg          header_ended_q;
    reg          header_short_q;
    reg          handed_q;
    reg          fetch_valid_q;
    reg  [7:0]   fetch_channel_q;
    reg  [1:0]   fetch_service_q;
    reg          fetch_wait_q;

    // fetch reply
    reg          reply_seen_q;
    reg          reply_dir_q;
    reg          reply_gmac_q;
    reg  [11:0]  reply_window_q;
    reg  [4:0]   reply_status_q;
    reg  [31:0]  reply_fv_q;

    // body
    reg  [2:0]   body_state_q;
    reg          start_sent_q;
    reg          frame_dir_q;
    reg          frame_odd_q;
    reg          frame_format_q;
    reg          frame_length_q;
    reg  [15:0]  hold_q [8];
    reg  [3:0]   hold_count_q;
    reg  [127:0] block_q;
    reg  [3:0]   block_count_q;
    reg  [10:0]  payload_words_q;
    reg  [7:0]   last_low_q;

    // token output
    reg          tok_valid_q;
    reg  [1:0]   tok_kind_q;
    reg  [127:0] tok_data_q;
    reg  [31:0]  tok_aux_q;

    // -------------------------------------------------------------------------
    // Word routing
    // -------------------------------------------------------------------------
    wire         out_free;
    wire         in_body;
    wire         take_header;
    wire         block_full;
    wire         handoff_ok;
    wire         exit_room;
    wire         hold_full;
    wire         push_ok;
    wire         take_body;
    wire         drain_go;
    wire         exit_go;
    wire [2:0]   exit_index;
    wire [15:0]  exit_word;
    wire         exit_keep;
    wire         exit_overflow;
    wire         handoff_mid;
    wire [2:0]   write_slot;

    assign out_free    = !tok_valid_q;
    assign in_body     = body_state_q == BODY_WORDS;
    assign take_header = word_valid && !in_body && !header_done_q;

    // Words leave the hold buffer only once eight younger words sit behind
    // them, because the direction (and so whether the tail is a tag) is not
    // known until the fetch reply arrives.
    assign block_full  = block_count_q == 4'd8;
    assign handoff_ok  = out_free && start_sent_q;
    assign exit_room   = frame_length_q || !block_full || handoff_ok;
    assign hold_full   = hold_count_q == 4'd8;
    assign push_ok     = !hold_full || exit_room;
    assign take_body   = word_valid && in_body && push_ok;
    assign drain_go    = body_state_q == BODY_DRAIN && start_sent_q && frame_dir_q && hold_count_q != 4'd0 && exit_room;
    assign exit_go     = (take_body && hold_full) || drain_go;
    assign exit_index  = hold_count_q[2:0] - 3'd1;
    assign exit_word   = hold_q[exit_index];

    assign exit_keep     = exit_go && !frame_length_q && payload_words_q != MAX_WORDS;
    assign exit_overflow = exit_go && !frame_length_q && payload_words_q == MAX_WORDS;
    assign handoff_mid   = (exit_keep && block_full) || exit_overflow;
    assign write_slot    = block_full ? 3'd0 : block_count_q[2:0];

    assign word_ready = in_body ? push_ok : !header_done_q;

    // -------------------------------------------------------------------------
    // Token sources
    // -------------------------------------------------------------------------
    wire         handoff_go;
    wire         start_go;
    wire         flush_text;
    wire         flush_go;
    wire         end_go;
    wire [31:0]  start_fv;
    wire [127:0] start_data;
    wire [31:0]  start_aux;
    wire [4:0]   final_bytes;
    reg  [127:0] final_mask;
    wire         short_tag;
    wire         format_final;
    wire [4:0]   end_status;
    wire [11:0]  end_length;
    wire [127:0] end_tag;

    assign handoff_go = header_done_q && !handed_q && body_state_q == BODY_IDLE;
    assign start_go   = header_done_q && handed_q && reply_seen_q && out_free;
    assign flush_text = block_count_q != 4'd0;
    assign flush_go   = body_state_q == BODY_FLUSH && flush_text && out_free;
    assign end_go     = body_state_q == BODY_END && out_free;

    // A protect frame whose context reply reserved an FV (status OK) carries
    // the reserved FV. Every other frame, and a frame cut inside its header,
    // is answered with the W4 and W5 received.
    assign start_fv   = (reply_dir_q && reply_status_q == 5'd0 && !header_short_q) ? reply_fv_q : header_q[31:0];
    assign start_data = {header_q[95:45], 5'd0, header_q[39:32], start_fv, 32'd0};
    assign start_aux  = {7'd0, reply_dir_q && reply_status_q == 5'd0, 5'd0, reply_gmac_q, reply_dir_q,
                         reply_window_q, reply_status_q};

    // last block
    assign final_bytes = {block_count_q, 1'b0} - {4'd0, frame_odd_q};

    always @* begin
        for (int i = 0; i < 16; i++) begin
            final_mask[127 - 8 * i -: 8] = (5'(i) < final_bytes) ? 8'hFF : 8'h00;
        end
    end

    // end token
    assign short_tag    = !frame_dir_q && !hold_full;
    assign format_final = frame_format_q || short_tag || (frame_odd_q && (payload_words_q == 11'd0 || last_low_q != 8'd0));
    assign end_status   = format_final ? STATUS_FORMAT : (frame_length_q ? STATUS_LENGTH : 5'd0);
    assign end_length   = frame_length_q ? 12'd2048 :
                          (payload_words_q == 11'd0) ? 12'd0 : {payload_words_q, 1'b0} - {11'd0, frame_odd_q};
    assign end_tag      = frame_dir_q || short_tag ? 128'd0 :
                          {hold_q[7], hold_q[6], hold_q[5], hold_q[4], hold_q[3], hold_q[2], hold_q[1], hold_q[0]};

    // -------------------------------------------------------------------------
    // Header and fetch
    // -------------------------------------------------------------------------
    wire         fetch_normal;
    wire         fetch_early;

    assign fetch_normal = take_header && header_count_q == 3'd3;
    assign fetch_early  = take_header && word_last && header_count_q < 3'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_count_q <= 3'd0;
            header_done_q  <= 1'b0;
            header_ended_q <= 1'b0;
            header_short_q <= 1'b0;
            handed_q       <= 1'b0;
        end else if (start_go) begin
            header_count_q <= 3'd0;
            header_done_q  <= 1'b0;
            header_ended_q <= 1'b0;
            header_short_q <= 1'b0;
            handed_q       <= 1'b0;
        end else begin
            if (take_header) begin
                header_count_q <= header_count_q + 3'd1;
                if (word_last) begin
                    header_done_q  <= 1'b1;
                    header_ended_q <= 1'b1;
                    header_short_q <= header_count_q != 3'd5;
                end else if (header_count_q == 3'd5) begin
                    header_done_q <= 1'b1;
                end
            end
            if (handoff_go) begin
                handed_q <= 1'b1;
            end
        end
    end

    // header words, missing ones left zero
    always @(posedge clk) begin
        if (take_header) begin
            for (int i = 0; i < 6; i++) begin
                if (header_count_q == 3'(i)) begin
                    header_q[95 - 16 * i -: 16] <= word_data;
                end else if (header_count_q == 3'd0) begin
                    header_q[95 - 16 * i -: 16] <= 16'd0;
                end
            end
        end
    end

    // fetch request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
            fetch_wait_q  <= 1'b0;
        end else begin
            if (fetch_normal || fetch_early) begin
                fetch_valid_q <= 1'b1;
            end else if (fetch_ready) begin
                fetch_valid_q <= 1'b0;
            end
            if (fetch_normal || fetch_early) begin
                fetch_wait_q <= 1'b1;
            end else if (reply_valid) begin
                fetch_wait_q <= 1'b0;
            end
        end
    end

    // A frame cut before W3 fetches the reserved service so that no FV is reserved
    always @(posedge clk) begin
        if (fetch_normal) begin
            fetch_channel_q <= word_data[7:0];
            fetch_service_q <= word_data[15:14];
        end else if (fetch_early) begin
            fetch_channel_q <= 8'd0;
            fetch_service_q <= 2'b10;
        end
    end

    // fetch reply
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_seen_q <= 1'b0;
        end else if (reply_valid) begin
            reply_seen_q <= 1'b1;
        end else if (start_go) begin
            reply_seen_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reply_valid) begin
            reply_dir_q    <= reply_setup[14];
            reply_gmac_q   <= reply_setup[13];
            reply_window_q <= reply_setup[11:0];
            reply_status_q <= reply_status;
            reply_fv_q     <= reply_fv;
        end
    end

    // -------------------------------------------------------------------------
    // Body control
    // -------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            body_state_q    <= BODY_IDLE;
            start_sent_q    <= 1'b0;
            frame_dir_q     <= 1'b0;
            frame_odd_q     <= 1'b0;
            frame_format_q  <= 1'b0;
            frame_length_q  <= 1'b0;
            hold_count_q    <= 4'd0;
            block_count_q   <= 4'd0;
            payload_words_q <= 11'd0;
        end else begin
            if (start_go) begin
                start_sent_q <= 1'b1;
                frame_dir_q  <= reply_dir_q;
            end

            // hold buffer level
            if (take_body && !hold_full) begin
                hold_count_q <= hold_count_q + 4'd1;
            end else if (drain_go) begin
                hold_count_q <= hold_count_q - 4'd1;
            end

            // block assembly
            if (exit_keep) begin
                block_count_q   <= block_full ? 4'd1 : block_count_q + 4'd1;
                payload_words_q <= payload_words_q + 11'd1;
            end else if (exit_overflow) begin
                block_count_q  <= 4'd0;
                frame_length_q <= 1'b1;
            end

            case (body_state_q)
                BODY_IDLE: begin
                    if (handoff_go) begin
                        body_state_q    <= header_ended_q ? BODY_DRAIN : BODY_WORDS;
                        start_sent_q    <= 1'b0;
                        frame_odd_q     <= header_q[45];
                        frame_format_q  <= header_short_q || header_q[44:40] != 5'd0;
                        frame_length_q  <= 1'b0;
                        hold_count_q    <= 4'd0;
                        block_count_q   <= 4'd0;
                        payload_words_q <= 11'd0;
                    end
                end
                BODY_WORDS: begin
                    if (take_body && word_last) begin
                        body_state_q <= BODY_DRAIN;
                    end
                end
                BODY_DRAIN: begin
                    if (start_sent_q && (!frame_dir_q || hold_count_q == 4'd0)) begin
                        body_state_q <= BODY_FLUSH;
                    end
                end
                BODY_FLUSH: begin
                    if (!flush_text) begin
                        body_state_q <= BODY_END;
                    end else if (out_free) begin
                        body_state_q  <= BODY_END;
                        block_count_q <= 4'd0;
                    end
                end
                BODY_END: begin
                    if (out_free) begin
                        body_state_q <= BODY_IDLE;
                    end
                end
                default: begin
                    body_state_q <= BODY_IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Body data
    // -------------------------------------------------------------------------

    // hold buffer, newest word in entry 0
    always @(posedge clk) begin
        if (take_body) begin
            hold_q[0] <= word_data;
            for (int i = 1; i < 8; i++) begin
                hold_q[i] <= hold_q[i - 1];
            end
        end
    end

    // Slots past the count keep stale words, so the last block is masked on its way out
    always @(posedge clk) begin
        if (exit_keep) begin
            for (int i = 0; i < 8; i++) begin
                if (write_slot == 3'(i)) begin
                    block_q[127 - 16 * i -: 16] <= exit_word;
                end
            end
        end
    end

    // low byte of the newest payload word, for the pad check
    always @(posedge clk) begin
        if (exit_go) begin
            last_low_q <= exit_word[7:0];
        end
    end

    // -------------------------------------------------------------------------
    // Token register
    // -------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tok_valid_q <= 1'b0;
        end else if (start_go || handoff_mid || flush_go || end_go) begin
            tok_valid_q <= 1'b1;
        end else if (tok_ready) begin
            tok_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_go) begin
            tok_kind_q <= KIND_START;
            tok_data_q <= start_data;
            tok_aux_q  <= start_aux;
        end else if (handoff_mid) begin
            tok_kind_q <= KIND_TEXT;
            tok_data_q <= block_q;
            tok_aux_q  <= {8'd0, 5'd16, 19'd0};
        end else if (flush_go) begin
            tok_kind_q <= KIND_TEXT;
            tok_data_q <= block_q & final_mask;
            tok_aux_q  <= {8'd0, final_bytes, 19'd0};
        end else if (end_go) begin
            tok_kind_q <= KIND_END;
            tok_data_q <= end_tag;
            tok_aux_q  <= {15'd0, end_length, end_status};
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------
    assign fetch_valid   = fetch_valid_q;
    assign fetch_channel = fetch_channel_q;
    assign fetch_service = fetch_service_q;
    assign tok_valid     = tok_valid_q;
    assign tok_kind      = tok_kind_q;
    assign tok_data      = tok_data_q;
    assign tok_aux       = tok_aux_q;
    assign idle          = body_state_q == BODY_IDLE && header_count_q == 3'd0 && !header_done_q &&
                           !fetch_valid_q && !fetch_wait_q && !tok_valid_q;

endmodule
