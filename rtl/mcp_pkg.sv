// ----------------------------------------------------------------------------
// mcp_pkg.sv  Sizes, formats and the parallel CRC-32
// ----------------------------------------------------------------------------
package mcp_pkg;

  // Sizing
  localparam int G       = 3;
  localparam int W       = 256 * G;
  localparam int STAMP_W = 10;
  localparam int ROW_W   = 8;

  // Scan chains
  localparam int SCAN_SLICE_CHAINS = 9;
  localparam int SCAN_TOP_CHAINS   = 4;
  localparam int SCAN_CHAINS       = 6 * SCAN_SLICE_CHAINS + SCAN_TOP_CHAINS;

  // Flit
  localparam int PAYLOAD_W = 512;
  localparam int HEADER_W  = 32;
  localparam int CRC_W     = 32;
  localparam int MSG_W     = HEADER_W + PAYLOAD_W;
  localparam int FLIT_W    = MSG_W + CRC_W;
  localparam int SLICES    = 6;

  // Header fields
  localparam int STREAM_LSB = 24;
  localparam int DEST_LSB   = 8;

  // Table entry fields
  localparam int ENTRY_ENABLE     = 31;
  localparam int ENTRY_OFFSET_LSB = 16;
  localparam int ENTRY_OFFSET_W   = 10;

  // CRC-32, reflected polynomial, all-ones start and final XOR
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_OF_ZERO_MSG    = 32'h10D76EAD;

  typedef logic [CRC_W-1:0][MSG_W-1:0] crc_mask_t;

  // Message bit i is header bit i for i < 32, then payload bit i - 32.
  // Column i is the linear CRC of a message with bit i alone set.
  function automatic crc_mask_t crc_masks();
    crc_mask_t   masks;
    logic [31:0] column;
    column = CRC_POLY_REFLECTED;
    for (int i = MSG_W - 1; i >= 0; i--) begin
      for (int j = 0; j < CRC_W; j++) begin
        masks[j][i] = column[j];
      end
      column = column[0] ? ((column >> 1) ^ CRC_POLY_REFLECTED) : (column >> 1);
    end
    return masks;
  endfunction

  localparam crc_mask_t CRC_MASKS = crc_masks();

  // Linear part over message bits [lo, hi)
  function automatic logic [31:0] crc_linear_part(input logic [MSG_W-1:0] message, input int lo, input int hi);
    logic [MSG_W-1:0] window;
    logic [31:0]      sum;
    window = message & (({MSG_W{1'b1}} >> (MSG_W - (hi - lo))) << lo);
    for (int j = 0; j < CRC_W; j++) begin
      sum[j] = ^(window & CRC_MASKS[j]);
    end
    return sum;
  endfunction

endpackage
