// ============================================================================
// tce_lane_model.sv
// Cycle model of one search lane
// ============================================================================
module tce_lane_model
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
  // Paint table
  // ==========================================================================

  localparam int DISTANCES [8] = '{3, 6, 11, 16, 23, 32, 41, 64};

  typedef logic [3:0][2:0][7:0] paints_t;

  function automatic logic [7:0] clamp(input int value);
    clamp = (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
  endfunction

  // H windows paint a+d, a-d, b+d, b-d and T windows a, b+d, b, b-d
  function automatic paints_t paints_of(input logic mode, input logic [11:0] color_a,
                                        input logic [11:0] color_b, input int step);
    paints_t paints;
    for (int c = 0; c < 3; c++) begin
      int a;
      int b;
      a = 17 * int'(color_a[11-4*c -: 4]);
      b = 17 * int'(color_b[11-4*c -: 4]);
      paints[0][c] = mode ? clamp(a + step) : clamp(a);
      paints[1][c] = mode ? clamp(a - step) : clamp(b + step);
      paints[2][c] = mode ? clamp(b + step) : clamp(b);
      paints[3][c] = clamp(b - step);
    end
    return paints;
  endfunction

  // ==========================================================================
  // Nearest paint
  // ==========================================================================

  typedef struct packed {
    logic [17:0] distance;
    logic [1:0]  paint;
    logic        valid;
    logic        first;
    logic        last;
    logic        ok;
  } result_t;

  // Paint k is owned when it comes from the pixel's own base color. An owned
  // paint wins a tie on distance, then the lower paint.
  function automatic logic [3:0] owned_of(input logic mode, input logic member_a);
    logic [3:0] from_a;
    from_a = mode ? 4'b0011 : 4'b0001;
    return member_a ? from_a : ~from_a;
  endfunction

  function automatic result_t nearest(input logic [23:0] pixel, input paints_t paints,
                                      input logic [3:0] owned);
    result_t result;
    int      best_key;
    result   = '0;
    best_key = -1;
    for (int k = 0; k < 4; k++) begin
      int sum;
      int key;
      sum = 0;
      for (int c = 0; c < 3; c++) begin
        int difference;
        difference = int'(pixel[23-8*c -: 8]) - int'(paints[k][c]);
        sum += difference * difference;
      end
      key = 2 * sum + (owned[k] ? 0 : 1);
      if (best_key < 0 || key < best_key) begin
        best_key        = key;
        result.distance = 18'(sum);
        result.paint    = 2'(k);
      end
    end
    return result;
  endfunction

  // The lane's cleared ownership flags read as paints 2 and 3 owned, so a
  // cleared stage carries paint 2 at distance 0, while the nearest-paint
  // register itself clears to paint 0.
  localparam logic [3:0] CLEARED_OWNED = 4'b1100;

  result_t cleared;
  assign cleared = nearest('0, '0, CLEARED_OWNED);

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [2:0] entry;
  logic       window_ok;
  paints_t    paints;
  paints_t    paints_next;
  result_t    fresh;

  assign entry       = 3'(LANE) + ((PASSES > 1) ? {bc_pass, 2'b00} : 3'd0);

  // An H window with equal base colors can only code an odd entry
  assign window_ok   = !(bc_mode && (bc_color_a == bc_color_b) && !entry[0]);

  assign paints_next = (bc_valid && bc_first)
                       ? paints_of(bc_mode, bc_color_a, bc_color_b, DISTANCES[entry])
                       : paints;

  always_comb begin
    fresh       = nearest(bc_pixel, paints_next, owned_of(bc_mode, bc_mask[bc_pixel_index]));
    fresh.valid = bc_valid;
    fresh.first = bc_first;
    fresh.last  = bc_last;
    fresh.ok    = window_ok;
  end

  // Stage 5 is the nearest-paint register, read by the accumulate
  result_t stage [1:5];
  logic    window_open;
  logic    window_done;

  assign window_done = stage[5].valid && stage[5].last && (stage[5].first || window_open) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paints      <= '0;
      for (int s = 1; s < 5; s++)
        stage[s] <= cleared;
      stage[5]    <= '0;
      res_error   <= '0;
      res_index   <= '0;
      window_open <= 1'b0;
      res_valid   <= 1'b0;
      res_ok      <= 1'b0;
    end else begin
      paints   <= paints_next;
      stage[1] <= fresh;
      for (int s = 2; s <= 5; s++)
        stage[s] <= stage[s-1];
      if (flush)
        for (int s = 1; s <= 5; s++)
          stage[s].valid <= 1'b0;

      res_error <= stage[5].first ? ERROR_BITS'(stage[5].distance)
                                  : res_error + ERROR_BITS'(stage[5].distance);
      res_index <= {stage[5].paint, res_index[INDEX_BITS-1:2]};

      if (flush)
        window_open <= 1'b0;
      else if (stage[5].valid)
        window_open <= (stage[5].first || window_open) && !stage[5].last;

      res_valid <= window_done;
      res_ok    <= stage[5].ok;
    end
  end

endmodule
