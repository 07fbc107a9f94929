// ============================================================================
// tce_cand_banks.sv
// Candidate banks and block settings, 32 blocks deep
// ============================================================================
module tce_cand_banks
  import tce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        flush,
  input  logic                                        scan_en,

  // Settings, sampled when the cluster generator starts a block
  input  logic                                        start,
  input  logic [CAND_ADDR_BITS-1:0]                   start_addr,
  input  logic                                        ctrl_t_en,
  input  logic                                        ctrl_h_en,
  input  logic                                        ctrl_p_en,
  input  logic [2:0]                                  ctrl_count,

  // Candidate write
  input  logic                                        cand_valid,
  input  logic [CAND_SLOTS-1:0][CAND_BITS-1:0]        cand_t,
  input  logic [CAND_SLOTS-1:0][CAND_BITS-1:0]        cand_h,
  output logic [TILE_ADDR_BITS-1:0]                   written_id,

  // Settings read, registered
  input  logic [CAND_ADDR_BITS-1:0]                   settings_addr,
  output logic                                        settings_t_en,
  output logic                                        settings_h_en,
  output logic                                        settings_p_en,
  output logic [1:0]                                  settings_count,

  // Bank reads, bank k is T slot k and bank 4+k is H slot k
  input  logic [2*CAND_SLOTS-1:0]                     rd_en,
  input  logic [2*CAND_SLOTS-1:0][CAND_ADDR_BITS-1:0] rd_addr,
  output logic [2*CAND_SLOTS-1:0][CAND_BITS-1:0]      rd_data,

  // BIST port
  input  logic                                        bist_active,
  input  logic                                        bist_rd_en,
  input  logic                                        bist_wr_en,
  input  logic [5:0]                                  bist_addr,
  input  logic                                        bist_wr_value,
  input  logic                                        bist_cmp_en,
  input  logic                                        bist_cmp_value,
  input  logic                                        bist_clear,
  output logic [2*CAND_SLOTS-1:0]                     bist_fail
);

  // ==========================================================================
  // Write pointer
  // ==========================================================================
  // Blocks are written in buffer order, so the count of written blocks is the
  // buffer address of the next block and its low bits the bank address.
  logic [TILE_ADDR_BITS-1:0] written_id_q;
  logic                      write;

  assign write = cand_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      written_id_q <= '0;
    end else if (write) begin
      written_id_q <= written_id_q + 1'b1;
    end
  end

  assign written_id = written_id_q;

  // ==========================================================================
  // Settings FIFO
  // ==========================================================================
  // Each entry holds {T_EN, H_EN, P_EN, COUNT - 1}.
  logic [4:0] settings_q [CAND_DEPTH];
  logic [4:0] settings_read_q;
  logic [1:0] count_less;

  assign count_less = 2'(ctrl_count - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CAND_DEPTH; i++) begin
        settings_q[i] <= '0;
      end
      settings_read_q <= '0;
    end else begin
      if (start) begin
        settings_q[start_addr] <= {ctrl_t_en, ctrl_h_en, ctrl_p_en, count_less};
      end
      settings_read_q <= settings_q[settings_addr];
    end
  end

  assign settings_t_en  = settings_read_q[4];
  assign settings_h_en  = settings_read_q[3];
  assign settings_p_en  = settings_read_q[2];
  assign settings_count = settings_read_q[1:0];

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [2*CAND_SLOTS-1:0][CAND_BITS-1:0] wr_data;

  assign wr_data = {cand_h, cand_t};

  for (genvar k = 0; k < 2 * CAND_SLOTS; k++) begin : g_bank
    tce_sram_32x46 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rd_en          (rd_en[k]),
      .rd_addr        (rd_addr[k]),
      .wr_en          (write),
      .wr_addr        (written_id_q[CAND_ADDR_BITS-1:0]),
      .wr_data        (wr_data[k]),
      .rd_data        (rd_data[k]),
      .bist_active    (bist_active),
      .bist_rd_en     (bist_rd_en),
      .bist_wr_en     (bist_wr_en),
      .bist_addr      (bist_addr),
      .bist_wr_value  (bist_wr_value),
      .bist_cmp_en    (bist_cmp_en),
      .bist_cmp_value (bist_cmp_value),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[k])
    );
  end

endmodule
