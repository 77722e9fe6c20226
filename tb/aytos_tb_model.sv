// ==============================================================================
// aytos_tb_model.sv : channel model and expected egress frames
// ==============================================================================

package aytos_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;

  // ----------------------------------------------------------------------------
  // Channel state
  // ----------------------------------------------------------------------------

  block_t    channel_key    [256];
  bit [15:0] channel_setup  [256];
  bit [32:0] channel_next   [256];
  bit        channel_unsure [256];
  bit        channel_held   [256];

  // A reset dropped frames whose commits may or may not have been issued
  function automatic void mark_unsure(int channel);
    channel_unsure[channel] = 1'b1;
  endfunction

  function automatic void model_key_load(int channel, block_t key);
    channel_key[channel]    = key;
    channel_setup[channel] |= SETUP_KEY_VALID;
    channel_next[channel]   = '0;
    channel_unsure[channel] = 1'b0;
    channel_held[channel]   = 1'b0;
  endfunction

  function automatic void model_key_abort(int channel);
    channel_setup[channel] &= ~SETUP_KEY_VALID;
  endfunction

  function automatic void model_setup_write(int channel, bit [15:0] word);
    channel_setup[channel] = (word & ~SETUP_KEY_VALID) | (channel_setup[channel] & SETUP_KEY_VALID);
  endfunction

  function automatic void model_clear_setup();
    foreach (channel_setup[i]) begin
      channel_setup[i] = '0;
      channel_held[i]  = 1'b0;
    end
  endfunction

  // Every frame has had its verdict, so a rejected protect frame holds no value
  function automatic void model_settle();
    foreach (channel_held[i]) channel_held[i] = 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Freshness rules
  // ----------------------------------------------------------------------------

  function automatic bit fresh_accepts(bit [32:0] next, bit [11:0] window, bit [31:0] fv);
    return fv != 32'hFFFF_FFFF && {1'b0, fv} + {21'd0, window} >= next;
  endfunction

  function automatic bit [32:0] fresh_commit(bit [32:0] next, bit [31:0] fv);
    return ({1'b0, fv} + 33'd1 > next) ? {1'b0, fv} + 33'd1 : next;
  endfunction

  function automatic bit protect_exhausted(bit [32:0] next);
    return next >= FV_TOP;
  endfunction

  // Typed-in cases of the freshness rules, returns the number of mismatches
  function automatic int fresh_self_test();
    int failures;
    failures = 0;
    if (!fresh_accepts(33'd101, 12'd8, 32'd93))                   failures++;
    if ( fresh_accepts(33'd101, 12'd8, 32'd92))                   failures++;
    if (!fresh_accepts(33'd0, 12'd0, 32'd0))                      failures++;
    if ( fresh_accepts(33'd1, 12'd0, 32'd0))                      failures++;
    if ( fresh_accepts(33'd0, 12'd4095, 32'hFFFF_FFFF))           failures++;
    if (!fresh_accepts(FV_TOP, 12'd4095, 32'hFFFF_F000))          failures++;
    if ( fresh_accepts(FV_TOP, 12'd4095, 32'hFFFF_EFFF))          failures++;
    if (!fresh_accepts(33'd5, 12'd4095, 32'hFFFF_FFFE))           failures++;
    if (fresh_commit(33'd201, 32'd150) != 33'd201)                failures++;
    if (fresh_commit(33'd5, 32'hFFFF_FFFE) != FV_TOP)             failures++;
    if (fresh_commit(33'd0, 32'd0) != 33'd1)                      failures++;
    if ( protect_exhausted(33'h0_FFFF_FFFE))                      failures++;
    if (!protect_exhausted(FV_TOP))                               failures++;
    return failures;
  endfunction

  // ----------------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------------

  class frame;
    string     name;
    int        channel;
    bit [1:0]  service;
    bit [7:0]  sdt;
    bit [7:0]  vcid;
    bit [31:0] af;
    bit [31:0] fv;
    bytes_t    payload;

    // faults
    bit        corrupt_tag;
    bit        use_tag;
    block_t    tag;
    int        keep_words = -1;
    int        extra_words;
    bit [4:0]  status_bits;
    bit [7:0]  pad_byte;
    bit        odd_without_payload;

    // sent at once after a reset, whatever rx_ready shows, and never answered
    bit        ignore_ready;
    bit        expect_none;

    // follows a rejected protect frame of its channel, so either of two FVs
    bit        after_reject;

    // asks for the outcome under a key loaded before the frame arrives
    bit        outcome_request;
    block_t    outcome_key;

    // results
    words_t    ingress;
    words_t    expected[$];
    bit [4:0]  status;
    bit [31:0] assigned_fv;
    int        matched = -1;
    realtime   egress_time = -1;
    realtime   egress_end  = -1;

    function new(string name = "frame", int channel = 0);
      this.name    = name;
      this.channel = channel;
    endfunction
  endclass

  function automatic frame new_frame(int channel, int length, bit [31:0] fv, string name);
    frame f;
    f         = new(name, channel);
    f.service = {1'b0, channel_setup[channel][13]};
    f.sdt     = random32() >> 24;
    f.vcid    = random32() >> 24;
    f.af      = random32();
    f.fv      = channel_setup[channel][14] ? random32() : fv;
    f.payload = random_bytes(length);
    return f;
  endfunction

  function automatic void pack_text(ref words_t words, input bytes_t text, input bit [7:0] pad);
    for (int i = 0; i < text.size(); i += 2)
      words.push_back({text[i], i + 1 < text.size() ? text[i + 1] : pad});
  endfunction

  function automatic void pack_tag(ref words_t words, input block_t tag);
    for (int i = 0; i < 8; i++) words.push_back(tag[127 - 16*i -: 16]);
  endfunction

  // IV and A from the header with its status bits cleared
  function automatic block_t frame_crypt(block_t key, bit [15:0] header[6], bytes_t payload, bit gmac,
                                         bit decrypt, output bytes_t text);
    bit [95:0] iv;
    bytes_t    aad;
    bytes_t    none;
    bytes_t    unused;

    iv   = {header[0], header[1], header[2], 8'h00, header[3][7:0], header[4], header[5]};
    none = {};
    aad  = {};
    for (int i = 0; i < 6; i++) begin
      aad.push_back(i == 3 ? {header[3][15:13], 5'b0} : header[i][15:8]);
      aad.push_back(header[i][7:0]);
    end

    if (!gmac) return gcm(key, iv, aad, payload, decrypt, text);

    repeat (4) aad.push_back(8'h00);
    foreach (payload[i]) aad.push_back(payload[i]);
    text = payload;
    return gcm(key, iv, aad, none, 1'b0, unused);
  endfunction

  // Egress frame and new freshness for one ingress frame against one channel state
  function automatic void judge(input words_t words, input block_t key, input bit [15:0] setup,
                                input bit [32:0] next, output words_t egress, output bit [4:0] status,
                                output bit [32:0] next_after, output bit assigned,
                                output bit [31:0] fv);
    bit [15:0] header [6];
    bit [15:0] tag_header [6];
    int        count;
    int        after;
    int        payload_words;
    bit        protect;
    bit        odd;
    bit        format;
    bit        too_long;
    bit [1:0]  service;
    bit [4:0]  pre;
    bytes_t    payload;
    bytes_t    text;
    block_t    tag;
    block_t    received_tag;

    count = words.size();
    foreach (header[i]) header[i] = i < count ? words[i] : 16'h0000;
    after         = count - 6;
    protect       = setup[14];
    odd           = header[3][13];
    service       = count >= 4 ? header[3][15:14] : 2'b10;
    payload_words = protect ? after : after - 8;
    next_after    = next;
    egress        = {};

    // status before the frame's text
    if (!setup[15])                       pre = STATUS_DISABLED;
    else if (!setup[12])                  pre = STATUS_NOKEY;
    else if (service != {1'b0, setup[13]}) pre = STATUS_SERVICE;
    else if (protect && protect_exhausted(next)) pre = STATUS_FRESH;
    else                                  pre = STATUS_OK;
    assigned = protect && pre == STATUS_OK;
    fv       = assigned ? next[31:0] : {header[4], header[5]};

    format   = count < 6 || (!protect && after < 8) || (odd && payload_words <= 0) || header[3][12:8] != 0;
    too_long = after > (protect ? 1024 : 1032);
    if (!format && !too_long && odd && words[5 + payload_words][7:0] != 0) format = 1'b1;

    if (format)                status = STATUS_FORMAT;
    else if (too_long)         status = STATUS_LENGTH;
    else if (pre != STATUS_OK) status = pre;
    else if (!protect && fv == 32'hFFFF_FFFF) status = STATUS_FRESH;
    else if (!protect && !fresh_accepts(next, setup[11:0], fv)) status = STATUS_REPLAY;
    else                       status = STATUS_OK;

    if (status == STATUS_OK) begin
      for (int i = 0; i < payload_words; i++) begin
        payload.push_back(words[6 + i][15:8]);
        if (!(odd && i == payload_words - 1)) payload.push_back(words[6 + i][7:0]);
      end
      tag_header = header;
      if (protect) {tag_header[4], tag_header[5]} = fv;
      tag = frame_crypt(key, tag_header, payload, service == SERVICE_GMAC, !protect, text);
      if (!protect) begin
        for (int i = 0; i < 8; i++) received_tag[127 - 16*i -: 16] = words[count - 8 + i];
        if (received_tag != tag) status = STATUS_TAG;
      end
    end

    // rejected frames are their header only
    if (status != STATUS_OK) begin
      header[3][12:8] = status;
      if (protect && count >= 6 && assigned) {header[4], header[5]} = fv;
      foreach (header[i]) egress.push_back(header[i]);
      return;
    end

    foreach (tag_header[i]) egress.push_back(tag_header[i]);
    pack_text(egress, text, 8'h00);
    if (protect) begin
      pack_tag(egress, tag);
      next_after = {1'b0, fv} + 33'd1;
    end else begin
      next_after = fresh_commit(next, fv);
    end
  endfunction

  // Builds the ingress words, predicts the egress frame and applies the commit
  function automatic void prepare(frame f);
    bit [15:0] header [6];
    words_t    words;
    words_t    egress;
    bit        odd;
    bit        protect;
    bit        assigned;
    bit [4:0]  status;
    bit [31:0] fv;
    bit [32:0] next_after;
    block_t    tag;
    bytes_t    plain;
    int        channel;

    protect   = channel_setup[f.channel][14];
    odd       = f.payload.size() % 2 == 1 || f.odd_without_payload;
    header[0] = {f.sdt, f.vcid};
    header[1] = f.af[31:16];
    header[2] = f.af[15:0];
    header[3] = {f.service, odd, f.status_bits, 8'(f.channel)};
    header[4] = f.fv[31:16];
    header[5] = f.fv[15:0];
    words     = {};
    foreach (header[i]) words.push_back(header[i]);
    pack_text(words, f.payload, f.pad_byte);
    repeat (f.extra_words) words.push_back(random32() >> 16);

    if (!protect) begin
      header[3][12:8] = 5'd0;
      if (f.use_tag) tag = f.tag;
      else tag = frame_crypt(channel_key[f.channel], header, f.payload, f.service == SERVICE_GMAC, 1'b1, plain);
      if (f.corrupt_tag) tag ^= block_t'(1) << random_range(0, 127);
      pack_tag(words, tag);
    end
    if (f.keep_words >= 0) while (words.size() > f.keep_words) void'(words.pop_back());
    f.ingress  = words;
    f.expected = {};
    if (f.expect_none) return;

    // A frame right behind a rejected protect frame is assigned its value, or
    // one more if it was fetched before that frame's verdict. Outcome 0 is
    // the first, and the caller moves the channel on if outcome 1 is seen.
    channel = words.size() >= 4 ? int'(words[3][7:0]) : 0;
    for (int k = f.after_reject ? 1 : 0; k >= 0; k--) begin
      judge(words, channel_key[channel], channel_setup[channel], channel_next[channel] + 33'(k), egress, status,
            next_after, assigned, fv);
      f.expected.push_front(egress);
    end
    if (assigned && words.size() < 6) fail($sformatf("bench: %s cuts a protect header after W3", f.name));
    if (assigned && channel_held[channel] && !f.after_reject)
      fail($sformatf("bench: %s follows a rejected protect frame of channel %0d too closely", f.name, channel));
    if (f.after_reject && !(assigned && channel_held[channel]))
      fail($sformatf("bench: %s does not follow a rejected protect frame of its channel", f.name));
    if (channel_unsure[channel] && (assigned || (!protect && status inside {STATUS_OK, STATUS_REPLAY, STATUS_TAG})))
      fail($sformatf("bench: %s depends on the unknown freshness of channel %0d", f.name, channel));

    f.status      = status;
    f.assigned_fv = fv;
    channel_next[channel] = next_after;
    if (assigned && status != STATUS_OK) channel_held[channel] = 1'b1;
  endfunction

  // Outcome of a frame that reaches the chip only after a key load of its channel
  function automatic void add_outcome_after_key_load(frame f, block_t key);
    words_t    egress;
    bit [4:0]  status;
    bit [32:0] next_after;
    bit        assigned;
    bit [31:0] fv;
    judge(f.ingress, key, channel_setup[f.channel] | SETUP_KEY_VALID, '0, egress, status, next_after,
          assigned, fv);
    f.expected.push_back(egress);
  endfunction

  function automatic frame copy_frame(frame f, string name);
    frame c;
    c         = new(name, f.channel);
    c.service = f.service;
    c.sdt     = f.sdt;
    c.vcid    = f.vcid;
    c.af      = f.af;
    c.fv      = f.fv;
    c.payload = f.payload;
    return c;
  endfunction

  // Verify frame built from the egress of a protected frame
  function automatic frame loop_back(frame p, int channel, string name);
    frame   v;
    words_t words;
    int     length;
    words       = p.expected[0];
    length      = p.payload.size();
    v           = copy_frame(p, name);
    v.channel   = channel;
    v.fv        = p.assigned_fv;
    v.payload   = {};
    for (int i = 0; i < length; i++) v.payload.push_back(i % 2 ? words[6 + i/2][7:0] : words[6 + i/2][15:8]);
    v.use_tag = 1'b1;
    for (int i = 0; i < 8; i++) v.tag[127 - 16*i -: 16] = words[words.size() - 8 + i];
    return v;
  endfunction

  // Guards the bench against a case that does not test what it names
  function automatic void expect_status(frame f, bit [4:0] code);
    if (f.status != code)
      fail($sformatf("bench: %s is predicted with status %0d, the case needs %0d", f.name, f.status, code));
  endfunction

  function automatic string describe(frame f);
    return $sformatf("%s (channel %0d, %0d ingress words, status %0d)", f.name, f.channel, f.ingress.size(),
                     f.status);
  endfunction

endpackage
