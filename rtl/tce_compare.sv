// ============================================================================
// tce_compare.sv
// Best lane per window, running bests, mode select
// ============================================================================
module tce_compare
  import tce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,

  input  logic                             bc_valid,
  input  logic                             bc_first,
  input  logic                             bc_last,
  input  logic                             bc_mode,
  input  logic [1:0]                       bc_slot,
  input  logic                             bc_pass,
  input  logic [11:0]                      bc_color_a,
  input  logic [11:0]                      bc_color_b,
  input  logic [5:0]                       bc_rank,
  input  logic                             bc_empty,
  input  logic                             bc_block_last,
  input  logic [TILE_ADDR_BITS-1:0]        bc_block_id,
  input  logic                             bc_t_en,
  input  logic                             bc_h_en,
  input  logic                             bc_p_en,
  input  logic                             bc_owns_entry,

  input  logic                             res_valid,
  input  logic [LANES-1:0][ERROR_BITS-1:0] res_error,
  input  logic [LANES-1:0][INDEX_BITS-1:0] res_index,
  input  logic [LANES-1:0]                 res_ok,

  input  logic [ERROR_BITS-1:0]            planar_error,
  input  logic [5:0]                       planar_ro,
  input  logic [6:0]                       planar_go,
  input  logic [5:0]                       planar_bo,
  input  logic [5:0]                       planar_rh,
  input  logic [6:0]                       planar_gh,
  input  logic [5:0]                       planar_bh,
  input  logic [5:0]                       planar_rv,
  input  logic [6:0]                       planar_gv,
  input  logic [5:0]                       planar_bv,

  output logic                             sel_valid,
  output logic [1:0]                       sel_mode,
  output logic [ERROR_BITS-1:0]            sel_error,
  output logic [2:0]                       sel_entry,
  output logic [11:0]                      sel_color_a,
  output logic [11:0]                      sel_color_b,
  output logic [INDEX_BITS-1:0]            sel_index,
  output logic [5:0]                       sel_planar_ro,
  output logic [6:0]                       sel_planar_go,
  output logic [5:0]                       sel_planar_bo,
  output logic [5:0]                       sel_planar_rh,
  output logic [6:0]                       sel_planar_gh,
  output logic [5:0]                       sel_planar_bh,
  output logic [5:0]                       sel_planar_rv,
  output logic [6:0]                       sel_planar_gv,
  output logic [5:0]                       sel_planar_bv,
  output logic [TILE_ADDR_BITS-1:0]        sel_block_id,
  output logic                             sel_owns_entry
);

  localparam int GROUP      = LANES / 2;
  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int LANE_BITS  = $clog2(LANES);

  // ==========================================================================
  // Window fields
  // ==========================================================================

  // Held from the window's last pixel to its lane results, LANE_LATENCY cycles
  // later. Last pixels are at least 16 cycles apart, so one register covers
  // every window in flight, and the fields of a block's last window stay
  // valid until its code has been written.
  logic                      window_mode;
  logic [1:0]                window_slot;
  logic                      window_pass;
  logic [11:0]               window_color_a;
  logic [11:0]               window_color_b;
  logic [5:0]                window_rank;
  logic                      window_empty;
  logic                      window_block_last;
  logic [TILE_ADDR_BITS-1:0] window_block_id;
  logic                      window_t_en;
  logic                      window_h_en;
  logic                      window_p_en;
  logic                      window_owns_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mode       <= 1'b0;
      window_slot       <= '0;
      window_pass       <= 1'b0;
      window_color_a    <= '0;
      window_color_b    <= '0;
      window_rank       <= '0;
      window_empty      <= 1'b0;
      window_block_last <= 1'b0;
      window_block_id   <= '0;
      window_t_en       <= 1'b0;
      window_h_en       <= 1'b0;
      window_p_en       <= 1'b0;
      window_owns_entry <= 1'b0;
    end else if (bc_valid && bc_last) begin
      window_mode       <= bc_mode;
      window_slot       <= bc_slot;
      window_pass       <= bc_pass;
      window_color_a    <= bc_color_a;
      window_color_b    <= bc_color_b;
      window_rank       <= bc_rank;
      window_empty      <= bc_empty;
      window_block_last <= bc_block_last;
      window_block_id   <= bc_block_id;
      window_t_en       <= bc_t_en;
      window_h_en       <= bc_h_en;
      window_p_en       <= bc_p_en;
      window_owns_entry <= bc_owns_entry;
    end
  end

  // Planar result, ready before the block's last window starts. The output
  // reservation keeps the next block's last window, and with it the next
  // capture, behind this block's code.
  logic [ERROR_BITS-1:0] planar_error_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planar_error_held <= '0;
      sel_planar_ro     <= '0;
      sel_planar_go     <= '0;
      sel_planar_bo     <= '0;
      sel_planar_rh     <= '0;
      sel_planar_gh     <= '0;
      sel_planar_bh     <= '0;
      sel_planar_rv     <= '0;
      sel_planar_gv     <= '0;
      sel_planar_bv     <= '0;
    end else if (bc_valid && bc_first && bc_block_last) begin
      planar_error_held <= planar_error;
      sel_planar_ro     <= planar_ro;
      sel_planar_go     <= planar_go;
      sel_planar_bo     <= planar_bo;
      sel_planar_rh     <= planar_rh;
      sel_planar_gh     <= planar_gh;
      sel_planar_bh     <= planar_bh;
      sel_planar_rv     <= planar_rv;
      sel_planar_gv     <= planar_gv;
      sel_planar_bv     <= planar_bv;
    end
  end

  // ==========================================================================
  // Flush control
  // ==========================================================================

  // A block whose last window has delivered its lane results is past its last
  // accumulate and survives a flush. Everything else in flight is dropped.
  logic window_done1;
  logic window_done2;
  logic closing;
  logic keep_window;

  assign closing     = (res_valid || window_done1 || window_done2) && window_block_last;
  assign keep_window = !flush || window_block_last;

  // ==========================================================================
  // Cycle 1: lanes to two
  // ==========================================================================

  logic [LANES-1:0] usable;

  assign usable = window_empty ? '0 : res_ok;

  logic [1:0]            group_found;
  logic [GROUP_BITS-1:0] group_lane  [2];
  logic [ERROR_BITS-1:0] group_error [2];
  logic [INDEX_BITS-1:0] group_index [2];

  // Within a window the lower lane has the lower entry, so it wins a tie.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [GROUP-1:0] winner;
      logic [GROUP-1:0] beats [GROUP];

      for (int j = 0; j < GROUP; j++)
        for (int k = 0; k < GROUP; k++)
          beats[j][k] = (j < k) && usable[g*GROUP+j]
                        && (!usable[g*GROUP+k] || res_error[g*GROUP+j] <= res_error[g*GROUP+k]);

      for (int k = 0; k < GROUP; k++) begin
        winner[k] = usable[g*GROUP+k];
        for (int j = 0; j < GROUP; j++) begin
          if (j < k)
            winner[k] = winner[k] && !beats[j][k];
          else if (j > k)
            winner[k] = winner[k] && beats[k][j];
        end
      end

      group_found[g] = |usable[g*GROUP +: GROUP];
      group_lane[g]  = '0;
      group_error[g] = '0;
      group_index[g] = '0;
      for (int k = 0; k < GROUP; k++) begin
        group_lane[g]  = group_lane[g]  | (winner[k] ? GROUP_BITS'(k) : '0);
        group_error[g] = group_error[g] | (winner[k] ? res_error[g*GROUP+k] : '0);
        group_index[g] = group_index[g] | (winner[k] ? res_index[g*GROUP+k] : '0);
      end
    end
  end

  logic [1:0]            level_valid;
  logic [GROUP_BITS-1:0] level_lane  [2];
  logic [ERROR_BITS-1:0] level_error [2];
  logic [INDEX_BITS-1:0] level_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done1 <= 1'b0;
      level_valid  <= '0;
      for (int g = 0; g < 2; g++) begin
        level_lane[g]  <= '0;
        level_error[g] <= '0;
        level_index[g] <= '0;
      end
    end else begin
      window_done1 <= res_valid && keep_window;
      if (res_valid) begin
        level_valid <= group_found;
        for (int g = 0; g < 2; g++) begin
          level_lane[g]  <= group_lane[g];
          level_error[g] <= group_error[g];
          level_index[g] <= group_index[g];
        end
      end
    end
  end

  // ==========================================================================
  // Cycle 2: last level and merge with the running best
  // ==========================================================================

  // Both window results are compared with both running bests at once, so the
  // window's mode only picks single bits. The key fields are merged in this
  // cycle, the colors and index of the winner one cycle later.
  logic [2:0]  level_entry [2];
  logic [10:0] level_tie   [2];
  logic [10:0] best_tie    [2];
  logic [1:0]  beats_best  [2];
  logic        level_first;
  logic [1:0]  take;
  logic        merge;

  logic [1:0]            best_valid;
  logic [ERROR_BITS-1:0] best_error   [2];
  logic [2:0]            best_entry   [2];
  logic [5:0]            best_rank    [2];
  logic [1:0]            best_slot    [2];
  logic [11:0]           best_color_a [2];
  logic [11:0]           best_color_b [2];
  logic [INDEX_BITS-1:0] best_index   [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [LANE_BITS-1:0] lane;
      lane           = {1'(g), level_lane[g]};
      level_entry[g] = 3'(lane) + ((PASSES > 1) ? {window_pass, 2'b00} : 3'd0);
      level_tie[g]   = {level_entry[g], ~window_rank, window_slot};
    end

    // Order: lower error, lower entry, higher rank, lower slot
    for (int m = 0; m < 2; m++)
      best_tie[m] = {best_entry[m], ~best_rank[m], best_slot[m]};

    for (int g = 0; g < 2; g++)
      for (int m = 0; m < 2; m++)
        beats_best[g][m] = level_valid[g]
                           && (!best_valid[m]
                               || level_error[g] < best_error[m]
                               || (level_error[g] == best_error[m] && level_tie[g] < best_tie[m]));

    level_first = level_valid[0] && (!level_valid[1] || level_error[0] <= level_error[1]);
    take[0]     = level_first && beats_best[0][window_mode];
    take[1]     = !level_first && beats_best[1][window_mode];
    merge       = window_done1 && keep_window && (take[0] || take[1]);
  end

  // Only valid bits are cleared when a block ends, because the selected
  // record is read by the packer until its code is written.
  logic select_now;
  logic payload_write;
  logic payload_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done2  <= 1'b0;
      payload_write <= 1'b0;
      payload_group <= 1'b0;
      best_valid    <= '0;
      for (int m = 0; m < 2; m++) begin
        best_error[m]   <= '0;
        best_entry[m]   <= '0;
        best_rank[m]    <= '0;
        best_slot[m]    <= '0;
        best_color_a[m] <= '0;
        best_color_b[m] <= '0;
        best_index[m]   <= '0;
      end
    end else begin
      window_done2  <= window_done1 && keep_window;
      payload_write <= merge;
      payload_group <= take[1];

      if (merge) begin
        best_valid[window_mode] <= 1'b1;
        best_error[window_mode] <= take[1] ? level_error[1] : level_error[0];
        best_entry[window_mode] <= take[1] ? level_entry[1] : level_entry[0];
        best_rank[window_mode]  <= window_rank;
        best_slot[window_mode]  <= window_slot;
      end

      if (payload_write) begin
        best_color_a[window_mode] <= window_color_a;
        best_color_b[window_mode] <= window_color_b;
        best_index[window_mode]   <= level_index[payload_group];
      end

      if (select_now || (flush && !closing))
        best_valid <= '0;
    end
  end

  // ==========================================================================
  // Cycle 3: mode select
  // ==========================================================================

  logic t_ready;
  logic h_ready;
  logic p_ready;
  logic t_le_h;
  logic t_le_p;
  logic h_le_p;
  logic pick_t;
  logic pick_h;
  logic pick_p;

  assign select_now = window_done2 && window_block_last;

  assign t_ready = window_t_en && best_valid[0];
  assign h_ready = window_h_en && best_valid[1];
  assign p_ready = window_p_en;

  assign t_le_h = best_error[0] <= best_error[1];
  assign t_le_p = best_error[0] <= planar_error_held;
  assign h_le_p = best_error[1] <= planar_error_held;

  assign pick_t = t_ready && (!h_ready || t_le_h) && (!p_ready || t_le_p);
  assign pick_h = h_ready && (!t_ready || !t_le_h) && (!p_ready || h_le_p);
  assign pick_p = p_ready && (!t_ready || !t_le_p) && (!h_ready || !h_le_p);

  // A flush after the block's last results leaves its code in place but
  // frees every buffer entry, so the code no longer owns its entry.
  logic entry_owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_owned    <= 1'b0;
      sel_valid      <= 1'b0;
      sel_mode       <= MODE_NONE;
      sel_owns_entry <= 1'b0;
    end else begin
      if (res_valid && window_block_last)
        entry_owned <= window_owns_entry && !flush;
      else if (flush)
        entry_owned <= 1'b0;

      sel_valid <= select_now;

      if (select_now) begin
        sel_owns_entry <= entry_owned && !flush;
        if (pick_t)
          sel_mode <= MODE_T;
        else if (pick_h)
          sel_mode <= MODE_H;
        else if (pick_p)
          sel_mode <= MODE_PLANAR;
        else
          sel_mode <= MODE_NONE;
      end
    end
  end

  // Selected record, stable from sel_valid until the code is written
  logic chosen_h;

  assign chosen_h     = sel_mode == MODE_H;
  assign sel_entry    = chosen_h ? best_entry[1]   : best_entry[0];
  assign sel_color_a  = chosen_h ? best_color_a[1] : best_color_a[0];
  assign sel_color_b  = chosen_h ? best_color_b[1] : best_color_b[0];
  assign sel_index    = chosen_h ? best_index[1]   : best_index[0];
  assign sel_block_id = window_block_id;

  always_comb begin
    case (sel_mode)
      MODE_T:      sel_error = best_error[0];
      MODE_H:      sel_error = best_error[1];
      MODE_PLANAR: sel_error = planar_error_held;
      default:     sel_error = ERROR_NONE;
    endcase
  end

endmodule
