// ----------------------------------------------------------------------------
// mcp_apb_crossing.sv  APB slave and toggle handshake into core_clk
// ----------------------------------------------------------------------------
module mcp_apb_crossing (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_rst_port_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_port_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_side_rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [11:0] ID_ADDR       = 12'h000;
  localparam logic [11:0] STATUS_ADDR   = 12'h004;
  localparam logic [31:0] ID_VALUE      = 32'h4D43_5031;
  localparam logic [1:0]  SETTLE_CYCLES = 2'd3;

  // ==========================================================================
  // Reset crossings
  // ==========================================================================
  logic core_rst_seen_n;
  logic apb_rst_seen_n;
  logic core_in_reset;
  logic apb_side_rst_n;

  // Both run without reset so that each one shows the other domain's real
  // reset state as soon as its own domain leaves reset.
  mcp_sync2 u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_rst_port_n),
    .q     (core_rst_seen_n)
  );

  mcp_sync2 u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_rst_port_n),
    .q     (apb_rst_seen_n)
  );

  assign core_in_reset   = ~core_rst_seen_n;
  assign apb_side_rst_n  = apb_rst_n & core_rst_seen_n;
  assign core_side_rst_n = core_rst_n & apb_rst_seen_n;

  // ==========================================================================
  // APB transfer control
  // ==========================================================================
  logic        active;
  logic [1:0]  settle_count;
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_synced;
  logic        local_hit;
  logic [31:0] local_data;
  logic        start;
  logic        issue;
  logic        ack_seen;
  logic [31:0] resp_rdata;
  logic        resp_error;

  assign local_hit  = (apb_paddr == ID_ADDR) || (apb_paddr == STATUS_ADDR);
  assign local_data = (apb_paddr == ID_ADDR) ? ID_VALUE : {31'b0, core_in_reset};
  assign start      = apb_psel && !active && !apb_pready;
  assign issue      = start && !local_hit && !core_in_reset;
  assign ack_seen   = (ack_synced == request_toggle);

  // A start also takes a transfer that is already in its access phase, which
  // is where a transfer held through an APB reset is found at release.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      active       <= 1'b0;
      settle_count <= '0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else if (apb_pready) begin
      // Response held until an access phase
      if (apb_penable) begin
        apb_pready <= 1'b0;
      end
    end else if (start) begin
      if (local_hit) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata  <= local_data;
      end else if (core_in_reset) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else begin
        active      <= 1'b1;
        apb_pslverr <= 1'b0;
      end
    end else if (active) begin
      // A core reset ends the access at once with PSLVERR. The same flag
      // resets the APB half, so both toggles start again from 0.
      if (core_in_reset) begin
        active       <= 1'b0;
        settle_count <= '0;
        apb_pready   <= 1'b1;
        apb_pslverr  <= 1'b1;
        apb_prdata   <= '0;
      end else if (settle_count == 2'd1) begin
        active       <= 1'b0;
        settle_count <= '0;
        apb_pready   <= 1'b1;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end else if (ack_seen) begin
        // Answer three cycles after the ack, so that a core reset which
        // came with the ack is seen through its own synchronizer first.
        settle_count <= SETTLE_CYCLES;
        apb_prdata   <= resp_rdata;
        apb_pslverr  <= resp_error;
      end
    end
  end

  // ==========================================================================
  // APB half of the handshake
  // ==========================================================================
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge apb_clk) begin
    if (!apb_side_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  mcp_sync2 u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_side_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // ==========================================================================
  // Core half of the handshake
  // ==========================================================================
  logic request_synced;
  logic request_taken;
  logic request_new;
  logic cmd_loaded;

  mcp_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign request_new = request_synced ^ request_taken;

  // The command stands one cycle before cmd_valid, so that the register
  // block can decode its address into flops first.
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      request_taken <= 1'b0;
      cmd_loaded    <= 1'b0;
      cmd_valid     <= 1'b0;
      ack_toggle    <= 1'b0;
    end else begin
      request_taken <= request_synced;
      cmd_loaded    <= request_new;
      cmd_valid     <= cmd_loaded;
      ack_toggle    <= ack_toggle ^ cmd_valid;
    end
  end

  // Command capture
  always_ff @(posedge core_clk) begin
    if (request_new) begin
      cmd_write <= held_write;
      cmd_addr  <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  // Response, held until the next access
  always_ff @(posedge core_clk) begin
    if (cmd_valid) begin
      resp_rdata <= read_data;
      resp_error <= read_error;
    end
  end

endmodule
