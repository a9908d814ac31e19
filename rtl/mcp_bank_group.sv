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

  // BIST command, registered here
  input  logic              bist_access,
  input  logic              bist_write,
  input  logic [ROW_W-1:0]  bist_address,
  input  logic              bist_data,

  // Capture register, zero unless read
  output logic [FLIT_W-1:0] read_word,

  // BIST read check of this group
  output logic              bist_mismatch
);

  localparam int QUARTER_W = PAYLOAD_W / 4;
  localparam int MACROS    = 5;
  localparam int CHUNK_W   = 32;
  localparam int CHUNKS    = FLIT_W / CHUNK_W;

  // Macro m holds word bits [QUARTER_W * m +: macro_width(m)]: the four
  // payload quarters, then the header and stored CRC.
  function automatic int macro_width(input int m);
    return (m < 4) ? QUARTER_W : FLIT_W - PAYLOAD_W;
  endfunction

  // ==========================================================================
  // BIST command register
  // ==========================================================================
  // The BIST's command reaches every group and 576 write register bits in
  // each, so it is registered beside the macros first.
  logic             local_bist_access;
  logic             local_bist_write;
  logic [ROW_W-1:0] local_bist_address;
  logic             local_bist_data;
  logic             local_bist_fill;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_bist_access <= 1'b0;
    end else begin
      local_bist_access <= bist_access;
    end
  end

  always_ff @(posedge core_clk) begin
    local_bist_write   <= bist_write;
    local_bist_address <= bist_address;
    local_bist_data    <= bist_data;
    local_bist_fill    <= bist_access & bist_write;
  end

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
      macro_enable <= access | local_bist_access;
      macro_write  <= write | (local_bist_access & local_bist_write);
      read_done    <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge core_clk) begin
    macro_address <= local_bist_access ? local_bist_address : address;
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
      if (local_bist_fill) begin
        macro_data[LSB +: WIDTH] <= {WIDTH{local_bist_data}};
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

  // ==========================================================================
  // BIST read check
  // ==========================================================================
  // A BIST read is checked here against the value that its command carried,
  // in 32-bit chunks taken from the macro outputs beside the capture
  // register, and the chunks are combined a cycle later. Only one bit per
  // group then runs to the BIST, and the read bus keeps its own loads.
  logic              check_loaded;
  logic              check_performed;
  logic              expect_loaded;
  logic              expect_performed;
  logic [CHUNKS-1:0] chunk_mismatch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_loaded    <= 1'b0;
      check_performed <= 1'b0;
    end else begin
      check_loaded    <= local_bist_access & ~local_bist_write;
      check_performed <= check_loaded;
    end
  end

  always_ff @(posedge core_clk) begin
    expect_loaded    <= local_bist_data;
    expect_performed <= expect_loaded;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      if (expect_performed) begin
        chunk_mismatch[k] <= check_performed & ~&macro_read[k * CHUNK_W +: CHUNK_W];
      end else begin
        chunk_mismatch[k] <= check_performed & |macro_read[k * CHUNK_W +: CHUNK_W];
      end
    end
  end

  // Qualified by the check, so zero from the third reset cycle on
  always_ff @(posedge core_clk) begin
    bist_mismatch <= |chunk_mismatch;
  end

endmodule
