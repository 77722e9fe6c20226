// =============================================================================
// aytos_sram_dp.sv : two-port SRAM wrapper with BIST ports
// =============================================================================

module aytos_sram_dp #(
    parameter int WORDS       = 256,
    parameter int BITS        = 32,
    parameter bit B_CLOCK_MUX = 1'b0,
    localparam int AW         = $clog2(WORDS)
) (
    input  wire            a_clk,
    input  wire            a_rst_n,
    input  wire            b_clk,
    input  wire            b_rst_n,
    input  wire            bist_rst_n,
    input  wire            test_mode,
    input  wire            clk_en,

    // port A
    input  wire            a_req,
    input  wire            a_we,
    input  wire [AW-1:0]   a_addr,
    input  wire [BITS-1:0] a_wdata,
    input  wire [BITS-1:0] a_wmask,
    output reg  [BITS-1:0] a_rdata,

    // port B
    input  wire            b_req,
    input  wire            b_we,
    input  wire [AW-1:0]   b_addr,
    input  wire [BITS-1:0] b_wdata,
    input  wire [BITS-1:0] b_wmask,
    output reg  [BITS-1:0] b_rdata,

    // BIST: writes on port A, reads on port B, all on a_clk and reset by
    // bist_rst_n (the core reset) alone
    input  wire            bist_en,
    input  wire            bist_a_req,
    input  wire            bist_a_we,
    input  wire [AW-1:0]   bist_a_addr,
    input  wire            bist_wbit,
    input  wire            bist_b_req,
    input  wire [AW-1:0]   bist_b_addr
);

    wire            b_side_clk;
    wire            a_sram_clk;
    wire            b_sram_clk;
    wire [BITS-1:0] a_dout;
    wire [BITS-1:0] b_dout;
    wire            b_func_rst_n;
    wire            b_bist_rst_n;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // The BIST registers and the BIST branch of the port-B clock take the core
    // reset alone, so a datapath reset leaves a BIST run as it is. Behind the
    // port-B clock multiplexer, the port-B registers take no reset: each
    // branch of their clock is stopped while its own reset is low (b_rst_n
    // for b_clk, bist_rst_n for a_clk), so no edge could take one, and they
    // load their idle inputs once the clock runs again.
    assign b_func_rst_n = B_CLOCK_MUX ? 1'b1 : b_rst_n;
    assign b_bist_rst_n = B_CLOCK_MUX ? 1'b1 : bist_rst_n;

    // -------------------------------------------------------------------------
    // Port B clock
    // -------------------------------------------------------------------------
    // The macro times B_DOUT from B_CLK alone, so BIST reads need B_CLK itself
    // on the core clock rather than the macro's internal BIST clock select.
    generate
        if (B_CLOCK_MUX) begin : g_b_mux
            aytos_clock_mux u_clock_mux (
                .clk_a     (b_clk),
                .rst_a_n   (b_rst_n),
                .clk_b     (a_clk),
                .rst_b_n   (bist_rst_n),
                .select_b  (bist_en),
                .test_mode (test_mode),
                .clk_out   (b_side_clk)
            );
        end else begin : g_b_direct
            assign b_side_clk = b_clk;
        end
    endgenerate

    aytos_clock_gate u_clock_gate_a (
        .clk         (a_clk),
        .enable      (clk_en),
        .test_enable (test_mode),
        .gated_clk   (a_sram_clk)
    );

    aytos_clock_gate u_clock_gate_b (
        .clk         (b_side_clk),
        .enable      (clk_en),
        .test_enable (test_mode),
        .gated_clk   (b_sram_clk)
    );

    // -------------------------------------------------------------------------
    // Port A input registers
    // -------------------------------------------------------------------------
    reg            a_men_q;
    reg            a_wen_q;
    reg            a_ren_q;
    reg [AW-1:0]   a_addr_q;
    reg [BITS-1:0] a_din_q;
    reg [BITS-1:0] a_bm_q;
    reg            bist_en_a_q;
    reg            bist_a_men_q;
    reg            bist_a_wen_q;
    reg [AW-1:0]   bist_a_addr_q;
    reg            bist_wbit_q;
    reg            a_read_done_q;

    always @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_men_q <= 1'b0;
            a_wen_q <= 1'b0;
            a_ren_q <= 1'b0;
        end else begin
            a_men_q <= a_req;
            a_wen_q <= a_req & a_we;
            a_ren_q <= a_req & ~a_we;
        end
    end

    always @(posedge a_clk) begin
        if (!bist_rst_n) begin
            bist_en_a_q  <= 1'b0;
            bist_a_men_q <= 1'b0;
            bist_a_wen_q <= 1'b0;
        end else begin
            bist_en_a_q  <= bist_en;
            bist_a_men_q <= bist_a_req;
            bist_a_wen_q <= bist_a_req & bist_a_we;
        end
    end

    always @(posedge a_clk) begin
        if (a_req) begin
            a_addr_q <= a_addr;
            a_din_q  <= a_wdata;
            a_bm_q   <= a_wmask;
        end
    end

    always @(posedge a_clk) begin
        if (bist_a_req) begin
            bist_a_addr_q <= bist_a_addr;
            bist_wbit_q   <= bist_wbit;
        end
    end

    always @(posedge a_clk) begin
        if (!a_rst_n) begin
            a_read_done_q <= 1'b0;
        end else begin
            a_read_done_q <= a_ren_q & ~bist_en_a_q;
        end
    end

    always @(posedge a_clk) begin
        if (a_read_done_q) begin
            a_rdata <= a_dout;
        end
    end

    // -------------------------------------------------------------------------
    // Port B input registers
    // -------------------------------------------------------------------------
    reg            b_men_q;
    reg            b_wen_q;
    reg            b_ren_q;
    reg [AW-1:0]   b_addr_q;
    reg [BITS-1:0] b_din_q;
    reg [BITS-1:0] b_bm_q;
    reg            bist_en_b_q;
    reg            bist_b_men_q;
    reg [AW-1:0]   bist_b_addr_q;
    reg            b_read_done_q;

    always @(posedge b_side_clk) begin
        if (!b_func_rst_n) begin
            b_men_q <= 1'b0;
            b_wen_q <= 1'b0;
            b_ren_q <= 1'b0;
        end else begin
            b_men_q <= b_req;
            b_wen_q <= b_req & b_we;
            b_ren_q <= b_req & ~b_we;
        end
    end

    always @(posedge b_side_clk) begin
        if (!b_bist_rst_n) begin
            bist_en_b_q  <= 1'b0;
            bist_b_men_q <= 1'b0;
        end else begin
            bist_en_b_q  <= bist_en;
            bist_b_men_q <= bist_b_req;
        end
    end

    always @(posedge b_side_clk) begin
        if (b_req) begin
            b_addr_q <= b_addr;
            b_din_q  <= b_wdata;
            b_bm_q   <= b_wmask;
        end
    end

    always @(posedge b_side_clk) begin
        if (bist_b_req) begin
            bist_b_addr_q <= bist_b_addr;
        end
    end

    always @(posedge b_side_clk) begin
        if (!b_bist_rst_n) begin
            b_read_done_q <= 1'b0;
        end else begin
            b_read_done_q <= bist_en_b_q ? bist_b_men_q : b_ren_q;
        end
    end

    always @(posedge b_side_clk) begin
        if (b_read_done_q) begin
            b_rdata <= b_dout;
        end
    end

    // -------------------------------------------------------------------------
    // Macro
    // -------------------------------------------------------------------------
    generate
        if (WORDS == 256 && BITS == 32) begin : g_256x32
            (* keep *) RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
                .A_CLK       (a_sram_clk),
                .A_MEN       (a_men_q),
                .A_WEN       (a_wen_q),
                .A_REN       (a_ren_q),
                .A_ADDR      (a_addr_q),
                .A_DIN       (a_din_q),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        (a_bm_q),
                .A_BIST_CLK  (a_sram_clk),
                .A_BIST_EN   (bist_en_a_q),
                .A_BIST_MEN  (bist_a_men_q),
                .A_BIST_WEN  (bist_a_wen_q),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_a_addr_q),
                .A_BIST_DIN  ({BITS{bist_wbit_q}}),
                .A_BIST_BM   ({BITS{1'b1}}),
                .B_CLK       (b_sram_clk),
                .B_MEN       (b_men_q),
                .B_WEN       (b_wen_q),
                .B_REN       (b_ren_q),
                .B_ADDR      (b_addr_q),
                .B_DIN       (b_din_q),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        (b_bm_q),
                .B_BIST_CLK  (b_sram_clk),
                .B_BIST_EN   (bist_en_b_q),
                .B_BIST_MEN  (bist_b_men_q),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (bist_b_men_q),
                .B_BIST_ADDR (bist_b_addr_q),
                .B_BIST_DIN  ({BITS{1'b0}}),
                .B_BIST_BM   ({BITS{1'b0}})
            );
        end else if (WORDS == 512 && BITS == 32) begin : g_512x32
            (* keep *) RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (a_sram_clk),
                .A_MEN       (a_men_q),
                .A_WEN       (a_wen_q),
                .A_REN       (a_ren_q),
                .A_ADDR      (a_addr_q),
                .A_DIN       (a_din_q),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        (a_bm_q),
                .A_BIST_CLK  (a_sram_clk),
                .A_BIST_EN   (bist_en_a_q),
                .A_BIST_MEN  (bist_a_men_q),
                .A_BIST_WEN  (bist_a_wen_q),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_a_addr_q),
                .A_BIST_DIN  ({BITS{bist_wbit_q}}),
                .A_BIST_BM   ({BITS{1'b1}}),
                .B_CLK       (b_sram_clk),
                .B_MEN       (b_men_q),
                .B_WEN       (b_wen_q),
                .B_REN       (b_ren_q),
                .B_ADDR      (b_addr_q),
                .B_DIN       (b_din_q),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        (b_bm_q),
                .B_BIST_CLK  (b_sram_clk),
                .B_BIST_EN   (bist_en_b_q),
                .B_BIST_MEN  (bist_b_men_q),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (bist_b_men_q),
                .B_BIST_ADDR (bist_b_addr_q),
                .B_BIST_DIN  ({BITS{1'b0}}),
                .B_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

endmodule
