// ----------------------------------------------------------------------------
// mcp_table_ram.sv  Replication table macro with BIST mux and clock gate
// ----------------------------------------------------------------------------
module mcp_table_ram
  import mcp_pkg::*;
#(
  localparam int ENTRY_W = 32
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Functional command, from registers, for the macro's next edge
  input  logic               access,
  input  logic               write,
  input  logic [ROW_W-1:0]   address,
  input  logic [ENTRY_W-1:0] write_data,

  // BIST command, registered here
  input  logic               bist_access,
  input  logic               bist_write,
  input  logic [ROW_W-1:0]   bist_address,
  input  logic               bist_data,

  // Capture register, zero unless read
  output logic [ENTRY_W-1:0] read_data
);

  // ==========================================================================
  // BIST command registers
  // ==========================================================================
  // Two stages, as the functional command passes the caller's register and
  // then the macro's pins, so that every BIST read reaches its check in the
  // same cycle as in the bank groups.
  logic               local_bist_access;
  logic               local_bist_write;
  logic [ROW_W-1:0]   local_bist_address;
  logic               local_bist_data;
  logic               macro_bist_access;
  logic               macro_bist_write;
  logic [ROW_W-1:0]   macro_bist_address;
  logic               macro_bist_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_bist_access <= 1'b0;
      macro_bist_access <= 1'b0;
    end else begin
      local_bist_access <= bist_access;
      macro_bist_access <= local_bist_access;
    end
  end

  always_ff @(posedge core_clk) begin
    local_bist_write   <= bist_write;
    local_bist_address <= bist_address;
    local_bist_data    <= bist_data;
    macro_bist_write   <= local_bist_write;
    macro_bist_address <= local_bist_address;
    macro_bist_data    <= local_bist_data;
  end

  // ==========================================================================
  // Macro command
  // ==========================================================================
  // Lookups and table requests wait while the BIST runs, so the enables are
  // merged with a plain OR.
  logic               macro_enable;
  logic               macro_write;
  logic [ROW_W-1:0]   macro_address;
  logic [ENTRY_W-1:0] macro_data;
  logic               read_done;

  assign macro_enable  = access | macro_bist_access;
  assign macro_write   = write | (macro_bist_access & macro_bist_write);
  assign macro_address = macro_bist_access ? macro_bist_address : address;
  assign macro_data    = macro_bist_access ? {ENTRY_W{macro_bist_data}} : write_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable & ~macro_write;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic               macro_clk;
  logic [ENTRY_W-1:0] macro_read;

  mcp_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (macro_read)
  );

  // ==========================================================================
  // Capture register (edge 5)
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    read_data <= macro_read & {ENTRY_W{read_done}};
  end

endmodule
