// ============================================================================
// fakeregfile_64x64.v
// Behavioural model of the 64x64 register-file macro
// ============================================================================
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg    [63:0] mem [0:63];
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
      rdata_out <= mem[raddr_in] ^ {{63{1'b0}}, tce_sim_pkg::name_matches(instance_name, tce_sim_pkg::corrupt_macro)};
    end
  end

endmodule
