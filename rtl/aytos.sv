// =============================================================================
// aytos.sv : chip top with pad ring and core
// =============================================================================

module aytos #(
    parameter int SBOX_COLUMNS = 16
) (
    // ingress port, west
    input  wire        rx_clk,
    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    output wire        rx_ready,

    // egress port, east
    output wire        tx_clk,
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    input  wire        tx_ready,

    // core clock and resets, north
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        port_rst_n,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    // register ring, south
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_sdi,
    input  wire        ring_upd,
    output wire        ring_sdo
);

    // -------------------------------------------------------------------------
    // Pad-side nets
    // -------------------------------------------------------------------------
    wire        rx_clk_core;
    wire [15:0] rx_data_core;
    wire        rx_valid_core;
    wire        rx_last_core;
    wire        rx_ready_core;
    wire        tx_clk_core;
    wire [15:0] tx_data_core;
    wire        tx_valid_core;
    wire        tx_last_core;
    wire        tx_ready_core;
    wire        core_clk_core;
    wire        core_rst_n_core;
    wire        port_rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire [3:0]  scan_in_core;
    wire [3:0]  scan_out_core;
    wire        ring_clk_core;
    wire        ring_rst_n_core;
    wire        ring_sdi_core;
    wire        ring_upd_core;
    wire        ring_sdo_core;

    // -------------------------------------------------------------------------
    // West side: ingress
    // -------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_rx_data
            (* keep *) sg13g2_IOPadIn u_pad (.pad(rx_data[bit_index]), .p2c(rx_data_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadIn      u_pad_rx_valid (.pad(rx_valid), .p2c(rx_valid_core));
    (* keep *) sg13g2_IOPadIn      u_pad_rx_last  (.pad(rx_last),  .p2c(rx_last_core));
    (* keep *) sg13g2_IOPadOut30mA u_pad_rx_ready (.pad(rx_ready), .c2p(rx_ready_core));

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

    // -------------------------------------------------------------------------
    // East side: egress
    // -------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadOut30mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_core));

    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_tx_data
            (* keep *) sg13g2_IOPadOut30mA u_pad (.pad(tx_data[bit_index]), .c2p(tx_data_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadOut30mA u_pad_tx_valid (.pad(tx_valid), .c2p(tx_valid_core));
    (* keep *) sg13g2_IOPadOut30mA u_pad_tx_last  (.pad(tx_last),  .c2p(tx_last_core));
    (* keep *) sg13g2_IOPadIn      u_pad_tx_ready (.pad(tx_ready), .p2c(tx_ready_core));

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

    // -------------------------------------------------------------------------
    // North side: core clock, resets, test
    // -------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIn u_pad_core_clk   (.pad(core_clk),   .p2c(core_clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_port_rst_n (.pad(port_rst_n), .p2c(port_rst_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en    (.pad(scan_en),    .p2c(scan_en_core));

    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_scan_in_n
            (* keep *) sg13g2_IOPadIn u_pad (.pad(scan_in[bit_index]), .p2c(scan_in_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    // -------------------------------------------------------------------------
    // South side: register ring, scan chain 3, scan outputs
    // -------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIn      u_pad_ring_clk   (.pad(ring_clk),   .p2c(ring_clk_core));
    (* keep *) sg13g2_IOPadIn      u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));
    (* keep *) sg13g2_IOPadIn      u_pad_ring_sdi   (.pad(ring_sdi),   .p2c(ring_sdi_core));
    (* keep *) sg13g2_IOPadIn      u_pad_ring_upd   (.pad(ring_upd),   .p2c(ring_upd_core));
    (* keep *) sg13g2_IOPadOut30mA u_pad_ring_sdo   (.pad(ring_sdo),   .c2p(ring_sdo_core));
    (* keep *) sg13g2_IOPadIn      u_pad_scan_in_3  (.pad(scan_in[3]), .p2c(scan_in_core[3]));

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_scan_out
            (* keep *) sg13g2_IOPadOut30mA u_pad (.pad(scan_out[bit_index]), .c2p(scan_out_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    // -------------------------------------------------------------------------
    // Core
    // -------------------------------------------------------------------------
    aytos_core #(
        .SBOX_COLUMNS (SBOX_COLUMNS)
    ) u_core (
        .core_clk      (core_clk_core),
        .rx_clk        (rx_clk_core),
        .ring_clk      (ring_clk_core),
        .core_rst_n    (core_rst_n_core),
        .port_rst_n    (port_rst_n_core),
        .ring_rst_n    (ring_rst_n_core),
        .test_mode     (test_mode_core),
        .scan_en       (scan_en_core),
        .scan_in       (scan_in_core),
        .scan_out      (scan_out_core),
        .rx_data       (rx_data_core),
        .rx_valid      (rx_valid_core),
        .rx_last       (rx_last_core),
        .rx_ready      (rx_ready_core),
        .tx_clk        (tx_clk_core),
        .tx_data       (tx_data_core),
        .tx_valid      (tx_valid_core),
        .tx_last       (tx_last_core),
        .tx_ready      (tx_ready_core),
        .ring_sdi      (ring_sdi_core),
        .ring_upd      (ring_upd_core),
        .ring_sdo      (ring_sdo_core)
    );

endmodule
