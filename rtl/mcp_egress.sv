// ----------------------------------------------------------------------------
// mcp_egress.sv  Egress: CRC regeneration, check and outbound register
// ----------------------------------------------------------------------------
module mcp_egress
  import mcp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 read_valid,
  input  logic [FLIT_W-1:0]    read_word,
  output logic                 out_valid,
  output logic [HEADER_W-1:0]  out_header,
  output logic [PAYLOAD_W-1:0] out_payload,
  output logic [CRC_W-1:0]     out_crc,
  output logic                 crc_mismatch
);

  localparam int CHUNKS  = 8;
  localparam int CHUNK_W = MSG_W / CHUNKS;

  // ==========================================================================
  // Read bus register (edge 11)
  // ==========================================================================
  logic                 bus_valid;
  logic [HEADER_W-1:0]  bus_header;
  logic [PAYLOAD_W-1:0] bus_payload;
  logic [CRC_W-1:0]     bus_crc;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_payload <= read_word[PAYLOAD_W-1:0];
    bus_header  <= read_word[MSG_W-1:PAYLOAD_W];
    bus_crc     <= read_word[FLIT_W-1:MSG_W];
  end

  // ==========================================================================
  // CRC partial sums (edge 12)
  // ==========================================================================
  logic [MSG_W-1:0]             message;
  logic [CHUNKS-1:0][CRC_W-1:0] chunk_sum;

  assign message = {bus_payload, bus_header};

  // The stored CRC and the affine constant join chunk 0, so that the sums of a good copy add to zero.
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_sum[c] = crc_linear_part(message, c * CHUNK_W, (c + 1) * CHUNK_W);
    end
    chunk_sum[0] = chunk_sum[0] ^ bus_crc ^ CRC_OF_ZERO_MSG;
  end

  logic                         sum_valid;
  logic [HEADER_W-1:0]          sum_header;
  logic [PAYLOAD_W-1:0]         sum_payload;
  logic [CRC_W-1:0]             sum_stored_crc;
  logic [CHUNKS-1:0][CRC_W-1:0] sum_chunk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= bus_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_header     <= bus_header;
    sum_payload    <= bus_payload;
    sum_stored_crc <= bus_crc;
    sum_chunk      <= chunk_sum;
  end

  // ==========================================================================
  // Check and outbound register (edge 13)
  // ==========================================================================
  logic [CRC_W-1:0] syndrome;
  logic [CRC_W-1:0] regenerated;
  logic             mismatch;

  always_comb begin
    syndrome = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      syndrome = syndrome ^ sum_chunk[c];
    end
  end

  assign regenerated = syndrome ^ sum_stored_crc;

  // Qualify with valid so that an idle all-zero bus raises no event.
  assign mismatch = sum_valid && (syndrome != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      crc_mismatch <= 1'b0;
    end else begin
      out_valid    <= sum_valid;
      crc_mismatch <= mismatch;
    end
  end

  always_ff @(posedge core_clk) begin
    out_header  <= sum_header;
    out_payload <= sum_payload;
    out_crc     <= regenerated ^ {CRC_W{mismatch}};
  end

endmodule
