// ============================================================================
// tce_tile_buffer.sv
// Input buffer: six 64x64 macros, one tile per address
// ============================================================================
module tce_tile_buffer
  import tce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Functional port
  input  logic                      rd_en,
  input  logic [TILE_ADDR_BITS-1:0] rd_addr,
  input  logic                      wr_en,
  input  logic [TILE_ADDR_BITS-1:0] wr_addr,
  input  logic [TILE_BITS-1:0]      wr_data,
  output logic [TILE_BITS-1:0]      rd_data,

  // BIST port
  input  logic                      bist_active,
  input  logic                      bist_rd_en,
  input  logic                      bist_wr_en,
  input  logic [5:0]                bist_addr,
  input  logic                      bist_wr_value,
  input  logic                      bist_cmp_en,
  input  logic                      bist_cmp_value,
  input  logic                      bist_clear,
  output logic [TILE_BITS/64-1:0]   bist_fail
);

  // Bank b holds tile bits 64b+63 to 64b
  for (genvar b = 0; b < TILE_BITS / 64; b++) begin : g_bank
    tce_sram_64x64 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rd_en          (rd_en),
      .rd_addr        (rd_addr),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data[64*b +: 64]),
      .rd_data        (rd_data[64*b +: 64]),
      .bist_active    (bist_active),
      .bist_rd_en     (bist_rd_en),
      .bist_wr_en     (bist_wr_en),
      .bist_addr      (bist_addr),
      .bist_wr_value  (bist_wr_value),
      .bist_cmp_en    (bist_cmp_en),
      .bist_cmp_value (bist_cmp_value),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[b])
    );
  end

endmodule
