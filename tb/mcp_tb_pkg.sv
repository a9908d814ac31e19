// ----------------------------------------------------------------------------
// mcp_tb_pkg.sv  Testbench constants, flit type and serial CRC
// ----------------------------------------------------------------------------
package mcp_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LINKS   = 6;
  localparam int LATENCY = 14;
  localparam int RING    = 2048;
  localparam int LATES   = 64;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CTRL        = 12'h010;
  localparam logic [11:0] REG_TBL_SELECT  = 12'h014;
  localparam logic [11:0] REG_TBL_STATUS  = 12'h01C;
  localparam logic [11:0] REG_TBL_RDATA   = 12'h020;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_ERR_INJECT  = 12'h048;
  localparam logic [11:0] REG_INGRESS_CRC = 12'h080;
  localparam logic [11:0] REG_EVENTS      = 12'h100;
  localparam logic [11:0] REG_TBL_ENTRY   = 12'h400;

  localparam logic [31:0] ID_VALUE        = 32'h4D435031;

  // Slice event counters
  localparam int EV_SLOT  = 0;
  localparam int EV_BANK  = 1;
  localparam int EV_RANGE = 2;
  localparam int EV_CRC   = 3;

  // Expected copy kinds
  localparam int NONE  = 0;
  localparam int MUST  = 1;
  localparam int MAYBE = 2;

  // ==========================================================================
  // Flit
  // ==========================================================================
  typedef struct packed {
    longint       cycle;
    logic [31:0]  header;
    logic [511:0] payload;
    logic [31:0]  crc;
    logic [7:0]   phase;
  } flit_t;

  // A queued flit: a literal one from a case file, or one whose payload, low byte,
  // CRC and (unless kept) destination are drawn when it is driven
  typedef struct packed {
    longint       cycle;
    int           literal;
    logic [7:0]   stream;
    logic [15:0]  destination;
    logic [7:0]   phase;
    logic         keep_destination;
    logic         good;
    logic         payload_error;
  } request_t;

  function automatic logic [11:0] event_address(input int slice, input int counter);
    return REG_EVENTS + 12'(16 * slice + 4 * counter);
  endfunction

  // ==========================================================================
  // Serial CRC-32
  // ==========================================================================
  // Header bits 0..31 are shifted in first, then payload bits 0..511.
  function automatic logic [31:0] crc_serial(input logic [31:0] header, input logic [511:0] payload);
    logic [31:0] state;
    logic        data_bit;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 544; i++) begin
      data_bit = (i < 32) ? header[i] : payload[i - 32];
      if ((state[0] ^ data_bit) == 1'b1) begin
        state = (state >> 1) ^ 32'hEDB88320;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

endpackage
