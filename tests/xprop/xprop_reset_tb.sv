// ----------------------------------------------------------------------------
// xprop_reset_tb.sv  Unknown control outputs after both resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam int  LINKS        = 6;
  localparam int  CHAINS       = `SCAN_WIDTH;
  localparam real CORE_HALF_NS = 0.32;
  localparam real APB_HALF_NS  = 5.0;
  localparam real APB_SKEW_NS  = 1.37;
  localparam real POWER_UP_NS  = 100.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam real STAGGER_NS   = 25.0;
  localparam int  APB_TIMEOUT  = 64;
  localparam int  FLITS        = 600;
  localparam int  DRAIN_CYCLES = 1200;
  localparam int  REPORT_LIMIT = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic              core_clk    = 1'b0;
  logic              apb_clk     = 1'b0;
  logic              core_rst_n  = 1'b1;
  logic              apb_rst_n   = 1'b1;
  logic              in_valid    = 1'b0;
  logic [31:0]       in_header   = '0;
  logic [511:0]      in_payload  = '0;
  logic [31:0]       in_crc      = '0;
  logic              apb_psel    = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite  = 1'b0;
  logic [11:0]       apb_paddr   = '0;
  logic [31:0]       apb_pwdata  = '0;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire  [LINKS-1:0]  out_valid;
  wire  [CHAINS-1:0] scan_out;

  mcp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .in_valid     (in_valid),
    .in_header    (in_header),
    .in_payload   (in_payload),
    .in_crc       (in_crc),
    .out0_valid   (out_valid[0]),
    .out0_header  (),
    .out0_payload (),
    .out0_crc     (),
    .out1_valid   (out_valid[1]),
    .out1_header  (),
    .out1_payload (),
    .out1_crc     (),
    .out2_valid   (out_valid[2]),
    .out2_header  (),
    .out2_payload (),
    .out2_crc     (),
    .out3_valid   (out_valid[3]),
    .out3_header  (),
    .out3_payload (),
    .out3_crc     (),
    .out4_valid   (out_valid[4]),
    .out4_header  (),
    .out4_payload (),
    .out4_crc     (),
    .out5_valid   (out_valid[5]),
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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(APB_SKEW_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  bit     checking    = 1'b0;
  int     unknowns    = 0;
  int     reads       = 0;
  int     refused     = 0;
  int     core_cycles = 0;
  int     copies      = 0;
  longint events      = 0;
  string  release_order;

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xprop reset: %s unknown (%s) at %0.2f ns", name, value, $realtime);
    end
  endfunction

  // Registered outputs are read half a period after the edge that sets them.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(out_valid)) begin
        unknown("outN_valid", $sformatf("%b", out_valid));
      end else begin
        copies += $countones(out_valid);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) begin
        unknown("apb_pready", $sformatf("%b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Inputs change on the falling edge. A transfer ends at the rising edge
  // after a falling edge that sees PREADY, so PRDATA and PSLVERR are read
  // there.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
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
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        $error("xprop reset: no PREADY within %0d cycles at address 0x%03h", APB_TIMEOUT, address);
        $finish;
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A read of a core-domain register must end without PSLVERR, or the slice
  // outputs behind it were never seen.
  task automatic read_register(input logic [11:0] address, input string name, input bit core_side);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, '0, data, error);
    reads++;
    if ($isunknown(data)) begin
      unknown($sformatf("apb_prdata of %s", name), $sformatf("%h", data));
    end else if (address >= 12'h100) begin
      events += data;
    end
    if (core_side && error !== 1'b0) begin
      refused++;
      $display("xprop reset: read of %s ended with PSLVERR %b at %0.2f ns", name, error, $realtime);
    end
  endtask

  task automatic read_all();
    read_register(12'h000, "ID", 1'b0);
    read_register(12'h004, "STATUS", 1'b0);
    read_register(12'h010, "CTRL", 1'b1);
    read_register(12'h014, "TBL_SELECT", 1'b1);
    read_register(12'h01C, "TBL_STATUS", 1'b1);
    for (int slice = 0; slice < LINKS; slice++) begin
      read_register(12'h020 + 12'(4 * slice), $sformatf("TBL_RDATA %0d", slice), 1'b1);
    end
    read_register(12'h040, "BIST_CTRL", 1'b1);
    read_register(12'h044, "BIST_STATUS", 1'b1);
    read_register(12'h048, "ERR_INJECT", 1'b1);
    read_register(12'h080, "INGRESS_CRC_ERRORS", 1'b1);
    for (int slice = 0; slice < LINKS; slice++) begin
      for (int event_index = 0; event_index < 4; event_index++) begin
        read_register(12'h100 + 12'(16 * slice + 4 * event_index),
                      $sformatf("slice %0d event counter %0d", slice, event_index), 1'b1);
      end
    end
  endtask

  // The APB side sees the core leave reset two apb_clk edges after it does.
  task automatic wait_core_visible();
    logic [31:0] status;
    logic        error;
    for (int attempt = 0; attempt < 16; attempt++) begin
      apb_transfer(1'b0, 12'h004, '0, status, error);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    $error("xprop reset: STATUS still shows the core in reset");
    $finish;
  endtask

  // ==========================================================================
  // Inbound traffic
  // ==========================================================================
  // CRC-32 of header then payload, LSB first, bit by bit
  function automatic logic [31:0] flit_crc(input logic [31:0] header, input logic [511:0] payload);
    logic [543:0] message;
    logic [31:0]  sum;
    message = {payload, header};
    sum = 32'hFFFF_FFFF;
    for (int i = 0; i < 544; i++) begin
      sum = ((sum ^ 32'(message[i])) & 32'd1) != 0 ? (sum >> 1) ^ 32'hEDB8_8320 : sum >> 1;
    end
    return ~sum;
  endfunction

  // The tables hold whatever the macros powered up with, so streams take
  // random offsets and some copies collide or fall out of range.
  task automatic send_flits();
    for (int flit = 0; flit < FLITS; flit++) begin
      @(negedge core_clk);
      in_valid   = ($urandom_range(3) != 0);
      in_header  = $urandom;
      for (int word = 0; word < 16; word++) begin
        in_payload[32 * word +: 32] = $urandom;
      end
      in_crc = flit_crc(in_header, in_payload);
      if ($urandom_range(15) == 0) begin
        in_crc[0] = ~in_crc[0];
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets fall together after a power-up with unknown state, and are
  // released together or one after the other, each held at least the
  // minimum length.
  initial begin
    logic [31:0] unused;
    logic        error;

    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "together";
    end
    if (!(release_order inside {"together", "core_first", "apb_first"})) begin
      $fatal(1, "xprop reset: +release=%s is not together, core_first or apb_first", release_order);
    end

    #(POWER_UP_NS);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(RESET_MIN_NS);
    checking = 1'b1;
    case (release_order)
      "together": begin
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
      end
      "core_first": begin
        core_rst_n = 1'b1;
        #(STAGGER_NS);
        apb_rst_n = 1'b1;
      end
      "apb_first": begin
        apb_rst_n = 1'b1;
        #(STAGGER_NS);
        core_rst_n = 1'b1;
      end
    endcase

    // First access in the first APB cycle after the release
    read_register(12'h000, "ID", 1'b0);
    wait_core_visible();
    read_all();

    // Traffic, then a drain longer than the largest offset plus the latency
    apb_transfer(1'b1, 12'h010, 32'h1, unused, error);
    if (error !== 1'b0) begin
      refused++;
      $display("xprop reset: write of CTRL ended with PSLVERR %b", error);
    end
    send_flits();
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    read_all();

    if (unknowns != 0 || refused != 0) begin
      $error("xprop reset %s: %0d unknown values, %0d refused reads, %0d reads, %0d core cycles",
             release_order, unknowns, refused, reads, core_cycles);
    end else begin
      $display("xprop reset %s: pass, 0 unknown values in %0d core cycles and %0d reads (%0d copies sent, %0d slice events counted)",
               release_order, core_cycles, reads, copies, events);
    end
    $finish;
  end

endmodule
