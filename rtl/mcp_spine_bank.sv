// ----------------------------------------------------------------------------
// mcp_spine_bank.sv  Spine bank register for three slices
// ----------------------------------------------------------------------------
module mcp_spine_bank
  import mcp_pkg::*;
#(
  parameter int BANK_SLICES = SLICES / 2
) (
  input  logic                                core_clk,
  input  logic                                rst_n,

  // Flit from the launch register
  input  logic                                launch_valid,
  input  logic [HEADER_W-1:0]                 launch_header,
  input  logic [PAYLOAD_W-1:0]                launch_payload,
  input  logic [CRC_W-1:0]                    launch_crc,
  input  logic [STAMP_W-1:0]                  launch_stamp,
  input  logic                                launch_crc_error,
  output logic                                spine_valid,
  output logic [HEADER_W-1:0]                 spine_header,
  output logic [PAYLOAD_W-1:0]                spine_payload,
  output logic [CRC_W-1:0]                    spine_crc,
  output logic [STAMP_W-1:0]                  spine_stamp,
  output logic                                spine_crc_error,

  // Requests from the register block
  input  logic [BANK_SLICES-1:0]              cfg_tbl_req,
  input  logic                                cfg_tbl_write,
  input  logic [7:0]                          cfg_tbl_addr,
  input  logic [31:0]                         cfg_tbl_wdata,
  input  logic [BANK_SLICES-1:0]              cfg_bist_start,
  input  logic [BANK_SLICES-1:0]              cfg_inject,
  output logic [BANK_SLICES-1:0]              slice_tbl_req,
  output logic                                slice_tbl_write,
  output logic [7:0]                          slice_tbl_addr,
  output logic [31:0]                         slice_tbl_wdata,
  output logic [BANK_SLICES-1:0]              slice_bist_start,
  output logic [BANK_SLICES-1:0]              slice_inject,

  // Responses and events from the slices
  input  logic [BANK_SLICES-1:0]              slice_tbl_pending,
  input  logic [BANK_SLICES-1:0][31:0]        slice_tbl_rdata,
  input  logic [BANK_SLICES-1:0]              slice_bist_busy,
  input  logic [BANK_SLICES-1:0]              slice_bist_done,
  input  logic [BANK_SLICES-1:0]              slice_bist_fail,
  input  logic [BANK_SLICES-1:0]              slice_ev_slot_collision,
  input  logic [BANK_SLICES-1:0]              slice_ev_bank_collision,
  input  logic [BANK_SLICES-1:0]              slice_ev_offset_range,
  input  logic [BANK_SLICES-1:0]              slice_ev_crc_mismatch,
  output logic [BANK_SLICES-1:0]              cfg_tbl_pending,
  output logic [BANK_SLICES-1:0][31:0]        cfg_tbl_rdata,
  output logic [BANK_SLICES-1:0]              cfg_bist_busy,
  output logic [BANK_SLICES-1:0]              cfg_bist_done,
  output logic [BANK_SLICES-1:0]              cfg_bist_fail,
  output logic [BANK_SLICES-1:0]              ev_slot_collision,
  output logic [BANK_SLICES-1:0]              ev_bank_collision,
  output logic [BANK_SLICES-1:0]              ev_offset_range,
  output logic [BANK_SLICES-1:0]              ev_crc_mismatch,

  // Slice core reset
  output logic [BANK_SLICES-1:0]              slice_rst_n
);

  // ==========================================================================
  // Bank reset
  // ==========================================================================
  // The bank's own flops take a registered copy of the core reset, so that the long run from the
  // synchronizer ends at one flop. They enter and leave reset together with the bank's slices.
  logic bank_rst_n;

  always_ff @(posedge core_clk) begin
    bank_rst_n <= rst_n;
  end

  // ==========================================================================
  // Flit (edge 2) and verdict (edge 3)
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      spine_valid     <= 1'b0;
      spine_crc_error <= 1'b0;
    end else begin
      spine_valid     <= launch_valid;
      spine_crc_error <= launch_crc_error;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_header  <= launch_header;
    spine_payload <= launch_payload;
    spine_crc     <= launch_crc;
    spine_stamp   <= launch_stamp;
  end

  // ==========================================================================
  // Requests to the slices
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      slice_tbl_req    <= '0;
      slice_bist_start <= '0;
      slice_inject     <= '0;
    end else begin
      slice_tbl_req    <= cfg_tbl_req;
      slice_bist_start <= cfg_bist_start;
      slice_inject     <= cfg_inject;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_tbl_write <= cfg_tbl_write;
    slice_tbl_addr  <= cfg_tbl_addr;
    slice_tbl_wdata <= cfg_tbl_wdata;
  end

  // ==========================================================================
  // Responses and events to the register block
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      cfg_tbl_pending   <= '0;
      cfg_bist_busy     <= '0;
      cfg_bist_done     <= '0;
      cfg_bist_fail     <= '0;
      ev_slot_collision <= '0;
      ev_bank_collision <= '0;
      ev_offset_range   <= '0;
      ev_crc_mismatch   <= '0;
    end else begin
      cfg_tbl_pending   <= slice_tbl_pending;
      cfg_bist_busy     <= slice_bist_busy;
      cfg_bist_done     <= slice_bist_done;
      cfg_bist_fail     <= slice_bist_fail;
      ev_slot_collision <= slice_ev_slot_collision;
      ev_bank_collision <= slice_ev_bank_collision;
      ev_offset_range   <= slice_ev_offset_range;
      ev_crc_mismatch   <= slice_ev_crc_mismatch;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_tbl_rdata <= slice_tbl_rdata;
  end

  // ==========================================================================
  // Slice core reset
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {BANK_SLICES{rst_n}};
  end

endmodule
