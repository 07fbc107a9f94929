// ============================================================================
// tce_xreset_tb.sv
// Control outputs known after reset, four-state
// ============================================================================
module tce_xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF     = 0.5;
  localparam real REG_HALF      = 2.0;
  localparam real REG_OFFSET    = 0.25;
  localparam real RESET_LENGTH  = 32.2;
  localparam int  RELEASE_EDGES = 4;
  localparam int  CORE_CYCLES   = 512;
  localparam int  CONTROLS      = 5;
  localparam int  DATA_OUTPUTS  = 5;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          core_clk;
  logic          core_rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic [383:0]  tile_data;
  logic [23:0]   tile_tag;
  logic          tile_valid;
  logic          tile_ready;
  logic [63:0]   code_data;
  logic [21:0]   code_error;
  logic [23:0]   code_tag;
  logic [1:0]    code_mode;
  logic          code_valid;
  logic          code_ready;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          bist_start;
  logic          bist_done;
  logic          bist_fail;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  thebe_tce u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tile_data  (tile_data),
    .tile_tag   (tile_tag),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .code_data  (code_data),
    .code_error (code_error),
    .code_tag   (code_tag),
    .code_mode  (code_mode),
    .code_valid (code_valid),
    .code_ready (code_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // Offset so that no register edge meets a core edge
  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // Both pins low from time zero for the minimum length, released between edges
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  end

  // Handshakes idle, functional mode, data left unknown
  initial begin
    tile_valid = 1'b0;
    code_ready = 1'b0;
    reg_req    = 1'b0;
    bist_start = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    tile_data  = 'x;
    tile_tag   = 'x;
    reg_we     = 1'bx;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    scan_in    = 'x;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // The outputs that neighbours act on without a qualifier are control. The
  // code fields and read data are qualified by code_valid and reg_ack, and
  // are only reported.
  int core_edges;
  int reg_edges;
  int core_samples;
  int reg_samples;
  int unknown       [CONTROLS];
  real first_unknown [CONTROLS];
  int data_unknown  [DATA_OUTPUTS];

  wire [CONTROLS-1:0] controls = {reg_ack, bist_fail, bist_done, code_valid, tile_ready};

  initial begin
    core_edges = 0;
    reg_edges = 0;
    core_samples = 0;
    reg_samples = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
    for (int i = 0; i < DATA_OUTPUTS; i++) begin
      data_unknown[i] = 0;
    end
  end

  always @(posedge core_clk) if (core_rst_n === 1'b1) core_edges++;
  always @(posedge reg_clk) if (reg_rst_n === 1'b1) reg_edges++;

  // Read mid-cycle, once the edge's updates have settled
  always @(negedge core_clk) begin
    if (core_edges >= RELEASE_EDGES) begin
      core_samples++;
      for (int i = 0; i < CONTROLS - 1; i++) begin
        note(i, controls[i]);
      end
      if ($isunknown(code_mode))  data_unknown[0]++;
      if ($isunknown(code_data))  data_unknown[1]++;
      if ($isunknown(code_error)) data_unknown[2]++;
      if ($isunknown(code_tag))   data_unknown[3]++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= RELEASE_EDGES) begin
      reg_samples++;
      note(CONTROLS - 1, controls[CONTROLS - 1]);
      if ($isunknown(reg_rdata)) data_unknown[4]++;
    end
  end

  function automatic void note(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic string control_name(input int index);
    case (index)
      0:       return "tile_ready";
      1:       return "code_valid";
      2:       return "bist_done";
      3:       return "bist_fail";
      default: return "reg_ack";
    endcase
  endfunction

  function automatic string data_name(input int index);
    case (index)
      0:       return "code_mode";
      1:       return "code_data";
      2:       return "code_error";
      3:       return "code_tag";
      default: return "reg_rdata";
    endcase
  endfunction

  initial begin : main
    int passed;
    int failed;
    int samples;
    string clock;

    wait (core_samples == CORE_CYCLES);
    @(posedge core_clk);

    passed = 0;
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      samples = i == CONTROLS - 1 ? reg_samples : core_samples;
      clock = i == CONTROLS - 1 ? "reg_clk" : "core_clk";
      if (samples == 0) begin
        failed++;
        $display("FAIL %-10s %-8s never sampled", control_name(i), clock);
      end else if (unknown[i] == 0) begin
        passed++;
        $display("PASS %-10s %-8s known in all %0d cycles from edge %0d after release",
                 control_name(i), clock, samples, RELEASE_EDGES);
      end else begin
        failed++;
        $display("FAIL %-10s %-8s unknown in %0d of %0d cycles, first at %0.3f ns",
                 control_name(i), clock, unknown[i], samples, first_unknown[i]);
      end
    end

    for (int i = 0; i < DATA_OUTPUTS; i++) begin
      samples = i == DATA_OUTPUTS - 1 ? reg_samples : core_samples;
      $display("INFO %-10s unknown in %0d of %0d cycles (qualified output, not counted)",
               data_name(i), data_unknown[i], samples);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_LENGTH + 4.0 * CORE_CYCLES);
    $display("FAIL watchdog: sampling did not finish");
    $display("0 passed, 1 failed");
    $fatal(1);
  end

endmodule
