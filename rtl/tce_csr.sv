// ============================================================================
// tce_csr.sv
// Control and status registers
// ============================================================================
module tce_csr
  import tce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Register access
  input  logic              acc_valid,
  input  logic              acc_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       acc_addr,
  input  logic [31:0]       acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       acc_rdata,

  // Status sources
  input  logic [6:0]        occupancy,
  input  logic              busy,
  input  logic              bist_active,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [MACROS-1:0] bist_macro_fail,
  input  logic              discard_valid,
  input  logic [6:0]        discard_count,
  input  logic              code_accept,

  // Control
  output logic              ctrl_t_en,
  output logic              ctrl_h_en,
  output logic              ctrl_p_en,
  output logic [2:0]        ctrl_count
);

  logic [13:0] word_addr;
  logic        ctrl_write;
  logic [2:0]  write_count;
  logic [2:0]  count_clamped;
  logic        t_en_q;
  logic        h_en_q;
  logic        p_en_q;
  logic [2:0]  count_q;
  logic [16:0] discarded_sum;
  logic [15:0] discarded_q;
  logic [31:0] blocks_q;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] bist_value;

  assign word_addr = acc_addr[15:2];

  // ==========================================================================
  // CTRL
  // ==========================================================================

  assign ctrl_write  = acc_valid && acc_we && (word_addr == ADDR_CTRL[15:2]);
  assign write_count = acc_wdata[6:4];

  always_comb begin
    if (write_count == 3'd0) begin
      count_clamped = 3'd1;
    end else if (write_count > 3'd4) begin
      count_clamped = 3'd4;
    end else begin
      count_clamped = write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_en_q  <= CTRL_RESET[0];
      h_en_q  <= CTRL_RESET[1];
      p_en_q  <= CTRL_RESET[2];
      count_q <= CTRL_RESET[6:4];
    end else if (ctrl_write) begin
      t_en_q  <= acc_wdata[0];
      h_en_q  <= acc_wdata[1];
      p_en_q  <= acc_wdata[2];
      count_q <= count_clamped;
    end
  end

  assign ctrl_t_en  = t_en_q;
  assign ctrl_h_en  = h_en_q;
  assign ctrl_p_en  = p_en_q;
  assign ctrl_count = count_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Discarded tiles, saturating
  assign discarded_sum = {1'b0, discarded_q} + {10'd0, discard_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded_q <= 16'd0;
    end else if (discard_valid) begin
      discarded_q <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];
    end
  end

  // Accepted codes, wrapping. The accept strobe comes from the code_ready
  // port, whose 500 ps budget leaves no room for a 32-bit increment, so the
  // count is taken one cycle later.
  logic accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      blocks_q <= 32'd0;
    end else begin
      accept_q <= code_accept;
      if (accept_q) begin
        blocks_q <= blocks_q + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  assign ctrl_value   = {25'd0, count_q, 1'b0, p_en_q, h_en_q, t_en_q};
  assign status_value = {discarded_q, 6'd0, bist_active, busy, 1'b0, occupancy};
  assign bist_value   = {16'd0, bist_macro_fail, bist_fail, bist_done};

  always_comb begin
    case (word_addr)
      ADDR_ID[15:2]:     acc_rdata = ID_VALUE;
      ADDR_CTRL[15:2]:   acc_rdata = ctrl_value;
      ADDR_STATUS[15:2]: acc_rdata = status_value;
      ADDR_BLOCKS[15:2]: acc_rdata = blocks_q;
      ADDR_BIST[15:2]:   acc_rdata = bist_value;
      default:           acc_rdata = 32'd0;
    endcase
  end

endmodule
