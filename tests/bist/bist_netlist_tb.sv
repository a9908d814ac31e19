// ----------------------------------------------------------------------------
// bist_netlist_tb.sv  Memory BIST of the whole port with monitors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// Monitors
// ============================================================================
bind fakeram_256x128 bist_macro_monitor #(.WIDTH(128)) u_bist_monitor (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
bind fakeram_256x64 bist_macro_monitor #(.WIDTH(64)) u_bist_monitor (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
bind fakeram7_256x32 bist_macro_monitor #(.WIDTH(32)) u_bist_monitor (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));

bind mcp_slice bist_slice_monitor u_bist_slice_monitor (
  .core_clk(core_clk), .busy(cfg_bist_busy), .done(cfg_bist_done), .fail(cfg_bist_fail));

bind mcp_top bist_apb_monitor u_bist_apb_monitor (
  .apb_clk(apb_clk), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr));

module bist_netlist_tb;

`ifndef BIST_CLEAN

  // ==========================================================================
  // Bench runs
  // ==========================================================================
  mcp_tb u_bench ();

`else

  // ==========================================================================
  // Run without planted faults
  // ==========================================================================
  localparam int  LINKS          = 6;
  localparam int  CHAINS         = mcp_pkg::SCAN_CHAINS;
  localparam real CORE_HALF_NS   = 0.32;
  localparam real APB_HALF_NS    = 5.0;
  localparam real APB_SKEW_NS    = 1.37;
  localparam real RESET_NS       = 100.0;
  localparam real POLL_NS        = 1000.0;
  localparam real BIST_LIMIT_NS  = 40000.0;
  localparam int  APB_TIMEOUT    = 64;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [31:0] ID_VALUE        = 32'h4D435031;
  localparam logic [31:0] ALL_PASSED      = 32'h0000_3F00;

  logic              core_clk    = 1'b0;
  logic              apb_clk     = 1'b0;
  logic              core_rst_n  = 1'b0;
  logic              apb_rst_n   = 1'b0;
  logic              apb_psel    = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite  = 1'b0;
  logic [11:0]       apb_paddr   = '0;
  logic [31:0]       apb_pwdata  = '0;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire  [CHAINS-1:0] scan_out;

  mcp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .in_valid     (1'b0),
    .in_header    (32'd0),
    .in_payload   (512'd0),
    .in_crc       (32'd0),
    .out0_valid   (),
    .out0_header  (),
    .out0_payload (),
    .out0_crc     (),
    .out1_valid   (),
    .out1_header  (),
    .out1_payload (),
    .out1_crc     (),
    .out2_valid   (),
    .out2_header  (),
    .out2_payload (),
    .out2_crc     (),
    .out3_valid   (),
    .out3_header  (),
    .out3_payload (),
    .out3_crc     (),
    .out4_valid   (),
    .out4_header  (),
    .out4_payload (),
    .out4_crc     (),
    .out5_valid   (),
    .out5_header  (),
    .out5_payload (),
    .out5_crc     (),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(APB_SKEW_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("bist clean: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Inputs change at the falling edge, and the response is taken at the
  // rising edge that sees PREADY.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge apb_clk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no PREADY within %0d cycles at %03h", APB_TIMEOUT, address));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("PSLVERR %b at %03h", apb_pslverr, address));
    end
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    logic [31:0] data;
    real         start_ns;

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (8) @(negedge apb_clk);

    apb_transfer(1'b0, REG_ID, '0, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    end
    apb_transfer(1'b0, REG_BIST_STATUS, '0, data);
    if (data !== 32'd0) begin
      fail($sformatf("BIST_STATUS reads %08h after reset, expected 0", data));
    end

    // Every slice at once
    apb_transfer(1'b1, REG_BIST_CTRL, 32'h3F, data);
    start_ns = $realtime;
    do begin
      #(POLL_NS);
      apb_transfer(1'b0, REG_BIST_STATUS, '0, data);
    end while (data[13:8] !== 6'h3F && $realtime - start_ns < BIST_LIMIT_NS);

    $display("bist clean: BIST_STATUS %08h, %0.1f us after the start", data, ($realtime - start_ns) / 1000.0);
    if (data !== ALL_PASSED) begin
      fail($sformatf("BIST_STATUS %08h, expected %08h", data, ALL_PASSED));
    end
    if (errors == 0) begin
      $display("bist clean: pass");
    end else begin
      $display("bist clean: FAIL, %0d errors", errors);
    end
    $finish;
  end

`endif

endmodule
