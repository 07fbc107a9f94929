// ============================================================================
// fakeregfile_32x46.v
// Behavioural model of the 32x46 register-file macro
// ============================================================================
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg    [45:0] mem [0:31];
  string        instance_name;

  initial begin
    instance_name = tce_sim_pkg::plain_name($sformatf("%m"));
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, bit 0 inverted on the instance the bench names
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ {{45{1'b0}}, tce_sim_pkg::name_matches(instance_name, tce_sim_pkg::corrupt_macro)};
    end
  end

endmodule
