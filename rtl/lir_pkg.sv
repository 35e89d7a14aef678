// ----------------------------------------------------------------------------
// lir_pkg.sv    Sizes and field layouts of the resolver
// ----------------------------------------------------------------------------

package lir_pkg;

  // Sizing
  // The profile count, 4 to 6, is set by a configuration's design file
  // through LIR_PROFILES. Without it the count is the released six.
`ifdef LIR_PROFILES
  localparam int PROFILES       = `LIR_PROFILES;
`else
  localparam int PROFILES       = 6;
`endif
  localparam int OVERFLOW_SIZE  = 16;
  localparam int ATTR_MACROS    = 4;

  // Field widths
  localparam int KEY_WIDTH      = 46;
  localparam int SUBIF_WIDTH    = 10;
  localparam int HANDLE_WIDTH   = 10;
  localparam int RANK_WIDTH     = 4;
  localparam int HOME_WIDTH     = 3;
  localparam int ATTR_WIDTH     = 56;
  localparam int CHECK_WIDTH    = 7;
  localparam int ENTRY_DATA     = 57;
  localparam int ENTRY_WIDTH    = 64;
  localparam int WAYS           = 2;
  localparam int ROW_WIDTH      = 128;
  localparam int RECORD_WIDTH   = 64;
  localparam int BANK_ROWS      = 256;
  localparam int RING_WIDTH     = 58;
  localparam int PROFILE_WIDTH  = 57;
  localparam int OVERFLOW_WIDTH = 114;

  // Latency from descriptor to result
  localparam int LATENCY        = 11;

  // Ring word kinds and status
  localparam logic [1:0] KIND_READ_REQ   = 2'd0;
  localparam logic [1:0] KIND_WRITE_REQ  = 2'd1;
  localparam logic [1:0] KIND_READ_RSP   = 2'd2;
  localparam logic [1:0] KIND_WRITE_RSP  = 2'd3;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_BUSY     = 2'd1;
  localparam logic [1:0] STATUS_RESET    = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDR = 2'd3;

  // Table command targets
  localparam logic [1:0] TARGET_BANK     = 2'd0;
  localparam logic [1:0] TARGET_ATTR     = 2'd1;
  localparam logic [1:0] TARGET_OVERFLOW = 2'd2;
  localparam logic [1:0] TARGET_PROFILE  = 2'd3;

  // CRC-8 generators by hash select
  localparam logic [7:0] POLY0          = 8'h07;
  localparam logic [7:0] POLY1          = 8'h1D;
  localparam logic [7:0] POLY2          = 8'h2F;
  localparam logic [7:0] POLY3          = 8'h9B;

endpackage
