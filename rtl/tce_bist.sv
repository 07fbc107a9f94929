// ============================================================================
// tce_bist.sv
// March C- controller for all macros
// ============================================================================
module tce_bist
  import tce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_start_pin,
  input  logic [MACROS-1:0] fails,

  // Mode
  output logic              active,
  output logic              discard,

  // Broadcast to the wrappers
  output logic              bist_rd_en,
  output logic              bist_wr_en,
  output logic [5:0]        bist_addr,
  output logic              bist_wr_value,
  output logic              bist_cmp_en,
  output logic              bist_cmp_value,
  output logic              bist_clear,

  // Result
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] macro_fail
);

  logic              start_sync;
  logic              start_prev_q;
  logic              start;
  logic              start_q;
  logic              active_q;
  logic              run_q;
  logic [2:0]        element_q;
  logic [5:0]        addr_q;
  logic              second_q;
  logic              single_op;
  logic              address_end;
  logic              element_end;
  logic              run_end;
  logic              descending;
  logic              rd_en_q;
  logic              wr_en_q;
  logic [5:0]        addr_out_q;
  logic              value_q;
  logic              cmp_pending_q;
  logic              cmp_pending_value_q;
  logic              cmp_en_q;
  logic              cmp_value_q;
  logic [3:0]        drain_q;
  logic              done_q;
  logic              fail_q;
  logic [MACROS-1:0] macro_fail_q;

  // ==========================================================================
  // Start
  // ==========================================================================

  tce_sync u_start_sync (
    .clk (clk),
    .d   (bist_start_pin),
    .q   (start_sync)
  );

  // The edge flop keeps sampling through a core reset, so a pin held high
  // across the reset shows no rise afterwards and does not restart a run.
  always_ff @(posedge clk) begin
    start_prev_q <= start_sync;
  end

  assign start = start_sync & ~start_prev_q & ~active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      active_q <= 1'b0;
    end else begin
      start_q <= start;
      if (start) begin
        active_q <= 1'b1;
      end else if (drain_q[3]) begin
        active_q <= 1'b0;
      end
    end
  end

  assign active     = active_q;
  assign discard    = start_q;
  assign bist_clear = start_q;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). The state counters return to zero at the end of a run.

  assign single_op   = (element_q == 3'd0) || (element_q == 3'd5);
  assign address_end = single_op || second_q;
  assign element_end = address_end && (addr_q == 6'd63);
  assign run_end     = element_end && (element_q == 3'd5);
  assign descending  = (element_q == 3'd3) || (element_q == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      element_q <= 3'd0;
      addr_q    <= 6'd0;
      second_q  <= 1'b0;
    end else if (start) begin
      run_q <= 1'b1;
    end else if (run_q) begin
      second_q <= ~address_end;
      if (address_end) begin
        addr_q <= addr_q + 6'd1;
      end
      if (run_end) begin
        run_q     <= 1'b0;
        element_q <= 3'd0;
      end else if (element_end) begin
        element_q <= element_q + 3'd1;
      end
    end
  end

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q    <= 1'b0;
      wr_en_q    <= 1'b0;
      addr_out_q <= 6'd0;
      value_q    <= 1'b0;
    end else begin
      rd_en_q    <= run_q && (element_q != 3'd0) && !second_q;
      wr_en_q    <= run_q && ((element_q == 3'd0) || second_q);
      addr_out_q <= descending ? ~addr_q : addr_q;
      value_q    <= element_q[0];
    end
  end

  assign bist_rd_en    = rd_en_q;
  assign bist_wr_en    = wr_en_q;
  assign bist_addr     = addr_out_q;
  assign bist_wr_value = value_q;

  // ==========================================================================
  // Compare strobe and end of run
  // ==========================================================================
  // A read on the bus in cycle t is in the wrappers' read registers in cycle
  // t+2. Reads expect the complement of the element's write value.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_pending_q       <= 1'b0;
      cmp_pending_value_q <= 1'b0;
      cmp_en_q            <= 1'b0;
      cmp_value_q         <= 1'b0;
    end else begin
      cmp_pending_q       <= rd_en_q;
      cmp_pending_value_q <= ~value_q;
      cmp_en_q            <= cmp_pending_q;
      cmp_value_q         <= cmp_pending_value_q;
    end
  end

  assign bist_cmp_en    = cmp_en_q;
  assign bist_cmp_value = cmp_value_q;

  // Last operation on the bus, then its compare, then the wrapper flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 4'd0;
    end else begin
      drain_q <= {drain_q[2:0], run_q && run_end};
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q       <= 1'b0;
      fail_q       <= 1'b0;
      macro_fail_q <= '0;
    end else if (start) begin
      done_q       <= 1'b0;
      fail_q       <= 1'b0;
      macro_fail_q <= '0;
    end else if (drain_q[3]) begin
      done_q       <= 1'b1;
      fail_q       <= |fails;
      macro_fail_q <= fails;
    end
  end

  assign done       = done_q;
  assign fail       = fail_q;
  assign macro_fail = macro_fail_q;

endmodule
