// ============================================================================
// tce_search_seq.sv
// Block and window schedule, broadcast, output reservation
// ============================================================================
module tce_search_seq
  import tce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        flush,

  // Next tile, held in the input buffer's read register
  input  logic                                        next_tile_valid,
  input  logic [TILE_BITS-1:0]                        next_tile,
  output logic                                        tile_take,
  output logic [TILE_ADDR_BITS-1:0]                   search_id,

  // Settings of the next block, one cycle after the address
  output logic [CAND_ADDR_BITS-1:0]                   settings_addr,
  input  logic                                        settings_t_en,
  input  logic                                        settings_h_en,
  input  logic                                        settings_p_en,
  input  logic [1:0]                                  settings_count,

  // Candidate banks
  input  logic [TILE_ADDR_BITS-1:0]                   cand_written_id,
  output logic [2*CAND_SLOTS-1:0]                     cand_rd_en,
  output logic [2*CAND_SLOTS-1:0][CAND_ADDR_BITS-1:0] cand_rd_addr,
  input  logic [2*CAND_SLOTS-1:0][CAND_BITS-1:0]      cand_rd_data,
  output logic [TILE_ADDR_BITS-1:0]                   cand_release_id,

  // Planar fitter
  output logic                                        planar_start,
  output logic [TILE_BITS-1:0]                        search_tile,
  input  logic                                        planar_busy,
  input  logic                                        planar_done,

  // Broadcast
  output logic                                        bc_valid,
  output logic                                        bc_first,
  output logic                                        bc_last,
  output logic [23:0]                                 bc_pixel,
  output logic [3:0]                                  bc_pixel_index,
  output logic                                        bc_mode,
  output logic [1:0]                                  bc_slot,
  output logic                                        bc_pass,
  output logic [11:0]                                 bc_color_a,
  output logic [11:0]                                 bc_color_b,
  output logic [15:0]                                 bc_mask,
  output logic [5:0]                                  bc_rank,
  output logic                                        bc_empty,
  output logic                                        bc_block_last,
  output logic [TILE_ADDR_BITS-1:0]                   bc_block_id,
  output logic                                        bc_t_en,
  output logic                                        bc_h_en,
  output logic                                        bc_p_en,
  output logic                                        bc_owns_entry,

  // Output reservation
  input  logic                                        code_accept,
  output logic                                        code_pending
);

  localparam int BANKS = 2 * CAND_SLOTS;

  // A window is the last of its block when it is the last pass of the last
  // slot of the last enabled mode.
  function automatic logic window_last(input logic       mode,
                                       input logic [1:0] slot,
                                       input logic       pass,
                                       input logic       h_en,
                                       input logic [1:0] count_less);
    window_last = (pass == 1'(PASSES - 1)) && (slot == count_less) && (mode || !h_en);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  logic [TILE_ADDR_BITS-1:0] next_id_q;
  logic [TILE_ADDR_BITS-1:0] current_id_q;
  logic [TILE_ADDR_BITS-1:0] release_id_q;
  logic [TILE_BITS-1:0]      tile_q;
  logic                      block_t_en_q;
  logic                      block_h_en_q;
  logic                      block_p_en_q;
  logic [1:0]                block_count_q;

  // Next window of the current block, waiting to start
  logic                      pending_q;
  logic                      pending_mode_q;
  logic [1:0]                pending_slot_q;
  logic                      pending_pass_q;
  logic                      pending_empty_q;
  logic                      pending_last_q;

  // Window on the pixel mux
  logic                      window_q;
  logic [3:0]                pixel_q;
  logic                      window_mode_q;
  logic [1:0]                window_slot_q;
  logic                      window_pass_q;
  logic                      window_empty_q;
  logic                      window_last_q;

  // Candidate bank reads
  logic [BANKS-1:0]          held_q;
  logic [BANKS-1:0]          ahead_q;
  logic [BANKS-1:0]          read_wait_q;

  // Planar and reservation
  logic                      planar_start_q;
  logic                      planar_wait_q;
  logic                      reserved_q;
  logic                      past_q;
  logic [LANE_LATENCY-1:0]   accumulate_pipe_q;

  // ==========================================================================
  // Window start
  // ==========================================================================
  // A new window starts in the cycle that issues the last pixel of the one
  // before, so windows follow each other without an idle cycle. A block's
  // tile is loaded in the same cycle, together with its first window when
  // that window is ready.
  logic [BANKS-1:0] bank_ready;
  logic             mux_free;
  logic             first_mode;
  logic             first_empty;
  logic             first_last;
  logic [2:0]       first_bank;
  logic [2:0]       pending_bank;
  logic             activate;
  logic             first_go;
  logic             pending_go;
  logic             start;

  assign bank_ready   = held_q & ~read_wait_q;
  assign mux_free     = !window_q || (pixel_q == 4'd15);
  assign first_mode   = !settings_t_en;
  assign first_empty  = !settings_t_en && !settings_h_en;
  assign first_last   = first_empty || window_last(first_mode, 2'd0, 1'b0, settings_h_en, settings_count);
  assign first_bank   = {first_mode, 2'd0};
  assign pending_bank = {pending_mode_q, pending_slot_q};

  assign activate   = !pending_q && mux_free && next_tile_valid && !planar_busy && !flush;
  assign first_go   = activate &&
                      (first_empty || bank_ready[first_bank]) &&
                      (!first_last || (!reserved_q && !settings_p_en));
  assign pending_go = pending_q && mux_free && !flush &&
                      (pending_empty_q || pending_pass_q || bank_ready[pending_bank]) &&
                      (!pending_last_q || (!reserved_q && !planar_wait_q));
  assign start      = first_go || pending_go;

  // Started window and the settings of its block
  logic       start_mode;
  logic [1:0] start_slot;
  logic       start_pass;
  logic       start_empty;
  logic       start_last;
  logic       start_h_en;
  logic [1:0] start_count;
  logic       sweep;

  always_comb begin
    if (activate) begin
      start_mode  = first_mode;
      start_slot  = 2'd0;
      start_pass  = 1'b0;
      start_empty = first_empty;
      start_last  = first_last;
      start_h_en  = settings_h_en;
      start_count = settings_count;
    end else begin
      start_mode  = pending_mode_q;
      start_slot  = pending_slot_q;
      start_pass  = pending_pass_q;
      start_empty = pending_empty_q;
      start_last  = pending_last_q;
      start_h_en  = block_h_en_q;
      start_count = block_count_q;
    end
  end

  assign sweep = start && start_last;

  // Window after the started one
  logic       follow_mode;
  logic [1:0] follow_slot;
  logic       follow_pass;
  logic       follow_last;

  always_comb begin
    if ((PASSES > 1) && !start_pass) begin
      follow_mode = start_mode;
      follow_slot = start_slot;
      follow_pass = 1'b1;
    end else if (start_slot != start_count) begin
      follow_mode = start_mode;
      follow_slot = start_slot + 2'd1;
      follow_pass = 1'b0;
    end else begin
      follow_mode = 1'b1;
      follow_slot = 2'd0;
      follow_pass = 1'b0;
    end
    follow_last = window_last(follow_mode, follow_slot, follow_pass, start_h_en, start_count);
  end

  // ==========================================================================
  // Block and window registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_id_q    <= '0;
      current_id_q <= '1;
      release_id_q <= '0;
    end else begin
      if (activate) begin
        next_id_q    <= next_id_q + 1'b1;
        current_id_q <= next_id_q;
      end
      if (sweep) begin
        release_id_q <= release_id_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_q        <= '0;
      block_t_en_q  <= 1'b0;
      block_h_en_q  <= 1'b0;
      block_p_en_q  <= 1'b0;
      block_count_q <= '0;
    end else if (activate) begin
      tile_q        <= next_tile;
      block_t_en_q  <= settings_t_en;
      block_h_en_q  <= settings_h_en;
      block_p_en_q  <= settings_p_en;
      block_count_q <= settings_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_q       <= 1'b0;
      pending_mode_q  <= 1'b0;
      pending_slot_q  <= '0;
      pending_pass_q  <= 1'b0;
      pending_empty_q <= 1'b0;
      pending_last_q  <= 1'b0;
    end else if (start) begin
      pending_q       <= !start_last;
      pending_mode_q  <= follow_mode;
      pending_slot_q  <= follow_slot;
      pending_pass_q  <= follow_pass;
      pending_empty_q <= 1'b0;
      pending_last_q  <= follow_last;
    end else if (activate) begin
      pending_q       <= 1'b1;
      pending_mode_q  <= first_mode;
      pending_slot_q  <= '0;
      pending_pass_q  <= 1'b0;
      pending_empty_q <= first_empty;
      pending_last_q  <= first_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window_q       <= 1'b0;
      pixel_q        <= '0;
      window_mode_q  <= 1'b0;
      window_slot_q  <= '0;
      window_pass_q  <= 1'b0;
      window_empty_q <= 1'b0;
      window_last_q  <= 1'b0;
    end else if (start) begin
      window_q       <= 1'b1;
      pixel_q        <= '0;
      window_mode_q  <= start_mode;
      window_slot_q  <= start_slot;
      window_pass_q  <= start_pass;
      window_empty_q <= start_empty;
      window_last_q  <= start_last;
    end else if (window_q) begin
      window_q <= (pixel_q != 4'd15);
      pixel_q  <= pixel_q + 4'd1;
    end
  end

  assign tile_take       = activate;
  assign search_id       = next_id_q;
  assign settings_addr   = next_id_q[CAND_ADDR_BITS-1:0];
  assign cand_release_id = release_id_q;
  assign search_tile     = tile_q;

  // ==========================================================================
  // Candidate bank reads
  // ==========================================================================
  // Each bank reads its entries in block order and holds one in its read
  // register. A bank is ahead once it has given the current block its entry,
  // by the start of its window or, for slots the block does not use, by the
  // start of the block's last window. It then reads the next block's entry.
  logic [BANKS-1:0] take;
  logic [BANKS-1:0] read;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [TILE_ADDR_BITS-1:0] read_id;
    logic [TILE_ADDR_BITS-1:0] lead;
    logic                      written;
    logic                      owed;

    // The empty window of a planar-only block can release the banks before
    // the block's candidates are written, so read_id may run one past the
    // written pointer. Only a lead of 1 to 32 blocks marks a written entry.
    assign read_id = ahead_q[k] ? next_id_q : current_id_q;
    assign lead    = cand_written_id - read_id;
    assign written = (lead != '0) && (lead <= 6'd32);
    assign owed    = activate || !ahead_q[k];
    assign take[k] = (start && !start_empty && !start_pass && (3'(k) == {start_mode, start_slot})) ||
                     (sweep && owed);
    assign read[k] = !held_q[k] && written && !flush;

    assign cand_rd_en[k]   = read[k];
    assign cand_rd_addr[k] = read_id[CAND_ADDR_BITS-1:0];
  end

  // A read issued in the cycle its bank is released is refused as held, and
  // the next read overwrites its data before the bank reports ready.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_q      <= '0;
      ahead_q     <= '1;
      read_wait_q <= '0;
    end else begin
      held_q      <= ~take & (held_q | read);
      ahead_q     <= take | (ahead_q & ~{BANKS{activate}});
      read_wait_q <= read;
    end
  end

  // ==========================================================================
  // Planar start
  // ==========================================================================
  // The fitter's done flag still shows the previous block in the cycle of
  // the start pulse, so it counts only after that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      planar_start_q <= 1'b0;
      planar_wait_q  <= 1'b0;
    end else begin
      planar_start_q <= activate && settings_p_en;
      if (activate) begin
        planar_wait_q <= settings_p_en;
      end else if (planar_done && !planar_start_q) begin
        planar_wait_q <= 1'b0;
      end
    end
  end

  assign planar_start = planar_start_q;

  // ==========================================================================
  // Output reservation
  // ==========================================================================
  // The reservation is taken when a block's last window starts. A block whose
  // last pixel left the broadcast LANE_LATENCY cycles ago has had its last
  // accumulate. Its code survives a flush and keeps the reservation until it
  // is accepted.
  logic accumulated;

  assign accumulated  = accumulate_pipe_q[LANE_LATENCY-1];
  assign code_pending = past_q || accumulated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_pipe_q <= '0;
      past_q            <= 1'b0;
      reserved_q        <= 1'b0;
    end else begin
      accumulate_pipe_q <= flush ? '0 :
                           {accumulate_pipe_q[LANE_LATENCY-2:0], bc_valid && bc_last && bc_block_last};

      if (code_accept) begin
        past_q <= 1'b0;
      end else if (accumulated) begin
        past_q <= 1'b1;
      end

      if (code_accept) begin
        reserved_q <= 1'b0;
      end else if (flush) begin
        reserved_q <= code_pending;
      end else if (sweep) begin
        reserved_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================
  // Window fields change with the first pixel. A second pass keeps the
  // candidate of the first, whose bank may already hold the next entry.
  logic [2:0]           window_bank;
  logic [CAND_BITS-1:0] candidate;
  logic                 window_first;

  assign window_bank  = {window_mode_q, window_slot_q};
  assign candidate    = cand_rd_data[window_bank];
  assign window_first = window_q && (pixel_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid       <= 1'b0;
      bc_first       <= 1'b0;
      bc_last        <= 1'b0;
      bc_pixel       <= '0;
      bc_pixel_index <= '0;
    end else begin
      bc_valid       <= window_q && !flush;
      bc_first       <= window_first;
      bc_last        <= window_q && (pixel_q == 4'd15);
      bc_pixel       <= tile_q[24*pixel_q +: 24];
      bc_pixel_index <= pixel_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_mode       <= 1'b0;
      bc_slot       <= '0;
      bc_pass       <= 1'b0;
      bc_empty      <= 1'b0;
      bc_block_last <= 1'b0;
      bc_block_id   <= '0;
      bc_t_en       <= 1'b0;
      bc_h_en       <= 1'b0;
      bc_p_en       <= 1'b0;
    end else if (window_first) begin
      bc_mode       <= window_mode_q;
      bc_slot       <= window_slot_q;
      bc_pass       <= window_pass_q;
      bc_empty      <= window_empty_q;
      bc_block_last <= window_last_q;
      bc_block_id   <= current_id_q;
      bc_t_en       <= block_t_en_q;
      bc_h_en       <= block_h_en_q;
      bc_p_en       <= block_p_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_color_a <= '0;
      bc_color_b <= '0;
      bc_mask    <= '0;
      bc_rank    <= '0;
    end else if (window_first && !window_empty_q && !window_pass_q) begin
      bc_color_a <= candidate[45:34];
      bc_color_b <= candidate[33:22];
      bc_mask    <= candidate[21:6];
      bc_rank    <= candidate[5:0];
    end
  end

  // Every broadcast block owns its entry. A code that survives a flush loses
  // its entry in the compare stage and the packer, and the ingress skips its
  // acceptance.
  assign bc_owns_entry = 1'b1;

endmodule
