// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 header and CRC SRAM macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int          FAULT_SLICE = 1;
  localparam logic [7:0]  FAULT_WORD  = 8'd165;
  localparam int          FAULT_BIT   = 40;

  logic [63:0] memory [0:255];
  logic        stuck_bit;

  // Instance name holds the slice, for the planted fault
  function automatic bit in_slice(input string path, input int slice);
    string tag;
    tag = $sformatf("u_slice%0d", slice);
    for (int i = 0; i + tag.len() <= path.len(); i++) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Power-up contents
  // The array starts random, as a powered-up SRAM does, so that unwritten words read as garbage.
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int lsb = 0; lsb < 64; lsb += 32) begin
        memory[word][lsb +: 32] = $urandom;
      end
    end
    stuck_bit = $test$plusargs("test=bist_fault") && in_slice($sformatf("%m"), FAULT_SLICE);
  end

  // Write
  // A write replaces the word. The kit's own model ORs the data into it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read
  // The output holds its value except on a read, with the planted bit stuck at 1.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      if (stuck_bit && addr_in == FAULT_WORD) begin
        rd_out[FAULT_BIT] <= 1'b1;
      end
    end
  end

endmodule
