// ----------------------------------------------------------------------------
// mcp_copy_buffer.sv  Copy buffer: occupancy, write registers, read bus
// ----------------------------------------------------------------------------
module mcp_copy_buffer
  import mcp_pkg::*;
#(
  localparam int ROWS   = 1 << ROW_W,
  localparam int DEST_W = STREAM_LSB - DEST_LSB
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Spine flit (edge 3)
  input  logic [HEADER_W-1:0]  spine_header,
  input  logic [PAYLOAD_W-1:0] spine_payload,
  input  logic [CRC_W-1:0]     spine_crc,

  // Table entry field (edge 5)
  input  logic [DEST_W-1:0]    destination,

  // Release slot and read slot (edge 6)
  input  logic                 copy_valid,
  input  logic                 copy_range_error,
  input  logic                 copy_late_class,
  input  logic                 copy_last_offset,
  input  logic [ROW_W-1:0]     copy_row,
  input  logic [ROWS-1:0]      copy_row_select,
  input  logic [G-1:0]         copy_group_select,
  input  logic [ROW_W-1:0]     read_row,
  input  logic [ROWS-1:0]      read_row_select,
  input  logic [G-1:0]         read_group_select,

  // Copy group of the next cycle (edge 5)
  input  logic [G-1:0]         next_copy_select,

  // Control
  input  logic                 bist_busy,
  input  logic                 inject,

  // BIST command
  input  logic [G-1:0]         bist_access,
  input  logic                 bist_write,
  input  logic [ROW_W-1:0]     bist_address,
  input  logic                 bist_data,

  // Read bus (edge 10 + offset)
  output logic                 read_valid,
  output logic [FLIT_W-1:0]    read_word,

  // BIST read check of each group
  output logic [G-1:0]         group_mismatch,

  // Events (edge 7)
  output logic                 ev_slot_collision,
  output logic                 ev_bank_collision,
  output logic                 ev_offset_range
);

  // ==========================================================================
  // Flit pipeline (edges 3 to 5)
  // ==========================================================================
  logic [HEADER_W-1:0]  capture_header;
  logic [PAYLOAD_W-1:0] capture_payload;
  logic [CRC_W-1:0]     capture_crc;
  logic [HEADER_W-1:0]  access_header;
  logic [PAYLOAD_W-1:0] access_payload;
  logic [CRC_W-1:0]     access_crc;
  logic [HEADER_W-1:0]  entry_header;
  logic [PAYLOAD_W-1:0] entry_payload;
  logic [CRC_W-1:0]     entry_crc;

  always_ff @(posedge core_clk) begin
    capture_header  <= spine_header;
    capture_payload <= spine_payload;
    capture_crc     <= spine_crc;
    access_header   <= capture_header;
    access_payload  <= capture_payload;
    access_crc      <= capture_crc;
    entry_header    <= access_header;
    entry_payload   <= access_payload;
    entry_crc       <= access_crc;
  end

  // ==========================================================================
  // Header rewrite and CRC adjustment (edge 6)
  // ==========================================================================
  logic [MSG_W-1:0]     header_change;
  logic [CRC_W-1:0]     crc_adjustment;
  logic [HEADER_W-1:0]  copy_header;
  logic [PAYLOAD_W-1:0] copy_payload;
  logic [CRC_W-1:0]     copy_crc;

  // Only the destination field changes, so only its 16 bits enter the
  // linear part. It is zero when the destination is unchanged.
  always_comb begin
    header_change                     = '0;
    header_change[DEST_LSB +: DEST_W] = entry_header[DEST_LSB +: DEST_W] ^ destination;
    crc_adjustment                    = crc_linear_part(header_change, DEST_LSB, DEST_LSB + DEST_W);
  end

  always_ff @(posedge core_clk) begin
    copy_header  <= {entry_header[HEADER_W-1:STREAM_LSB], destination, entry_header[DEST_LSB-1:0]};
    copy_payload <= entry_payload;
    copy_crc     <= entry_crc ^ crc_adjustment;
  end

  // ==========================================================================
  // Occupancy selection (cycle before edge 7)
  // ==========================================================================
  logic [G-1:0][ROWS-1:0] occupancy;
  logic [G-1:0]           late_pending;
  logic [G-1:0]           release_hit;
  logic [G-1:0]           read_hit;
  logic                   release_occupied;
  logic                   read_occupied;

  always_comb begin
    for (int g = 0; g < G; g++) begin
      release_hit[g] = |(occupancy[g] & copy_row_select);
      read_hit[g]    = |(occupancy[g] & read_row_select);
    end
    release_occupied = |(release_hit & copy_group_select);
    read_occupied    = |(read_hit & read_group_select);
  end

  // ==========================================================================
  // Write and read decisions (edge 7)
  // ==========================================================================
  logic         read_now;
  logic         late;
  logic         candidate;
  logic         bank_hit;
  logic         accept;
  logic         slot_collision;
  logic         write_ok;
  logic [G-1:0] read_select;
  logic [G-1:0] normal_write;
  logic [G-1:0] late_write;
  logic [G-1:0] group_load;

  // A copy one lap earlier in the release slot is read at the normal write
  // edge only for the last offset, whose write then goes late.
  always_comb begin
    read_now       = read_occupied & ~bist_busy;
    late           = copy_late_class & read_now;
    candidate      = copy_valid & ~bist_busy;
    bank_hit       = |(late_pending & copy_group_select);
    accept         = candidate & ~bank_hit;
    slot_collision = release_occupied & ~copy_last_offset;
    write_ok       = accept & ~slot_collision;
    read_select    = {G{read_now}} & read_group_select;
    normal_write   = {G{write_ok & ~late}} & copy_group_select;
    late_write     = {G{write_ok & late}} & copy_group_select;
    group_load     = {G{accept}} & copy_group_select;
  end

  // Group commands. The read group takes the read row when its slot is
  // occupied and else the release row, so the slow occupancy result selects
  // one shared row instead of every group's address.
  logic [G-1:0][ROW_W-1:0] late_row;
  logic [ROW_W-1:0]        read_group_row;
  logic [G-1:0]            group_access;
  logic [G-1:0]            group_write;
  logic [G-1:0][ROW_W-1:0] group_address;

  assign read_group_row = read_occupied ? read_row : copy_row;

  always_comb begin
    for (int g = 0; g < G; g++) begin
      group_access[g] = read_select[g] | late_pending[g] | normal_write[g];
      group_write[g]  = late_pending[g] | normal_write[g];
      if (read_group_select[g]) begin
        group_address[g] = read_group_row;
      end else if (late_pending[g]) begin
        group_address[g] = late_row[g];
      end else begin
        group_address[g] = copy_row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      late_pending <= '0;
    end else begin
      late_pending <= late_write;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < G; g++) begin
      if (group_load[g]) begin
        late_row[g] <= copy_row;
      end
    end
  end

  // ==========================================================================
  // Write register loads, a cycle ahead
  // ==========================================================================
  // The load of each group is known a cycle early, so it is registered
  // beside each slice of the write registers and of the occupancy bits
  // instead of fanning out from the decision.
  //
  // The load leaves out BIST busy. A copy that meets a BIST start still
  // loads its write register and sets its occupancy bit, but it is never
  // written or read, because both decisions see busy. The flush clears the
  // bit at the next edge, and the BIST's fill takes the write register
  // before any load.
  logic [G-1:0] early_load;

  assign early_load = next_copy_select & ~late_write;

  // ==========================================================================
  // Occupancy update (edge 7)
  // ==========================================================================
  // The read slot is cleared whether or not it held a copy, and a write to
  // the same slot in the same cycle wins. A copy dropped for a slot
  // collision finds its bit already set, so the set needs no collision term.
  //
  // Reset and BIST clear the bits through a register, to keep the reset
  // off 768 loads. The clear lasts one cycle beyond either, which is safe
  // because no copy reaches its decision within four cycles of their end.
  // The clear and the set are registered once for each block of rows.
  localparam int BLOCK_ROWS = 64;
  localparam int BLOCKS     = ROWS / BLOCK_ROWS;

  logic [G-1:0][BLOCKS-1:0] flush;
  logic [G-1:0][BLOCKS-1:0] occupancy_set;

  always_ff @(posedge core_clk) begin
    flush <= {G * BLOCKS{~rst_n | bist_busy}};
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < G; g++) begin
      if (!rst_n) begin
        occupancy_set[g] <= '0;
      end else begin
        occupancy_set[g] <= {BLOCKS{early_load[g]}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < G; g++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (flush[g][r / BLOCK_ROWS]) begin
          occupancy[g][r] <= 1'b0;
        end else if (occupancy_set[g][r / BLOCK_ROWS] & copy_row_select[r]) begin
          occupancy[g][r] <= 1'b1;
        end else if (read_group_select[g] & read_row_select[r]) begin
          occupancy[g][r] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Events and error injection
  // ==========================================================================
  logic inject_armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_slot_collision <= 1'b0;
      ev_bank_collision <= 1'b0;
      ev_offset_range   <= 1'b0;
      inject_armed      <= 1'b0;
    end else begin
      ev_slot_collision <= candidate & slot_collision;
      ev_bank_collision <= candidate & ~slot_collision & bank_hit;
      ev_offset_range   <= copy_range_error & ~bist_busy;
      inject_armed      <= inject | (inject_armed & ~write_ok);
    end
  end

  // ==========================================================================
  // Bank groups
  // ==========================================================================
  logic [FLIT_W-1:0]        load_word;
  logic [G-1:0][FLIT_W-1:0] group_read_word;

  // The armed flag inverts bit 0 of every word loaded until one is written.
  assign load_word = {copy_crc, copy_header, copy_payload[PAYLOAD_W-1:1], copy_payload[0] ^ inject_armed};

  mcp_bank_group u_group [G-1:0] (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .access        (group_access),
    .write         (group_write),
    .address       (group_address),
    .load_word     (load_word),
    .early_load    (early_load),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .read_word     (group_read_word),
    .bist_mismatch (group_mismatch)
  );

  // ==========================================================================
  // Read bus (edges 8 to 10 + offset)
  // ==========================================================================
  logic read_issued;
  logic read_performed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_performed <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      read_issued    <= read_now;
      read_performed <= read_issued;
      read_valid     <= read_performed;
    end
  end

  always_comb begin
    read_word = '0;
    for (int g = 0; g < G; g++) begin
      read_word = read_word | group_read_word[g];
    end
  end

endmodule
