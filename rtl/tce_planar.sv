// ============================================================================
// tce_planar.sv
// Planar least-squares fit, RGB676 rounding, planar error
// ============================================================================
module tce_planar
  import tce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  input  logic                  start,
  input  logic [TILE_BITS-1:0]  tile,

  output logic                  busy,
  output logic                  done,
  output logic [ERROR_BITS-1:0] error,
  output logic [5:0]            ro,
  output logic [6:0]            go,
  output logic [5:0]            bo,
  output logic [5:0]            rh,
  output logic [6:0]            gh,
  output logic [5:0]            bh,
  output logic [5:0]            rv,
  output logic [6:0]            gv,
  output logic [5:0]            bv
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          WORK_BITS  = 22;
  localparam logic [21:0] ROUND_HALF = 22'd10200;
  localparam logic [15:0] DIVISOR    = 16'd20400;

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic logic [7:0] expand(input logic [6:0] code, input int bits);
    if (bits == 7)
      expand = {code[6:0], code[6]};
    else
      expand = {code[5:0], code[5:4]};
  endfunction

  // Each cross term x[j]x[k] appears once at weight 2^(j+k+1), and the
  // neighbouring cross terms are folded into the diagonal.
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
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SUM,
    PHASE_FIT,
    PHASE_PLANE
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       sum_valid_next;

  always_comb begin
    phase_next = phase;
    count_next = count + 6'd1;
    if (flush) begin
      phase_next = PHASE_IDLE;
      count_next = '0;
    end else if (start) begin
      phase_next = PHASE_SUM;
      count_next = 6'd1;
    end else begin
      unique case (phase)
        PHASE_IDLE: begin
          count_next = count;
        end
        PHASE_SUM: begin
          if (count == 6'd16) begin
            phase_next = PHASE_FIT;
            count_next = '0;
          end
        end
        PHASE_FIT: begin
          if (count == 6'd40) begin
            phase_next = PHASE_PLANE;
            count_next = '0;
          end
        end
        PHASE_PLANE: begin
          if (count == 6'd18) begin
            phase_next = PHASE_IDLE;
            count_next = '0;
          end
        end
        default: ;
      endcase
    end
  end

  assign sum_valid_next = !flush && (start || (phase == PHASE_SUM && count < 6'd16));

  // Pixel read order. The sums read the rows bottom up, so that adding the
  // running sum at each row start weights every row by y. The plane pass
  // reads the rows top down with odd rows right to left, so that the plane
  // value moves by one gradient per pixel and needs no row register.
  logic [3:0] read_count;
  logic       plane_read;
  logic [1:0] read_x;
  logic [1:0] read_y;

  assign read_count = start ? 4'd0 : count[3:0];
  assign plane_read = (phase == PHASE_PLANE) && !start;
  assign read_y     = plane_read ? read_count[3:2] : ~read_count[3:2];
  assign read_x     = (plane_read && read_count[2]) ? ~read_count[1:0] : read_count[1:0];

  // Work register operations
  localparam int OP_SUM_X            = 0;
  localparam int OP_ORIGIN_FIRST     = 1;
  localparam int OP_MINUS_SIX_X      = 2;
  localparam int OP_MINUS_SIX_Y      = 3;
  localparam int OP_HORIZONTAL_FIRST = 4;
  localparam int OP_VERTICAL_FIRST   = 5;
  localparam int OP_SCALE            = 6;
  localparam int OP_DIVIDE           = 7;
  localparam int OP_PLANE_FIRST      = 8;
  localparam int OP_PLANE_STEP       = 9;
  localparam int OPS                 = 10;

  // Schedule, decoded one cycle ahead. Each fit term takes its numerator,
  // the scale and seven quotient bits. Numerator and scale operations take
  // two cycles: the first settles the carry out of the adder's low half, and
  // the work register is written in the second.
  logic [OPS-1:0] op_next;
  logic           settle_next;
  logic [2:0]     code_write_next;

  always_comb begin
    op_next         = '0;
    settle_next     = 1'b0;
    code_write_next = '0;
    if (phase_next == PHASE_FIT) begin
      unique case (count_next)
        6'd0,  6'd1:  op_next[OP_ORIGIN_FIRST]     = 1'b1;
        6'd2,  6'd3:  op_next[OP_MINUS_SIX_X]      = 1'b1;
        6'd4,  6'd5:  op_next[OP_MINUS_SIX_Y]      = 1'b1;
        6'd15, 6'd16: op_next[OP_HORIZONTAL_FIRST] = 1'b1;
        6'd17, 6'd18: op_next[OP_MINUS_SIX_Y]      = 1'b1;
        6'd28, 6'd29: op_next[OP_VERTICAL_FIRST]   = 1'b1;
        6'd30, 6'd31: op_next[OP_MINUS_SIX_X]      = 1'b1;
        6'd6,  6'd7,
        6'd19, 6'd20,
        6'd32, 6'd33: op_next[OP_SCALE]            = 1'b1;
        default:      op_next[OP_DIVIDE]           = 1'b1;
      endcase
      unique case (count_next)
        6'd0,  6'd2,  6'd4,  6'd6,
        6'd15, 6'd17, 6'd19,
        6'd28, 6'd30, 6'd32: settle_next = 1'b1;
        default:             settle_next = 1'b0;
      endcase
      code_write_next[0] = (count_next == 6'd14);
      code_write_next[1] = (count_next == 6'd27);
      code_write_next[2] = (count_next == 6'd40);
    end else if (phase_next == PHASE_PLANE && count_next < 6'd16) begin
      op_next[OP_PLANE_FIRST] = (count_next == 6'd0);
      op_next[OP_PLANE_STEP]  = (count_next != 6'd0);
    end else if (sum_valid_next) begin
      op_next[OP_SUM_X] = 1'b1;
    end
  end

  // Adder operand selects, registered so that no decode precedes the adder.
  // Operand c is subtracted except for the pixel term of the x sum, and the
  // x sum leaves out the work register at the first pixel instead of
  // clearing it.
  typedef struct packed {
    logic a_work;
    logic a_sum_s;
    logic a_sum_x;
    logic a_sum_y;
    logic a_scale;
    logic b_pixel;
    logic b_sum_s;
    logic b_sum_x;
    logic b_sum_y;
    logic b_round;
    logic b_plane_first;
    logic b_origin;
    logic b_horizontal;
    logic b_vertical;
    logic c_pixel;
    logic c_sum_s;
    logic c_sum_x;
    logic c_sum_y;
    logic c_work;
    logic c_origin;
    logic c_horizontal;
    logic carry;
  } select_t;

  select_t select_next;
  logic    row_change;
  logic    leftward;

  assign row_change = (count_next[1:0] == 2'd0);
  assign leftward   = count_next[2];

  always_comb begin
    select_next               = '0;
    select_next.a_work        = (op_next[OP_SUM_X] && !start) || op_next[OP_MINUS_SIX_X] || op_next[OP_MINUS_SIX_Y]
                             || op_next[OP_PLANE_STEP];
    select_next.a_sum_s       = op_next[OP_ORIGIN_FIRST];
    select_next.a_sum_x       = op_next[OP_HORIZONTAL_FIRST];
    select_next.a_sum_y       = op_next[OP_VERTICAL_FIRST];
    select_next.a_scale       = op_next[OP_SCALE];
    select_next.b_pixel       = op_next[OP_SUM_X] && read_x[0];
    select_next.b_sum_s       = op_next[OP_ORIGIN_FIRST];
    select_next.b_sum_x       = op_next[OP_MINUS_SIX_X] || op_next[OP_HORIZONTAL_FIRST];
    select_next.b_sum_y       = op_next[OP_MINUS_SIX_Y] || op_next[OP_VERTICAL_FIRST];
    select_next.b_round       = op_next[OP_SCALE];
    select_next.b_plane_first = op_next[OP_PLANE_FIRST];
    select_next.b_origin      = op_next[OP_PLANE_STEP] && !row_change && leftward;
    select_next.b_horizontal  = op_next[OP_PLANE_STEP] && !row_change && !leftward;
    select_next.b_vertical    = op_next[OP_PLANE_STEP] && row_change;
    select_next.c_pixel       = op_next[OP_SUM_X] && read_x[1];
    select_next.c_sum_s       = op_next[OP_ORIGIN_FIRST] || op_next[OP_HORIZONTAL_FIRST] || op_next[OP_VERTICAL_FIRST];
    select_next.c_sum_x       = op_next[OP_MINUS_SIX_X];
    select_next.c_sum_y       = op_next[OP_MINUS_SIX_Y];
    select_next.c_work        = op_next[OP_SCALE];
    select_next.c_origin      = op_next[OP_PLANE_STEP] && (row_change || !leftward);
    select_next.c_horizontal  = op_next[OP_PLANE_STEP] && !row_change && leftward;
    select_next.carry         = op_next[OP_ORIGIN_FIRST] || op_next[OP_MINUS_SIX_X] || op_next[OP_MINUS_SIX_Y]
                             || op_next[OP_HORIZONTAL_FIRST] || op_next[OP_VERTICAL_FIRST] || op_next[OP_SCALE]
                             || op_next[OP_PLANE_STEP];
  end

  logic       sum_valid;
  logic       row_add;
  select_t    select;
  logic       work_load;
  logic       divide;
  logic       scale;
  logic       load_x;
  logic [2:0] code_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      count      <= '0;
      sum_valid  <= 1'b0;
      row_add    <= 1'b0;
      select     <= '0;
      work_load  <= 1'b0;
      divide     <= 1'b0;
      scale      <= 1'b0;
      load_x     <= 1'b0;
      code_write <= '0;
    end else begin
      phase      <= phase_next;
      count      <= count_next;
      sum_valid  <= sum_valid_next;
      row_add    <= sum_valid_next && read_x == 2'd0 && read_y != 2'd3;
      select     <= select_next;
      work_load  <= (op_next != '0) && !op_next[OP_DIVIDE] && !settle_next;
      divide     <= op_next[OP_DIVIDE];
      scale      <= op_next[OP_SCALE] && settle_next;
      load_x     <= op_next[OP_ORIGIN_FIRST] && settle_next;
      code_write <= code_write_next;
    end
  end

  // Status. The tile is last read at plane count 15, and the error of the
  // pixel read at count c reaches the accumulator at count c + 3.
  logic accumulate;

  assign accumulate = (phase == PHASE_PLANE) && (count >= 6'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (phase == PHASE_PLANE && count == 6'd15)
        busy <= 1'b0;
      if (start)
        done <= 1'b0;
      else if (phase == PHASE_PLANE && count == 6'd18)
        done <= 1'b1;
    end
  end

  // ==========================================================================
  // Pixel register
  // ==========================================================================

  logic [23:0] pixel;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel <= '0;
    else
      pixel <= tile[24*{read_y, read_x} +: 24];
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [6:0]  code_origin     [3];
  logic [6:0]  code_horizontal [3];
  logic [6:0]  code_vertical   [3];
  logic [15:0] squared         [3];

  for (genvar ch = 0; ch < 3; ch++) begin : channel
    localparam int BITS = (ch == 1) ? 7 : 6;

    logic [7:0]           component;
    logic [WORK_BITS-1:0] work;

    assign component = pixel[23-8*ch -: 8];

    // Tile sums, the x sum in the work register until the fit starts
    logic [11:0] sum_s;
    logic [12:0] sum_x;
    logic [12:0] sum_y;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        sum_s <= '0;
        sum_y <= '0;
      end else if (sum_valid) begin
        sum_s <= sum_s + 12'(component);
        if (row_add)
          sum_y <= sum_y + 13'(sum_s);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        sum_x <= '0;
      else if (load_x)
        sum_x <= work[12:0];
    end

    // Expanded codes
    logic [7:0] origin;
    logic [7:0] horizontal;
    logic [7:0] vertical;

    assign origin     = expand(code_origin[ch], BITS);
    assign horizontal = expand(code_horizontal[ch], BITS);
    assign vertical   = expand(code_vertical[ch], BITS);

    // Work register adder: x sum, numerators, scaled dividend, plane value
    logic [WORK_BITS-1:0] operand_a;
    logic [WORK_BITS-1:0] operand_b;
    logic [WORK_BITS-1:0] operand_c;

    assign operand_a = ({WORK_BITS{select.a_work}}        & work)
                     | ({WORK_BITS{select.a_sum_s}}       & WORK_BITS'({sum_s, 4'd0}))
                     | ({WORK_BITS{select.a_sum_x}}       & WORK_BITS'({sum_x, 3'd0}))
                     | ({WORK_BITS{select.a_sum_y}}       & WORK_BITS'({sum_y, 3'd0}))
                     | ({WORK_BITS{select.a_scale}}       & (work << BITS));

    assign operand_b = ({WORK_BITS{select.b_pixel}}       & WORK_BITS'(component))
                     | ({WORK_BITS{select.b_sum_s}}       & WORK_BITS'({sum_s, 3'd0}))
                     | ({WORK_BITS{select.b_sum_x}}       & WORK_BITS'({sum_x, 1'b0}))
                     | ({WORK_BITS{select.b_sum_y}}       & WORK_BITS'({sum_y, 1'b0}))
                     | ({WORK_BITS{select.b_round}}       & ROUND_HALF)
                     | ({WORK_BITS{select.b_plane_first}} & WORK_BITS'({origin, 2'b10}))
                     | ({WORK_BITS{select.b_origin}}      & WORK_BITS'(origin))
                     | ({WORK_BITS{select.b_horizontal}}  & WORK_BITS'(horizontal))
                     | ({WORK_BITS{select.b_vertical}}    & WORK_BITS'(vertical));

    assign operand_c = ({WORK_BITS{select.c_pixel}}       &  WORK_BITS'({component, 1'b0}))
                     | ({WORK_BITS{select.c_sum_s}}       & ~WORK_BITS'(sum_s))
                     | ({WORK_BITS{select.c_sum_x}}       & ~WORK_BITS'({sum_x, 3'd0}))
                     | ({WORK_BITS{select.c_sum_y}}       & ~WORK_BITS'({sum_y, 3'd0}))
                     | ({WORK_BITS{select.c_work}}        & ~work)
                     | ({WORK_BITS{select.c_origin}}      & ~WORK_BITS'(origin))
                     | ({WORK_BITS{select.c_horizontal}}  & ~WORK_BITS'(horizontal));

    // Carry-save layer, then a carry-propagate adder split after bit 12 with
    // a registered carry between the halves, so that no carry chain is longer
    // than thirteen bits. Results of one-cycle operations fit the low half.
    logic [WORK_BITS-1:0] save_sum;
    logic [WORK_BITS-1:0] save_carry;
    logic [13:0]          low_total;
    logic [8:0]           high_total;
    logic                 low_carry;

    assign save_sum   = operand_a ^ operand_b ^ operand_c;
    assign save_carry = {(operand_a[WORK_BITS-2:0] & operand_b[WORK_BITS-2:0])
                       | (operand_a[WORK_BITS-2:0] & operand_c[WORK_BITS-2:0])
                       | (operand_b[WORK_BITS-2:0] & operand_c[WORK_BITS-2:0]), select.carry};
    assign low_total  = {1'b0, save_sum[12:0]} + {1'b0, save_carry[12:0]};
    assign high_total = save_sum[21:13] + save_carry[21:13] + 9'(low_carry);

    always_ff @(posedge clk) begin
      if (!rst_n)
        low_carry <= 1'b0;
      else
        low_carry <= low_total[13];
    end

    // Restoring division step on the top sixteen bits. The dividend's low
    // bits shift up behind the remainder and the quotient bits in behind them.
    logic [15:0] remainder;
    logic        fits;

    assign remainder = work[21:6] - DIVISOR;
    assign fits      = !remainder[15];

    always_ff @(posedge clk) begin
      if (!rst_n)
        work <= '0;
      else if (divide)
        work <= fits ? {remainder[14:0], work[5:0], 1'b1} : {work[20:0], 1'b0};
      else if (work_load)
        work <= {high_total, low_total[12:0]};
    end

    // Numerator range, taken while the work register holds the numerator
    logic below;
    logic above;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        below <= 1'b0;
        above <= 1'b0;
      end else if (scale) begin
        below <= work[WORK_BITS-1];
        above <= !work[WORK_BITS-1] && (work >= WORK_BITS'(DIVISOR));
      end
    end

    // Codes. Red and blue run the same seven quotient steps as green, and
    // their top quotient bit is zero for a numerator in range.
    logic [BITS-1:0] code_next;

    always_comb begin
      if (below)
        code_next = '0;
      else if (above)
        code_next = '1;
      else
        code_next = {work[BITS-2:0], fits};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        code_origin[ch]     <= '0;
        code_horizontal[ch] <= '0;
        code_vertical[ch]   <= '0;
      end else begin
        if (code_write[0])
          code_origin[ch]     <= 7'(code_next);
        if (code_write[1])
          code_horizontal[ch] <= 7'(code_next);
        if (code_write[2])
          code_vertical[ch]   <= 7'(code_next);
      end
    end

    // Decode and error magnitude
    logic [7:0] decoded;
    logic [8:0] difference;
    logic [7:0] magnitude;

    always_comb begin
      if (work[12])
        decoded = 8'd0;
      else if (work[11:10] != 2'd0)
        decoded = 8'd255;
      else
        decoded = work[9:2];
    end

    assign difference = {1'b0, decoded} - {1'b0, component};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        magnitude   <= '0;
        squared[ch] <= '0;
      end else begin
        magnitude   <= difference[8] ? 8'(-difference) : difference[7:0];
        squared[ch] <= square(magnitude);
      end
    end
  end

  // ==========================================================================
  // Error accumulate
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      error <= '0;
    else if (accumulate)
      error <= error + ERROR_BITS'(squared[0]) + ERROR_BITS'(squared[1]) + ERROR_BITS'(squared[2]);
  end

  // ==========================================================================
  // Code outputs
  // ==========================================================================

  assign ro = code_origin[0][5:0];
  assign go = code_origin[1];
  assign bo = code_origin[2][5:0];
  assign rh = code_horizontal[0][5:0];
  assign gh = code_horizontal[1];
  assign bh = code_horizontal[2][5:0];
  assign rv = code_vertical[0][5:0];
  assign gv = code_vertical[1];
  assign bv = code_vertical[2][5:0];

endmodule
