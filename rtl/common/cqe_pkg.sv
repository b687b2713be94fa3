// Sizes shared by the slice and the top.
package cqe_pkg;

  localparam int CONTEXT_REGS = 16;          // context registers a park carries
  localparam int PARK_BEATS   = CONTEXT_REGS / 4;
  localparam int CORES        = 8;
  localparam int SLICES       = 4;
  localparam int RESP_PORTS   = 2;
  localparam int RECORDS      = 256;
  localparam int BEAT_BITS    = 128;
  localparam int TAG_BITS     = 10;
  localparam int RECORD_BITS  = 8;
  localparam int PB_BITS      = 288;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS   = 8;           // clk chains of the top's own logic
  localparam int PB_CHAINS    = 2;
  localparam int SCAN_CHAINS  = SLICES * SLICE_CHAINS + TOP_CHAINS + PB_CHAINS;

  // HEADER BEAT FIELDS
  localparam int KIND_BIT       = 0;
  localparam int DISP_MASK_LSB  = 8;
  localparam int SLICE_MASK_LSB = 16;
  localparam int ERR_CLEAR_BIT  = 24;
  localparam int COUNT_LSB      = 64;
  localparam int TAG_LSB        = 64;
  localparam int MASK_LSB       = 80;
  localparam int PC_LSB         = 96;

endpackage
