// ============================================================================
// tce_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================
module tce_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // Asynchronous clear stages
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Ordinary stages, so that the assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  // Test-mode bypass
  assign rst_n = test_mode ? rst_pin_n : stage4_q;

endmodule
