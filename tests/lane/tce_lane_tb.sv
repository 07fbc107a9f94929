// ============================================================================
// tce_lane_tb.sv
// Every lane against its cycle model, each cycle
// ============================================================================
`timescale 1ns/1ps

module tce_lane_tb;
  import tce_pkg::*;

  localparam int WINDOWS     = 1000;
  localparam int RESET_EVERY = 125;
  localparam int MIN_WINDOWS = 800;

  // ==========================================================================
  // Clock and broadcast
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst_n          = 1'b0;
  logic        flush          = 1'b0;
  logic        bc_valid       = 1'b0;
  logic        bc_first       = 1'b0;
  logic        bc_last        = 1'b0;
  logic [23:0] bc_pixel       = '0;
  logic [3:0]  bc_pixel_index = '0;
  logic        bc_mode        = 1'b0;
  logic        bc_pass        = 1'b0;
  logic [11:0] bc_color_a     = '0;
  logic [11:0] bc_color_b     = '0;
  logic [15:0] bc_mask        = '0;

  // ==========================================================================
  // Lanes and models
  // ==========================================================================

  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][ERROR_BITS-1:0] lane_error;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;
  logic [LANES-1:0]                 lane_ok;
  logic [LANES-1:0]                 model_valid;
  logic [LANES-1:0][ERROR_BITS-1:0] model_error;
  logic [LANES-1:0][INDEX_BITS-1:0] model_index;
  logic [LANES-1:0]                 model_ok;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tce_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .bc_valid       (bc_valid),
      .bc_first       (bc_first),
      .bc_last        (bc_last),
      .bc_pixel       (bc_pixel),
      .bc_pixel_index (bc_pixel_index),
      .bc_mode        (bc_mode),
      .bc_pass        (bc_pass),
      .bc_color_a     (bc_color_a),
      .bc_color_b     (bc_color_b),
      .bc_mask        (bc_mask),
      .res_valid      (lane_valid[l]),
      .res_error      (lane_error[l]),
      .res_index      (lane_index[l]),
      .res_ok         (lane_ok[l])
    );

    tce_lane_model #(
      .LANE (l)
    ) u_model (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .bc_valid       (bc_valid),
      .bc_first       (bc_first),
      .bc_last        (bc_last),
      .bc_pixel       (bc_pixel),
      .bc_pixel_index (bc_pixel_index),
      .bc_mode        (bc_mode),
      .bc_pass        (bc_pass),
      .bc_color_a     (bc_color_a),
      .bc_color_b     (bc_color_b),
      .bc_mask        (bc_mask),
      .res_valid      (model_valid[l]),
      .res_error      (model_error[l]),
      .res_index      (model_index[l]),
      .res_ok         (model_ok[l])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every output is compared in every cycle, reset and idle cycles included,
  // because the result registers run without an enable.
  localparam string PORTS [4] = '{"res_valid", "res_error", "res_index", "res_ok"};

  int    cycle;
  int    since_reset;
  int    resets;
  int    windows     [LANES];
  int    refused     [LANES];
  int    mismatches  [LANES][4];
  string first_seen  [LANES][4];

  always @(negedge clk) begin
    cycle++;
    since_reset = rst_n ? since_reset + 1 : 0;
    for (int l = 0; l < LANES; l++) begin
      logic [INDEX_BITS-1:0] got      [4];
      logic [INDEX_BITS-1:0] expected [4];
      got      = '{INDEX_BITS'(lane_valid[l]), INDEX_BITS'(lane_error[l]),
                   lane_index[l], INDEX_BITS'(lane_ok[l])};
      expected = '{INDEX_BITS'(model_valid[l]), INDEX_BITS'(model_error[l]),
                   model_index[l], INDEX_BITS'(model_ok[l])};
      for (int p = 0; p < 4; p++)
        if (got[p] !== expected[p]) begin
          if (mismatches[l][p] == 0)
            first_seen[l][p] = $sformatf("first at cycle %0d, %0d after reset: 0x%0h, expected 0x%0h",
                                         cycle, since_reset, got[p], expected[p]);
          mismatches[l][p]++;
        end
      if (lane_valid[l] && model_valid[l]) begin
        windows[l]++;
        if (!lane_ok[l])
          refused[l]++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [11:0] random_color();
    case ($urandom_range(7))
      0:       return 12'h000;
      1:       return 12'hFFF;
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      flush          <= 1'b0;
      bc_valid       <= 1'b0;
      bc_first       <= 1'b0;
      bc_last        <= 1'b0;
      bc_pixel       <= 24'($urandom) | 24'h010101;
      bc_pixel_index <= 4'($urandom);
      bc_mask        <= 16'($urandom);
    end
  endtask

  // The cycle before reset carries a red channel, so a lane whose pixel
  // register keeps it through reset shows in the result after release.
  task automatic reset_pulse(input int cycles);
    @(negedge clk);
    flush    <= 1'b0;
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
    bc_last  <= 1'b0;
    bc_pixel <= 24'hC08040;
    @(negedge clk);
    rst_n    <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n    <= 1'b1;
    resets++;
  endtask

  // A flush drops one pixel and the window's later pixels stay on the
  // broadcast, where the lane must ignore them.
  task automatic window(input int number);
    logic        mode;
    logic [11:0] color_a;
    logic [11:0] color_b;
    int          flush_at;
    int          reset_at;
    mode     = 1'($urandom);
    color_a  = random_color();
    color_b  = ($urandom_range(7) == 0) ? color_a : random_color();
    flush_at = ($urandom_range(15) == 0) ? int'($urandom_range(15)) : -1;
    reset_at = (number % RESET_EVERY == RESET_EVERY - 1) ? int'($urandom_range(15)) : -1;
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (pixel == reset_at) begin
        reset_pulse($urandom_range(1, 3));
        idle(12);
      end
      @(negedge clk);
      flush          <= (pixel == flush_at);
      bc_valid       <= (pixel != flush_at);
      bc_first       <= (pixel == 0);
      bc_last        <= (pixel == 15);
      bc_pixel       <= 24'($urandom);
      bc_pixel_index <= 4'(pixel);
      bc_mode        <= mode;
      bc_pass        <= 1'($urandom);
      bc_color_a     <= color_a;
      bc_color_b     <= color_b;
      if (pixel == 0)
        bc_mask      <= 16'($urandom);
    end
  endtask

  initial begin
    int seed;
    int count;
    int passed;
    int failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("windows=%d", count))
      count = WINDOWS;
    void'($urandom(seed));

    // Power-on reset, then the cleared paints against idle pixels
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    idle(12);

    for (int number = 0; number < count; number++) begin
      window(number);
      idle($urandom_range(3));
    end
    idle(8);

    // ==========================================================================
    // Report
    // ==========================================================================

    passed = 0;
    failed = 0;
    for (int l = 0; l < LANES; l++) begin
      int differ;
      differ = 0;
      for (int p = 0; p < 4; p++)
        if (mismatches[l][p] != 0) begin
          $display("FAIL lane %0d %s differs in %0d cycles, %s",
                   l, PORTS[p], mismatches[l][p], first_seen[l][p]);
          differ++;
        end
      if (differ == 0 && windows[l] < MIN_WINDOWS) begin
        $display("FAIL lane %0d only %0d windows compared, at least %0d needed", l, windows[l], MIN_WINDOWS);
        differ++;
      end
      if (differ == 0) begin
        $display("PASS lane %0d %0d cycles, %0d windows (%0d refused), %0d resets",
                 l, cycle, windows[l], refused[l], resets);
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
