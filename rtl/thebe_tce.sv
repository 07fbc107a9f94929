// ============================================================================
// thebe_tce.sv
// ETC2 T, H and planar tile encoder, top level
// ============================================================================
module thebe_tce
  import tce_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // Tile input
  input  logic [TILE_BITS-1:0]  tile_data,
  input  logic [TAG_BITS-1:0]   tile_tag,
  input  logic                  tile_valid,
  output logic                  tile_ready,

  // Code output
  output logic [CODE_BITS-1:0]  code_data,
  output logic [ERROR_BITS-1:0] code_error,
  output logic [TAG_BITS-1:0]   code_tag,
  output logic [1:0]            code_mode,
  output logic                  code_valid,
  input  logic                  code_ready,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // BIST
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic                  bist_fail,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]           scan_out
);

  localparam int BANKS       = 2 * CAND_SLOTS;
  localparam int TILE_MACROS = TILE_BITS / 64;

  // Scan chains are stitched into the netlist after floorplanning
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n;
  logic reg_rst_n_sync;

  tce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  tce_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n_sync)
  );

  // ==========================================================================
  // Register port and control registers
  // ==========================================================================
  logic              acc_valid;
  logic              acc_we;
  logic [15:0]       acc_addr;
  logic [31:0]       acc_wdata;
  logic [31:0]       acc_rdata;
  logic              ctrl_t_en;
  logic              ctrl_h_en;
  logic              ctrl_p_en;
  logic [2:0]        ctrl_count;
  logic [6:0]        occupancy;
  logic              busy;
  logic              discard_valid;
  logic [6:0]        discard_count;
  logic              code_accept;
  logic              bist_active;
  logic [MACROS-1:0] bist_macro_fail;

  tce_reg_if u_reg_if (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (core_clk),
    .rst_n          (rst_n),
    .acc_rdata      (acc_rdata),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata)
  );

  tce_csr u_csr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .acc_valid       (acc_valid),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .occupancy       (occupancy),
    .busy            (busy),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_macro_fail (bist_macro_fail),
    .discard_valid   (discard_valid),
    .discard_count   (discard_count),
    .code_accept     (code_accept),
    .ctrl_t_en       (ctrl_t_en),
    .ctrl_h_en       (ctrl_h_en),
    .ctrl_p_en       (ctrl_p_en),
    .ctrl_count      (ctrl_count)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================
  logic                   flush;
  logic                   bist_rd_en;
  logic                   bist_wr_en;
  logic [5:0]             bist_addr;
  logic                   bist_wr_value;
  logic                   bist_cmp_en;
  logic                   bist_cmp_value;
  logic                   bist_clear;
  logic [TILE_MACROS-1:0] tile_fail;
  logic [BANKS-1:0]       cand_fail;

  tce_bist u_bist (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .bist_start_pin (bist_start),
    .fails          ({cand_fail, tile_fail}),
    .active         (bist_active),
    .discard        (flush),
    .bist_rd_en     (bist_rd_en),
    .bist_wr_en     (bist_wr_en),
    .bist_addr      (bist_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_cmp_en    (bist_cmp_en),
    .bist_cmp_value (bist_cmp_value),
    .bist_clear     (bist_clear),
    .done           (bist_done),
    .fail           (bist_fail),
    .macro_fail     (bist_macro_fail)
  );

  // ==========================================================================
  // Ingress and input buffer
  // ==========================================================================
  logic                      buf_wr_en;
  logic [TILE_ADDR_BITS-1:0] buf_wr_addr;
  logic [TILE_BITS-1:0]      buf_wr_data;
  logic                      buf_rd_en;
  logic [TILE_ADDR_BITS-1:0] buf_rd_addr;
  logic [TILE_BITS-1:0]      buf_rd_data;
  logic [TILE_ADDR_BITS-1:0] tag_addr;
  logic [TAG_BITS-1:0]       tag_data;
  logic                      cluster_busy;
  logic                      cluster_start;
  logic [CAND_ADDR_BITS-1:0] cluster_addr;
  logic                      cluster_load;
  logic [TILE_ADDR_BITS-1:0] cand_release_id;
  logic [TILE_ADDR_BITS-1:0] search_id;
  logic                      tile_take;
  logic                      next_tile_valid;
  logic                      accept_owns_entry;
  logic                      code_pending;

  tce_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .bist_active       (bist_active),
    .tile_data         (tile_data),
    .tile_tag          (tile_tag),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .tag_addr          (tag_addr),
    .tag_data          (tag_data),
    .cluster_busy      (cluster_busy),
    .cand_release_id   (cand_release_id),
    .cluster_start     (cluster_start),
    .cluster_addr      (cluster_addr),
    .cluster_load      (cluster_load),
    .search_id         (search_id),
    .tile_take         (tile_take),
    .next_tile_valid   (next_tile_valid),
    .code_accept       (code_accept),
    .accept_owns_entry (accept_owns_entry),
    .code_pending      (code_pending),
    .occupancy         (occupancy),
    .busy              (busy),
    .discard_valid     (discard_valid),
    .discard_count     (discard_count)
  );

  tce_tile_buffer u_tile_buffer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rd_en          (buf_rd_en),
    .rd_addr        (buf_rd_addr),
    .wr_en          (buf_wr_en),
    .wr_addr        (buf_wr_addr),
    .wr_data        (buf_wr_data),
    .rd_data        (buf_rd_data),
    .bist_active    (bist_active),
    .bist_rd_en     (bist_rd_en),
    .bist_wr_en     (bist_wr_en),
    .bist_addr      (bist_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_cmp_en    (bist_cmp_en),
    .bist_cmp_value (bist_cmp_value),
    .bist_clear     (bist_clear),
    .bist_fail      (tile_fail)
  );

  // ==========================================================================
  // Cluster generator and candidate banks
  // ==========================================================================
  logic                                  cand_valid;
  logic [CAND_SLOTS-1:0][CAND_BITS-1:0]  cand_t;
  logic [CAND_SLOTS-1:0][CAND_BITS-1:0]  cand_h;
  logic [TILE_ADDR_BITS-1:0]             cand_written_id;
  logic [CAND_ADDR_BITS-1:0]             settings_addr;
  logic                                  settings_t_en;
  logic                                  settings_h_en;
  logic                                  settings_p_en;
  logic [1:0]                            settings_count;
  logic [BANKS-1:0]                      cand_rd_en;
  logic [BANKS-1:0][CAND_ADDR_BITS-1:0]  cand_rd_addr;
  logic [BANKS-1:0][CAND_BITS-1:0]       cand_rd_data;

  tce_cluster u_cluster (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .load       (cluster_load),
    .tile       (buf_rd_data),
    .busy       (cluster_busy),
    .cand_valid (cand_valid),
    .cand_t     (cand_t),
    .cand_h     (cand_h)
  );

  tce_cand_banks u_cand_banks (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .start          (cluster_start),
    .start_addr     (cluster_addr),
    .ctrl_t_en      (ctrl_t_en),
    .ctrl_h_en      (ctrl_h_en),
    .ctrl_p_en      (ctrl_p_en),
    .ctrl_count     (ctrl_count),
    .cand_valid     (cand_valid),
    .cand_t         (cand_t),
    .cand_h         (cand_h),
    .written_id     (cand_written_id),
    .settings_addr  (settings_addr),
    .settings_t_en  (settings_t_en),
    .settings_h_en  (settings_h_en),
    .settings_p_en  (settings_p_en),
    .settings_count (settings_count),
    .rd_en          (cand_rd_en),
    .rd_addr        (cand_rd_addr),
    .rd_data        (cand_rd_data),
    .bist_active    (bist_active),
    .bist_rd_en     (bist_rd_en),
    .bist_wr_en     (bist_wr_en),
    .bist_addr      (bist_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_cmp_en    (bist_cmp_en),
    .bist_cmp_value (bist_cmp_value),
    .bist_clear     (bist_clear),
    .bist_fail      (cand_fail)
  );

  // ==========================================================================
  // Search sequencer and planar fitter
  // ==========================================================================
  logic                      planar_start;
  logic [TILE_BITS-1:0]      search_tile;
  logic                      planar_busy;
  logic                      planar_done;
  logic [ERROR_BITS-1:0]     planar_error;
  logic [5:0]                planar_ro;
  logic [6:0]                planar_go;
  logic [5:0]                planar_bo;
  logic [5:0]                planar_rh;
  logic [6:0]                planar_gh;
  logic [5:0]                planar_bh;
  logic [5:0]                planar_rv;
  logic [6:0]                planar_gv;
  logic [5:0]                planar_bv;
  logic                      bc_valid;
  logic                      bc_first;
  logic                      bc_last;
  logic [23:0]               bc_pixel;
  logic [3:0]                bc_pixel_index;
  logic                      bc_mode;
  logic [1:0]                bc_slot;
  logic                      bc_pass;
  logic [11:0]               bc_color_a;
  logic [11:0]               bc_color_b;
  logic [15:0]               bc_mask;
  logic [5:0]                bc_rank;
  logic                      bc_empty;
  logic                      bc_block_last;
  logic [TILE_ADDR_BITS-1:0] bc_block_id;
  logic                      bc_t_en;
  logic                      bc_h_en;
  logic                      bc_p_en;
  logic                      bc_owns_entry;

  tce_search_seq u_search_seq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .next_tile_valid (next_tile_valid),
    .next_tile       (buf_rd_data),
    .tile_take       (tile_take),
    .search_id       (search_id),
    .settings_addr   (settings_addr),
    .settings_t_en   (settings_t_en),
    .settings_h_en   (settings_h_en),
    .settings_p_en   (settings_p_en),
    .settings_count  (settings_count),
    .cand_written_id (cand_written_id),
    .cand_rd_en      (cand_rd_en),
    .cand_rd_addr    (cand_rd_addr),
    .cand_rd_data    (cand_rd_data),
    .cand_release_id (cand_release_id),
    .planar_start    (planar_start),
    .search_tile     (search_tile),
    .planar_busy     (planar_busy),
    .planar_done     (planar_done),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_pixel        (bc_pixel),
    .bc_pixel_index  (bc_pixel_index),
    .bc_mode         (bc_mode),
    .bc_slot         (bc_slot),
    .bc_pass         (bc_pass),
    .bc_color_a      (bc_color_a),
    .bc_color_b      (bc_color_b),
    .bc_mask         (bc_mask),
    .bc_rank         (bc_rank),
    .bc_empty        (bc_empty),
    .bc_block_last   (bc_block_last),
    .bc_block_id     (bc_block_id),
    .bc_t_en         (bc_t_en),
    .bc_h_en         (bc_h_en),
    .bc_p_en         (bc_p_en),
    .bc_owns_entry   (bc_owns_entry),
    .code_accept     (code_accept),
    .code_pending    (code_pending)
  );

  tce_planar u_planar (
    .clk   (core_clk),
    .rst_n (rst_n),
    .flush (flush),
    .start (planar_start),
    .tile  (search_tile),
    .busy  (planar_busy),
    .done  (planar_done),
    .error (planar_error),
    .ro    (planar_ro),
    .go    (planar_go),
    .bo    (planar_bo),
    .rh    (planar_rh),
    .gh    (planar_gh),
    .bh    (planar_bh),
    .rv    (planar_rv),
    .gv    (planar_gv),
    .bv    (planar_bv)
  );

  // ==========================================================================
  // Search lanes
  // ==========================================================================
  logic                                 res_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]                     lane_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][ERROR_BITS-1:0]     res_error;
  logic [LANES-1:0][INDEX_BITS-1:0]     res_index;
  logic [LANES-1:0]                     res_ok;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tce_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (core_clk),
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
      .res_error      (res_error[l]),
      .res_index      (res_index[l]),
      .res_ok         (res_ok[l])
    );
  end

  // All lanes see one broadcast, so lane 0's result strobe serves for all
  assign res_valid = lane_valid[0];

  // ==========================================================================
  // Compare and packer
  // ==========================================================================
  logic                      sel_valid;
  logic [1:0]                sel_mode;
  logic [ERROR_BITS-1:0]     sel_error;
  logic [2:0]                sel_entry;
  logic [11:0]               sel_color_a;
  logic [11:0]               sel_color_b;
  logic [INDEX_BITS-1:0]     sel_index;
  logic [5:0]                sel_planar_ro;
  logic [6:0]                sel_planar_go;
  logic [5:0]                sel_planar_bo;
  logic [5:0]                sel_planar_rh;
  logic [6:0]                sel_planar_gh;
  logic [5:0]                sel_planar_bh;
  logic [5:0]                sel_planar_rv;
  logic [6:0]                sel_planar_gv;
  logic [5:0]                sel_planar_bv;
  logic [TILE_ADDR_BITS-1:0] sel_block_id;
  logic                      sel_owns_entry;

  tce_compare u_compare (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_mode        (bc_mode),
    .bc_slot        (bc_slot),
    .bc_pass        (bc_pass),
    .bc_color_a     (bc_color_a),
    .bc_color_b     (bc_color_b),
    .bc_rank        (bc_rank),
    .bc_empty       (bc_empty),
    .bc_block_last  (bc_block_last),
    .bc_block_id    (bc_block_id),
    .bc_t_en        (bc_t_en),
    .bc_h_en        (bc_h_en),
    .bc_p_en        (bc_p_en),
    .bc_owns_entry  (bc_owns_entry),
    .res_valid      (res_valid),
    .res_error      (res_error),
    .res_index      (res_index),
    .res_ok         (res_ok),
    .planar_error   (planar_error),
    .planar_ro      (planar_ro),
    .planar_go      (planar_go),
    .planar_bo      (planar_bo),
    .planar_rh      (planar_rh),
    .planar_gh      (planar_gh),
    .planar_bh      (planar_bh),
    .planar_rv      (planar_rv),
    .planar_gv      (planar_gv),
    .planar_bv      (planar_bv),
    .sel_valid      (sel_valid),
    .sel_mode       (sel_mode),
    .sel_error      (sel_error),
    .sel_entry      (sel_entry),
    .sel_color_a    (sel_color_a),
    .sel_color_b    (sel_color_b),
    .sel_index      (sel_index),
    .sel_planar_ro  (sel_planar_ro),
    .sel_planar_go  (sel_planar_go),
    .sel_planar_bo  (sel_planar_bo),
    .sel_planar_rh  (sel_planar_rh),
    .sel_planar_gh  (sel_planar_gh),
    .sel_planar_bh  (sel_planar_bh),
    .sel_planar_rv  (sel_planar_rv),
    .sel_planar_gv  (sel_planar_gv),
    .sel_planar_bv  (sel_planar_bv),
    .sel_block_id   (sel_block_id),
    .sel_owns_entry (sel_owns_entry)
  );

  tce_packer u_packer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .sel_valid         (sel_valid),
    .sel_mode          (sel_mode),
    .sel_error         (sel_error),
    .sel_entry         (sel_entry),
    .sel_color_a       (sel_color_a),
    .sel_color_b       (sel_color_b),
    .sel_index         (sel_index),
    .sel_planar_ro     (sel_planar_ro),
    .sel_planar_go     (sel_planar_go),
    .sel_planar_bo     (sel_planar_bo),
    .sel_planar_rh     (sel_planar_rh),
    .sel_planar_gh     (sel_planar_gh),
    .sel_planar_bh     (sel_planar_bh),
    .sel_planar_rv     (sel_planar_rv),
    .sel_planar_gv     (sel_planar_gv),
    .sel_planar_bv     (sel_planar_bv),
    .sel_block_id      (sel_block_id),
    .sel_owns_entry    (sel_owns_entry),
    .tag_addr          (tag_addr),
    .tag_data          (tag_data),
    .code_ready        (code_ready),
    .code_data         (code_data),
    .code_error        (code_error),
    .code_tag          (code_tag),
    .code_mode         (code_mode),
    .code_valid        (code_valid),
    .code_accept       (code_accept),
    // verilator lint_off PINCONNECTEMPTY
    .accept_block_id   (),
    // verilator lint_on PINCONNECTEMPTY
    .accept_owns_entry (accept_owns_entry)
  );

endmodule
