// ============================================================================
// tce_reg_if.sv
// Register port handshake and crossing to the core
// ============================================================================
module tce_reg_if (
  // Register side
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] acc_rdata,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata
);

  logic        take;
  logic        answered;
  logic        req_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_we_q;
  logic [15:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        ack_sync;
  logic        req_sync;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;

  // ==========================================================================
  // Register side
  // ==========================================================================

  // A new transfer waits until the previous one has returned to idle in both domains
  assign take     = reg_req && !req_q && !ack_q && !ack_sync;
  assign answered = req_q && ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      req_q   <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (take) begin
        req_q <= 1'b1;
      end else if (answered) begin
        req_q <= 1'b0;
      end

      if (answered) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end

      if (answered) begin
        rdata_q <= core_rdata_q;
      end
    end
  end

  // The held request fields have no reset. A register reset must not change
  // them while the core may still perform the access it had already seen.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we_q    <= reg_we;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  tce_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  tce_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign acc_valid = req_sync && !core_ack_q && rst_n;
  assign acc_we    = hold_we_q;
  assign acc_addr  = hold_addr_q;
  assign acc_wdata = hold_wdata_q;

  // Acknowledge and read data are cleared by the return to idle, not by the
  // core reset, so a transfer the core has answered completes with its data.
  always_ff @(posedge clk) begin
    core_ack_q <= req_sync && (core_ack_q || acc_valid);
  end

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      core_rdata_q <= 32'd0;
    end else if (acc_valid) begin
      core_rdata_q <= acc_rdata;
    end
  end

endmodule
