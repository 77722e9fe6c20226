// ==============================================================================
// aytos_tb_traffic.sv : workload, length and backpressure runs
// ==============================================================================

module aytos_tb_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;
  import aytos_tb_model::*;

  localparam bit [15:0] VERIFY_GCM   = SETUP_ENABLE;
  localparam bit [15:0] VERIFY_GMAC  = SETUP_ENABLE | SETUP_GMAC;
  localparam bit [15:0] PROTECT_GCM  = SETUP_ENABLE | SETUP_PROTECT;
  localparam bit [15:0] PROTECT_GMAC = SETUP_ENABLE | SETUP_PROTECT | SETUP_GMAC;

  bit [31:0] next_fv [256];

  // Sustained core cycles a frame, from the egress start of each frame
  function automatic real cycles_per_frame(frame frames[$], int skip);
    real span;
    int  last;
    last = frames.size() - 1;
    if (frames[skip].egress_time < 0 || frames[last].egress_time < 0) begin
      fail("workload frames without an egress time");
      return 0.0;
    end
    span = frames[last].egress_time - frames[skip].egress_time;
    return span / real'(last - skip) / aytos_tb.core_period;
  endfunction

  // ----------------------------------------------------------------------------
  // Workload
  // ----------------------------------------------------------------------------

  task automatic workload();
    int     channels[$];
    bit [15:0] setups[$];
    block_t keys[$];
    frame   spread[$];
    frame   single[$];
    frame   f;
    real    spread_cycles;
    real    single_cycles;
    real    worst;
    int     figure;
    int     one;
    int     words_before;
    int     transfers_before;

    // All 256 channels are loaded: 512 ring transfers take about 3 ms of
    // simulated time, a few seconds of wall time.
    for (int c = 0; c < 256; c++) begin
      channels.push_back(c);
      setups.push_back(VERIFY_GCM | 16'(c % 4));
      keys.push_back(random_block());
    end
    ring.configure_many(channels, setups, keys);
    note($sformatf("256 channels loaded, %0d ring transfers, %0d retried", ring.transfers, ring.retries));
    ring.check_setup(0);
    ring.check_setup(137);
    ring.check_setup(255);

    // back to back over every channel
    for (int c = 0; c < 256; c++) begin
      f = new_frame(c, 64, 32'd1, $sformatf("spread %0d", c));
      host.send(f);
      expect_status(f, STATUS_OK);
      spread.push_back(f);
    end
    host.drain();
    spread_cycles = cycles_per_frame(spread, 16);

    // power window over the steady part of the stream
    $display("FIGURE verify_start_ns %0d", int'(spread[16].egress_time));
    $display("FIGURE verify_end_ns %0d", int'(spread[255].egress_time));
    if (spread[255].egress_time <= spread[16].egress_time) fail("verify window of the workload is empty");

    // back to back on one channel
    one = 77;
    for (int i = 0; i < 128; i++) begin
      f = new_frame(one, 64, 32'd2 + 32'(i), $sformatf("single %0d", i));
      host.send(f);
      expect_status(f, STATUS_OK);
      single.push_back(f);
    end
    host.drain();
    single_cycles = cycles_per_frame(single, 16);

    worst  = spread_cycles > single_cycles ? spread_cycles : single_cycles;
    figure = int'(worst);
    if (real'(figure) < worst) figure++;
    note($sformatf("core cycles a frame: %0.2f over 256 channels, %0.2f on one channel",
                   spread_cycles, single_cycles));
    $display("FIGURE frame_cycles %0d", figure);
    if (figure > 60) fail($sformatf("sustained rate of %0d core cycles a frame is over 60", figure));

    // idle window, with no word and no ring transfer inside
    host.wait_cycles(20);
    words_before     = host.words_sent;
    transfers_before = ring.transfers;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    #5000;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (host.words_taken != 0 && $realtime - host.last_word_time < 4999.0) fail("egress active in the idle window");
    if (host.words_sent != words_before) fail("ingress words in the idle window");
    if (ring.transfers != transfers_before) fail("ring transfers in the idle window");
  endtask

  // ----------------------------------------------------------------------------
  // Lengths
  // ----------------------------------------------------------------------------

  task automatic lengths();
    int     sizes[$];
    frame   f;
    frame   protected_gcm;
    frame   protected_gmac;
    block_t key;

    key = random_block();
    ring.configure(1, PROTECT_GCM, key);
    ring.configure(2, PROTECT_GMAC, random_block());
    ring.configure(3, VERIFY_GCM, random_block());
    ring.configure(4, VERIFY_GMAC, random_block());
    ring.configure(5, VERIFY_GCM | 16'd4, key);

    sizes = {0, 1, 2, 3, 15, 16, 17, 31, 32, 33, 47, 63, 64, 65, 100, 127, 128, 129, 255, 257, 511, 777,
             1023, 1024, 1025, 1501, 2046, 2047, 2048};
    foreach (sizes[i])
      for (int c = 1; c <= 4; c++) begin
        next_fv[c] += 32'(random_range(1, 3));
        f = new_frame(c, sizes[i], next_fv[c], $sformatf("length %0d on channel %0d", sizes[i], c));
        host.send(f);
        expect_status(f, STATUS_OK);
      end
    host.drain();
    note($sformatf("%0d frames of %0d lengths checked", host.frames_checked, sizes.size()));

    // Loop the protected frames back. The channel number is part of IV and A,
    // so the frame fails on another channel with the same key.
    protected_gcm  = new_frame(1, 61, 0, "protected for loop back, GCM");
    protected_gmac = new_frame(2, 33, 0, "protected for loop back, GMAC");
    host.send(protected_gcm);
    host.send(protected_gmac);
    host.drain();

    f = loop_back(protected_gcm, 5, "loop back on another channel");
    host.send(f);
    expect_status(f, STATUS_TAG);
    host.drain();

    ring.setup_write(1, VERIFY_GCM | 16'd1);
    ring.setup_write(2, VERIFY_GMAC | 16'd1);
    f = loop_back(protected_gcm, 1, "loop back, GCM");
    host.send(f);
    expect_status(f, STATUS_OK);
    if (f.expected[0].size() != 6 + 31) fail("bench: loop back does not give the plaintext length");
    for (int i = 0; i < 61; i++)
      if ((i % 2 ? f.expected[0][6 + i/2][7:0] : f.expected[0][6 + i/2][15:8]) != protected_gcm.payload[i])
        fail("bench: loop back does not give the plaintext back");
    f = loop_back(protected_gmac, 2, "loop back, GMAC");
    host.send(f);
    expect_status(f, STATUS_OK);
    f = loop_back(protected_gmac, 2, "loop back replayed");
    host.send(f);
    expect_status(f, STATUS_OK);
    f = loop_back(protected_gcm, 1, "loop back with its tag changed");
    f.corrupt_tag = 1'b1;
    host.send(f);
    expect_status(f, STATUS_TAG);
    host.drain();
  endtask

  // ----------------------------------------------------------------------------
  // Backpressure
  // ----------------------------------------------------------------------------

  task automatic random_frames(int count, int longest);
    frame f;
    int   c;
    for (int i = 0; i < count; i++) begin
      c = random_range(10, 14);
      next_fv[c] += 32'(random_range(1, 2));
      f = new_frame(c, random_range(0, longest), next_fv[c], $sformatf("random %0d on channel %0d", i, c));
      f.corrupt_tag = !channel_setup[c][14] && random_range(0, 9) == 0;
      host.send(f);
    end
  endtask

  task automatic backpressure();
    ring.configure(10, VERIFY_GCM, random_block());
    ring.configure(11, VERIFY_GMAC | 16'd3, random_block());
    ring.configure(12, PROTECT_GCM, random_block());
    ring.configure(13, PROTECT_GMAC, random_block());
    ring.configure(14, VERIFY_GCM | 16'd100, random_block());

    // random stop requests, host at full rate
    host.stop_random  = 1'b1;
    host.stop_percent = 40;
    random_frames(120, 300);
    host.drain();
    note($sformatf("random stops: %0d frames, at most %0d words after a stop", host.frames_checked,
                   host.max_after_stop));

    // egress held, so the ingress fills and the host uses its allowance
    host.stop_random = 1'b0;
    host.stop_hold   = 1'b1;
    random_frames(40, 600);
    #30000;
    host.stop_hold = 1'b0;
    host.drain();

    // long stops, gaps in the ingress
    host.stop_random  = 1'b1;
    host.stop_percent = 70;
    host.gap_percent  = 25;
    random_frames(60, 200);
    host.drain();

    // short stops with full-length frames
    host.stop_percent = 20;
    host.gap_percent  = 0;
    random_frames(6, 2048);
    host.drain();
    host.stop_random = 1'b0;
    note($sformatf("backpressure: %0d frames checked, at most %0d words after a stop", host.frames_checked,
                   host.max_after_stop));
  endtask

  // ----------------------------------------------------------------------------
  // Run processes
  // ----------------------------------------------------------------------------

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "workload") begin
      workload();
      -> aytos_tb.run_done;
    end
  end

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "lengths") begin
      lengths();
      -> aytos_tb.run_done;
    end
  end

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "backpressure") begin
      backpressure();
      -> aytos_tb.run_done;
    end
  end

endmodule
