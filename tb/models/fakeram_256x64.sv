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

  logic [63:0] memory [0:255];

  // A planted fault is a bit stuck at 1 in one word. It shows only while the word holds a BIST
  // background (all zeros or all ones), so that traffic, whose words are random, never meets it.
  bit          fault_on    = 1'b0;
  logic [7:0]  fault_word  = '0;
  int          fault_bit   = 0;

  // First digit after tag in the instance name, or -1, to place the planted faults
  function automatic int index_after(input string path, input string tag);
    for (int i = 0; i + tag.len() <= path.len(); i++) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        for (int j = i + tag.len(); j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            return int'(path[j]) - int'("0");
          end
        end
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic void plant(input logic [7:0] word, input int bit_index);
    fault_on   = 1'b1;
    fault_word = word;
    fault_bit  = bit_index;
  endfunction

  // Power-up contents
  // The array starts random, as a powered-up SRAM does, so that unwritten words read as garbage.
  initial begin
    string run;
    int    slice;
    int    group;
    int    macro;
    for (int word = 0; word < 256; word++) begin
      for (int lsb = 0; lsb < 64; lsb += 32) begin
        memory[word][lsb +: 32] = $urandom;
      end
    end

    // Planted faults, by run
    if (!$value$plusargs("test=%s", run)) begin
      run = "";
    end
    slice = index_after($sformatf("%m"), "u_slice");
    if (run == "bist_fault" && slice == 1) begin
      plant(8'd165, 40);
    end
  end

  // Write
  // A write replaces the word. The kit's own model ORs the data into it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read
  // The output holds its value except on a read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == fault_word && (memory[addr_in] == '0 || memory[addr_in] == '1)) begin
        rd_out[fault_bit] <= 1'b1;
      end
    end
  end

endmodule
