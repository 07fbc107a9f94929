// ============================================================================
// tce_cluster.sv
// Two-group splits, RGB444 centroids, T and H candidates
// ============================================================================
module tce_cluster
  import tce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic                                  load,
  input  logic [TILE_BITS-1:0]                  tile,
  output logic                                  busy,
  output logic                                  cand_valid,
  output logic [CAND_SLOTS-1:0][CAND_BITS-1:0]  cand_t,
  output logic [CAND_SLOTS-1:0][CAND_BITS-1:0]  cand_h
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // The count runs in passes of 16 cycles. Pass 0 sums the tile, passes 1 to 4
  // split axes 0 to 3, and each axis is quantized during the following pass.
  // The candidates are complete after the rank write of axis 3 in pass 5.
  localparam int         COLOR_BITS = 24 * CAND_SLOTS;
  localparam int         RANK_BITS  = 6 * CAND_SLOTS;
  localparam logic [6:0] LAST_COUNT = 7'(16 * 5 + 12);

  logic       busy_q;
  logic [6:0] count_q;
  logic       cand_valid_q;
  logic [2:0] pass;
  logic [3:0] pixel;
  logic       sum_pass_q;
  logic       sum_first_q;
  logic       axis_pass;
  logic       quant_pass;
  logic [1:0] axis;

  assign pass       = count_q[6:4];
  assign pixel      = count_q[3:0];
  assign axis_pass  = busy_q && (pass >= 3'd1) && (pass <= 3'd4);
  assign quant_pass = busy_q && (pass >= 3'd2);
  assign axis       = 2'(pass - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy_q       <= 1'b0;
      count_q      <= '0;
      sum_pass_q   <= 1'b0;
      sum_first_q  <= 1'b0;
      cand_valid_q <= 1'b0;
    end else begin
      sum_pass_q   <= load || (sum_pass_q && (pixel != 4'd15));
      sum_first_q  <= load;
      cand_valid_q <= busy_q && (count_q == LAST_COUNT);

      if (load) begin
        busy_q  <= 1'b1;
        count_q <= '0;
      end else if (busy_q) begin
        busy_q  <= !cand_valid_q;
        count_q <= count_q + 7'd1;
      end
    end
  end

  assign busy       = busy_q;
  assign cand_valid = cand_valid_q;

  // ==========================================================================
  // Tile register
  // ==========================================================================
  // The tile rotates by one pixel a cycle, so pixel (count mod 16) sits in the
  // bottom slot and the previous pixel in the top slot.
  logic [TILE_BITS-1:0] tile_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_q <= '0;
    end else if (load) begin
      tile_q <= tile;
    end else if (busy_q) begin
      tile_q <= {tile_q[23:0], tile_q[TILE_BITS-1:24]};
    end
  end

  logic [23:0] pixel_now;
  logic [23:0] pixel_prev;

  assign pixel_now  = tile_q[23:0];
  assign pixel_prev = tile_q[TILE_BITS-1:TILE_BITS-24];

  // ==========================================================================
  // Membership
  // ==========================================================================
  // 16 v > S holds exactly when v > floor(S / 16), so only the top bits of each
  // axis sum are compared.
  logic [13:0]      sum_axis0_q;
  logic [2:0][11:0] sum_q;
  logic [9:0]       value_now;
  logic [9:0]       axis_value;
  logic [9:0]       axis_limit;
  logic             member;

  assign value_now = 10'(pixel_now[23:16]) + 10'(pixel_now[15:8]) + 10'(pixel_now[7:0]);

  always_comb begin
    case (axis)
      2'd0: begin
        axis_value = value_now;
        axis_limit = sum_axis0_q[13:4];
      end
      2'd1: begin
        axis_value = 10'(pixel_now[23:16]);
        axis_limit = 10'(sum_q[0][11:4]);
      end
      2'd2: begin
        axis_value = 10'(pixel_now[15:8]);
        axis_limit = 10'(sum_q[1][11:4]);
      end
      default: begin
        axis_value = 10'(pixel_now[7:0]);
        axis_limit = 10'(sum_q[2][11:4]);
      end
    endcase
  end

  assign member = axis_value > axis_limit;

  // Split stage flags, one cycle behind the membership compare
  logic member_q;
  logic split_valid_q;
  logic split_first_q;
  logic split_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      member_q      <= 1'b0;
      split_valid_q <= 1'b0;
      split_first_q <= 1'b0;
      split_last_q  <= 1'b0;
    end else begin
      member_q      <= member;
      split_valid_q <= axis_pass;
      split_first_q <= axis_pass && (pixel == 4'd0);
      split_last_q  <= axis_pass && (pixel == 4'd15);
    end
  end

  // ==========================================================================
  // Channel sums
  // ==========================================================================
  // The sum pass adds the current pixel, a split adds the previous pixel when
  // it is a member. The accumulators end as the tile sums after pass 0 and as
  // the upper group sums after each split.
  logic             accumulate;
  logic             clear;
  logic [23:0]      addend;
  logic [2:0][11:0] channel_q;
  logic [2:0][11:0] channel_next;
  logic [2:0][11:0] upper_sum_q;
  logic [4:0]       upper_count_q;
  logic [4:0]       upper_count_next;
  logic [4:0]       upper_size_q;
  logic [3:0]       swap_q;

  assign accumulate = sum_pass_q || split_valid_q;
  assign clear      = sum_first_q || split_first_q;
  assign addend     = sum_pass_q ? pixel_now : (pixel_prev & {24{member_q}});

  for (genvar c = 0; c < 3; c++) begin : g_channel
    assign channel_next[c] = (clear ? 12'd0 : channel_q[c]) + 12'(addend[23-8*c -: 8]);
  end

  assign upper_count_next = (split_first_q ? 5'd0 : upper_count_q) + 5'(member_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_axis0_q   <= '0;
      channel_q     <= '0;
      sum_q         <= '0;
      upper_sum_q   <= '0;
      upper_count_q <= '0;
      upper_size_q  <= '0;
      swap_q        <= '0;
    end else begin
      if (sum_pass_q) begin
        sum_axis0_q <= (sum_first_q ? 14'd0 : sum_axis0_q) + 14'(value_now);
      end

      if (accumulate) begin
        channel_q <= channel_next;
      end

      if (sum_pass_q && (pixel == 4'd15)) begin
        sum_q <= channel_next;
      end

      if (split_valid_q) begin
        upper_count_q <= upper_count_next;
      end

      // T candidates take color A from the lower group when it is the smaller
      if (split_last_q) begin
        upper_sum_q  <= channel_next;
        upper_size_q <= upper_count_next;
        swap_q       <= {upper_count_next > 5'd8, swap_q[3:1]};
      end
    end
  end

  // ==========================================================================
  // Membership masks
  // ==========================================================================
  logic [4*PIXELS-1:0] mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (split_valid_q) begin
      mask_q <= {member_q, mask_q[4*PIXELS-1:1]};
    end
  end

  // ==========================================================================
  // Centroid operands
  // ==========================================================================
  // Pixels 1 to 6 of the pass after a split feed the divider in the order red
  // lower, red upper, green lower, green upper, blue lower, blue upper. The
  // selects are decoded a cycle ahead to keep the count off the subtract path.
  logic [1:0]  feed_channel_q;
  logic        feed_upper_q;
  logic [11:0] group_sum;
  logic [11:0] group_sum_q;
  logic [4:0]  group_size_q;

  assign group_sum = feed_upper_q ? upper_sum_q[feed_channel_q] : sum_q[feed_channel_q] - upper_sum_q[feed_channel_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_channel_q <= '0;
      feed_upper_q   <= 1'b0;
      group_sum_q    <= '0;
      group_size_q   <= '0;
    end else begin
      case (pixel)
        4'd0, 4'd1: feed_channel_q <= 2'd0;
        4'd2, 4'd3: feed_channel_q <= 2'd1;
        default:    feed_channel_q <= 2'd2;
      endcase

      feed_upper_q <= pixel[0];
      group_sum_q  <= group_sum;
      group_size_q <= feed_upper_q ? upper_size_q : 5'd16 - upper_size_q;
    end
  end

  // ==========================================================================
  // Quantizing divider
  // ==========================================================================
  // q = floor((2s + 17n) / (34n)) in four restoring steps, one a cycle. The
  // terms 17n and 34n << i are ORs of shifted n, because n <= 16 never sets
  // bits 0 and 4 together.
  logic [13:0]     numerator_q;
  logic [12:0]     remainder3_q;
  logic [11:0]     remainder2_q;
  logic [10:0]     remainder1_q;
  logic            quotient3_q;
  logic [1:0]      quotient2_q;
  logic [2:0]      quotient1_q;
  logic            quotient0;
  logic [3:0][4:0] size_q;
  logic [13:0]     divisor3;
  logic [12:0]     divisor2;
  logic [11:0]     divisor1;
  logic [10:0]     divisor0;
  logic [14:0]     difference3;
  logic [13:0]     difference2;
  logic [12:0]     difference1;

  assign divisor3    = {1'b0, size_q[0], 8'd0} | {5'd0, size_q[0], 4'd0};
  assign divisor2    = {1'b0, size_q[1], 7'd0} | {5'd0, size_q[1], 3'd0};
  assign divisor1    = {1'b0, size_q[2], 6'd0} | {5'd0, size_q[2], 2'd0};
  assign divisor0    = {1'b0, size_q[3], 5'd0} | {5'd0, size_q[3], 1'd0};
  assign difference3 = {1'b0, numerator_q}  - {1'b0, divisor3};
  assign difference2 = {1'b0, remainder3_q} - {1'b0, divisor2};
  assign difference1 = {1'b0, remainder2_q} - {1'b0, divisor1};
  assign quotient0   = remainder1_q >= divisor0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerator_q  <= '0;
      remainder3_q <= '0;
      remainder2_q <= '0;
      remainder1_q <= '0;
      quotient3_q  <= '0;
      quotient2_q  <= '0;
      quotient1_q  <= '0;
      size_q       <= '0;
    end else begin
      numerator_q  <= {1'b0, group_sum_q, 1'b0} + ({5'd0, group_size_q, 4'd0} | {9'd0, group_size_q});
      size_q[0]    <= group_size_q;

      remainder3_q <= 13'(difference3[14] ? numerator_q : difference3[13:0]);
      quotient3_q  <= !difference3[14];
      size_q[1]    <= size_q[0];

      remainder2_q <= 12'(difference2[13] ? remainder3_q : difference2[12:0]);
      quotient2_q  <= {quotient3_q, !difference2[13]};
      size_q[2]    <= size_q[1];

      remainder1_q <= 11'(difference1[12] ? remainder2_q : difference1[11:0]);
      quotient1_q  <= {quotient2_q, !difference1[12]};
      size_q[3]    <= size_q[2];
    end
  end

  // ==========================================================================
  // Colors and rank
  // ==========================================================================
  // Each quotient shifts into the color chain five cycles after its feed. An
  // empty upper group repeats the lower component shifted in the cycle before.
  logic [COLOR_BITS-1:0] color_q;
  logic [RANK_BITS-1:0]  rank_q;
  logic [23:0]           color_head;
  logic [3:0]            component;
  logic                  color_shift;
  logic                  rank_shift;
  logic [2:0][4:0]       delta;
  logic [5:0]            rank;

  assign color_head  = color_q[COLOR_BITS-1 -: 24];
  assign component   = (size_q[3] == 5'd0) ? color_head[23:20] : {quotient1_q, quotient0};
  assign color_shift = quant_pass && (pixel >= 4'd6) && (pixel <= 4'd11);
  assign rank_shift  = quant_pass && (pixel == 4'd12);

  // Absolute differences fold the +1 of each negation into the sum
  for (genvar c = 0; c < 3; c++) begin : g_delta
    assign delta[c] = {1'b0, color_head[8*c+7 -: 4]} - {1'b0, color_head[8*c+3 -: 4]};
  end

  assign rank = 6'(delta[0][3:0] ^ {4{delta[0][4]}})
              + 6'(delta[1][3:0] ^ {4{delta[1][4]}})
              + 6'(delta[2][3:0] ^ {4{delta[2][4]}})
              + 6'(delta[0][4]) + 6'(delta[1][4]) + 6'(delta[2][4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_q <= '0;
      rank_q  <= '0;
    end else begin
      if (color_shift) begin
        color_q <= {component, color_q[COLOR_BITS-1:4]};
      end

      if (rank_shift) begin
        rank_q <= {rank, rank_q[RANK_BITS-1:6]};
      end
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================
  for (genvar k = 0; k < CAND_SLOTS; k++) begin : g_candidate
    logic [11:0] upper_color;
    logic [11:0] lower_color;
    logic [15:0] mask;
    logic [5:0]  split_rank;

    assign upper_color = {color_q[24*k+7 -: 4], color_q[24*k+15 -: 4], color_q[24*k+23 -: 4]};
    assign lower_color = {color_q[24*k+3 -: 4], color_q[24*k+11 -: 4], color_q[24*k+19 -: 4]};
    assign mask        = mask_q[16*k +: 16];
    assign split_rank  = rank_q[6*k +: 6];

    assign cand_h[k] = {upper_color, lower_color, mask, split_rank};
    assign cand_t[k] = swap_q[k] ? {lower_color, upper_color, ~mask, split_rank} : cand_h[k];
  end

endmodule
