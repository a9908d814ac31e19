// ----------------------------------------------------------------------------
// mcp_spine_launch.sv  Spine launch register
// ----------------------------------------------------------------------------
module mcp_spine_launch
  import mcp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 port_valid,
  input  logic [HEADER_W-1:0]  port_header,
  input  logic [PAYLOAD_W-1:0] port_payload,
  input  logic [CRC_W-1:0]     port_crc,
  input  logic [STAMP_W-1:0]   port_stamp,
  output logic                 launch_valid,
  output logic [HEADER_W-1:0]  launch_header,
  output logic [PAYLOAD_W-1:0] launch_payload,
  output logic [CRC_W-1:0]     launch_crc,
  output logic [STAMP_W-1:0]   launch_stamp
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= port_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    launch_header  <= port_header;
    launch_payload <= port_payload;
    launch_crc     <= port_crc;
    launch_stamp   <= port_stamp;
  end

endmodule
