// ----------------------------------------------------------------------------
// bist_apb_monitor.sv  BIST_STATUS reads at the APB port
// ----------------------------------------------------------------------------
module bist_apb_monitor (
  input logic        apb_clk,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  localparam logic [11:0] BIST_STATUS = 12'h044;

  int          reads   = 0;
  logic [31:0] last    = 'x;
  real         last_ns = -1.0;

  always @(posedge apb_clk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0 &&
        apb_paddr === BIST_STATUS && apb_pslverr === 1'b0) begin
      reads++;
      last    = apb_prdata;
      last_ns = $realtime;
    end
  end

  final begin
    $display("bist monitor apb reads=%0d last=%08h last_ns=%0.3f path=%m", reads, last, last_ns);
  end

endmodule
