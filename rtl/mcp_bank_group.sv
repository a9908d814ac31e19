// ----------------------------------------------------------------------------
// mcp_bank_group.sv  Bank group: five macros, BIST mux, clock gate
// ----------------------------------------------------------------------------
module mcp_bank_group
  import mcp_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Functional command for the next edge
  input  logic              access,
  input  logic              write,
  input  logic [ROW_W-1:0]  address,
  input  logic [FLIT_W-1:0] load_word,

  // Write register load for the edge after next
  input  logic              early_load,

  // BIST command for the next edge
  input  logic              bist_access,
  input  logic              bist_write,
  input  logic [ROW_W-1:0]  bist_address,
  input  logic              bist_data,

  // Capture register, zero unless read
  output logic [FLIT_W-1:0] read_word
);

  localparam int QUARTER_W = PAYLOAD_W / 4;
  localparam int MACROS    = 5;

  // Macro m holds word bits [QUARTER_W * m +: macro_width(m)]: the four
  // payload quarters, then the header and stored CRC.
  function automatic int macro_width(input int m);
    return (m < 4) ? QUARTER_W : FLIT_W - PAYLOAD_W;
  endfunction

  // ==========================================================================
  // Macro interface registers
  // ==========================================================================
  // The BIST only runs while the functional side issues nothing, so the
  // enables are merged with a plain OR.
  logic              macro_enable;
  logic              macro_write;
  logic [ROW_W-1:0]  macro_address;
  logic [FLIT_W-1:0] macro_data;
  logic              read_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      macro_enable <= access | bist_access;
      macro_write  <= write | (bist_access & bist_write);
      read_done    <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge core_clk) begin
    macro_address <= bist_access ? bist_address : address;
  end

  // Write register, held for a late write. Each macro's slice has its own
  // load enable, so that no register drives the whole word.
  for (genvar m = 0; m < MACROS; m++) begin : by_macro
    localparam int LSB   = QUARTER_W * m;
    localparam int WIDTH = macro_width(m);

    logic load_enable;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        load_enable <= 1'b0;
      end else begin
        load_enable <= early_load;
      end
    end

    always_ff @(posedge core_clk) begin
      if (bist_access & bist_write) begin
        macro_data[LSB +: WIDTH] <= {WIDTH{bist_data}};
      end else if (load_enable) begin
        macro_data[LSB +: WIDTH] <= load_word[LSB +: WIDTH];
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic              macro_clk;
  logic [FLIT_W-1:0] macro_read;

  mcp_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_payload0 (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[0 * QUARTER_W +: QUARTER_W]),
    .rd_out  (macro_read[0 * QUARTER_W +: QUARTER_W])
  );

  fakeram_256x128 u_payload1 (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[1 * QUARTER_W +: QUARTER_W]),
    .rd_out  (macro_read[1 * QUARTER_W +: QUARTER_W])
  );

  fakeram_256x128 u_payload2 (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[2 * QUARTER_W +: QUARTER_W]),
    .rd_out  (macro_read[2 * QUARTER_W +: QUARTER_W])
  );

  fakeram_256x128 u_payload3 (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[3 * QUARTER_W +: QUARTER_W]),
    .rd_out  (macro_read[3 * QUARTER_W +: QUARTER_W])
  );

  // Header in bits 31:0, stored CRC in bits 63:32
  fakeram_256x64 u_header (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[FLIT_W-1:PAYLOAD_W]),
    .rd_out  (macro_read[FLIT_W-1:PAYLOAD_W])
  );

  // ==========================================================================
  // Capture register (edge 10 + offset)
  // ==========================================================================
  // Output data that was not read is forced to zero here, so that the read
  // bus is a plain OR of the groups.
  always_ff @(posedge core_clk) begin
    read_word <= macro_read & {FLIT_W{read_done}};
  end

endmodule
