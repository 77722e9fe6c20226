// ==============================================================================
// aytos_tb_bist.sv : memory BIST and output-after-reset runs
// ==============================================================================

module aytos_tb_bist;

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;
  import aytos_tb_model::*;

  localparam bit [15:0] VERIFY_GCM   = SETUP_ENABLE | 16'd2;
  localparam bit [15:0] PROTECT_GMAC = SETUP_ENABLE | SETUP_PROTECT | SETUP_GMAC;

  bit [31:0] next_fv = 0;

  task automatic traffic(int count, int length);
    frame f;
    for (int i = 0; i < count; i++) begin
      next_fv += 32'd1;
      f = new_frame(50 + i % 2, length, next_fv, $sformatf("BIST traffic %0d", i));
      host.send(f);
      expect_status(f, STATUS_OK);
    end
  endtask

  task automatic configure();
    ring.configure(50, VERIFY_GCM, random_block());
    ring.configure(51, PROTECT_GMAC, random_block());
  endtask

  task automatic start_refused(string when);
    ring.command(ring.OP_BIST_START, 0, '0, 1'b1);
    if (!ring.status[ring.REFUSED] || ring.status[ring.BIST_RUNNING])
      fail($sformatf("BIST start %s not refused, status %h", when, ring.status[31:0]));
  endtask

  // Status of the transfer after BIST_START shows it running
  task automatic start_accepted();
    ring.command(ring.OP_BIST_START, 0, '0);
    model_clear_setup();
    if (!ring.status[ring.BIST_RUNNING] || ring.status[ring.CORE_READY])
      fail($sformatf("BIST start accepted but not running, status %h", ring.status[31:0]));
  endtask

  // ----------------------------------------------------------------------------
  // BIST
  // ----------------------------------------------------------------------------

  task automatic bist();
    frame f;
    int   polls;
    logic ready;

    configure();

    // refused while frames wait at a held egress, and while they stream
    host.stop_hold = 1'b1;
    traffic(4, 300);
    host.wait_cycles(600);
    start_refused("with frames held at the egress");
    host.stop_hold = 1'b0;
    traffic(6, 1000);
    host.wait_cycles(300);
    start_refused("with frames streaming");
    host.drain();

    // passes when idle
    start_accepted();
    f = new_frame(50, 16, next_fv + 1, "frame sent while BIST runs");
    host.send(f);
    expect_status(f, STATUS_DISABLED);
    // rx_ready is sampled just after an update edge, whose status word the
    // next transfer reads
    polls = 0;
    do begin
      ready = aytos_tb.rx_ready;
      ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
      if (ring.status[ring.BIST_RUNNING] && ready !== 1'b0) fail("rx_ready high while BIST runs");
      polls++;
    end while (polls < 150 && !ring.status[ring.BIST_DONE]);
    note($sformatf("BIST done after %0d status polls of %0.2f us", polls, 145 * 0.04));
    if (!ring.status[ring.BIST_DONE] || !ring.status[ring.BIST_PASS] || ring.status[ring.BIST_FAIL]
        || ring.status[ring.BIST_RUNNING])
      fail($sformatf("BIST did not pass, status %h", ring.status[31:0]));
    ring.wait_core_ready();
    host.drain();
    ring.check_setup(50);
    ring.check_setup(51);

    configure();
    traffic(6, 64);
    host.drain();

    // a port reset during BIST, which goes on and passes
    start_accepted();
    repeat (2) ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    aytos_tb.pulse_port_reset();
    ring.wait_core_ready();
    if (!ring.status[ring.BIST_DONE] || !ring.status[ring.BIST_PASS] || ring.status[ring.BIST_FAIL])
      fail($sformatf("BIST with a port reset in it did not pass, status %h", ring.status[31:0]));
    configure();
    traffic(6, 64);
    host.drain();

    // core reset during BIST, then a configured channel is disabled
    start_accepted();
    repeat (3) begin
      ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
      if (!ring.status[ring.BIST_RUNNING]) fail("BIST not running before the core reset");
    end
    aytos_tb.pulse_core_reset();
    ring.wait_core_ready();
    if (ring.status[ring.BIST_RUNNING]) fail("BIST still running after a core reset");
    f = new_frame(50, 16, next_fv + 1, "configured channel after a core reset in BIST");
    host.send(f);
    expect_status(f, STATUS_DISABLED);
    f = new_frame(51, 16, 0, "protect channel after a core reset in BIST");
    host.send(f);
    expect_status(f, STATUS_DISABLED);
    host.drain();
    ring.check_setup(50);
    ring.check_setup(51);

    // a BIST after the cut one passes, and traffic goes on
    start_accepted();
    ring.wait_core_ready();
    if (!ring.status[ring.BIST_DONE] || !ring.status[ring.BIST_PASS])
      fail($sformatf("BIST after a cut one did not pass, status %h", ring.status[31:0]));
    configure();
    traffic(6, 64);
    host.drain();
  endtask

  // ----------------------------------------------------------------------------
  // Control outputs after reset
  // ----------------------------------------------------------------------------

  function automatic void outputs_known(string when);
    if ($isunknown({aytos_tb.rx_ready, aytos_tb.tx_valid, aytos_tb.tx_last, aytos_tb.ring_sdo}))
      fail($sformatf("control output unknown %s: rx_ready %b tx_valid %b tx_last %b ring_sdo %b", when,
                     aytos_tb.rx_ready, aytos_tb.tx_valid, aytos_tb.tx_last, aytos_tb.ring_sdo));
  endfunction

  task automatic idle_outputs(string when, bit ready);
    outputs_known(when);
    if (aytos_tb.tx_valid !== 1'b0 || aytos_tb.tx_last !== 1'b0)
      fail($sformatf("egress not idle %s", when));
    if (aytos_tb.rx_ready !== ready) fail($sformatf("rx_ready is %b %s", aytos_tb.rx_ready, when));
  endtask

  task automatic xcheck();
    frame f;

    idle_outputs("after the first reset", 1'b1);

    // each reset alone and all together, while idle
    for (int kind = 0; kind < 4; kind++) begin
      aytos_tb.assert_resets(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3);
      host.wait_cycles(4);
      idle_outputs($sformatf("during reset %0d", kind), kind == 2);
      if (kind >= 2 && aytos_tb.ring_sdo !== 1'b0) fail("ring_sdo not 0 during a ring reset");
      #200;
      aytos_tb.release_resets(1'b1, 1'b1, 1'b1);
      host.wait_cycles(2);
      outputs_known($sformatf("after reset %0d", kind));
      ring.wait_core_ready();
      idle_outputs($sformatf("once ready after reset %0d", kind), 1'b1);
    end

    // one frame each way
    ring.configure(50, VERIFY_GCM, random_block());
    ring.configure(51, PROTECT_GMAC, random_block());
    f = new_frame(50, 33, 7, "verify after the resets");
    host.send(f);
    expect_status(f, STATUS_OK);
    f = new_frame(51, 33, 0, "protect after the resets");
    host.send(f);
    expect_status(f, STATUS_OK);
    host.drain();
    idle_outputs("after the frames", 1'b1);
  endtask

  // ----------------------------------------------------------------------------
  // Run processes
  // ----------------------------------------------------------------------------

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "bist") begin
      bist();
      -> aytos_tb.run_done;
    end
  end

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "xcheck") begin
      xcheck();
      -> aytos_tb.run_done;
    end
  end

endmodule
