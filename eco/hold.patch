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
diff -ruN a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -22,12 +22,14 @@
   localparam real         REG_SAMPLE    = 3.0;
   localparam real         RESET_LENGTH  = 32.0;
   localparam real         NEVER         = 1.0e30;
+  localparam longint      LAST_EDGE     = 64'h7FFF_FFFF_FFFF_FFFF;
 
   localparam logic [15:0] REG_ID        = 16'h0000;
   localparam logic [15:0] REG_CTRL      = 16'h0004;
   localparam logic [15:0] REG_STATUS    = 16'h0008;
   localparam logic [15:0] REG_BLOCKS    = 16'h000C;
   localparam logic [15:0] REG_BIST      = 16'h0010;
+  localparam logic [15:0] REG_HOLD      = 16'h0014;
   localparam logic [31:0] ID_VALUE      = 32'h5443_4502;
   localparam logic [31:0] CTRL_RESET    = 32'h0000_0047;
   localparam logic [21:0] ERROR_NONE    = 22'h3F_FFFF;
@@ -106,6 +108,7 @@
     int          tile;
     logic [23:0] tag;
     int          low_version;
+    int          exact_version;
     bit          owns;
     bit          flushed;
     longint      cycle;
@@ -202,6 +205,14 @@
   bit           background_stop;
   bit           background_running;
 
+  // HOLD, as the core edges that it gates
+  bit           hold_value;
+  longint       hold_first;
+  longint       hold_last;
+  real          hold_ack_time;
+  real          hold_clear_time;
+  bit           setting_exact;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -521,6 +532,10 @@
     // Against the vectors, under any setting the block may have used
     low = entry.low_version > min_version ? entry.low_version : min_version;
     high = version_value.size() - 1;
+    if (entry.exact_version >= 0) begin
+      low = entry.exact_version;
+      high = entry.exact_version;
+    end
     match = -1;
     for (int v = low; v <= high; v++) begin
       if (match < 0 && expects[SETTING_COUNT * entry.tile + settings_of(version_value[v])] == seen) match = v;
@@ -558,6 +573,9 @@
     bist_window = 0;
     prev_valid = 0;
     core_cleared = 1;
+    hold_value = 0;
+    hold_last = cyc;
+    hold_ack_time = NEVER;
 
     // A CTRL write still unanswered may be performed after the reset
     void'(version_push(CTRL_RESET, $realtime));
@@ -607,6 +625,7 @@
     bit          quiet;
     bit          window;
     bit          code_transfer;
+    bit          held;
     int          in_use;
     logic [111:0] code;
     entry_t      entry;
@@ -669,7 +688,15 @@
       in_use = occupancy - ((code_transfer && board[0].owns) ? 1 : 0);
       if (in_use >= DEPTH) fail($sformatf("tile accepted with %0d buffer entries in use", in_use));
     end
-    if (!ready && !window && !bist_window && occupancy < DEPTH && cyc > ready_grace) begin
+
+    // HOLD gates the edges after the one that performs its write
+    held = cyc + 1 >= hold_first && cyc + 1 <= hold_last;
+    if (held && ready) fail($sformatf("tile_ready high at core edge %0d, HOLD written at edge %0d", cyc + 1, hold_first - 1));
+    if (tile_valid && ready && $realtime + 0.25 * period > hold_ack_time
+        && $realtime + 0.25 * period < hold_clear_time) begin
+      fail("tile accepted after reg_ack of the HOLD write");
+    end
+    if (!ready && !held && !window && !bist_window && occupancy < DEPTH && cyc > ready_grace) begin
       fail($sformatf("tile_ready low with %0d of %0d entries in use", occupancy, DEPTH));
     end
 
@@ -692,6 +719,7 @@
     // Tile transfer at the coming edge
     if (tile_valid && ready) begin
       board.push_back('{tile: offer_tile, tag: offer_tag, low_version: version_at($realtime + 0.25 * period),
+                        exact_version: setting_exact ? version_value.size() - 1 : -1,
                         owns: 1'b1, flushed: 1'b0, cycle: cyc + 1});
       occupancy++;
       accepted++;
@@ -1679,7 +1707,7 @@
     end
 
     // Unmapped addresses
-    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0104, 16'h1004, 16'h4000, 16'h8004, 16'hFFFC};
+    unmapped = '{16'h0024, 16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0104, 16'h1004, 16'h4000, 16'h8004, 16'hFFFC};
     foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, "unmapped address");
     foreach (unmapped[i]) reg_write(unmapped[i], $urandom);
     expect_read(REG_CTRL, CTRL_RESET, "CTRL after unmapped writes");
@@ -1752,6 +1780,219 @@
   endtask
 
   // ==========================================================================
+  // Test: HOLD
+  // ==========================================================================
+  // The core performs a write at the third core edge after the first reg_clk
+  // edge that sees reg_req: two edges through the request synchronizer, then
+  // the access. The bench gates every core edge after that one.
+  task automatic hold_write(input logic [15:0] address, input logic [31:0] value, output longint write_edge);
+    longint performed;
+    repeat (2) @(posedge reg_clk);
+    performed = 0;
+    fork
+      reg_write(address, value);
+      begin
+        @(posedge reg_req);
+        if (!value[0] && hold_value) hold_clear_time = $realtime;
+        @(posedge reg_clk);
+        performed = cyc + 3;
+        if (value[0] && !hold_value) begin
+          hold_first = performed + 1;
+          hold_last = LAST_EDGE;
+        end
+        if (!value[0] && hold_value) hold_last = performed;
+        hold_value = value[0];
+        @(posedge reg_ack);
+        if (value[0]) begin
+          hold_ack_time = $realtime;
+          hold_clear_time = NEVER;
+        end
+      end
+    join
+    write_edge = performed;
+    if ((real'(performed) - 0.5) * period > xfer_ack_time) begin
+      fail($sformatf("HOLD write at core edge %0d, after its reg_ack", write_edge));
+    end
+  endtask
+
+  // Set with tile_valid high and room in the buffer, so the performing edge takes a tile
+  task automatic hold_set_in_traffic();
+    longint write_edge;
+    if (!tile_valid || occupancy >= DEPTH - 24) fail("no tile offered with room before HOLD is set");
+    hold_write(REG_HOLD, 32'h1, write_edge);
+    if (accept_cycles.size() == 0 || accept_cycles[accept_cycles.size() - 1] != write_edge) begin
+      fail($sformatf("last tile before HOLD accepted at core edge %0d, the write was performed at edge %0d",
+                     accept_cycles.size() > 0 ? accept_cycles[accept_cycles.size() - 1] : 0, write_edge));
+    end
+    wait_cycles(20);
+    if (!tile_valid) fail("no tile offered while HOLD is set");
+  endtask
+
+  // Clear with a tile offered, which must enter at the next edge
+  task automatic hold_clear_in_traffic(input int more);
+    longint write_edge;
+    int     taken;
+    if (!tile_valid) fail("no tile offered before HOLD is cleared");
+    tiles_left = more;
+    taken = accept_cycles.size();
+    hold_write(REG_HOLD, 32'h0, write_edge);
+    wait_cycles(4);
+    if (accept_cycles.size() <= taken) begin
+      fail("no tile accepted after HOLD was cleared");
+    end else if (accept_cycles[taken] != write_edge + 1) begin
+      fail($sformatf("first tile after HOLD accepted at core edge %0d, the write was performed at edge %0d",
+                     accept_cycles[taken], write_edge));
+    end
+  endtask
+
+  // Polls STATUS until BUSY falls, as the drain sequence does
+  task automatic hold_drain(input int limit);
+    logic [31:0] data;
+    int          outstanding;
+    longint      start;
+    start = cyc;
+    forever begin
+      outstanding = board.size();
+      reg_read(REG_STATUS, data);
+      if (!data[8]) break;
+      if (outstanding == 0) fail($sformatf("STATUS %08h with BUSY after the last code was taken", data));
+      if (cyc > start + limit) begin
+        fail($sformatf("BUSY still set %0d cycles into the drain, %0d codes outstanding", limit, board.size()));
+        return;
+      end
+    end
+    if (board.size() != 0) fail($sformatf("STATUS %08h without BUSY, %0d codes outstanding", data, board.size()));
+    if (data[6:0] != 0) fail($sformatf("STATUS %08h without BUSY shows buffered tiles", data));
+  endtask
+
+  task automatic test_hold();
+    longint write_edge;
+    longint count;
+
+    // Reset value, unused bits, address bits 1:0
+    expect_read(REG_HOLD, 32'h0, "HOLD reset value");
+    hold_write(REG_HOLD, 32'hFFFF_FFFF, write_edge);
+    expect_read(REG_HOLD, 32'h1, "HOLD after writing all ones");
+    for (int low = 1; low < 4; low++) expect_read(REG_HOLD | 16'(low), 32'h1, "HOLD at an unaligned address");
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL beside HOLD");
+    expect_read(16'h0018, 32'h0, "unmapped address beside HOLD");
+    wait_cycles(20);
+    hold_write(REG_HOLD | 16'h2, 32'hFFFF_FFFE, write_edge);
+    expect_read(REG_HOLD, 32'h0, "HOLD after writing bit 0 clear");
+    hold_write(REG_HOLD | 16'h3, 32'h0000_0001, write_edge);
+    expect_read(REG_HOLD | 16'h1, 32'h1, "HOLD written at an unaligned address");
+    hold_write(REG_HOLD | 16'h1, 32'h8000_0000, write_edge);
+    expect_read(REG_HOLD, 32'h0, "HOLD after writing bit 31 alone");
+    reg_write(REG_CTRL, 32'h41);
+    expect_read(REG_HOLD, 32'h0, "HOLD after a CTRL write");
+
+    // Drain behind a stalled output, T to H
+    setting_exact = 1;
+    set_sink(0, 0, 1);
+    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+    wait_cycles(8 + rnd(8));
+    hold_set_in_traffic();
+    wait_cycles(100);
+    quiet_check();
+    set_sink(60, 8, 200);
+    hold_drain(DEPTH * BLOCK_CYCLES + 4000);
+    reg_write(REG_CTRL, 32'h42);
+    hold_clear_in_traffic(6);
+    drain(8 * BLOCK_CYCLES + 3000);
+    quiet_check();
+
+    // Drain with a free output, H to planar
+    set_sink(100, 0, 1);
+    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+    wait_cycles(8 + rnd(8));
+    hold_set_in_traffic();
+    hold_drain(DEPTH * BLOCK_CYCLES + 4000);
+    reg_write(REG_CTRL, 32'h14);
+    hold_clear_in_traffic(6);
+    drain(8 * BLOCK_CYCLES + 3000);
+    quiet_check();
+
+    // Full buffer behind a stalled output, planar to T
+    set_sink(0, 0, 1);
+    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+    wait_cycles(DEPTH + 40);
+    if (occupancy != DEPTH) fail($sformatf("%0d tiles buffered before HOLD, expected %0d", occupancy, DEPTH));
+    hold_write(REG_HOLD, 32'h1, write_edge);
+    quiet_check();
+    set_sink(100, 0, 1);
+    hold_drain(DEPTH * BLOCK_CYCLES + 4000);
+    reg_write(REG_CTRL, 32'h11);
+    hold_clear_in_traffic(6);
+    drain(8 * BLOCK_CYCLES + 3000);
+    quiet_check();
+
+    // BIST start with tiles in flight during HOLD
+    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+    wait_cycles(8 + rnd(8));
+    hold_set_in_traffic();
+    bist_run(0, 0, 0);
+    if (discarded == 0) fail("no tile was discarded by the BIST start during HOLD");
+    wait_cycles(100);
+    quiet_check();
+    check_bist_register('0);
+    hold_clear_in_traffic(6);
+    drain(8 * BLOCK_CYCLES + 3000);
+
+    // HOLD written during BIST runs
+    fork
+      bist_run(0, 0, 0);
+      begin
+        wait_cycles(100);
+        hold_write(REG_HOLD, 32'h1, write_edge);
+        start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+      end
+    join
+    wait_cycles(100);
+    expect_read(REG_HOLD, 32'h1, "HOLD after a BIST run");
+    count = accepted;
+    fork
+      bist_run(0, 0, 0);
+      begin
+        wait_cycles(100);
+        hold_write(REG_HOLD, 32'h0, write_edge);
+        tiles_left = 6;
+      end
+    join
+    drain(8 * BLOCK_CYCLES + 3000);
+    if (accepted != count + 7) fail($sformatf("%0d tiles accepted after HOLD cleared during a BIST run, expected 7",
+                                              accepted - count));
+    quiet_check();
+
+    // Register reset leaves HOLD, core reset clears it
+    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
+    wait_cycles(8 + rnd(8));
+    hold_set_in_traffic();
+    wait_fraction();
+    reg_reset_pulse(RESET_LENGTH);
+    wait_cycles(50);
+    expect_read(REG_HOLD, 32'h1, "HOLD after register reset");
+    tiles_left = 6;
+    wait_fraction();
+    core_reset_pulse(RESET_LENGTH);
+    expect_read(REG_HOLD, 32'h0, "HOLD after core reset");
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL after core reset");
+    drain(8 * BLOCK_CYCLES + 3000);
+    quiet_check();
+
+    // Release 1.0 software writing CTRL with all ones
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    expect_read(REG_HOLD, 32'h0, "HOLD after CTRL written with all ones");
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL written with all ones");
+    count = accepted;
+    start_tiles(1, 100, 12, 1, 0, TILE_COUNT);
+    wait_cycles(40);
+    if (accepted != count + 12) fail($sformatf("%0d of 12 tiles accepted after CTRL was written with all ones",
+                                               accepted - count));
+    drain(12 * BLOCK_CYCLES + 3000);
+    quiet_check();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin : main
@@ -1838,6 +2079,12 @@
     xfer_req_raised = 0;
     background_stop = 0;
     background_running = 0;
+    hold_value = 0;
+    hold_first = LAST_EDGE;
+    hold_last = 0;
+    hold_ack_time = NEVER;
+    hold_clear_time = NEVER;
+    setting_exact = 0;
     tce_sim_pkg::corrupt_macro = "";
 
     // Vectors
@@ -1885,6 +2132,7 @@
       "backpressure": test_backpressure();
       "ctrl":         test_ctrl();
       "short":        test_short();
+      "hold":         test_hold();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
