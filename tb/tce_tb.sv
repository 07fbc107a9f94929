// ============================================================================
// tce_tb.sv
// Self-checking top-level testbench of thebe_tce
// ============================================================================
module tce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          TILE_COUNT    = 256;
  localparam int          SETTING_COUNT = 32;
  localparam int          DEPTH         = 64;
  localparam int          BLOCK_CYCLES  = 1024 / tce_pkg::LANES;
  localparam int          BIST_LIMIT    = 2000;
  localparam int          BIST_MINIMUM  = 640;
  localparam int          MAX_ERRORS    = 20;
  localparam real         REG_PERIOD    = 4.0;
  localparam real         REG_DRIVE     = 1.0;
  localparam real         REG_SAMPLE    = 3.0;
  localparam real         RESET_LENGTH  = 32.0;
  localparam real         NEVER         = 1.0e30;

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0004;
  localparam logic [15:0] REG_STATUS    = 16'h0008;
  localparam logic [15:0] REG_BLOCKS    = 16'h000C;
  localparam logic [15:0] REG_BIST      = 16'h0010;
  localparam logic [31:0] ID_VALUE      = 32'h5443_4502;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_0047;
  localparam logic [21:0] ERROR_NONE    = 22'h3F_FFFF;

  // Macro instances for the corrupted BIST runs, with their MACRO_FAIL bits
  localparam string       BUFFER_MACRO  = "u_tile_buffer.g_bank[3].u_sram.u_macro";
  localparam int          BUFFER_BIT    = 5;
  localparam string       CAND_MACRO    = "u_cand_banks.g_bank[6].u_sram.u_macro";
  localparam int          CAND_BIT      = 14;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [383:0] tile_data;
  logic [23:0]  tile_tag;
  logic         tile_valid;
  logic         tile_ready;
  logic [63:0]  code_data;
  logic [21:0]  code_error;
  logic [23:0]  code_tag;
  logic [1:0]   code_mode;
  logic         code_valid;
  logic         code_ready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  thebe_tce dut (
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
  // Bench state
  // ==========================================================================
  typedef struct {
    int          tile;
    logic [23:0] tag;
    int          low_version;
    bit          owns;
    bit          flushed;
    longint      cycle;
  } entry_t;

  // Run
  string        test_name;
  int           seed;
  real          period;
  real          reg_phase;
  int           errors;
  bit           finished;
  bit           checks_on;

  // Vectors
  logic [383:0] tiles   [TILE_COUNT];
  logic [87:0]  expects [TILE_COUNT * SETTING_COUNT];

  // Scoreboard
  entry_t       board [$];
  int           occupancy;
  longint       blocks;
  longint       discarded;
  longint       accepted;
  longint       discarded_total;
  longint       code_cycles [$];
  longint       accept_cycles [$];
  int           min_version;

  // CTRL history, one version per write
  logic [31:0]  version_value [$];
  real          version_done  [$];
  int           pending_version;
  logic [31:0]  pending_value;
  bit           pending_clean;

  // Core side
  longint       cyc;
  bit           core_pin_low;
  longint       core_fall_cyc;
  longint       core_rise_cyc;
  real          core_fall_time;
  real          core_rise_time;
  bit           core_cleared;
  bit           ready_returned;
  longint       ready_grace;
  bit           prev_valid;
  bit           prev_transfer;
  logic [111:0] prev_code;

  // Tile source and code sink
  int           tile_mode;
  int           tile_percent;
  int           tiles_left;
  int           tile_first;
  int           tile_span;
  int           tile_next;
  bit           tile_random;
  bit           offering;
  int           offer_tile;
  logic [23:0]  offer_tag;
  logic [23:0]  tag_salt;
  longint       tag_count;
  int           ready_percent;
  longint       stall_until;
  int           stall_permille;
  int           stall_longest;

  // BIST
  bit           bist_window;
  bit           bist_marked;
  longint       bist_rise_cyc;
  int           bist_codes_after;
  bit           bist_expect_fail;
  int           bist_reference;
  int           bist_longest;
  int           bist_runs;
  bit           bist_done_prev;
  longint       bist_fall_cyc;

  // Register side
  longint       reg_cyc;
  bit           reg_checks_on;
  bit           reg_pin_low;
  longint       reg_fall_cyc;
  real          reg_fall_time;
  real          reg_rise_time;
  bit           ack_prev;
  logic [31:0]  rdata_prev;
  real          last_ack_rise;
  real          xfer_req_time;
  real          xfer_ack_time;
  bit           xfer_req_raised;
  bit           background_stop;
  bit           background_running;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL %s [%s, test %s]", message, now_text(), test_name);
    end
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  // ==========================================================================
  // Random functions
  // ==========================================================================
  function automatic int rnd(input int span);
    return int'($urandom % span);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  function automatic logic [23:0] next_tag();
    tag_count++;
    return 24'(tag_count * 64'h9E3779) ^ tag_salt;
  endfunction

  // ==========================================================================
  // ETC2 decoder
  // ==========================================================================
  function automatic int clamp8(input int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic int expand6(input int q);
    return (q << 2) | (q >> 4);
  endfunction

  function automatic int expand7(input int q);
    return (q << 1) | (q >> 6);
  endfunction

  function automatic int signed3(input logic [2:0] value);
    return value[2] ? int'(value) - 8 : int'(value);
  endfunction

  function automatic int distance_of(input int entry);
    case (entry)
      0:       return 3;
      1:       return 6;
      2:       return 11;
      3:       return 16;
      4:       return 23;
      5:       return 32;
      6:       return 41;
      default: return 64;
    endcase
  endfunction

  function automatic int component(input logic [383:0] tile, input int pixel, input int channel);
    return int'(tile[24 * pixel + 16 - 8 * channel +: 8]);
  endfunction

  // Mode by differential overflow: 0 T, 1 H, 2 planar, -1 any other code
  function automatic int code_kind(input logic [63:0] code);
    int sum;
    if (!code[33]) return -1;
    sum = int'(code[63:59]) + signed3(code[58:56]);
    if (sum < 0 || sum > 31) return 0;
    sum = int'(code[55:51]) + signed3(code[50:48]);
    if (sum < 0 || sum > 31) return 1;
    sum = int'(code[47:43]) + signed3(code[42:40]);
    if (sum < 0 || sum > 31) return 2;
    return -1;
  endfunction

  function automatic int decoded_error(input logic [63:0] code, input logic [383:0] tile);
    int kind;
    int paint [4][3];
    int first [3];
    int second [3];
    int origin [3];
    int horizontal [3];
    int vertical [3];
    int d;
    int entry;
    int x;
    int y;
    int position;
    int index;
    int value;
    int difference;
    int error;
    kind = code_kind(code);
    error = 0;

    // T mode paints
    if (kind == 0) begin
      first[0]  = 17 * int'({code[60:59], code[57:56]});
      first[1]  = 17 * int'(code[55:52]);
      first[2]  = 17 * int'(code[51:48]);
      second[0] = 17 * int'(code[47:44]);
      second[1] = 17 * int'(code[43:40]);
      second[2] = 17 * int'(code[39:36]);
      entry = int'({code[35:34], code[32]});
      d = distance_of(entry);
      for (int channel = 0; channel < 3; channel++) begin
        paint[0][channel] = first[channel];
        paint[1][channel] = clamp8(second[channel] + d);
        paint[2][channel] = second[channel];
        paint[3][channel] = clamp8(second[channel] - d);
      end
    end

    // H mode paints
    if (kind == 1) begin
      first[0]  = int'(code[62:59]);
      first[1]  = int'({code[58:56], code[52]});
      first[2]  = int'({code[51], code[49:48], code[47]});
      second[0] = int'(code[46:43]);
      second[1] = int'(code[42:39]);
      second[2] = int'(code[38:35]);
      entry = int'({code[34], code[32]}) * 2;
      if (256 * first[0] + 16 * first[1] + first[2] >= 256 * second[0] + 16 * second[1] + second[2]) begin
        entry = entry + 1;
      end
      d = distance_of(entry);
      for (int channel = 0; channel < 3; channel++) begin
        paint[0][channel] = clamp8(17 * first[channel] + d);
        paint[1][channel] = clamp8(17 * first[channel] - d);
        paint[2][channel] = clamp8(17 * second[channel] + d);
        paint[3][channel] = clamp8(17 * second[channel] - d);
      end
    end

    // Planar colors
    if (kind == 2) begin
      origin[0]     = expand6(int'(code[62:57]));
      origin[1]     = expand7(int'({code[56], code[54:49]}));
      origin[2]     = expand6(int'({code[48], code[44:43], code[41:39]}));
      horizontal[0] = expand6(int'({code[38:34], code[32]}));
      horizontal[1] = expand7(int'(code[31:25]));
      horizontal[2] = expand6(int'(code[24:19]));
      vertical[0]   = expand6(int'(code[18:13]));
      vertical[1]   = expand7(int'(code[12:6]));
      vertical[2]   = expand6(int'(code[5:0]));
    end

    if (kind < 0) return -1;

    // Squared error over the tile
    for (int pixel = 0; pixel < 16; pixel++) begin
      x = pixel % 4;
      y = pixel / 4;
      position = 4 * x + y;
      index = 2 * int'(code[16 + position]) + int'(code[position]);
      for (int channel = 0; channel < 3; channel++) begin
        if (kind == 2) begin
          value = clamp8((x * (horizontal[channel] - origin[channel]) + y * (vertical[channel] - origin[channel])
                          + 4 * origin[channel] + 2) >>> 2);
        end else begin
          value = paint[index][channel];
        end
        difference = value - component(tile, pixel, channel);
        error = error + difference * difference;
      end
    end
    return error;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================
  function automatic logic [31:0] ctrl_normal(input logic [31:0] value);
    int count;
    count = int'(value[6:4]);
    if (count == 0) count = 1;
    if (count > 4) count = 4;
    return {25'b0, 3'(count), 1'b0, value[2:0]};
  endfunction

  function automatic int settings_of(input logic [31:0] ctrl);
    return int'(ctrl[2:0]) + 8 * (int'(ctrl[6:4]) - 1);
  endfunction

  function automatic logic [31:0] random_ctrl();
    return ctrl_normal({25'b0, 3'(1 + rnd(4)), 1'b0, 3'(rnd(8))});
  endfunction

  function automatic int version_push(input logic [31:0] value, input real done_time);
    version_value.push_back(value);
    version_done.push_back(done_time);
    return version_value.size() - 1;
  endfunction

  function automatic void ctrl_known(input logic [31:0] value);
    void'(version_push(value, $realtime));
  endfunction

  // Latest setting known to be in place at time t
  function automatic int version_at(input real t);
    for (int v = version_value.size() - 1; v > 0; v--) begin
      if (version_done[v] < t) return v;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Vector check
  // ==========================================================================
  task automatic check_vectors();
    logic [87:0] result;
    logic [87:0] single;
    int          bad;
    int          mode;
    int          best;
    int          best_error;
    int          base;
    int          decoded;
    bad = 0;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      for (int s = 0; s < SETTING_COUNT; s++) begin
        result = expects[SETTING_COUNT * tile + s];
        mode = int'(result[87:86]);

        // Every mode disabled
        if (s % 8 == 0) begin
          if (result != {2'd3, ERROR_NONE, 64'd0}) begin
            bad++;
            if (bad <= 5) fail($sformatf("vectors: tile %0d settings %0d is not the empty code", tile, s));
          end
          continue;
        end

        // Decoder agrees with mode and error
        decoded = decoded_error(result[63:0], tiles[tile]);
        if (mode == 3 || ((s >> mode) & 1) == 0 || code_kind(result[63:0]) != mode
            || decoded != int'(result[85:64])) begin
          bad++;
          if (bad <= 5) begin
            fail($sformatf("vectors: tile %0d settings %0d mode %0d error %0d decodes as mode %0d error %0d",
                           tile, s, mode, result[85:64], code_kind(result[63:0]), decoded));
          end
          continue;
        end

        // Selection among the enabled modes, ties to T then H then planar
        base = s & 24;
        best = -1;
        best_error = 0;
        for (int m = 0; m < 3; m++) begin
          if (((s >> m) & 1) == 1) begin
            single = expects[SETTING_COUNT * tile + base + (1 << m)];
            if (best < 0 || int'(single[85:64]) < best_error) begin
              best = m;
              best_error = int'(single[85:64]);
            end
          end
        end
        if (result != expects[SETTING_COUNT * tile + base + (1 << best)]) begin
          bad++;
          if (bad <= 5) fail($sformatf("vectors: tile %0d settings %0d is not the best single mode", tile, s));
        end
      end

      // More candidates never raise the error, planar ignores the count
      for (int count = 1; count < 4; count++) begin
        for (int m = 0; m < 2; m++) begin
          if (expects[SETTING_COUNT * tile + 8 * count + (1 << m)][85:64]
              > expects[SETTING_COUNT * tile + 8 * (count - 1) + (1 << m)][85:64]) begin
            bad++;
            if (bad <= 5) fail($sformatf("vectors: tile %0d mode %0d error rises at count %0d", tile, m, count + 1));
          end
        end
        if (expects[SETTING_COUNT * tile + 8 * count + 4] != expects[SETTING_COUNT * tile + 4]) begin
          bad++;
          if (bad <= 5) fail($sformatf("vectors: tile %0d planar code depends on the count", tile));
        end
      end
    end
    if (bad > 0) fail($sformatf("vectors: %0d inconsistent entries", bad));
  endtask

  // ==========================================================================
  // Code check
  // ==========================================================================
  function automatic void check_code(input entry_t entry, input logic [63:0] data, input logic [21:0] error,
                                     input logic [23:0] tag, input logic [1:0] mode);
    logic [87:0] seen;
    int          low;
    int          high;
    int          match;
    int          decoded;
    seen = {mode, error, data};
    if (tag != entry.tag) begin
      fail($sformatf("code tag %06h, expected %06h (tile %0d accepted at cycle %0d)", tag, entry.tag, entry.tile,
                     entry.cycle));
    end

    // Against the vectors, under any setting the block may have used
    low = entry.low_version > min_version ? entry.low_version : min_version;
    high = version_value.size() - 1;
    match = -1;
    for (int v = low; v <= high; v++) begin
      if (match < 0 && expects[SETTING_COUNT * entry.tile + settings_of(version_value[v])] == seen) match = v;
    end
    if (match < 0) begin
      fail($sformatf("tile %0d tag %06h: code mode %0d error %0d data %016h, expected %022h (CTRL %02h) .. %022h (CTRL %02h)",
                     entry.tile, tag, mode, error, data,
                     expects[SETTING_COUNT * entry.tile + settings_of(version_value[low])], version_value[low],
                     expects[SETTING_COUNT * entry.tile + settings_of(version_value[high])], version_value[high]));
    end else begin
      min_version = match;
    end

    // Against the bench's own decoder
    if (mode == 2'd3) begin
      if (data != 64'd0 || error != ERROR_NONE) fail($sformatf("mode 3 code %016h error %06h", data, error));
    end else begin
      decoded = decoded_error(data, tiles[entry.tile]);
      if (code_kind(data) != int'(mode)) begin
        fail($sformatf("code %016h decodes as mode %0d, code_mode %0d", data, code_kind(data), mode));
      end else if (decoded != int'(error)) begin
        fail($sformatf("code %016h decodes to error %0d, code_error %0d", data, decoded, error));
      end
    end
  endfunction

  // ==========================================================================
  // Core reset and BIST bookkeeping
  // ==========================================================================
  function automatic void core_reset_clear();
    board.delete();
    occupancy = 0;
    blocks = 0;
    discarded = 0;
    bist_window = 0;
    prev_valid = 0;
    core_cleared = 1;

    // A CTRL write still unanswered may be performed after the reset
    void'(version_push(CTRL_RESET, $realtime));
    if (pending_version >= 0 && !(xfer_req_raised && last_ack_rise > xfer_req_time && last_ack_rise < core_fall_time)) begin
      pending_clean = 0;
      void'(version_push(pending_value, NEVER));
    end
  endfunction

  function automatic void bist_close(input bit valid, input bit fail_pin);
    int cycles;
    int old;
    int keep;
    cycles = int'(cyc - bist_rise_cyc);
    bist_runs++;
    if (cycles > bist_longest) bist_longest = cycles;
    if (cycles >= BIST_LIMIT) fail($sformatf("BIST took %0d cycles", cycles));
    if (cycles < BIST_MINIMUM) fail($sformatf("bist_done after %0d cycles, before March C- can end", cycles));
    if (bist_reference < 0) begin
      bist_reference = cycles;
    end else if (cycles > bist_reference + 1 || cycles < bist_reference - 1) begin
      fail($sformatf("BIST took %0d cycles, the first run took %0d", cycles, bist_reference));
    end
    if (fail_pin != bist_expect_fail) fail($sformatf("bist_fail %0d at bist_done, expected %0d", fail_pin, bist_expect_fail));

    // Blocks flushed by the start, except a code already held
    old = 0;
    while (old < board.size() && board[old].flushed) old++;
    keep = (valid && old > 0) ? 1 : 0;
    for (int i = keep; i < old; i++) begin
      board.delete(keep);
    end
    discarded += old - keep;
    discarded_total += old - keep;
    bist_window = 0;
    ready_grace = cyc + 4;
  endfunction

  // ==========================================================================
  // Core monitor, before each core_clk edge
  // ==========================================================================
  task automatic monitor_core();
    bit          ready;
    bit          valid;
    bit          done_pin;
    bit          fail_pin;
    bit          quiet;
    bit          window;
    bit          code_transfer;
    int          in_use;
    logic [111:0] code;
    entry_t      entry;
    ready    = tile_ready;
    valid    = code_valid;
    done_pin = bist_done;
    fail_pin = bist_fail;
    code     = {code_mode, code_error, code_tag, code_data};

    // Core reset
    quiet  = (core_pin_low && cyc >= core_fall_cyc + 4) || (!core_pin_low && cyc <= core_rise_cyc + 3);
    window = core_pin_low || cyc <= core_rise_cyc + 6;
    if (core_pin_low && cyc >= core_fall_cyc + 4 && !core_cleared) core_reset_clear();
    if (quiet && ready) fail("tile_ready high during core reset");
    if (!core_pin_low && !ready_returned && ready) begin
      ready_returned = 1;
      if (cyc - core_rise_cyc < 4 || cyc - core_rise_cyc > 5) begin
        fail($sformatf("tile_ready rose %0d core cycles after core_rst_n, expected 4", cyc - core_rise_cyc));
      end
    end
    if (quiet && valid) fail("code_valid high during core reset");

    // BIST run
    if (bist_window) begin
      if (!bist_marked && cyc >= bist_rise_cyc + 5) begin
        foreach (board[i]) begin
          board[i].flushed = 1;
          board[i].owns = 0;
        end
        occupancy = 0;
        bist_marked = 1;
        bist_codes_after = 0;
      end
      if (bist_marked) begin
        if (done_pin) begin
          bist_close(valid, fail_pin);
        end else begin
          if (ready) fail("tile_ready high during a BIST run");
          if (cyc > bist_rise_cyc + BIST_LIMIT + 50) begin
            fail("bist_done never rose");
            bist_close(valid, fail_pin);
          end
        end
      end
    end else if (done_pin && !bist_done_prev && !window) begin
      fail("bist_done rose with no BIST run started");
    end
    bist_done_prev = done_pin;

    // Held code
    if (prev_valid && !prev_transfer && !window) begin
      if (!valid) fail("code_valid fell before the code was taken");
      else if (code != prev_code) fail($sformatf("held code changed from %028h to %028h", prev_code, code));
    end
    if (valid && !quiet && board.size() == 0) fail($sformatf("code_valid with no tile outstanding, tag %06h", code_tag));
    code_transfer = valid && code_ready && board.size() > 0;

    // Tile input
    if (tile_valid && ready) begin
      in_use = occupancy - ((code_transfer && board[0].owns) ? 1 : 0);
      if (in_use >= DEPTH) fail($sformatf("tile accepted with %0d buffer entries in use", in_use));
    end
    if (!ready && !window && !bist_window && occupancy < DEPTH && cyc > ready_grace) begin
      fail($sformatf("tile_ready low with %0d of %0d entries in use", occupancy, DEPTH));
    end

    // Code output
    if (code_transfer) begin
      entry = board.pop_front();
      check_code(entry, code_data, code_error, code_tag, code_mode);
      blocks++;
      code_cycles.push_back(cyc + 1);
      if (entry.owns) begin
        occupancy--;
        ready_grace = cyc + 4;
      end
      if (bist_window && bist_marked) begin
        bist_codes_after++;
        if (bist_codes_after > 1) fail("more than one code left after a BIST discard");
      end
    end

    // Tile transfer at the coming edge
    if (tile_valid && ready) begin
      board.push_back('{tile: offer_tile, tag: offer_tag, low_version: version_at($realtime + 0.25 * period),
                        owns: 1'b1, flushed: 1'b0, cycle: cyc + 1});
      occupancy++;
      accepted++;
      accept_cycles.push_back(cyc + 1);
      offering = 0;
    end

    prev_valid = valid;
    prev_transfer = valid && code_ready;
    prev_code = code;
  endtask

  // ==========================================================================
  // Core drive, after each core_clk edge
  // ==========================================================================
  task automatic drive_core();
    if (!offering && tiles_left > 0 && tile_mode != 0 && (tile_mode == 1 || chance(tile_percent))) begin
      offering = 1;
      if (tile_random) begin
        offer_tile = tile_first + rnd(tile_span);
      end else begin
        offer_tile = tile_next;
        tile_next = tile_first + (tile_next - tile_first + 1) % tile_span;
      end
      offer_tag = next_tag();
      tiles_left--;
    end

    // Idle tile lines carry noise, which the block must ignore
    tile_valid = offering;
    if (offering) begin
      tile_data = tiles[offer_tile];
      tile_tag = offer_tag;
    end else begin
      for (int i = 0; i < 12; i++) tile_data[32 * i +: 32] = $urandom;
      tile_tag = 24'($urandom);
    end

    if (cyc < stall_until) begin
      code_ready = 0;
    end else if (stall_permille > 0 && rnd(1000) < stall_permille) begin
      stall_until = cyc + 1 + rnd(stall_longest);
      code_ready = 0;
    end else begin
      code_ready = chance(ready_percent);
    end
    scan_in = 16'($urandom);
  endtask

  // ==========================================================================
  // Register monitor, before each reg_clk edge
  // ==========================================================================
  task automatic monitor_reg();
    if (reg_pin_low && reg_cyc >= reg_fall_cyc + 4 && reg_ack) fail("reg_ack high during register reset");
    if (!reg_pin_low) begin
      if (reg_ack && !ack_prev && !reg_req) fail("reg_ack rose with no request");
      if (!reg_ack && ack_prev && reg_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_prev && reg_rdata != rdata_prev) fail("reg_rdata changed while reg_ack was high");
    end
    ack_prev = reg_ack;
    rdata_prev = reg_rdata;
  endtask

  always @(posedge reg_ack) begin
    last_ack_rise = $realtime;
    if (pending_version >= 0 && pending_clean) version_done[pending_version] = $realtime;
  end

  // ==========================================================================
  // Clocks and per-cycle processes
  // ==========================================================================
  task automatic start_clocks();
    fork
      forever begin
        #(period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD / 2.0);
        end
      end
      forever begin
        @(posedge core_clk);
        cyc++;
        #(period * 0.25);
        drive_core();
        #(period * 0.5);
        if (checks_on) monitor_core();
        if (errors >= MAX_ERRORS) finish_run();
      end
      forever begin
        @(posedge reg_clk);
        reg_cyc++;
        #(REG_SAMPLE);
        if (reg_checks_on) monitor_reg();
      end
    join_none
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fraction();
    #(0.05 + 0.9 * rnd(1000) / 1000.0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_assert();
    core_rst_n = 0;
    core_pin_low = 1;
    core_fall_cyc = cyc;
    core_fall_time = $realtime;
    core_cleared = 0;
  endtask

  task automatic core_reset_release();
    ready_returned = bist_window;
    core_rst_n = 1;
    core_pin_low = 0;
    core_rise_cyc = cyc;
    core_rise_time = $realtime;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 0;
    reg_pin_low = 1;
    reg_fall_cyc = reg_cyc;
    reg_fall_time = $realtime;
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1;
    reg_pin_low = 0;
    reg_rise_time = $realtime;
  endtask

  task automatic core_reset_pulse(input real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic reg_reset_pulse(input real length);
    reg_reset_assert();
    #(length);
    reg_reset_release();
  endtask

  task automatic both_reset_pulse(input real length);
    core_reset_assert();
    reg_reset_assert();
    #(length);
    core_reset_release();
    reg_reset_release();
  endtask

  // Core reset with a held code, pins sampled half a cycle after each edge
  task automatic core_reset_timed();
    if (!code_valid || code_ready) fail("no code held before the timed core reset");
    @(posedge core_clk);
    #(period * (0.1 + 0.8 * rnd(1000) / 1000.0));
    core_reset_assert();

    // Reset reaches the logic at the third edge
    for (int edges = 1; edges <= 3; edges++) begin
      @(posedge core_clk);
      #(period * 0.5);
      if (edges < 3 && !code_valid) fail($sformatf("code_valid low after core edge %0d of the reset, expected 3", edges));
      if (edges == 3 && code_valid) fail("code_valid high after the third core edge of the reset");
      if (edges == 3 && tile_ready) fail("tile_ready high after the third core edge of the reset");
    end
    #(RESET_LENGTH - ($realtime - core_fall_time));
    core_reset_release();

    // Released at the fourth edge
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge core_clk);
      #(period * 0.5);
      if (edges < 4 && tile_ready) fail($sformatf("tile_ready high after core edge %0d of the release, expected 4", edges));
      if (edges == 4 && !tile_ready) fail("tile_ready low after the fourth core edge of the release");
    end
  endtask

  // The request stays high through the reset, so only the reset can clear reg_ack
  task automatic reg_reset_on_ack();
    int waited;
    @(posedge reg_clk);
    #(REG_DRIVE);
    if (reg_ack) fail("reg_ack high before a request");
    reg_we = 0;
    reg_addr = REG_ID;
    reg_req = 1;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(posedge reg_clk);
      #(REG_DRIVE);
      waited++;
    end
    if (!reg_ack) fail("no reg_ack before the timed register reset");
    #(0.1 + 2.7 * rnd(1000) / 1000.0);
    reg_reset_assert();

    // Reset reaches the acknowledge at the third edge
    for (int edges = 1; edges <= 3; edges++) begin
      @(posedge reg_clk);
      #(REG_DRIVE);
      if (edges < 3 && !reg_ack) fail($sformatf("reg_ack low after reg_clk edge %0d of the reset, expected 3", edges));
      if (edges == 3 && reg_ack) fail("reg_ack high after the third reg_clk edge of the reset");
    end
    reg_drop_request();
    #(RESET_LENGTH - ($realtime - reg_fall_time));
    reg_reset_release();
  endtask

  // ==========================================================================
  // Register transfers
  // ==========================================================================
  task automatic reg_drop_request();
    reg_req = 0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    pending_version = -1;
  endtask

  // The requester sits in the register reset domain, so a register reset abandons the transfer
  task automatic reg_xfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    xfer_req_raised = 0;
    xfer_ack_time = NEVER;
    @(posedge reg_clk);
    #(REG_DRIVE);
    if (!reg_rst_n) return;
    if (reg_ack) fail("reg_ack high before a request");

    // Request
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    xfer_req_time = $realtime;
    xfer_req_raised = 1;
    if (write && address[15:2] == REG_CTRL[15:2]) begin
      pending_value = ctrl_normal(wdata);
      pending_clean = 1;
      pending_version = version_push(pending_value, NEVER);
    end

    // Acknowledge
    waited = 0;
    forever begin
      #(REG_SAMPLE - REG_DRIVE);
      if (!reg_rst_n) begin
        reg_drop_request();
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
        reg_drop_request();
        return;
      end
      @(posedge reg_clk);
      #(REG_DRIVE);
      if (!reg_rst_n) begin
        reg_drop_request();
        return;
      end
    end
    rdata = reg_rdata;
    xfer_ack_time = last_ack_rise;

    // Return to idle
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_drop_request();
    waited = 0;
    forever begin
      #(REG_SAMPLE - REG_DRIVE);
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      waited++;
      if (waited > 200) begin
        fail("reg_ack never fell");
        return;
      end
      @(posedge reg_clk);
      #(REG_DRIVE);
    end
    done = 1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_xfer(0, address, '0, data, done);
    if (!done) fail($sformatf("read of 0x%04h did not complete", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_xfer(1, address, data, unused, done);
    if (!done) fail($sformatf("write of 0x%04h did not complete", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value) fail($sformatf("%s: read 0x%04h gave %08h, expected %08h", what, address, data, value));
  endtask

  task automatic ctrl_read_back(output logic [31:0] value);
    reg_read(REG_CTRL, value);
    ctrl_known(value);
  endtask

  task automatic background_registers();
    logic [31:0] data;
    bit          done;
    background_running = 1;
    while (!background_stop) begin
      case (rnd(8))
        0, 1: begin
          reg_xfer(0, REG_ID, '0, data, done);
          if (done && data != ID_VALUE) fail($sformatf("ID read %08h", data));
        end
        2:       reg_xfer(1, REG_CTRL, $urandom, data, done);
        3:       reg_xfer(0, REG_CTRL, '0, data, done);
        4:       reg_xfer(0, REG_STATUS, '0, data, done);
        5:       reg_xfer(0, REG_BLOCKS, '0, data, done);
        6:       reg_xfer(0, REG_BIST, '0, data, done);
        default: begin
          reg_xfer(0, 16'h0100 + 16'(4 * rnd(16)), '0, data, done);
          if (done && data != 0) fail($sformatf("unmapped read %08h", data));
        end
      endcase
      repeat (rnd(8)) @(posedge reg_clk);
    end
    background_running = 0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic start_tiles(input int mode, input int percent, input int count, input bit random_pick,
                             input int first, input int span);
    tile_first = first;
    tile_span = span;
    tile_next = first;
    tile_random = random_pick;
    tile_percent = percent;
    tiles_left = count;
    tile_mode = mode;
  endtask

  task automatic set_sink(input int percent, input int permille, input int longest);
    ready_percent = percent;
    stall_permille = permille;
    stall_longest = longest;
  endtask

  task automatic stop_tiles();
    tiles_left = 0;
  endtask

  // Waits until every requested tile is sent and every code taken
  task automatic drain(input int limit);
    longint start;
    start = cyc;
    while (tiles_left > 0 || offering || board.size() > 0) begin
      @(posedge core_clk);
      if (cyc > start + limit) begin
        fail($sformatf("%0d codes still outstanding after %0d cycles", board.size(), limit));
        tiles_left = 0;
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Registers against the bench when the block is idle or stalled
  task automatic quiet_check();
    logic [31:0] expected;
    logic [31:0] data;
    wait_cycles(12);
    expected = {16'(discarded > 65535 ? 65535 : discarded), 6'b0, 1'b0, 1'(occupancy > 0 || code_valid), 1'b0,
                7'(occupancy)};
    expect_read(REG_STATUS, expected, "STATUS");
    expect_read(REG_BLOCKS, 32'(blocks), "BLOCKS");
    reg_read(REG_BIST, data);
    if (data[0] != bist_done || data[1] != bist_fail) begin
      fail($sformatf("BIST register %08h against bist_done %0d bist_fail %0d", data, bist_done, bist_fail));
    end
  endtask

  // ==========================================================================
  // BIST runs
  // ==========================================================================
  task automatic bist_lower();
    if (bist_start) bist_fall_cyc = cyc;
    bist_start = 0;
  endtask

  task automatic bist_raise();
    bit starts;
    while (bist_start) @(posedge core_clk);
    while (cyc < bist_fall_cyc + 4) @(posedge core_clk);
    wait_fraction();
    starts = !bist_start && !bist_window && !core_pin_low && cyc > core_rise_cyc + 8;
    bist_start = 1;
    if (starts) begin
      bist_window = 1;
      bist_marked = 0;
      bist_rise_cyc = cyc;
    end
  endtask

  task automatic bist_run(input bit expect_fail, input bit read_during, input bit pulse_again);
    logic [31:0] data;
    longint      start;
    bist_expect_fail = expect_fail;
    wait_fraction();
    bist_raise();
    if (!bist_window) fail("BIST start not taken by the bench");
    if (read_during) begin
      wait_cycles(10);
      reg_read(REG_STATUS, data);
      if (!data[9]) fail($sformatf("STATUS %08h without BIST_ACTIVE during a run", data));
      reg_read(REG_BIST, data);
      if (data[1:0] != 2'b00) fail($sformatf("BIST register %08h shows DONE or FAIL during a run", data));
    end
    if (pulse_again) begin
      wait_cycles(100 + rnd(100));
      bist_lower();
      wait_cycles(20);
      wait_fraction();
      bist_start = 1;
    end
    start = cyc;
    while (bist_window) begin
      @(posedge core_clk);
      if (cyc > start + 3000) begin
        fail("BIST window never closed");
        bist_window = 0;
      end
    end
    wait_cycles(2 + rnd(20));
    wait_fraction();
    bist_lower();
  endtask

  task automatic check_bist_register(input logic [13:0] macros);
    logic [31:0] expected;
    expected = {16'b0, macros, 1'(macros != 0), 1'b1};
    expect_read(REG_BIST, expected, "BIST");
    if (bist_done != 1'b1) fail("bist_done low after a run");
    if (bist_fail != (macros != 0)) fail($sformatf("bist_fail %0d after a run", bist_fail));
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    int     first;
    int     last;
    longint total;
    int     irregular;
    expect_read(REG_CTRL, CTRL_RESET, "CTRL after reset");
    set_sink(100, 0, 1);
    start_tiles(1, 100, 104, 0, 0, TILE_COUNT);
    drain(104 * BLOCK_CYCLES + 4000);

    // Throughput after warm-up
    first = 16;
    last = 80;
    if (code_cycles.size() <= last) begin
      fail($sformatf("only %0d codes for the throughput window", code_cycles.size()));
    end else begin
      irregular = 0;
      for (int i = first; i < last; i++) begin
        if (code_cycles[i + 1] - code_cycles[i] != BLOCK_CYCLES) begin
          irregular++;
          if (irregular <= 3) fail($sformatf("codes %0d and %0d are %0d cycles apart, expected %0d", i, i + 1,
                                             code_cycles[i + 1] - code_cycles[i], BLOCK_CYCLES));
        end
      end
      total = code_cycles[last] - code_cycles[first];
      if (total % (last - first) == 0) begin
        $display("FIGURE cycles_per_block %0d", total / (last - first));
      end else begin
        $display("FIGURE cycles_per_block %0.3f", real'(total) / real'(last - first));
      end
      $display("FIGURE lanes %0d", tce_pkg::LANES);
      if (total != longint'(BLOCK_CYCLES) * (last - first)) begin
        fail($sformatf("%0d cycles for %0d codes, expected %0d per block", total, last - first, BLOCK_CYCLES));
      end
    end
    quiet_check();
  endtask

  // ==========================================================================
  // Test: BIST from idle
  // ==========================================================================
  task automatic test_bist_idle();
    bist_run(0, 1, 0);
    check_bist_register('0);
    expect_read(REG_STATUS, 32'h0, "STATUS after BIST");

    // Tiles offered during a run wait for its end
    set_sink(80, 0, 1);
    fork
      bist_run(0, 0, 0);
      begin
        wait_cycles(40);
        start_tiles(1, 100, 12, 1, 0, TILE_COUNT);
      end
    join
    drain(12 * BLOCK_CYCLES + 3000);
    quiet_check();

    // A second rise during a run is ignored
    bist_run(0, 0, 1);
    check_bist_register('0);

    // DONE holds until the next start
    for (int i = 0; i < 300; i++) begin
      @(posedge core_clk);
      if (!bist_done) begin
        fail("bist_done fell with no new start");
        break;
      end
    end
    set_sink(80, 0, 1);
    start_tiles(1, 100, 24, 1, 0, TILE_COUNT);
    drain(24 * BLOCK_CYCLES + 3000);
    quiet_check();
    check_bist_register('0);
  endtask

  // ==========================================================================
  // Test: BIST during full traffic
  // ==========================================================================
  task automatic test_bist_traffic();
    set_sink(100, 0, 1);
    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
    for (int run = 0; run < 6; run++) begin
      wait_cycles(300 + rnd(2300));
      case (run)
        1:       set_sink(70, 0, 1);
        2:       set_sink(100, 6, 150);
        3:       reg_write(REG_CTRL, 32'h17);
        4:       begin
          set_sink(100, 0, 1);
          reg_write(REG_CTRL, 32'h27);
        end
        5:       reg_write(REG_CTRL, CTRL_RESET);
        default: ;
      endcase
      bist_run(0, run == 2, run == 4);
      wait_cycles(rnd(BLOCK_CYCLES));
    end
    stop_tiles();
    drain(DEPTH * BLOCK_CYCLES + 3000);
    quiet_check();
    check_bist_register('0);
    if (discarded == 0) fail("no tile was discarded by the BIST starts");
    if (accepted != blocks + discarded) fail($sformatf("%0d tiles accepted, %0d codes and %0d discarded", accepted, blocks, discarded));
    $display("accepted %0d, codes %0d, discarded %0d", accepted, blocks, discarded);
  endtask

  // ==========================================================================
  // Test: BIST with a held code
  // ==========================================================================
  task automatic test_bist_stall();
    longint start;
    longint taken;
    bist_run(0, 0, 0);

    // Full buffer behind a held code
    set_sink(0, 0, 1);
    start_tiles(1, 100, DEPTH + 70, 1, 0, TILE_COUNT);
    start = cyc;
    while (!(code_valid && board.size() == DEPTH) && cyc < start + 3000) @(posedge core_clk);
    if (board.size() != DEPTH || !code_valid) fail($sformatf("%0d tiles buffered before the BIST start", board.size()));
    wait_cycles(100);
    bist_run(0, 0, 0);
    if (!code_valid) fail("held code lost at the BIST start");

    // The held code owns no entry, so exactly 64 more tiles enter
    wait_cycles(300);
    if (board.size() != DEPTH + 1) fail($sformatf("%0d entries after the BIST run, expected %0d", board.size(), DEPTH + 1));
    quiet_check();

    // Taking the held code frees nothing
    taken = blocks;
    set_sink(100, 0, 1);
    while (blocks == taken) @(posedge core_clk);
    set_sink(0, 0, 1);
    wait_cycles(200);
    if (occupancy != DEPTH) fail($sformatf("occupancy %0d after taking the held code", occupancy));
    quiet_check();
    set_sink(70, 0, 1);
    drain(2 * DEPTH * BLOCK_CYCLES + 4000);
    quiet_check();
    if (discarded != DEPTH - 1) fail($sformatf("%0d tiles discarded, expected %0d", discarded, DEPTH - 1));

    // Held code taken during the run, code_ready random
    set_sink(0, 0, 1);
    start_tiles(1, 100, 20, 1, 0, TILE_COUNT);
    start = cyc;
    while (!code_valid && cyc < start + 3000) @(posedge core_clk);
    wait_cycles(50);
    fork
      bist_run(0, 1, 0);
      begin
        wait_cycles(60);
        set_sink(50, 0, 1);
      end
    join
    drain(20 * BLOCK_CYCLES + 3000);
    quiet_check();

    // New traffic
    set_sink(90, 0, 1);
    start_tiles(1, 100, 40, 1, 0, TILE_COUNT);
    drain(40 * BLOCK_CYCLES + 3000);
    quiet_check();
    check_bist_register('0);
  endtask

  // ==========================================================================
  // Test: BIST with corrupted macros
  // ==========================================================================
  task automatic test_bist_corrupt();
    tce_sim_pkg::corrupt_macro = BUFFER_MACRO;
    bist_run(1, 0, 0);
    check_bist_register(14'(1 << (BUFFER_BIT - 2)));

    tce_sim_pkg::corrupt_macro = CAND_MACRO;
    bist_run(1, 1, 0);
    check_bist_register(14'(1 << (CAND_BIT - 2)));

    tce_sim_pkg::corrupt_macro = "";
    bist_run(0, 0, 0);
    check_bist_register('0);

    set_sink(80, 0, 1);
    start_tiles(1, 100, 30, 1, 0, TILE_COUNT);
    drain(30 * BLOCK_CYCLES + 3000);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================
  task automatic core_sweep_trial(input int kind, input int offset);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] after;
    bit          done;
    bit          early;
    bit          late;
    real         fraction;
    fraction = 0.1 + 0.8 * rnd(1000) / 1000.0;
    old_value = CTRL_RESET;
    written = CTRL_RESET;
    while (written == CTRL_RESET) written = random_ctrl();
    if (kind == 1) begin
      while (old_value == CTRL_RESET) old_value = random_ctrl();
      reg_write(REG_CTRL, old_value);
    end

    fork
      begin
        repeat (2) @(posedge reg_clk);
        reg_xfer(kind == 2, kind == 0 ? REG_ID : REG_CTRL, written, data, done);
      end
      begin
        @(posedge reg_clk);
        #(REG_DRIVE + 2 * REG_PERIOD + offset * period + fraction);
        core_reset_pulse(RESET_LENGTH);
      end
    join
    if (!done) fail($sformatf("transfer with a core reset at offset %0d did not complete", offset));

    // Requests met by the reset only late or early have one outcome
    early = core_fall_time + 4.0 * period <= xfer_req_time;
    late = xfer_ack_time < core_fall_time;
    if (xfer_req_time >= core_fall_time + 4.0 * period && xfer_req_time < core_rise_time
        && xfer_ack_time < core_rise_time) begin
      fail("register request acknowledged during core reset");
    end
    case (kind)
      0: if (data != ID_VALUE) fail($sformatf("ID read %08h with a core reset at offset %0d", data, offset));
      1: begin
        if (data != old_value && data != CTRL_RESET) begin
          fail($sformatf("CTRL read %08h with a core reset at offset %0d, CTRL was %08h", data, offset, old_value));
        end
        if (early && data != CTRL_RESET) fail($sformatf("CTRL read %08h after a core reset, expected reset value", data));
        if (late && data != old_value) fail($sformatf("CTRL read %08h, expected %08h read before the reset", data, old_value));
      end
      default: begin
        wait_cycles(8);
        ctrl_read_back(after);
        if (after != written && after != CTRL_RESET) begin
          fail($sformatf("CTRL %08h after a write of %08h with a core reset at offset %0d", after, written, offset));
        end
        if (early && after != written) fail($sformatf("CTRL %08h, the write of %08h after the reset was lost", after, written));
        if (late && after != CTRL_RESET) fail($sformatf("CTRL %08h after the reset, expected reset value", after));
      end
    endcase
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] written;
    longint      start;

    // Mid-traffic, register access in the first cycle after the reset
    for (int run = 0; run < 3; run++) begin
      written = CTRL_RESET;
      while (written == CTRL_RESET) written = random_ctrl();
      reg_write(REG_CTRL, written);
      set_sink(80, 0, 1);
      start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
      wait_cycles(400 + rnd(1500));
      wait_fraction();
      core_reset_pulse(RESET_LENGTH);
      expect_read(REG_CTRL, CTRL_RESET, "CTRL after core reset");
      expect_read(REG_BIST, 32'h0, "BIST after core reset");
      expect_read(REG_ID, ID_VALUE, "ID after core reset");
    end
    stop_tiles();
    drain(DEPTH * BLOCK_CYCLES + 3000);
    quiet_check();

    // Held code through a reset, edges counted
    for (int trial = 0; trial < 4; trial++) begin
      set_sink(0, 0, 1);
      start_tiles(1, 100, 10, 1, 0, TILE_COUNT);
      start = cyc;
      while (!code_valid && cyc < start + 3000) @(posedge core_clk);
      wait_cycles(100);
      core_reset_timed();
      stop_tiles();
      wait_cycles(300);
      quiet_check();
    end

    // Reset start swept across register transfers
    set_sink(80, 0, 1);
    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
    for (int offset = -6; offset <= 64; offset++) core_sweep_trial(1, offset);
    for (int offset = -6; offset <= 64; offset++) core_sweep_trial(2, offset);
    for (int trial = 0; trial < 8; trial++) core_sweep_trial(0, rnd(48));

    // Write in the first register cycle after the reset
    for (int trial = 0; trial < 4; trial++) begin
      written = CTRL_RESET;
      while (written == CTRL_RESET) written = random_ctrl();
      wait_fraction();
      core_reset_pulse(RESET_LENGTH);
      reg_write(REG_CTRL, written);
      expect_read(REG_CTRL, written, "CTRL written in the first cycle after core reset");
      wait_cycles(200 + rnd(400));
    end
    stop_tiles();
    drain(DEPTH * BLOCK_CYCLES + 3000);
    quiet_check();

    // bist_start held high through a core reset
    bist_run(0, 0, 0);
    bist_expect_fail = 0;
    wait_fraction();
    bist_raise();
    wait_cycles(200);
    wait_fraction();
    core_reset_pulse(RESET_LENGTH);
    set_sink(100, 0, 1);
    start_tiles(1, 100, 20, 1, 0, TILE_COUNT);
    wait_cycles(2 * BIST_LIMIT);
    expect_read(REG_BIST, 32'h0, "BIST after a core reset with bist_start high");
    drain(20 * BLOCK_CYCLES + 3000);
    quiet_check();
    bist_lower();
    wait_cycles(10);
    bist_run(0, 0, 0);
    check_bist_register('0);

    // bist_start rising during a core reset
    fork
      core_reset_pulse(RESET_LENGTH);
      begin
        #(10.3);
        bist_start = 1;
      end
    join
    start_tiles(1, 100, 20, 1, 0, TILE_COUNT);
    wait_cycles(2 * BIST_LIMIT);
    expect_read(REG_BIST, 32'h0, "BIST after bist_start rose during a core reset");
    bist_lower();
    drain(20 * BLOCK_CYCLES + 3000);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: register reset
  // ==========================================================================
  task automatic reg_sweep_trial(input bit write, input int offset, input bit late_half);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] after;
    bit          done;
    real         fraction;
    old_value = random_ctrl();
    reg_write(REG_CTRL, old_value);
    written = old_value;
    while (written == old_value) written = random_ctrl();
    fraction = (late_half ? 2.1 : 0.1) + 1.8 * rnd(1000) / 1000.0;

    fork
      begin
        repeat (2) @(posedge reg_clk);
        reg_xfer(write, write ? REG_CTRL : REG_ID, written, data, done);
      end
      begin
        @(posedge reg_clk);
        #(2 * REG_PERIOD + offset * REG_PERIOD + fraction);
        reg_reset_pulse(RESET_LENGTH);
      end
    join

    // First register cycle after the reset
    reg_read(REG_CTRL, after);
    if (write) begin
      if (after != old_value && after != written) fail($sformatf("CTRL %08h after an abandoned write of %08h", after, written));
      if (!xfer_req_raised && after != old_value) fail($sformatf("CTRL %08h, written though never requested", after));
      if (xfer_ack_time < reg_fall_time && after != written) begin
        fail($sformatf("CTRL %08h, the acknowledged write of %08h was lost", after, written));
      end
    end else begin
      if (after != old_value) fail($sformatf("CTRL read %08h after an abandoned ID read, expected %08h", after, old_value));
      if (done && data != ID_VALUE) fail($sformatf("ID read %08h", data));
    end
    ctrl_known(after);
  endtask

  task automatic test_reg_reset();
    set_sink(85, 0, 1);
    start_tiles(1, 100, 1 << 20, 1, 0, TILE_COUNT);
    for (int offset = -1; offset <= 15; offset++) begin
      reg_sweep_trial(1, offset, 0);
      reg_sweep_trial(1, offset, 1);
    end
    for (int offset = -1; offset <= 15; offset++) begin
      reg_sweep_trial(0, offset, 0);
      reg_sweep_trial(0, offset, 1);
    end

    // Register reset alone with no transfer
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(100 + rnd(300));
      wait_fraction();
      reg_reset_pulse(RESET_LENGTH);
      expect_read(REG_ID, ID_VALUE, "ID after register reset");
    end

    // Register reset with reg_ack high, edges counted
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(100 + rnd(300));
      reg_reset_on_ack();
      expect_read(REG_ID, ID_VALUE, "ID after a register reset with reg_ack high");
    end
    stop_tiles();
    drain(DEPTH * BLOCK_CYCLES + 3000);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: both resets from a random state
  // ==========================================================================
  task automatic test_both_resets();
    for (int run = 0; run < 6; run++) begin
      set_sink(50 + rnd(51), rnd(2) * 4, 1 + rnd(200));
      start_tiles(2, 40 + rnd(61), 1 << 20, 1, 0, TILE_COUNT);
      background_stop = 0;
      fork
        background_registers();
      join_none
      wait_cycles(200 + rnd(1800));
      if (run % 2 == 1) begin
        bist_expect_fail = 0;
        wait_fraction();
        bist_raise();
        wait_cycles(rnd(1000));
      end
      wait_fraction();
      background_stop = 1;
      both_reset_pulse(RESET_LENGTH);
      while (background_running) @(posedge reg_clk);
      expect_read(REG_CTRL, CTRL_RESET, "CTRL after both resets");
      ctrl_known(CTRL_RESET);
      expect_read(REG_BIST, 32'h0, "BIST after both resets");
      bist_lower();
      start_tiles(1, 100, 40, 1, 0, TILE_COUNT);
      drain(40 * 4 * BLOCK_CYCLES + 4000);
      quiet_check();
    end
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================
  task automatic test_backpressure();
    int first;
    reg_write(REG_CTRL, 32'h27);

    // Random valid and ready
    set_sink(50, 0, 1);
    start_tiles(2, 60, 80, 1, 0, TILE_COUNT);
    drain(80 * 4 * BLOCK_CYCLES);
    quiet_check();

    // Burst of 70 behind a stalled output
    set_sink(0, 0, 1);
    wait_cycles(20);
    accept_cycles.delete();
    start_tiles(1, 100, 70, 1, 0, TILE_COUNT);
    wait_cycles(300);
    if (board.size() != DEPTH) fail($sformatf("%0d tiles accepted behind a stalled output, expected %0d", board.size(), DEPTH));
    if (accept_cycles.size() >= DEPTH) begin
      first = accept_cycles.size() - DEPTH;
      if (accept_cycles[first + DEPTH - 1] - accept_cycles[first] != DEPTH - 1) begin
        fail($sformatf("64 tiles took %0d cycles", accept_cycles[first + DEPTH - 1] - accept_cycles[first] + 1));
      end
    end
    quiet_check();
    wait_cycles(200);
    set_sink(70, 4, 200);
    drain(2 * DEPTH * 4 * BLOCK_CYCLES);
    quiet_check();

    // Long stalls at full count
    reg_write(REG_CTRL, CTRL_RESET);
    set_sink(100, 4, 200);
    start_tiles(1, 100, 70, 1, 0, TILE_COUNT);
    drain(70 * 3 * BLOCK_CYCLES);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: control register
  // ==========================================================================
  task automatic test_ctrl();
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] unmapped [10];

    // Reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL reset value");
    expect_read(REG_STATUS, 32'h0, "STATUS reset value");
    expect_read(REG_BLOCKS, 32'h0, "BLOCKS reset value");
    expect_read(REG_BIST, 32'h0, "BIST reset value");

    // Address bits 1:0 ignored
    for (int low = 1; low < 4; low++) begin
      expect_read(REG_ID | 16'(low), ID_VALUE, "ID at an unaligned address");
      expect_read(REG_CTRL | 16'(low), CTRL_RESET, "CTRL at an unaligned address");
    end

    // Unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0104, 16'h1004, 16'h4000, 16'h8004, 16'hFFFC};
    foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, "unmapped address");
    foreach (unmapped[i]) reg_write(unmapped[i], $urandom);
    expect_read(REG_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    expect_read(16'h1004, 32'h0, "unmapped address after a write");

    // Read-only registers
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
    reg_write(REG_BIST, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_STATUS, 32'h0, "STATUS after a write");
    expect_read(REG_BLOCKS, 32'h0, "BLOCKS after a write");
    expect_read(REG_BIST, 32'h0, "BIST after a write");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL after read-only writes");

    // Stored COUNT and unused bits
    for (int i = 0; i < 22; i++) begin
      case (i)
        0:       value = 32'h0000_0000;
        1:       value = 32'h0000_0070;
        2:       value = 32'h0000_0057;
        3:       value = 32'h0000_0067;
        4:       value = 32'h0000_007F;
        5:       value = 32'hFFFF_FFFF;
        6:       value = 32'hFFFF_FF88;
        7:       value = 32'h0000_0033;
        8:       value = 32'h0000_0021;
        9:       value = 32'h0000_0012;
        10:      value = 32'h0000_0044;
        11:      value = 32'h0000_0008;
        default: value = $urandom;
      endcase
      address = (i == 3) ? (REG_CTRL | 16'h2) : REG_CTRL;
      reg_write(address, value);
      expect_read(REG_CTRL, ctrl_normal(value), $sformatf("CTRL after writing %08h", value));
    end

    // Writes while blocks are in flight
    reg_write(REG_CTRL, CTRL_RESET);
    set_sink(90, 0, 1);
    start_tiles(1, 100, 160, 1, 0, TILE_COUNT);
    while (tiles_left > 0) begin
      wait_cycles(rnd(400));
      if (rnd(4) == 0) value = $urandom;
      else value = random_ctrl();
      reg_write(REG_CTRL, value);
      if (rnd(4) == 0) reg_write(REG_CTRL, random_ctrl());
    end
    drain(DEPTH * BLOCK_CYCLES + 3000);
    quiet_check();
    reg_read(REG_CTRL, value);
    if (value != version_value[version_value.size() - 1]) fail($sformatf("CTRL %08h after the last write", value));
  endtask

  // ==========================================================================
  // Test: short blocks and long stalls
  // ==========================================================================
  task automatic test_short();
    logic [31:0] settings [12];
    settings = '{32'h11, 32'h12, 32'h14, 32'h10, 32'h17, 32'h44, 32'h40, 32'h25, 32'h36, 32'h13, 32'h16, 32'h15};
    foreach (settings[i]) begin
      reg_write(REG_CTRL, settings[i]);
      set_sink(80, 8, 200);
      stall_until = cyc + 200;
      start_tiles(i % 2 == 0 ? 1 : 2, 70, 24, 1, 0, TILE_COUNT);
      drain(24 * BLOCK_CYCLES + 4000);
    end
    quiet_check();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    // Run options
    errors = 0;
    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    void'($urandom(seed ^ int'($urandom % 32'h7FFF_FFFF)));
    reg_phase = 1.0;
    while (reg_phase - $floor(reg_phase) < 0.05 || reg_phase - $floor(reg_phase) > 0.95
           || (reg_phase - $floor(reg_phase) > 0.45 && reg_phase - $floor(reg_phase) < 0.55)) begin
      reg_phase = 1.0 + rnd(1000) / 1000.0;
    end
    $display("test %s seed %0d core period %0.3f ns reg_clk phase %0.3f ns", test_name, seed, period, reg_phase);

    // Bench state
    board.delete();
    code_cycles.delete();
    accept_cycles.delete();
    version_value.delete();
    version_done.delete();
    void'(version_push(CTRL_RESET, 0.0));
    occupancy = 0;
    blocks = 0;
    discarded = 0;
    accepted = 0;
    discarded_total = 0;
    min_version = 0;
    pending_version = -1;
    pending_value = '0;
    pending_clean = 0;
    cyc = 0;
    checks_on = 0;
    core_pin_low = 1;
    core_fall_cyc = 0;
    core_rise_cyc = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    core_cleared = 1;
    ready_returned = 1;
    ready_grace = 0;
    prev_valid = 0;
    prev_transfer = 0;
    prev_code = '0;
    tile_mode = 0;
    tile_percent = 100;
    tiles_left = 0;
    tile_first = 0;
    tile_span = TILE_COUNT;
    tile_next = 0;
    tile_random = 0;
    offering = 0;
    offer_tile = 0;
    offer_tag = '0;
    tag_salt = 24'($urandom);
    tag_count = 0;
    ready_percent = 100;
    stall_until = 0;
    stall_permille = 0;
    stall_longest = 1;
    bist_window = 0;
    bist_marked = 0;
    bist_rise_cyc = 0;
    bist_codes_after = 0;
    bist_expect_fail = 0;
    bist_reference = -1;
    bist_longest = 0;
    bist_runs = 0;
    bist_done_prev = 0;
    bist_fall_cyc = 0;
    reg_cyc = 0;
    reg_checks_on = 0;
    reg_pin_low = 1;
    reg_fall_cyc = 0;
    reg_fall_time = 0.0;
    reg_rise_time = 0.0;
    ack_prev = 0;
    rdata_prev = '0;
    last_ack_rise = -1.0;
    xfer_req_time = 0.0;
    xfer_ack_time = NEVER;
    xfer_req_raised = 0;
    background_stop = 0;
    background_running = 0;
    tce_sim_pkg::corrupt_macro = "";

    // Vectors
    for (int i = 0; i < TILE_COUNT; i++) tiles[i] = '0;
    for (int i = 0; i < TILE_COUNT * SETTING_COUNT; i++) expects[i] = '0;
    $readmemh("tests/cases/tiles.hex", tiles);
    $readmemh("tests/cases/expect.hex", expects);
    check_vectors();

    // Pins, both resets from time zero
    core_clk = 0;
    reg_clk = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    tile_valid = 0;
    tile_data = '0;
    tile_tag = '0;
    code_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    bist_start = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    start_clocks();
    #(40.0);
    wait_fraction();
    core_reset_release();
    reg_reset_release();
    checks_on = 1;
    reg_checks_on = 1;
    wait_cycles(10);

    case (test_name)
      "workload":     test_workload();
      "bist_idle":    test_bist_idle();
      "bist_traffic": test_bist_traffic();
      "bist_stall":   test_bist_stall();
      "bist_corrupt": test_bist_corrupt();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "both_resets":  test_both_resets();
      "backpressure": test_backpressure();
      "ctrl":         test_ctrl();
      "short":        test_short();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Figures and end of run
    if (bist_runs > 0) $display("FIGURE bist_cycles %0d", bist_longest);
    if (board.size() != 0) fail($sformatf("%0d codes never came out", board.size()));
    $display("%0d tiles accepted, %0d core cycles", accepted, cyc);
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    #(400_000.0);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
