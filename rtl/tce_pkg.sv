// ============================================================================
// tce_pkg.sv
// Lane count, distance table, widths and register map
// ============================================================================
package tce_pkg;

  // Search width
  localparam int LANES          = 4;
  localparam int PASSES         = 8 / LANES;

  // Tile and code widths
  localparam int PIXELS         = 16;
  localparam int TILE_BITS      = 384;
  localparam int TAG_BITS       = 24;
  localparam int CODE_BITS      = 64;
  localparam int ERROR_BITS     = 22;
  localparam int INDEX_BITS     = 32;

  // Buffer depths
  localparam int TILE_DEPTH     = 64;
  localparam int TILE_ADDR_BITS = 6;
  localparam int CAND_DEPTH     = 32;
  localparam int CAND_ADDR_BITS = 5;
  localparam int CAND_BITS      = 46;
  localparam int CAND_SLOTS     = 4;
  localparam int MACROS         = 14;

  // Code modes
  localparam logic [1:0] MODE_T       = 2'd0;
  localparam logic [1:0] MODE_H       = 2'd1;
  localparam logic [1:0] MODE_PLANAR  = 2'd2;
  localparam logic [1:0] MODE_NONE    = 2'd3;
  localparam logic [ERROR_BITS-1:0] ERROR_NONE = 22'h3F_FFFF;

  // Lane pipeline depth, from the window's last pixel on the broadcast to the accumulate register
  localparam int LANE_LATENCY   = 6;

  // Register map (byte addresses)
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_BLOCKS   = 16'h000C;
  localparam logic [15:0] ADDR_BIST     = 16'h0010;

  localparam logic [31:0] ID_VALUE      = 32'h5443_4502;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_0047;

  // Distance table
  function automatic logic [6:0] distance(input logic [2:0] entry);
    case (entry)
      3'd0:    distance = 7'd3;
      3'd1:    distance = 7'd6;
      3'd2:    distance = 7'd11;
      3'd3:    distance = 7'd16;
      3'd4:    distance = 7'd23;
      3'd5:    distance = 7'd32;
      3'd6:    distance = 7'd41;
      default: distance = 7'd64;
    endcase
  endfunction

endpackage
