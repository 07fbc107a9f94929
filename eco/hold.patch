diff -ruN a/rtl/tce_csr.sv b/rtl/tce_csr.sv
--- a/rtl/tce_csr.sv
+++ b/rtl/tce_csr.sv
@@ -32,7 +32,8 @@
   output logic              ctrl_t_en,
   output logic              ctrl_h_en,
   output logic              ctrl_p_en,
-  output logic [2:0]        ctrl_count
+  output logic [2:0]        ctrl_count,
+  output logic              ctrl_hold
 );
 
   logic [13:0] word_addr;
@@ -49,6 +50,8 @@
   logic [31:0] ctrl_value;
   logic [31:0] status_value;
   logic [31:0] bist_value;
+  logic        hold_write;
+  logic        hold_q;
 
   assign word_addr = acc_addr[15:2];
 
@@ -89,6 +92,22 @@
   assign ctrl_count = count_q;
 
   // ==========================================================================
+  // HOLD
+  // ==========================================================================
+
+  assign hold_write = acc_valid && acc_we && (word_addr == ADDR_HOLD[15:2]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_q <= 1'b0;
+    end else if (hold_write) begin
+      hold_q <= acc_wdata[0];
+    end
+  end
+
+  assign ctrl_hold = hold_q;
+
+  // ==========================================================================
   // Counters
   // ==========================================================================
 
@@ -135,6 +154,7 @@
       ADDR_STATUS[15:2]: acc_rdata = status_value;
       ADDR_BLOCKS[15:2]: acc_rdata = blocks_q;
       ADDR_BIST[15:2]:   acc_rdata = bist_value;
+      ADDR_HOLD[15:2]:   acc_rdata = {31'd0, hold_q};
       default:           acc_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/tce_ingress.sv b/rtl/tce_ingress.sv
--- a/rtl/tce_ingress.sv
+++ b/rtl/tce_ingress.sv
@@ -9,6 +9,7 @@
   input  logic                      rst_n,
   input  logic                      flush,
   input  logic                      bist_active,
+  input  logic                      hold,
 
   // Tile input
   input  logic [TILE_BITS-1:0]      tile_data,
@@ -63,7 +64,7 @@
   logic       skip_accept_q;
   logic [6:0] occupancy_q;
 
-  assign tile_ready    = rst_n && !bist_active && !flush && !occupancy_q[6];
+  assign tile_ready    = rst_n && !bist_active && !flush && !occupancy_q[6] && !hold;
   assign accept        = tile_valid && tile_ready;
   assign release_entry = code_accept && accept_owns_entry && !skip_accept_q;
 
diff -ruN a/rtl/tce_pkg.sv b/rtl/tce_pkg.sv
--- a/rtl/tce_pkg.sv
+++ b/rtl/tce_pkg.sv
@@ -41,6 +41,7 @@
   localparam logic [15:0] ADDR_STATUS   = 16'h0008;
   localparam logic [15:0] ADDR_BLOCKS   = 16'h000C;
   localparam logic [15:0] ADDR_BIST     = 16'h0010;
+  localparam logic [15:0] ADDR_HOLD     = 16'h0014;
 
   localparam logic [31:0] ID_VALUE      = 32'h5443_4502;
   localparam logic [31:0] CTRL_RESET    = 32'h0000_0047;
diff -ruN a/rtl/thebe_tce.sv b/rtl/thebe_tce.sv
--- a/rtl/thebe_tce.sv
+++ b/rtl/thebe_tce.sv
@@ -85,6 +85,7 @@
   logic              ctrl_h_en;
   logic              ctrl_p_en;
   logic [2:0]        ctrl_count;
+  logic              ctrl_hold;
   logic [6:0]        occupancy;
   logic              busy;
   logic              discard_valid;
@@ -131,7 +132,8 @@
     .ctrl_t_en       (ctrl_t_en),
     .ctrl_h_en       (ctrl_h_en),
     .ctrl_p_en       (ctrl_p_en),
-    .ctrl_count      (ctrl_count)
+    .ctrl_count      (ctrl_count),
+    .ctrl_hold       (ctrl_hold)
   );
 
   // ==========================================================================
@@ -194,6 +196,7 @@
     .rst_n             (rst_n),
     .flush             (flush),
     .bist_active       (bist_active),
+    .hold              (ctrl_hold),
     .tile_data         (tile_data),
     .tile_tag          (tile_tag),
     .tile_valid        (tile_valid),
