// ============================================================================
// tce_packer.sv
// ETC2 bit packing and code output register
// ============================================================================
module tce_packer
  import tce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  logic                      sel_valid,
  input  logic [1:0]                sel_mode,
  input  logic [ERROR_BITS-1:0]     sel_error,
  input  logic [2:0]                sel_entry,
  input  logic [11:0]               sel_color_a,
  input  logic [11:0]               sel_color_b,
  input  logic [INDEX_BITS-1:0]     sel_index,
  input  logic [5:0]                sel_planar_ro,
  input  logic [6:0]                sel_planar_go,
  input  logic [5:0]                sel_planar_bo,
  input  logic [5:0]                sel_planar_rh,
  input  logic [6:0]                sel_planar_gh,
  input  logic [5:0]                sel_planar_bh,
  input  logic [5:0]                sel_planar_rv,
  input  logic [6:0]                sel_planar_gv,
  input  logic [5:0]                sel_planar_bv,
  input  logic [TILE_ADDR_BITS-1:0] sel_block_id,
  input  logic                      sel_owns_entry,

  output logic [TILE_ADDR_BITS-1:0] tag_addr,
  input  logic [TAG_BITS-1:0]       tag_data,

  output logic [CODE_BITS-1:0]      code_data,
  output logic [ERROR_BITS-1:0]     code_error,
  output logic [TAG_BITS-1:0]       code_tag,
  output logic [1:0]                code_mode,
  output logic                      code_valid,
  input  logic                      code_ready,
  output logic                      code_accept,
  output logic [TILE_ADDR_BITS-1:0] accept_block_id,
  output logic                      accept_owns_entry
);

  // ==========================================================================
  // Field functions
  // ==========================================================================

  // Filler and difference sign that force the decoder's overflow test for a
  // field with low value bits u and low difference bits w
  function automatic logic [3:0] overflow_bits(input logic [1:0] u, input logic [1:0] w);
    logic overflow;
    overflow      = (3'(u) + 3'(w)) >= 3'd4;
    overflow_bits = overflow ? 4'b1110 : 4'b0001;
  endfunction

  // Pixel p at column x and row y goes to code position 4x + y
  function automatic logic [31:0] place_indices(input logic [INDEX_BITS-1:0] index, input logic flip);
    place_indices = '0;
    for (int p = 0; p < 16; p++) begin
      place_indices[16 + 4*(p%4) + p/4] = index[2*p+1] ^ flip;
      place_indices[4*(p%4) + p/4]      = index[2*p];
    end
  endfunction

  // ==========================================================================
  // T layout
  // ==========================================================================

  logic [3:0]  t_fill;
  logic [63:0] t_code;

  assign t_fill = overflow_bits(sel_color_a[11:10], sel_color_a[9:8]);

  assign t_code = {t_fill[3:1], sel_color_a[11:10], t_fill[0], sel_color_a[9:8],
                   sel_color_a[7:0], sel_color_b,
                   sel_entry[2:1], 1'b1, sel_entry[0],
                   place_indices(sel_index, 1'b0)};

  // ==========================================================================
  // H layout
  // ==========================================================================

  // The decoder derives entry bit 0 from the base order, so the bases are
  // swapped when their order disagrees with it, which exchanges paints 0-1
  // with 2-3 and flips every index's high bit.
  logic        h_swap;
  logic [11:0] base_1;
  logic [11:0] base_2;
  logic [3:0]  h_fill;
  logic [63:0] h_code;

  assign h_swap = (sel_color_a >= sel_color_b) != sel_entry[0];
  assign base_1 = h_swap ? sel_color_b : sel_color_a;
  assign base_2 = h_swap ? sel_color_a : sel_color_b;
  assign h_fill = overflow_bits({base_1[4], base_1[3]}, base_1[2:1]);

  assign h_code = {base_1[7], base_1[11:8], base_1[7:5], h_fill[3:1], base_1[4], base_1[3],
                   h_fill[0], base_1[2:0], base_2,
                   sel_entry[2], 1'b1, sel_entry[1],
                   place_indices(sel_index, h_swap)};

  // ==========================================================================
  // Planar layout
  // ==========================================================================

  logic [3:0]  p_fill;
  logic [63:0] p_code;

  assign p_fill = overflow_bits(sel_planar_bo[4:3], sel_planar_bo[2:1]);

  assign p_code = {sel_planar_ro[1], sel_planar_ro, sel_planar_go[6], sel_planar_go[1],
                   sel_planar_go[5:0], sel_planar_bo[5], p_fill[3:1], sel_planar_bo[4:3],
                   p_fill[0], sel_planar_bo[2:0], sel_planar_rh[5:1], 1'b1, sel_planar_rh[0],
                   sel_planar_gh, sel_planar_bh, sel_planar_rv, sel_planar_gv, sel_planar_bv};

  logic [63:0] packed_code;

  always_comb begin
    case (sel_mode)
      MODE_T:      packed_code = t_code;
      MODE_H:      packed_code = h_code;
      MODE_PLANAR: packed_code = p_code;
      default:     packed_code = '0;
    endcase
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The selection stays stable until the code is written, so the pack logic
  // works straight from it and only the load strobe waits a cycle to land
  // the code in cycle 5.
  logic load_pending;
  logic pending_owns_entry;
  logic owned_entry;

  assign tag_addr = sel_block_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending       <= 1'b0;
      pending_owns_entry <= 1'b0;
      code_valid         <= 1'b0;
      code_data          <= '0;
      code_error         <= '0;
      code_tag           <= '0;
      code_mode          <= MODE_NONE;
      accept_block_id    <= '0;
      owned_entry        <= 1'b0;
    end else begin
      load_pending       <= sel_valid;
      pending_owns_entry <= sel_owns_entry && !flush;

      if (load_pending) begin
        code_valid        <= 1'b1;
        code_data         <= packed_code;
        code_error        <= sel_error;
        code_tag          <= tag_data;
        code_mode         <= sel_mode;
        accept_block_id   <= sel_block_id;
        owned_entry       <= pending_owns_entry && !flush;
      end else begin
        if (code_ready)
          code_valid <= 1'b0;
        if (flush)
          owned_entry <= 1'b0;
      end
    end
  end

  // A flush frees every entry itself, also in the cycle of an acceptance
  assign code_accept       = code_valid && code_ready;
  assign accept_owns_entry = owned_entry && !flush;

endmodule
