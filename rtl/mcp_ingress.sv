// ----------------------------------------------------------------------------
// mcp_ingress.sv  Ingress: port register, slot counter, CRC check
// ----------------------------------------------------------------------------
module mcp_ingress
  import mcp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 traffic_enable,
  input  logic                 in_valid,
  input  logic [HEADER_W-1:0]  in_header,
  input  logic [PAYLOAD_W-1:0] in_payload,
  input  logic [CRC_W-1:0]     in_crc,
  output logic                 port_valid,
  output logic [HEADER_W-1:0]  port_header,
  output logic [PAYLOAD_W-1:0] port_payload,
  output logic [CRC_W-1:0]     port_crc,
  output logic [STAMP_W-1:0]   port_stamp,
  output logic                 crc_error
);

  localparam int CHUNKS  = 8;
  localparam int CHUNK_W = MSG_W / CHUNKS;

  // ==========================================================================
  // Slot counter
  // ==========================================================================
  logic [STAMP_W-1:0] slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == STAMP_W'(W - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // ==========================================================================
  // Port register (edge 0)
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid && traffic_enable;
    end
  end

  // The stamp is the counter value while the flit is on in_*, so it is taken before the counter steps.
  always_ff @(posedge core_clk) begin
    port_header  <= in_header;
    port_payload <= in_payload;
    port_crc     <= in_crc;
    port_stamp   <= slot;
  end

  // ==========================================================================
  // CRC partial sums (edge 1)
  // ==========================================================================
  logic [MSG_W-1:0]             message;
  logic [CHUNKS-1:0][CRC_W-1:0] chunk_sum;

  assign message = {port_payload, port_header};

  // The received CRC and the affine constant join chunk 0, so that a good flit leaves a zero sum.
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_sum[c] = crc_linear_part(message, c * CHUNK_W, (c + 1) * CHUNK_W);
    end
    chunk_sum[0] = chunk_sum[0] ^ port_crc ^ CRC_OF_ZERO_MSG;
  end

  logic                         check_valid;
  logic [CHUNKS-1:0][CRC_W-1:0] check_sum;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= port_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    check_sum <= chunk_sum;
  end

  // ==========================================================================
  // Verdict register (edge 2)
  // ==========================================================================
  logic [CRC_W-1:0] syndrome;

  always_comb begin
    syndrome = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      syndrome = syndrome ^ check_sum[c];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= check_valid && (syndrome != '0);
    end
  end

endmodule
