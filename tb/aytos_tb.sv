// ==============================================================================
// aytos_tb.sv : chip testbench top with clocks, resets and runs
// ==============================================================================

module aytos_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;
  import aytos_tb_model::*;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  localparam real RX_PERIOD   = 10.0;
  localparam real RING_PERIOD = 40.0;

  real  core_period = 8.51;
  logic core_clk    = 1'b0;
  logic rx_clk      = 1'b0;
  logic ring_clk    = 1'b0;

  // Start phases differ, as the three clocks are asynchronous
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.4;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Chip
  // ----------------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] rx_data;
  logic        rx_valid;
  logic        rx_last;
  logic        tx_ready;
  logic        ring_sdi;
  logic        ring_upd;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_last;
  wire         ring_sdo;
  wire  [3:0]  scan_out;

  aytos dut (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_last    (rx_last),
    .rx_ready   (rx_ready),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_last    (tx_last),
    .tx_ready   (tx_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_sdi   (ring_sdi),
    .ring_upd   (ring_upd),
    .ring_sdo   (ring_sdo)
  );

  // ----------------------------------------------------------------------------
  // Host, ring and runs
  // ----------------------------------------------------------------------------

  aytos_tb_host host (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_last    (rx_last),
    .rx_ready   (rx_ready),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_last    (tx_last),
    .tx_ready   (tx_ready),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  aytos_tb_ring ring (
    .ring_clk (ring_clk),
    .ring_sdo (ring_sdo),
    .ring_sdi (ring_sdi),
    .ring_upd (ring_upd)
  );

  aytos_tb_traffic traffic ();
  aytos_tb_faults  faults ();
  aytos_tb_resets  resets ();
  aytos_tb_bist    bist_runs ();

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  localparam real CORE_RESET_NS = 160.0;
  localparam real PORT_RESET_NS = 80.0;
  localparam real RING_RESET_NS = 160.0;

  // A port reset overlapping a core reset takes the port rules on both ports
  function automatic void assert_resets(bit core, bit port, bit ring_reset);
    if (port) begin
      port_rst_n = 1'b0;
      host.note_port_reset();
    end
    if (core) begin
      core_rst_n = 1'b0;
      host.note_core_reset();
      model_clear_setup();
    end
    if (ring_reset) begin
      ring_rst_n = 1'b0;
      ring.note_ring_reset();
    end
  endfunction

  function automatic void release_resets(bit core, bit port, bit ring_reset);
    if (core && !core_rst_n) begin
      core_rst_n = 1'b1;
      host.note_core_release();
    end
    if (port) port_rst_n = 1'b1;
    if (ring_reset) ring_rst_n = 1'b1;
  endfunction

  task automatic pulse_core_reset(real length = CORE_RESET_NS);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(length);
    release_resets(1'b1, 1'b0, 1'b0);
  endtask

  task automatic pulse_port_reset(real length = PORT_RESET_NS);
    assert_resets(1'b0, 1'b1, 1'b0);
    #(length);
    release_resets(1'b0, 1'b1, 1'b0);
  endtask

  task automatic pulse_ring_reset(real length = RING_RESET_NS);
    assert_resets(1'b0, 1'b0, 1'b1);
    #(length);
    release_resets(1'b0, 1'b0, 1'b1);
  endtask

  // All three at their minimum lengths, asserted together
  task automatic pulse_all_resets();
    assert_resets(1'b1, 1'b1, 1'b1);
    #(PORT_RESET_NS);
    release_resets(1'b0, 1'b1, 1'b0);
    #(CORE_RESET_NS - PORT_RESET_NS);
    release_resets(1'b1, 1'b0, 1'b1);
  endtask

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  real time_limit_us = 1000.0;

  initial begin
    #1;
    while ($realtime < time_limit_us * 1000.0) #1000;
    fail($sformatf("watchdog: run still going after %0.0f us", time_limit_us));
    finish_run();
  end

  initial begin
    #1;
    forever begin
      #50000;
      if (host.busy() && $realtime - host.last_word_time > 400000.0 && !host.stop_hold) begin
        fail($sformatf("watchdog: no egress word for 400 us with %0d frames outstanding",
                       host.expect_queue.size()));
        if (host.expect_queue.size() != 0) note({"oldest outstanding: ", describe(host.expect_queue[0])});
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------------

  string run_name;
  event  run_start;
  event  run_done;

  function automatic void finish_run();
    $display("frames sent %0d, checked %0d, closed by the abort word %0d, ended by a port reset %0d",
             host.frames_sent, host.frames_checked, host.frames_cut, host.frames_ended);
    $display("most words sent after rx_ready fell %0d, taken after tx_ready fell %0d, ring transfers %0d",
             host.max_after_low, host.max_after_stop, ring.transfers);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endfunction

  initial begin
    string test;
    int    seed;
    int    failures;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    host.verbose = $test$plusargs("verbose");
    host.core_period = core_period;
    case (test)
      "workload":     time_limit_us = 5000.0;
      "lengths":      time_limit_us = 2000.0;
      "resets":       time_limit_us = 4000.0;
      "commands":     time_limit_us = 6000.0;
      "bist":         time_limit_us = 2000.0;
      default:        time_limit_us = 1500.0;
    endcase
    $display("run %s, seed %0d, core clock %0.3f ns", test, seed, core_period);

    // reference checks
    failures = self_test();
    if (failures != 0) fail($sformatf("reference AES and GCM: %0d known answers differ", failures));
    failures = fresh_self_test();
    if (failures != 0) fail($sformatf("reference freshness rules: %0d cases differ", failures));

    // Every run starts with all resets at their minimum lengths. The chip's
    // state before is random in gate-level runs, so nothing is judged yet.
    model_clear_setup();
    #(PORT_RESET_NS);
    release_resets(1'b0, 1'b1, 1'b0);
    #(CORE_RESET_NS - PORT_RESET_NS);
    release_resets(1'b1, 1'b0, 1'b1);
    host.checking = 1'b1;
    ring.wait_core_ready();

    // Each run is its own process in its module, which keeps the generated
    // code of every process small.
    run_name = test;
    if (!(test inside {"workload", "lengths", "backpressure", "errors", "keyload", "commands", "resets", "bist",
                       "xcheck"})) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    -> run_start;
    @(run_done);
    host.drain();
    finish_run();
  end

endmodule
