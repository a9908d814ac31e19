// ----------------------------------------------------------------------------
// mcp_spine.sv  Broadcast spine: launch register, north and south banks
// ----------------------------------------------------------------------------
module mcp_spine
  import mcp_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  // Flit from the ingress port register
  input  logic                                port_valid,
  input  logic [HEADER_W-1:0]                 port_header,
  input  logic [PAYLOAD_W-1:0]                port_payload,
  input  logic [CRC_W-1:0]                    port_crc,
  input  logic [STAMP_W-1:0]                  port_stamp,
  input  logic                                crc_error,

  // Flit to the slices
  output logic [SLICES-1:0]                   spine_valid,
  output logic [SLICES-1:0][HEADER_W-1:0]     spine_header,
  output logic [SLICES-1:0][PAYLOAD_W-1:0]    spine_payload,
  output logic [SLICES-1:0][CRC_W-1:0]        spine_crc,
  output logic [SLICES-1:0][STAMP_W-1:0]      spine_stamp,
  output logic [SLICES-1:0]                   spine_crc_error,

  // Requests from the register block
  input  logic [SLICES-1:0]                   cfg_tbl_req,
  input  logic                                cfg_tbl_write,
  input  logic [7:0]                          cfg_tbl_addr,
  input  logic [31:0]                         cfg_tbl_wdata,
  input  logic [SLICES-1:0]                   cfg_bist_start,
  input  logic [SLICES-1:0]                   cfg_inject,

  // Requests to the slices
  output logic [SLICES-1:0]                   slice_tbl_req,
  output logic [SLICES-1:0]                   slice_tbl_write,
  output logic [SLICES-1:0][7:0]              slice_tbl_addr,
  output logic [SLICES-1:0][31:0]             slice_tbl_wdata,
  output logic [SLICES-1:0]                   slice_bist_start,
  output logic [SLICES-1:0]                   slice_inject,

  // Responses and events from the slices
  input  logic [SLICES-1:0]                   slice_tbl_pending,
  input  logic [SLICES-1:0][31:0]             slice_tbl_rdata,
  input  logic [SLICES-1:0]                   slice_bist_busy,
  input  logic [SLICES-1:0]                   slice_bist_done,
  input  logic [SLICES-1:0]                   slice_bist_fail,
  input  logic [SLICES-1:0]                   slice_ev_slot_collision,
  input  logic [SLICES-1:0]                   slice_ev_bank_collision,
  input  logic [SLICES-1:0]                   slice_ev_offset_range,
  input  logic [SLICES-1:0]                   slice_ev_crc_mismatch,

  // Responses and events to the register block
  output logic [SLICES-1:0]                   cfg_tbl_pending,
  output logic [SLICES-1:0][31:0]             cfg_tbl_rdata,
  output logic [SLICES-1:0]                   cfg_bist_busy,
  output logic [SLICES-1:0]                   cfg_bist_done,
  output logic [SLICES-1:0]                   cfg_bist_fail,
  output logic [SLICES-1:0]                   ev_slot_collision,
  output logic [SLICES-1:0]                   ev_bank_collision,
  output logic [SLICES-1:0]                   ev_offset_range,
  output logic [SLICES-1:0]                   ev_crc_mismatch,

  // Slice core resets
  output logic [SLICES-1:0]                   slice_rst_n
);

  localparam int BANK_SLICES = SLICES / 2;
  localparam int SOUTH       = 0;
  localparam int NORTH       = BANK_SLICES;

  // ==========================================================================
  // Launch register (edge 1)
  // ==========================================================================
  logic                 launch_valid;
  logic [HEADER_W-1:0]  launch_header;
  logic [PAYLOAD_W-1:0] launch_payload;
  logic [CRC_W-1:0]     launch_crc;
  logic [STAMP_W-1:0]   launch_stamp;

  mcp_spine_launch u_launch (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .port_valid     (port_valid),
    .port_header    (port_header),
    .port_payload   (port_payload),
    .port_crc       (port_crc),
    .port_stamp     (port_stamp),
    .launch_valid   (launch_valid),
    .launch_header  (launch_header),
    .launch_payload (launch_payload),
    .launch_crc     (launch_crc),
    .launch_stamp   (launch_stamp)
  );

  // ==========================================================================
  // South bank, slices 0 to 2
  // ==========================================================================
  logic                 south_valid;
  logic [HEADER_W-1:0]  south_header;
  logic [PAYLOAD_W-1:0] south_payload;
  logic [CRC_W-1:0]     south_crc;
  logic [STAMP_W-1:0]   south_stamp;
  logic                 south_crc_error;
  logic                 south_tbl_write;
  logic [7:0]           south_tbl_addr;
  logic [31:0]          south_tbl_wdata;

  mcp_spine_bank #(
    .BANK_SLICES (BANK_SLICES)
  ) u_south (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .launch_valid            (launch_valid),
    .launch_header           (launch_header),
    .launch_payload          (launch_payload),
    .launch_crc              (launch_crc),
    .launch_stamp            (launch_stamp),
    .launch_crc_error        (crc_error),
    .spine_valid             (south_valid),
    .spine_header            (south_header),
    .spine_payload           (south_payload),
    .spine_crc               (south_crc),
    .spine_stamp             (south_stamp),
    .spine_crc_error         (south_crc_error),
    .cfg_tbl_req             (cfg_tbl_req[SOUTH +: BANK_SLICES]),
    .cfg_tbl_write           (cfg_tbl_write),
    .cfg_tbl_addr            (cfg_tbl_addr),
    .cfg_tbl_wdata           (cfg_tbl_wdata),
    .cfg_bist_start          (cfg_bist_start[SOUTH +: BANK_SLICES]),
    .cfg_inject              (cfg_inject[SOUTH +: BANK_SLICES]),
    .slice_tbl_req           (slice_tbl_req[SOUTH +: BANK_SLICES]),
    .slice_tbl_write         (south_tbl_write),
    .slice_tbl_addr          (south_tbl_addr),
    .slice_tbl_wdata         (south_tbl_wdata),
    .slice_bist_start        (slice_bist_start[SOUTH +: BANK_SLICES]),
    .slice_inject            (slice_inject[SOUTH +: BANK_SLICES]),
    .slice_tbl_pending       (slice_tbl_pending[SOUTH +: BANK_SLICES]),
    .slice_tbl_rdata         (slice_tbl_rdata[SOUTH +: BANK_SLICES]),
    .slice_bist_busy         (slice_bist_busy[SOUTH +: BANK_SLICES]),
    .slice_bist_done         (slice_bist_done[SOUTH +: BANK_SLICES]),
    .slice_bist_fail         (slice_bist_fail[SOUTH +: BANK_SLICES]),
    .slice_ev_slot_collision (slice_ev_slot_collision[SOUTH +: BANK_SLICES]),
    .slice_ev_bank_collision (slice_ev_bank_collision[SOUTH +: BANK_SLICES]),
    .slice_ev_offset_range   (slice_ev_offset_range[SOUTH +: BANK_SLICES]),
    .slice_ev_crc_mismatch   (slice_ev_crc_mismatch[SOUTH +: BANK_SLICES]),
    .cfg_tbl_pending         (cfg_tbl_pending[SOUTH +: BANK_SLICES]),
    .cfg_tbl_rdata           (cfg_tbl_rdata[SOUTH +: BANK_SLICES]),
    .cfg_bist_busy           (cfg_bist_busy[SOUTH +: BANK_SLICES]),
    .cfg_bist_done           (cfg_bist_done[SOUTH +: BANK_SLICES]),
    .cfg_bist_fail           (cfg_bist_fail[SOUTH +: BANK_SLICES]),
    .ev_slot_collision       (ev_slot_collision[SOUTH +: BANK_SLICES]),
    .ev_bank_collision       (ev_bank_collision[SOUTH +: BANK_SLICES]),
    .ev_offset_range         (ev_offset_range[SOUTH +: BANK_SLICES]),
    .ev_crc_mismatch         (ev_crc_mismatch[SOUTH +: BANK_SLICES]),
    .slice_rst_n             (slice_rst_n[SOUTH +: BANK_SLICES])
  );

  // ==========================================================================
  // North bank, slices 3 to 5
  // ==========================================================================
  logic                 north_valid;
  logic [HEADER_W-1:0]  north_header;
  logic [PAYLOAD_W-1:0] north_payload;
  logic [CRC_W-1:0]     north_crc;
  logic [STAMP_W-1:0]   north_stamp;
  logic                 north_crc_error;
  logic                 north_tbl_write;
  logic [7:0]           north_tbl_addr;
  logic [31:0]          north_tbl_wdata;

  mcp_spine_bank #(
    .BANK_SLICES (BANK_SLICES)
  ) u_north (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .launch_valid            (launch_valid),
    .launch_header           (launch_header),
    .launch_payload          (launch_payload),
    .launch_crc              (launch_crc),
    .launch_stamp            (launch_stamp),
    .launch_crc_error        (crc_error),
    .spine_valid             (north_valid),
    .spine_header            (north_header),
    .spine_payload           (north_payload),
    .spine_crc               (north_crc),
    .spine_stamp             (north_stamp),
    .spine_crc_error         (north_crc_error),
    .cfg_tbl_req             (cfg_tbl_req[NORTH +: BANK_SLICES]),
    .cfg_tbl_write           (cfg_tbl_write),
    .cfg_tbl_addr            (cfg_tbl_addr),
    .cfg_tbl_wdata           (cfg_tbl_wdata),
    .cfg_bist_start          (cfg_bist_start[NORTH +: BANK_SLICES]),
    .cfg_inject              (cfg_inject[NORTH +: BANK_SLICES]),
    .slice_tbl_req           (slice_tbl_req[NORTH +: BANK_SLICES]),
    .slice_tbl_write         (north_tbl_write),
    .slice_tbl_addr          (north_tbl_addr),
    .slice_tbl_wdata         (north_tbl_wdata),
    .slice_bist_start        (slice_bist_start[NORTH +: BANK_SLICES]),
    .slice_inject            (slice_inject[NORTH +: BANK_SLICES]),
    .slice_tbl_pending       (slice_tbl_pending[NORTH +: BANK_SLICES]),
    .slice_tbl_rdata         (slice_tbl_rdata[NORTH +: BANK_SLICES]),
    .slice_bist_busy         (slice_bist_busy[NORTH +: BANK_SLICES]),
    .slice_bist_done         (slice_bist_done[NORTH +: BANK_SLICES]),
    .slice_bist_fail         (slice_bist_fail[NORTH +: BANK_SLICES]),
    .slice_ev_slot_collision (slice_ev_slot_collision[NORTH +: BANK_SLICES]),
    .slice_ev_bank_collision (slice_ev_bank_collision[NORTH +: BANK_SLICES]),
    .slice_ev_offset_range   (slice_ev_offset_range[NORTH +: BANK_SLICES]),
    .slice_ev_crc_mismatch   (slice_ev_crc_mismatch[NORTH +: BANK_SLICES]),
    .cfg_tbl_pending         (cfg_tbl_pending[NORTH +: BANK_SLICES]),
    .cfg_tbl_rdata           (cfg_tbl_rdata[NORTH +: BANK_SLICES]),
    .cfg_bist_busy           (cfg_bist_busy[NORTH +: BANK_SLICES]),
    .cfg_bist_done           (cfg_bist_done[NORTH +: BANK_SLICES]),
    .cfg_bist_fail           (cfg_bist_fail[NORTH +: BANK_SLICES]),
    .ev_slot_collision       (ev_slot_collision[NORTH +: BANK_SLICES]),
    .ev_bank_collision       (ev_bank_collision[NORTH +: BANK_SLICES]),
    .ev_offset_range         (ev_offset_range[NORTH +: BANK_SLICES]),
    .ev_crc_mismatch         (ev_crc_mismatch[NORTH +: BANK_SLICES]),
    .slice_rst_n             (slice_rst_n[NORTH +: BANK_SLICES])
  );

  // ==========================================================================
  // Fan out each bank to its slices
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      if (k < NORTH) begin
        spine_valid[k]     = south_valid;
        spine_header[k]    = south_header;
        spine_payload[k]   = south_payload;
        spine_crc[k]       = south_crc;
        spine_stamp[k]     = south_stamp;
        spine_crc_error[k] = south_crc_error;
        slice_tbl_write[k] = south_tbl_write;
        slice_tbl_addr[k]  = south_tbl_addr;
        slice_tbl_wdata[k] = south_tbl_wdata;
      end else begin
        spine_valid[k]     = north_valid;
        spine_header[k]    = north_header;
        spine_payload[k]   = north_payload;
        spine_crc[k]       = north_crc;
        spine_stamp[k]     = north_stamp;
        spine_crc_error[k] = north_crc_error;
        slice_tbl_write[k] = north_tbl_write;
        slice_tbl_addr[k]  = north_tbl_addr;
        slice_tbl_wdata[k] = north_tbl_wdata;
      end
    end
  end

endmodule
