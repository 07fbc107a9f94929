// ============================================================================
// tce_ingress.sv
// Input register, buffer pointers, tag FIFO, read arbitration
// ============================================================================
module tce_ingress
  import tce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic                      bist_active,

  // Tile input
  input  logic [TILE_BITS-1:0]      tile_data,
  input  logic [TAG_BITS-1:0]       tile_tag,
  input  logic                      tile_valid,
  output logic                      tile_ready,

  // Buffer write
  output logic                      buf_wr_en,
  output logic [TILE_ADDR_BITS-1:0] buf_wr_addr,
  output logic [TILE_BITS-1:0]      buf_wr_data,

  // Buffer read
  output logic                      buf_rd_en,
  output logic [TILE_ADDR_BITS-1:0] buf_rd_addr,

  // Tag read for the packer
  input  logic [TILE_ADDR_BITS-1:0] tag_addr,
  output logic [TAG_BITS-1:0]       tag_data,

  // Cluster generator
  input  logic                      cluster_busy,
  input  logic [TILE_ADDR_BITS-1:0] cand_release_id,
  output logic                      cluster_start,
  output logic [CAND_ADDR_BITS-1:0] cluster_addr,
  output logic                      cluster_load,

  // Search prefetch
  input  logic [TILE_ADDR_BITS-1:0] search_id,
  input  logic                      tile_take,
  output logic                      next_tile_valid,

  // Output
  input  logic                      code_accept,
  input  logic                      accept_owns_entry,
  input  logic                      code_pending,

  // Status
  output logic [6:0]                occupancy,
  output logic                      busy,
  output logic                      discard_valid,
  output logic [6:0]                discard_count
);

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================
  // After a flush the code past its last accumulate no longer owns an entry,
  // so its acceptance is skipped once.
  logic       accept;
  logic       release_entry;
  logic       skip_accept_q;
  logic [6:0] occupancy_q;

  assign tile_ready    = rst_n && !bist_active && !flush && !occupancy_q[6];
  assign accept        = tile_valid && tile_ready;
  assign release_entry = code_accept && accept_owns_entry && !skip_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + 7'(accept) - 7'(release_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_accept_q <= 1'b0;
    end else if (flush) begin
      skip_accept_q <= code_pending && !code_accept;
    end else if (code_accept) begin
      skip_accept_q <= 1'b0;
    end
  end

  assign occupancy     = occupancy_q;
  assign busy          = (occupancy_q != '0) || code_pending;
  assign discard_valid = flush;
  assign discard_count = occupancy_q - 7'(code_pending && !skip_accept_q);

  // ==========================================================================
  // Input register and buffer write
  // ==========================================================================
  logic                      input_valid_q;
  logic [TILE_BITS-1:0]      input_tile_q;
  logic [TAG_BITS-1:0]       input_tag_q;
  logic [TILE_ADDR_BITS:0]   write_id_q;
  logic                      write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  // The tile and tag registers load on every cycle and have no reset, so
  // tile_valid drives one flop rather than the enables of 408. They are read
  // only in the cycle after an accepted transfer, qualified by input_valid_q.
  always_ff @(posedge clk) begin
    input_tile_q <= tile_data;
    input_tag_q  <= tile_tag;
  end

  assign write = input_valid_q && !flush;

  // The write and cluster pointers carry a wrap bit, since all 64 buffered
  // tiles may still wait for the cluster generator.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_id_q <= '0;
    end else if (write) begin
      write_id_q <= write_id_q + 1'b1;
    end
  end

  assign buf_wr_en   = write;
  assign buf_wr_addr = write_id_q[TILE_ADDR_BITS-1:0];
  assign buf_wr_data = input_tile_q;

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================
  logic [TAG_BITS-1:0] tag_q [TILE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TILE_DEPTH; i++) begin
        tag_q[i] <= '0;
      end
    end else if (write) begin
      tag_q[buf_wr_addr] <= input_tag_q;
    end
  end

  assign tag_data = tag_q[tag_addr];

  // ==========================================================================
  // Cluster start
  // ==========================================================================
  // A block starts when the generator is idle, a buffered tile waits and
  // fewer than 32 blocks hold candidate entries.
  logic                      tile_held_q;
  logic [TILE_ADDR_BITS:0]   cluster_id_q;
  logic [TILE_ADDR_BITS-1:0] cluster_next;
  logic [1:0]                load_pipe_q;
  logic [TILE_ADDR_BITS-1:0] cand_in_use;
  logic                      cluster_idle;

  assign cluster_next  = cluster_id_q[TILE_ADDR_BITS-1:0];
  assign cand_in_use   = cluster_next - cand_release_id;
  assign cluster_idle  = !cluster_busy && (load_pipe_q == '0);
  assign cluster_start = cluster_idle && (cluster_id_q != write_id_q) && (cand_in_use < 6'd32) &&
                         !tile_held_q && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cluster_id_q <= '0;
      load_pipe_q  <= '0;
    end else begin
      load_pipe_q <= {load_pipe_q[0], cluster_start};
      if (cluster_start) begin
        cluster_id_q <= cluster_id_q + 1'b1;
      end
    end
  end

  assign cluster_addr = cluster_id_q[CAND_ADDR_BITS-1:0];
  assign cluster_load = load_pipe_q[1];

  // ==========================================================================
  // Search prefetch
  // ==========================================================================
  // The next block's tile stays in the read register until the search takes
  // it, so no other read is issued meanwhile. Only a tile that the cluster
  // generator has already read is prefetched, else the two would wait on
  // each other.
  logic prefetch;
  logic prefetch_wait_q;

  assign prefetch = !tile_held_q && (search_id != cluster_next) && !cluster_start && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tile_held_q     <= 1'b0;
      prefetch_wait_q <= 1'b0;
    end else begin
      prefetch_wait_q <= prefetch;
      if (prefetch) begin
        tile_held_q <= 1'b1;
      end else if (tile_take) begin
        tile_held_q <= 1'b0;
      end
    end
  end

  assign next_tile_valid = tile_held_q && !prefetch_wait_q;

  // ==========================================================================
  // Buffer read
  // ==========================================================================
  assign buf_rd_en   = cluster_start || prefetch;
  assign buf_rd_addr = cluster_start ? cluster_next : search_id;

endmodule
