// ==============================================================================
// aytos_tb_ring.sv : register ring transfers and commands
// ==============================================================================

module aytos_tb_ring (
  input  wire  ring_clk,
  input  wire  ring_sdo,
  output logic ring_sdi,
  output logic ring_upd
);

  timeunit 1ns;
  timeprecision 1ps;

  import aytos_tb_reference::*;
  import aytos_tb_common::*;
  import aytos_tb_model::*;

  // ----------------------------------------------------------------------------
  // Commands and status bits
  // ----------------------------------------------------------------------------

  localparam bit [3:0]   OP_NOP         = 4'd0;
  localparam bit [3:0]   OP_KEY_WRITE   = 4'd1;
  localparam bit [3:0]   OP_SETUP_WRITE = 4'd2;
  localparam bit [3:0]   OP_SETUP_READ  = 4'd3;
  localparam bit [3:0]   OP_BIST_START  = 4'd4;
  localparam bit [3:0]   OP_UNUSED      = 4'd15;

  localparam int         BUSY           = 31;
  localparam int         REFUSED        = 30;
  localparam int         CORE_READY     = 29;
  localparam int         BIST_DONE      = 28;
  localparam int         BIST_PASS      = 27;
  localparam int         BIST_FAIL      = 26;
  localparam int         BIST_RUNNING   = 25;
  localparam int         KEY_ABORTED    = 24;

  localparam bit [15:0]  MARKER          = 16'hA5C3;
  localparam bit [3:0]   LAYOUT_REVISION = 4'd1;

  // ----------------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------------

  bit         [143:0] status       = '0;
  bit                 status_valid = 1'b0;
  bit                 expect_zeros = 1'b1;
  realtime            update_time  = -1;
  int                 transfers    = 0;
  int                 retries      = 0;
  bit                 in_transfer  = 1'b0;
  bit                 abandon      = 1'b0;

  initial begin
    ring_sdi = 1'b0;
    ring_upd = 1'b0;
  end

  function automatic bit [143:0] command_word(bit [3:0] op, int channel, block_t data);
    return {op, 8'(channel), 4'h0, data};
  endfunction

  // A transfer that starts right after an update edge reads the status word
  // loaded there. Idle edges in between shift it out unread.
  task automatic shift(input bit [143:0] command, input bit start_now);
    bit [143:0] shifted;
    bit         back_to_back;

    back_to_back = update_time >= 0 && $realtime - update_time < 6.0;
    if (!back_to_back && !start_now) begin
      @(posedge ring_clk);
      #5;
    end
    in_transfer = 1'b1;
    abandon     = 1'b0;
    for (int k = 143; k >= 0; k--) begin
      ring_sdi = command[k];
      ring_upd = 1'b0;
      @(negedge ring_clk);
      shifted[k] = ring_sdo;
      @(posedge ring_clk);
      #5;
      if (abandon) break;
    end
    in_transfer = 1'b0;
    if (abandon) begin
      ring_sdi     = 1'b0;
      abandon      = 1'b0;
      status_valid = 1'b0;
      return;
    end
    ring_sdi = 1'b0;
    ring_upd = 1'b1;
    @(posedge ring_clk);
    #5;
    ring_upd    = 1'b0;
    update_time = $realtime;
    transfers++;

    status_valid = back_to_back;
    if (expect_zeros) begin
      if (shifted != '0) fail($sformatf("first ring transfer after a ring reset shifted out %h", shifted));
      status_valid = 1'b0;
      expect_zeros = 1'b0;
    end else if (back_to_back) begin
      status = shifted;
      if (status[143:128] != MARKER || status[127:32] != '0)
        fail($sformatf("ring status word %h lacks its marker or has stray bits", status));
      if (status[19:16] != LAYOUT_REVISION)
        fail($sformatf("ring status word %h reads layout revision %0d, expected %0d", status, status[19:16],
                       LAYOUT_REVISION));
    end
  endtask

  // One process drives the ring, so that the shifting code exists once.
  // Callers queue transfers and wait for them.
  class ring_request;
    bit [143:0] command;
    bit         start_now;
  endclass

  ring_request requests[$];
  int          requested = 0;
  int          served    = 0;
  event        asked;
  event        answered;

  initial forever begin
    ring_request request;
    while (requested == served) @(asked);
    request = requests.pop_front();
    shift(request.command, request.start_now);
    served++;
    -> answered;
  end

  task automatic transfer(input bit [143:0] command, input bit start_now = 1'b0);
    ring_request request;
    int          ticket;
    request           = new;
    request.command   = command;
    request.start_now = start_now;
    requests.push_back(request);
    requested++;
    ticket = requested;
    -> asked;
    while (served < ticket) @(answered);
  endtask

  // The host drops a transfer that a ring reset cuts
  function automatic void note_ring_reset();
    abandon      = in_transfer;
    expect_zeros = 1'b1;
    update_time  = -1;
    status_valid = 1'b0;
  endfunction

  // NOP transfers until the status of a finished command has been read
  task automatic wait_done();
    int count;
    count = 0;
    do begin
      transfer(command_word(OP_NOP, 0, '0));
      count++;
      if (count > 400) begin
        fail("ring command still busy after 400 transfers");
        return;
      end
    end while (!status_valid || status[BUSY]);
  endtask

  task automatic command(bit [3:0] op, int channel, block_t data, bit may_refuse = 1'b0);
    transfer(command_word(op, channel, data));
    wait_done();
    if (!may_refuse && status[REFUSED])
      fail($sformatf("ring command %0d for channel %0d refused, status %h", op, channel, status[31:0]));
    if (!may_refuse && status[23:20] != op)
      fail($sformatf("ring command %0d for channel %0d: last op done is %0d", op, channel, status[23:20]));
  endtask

  // ----------------------------------------------------------------------------
  // Channel commands, applied to the model as they are issued
  // ----------------------------------------------------------------------------

  task automatic key_write(int channel, block_t key);
    command(OP_KEY_WRITE, channel, key);
    if (!status[REFUSED]) model_key_load(channel, key);
  endtask

  task automatic setup_write(int channel, bit [15:0] word);
    command(OP_SETUP_WRITE, channel, {112'd0, word});
    if (!status[REFUSED]) model_setup_write(channel, word);
  endtask

  task automatic setup_read(int channel, output bit [15:0] word);
    command(OP_SETUP_READ, channel, '0);
    word = status[15:0];
  endtask

  task automatic configure(int channel, bit [15:0] setup, block_t key);
    setup_write(channel, setup);
    key_write(channel, key);
  endtask

  task automatic check_setup(int channel);
    bit [15:0] word;
    setup_read(channel, word);
    if (word != channel_setup[channel])
      fail($sformatf("setup read of channel %0d gives %h, expected %h", channel, word, channel_setup[channel]));
  endtask

  // Commands back to back: each transfer reads the status of the edge that
  // took the previous command, and a refused command is repeated at the end.
  task automatic configure_many(int channels[$], bit [15:0] setups[$], block_t keys[$]);
    bit [143:0] pending[$];
    bit [143:0] issued[$];
    bit [143:0] word;

    foreach (channels[i]) begin
      pending.push_back(command_word(OP_SETUP_WRITE, channels[i], {112'd0, setups[i]}));
      pending.push_back(command_word(OP_KEY_WRITE, channels[i], keys[i]));
      model_setup_write(channels[i], setups[i]);
      model_key_load(channels[i], keys[i]);
    end

    issued = {};
    while (pending.size() != 0) begin
      word = pending.pop_front();
      transfer(word);
      if (issued.size() != 0 && status_valid && status[REFUSED]) begin
        pending.push_back(issued[$]);
        retries++;
      end
      issued.push_back(word);
    end
    wait_done();
    if (status[REFUSED]) begin
      retries++;
      transfer(issued[$]);
      wait_done();
    end
    if (status[REFUSED]) fail("ring commands refused while loading channels");
  endtask

  task automatic wait_core_ready();
    int count;
    count = 0;
    do begin
      transfer(command_word(OP_NOP, 0, '0));
      count++;
      if (count > 60) begin
        fail("core_ready did not rise over the ring");
        return;
      end
    end while (!status_valid || !status[CORE_READY]);
  endtask

endmodule
