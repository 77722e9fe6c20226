The change of release 1.4 to the RTL: status bits 19:16 (layout revision) read 1.
Applied by make (scripts/eco_src.py) to a copy of the RTL under the build folder.

--- a/rtl/aytos_ring.sv
+++ b/rtl/aytos_ring.sv
@@ -28,6 +28,9 @@
 );
 
     localparam logic [15:0] STATUS_MARKER = 16'hA5C3;
+    // Layout revision, status bits 19:16: 0 on release 1.2 parts, 1 on parts
+    // of the metal-only change (release 1.4)
+    localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
     localparam logic [3:0]  OP_NOP        = 4'd0;
     localparam logic [3:0]  OP_SETUP_READ = 4'd3;
 
@@ -220,7 +223,7 @@
                           bist_running_r,
                           key_load_aborted_r,
                           last_op_d,
-                          4'h0,
+                          LAYOUT_REVISION,
                           read_data_d};
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
