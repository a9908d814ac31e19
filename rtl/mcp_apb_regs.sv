// ----------------------------------------------------------------------------
// mcp_apb_regs.sv  APB register block: control, table window, counters
// ----------------------------------------------------------------------------
module mcp_apb_regs
  import mcp_pkg::*;
(
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_port_n,
  input  logic                  apb_rst_port_n,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  traffic_enable,
  input  logic                  ingress_crc_error,

  output logic [SLICES-1:0]     cfg_tbl_req,
  output logic                  cfg_tbl_write,
  output logic [7:0]            cfg_tbl_addr,
  output logic [31:0]           cfg_tbl_wdata,
  output logic [SLICES-1:0]     cfg_bist_start,
  output logic [SLICES-1:0]     cfg_inject,

  input  logic [SLICES-1:0]     cfg_tbl_pending,
  input  logic [SLICES*32-1:0]  cfg_tbl_rdata,
  input  logic [SLICES-1:0]     cfg_bist_busy,
  input  logic [SLICES-1:0]     cfg_bist_done,
  input  logic [SLICES-1:0]     cfg_bist_fail,
  input  logic [SLICES-1:0]     ev_slot_collision,
  input  logic [SLICES-1:0]     ev_bank_collision,
  input  logic [SLICES-1:0]     ev_offset_range,
  input  logic [SLICES-1:0]     ev_crc_mismatch
);

  // Register addresses
  localparam logic [11:0] CTRL_ADDR        = 12'h010;
  localparam logic [11:0] TBL_SELECT_ADDR  = 12'h014;
  localparam logic [11:0] TBL_STATUS_ADDR  = 12'h01C;
  localparam logic [11:0] TBL_RDATA_BASE   = 12'h020;
  localparam logic [11:0] BIST_CTRL_ADDR   = 12'h040;
  localparam logic [11:0] BIST_STATUS_ADDR = 12'h044;
  localparam logic [11:0] ERR_INJECT_ADDR  = 12'h048;
  localparam logic [11:0] CRC_ERRORS_ADDR  = 12'h080;
  localparam logic [11:0] EVENT_BASE       = 12'h100;
  localparam logic [11:0] TBL_ENTRY_BASE   = 12'h400;

  // Table selection
  localparam logic [2:0]  SELECT_NONE = 3'd6;
  localparam logic [2:0]  SELECT_ALL  = 3'd7;
  localparam logic [10:0] WINDOW      = 11'(W);

  // Event counters per slice
  localparam int EVENTS = 4;

  // ==========================================================================
  // Crossing
  // ==========================================================================
  logic        core_side_rst_n;
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [31:0] read_data;
  logic        read_error;

  mcp_apb_crossing u_crossing (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_rst_port_n  (apb_rst_port_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_port_n (core_rst_port_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_side_rst_n (core_side_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic                          word_aligned;
  logic [2:0]                    rdata_slice;
  logic [2:0]                    event_slice;
  logic [1:0]                    event_index;
  logic                          hit_ctrl;
  logic                          hit_select;
  logic                          hit_tbl_status;
  logic                          hit_tbl_rdata;
  logic                          hit_bist_ctrl;
  logic                          hit_bist_status;
  logic                          hit_inject;
  logic                          hit_crc_errors;
  logic                          hit_event;
  logic                          hit_entry;
  logic [SLICES-1:0][EVENTS-1:0] hit_counter;

  assign word_aligned = (cmd_addr[1:0] == 2'b00);
  assign rdata_slice  = cmd_addr[4:2];
  assign event_slice  = cmd_addr[6:4];
  assign event_index  = cmd_addr[3:2];

  // The command address is steady for a cycle before cmd_valid, so the
  // decode is registered without an enable.
  always_ff @(posedge core_clk) begin
    hit_ctrl        <= (cmd_addr == CTRL_ADDR);
    hit_select      <= (cmd_addr == TBL_SELECT_ADDR);
    hit_tbl_status  <= (cmd_addr == TBL_STATUS_ADDR);
    hit_bist_ctrl   <= (cmd_addr == BIST_CTRL_ADDR);
    hit_bist_status <= (cmd_addr == BIST_STATUS_ADDR);
    hit_inject      <= (cmd_addr == ERR_INJECT_ADDR);
    hit_crc_errors  <= (cmd_addr == CRC_ERRORS_ADDR);
    hit_tbl_rdata   <= (cmd_addr[11:5] == TBL_RDATA_BASE[11:5]) && word_aligned && (rdata_slice < 3'(SLICES));
    hit_event       <= (cmd_addr[11:7] == EVENT_BASE[11:7]) && word_aligned && (event_slice < 3'(SLICES));
    hit_entry       <= (cmd_addr[11:10] == TBL_ENTRY_BASE[11:10]) && word_aligned;
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < EVENTS; e++) begin
        hit_counter[k][e] <= (cmd_addr[11:7] == EVENT_BASE[11:7]) && word_aligned
                          && (event_slice == 3'(k)) && (event_index == 2'(e));
      end
    end
  end

  // ==========================================================================
  // Slice read-back
  // ==========================================================================
  logic [31:0] slice_word;

  // The slice status words arrive from banks up to the die height away, so
  // the one addressed is registered in the cycle before cmd_valid and a read
  // returns it as it stood then.
  always_ff @(posedge core_clk) begin
    slice_word <= '0;
    if (cmd_addr == BIST_STATUS_ADDR) begin
      slice_word[5:0]   <= cfg_bist_busy;
      slice_word[13:8]  <= cfg_bist_done;
      slice_word[21:16] <= cfg_bist_fail;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (rdata_slice == 3'(k)) begin
          slice_word <= cfg_tbl_rdata[32*k +: 32];
        end
      end
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic       write_strobe;
  logic       bist_request;
  logic [2:0] tbl_select;

  assign write_strobe = cmd_valid && cmd_write;
  assign bist_request = write_strobe && hit_bist_ctrl && (cmd_wdata[SLICES-1:0] != '0);

  // Either reset clears traffic enable, and so does any BIST start.
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      traffic_enable <= 1'b0;
    end else if (bist_request) begin
      traffic_enable <= 1'b0;
    end else if (write_strobe && hit_ctrl) begin
      traffic_enable <= cmd_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tbl_select <= '0;
    end else if (write_strobe && hit_select) begin
      tbl_select <= cmd_wdata[2:0];
    end
  end

  // ==========================================================================
  // Table window
  // ==========================================================================
  logic [SLICES-1:0]         tbl_target;
  logic [SLICES-1:0]         tbl_pending;
  logic [ENTRY_OFFSET_W-1:0] write_offset;
  logic                      tbl_refused;
  logic                      tbl_request;

  // Register the pending flags, because they arrive from banks up to the die
  // height away and gate every table request output.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tbl_pending <= '0;
    end else begin
      tbl_pending <= cfg_tbl_pending;
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      tbl_target[k] = (tbl_select == SELECT_ALL) || (tbl_select == 3'(k));
    end
  end

  assign write_offset = cmd_wdata[ENTRY_OFFSET_LSB +: ENTRY_OFFSET_W];

  assign tbl_refused = (tbl_select == SELECT_NONE)
                    || (tbl_select == SELECT_ALL && !cmd_write)
                    || ((tbl_target & tbl_pending) != '0)
                    || (cmd_write && {1'b0, write_offset} >= WINDOW);

  assign tbl_request = cmd_valid && hit_entry && !tbl_refused;

  // ==========================================================================
  // Slice requests
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_tbl_req    <= '0;
      cfg_bist_start <= '0;
      cfg_inject     <= '0;
    end else begin
      cfg_tbl_req    <= tbl_request ? tbl_target : '0;
      cfg_bist_start <= bist_request ? (cmd_wdata[SLICES-1:0] & ~cfg_bist_busy) : '0;
      cfg_inject     <= (write_strobe && hit_inject) ? cmd_wdata[SLICES-1:0] : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tbl_request) begin
      cfg_tbl_write <= cmd_write;
      cfg_tbl_addr  <= cmd_addr[9:2];
      cfg_tbl_wdata <= cmd_wdata;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic                                crc_error_seen;
  logic [SLICES-1:0][EVENTS-1:0]       slice_events;
  logic [31:0]                         crc_error_count;
  logic [SLICES-1:0][EVENTS-1:0][31:0] event_count;

  // Register the event pulses here, because they arrive from banks up to the
  // die height away and each one enables a whole counter.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crc_error_seen <= 1'b0;
      slice_events   <= '0;
    end else begin
      crc_error_seen <= ingress_crc_error;
      for (int k = 0; k < SLICES; k++) begin
        slice_events[k] <= {ev_crc_mismatch[k], ev_offset_range[k], ev_bank_collision[k], ev_slot_collision[k]};
      end
    end
  end

  mcp_event_counter u_crc_error_counter (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .clear (write_strobe && hit_crc_errors),
    .hit   (crc_error_seen),
    .count (crc_error_count)
  );

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    for (genvar e = 0; e < EVENTS; e++) begin : g_event
      mcp_event_counter u_counter (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (write_strobe && hit_counter[k][e]),
        .hit   (slice_events[k][e]),
        .count (event_count[k][e])
      );
    end
  end

  // ==========================================================================
  // Read data and refusal
  // ==========================================================================
  logic mapped;

  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    if (hit_ctrl) begin
      read_data[0] = traffic_enable;
    end else if (hit_select) begin
      read_data[2:0] = tbl_select;
    end else if (hit_tbl_status) begin
      read_data[SLICES-1:0] = tbl_pending;
    end else if (hit_bist_status || hit_tbl_rdata) begin
      read_data = slice_word;
    end else if (hit_crc_errors) begin
      read_data = crc_error_count;
    end else if (hit_event) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int e = 0; e < EVENTS; e++) begin
          if (hit_counter[k][e]) begin
            read_data = event_count[k][e];
          end
        end
      end
    end else if (!(hit_bist_ctrl || hit_inject || hit_entry)) begin
      mapped = 1'b0;
    end
  end

  assign read_error = !mapped || (hit_entry && tbl_refused);

endmodule
