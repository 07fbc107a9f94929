// ============================================================================
// tce_sram_32x46.sv
// 32x46 macro wrapper: BIST mux, read register, compare
// ============================================================================
module tce_sram_32x46 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Functional port
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  output logic [45:0] rd_data,

  // BIST port
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wr_value,
  input  logic        bist_cmp_en,
  input  logic        bist_cmp_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_own;
  logic        read_enable;
  logic        write_enable;
  logic [4:0]  read_addr;
  logic [4:0]  write_addr;
  logic [45:0] write_data;
  logic        read_clk;
  logic        write_clk;
  logic [45:0] macro_rdata;
  logic        rd_pending_q;
  logic        rd_loaded_q;
  logic [45:0] rd_data_q;
  logic        mismatch;
  logic        fail_q;

  // BIST operations above address 31 belong to the 64-deep macros
  assign bist_own = ~bist_addr[5];

  // Macro input select, enables low during reset
  assign read_enable  = rst_n & (bist_active ? (bist_rd_en & bist_own) : rd_en);
  assign write_enable = rst_n & (bist_active ? (bist_wr_en & bist_own) : wr_en);
  assign read_addr    = bist_active ? bist_addr[4:0] : rd_addr;
  assign write_addr   = bist_active ? bist_addr[4:0] : wr_addr;
  assign write_data   = bist_active ? {46{bist_wr_value}} : wr_data;

  // Macro clocks
  tce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_32x46 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending_q <= 1'b0;
      rd_loaded_q  <= 1'b0;
      rd_data_q    <= '0;
    end else begin
      rd_pending_q <= read_enable;
      rd_loaded_q  <= rd_pending_q;
      if (rd_pending_q) begin
        rd_data_q <= macro_rdata;
      end
    end
  end

  assign rd_data = rd_data_q;

  // BIST compare
  // The strobe of a read this wrapper ignored would find older data in the
  // read register, so a compare also needs a read two cycles before.
  assign mismatch = |(rd_data_q ^ {46{bist_cmp_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_cmp_en && rd_loaded_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
