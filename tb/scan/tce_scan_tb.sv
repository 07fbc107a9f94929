// ============================================================================
// tce_scan_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================
module tce_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 16;
  localparam int  MARGIN       = 64;
  localparam int  MAX_CYCLES   = 1024;
  localparam real SHIFT_PERIOD = 10.0;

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
  // Chain file
  // ==========================================================================
  int    length      [CHAINS];
  string clock_name  [CHAINS];
  int    longest;

  function automatic string read_chains(input string path);
    int    file;
    int    chain;
    int    count;
    int    listed;
    string line;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      return $sformatf("chain file %s not readable", path);
    end
    listed = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", chain, clock, count) == 3) begin
        if (chain < 0 || chain >= CHAINS || length[chain] >= 0 || count <= 0) begin
          $fclose(file);
          return $sformatf("chain file %s has a bad line: %s", path, line);
        end
        length[chain] = count;
        clock_name[chain] = clock;
        if (count > longest) longest = count;
        listed++;
      end
    end
    $fclose(file);
    if (listed != CHAINS) begin
      return $sformatf("chain file %s lists %0d chains, not %0d", path, listed, CHAINS);
    end
    if (longest + MARGIN >= MAX_CYCLES) begin
      return $sformatf("longest chain of %0d flops exceeds the bench's %0d cycles", longest, MAX_CYCLES);
    end
    return "";
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  logic pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // One xorshift sequence a chain, so that crossed chains cannot match
  task automatic make_patterns(input int cycles);
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (c + 1));
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][t] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Both clocks run in phase at the shift period. The input changes and the
  // output is read while the clocks are low, half a period from each edge.
  task automatic shift(input int cycles);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Length and polarity
  // ==========================================================================
  // The output read before edge t equals the input driven before edge t - n
  // for a chain of n flops, inverted when n is odd. The smallest delay and
  // polarity that match every known input bit are the measured ones.
  task automatic measure(input int chain, input int cycles, output int delay, output int inverted);
    bit agrees;
    delay = -1;
    inverted = 0;
    for (int d = 0; d + MARGIN <= cycles; d++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agrees = 1;
        for (int t = d; t < cycles && agrees; t++) begin
          if (observed[chain][t] !== (pattern[chain][t - d] ^ polarity[0])) agrees = 0;
        end
        if (agrees) begin
          delay = d;
          inverted = polarity;
          return;
        end
      end
    end
  endtask

  function automatic string polarity_text(input int inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    string path;
    string problem;
    int    cycles;
    int    delay;
    int    inverted;
    int    expected_inverted;
    int    passed;
    int    failed;

    // Shift mode, resets inactive, functional inputs idle
    core_clk   = 1'b0;
    reg_clk    = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    scan_in    = '0;
    tile_data  = '0;
    tile_tag   = '0;
    tile_valid = 1'b0;
    code_ready = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    bist_start = 1'b0;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "";
    end
    problem = read_chains(path);
    if (problem != "") begin
      $display("FAIL %s", problem);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    cycles = longest + MARGIN;
    make_patterns(cycles);
    shift(cycles);

    // Expected polarity: each SDFH flop passes SI to QN inverted, and the
    // stitcher joins QN to the next SI with only buffers added later
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measure(c, cycles, delay, inverted);
      expected_inverted = length[c] % 2;
      if (delay == length[c] && inverted == expected_inverted) begin
        passed++;
        $display("PASS chain %2d %-8s %3d flops %-8s measured %3d %s",
                 c, clock_name[c], length[c], polarity_text(expected_inverted), delay, polarity_text(inverted));
      end else if (delay < 0) begin
        failed++;
        $display("FAIL chain %2d %-8s %3d flops %-8s no delay of the pattern matches scan_out",
                 c, clock_name[c], length[c], polarity_text(expected_inverted));
      end else begin
        failed++;
        $display("FAIL chain %2d %-8s %3d flops %-8s measured %3d %s",
                 c, clock_name[c], length[c], polarity_text(expected_inverted), delay, polarity_text(inverted));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
