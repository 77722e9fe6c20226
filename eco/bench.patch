The change of release 1.4 to the bench: the ring status word must read layout
revision 1 (the bench's own constant, tb/aytos_tb_ring.sv LAYOUT_REVISION), after a
ring reset and after each command kind (tb/aytos_tb_faults.sv layout_revision).
Applied by make (scripts/eco_src.py) to a copy of the bench under the build folder.

diff --git a/tb/aytos_tb_faults.sv b/tb/aytos_tb_faults.sv
index 7879aaf..c3dd7e9 100644
--- a/tb/aytos_tb_faults.sv
+++ b/tb/aytos_tb_faults.sv
@@ -611,10 +611,86 @@ module aytos_tb_faults;
     if (aborted == 0 || done == 0) fail("the ring resets did not reach both sides of the key load's end");
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Layout revision
+  // ----------------------------------------------------------------------------
+
+  int revision_reads [string];
+
+  function automatic void expect_revision(string kind);
+    if (!ring.status_valid) begin
+      fail($sformatf("no ring status read after %s", kind));
+      return;
+    end
+    if (ring.status[19:16] != ring.LAYOUT_REVISION)
+      fail($sformatf("layout revision %0d after %s, expected %0d, status %h", ring.status[19:16], kind,
+                     ring.LAYOUT_REVISION, ring.status));
+    revision_reads[kind]++;
+  endfunction
+
+  // The status of the edge that took the command is read, and again once
+  // the command is done
+  task automatic revision_after(string kind, bit [3:0] op, int channel, block_t data);
+    ring.transfer(ring.command_word(op, channel, data));
+    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
+    expect_revision(kind);
+    ring.wait_done();
+    expect_revision(kind);
+    if (op != ring.OP_NOP && (ring.status[ring.REFUSED] || ring.status[23:20] != op))
+      fail($sformatf("%s not taken and done, status %h", kind, ring.status[31:0]));
+  endtask
+
+  task automatic layout_revision();
+    string  kinds[$];
+    block_t key;
+    int     reads;
+
+    kinds = {"a ring reset", "NOP", "KEY_WRITE", "SETUP_WRITE", "SETUP_READ", "an unused op code", "BIST_START"};
+
+    // the first transfer after a ring reset shifts out zeros
+    aytos_tb.pulse_ring_reset();
+    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
+    ring.transfer(ring.command_word(ring.OP_NOP, 0, '0));
+    expect_revision("a ring reset");
+
+    revision_after("NOP", ring.OP_NOP, 0, '0);
+
+    key = random_block();
+    revision_after("KEY_WRITE", ring.OP_KEY_WRITE, 70, key);
+    model_key_load(70, key);
+
+    revision_after("SETUP_WRITE", ring.OP_SETUP_WRITE, 70, {112'd0, VERIFY_GMAC});
+    model_setup_write(70, VERIFY_GMAC);
+
+    revision_after("SETUP_READ", ring.OP_SETUP_READ, 70, '0);
+    if (ring.status[15:0] != channel_setup[70])
+      fail($sformatf("setup read of channel 70 gives %h, expected %h", ring.status[15:0], channel_setup[70]));
+
+    revision_after("an unused op code", ring.OP_UNUSED, 70, random_block());
+    send_case(70, 24, 1, "after an unused op code", STATUS_OK);
+    host.drain();
+
+    // BIST clears every setup word
+    revision_after("BIST_START", ring.OP_BIST_START, 0, '0);
+    model_clear_setup();
+    ring.wait_core_ready();
+    expect_revision("BIST_START");
+    if (!ring.status[ring.BIST_DONE] || !ring.status[ring.BIST_PASS])
+      fail($sformatf("BIST in the layout revision case did not pass, status %h", ring.status[31:0]));
+
+    reads = 0;
+    foreach (kinds[i]) begin
+      if (!revision_reads.exists(kinds[i])) fail($sformatf("layout revision not read after %s", kinds[i]));
+      else reads += revision_reads[kinds[i]];
+    end
+    note($sformatf("layout revision read %0d times after a ring reset and each command kind", reads));
+  endtask
+
   task automatic commands();
     commands_in_traffic();
     setup_write_cut();
     key_load_cut();
+    layout_revision();
   endtask
 
   // ----------------------------------------------------------------------------
diff --git a/tb/aytos_tb_ring.sv b/tb/aytos_tb_ring.sv
index 455dd54..a1c2feb 100644
--- a/tb/aytos_tb_ring.sv
+++ b/tb/aytos_tb_ring.sv
@@ -25,6 +25,7 @@ module aytos_tb_ring (
   localparam bit [3:0]   OP_SETUP_WRITE = 4'd2;
   localparam bit [3:0]   OP_SETUP_READ  = 4'd3;
   localparam bit [3:0]   OP_BIST_START  = 4'd4;
+  localparam bit [3:0]   OP_UNUSED      = 4'd15;
 
   localparam int         BUSY           = 31;
   localparam int         REFUSED        = 30;
@@ -35,7 +36,8 @@ module aytos_tb_ring (
   localparam int         BIST_RUNNING   = 25;
   localparam int         KEY_ABORTED    = 24;
 
-  localparam bit [15:0]  MARKER         = 16'hA5C3;
+  localparam bit [15:0]  MARKER          = 16'hA5C3;
+  localparam bit [3:0]   LAYOUT_REVISION = 4'd1;
 
   // ----------------------------------------------------------------------------
   // Transfers
@@ -103,8 +105,11 @@ module aytos_tb_ring (
       expect_zeros = 1'b0;
     end else if (back_to_back) begin
       status = shifted;
-      if (status[143:128] != MARKER || status[127:32] != '0 || status[19:16] != '0)
+      if (status[143:128] != MARKER || status[127:32] != '0)
         fail($sformatf("ring status word %h lacks its marker or has stray bits", status));
+      if (status[19:16] != LAYOUT_REVISION)
+        fail($sformatf("ring status word %h reads layout revision %0d, expected %0d", status, status[19:16],
+                       LAYOUT_REVISION));
     end
   endtask
 
