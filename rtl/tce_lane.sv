// ============================================================================
// tce_lane.sv
// One search lane: paints, nearest paint, error accumulate
// ============================================================================
module tce_lane
  import tce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  input  logic                  bc_valid,
  input  logic                  bc_first,
  input  logic                  bc_last,
  input  logic [23:0]           bc_pixel,
  input  logic [3:0]            bc_pixel_index,
  input  logic                  bc_mode,
  input  logic                  bc_pass,
  input  logic [11:0]           bc_color_a,
  input  logic [11:0]           bc_color_b,
  input  logic [15:0]           bc_mask,

  output logic                  res_valid,
  output logic [ERROR_BITS-1:0] res_error,
  output logic [INDEX_BITS-1:0] res_index,
  output logic                  res_ok
);

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic logic [7:0] add_clamp(input logic [7:0] value, input logic [6:0] delta);
    logic [8:0] sum;
    sum = {1'b0, value} + {2'b00, delta};
    add_clamp = sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic logic [7:0] sub_clamp(input logic [7:0] value, input logic [6:0] delta);
    logic [8:0] difference;
    difference = {1'b0, value} - {2'b00, delta};
    sub_clamp = difference[8] ? 8'h00 : difference[7:0];
  endfunction

  // Both differences are formed in parallel and the borrow of the first
  // picks the positive one.
  function automatic logic [7:0] absolute_difference(input logic [7:0] x, input logic [7:0] y);
    logic [8:0] forward;
    logic [7:0] backward;
    forward             = {1'b0, x} - {1'b0, y};
    backward            = y - x;
    absolute_difference = forward[8] ? backward : forward[7:0];
  endfunction

  // The square is built as a folded partial-product matrix (each cross term
  // x[j]x[k] appears once at weight 2^(j+k+1), neighbouring terms merged into
  // the diagonal), so the sum is one carry-save tree of height four.
  function automatic logic [15:0] square(input logic [7:0] x);
    logic [15:0] diagonal;
    logic [15:0] partial [6];
    diagonal    = '0;
    diagonal[0] = x[0];
    for (int i = 1; i < 8; i++) begin
      diagonal[2*i]   = x[i] & ~x[i-1];
      diagonal[2*i+1] = x[i] &  x[i-1];
    end
    for (int j = 0; j < 6; j++) begin
      partial[j] = '0;
      for (int k = j + 2; k < 8; k++)
        partial[j][j+k+1] = x[j] & x[k];
    end
    square = diagonal + partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + partial[5];
  endfunction

  // ==========================================================================
  // Stage 1: paints at the first pixel, pixel register
  // ==========================================================================

  logic [2:0] entry;
  logic [6:0] step;
  logic       member_a;
  logic       window_ok;

  assign entry     = 3'(LANE) + ((PASSES > 1) ? {bc_pass, 2'b00} : 3'd0);
  assign step      = distance(entry);
  assign member_a  = bc_mask[bc_pixel_index];
  assign window_ok = !(bc_mode && (bc_color_a == bc_color_b) && !entry[0]);

  logic [7:0] paint_next [4][3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = {2{bc_color_a[11-4*c -: 4]}};
      b = {2{bc_color_b[11-4*c -: 4]}};
      paint_next[0][c] = bc_mode ? add_clamp(a, step) : a;
      paint_next[1][c] = bc_mode ? sub_clamp(a, step) : add_clamp(b, step);
      paint_next[2][c] = bc_mode ? add_clamp(b, step) : b;
      paint_next[3][c] = sub_clamp(b, step);
    end
  end

  logic [7:0] paint [4][3];
  logic [7:0] pixel [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 3; c++)
          paint[k][c] <= '0;
      for (int c = 0; c < 3; c++)
        pixel[c] <= '0;
    end else begin
      if (bc_valid && bc_first)
        for (int k = 0; k < 4; k++)
          for (int c = 0; c < 3; c++)
            paint[k][c] <= paint_next[k][c];
      for (int c = 0; c < 3; c++)
        pixel[c] <= bc_pixel[23-8*c -: 8];
    end
  end

  // Pixel flags by stage
  logic [5:1] valid_pipe;
  logic [5:1] first_pipe;
  logic [5:1] last_pipe;
  logic [5:1] ok_pipe;
  logic [4:1] member_a_pipe;
  logic [4:1] paint1_owned_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe        <= '0;
      first_pipe        <= '0;
      last_pipe         <= '0;
      ok_pipe           <= '0;
      member_a_pipe     <= '0;
      paint1_owned_pipe <= '0;
    end else begin
      valid_pipe        <= flush ? '0 : {valid_pipe[4:1], bc_valid};
      first_pipe        <= {first_pipe[4:1], bc_first};
      last_pipe         <= {last_pipe[4:1], bc_last};
      ok_pipe           <= {ok_pipe[4:1], window_ok};
      member_a_pipe     <= {member_a_pipe[3:1], member_a};
      paint1_owned_pipe <= {paint1_owned_pipe[3:1], bc_mode ? member_a : !member_a};
    end
  end

  // ==========================================================================
  // Stage 2: channel differences
  // ==========================================================================

  logic [7:0] magnitude [4][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 3; c++)
          magnitude[k][c] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 3; c++)
          magnitude[k][c] <= absolute_difference(pixel[c], paint[k][c]);
    end
  end

  // ==========================================================================
  // Stage 3: squares
  // ==========================================================================

  logic [15:0] squared [4][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 3; c++)
          squared[k][c] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 3; c++)
          squared[k][c] <= square(magnitude[k][c]);
    end
  end

  // ==========================================================================
  // Stage 4: channel sums
  // ==========================================================================

  logic [17:0] paint_distance [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        paint_distance[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        paint_distance[k] <= 18'(squared[k][0]) + 18'(squared[k][1]) + 18'(squared[k][2]);
    end
  end

  // ==========================================================================
  // Stage 5: nearest paint
  // ==========================================================================

  // A paint loses a tie on distance when it belongs to the other color, so
  // its key carries the inverted ownership bit below the distance. Paint j
  // beats paint k (j < k) when its key is lower or equal.
  logic [3:0]  owned;
  logic [18:0] paint_key [4];
  logic [3:0]  beats     [4];
  logic [3:0]  winner;
  logic [17:0] nearest_distance;
  logic [1:0]  nearest_paint;

  assign owned = {!member_a_pipe[4], !member_a_pipe[4], paint1_owned_pipe[4], member_a_pipe[4]};

  always_comb begin
    for (int k = 0; k < 4; k++)
      paint_key[k] = {paint_distance[k], !owned[k]};

    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++)
        beats[j][k] = (j < k) && (paint_key[j] <= paint_key[k]);

    for (int k = 0; k < 4; k++) begin
      winner[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k)
          winner[k] = winner[k] && !beats[j][k];
        else if (j > k)
          winner[k] = winner[k] && beats[k][j];
      end
    end

    nearest_distance = '0;
    for (int k = 0; k < 4; k++)
      nearest_distance = nearest_distance | (winner[k] ? paint_distance[k] : 18'd0);
    nearest_paint = {winner[3] | winner[2], winner[3] | winner[1]};
  end

  logic [17:0] chosen_distance;
  logic [1:0]  chosen_paint;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_distance <= '0;
      chosen_paint    <= '0;
    end else begin
      chosen_distance <= nearest_distance;
      chosen_paint    <= nearest_paint;
    end
  end

  // ==========================================================================
  // Stage 6: accumulate and result
  // ==========================================================================

  logic [INDEX_BITS-1:0] index_shift;
  logic                  window_open;
  logic                  window_done;

  assign window_done = valid_pipe[5] && last_pipe[5] && (first_pipe[5] || window_open) && !flush;

  // The accumulator is the result register. It and the index shift register
  // run without an enable, which keeps the loop short: a window's pixels are
  // contiguous and its first pixel clears the sum. Results are therefore
  // valid only in the res_valid cycle, when the compare tree takes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_error   <= '0;
      index_shift <= '0;
    end else begin
      res_error <= first_pipe[5] ? ERROR_BITS'(chosen_distance)
                                 : res_error + ERROR_BITS'(chosen_distance);
      index_shift <= {chosen_paint, index_shift[INDEX_BITS-1:2]};
    end
  end

  assign res_index = index_shift;

  // A window whose first pixel was dropped by a flush stays closed, so any of
  // its later pixels still on the broadcast never raise res_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      res_valid   <= 1'b0;
      res_ok      <= 1'b0;
    end else begin
      if (flush)
        window_open <= 1'b0;
      else if (valid_pipe[5])
        window_open <= (first_pipe[5] || window_open) && !last_pipe[5];

      res_valid <= window_done;
      res_ok    <= ok_pipe[5];
    end
  end

endmodule
