// ==============================================================================
// aytos_tb_faults.sv : error, freshness, key load and ring command runs
// ==============================================================================

module aytos_tb_faults;

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;
  import aytos_tb_model::*;

  localparam bit [15:0] VERIFY_GCM   = SETUP_ENABLE;
  localparam bit [15:0] VERIFY_GMAC  = SETUP_ENABLE | SETUP_GMAC;
  localparam bit [15:0] PROTECT_GCM  = SETUP_ENABLE | SETUP_PROTECT;
  localparam bit [15:0] PROTECT_GMAC = SETUP_ENABLE | SETUP_PROTECT | SETUP_GMAC;

  frame last_case;

  task automatic send_case(int channel, int length, bit [31:0] fv, string name, bit [4:0] code);
    last_case = new_frame(channel, length, fv, name);
    host.send(last_case);
    expect_status(last_case, code);
  endtask

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------

  task automatic errors();
    frame f;
    frame g;

    ring.configure(20, VERIFY_GCM, random_block());
    ring.configure(21, VERIFY_GCM | 16'd8, random_block());
    ring.configure(22, PROTECT_GCM, random_block());
    ring.configure(23, VERIFY_GMAC, random_block());
    ring.configure(24, VERIFY_GCM & ~SETUP_ENABLE, random_block());
    ring.setup_write(25, VERIFY_GCM);
    ring.configure(26, VERIFY_GCM | 16'd60, random_block());
    ring.configure(27, PROTECT_GMAC, random_block());
    ring.check_setup(24);
    ring.check_setup(25);

    // tag, replay and window edge
    f = new_frame(20, 48, 5, "bad tag");
    f.corrupt_tag = 1'b1;
    host.send(f);
    expect_status(f, STATUS_TAG);
    send_case(20, 48, 5, "good frame after a bad tag", STATUS_OK);
    send_case(20, 30, 10, "frame to replay", STATUS_OK);
    f = last_case;
    g = copy_frame(f, "exact replay");
    host.send(g);
    expect_status(g, STATUS_REPLAY);
    if (g.ingress != f.ingress) fail("bench: the replay differs from its original");
    send_case(21, 16, 100, "window 8, next 101", STATUS_OK);
    send_case(21, 16, 93, "window 8, FV at the lower edge", STATUS_OK);
    send_case(21, 16, 92, "window 8, FV one below the edge", STATUS_REPLAY);
    send_case(21, 16, 101, "window 8, next FV", STATUS_OK);
    send_case(23, 20, 0, "FV 0 on a new key", STATUS_OK);
    send_case(23, 20, 0, "FV 0 again", STATUS_REPLAY);
    send_case(20, 8, 32'hFFFF_FFFF, "verify FV 0xFFFFFFFF", STATUS_FRESH);
    send_case(20, 8, 11, "good frame after FRESH", STATUS_OK);
    host.drain();

    // protect channel two values below the top, reached over a verify frame
    ring.setup_write(22, VERIFY_GCM);
    send_case(22, 16, 32'hFFFF_FFFC, "verify to move next near the top", STATUS_OK);
    host.drain();
    ring.setup_write(22, PROTECT_GCM);
    send_case(22, 16, 0, "protect at 0xFFFFFFFD", STATUS_OK);
    f = last_case;
    if (f.assigned_fv != 32'hFFFF_FFFD) fail("bench: protect frame not at 0xFFFFFFFD");
    send_case(22, 16, 0, "protect at 0xFFFFFFFE", STATUS_OK);
    send_case(22, 16, 0, "protect would need 0xFFFFFFFF", STATUS_FRESH);
    send_case(22, 0, 0, "protect past the top", STATUS_FRESH);

    // channel setup
    send_case(24, 16, 1, "disabled channel", STATUS_DISABLED);
    send_case(25, 16, 1, "channel without a key", STATUS_NOKEY);
    for (int s = 1; s < 4; s++) begin
      f = new_frame(20, 16, 40 + s, $sformatf("service %0d on a GCM channel", s));
      f.service = 2'(s);
      host.send(f);
      expect_status(f, STATUS_SERVICE);
    end
    f = new_frame(27, 16, 0, "GCM service on a GMAC channel");
    f.service = SERVICE_GCM;
    host.send(f);
    expect_status(f, STATUS_SERVICE);

    // lengths over 2048 bytes, then the chip goes on
    f = new_frame(20, 2048, 50, "verify 2048 bytes and one more word");
    f.extra_words = 1;
    host.send(f);
    expect_status(f, STATUS_LENGTH);
    send_case(20, 64, 50, "after LENGTH", STATUS_OK);
    f = new_frame(27, 2048, 0, "protect 2048 bytes and one more word");
    f.extra_words = 1;
    host.send(f);
    expect_status(f, STATUS_LENGTH);
    host.drain();
    send_case(27, 64, 0, "protect after LENGTH", STATUS_OK);

    // format
    for (int keep = 1; keep < 6; keep++) begin
      f = new_frame(20, 16, 60, $sformatf("header cut after %0d words", keep));
      f.keep_words = keep;
      host.send(f);
      expect_status(f, STATUS_FORMAT);
    end
    f = new_frame(20, 0, 61, "verify frame shorter than its tag");
    f.keep_words = 6 + 7;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    f = new_frame(20, 0, 62, "odd flag without payload");
    f.odd_without_payload = 1'b1;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    f = new_frame(20, 16, 63, "status bits on ingress");
    f.status_bits = 5'h11;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    f = new_frame(20, 17, 64, "pad byte not zero");
    f.pad_byte = 8'h5A;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    send_case(20, 17, 65, "odd length after FORMAT", STATUS_OK);
    f = new_frame(27, 9, 0, "protect with a pad byte");
    f.pad_byte = 8'h01;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    host.drain();
    send_case(27, 9, 0, "protect after FORMAT", STATUS_OK);

    // bad tag followed at once by a good frame, same and other channels
    for (int length = 0; length <= 96; length += 32) begin
      f = new_frame(20, length, 100 + 2*length, "bad tag before a good one");
      f.corrupt_tag = 1'b1;
      host.send(f);
      send_case(20, length, 101 + 2*length, "good frame right after a bad tag", STATUS_OK);
      f = new_frame(20, length, 102 + 2*length, "bad tag before other channels");
      f.corrupt_tag = 1'b1;
      host.send(f);
      send_case(23, length + 1, 1 + length, "other verify channel right after a bad tag", STATUS_OK);
      send_case(27, length, 0, "protect channel right after a bad tag", STATUS_OK);
    end

    // older FV straight after a newer one
    send_case(20, 32, 400, "newer FV", STATUS_OK);
    send_case(20, 32, 350, "older FV right after, window 0", STATUS_REPLAY);
    send_case(26, 32, 400, "newer FV, window 60", STATUS_OK);
    send_case(26, 32, 350, "older FV inside the window", STATUS_OK);
    send_case(26, 0, 340, "older FV below the window", STATUS_REPLAY);
    send_case(26, 0, 401, "next FV after older ones", STATUS_OK);

    // short frames back to back on one channel, so that reads meet commits
    for (int i = 0; i < 24; i++) begin
      send_case(20, random_range(0, 20), 500 + i, "verify back to back", STATUS_OK);
      send_case(27, random_range(0, 20), 0, "protect back to back", STATUS_OK);
    end
    for (int i = 0; i < 12; i++)
      send_case(21, 2, 600 - 2*i, "verify descending inside window 8", i < 4 ? STATUS_OK : STATUS_REPLAY);
    host.drain();

    interleaved_protect();
  endtask

  // ----------------------------------------------------------------------------
  // Protect reservations of several channels
  // ----------------------------------------------------------------------------

  // Each reservation must find the youngest value of its own channel among
  // the protect frames of other channels still in flight.
  task automatic interleaved_protect();
    int   order[$];
    int   later;
    frame f;
    frame r;

    ring.configure(50, PROTECT_GCM, random_block());
    ring.configure(51, PROTECT_GMAC, random_block());
    ring.configure(52, PROTECT_GCM, random_block());
    ring.configure(53, VERIFY_GCM, random_block());

    // two channels alternating, header-only and short frames back to back
    for (int i = 0; i < 24; i++)
      send_case(50 + i % 2, (i / 2) % 2 ? random_range(1, 16) : 0, 0, "protect, two channels alternating",
                STATUS_OK);
    host.drain();

    // three protect channels and a verify channel in an irregular order
    order = {50, 51, 50, 52, 50, 51, 52, 52, 53, 50, 51, 53, 52, 50, 50, 51, 52, 51, 50, 53, 52, 51, 50, 52};
    foreach (order[i])
      send_case(order[i], random_range(0, 24), 700 + i, "protect, channels interleaved", STATUS_OK);
    host.drain();

    // the same order with the frame buffer full, so that up to eight frames
    // hold their reservations at once
    stall_behind(53, 10, 32'd800);
    foreach (order[i])
      send_case(order[i], random_range(0, 24), 900 + i, "protect, interleaved behind a full buffer", STATUS_OK);
    host.wait_cycles(3000);
    host.stop_hold = 1'b0;
    host.drain();

    // A rejected frame keeps its value uncommitted, so the next frame of its
    // channel after the drain is assigned the same value
    send_case(50, 8, 0, "protect before a rejected one", STATUS_OK);
    send_case(51, 0, 0, "other protect channel", STATUS_OK);
    f = new_frame(50, 9, 0, "protect with a pad byte, between other channels");
    f.pad_byte = 8'h80;
    host.send(f);
    expect_status(f, STATUS_FORMAT);
    send_case(51, 4, 0, "other protect channel after the rejected frame", STATUS_OK);
    send_case(52, 0, 0, "third protect channel after the rejected frame", STATUS_OK);
    send_case(51, 0, 0, "other protect channel again", STATUS_OK);
    host.drain();
    send_case(50, 16, 0, "protect after the rejected value", STATUS_OK);
    if (last_case.assigned_fv != f.assigned_fv) fail("bench: rejected protect value not assigned again");
    host.drain();

    // a frame right behind a rejected one, with other channels in between
    later = 0;
    for (int gap = 0; gap < 4; gap++) begin
      f = new_frame(52, 9, 0, $sformatf("rejected protect frame, %0d frames to the next", gap));
      f.pad_byte = 8'h01;
      host.send(f);
      expect_status(f, STATUS_FORMAT);
      for (int i = 0; i < gap; i++) send_case(50 + i % 2, 0, 0, "other protect channel in between", STATUS_OK);
      r = new_frame(52, 16 * gap, 0, "protect right behind a rejected frame");
      r.after_reject = 1'b1;
      host.send(r);
      expect_status(r, STATUS_OK);
      host.drain();
      if (r.matched == 1) begin
        channel_next[52] += 33'd1;
        later++;
      end
      send_case(52, 0, 0, "protect after the frame behind a rejected one", STATUS_OK);
      host.drain();
    end
    note($sformatf("frames behind a rejected protect frame: %0d of 4 took the next value", later));
  endtask

  // ----------------------------------------------------------------------------
  // Key load
  // ----------------------------------------------------------------------------

  // With tx_ready held low, two long frames of another channel leave only
  // `room` entries of the frame buffer free. A 64-byte verify frame then
  // stalls before its verdict, and the frame behind it is fetched too.
  task automatic stall_behind(int filler, int room, bit [31:0] fv);
    host.stop_hold = 1'b1;
    send_case(filler, 2048, fv, "filler 2048 bytes", STATUS_OK);
    send_case(filler, (252 - room) * 8, fv + 1, "filler to fill the buffer", STATUS_OK);
  endtask

  task automatic wait_fetched(frame f);
    repeat (4000) begin
      if (!host.sending_active && host.send_queue.size() == 0) break;
      if (host.sending_active && host.sending == f && host.send_index >= 6) break;
      if (host.sending_active && host.sending != f && host.send_queue.size() == 0) break;
      host.wait_cycles(1);
    end
    host.wait_cycles(300);
  endtask

  task automatic keyload();
    frame   x;
    frame   y;
    frame   f;
    block_t new_key;
    int     held_both;
    bit     busy_seen;

    held_both = 0;
    ring.configure(31, VERIFY_GCM, random_block());

    // key load while two frames of the channel are in flight
    for (int room = 4; room <= 8; room += 2) begin
      ring.configure(30, VERIFY_GCM, random_block());
      stall_behind(31, room, 32'(10 * room));
      send_case(30, 64, 100, "in flight at the key load, first", STATUS_OK);
      x = last_case;
      send_case(30, 64, 101, "in flight at the key load, second", STATUS_OK);
      y = last_case;
      new_key = random_block();
      host.add_outcome(x, new_key);
      host.add_outcome(y, new_key);
      wait_fetched(y);

      ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, new_key));
      model_key_load(30, new_key);
      ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
      busy_seen = ring.status[ring.BUSY];
      host.wait_cycles(200);
      host.stop_hold = 1'b0;
      ring.wait_done();
      if (ring.status[ring.REFUSED] || ring.status[23:20] != ring.OP_KEY_WRITE)
        fail($sformatf("key load behind frames in flight: status %h", ring.status[31:0]));
      host.drain();
      note($sformatf("key load with %0d entries free: busy %0d, outcomes %0d and %0d", room, busy_seen,
                     x.matched, y.matched));
      if (x.matched == 0 && y.matched == 0 && busy_seen) held_both++;

      // freshness starts again at 0 under the new key
      for (int i = 1; i <= 3; i++) send_case(30, 32, i, "new key, low FV", STATUS_OK);
      f = new_frame(30, 32, 4, "new key, wrong tag");
      f.corrupt_tag = 1'b1;
      host.send(f);
      host.drain();
    end
    if (held_both == 0) fail("no key load found both frames of its channel in flight");

    // core reset while a key load waits for a frame in flight
    ring.configure(30, VERIFY_GCM, random_block());
    stall_behind(31, 6, 32'd900);
    send_case(30, 64, 200, "in flight at the cut key load", STATUS_OK);
    x = last_case;
    wait_fetched(x);
    ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, random_block()));
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    if (!ring.status[ring.BUSY]) fail("key load behind a stalled frame is not busy");
    aytos_tb.pulse_core_reset();
    host.stop_hold = 1'b0;
    ring.wait_core_ready();
    if (!ring.status[ring.REFUSED]) fail("key load cut by a core reset is not reported refused");
    host.drain();
    ring.setup_write(30, VERIFY_GCM);
    ring.check_setup(30);
    send_case(30, 16, 1, "after a key load cut by a core reset", STATUS_NOKEY);
    host.drain();

    // core reset at several points of a key load in an idle chip
    for (int step = 0; step < 6; step++) begin
      ring.setup_write(30, VERIFY_GCM);
      ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, random_block()));
      #(20.0 + 31.0 * step);
      aytos_tb.pulse_core_reset();
      ring.wait_core_ready();
      ring.setup_write(30, VERIFY_GCM);
      send_case(30, 16, 1, $sformatf("core reset %0d ns into a key load", 25 + 31 * step), STATUS_NOKEY);
      host.drain();
    end

    // the channel works again after a full load
    ring.configure(30, VERIFY_GCM, random_block());
    ring.configure(31, PROTECT_GCM, random_block());
    for (int i = 1; i <= 4; i++) begin
      send_case(30, 40, i, "after the cut key loads", STATUS_OK);
      send_case(31, 40, 0, "protect after the cut key loads", STATUS_OK);
    end
    host.drain();

    refused_commands();
  endtask

  // ----------------------------------------------------------------------------
  // Ring commands that meet a busy, resetting or clearing core
  // ----------------------------------------------------------------------------

  function automatic void expect_ring(string when, bit busy, bit refused);
    if (!ring.status_valid)
      fail($sformatf("%s: no ring status read", when));
    else if (ring.status[ring.BUSY] != busy || ring.status[ring.REFUSED] != refused)
      fail($sformatf("%s: busy %0d and refused %0d, expected %0d and %0d, status %h", when,
                     ring.status[ring.BUSY], ring.status[ring.REFUSED], busy, refused, ring.status[31:0]));
  endfunction

  // The update edge that takes `op` falls `into_reset` ns after a core reset of
  // `length` ns begins, and the NOP transfer right behind it reads its status
  task automatic command_at_core_reset(bit [3:0] op, real into_reset, real length);
    fork
      begin
        ring.transfer(ring.command_word(op, 30, {112'd0, VERIFY_GCM | 16'd6}));
        ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
      end
      begin
        wait (ring.in_transfer);
        #(145 * 40.0 - 5.0 - into_reset);
        aytos_tb.pulse_core_reset(length);
      end
    join
  endtask

  task automatic refused_commands();
    frame   x;
    block_t new_key;

    ring.configure(30, VERIFY_GCM, random_block());
    ring.configure(31, VERIFY_GCM, random_block());

    // Every command is refused while a key load waits for a frame of its
    // channel, and the load goes on. Each transfer reads the status of the
    // edge that took the previous command.
    stall_behind(31, 4, 32'd1000);
    send_case(30, 64, 300, "in flight while commands are refused", STATUS_OK);
    x = last_case;
    wait_fetched(x);
    new_key = random_block();
    ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, new_key));
    ring.transfer(ring.command_word(ring.OP_SETUP_WRITE, 30, {112'd0, VERIFY_GCM | 16'd5}));
    expect_ring("key load behind a frame in flight", 1'b1, 1'b0);
    ring.transfer(ring.command_word(ring.OP_SETUP_READ, 30, '0));
    expect_ring("setup write while a key load is busy", 1'b1, 1'b1);
    ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, random_block()));
    expect_ring("setup read while a key load is busy", 1'b1, 1'b1);
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    expect_ring("key write while a key load is busy", 1'b1, 1'b1);
    host.stop_hold = 1'b0;
    ring.wait_done();
    if (!ring.status[ring.REFUSED] || ring.status[23:20] != ring.OP_KEY_WRITE)
      fail($sformatf("key load done after refused commands: status %h, expected refused and last op 1",
                     ring.status[31:0]));
    model_key_load(30, new_key);
    host.drain();
    ring.check_setup(30);
    send_case(30, 32, 1, "under the key loaded while commands were refused", STATUS_OK);
    host.drain();

    // update edge inside a core reset
    command_at_core_reset(ring.OP_SETUP_WRITE, 200.0, 400.0);
    expect_ring("setup write during a core reset", 1'b0, 1'b1);
    if (ring.status[ring.CORE_READY]) fail("core_ready set at an update edge inside a core reset");
    ring.wait_core_ready();
    ring.check_setup(30);

    // update edge in the setup clear after a core reset
    command_at_core_reset(ring.OP_KEY_WRITE, 1200.0, 160.0);
    expect_ring("key write during the setup clear", 1'b0, 1'b1);
    if (ring.status[ring.CORE_READY]) fail("core_ready set at an update edge in the setup clear");
    ring.wait_core_ready();
    ring.setup_write(30, VERIFY_GCM);
    ring.check_setup(30);
    send_case(30, 16, 1, "key write refused in the setup clear", STATUS_NOKEY);
    host.drain();

    // A ring reset cuts a key load that waits for a frame of its channel.
    // The frame keeps the old key, and the channel is left without one.
    ring.configure(30, VERIFY_GCM, random_block());
    ring.configure(31, VERIFY_GCM, random_block());
    stall_behind(31, 4, 32'd1100);
    send_case(30, 64, 400, "in flight when a ring reset cuts its key load", STATUS_OK);
    x = last_case;
    wait_fetched(x);
    ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 30, random_block()));
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    expect_ring("key load behind a frame in flight", 1'b1, 1'b0);
    aytos_tb.pulse_ring_reset();
    model_key_abort(30);
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    ring.wait_done();
    if (!ring.status[ring.KEY_ABORTED])
      fail($sformatf("key load cut by a ring reset not reported aborted, status %h", ring.status[31:0]));
    host.stop_hold = 1'b0;
    host.drain();
    ring.check_setup(30);
    send_case(30, 16, 1, "after a key load cut by a ring reset", STATUS_NOKEY);
    host.drain();
    ring.key_write(30, random_block());
    if (ring.status[ring.KEY_ABORTED])
      fail($sformatf("key_load_aborted still set after a full key load, status %h", ring.status[31:0]));
    send_case(30, 16, 1, "after a full key load", STATUS_OK);
    host.drain();
  endtask

  // ----------------------------------------------------------------------------
  // Ring commands in traffic
  // ----------------------------------------------------------------------------

  bit [31:0] burst_fv [3];

  // Short frames of three channels, so that fetches, key reads, reservations
  // and commits meet the commands of a fourth channel
  task automatic short_burst(int count);
    for (int i = 0; i < count; i++) begin
      burst_fv[i % 3] += 32'd1;
      send_case(60 + i % 3, random_range(0, 8), burst_fv[i % 3], "short frame beside a ring command",
                STATUS_OK);
    end
  endtask

  // The command's update edge falls `lead` ns after the burst is queued
  task automatic command_in_burst(bit [3:0] op, int channel, block_t data, real lead, int count);
    fork
      ring.transfer(ring.command_word(op, channel, data));
      begin
        wait (ring.in_transfer);
        #(144 * 40.0 - lead);
        short_burst(count);
      end
    join
    ring.wait_done();
    if (ring.status[ring.REFUSED] || ring.status[23:20] != op)
      fail($sformatf("ring command %0d for channel %0d in traffic: status %h", op, channel, ring.status[31:0]));
  endtask

  task automatic commands_in_traffic();
    block_t    new_key;
    bit [15:0] word;
    int        channel;

    ring.configure(60, VERIFY_GCM, random_block());
    ring.configure(61, PROTECT_GCM, random_block());
    ring.configure(62, VERIFY_GMAC, random_block());
    ring.configure(63, VERIFY_GCM, random_block());

    // A frame of the command channel with FV 1 after each round passes only
    // under the new key, with next cleared and the new service
    for (int round = 0; round < 32; round++) begin
      new_key = random_block();
      command_in_burst(ring.OP_KEY_WRITE, 63, new_key, 700.0 + 2.9 * round, 24);
      model_key_load(63, new_key);

      channel = 60 + round % 3;
      command_in_burst(ring.OP_SETUP_READ, channel, '0, 500.0 + 5.3 * round, 8);
      if (ring.status[15:0] != channel_setup[channel])
        fail($sformatf("setup read of channel %0d in traffic gives %h, expected %h", channel, ring.status[15:0],
                       channel_setup[channel]));

      // the status keeps the last SETUP_READ's word through other commands
      word = round % 2 ? VERIFY_GMAC : VERIFY_GCM;
      command_in_burst(ring.OP_SETUP_WRITE, 63, {112'd0, word}, 600.0 + 3.1 * round, 8);
      model_setup_write(63, word);
      if (ring.status[15:0] != channel_setup[channel])
        fail($sformatf("setup read data %h after a setup write, expected channel %0d's %h", ring.status[15:0],
                       channel, channel_setup[channel]));

      send_case(63, 20, 1, "after a key load and setup write in traffic", STATUS_OK);
    end
    host.drain();
  endtask

  // ----------------------------------------------------------------------------
  // Commands cut by a ring reset
  // ----------------------------------------------------------------------------

  // A setup write that waits for a frame of its channel is dropped by a ring
  // reset, so the frame and those after it see the old word
  task automatic setup_write_cut();
    frame x;

    ring.configure(30, VERIFY_GCM, random_block());
    ring.configure(31, VERIFY_GCM, random_block());
    stall_behind(31, 4, 32'd1200);
    send_case(30, 64, 10, "in flight when a ring reset drops a setup write", STATUS_OK);
    x = last_case;
    wait_fetched(x);
    ring.transfer(ring.command_word(ring.OP_SETUP_WRITE, 30, {112'd0, VERIFY_GCM & ~SETUP_ENABLE}));
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    expect_ring("setup write behind a frame in flight", 1'b1, 1'b0);
    aytos_tb.pulse_ring_reset();
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    ring.wait_done();
    if (ring.status[ring.KEY_ABORTED])
      fail($sformatf("setup write cut by a ring reset reported as a key load, status %h", ring.status[31:0]));
    host.stop_hold = 1'b0;
    host.drain();
    ring.check_setup(30);
    send_case(30, 16, 11, "after a setup write dropped by a ring reset", STATUS_OK);
    host.drain();
  endtask

  // Ring resets through a key load in an idle chip. A cut load leaves key
  // valid 0 and is reported aborted, a finished one works. The one-cycle
  // steps of the load fall about 80 to 100 ns and 200 to 230 ns after the
  // update edge, so those spans are swept in steps under a core cycle.
  task automatic key_load_cut();
    real       cuts[$];
    block_t    new_key;
    bit [15:0] word;
    int        aborted;
    int        done;

    cuts = {50.0};
    for (real t = 70.0; t < 105.0; t += 2.5) cuts.push_back(t);
    for (real t = 190.0; t < 235.0; t += 2.5) cuts.push_back(t);
    cuts.push_back(300.0);

    aborted = 0;
    done    = 0;
    ring.configure(63, VERIFY_GCM, random_block());
    foreach (cuts[i]) begin
      new_key = random_block();
      ring.transfer(ring.command_word(ring.OP_KEY_WRITE, 63, new_key));
      #(cuts[i] - 5.0);
      aytos_tb.pulse_ring_reset();
      ring.setup_read(63, word);
      if (word[12]) begin
        if (ring.status[ring.KEY_ABORTED])
          fail($sformatf("key load done but reported aborted, ring reset %0.1f ns after the update", cuts[i]));
        model_key_load(63, new_key);
        send_case(63, 8, 1, $sformatf("key load finished %0.1f ns before a ring reset", cuts[i]), STATUS_OK);
        done++;
      end else begin
        if (!ring.status[ring.KEY_ABORTED])
          fail($sformatf("key load cut %0.1f ns after the update left key valid 0 without the abort bit",
                         cuts[i]));
        model_key_abort(63);
        send_case(63, 8, 1, $sformatf("key load cut %0.1f ns after the update", cuts[i]), STATUS_NOKEY);
        aborted++;
      end
      if ((word & ~SETUP_KEY_VALID) != VERIFY_GCM)
        fail($sformatf("setup word %h after a ring reset cut a key load", word));
      host.drain();
    end
    note($sformatf("key loads met by a ring reset: %0d aborted, %0d finished", aborted, done));
    if (aborted == 0 || done == 0) fail("the ring resets did not reach both sides of the key load's end");
  endtask

  // ----------------------------------------------------------------------------
  // Layout revision
  // ----------------------------------------------------------------------------

  int revision_reads [string];

  function automatic void expect_revision(string kind);
    if (!ring.status_valid) begin
      fail($sformatf("no ring status read after %s", kind));
      return;
    end
    if (ring.status[19:16] != ring.LAYOUT_REVISION)
      fail($sformatf("layout revision %0d after %s, expected %0d, status %h", ring.status[19:16], kind,
                     ring.LAYOUT_REVISION, ring.status));
    revision_reads[kind]++;
  endfunction

  // The status of the edge that took the command is read, and again once
  // the command is done
  task automatic revision_after(string kind, bit [3:0] op, int channel, block_t data);
    ring.transfer(ring.command_word(op, channel, data));
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    expect_revision(kind);
    ring.wait_done();
    expect_revision(kind);
    if (op != ring.OP_NOP && (ring.status[ring.REFUSED] || ring.status[23:20] != op))
      fail($sformatf("%s not taken and done, status %h", kind, ring.status[31:0]));
  endtask

  task automatic layout_revision();
    string  kinds[$];
    block_t key;
    int     reads;

    kinds = {"a ring reset", "NOP", "KEY_WRITE", "SETUP_WRITE", "SETUP_READ", "an unused op code", "BIST_START"};

    // the first transfer after a ring reset shifts out zeros
    aytos_tb.pulse_ring_reset();
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
    expect_revision("a ring reset");

    revision_after("NOP", ring.OP_NOP, 0, '0);

    key = random_block();
    revision_after("KEY_WRITE", ring.OP_KEY_WRITE, 70, key);
    model_key_load(70, key);

    revision_after("SETUP_WRITE", ring.OP_SETUP_WRITE, 70, {112'd0, VERIFY_GMAC});
    model_setup_write(70, VERIFY_GMAC);

    revision_after("SETUP_READ", ring.OP_SETUP_READ, 70, '0);
    if (ring.status[15:0] != channel_setup[70])
      fail($sformatf("setup read of channel 70 gives %h, expected %h", ring.status[15:0], channel_setup[70]));

    revision_after("an unused op code", ring.OP_UNUSED, 70, random_block());
    send_case(70, 24, 1, "after an unused op code", STATUS_OK);
    host.drain();

    // BIST clears every setup word
    revision_after("BIST_START", ring.OP_BIST_START, 0, '0);
    model_clear_setup();
    ring.wait_core_ready();
    expect_revision("BIST_START");
    if (!ring.status[ring.BIST_DONE] || !ring.status[ring.BIST_PASS])
      fail($sformatf("BIST in the layout revision case did not pass, status %h", ring.status[31:0]));

    reads = 0;
    foreach (kinds[i]) begin
      if (!revision_reads.exists(kinds[i])) fail($sformatf("layout revision not read after %s", kinds[i]));
      else reads += revision_reads[kinds[i]];
    end
    note($sformatf("layout revision read %0d times after a ring reset and each command kind", reads));
  endtask

  task automatic commands();
    commands_in_traffic();
    setup_write_cut();
    key_load_cut();
    layout_revision();
  endtask

  // ----------------------------------------------------------------------------
  // Run processes
  // ----------------------------------------------------------------------------

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "errors") begin
      errors();
      -> aytos_tb.run_done;
    end
  end

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "keyload") begin
      keyload();
      -> aytos_tb.run_done;
    end
  end

  initial begin
    @(aytos_tb.run_start);
    if (aytos_tb.run_name == "commands") begin
      commands();
      -> aytos_tb.run_done;
    end
  end

endmodule
