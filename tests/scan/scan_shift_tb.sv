// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift of patterns through a netlist's scan chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH      = `SCAN_WIDTH;
  localparam int MAX_CYCLES = 65536;

  logic             core_clk = 1'b0;
  logic             apb_clk  = 1'b0;
  logic [WIDTH-1:0] scan_in  = '0;
  wire  [WIDTH-1:0] scan_out;

  logic [WIDTH-1:0] pattern [MAX_CYCLES];
  int               cycles;
  string            pattern_file;
  string            result_file;
  int               result;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Functional inputs are left open. With scan_en at 1 every scan flip-flop
  // takes SI and every clock gate is open, so they do not reach the chains.
`ifdef SCAN_TOP
  mcp_top dut (
    .core_clk (core_clk),
    .apb_clk  (apb_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  mcp_slice dut (
    .core_clk (core_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_out is sampled before each rising edge, so a chain of L flip-flops
  // returns the bit driven in cycle t in cycle t + L.
  //
  // apb_clk rises 1 ns ahead of core_clk, so that the top's chain 0 shifts
  // correctly only through its lockup latch, which holds the last APB bit
  // while apb_clk is high.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: +cycles=N (1 to %0d) is required", MAX_CYCLES);
    end
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "scan shift: +patterns=FILE and +results=FILE are required");
    end

    $readmemb(pattern_file, pattern, 0, cycles - 1);
    if ($isunknown(pattern[0]) || $isunknown(pattern[cycles - 1])) begin
      $fatal(1, "scan shift: %s holds fewer than %0d patterns", pattern_file, cycles);
    end

    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "scan shift: cannot write %s", result_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fwrite(result, "%b\n", scan_out);
      #1 apb_clk  = 1'b1;
      #1 core_clk = 1'b1;
      #4 apb_clk  = 1'b0;
      #1 core_clk = 1'b0;
      #2;
    end

    $fclose(result);
    $display("scan shift: %0d cycles on %0d scan ports", cycles, WIDTH);
    $finish;
  end

endmodule
