// ----------------------------------------------------------------------------
// mcp_tb.sv  Self-checking top-level testbench of the fan-out port
// ----------------------------------------------------------------------------
module mcp_tb;
  import mcp_tb_pkg::*;

  localparam int G           = mcp_pkg::G;
  localparam int W           = mcp_pkg::W;
  localparam int SCAN_CHAINS = mcp_pkg::SCAN_CHAINS;

  // The entry's offset field (bits 25:16) holds 0 to 1,023. At G = 4 (W = 1,024) each of these
  // is within the window, so no entry is out of range and no write is refused for its offset.
  localparam bit RANGE_ERRORS = W < 1024;

  // ==========================================================================
  // Timing constants
  // ==========================================================================
  localparam real APB_HALF_NS       = 5.0;
  localparam real APB_PERIOD_NS     = 2.0 * APB_HALF_NS;
  localparam real APB_FIRST_EDGE_NS = 1.37;
  localparam real RESET_MIN_NS      = 40.0;
  localparam real WATCHDOG_NS       = 400000.0;
  localparam real BIST_POLL_NS      = 1500.0;
  localparam real BIST_TIMEOUT_NS   = 40000.0;
  localparam int  APB_TIMEOUT       = 64;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam real IDLE_BEFORE_RESET_NS = 13.3;
  localparam int  BIST_MARGIN       = 12;

  // BIST course and the copy cut at its start, in core cycles
  localparam int  BIST_CYCLES       = 3840 * (G + 1) + 7;
  localparam int  START_TO_BUSY     = 2;
  localparam int  STATUS_LAG        = 5;
  localparam int  DECIDE_TO_OUT     = 6;

  // Edges after a core reset falls at which copies may still launch
  localparam int  RESET_TAIL        = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                   core_clk    = 1'b0;
  logic                   apb_clk     = 1'b0;
  logic                   core_rst_n  = 1'b1;
  logic                   apb_rst_n   = 1'b1;
  logic                   in_valid    = 1'b0;
  logic [31:0]            in_header   = '0;
  logic [511:0]           in_payload  = '0;
  logic [31:0]            in_crc      = '0;
  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [11:0]            apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  logic                   scan_en     = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in     = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wire                    out_valid   [LINKS];
  wire  [31:0]            out_header  [LINKS];
  wire  [511:0]           out_payload [LINKS];
  wire  [31:0]            out_crc     [LINKS];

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
    .out0_header  (out_header[0]),
    .out0_payload (out_payload[0]),
    .out0_crc     (out_crc[0]),
    .out1_valid   (out_valid[1]),
    .out1_header  (out_header[1]),
    .out1_payload (out_payload[1]),
    .out1_crc     (out_crc[1]),
    .out2_valid   (out_valid[2]),
    .out2_header  (out_header[2]),
    .out2_payload (out_payload[2]),
    .out2_crc     (out_crc[2]),
    .out3_valid   (out_valid[3]),
    .out3_header  (out_header[3]),
    .out3_payload (out_payload[3]),
    .out3_crc     (out_crc[3]),
    .out4_valid   (out_valid[4]),
    .out4_header  (out_header[4]),
    .out4_payload (out_payload[4]),
    .out4_crc     (out_crc[4]),
    .out5_valid   (out_valid[5]),
    .out5_header  (out_header[5]),
    .out5_payload (out_payload[5]),
    .out5_crc     (out_crc[5]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================
  real    period_ns     = 0.64;
  real    apb_rise_ns   = -1.0;
  longint cycle_abs     = 0;
  longint edge_count    = 0;
  longint apb_cycles    = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The rise time is taken before the edge, so that every process woken by the edge sees it.
  // A stretch lengthens one low phase, to place a transfer on a chosen core cycle.
  real    apb_stretch_ns = 0.0;

  initial begin : apb_clock
    #(APB_FIRST_EDGE_NS);
    forever begin
      if (apb_clk == 1'b0) begin
        if (apb_stretch_ns > 0.0) begin
          #(apb_stretch_ns);
          apb_stretch_ns = 0.0;
        end
        apb_rise_ns = $realtime;
      end
      apb_clk = ~apb_clk;
      #(APB_HALF_NS);
    end
  end

  // Edge k after the core reset is sampled high is edge_count = k
  always @(posedge core_clk) begin
    cycle_abs = cycle_abs + 1;
    if (core_rst_n === 1'b1) begin
      edge_count = edge_count + 1;
    end else begin
      edge_count = 0;
    end
  end

  always @(posedge apb_clk) begin
    apb_cycles = apb_cycles + 1;
  end

  // ==========================================================================
  // Errors and figures
  // ==========================================================================
  int     errors        = 0;
  int     copies_seen   = 0;
  int     latency_worst = -1;
  bit     judge_out     = 1'b0;
  bit     judge_apb     = 1'b0;
  string  test_name     = "";

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 60) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle_abs, message);
    end
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  logic [31:0]  table_entry    [LINKS][256];
  bit           table_known    [LINKS][256];
  longint       expected_tag   [LINKS][RING];
  int           expected_kind  [LINKS][RING];
  logic [575:0] expected_word  [LINKS][RING];
  longint       expected_in    [LINKS][RING];
  int           expected_off   [LINKS][RING];
  logic [7:0]   expected_phase [LINKS][RING];
  longint       late_tag       [LINKS][LATES];
  int           late_group     [LINKS][LATES];
  int           late_kind      [LINKS][LATES];
  longint       count_min      [LINKS][4];
  longint       count_max      [LINKS][4];
  longint       ingress_min    = 0;
  longint       ingress_max    = 0;
  bit           inject_armed   [LINKS];
  bit           inject_open    [LINKS];
  int           bist_state     [LINKS];
  real          bist_start_ns  [LINKS];
  int           traffic_state  = 0;
  longint       traffic_settle = 0;
  longint       last_expected  = 0;
  int           select_shadow  = -1;

  // Uncertain copies around a BIST start, as seen
  bit           cut_watch      = 1'b0;
  int           cut_link       [$];
  longint       cut_in         [$];
  longint       cut_out        [$];
  bit           cut_seen       [$];

  // Copies that may or may not carry an injected error, and what was seen
  bit           expected_open  [LINKS][RING];
  logic [575:0] expected_alt   [LINKS][RING];
  int           open_link      [$];
  bit           open_corrupted [$];

  // Case replay
  bit           case_active    = 1'b0;
  logic [575:0] case_copy      [longint];

  // Throughput per link and phase
  longint       phase_count    [LINKS][4];
  longint       phase_first    [LINKS][4];
  longint       phase_last     [LINKS][4];
  real          phase_first_ns [4];
  real          phase_last_ns  [4];

  // Flits waiting for their cycle
  request_t     flit_queue     [$];
  flit_t        literals       [$];
  longint       last_queued    = 0;

  initial begin : scoreboard_init
    for (int link = 0; link < LINKS; link++) begin
      for (int entry = 0; entry < 256; entry++) begin
        table_entry[link][entry] = '0;
        table_known[link][entry] = 1'b0;
      end
      for (int index = 0; index < RING; index++) begin
        expected_tag[link][index]   = -1;
        expected_kind[link][index]  = NONE;
        expected_word[link][index]  = '0;
        expected_in[link][index]    = 0;
        expected_off[link][index]   = 0;
        expected_phase[link][index] = '0;
        expected_open[link][index]  = 1'b0;
        expected_alt[link][index]   = '0;
      end
      for (int index = 0; index < LATES; index++) begin
        late_tag[link][index]   = -1;
        late_group[link][index] = 0;
        late_kind[link][index]  = NONE;
      end
      for (int counter = 0; counter < 4; counter++) begin
        count_min[link][counter]   = 0;
        count_max[link][counter]   = 0;
        phase_count[link][counter] = 0;
        phase_first[link][counter] = 0;
        phase_last[link][counter]  = 0;
      end
      inject_armed[link]  = 1'b0;
      inject_open[link]   = 1'b0;
      bist_state[link]    = 0;
      bist_start_ns[link] = -1.0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      phase_first_ns[phase] = 0.0;
      phase_last_ns[phase]  = 0.0;
    end
  end

  function automatic int kind_at(input int link, input longint cycle);
    int index;
    index = int'(cycle % RING);
    if (expected_tag[link][index] == cycle) begin
      return expected_kind[link][index];
    end
    return NONE;
  endfunction

  function automatic void bump(input int link, input int counter, input int mode);
    count_max[link][counter] = count_max[link][counter] + 1;
    if (mode == MUST) begin
      count_min[link][counter] = count_min[link][counter] + 1;
    end
  endfunction

  // ==========================================================================
  // Copy prediction
  // ==========================================================================
  // Applies the slot, late-write, collision and range rules to one flit on in_*
  // in cycle now, sampled by the port register at edge now.
  function automatic void predict_flit(input flit_t flit, input longint now);
    int           mode;
    int           stamp;
    int           stream;
    int           offset;
    int           slot;
    int           group;
    int           previous;
    int           occupant;
    int           index;
    bit           late;
    longint       out_cycle;
    longint       write_edge;
    logic [31:0]  entry;
    logic [31:0]  header;
    logic [511:0] payload;
    logic [31:0]  crc;
    logic [31:0]  last_header;
    logic [31:0]  last_crc;
    bit           have_last;
    bit           open;
    logic [575:0] alternative;

    if (core_rst_n !== 1'b1 || edge_count + 1 < 3) begin
      return;
    end
    mode = (traffic_state == 1) ? MUST : ((traffic_state == 2) ? MAYBE : NONE);
    if (mode == NONE) begin
      return;
    end
    stamp = int'((edge_count + 1 - 3) % W);

    // Ingress CRC check
    if (crc_serial(flit.header, flit.payload) != flit.crc) begin
      ingress_max = ingress_max + 1;
      if (mode == MUST) begin
        ingress_min = ingress_min + 1;
      end
      return;
    end

    stream      = int'(flit.header[31:24]);
    last_header = '0;
    last_crc    = '0;
    have_last   = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (bist_state[link] == 1) begin
        continue;
      end
      if (bist_state[link] == 2) begin
        fail($sformatf("bench: flit sent while the BIST state of slice %0d is uncertain", link));
        continue;
      end
      if (!table_known[link][stream]) begin
        fail($sformatf("bench: stream %0d has no known entry in slice %0d", stream, link));
        continue;
      end
      entry = table_entry[link][stream];
      if (entry[31] == 1'b0) begin
        continue;
      end

      // Range
      offset = int'(entry[25:16]);
      if (offset >= W) begin
        bump(link, EV_RANGE, mode);
        continue;
      end
      slot      = (stamp + offset) % W;
      group     = slot % G;
      out_cycle = now + LATENCY + offset;

      // Late write when the slot before the stamp is really read at edge 8
      late = 1'b0;
      if ((offset + 1) % G == 0) begin
        previous = kind_at(link, now + 13);
        if (previous == MAYBE && mode != MAYBE) begin
          fail("bench: a late-write decision depends on an uncertain copy");
        end
        late = (previous != NONE);
      end
      write_edge = late ? now + 9 : now + 8;

      // Slot collision
      occupant = kind_at(link, out_cycle);
      if (occupant != NONE) begin
        if (occupant == MAYBE) begin
          fail("bench: a slot decision depends on an uncertain copy");
        end
        bump(link, EV_SLOT, mode);
        continue;
      end

      // Bank collision with the previous flit's late write
      index = int'(write_edge % LATES);
      if (!late && late_tag[link][index] == write_edge && late_group[link][index] == group && late_kind[link][index] != NONE) begin
        if (late_kind[link][index] == MAYBE) begin
          fail("bench: a bank decision depends on an uncertain copy");
        end
        bump(link, EV_BANK, mode);
        continue;
      end

      // Accepted copy
      header  = {flit.header[31:24], entry[15:0], flit.header[7:0]};
      payload = flit.payload;
      open        = 1'b0;
      alternative = '0;
      if (inject_open[link] && !inject_armed[link]) begin
        open        = 1'b1;
        alternative = {header, payload[511:1], ~payload[0], ~crc_serial(header, {payload[511:1], ~payload[0]})};
        bump(link, EV_CRC, MAYBE);
      end
      if (inject_armed[link]) begin
        if (mode == MAYBE) begin
          fail("bench: an injected error meets an uncertain copy");
        end
        payload[0]         = ~payload[0];
        crc                = ~crc_serial(header, payload);
        inject_armed[link] = 1'b0;
        bump(link, EV_CRC, MUST);
      end else if (have_last && header === last_header) begin
        crc = last_crc;
      end else begin
        crc         = crc_serial(header, payload);
        last_header = header;
        last_crc    = crc;
        have_last   = 1'b1;
      end

      index                        = int'(out_cycle % RING);
      expected_tag[link][index]    = out_cycle;
      expected_kind[link][index]   = mode;
      expected_word[link][index]   = {header, payload, crc};
      expected_in[link][index]     = now;
      expected_off[link][index]    = offset;
      expected_phase[link][index]  = flit.phase;
      expected_open[link][index]   = open;
      expected_alt[link][index]    = alternative;
      if (late) begin
        index                    = int'(write_edge % LATES);
        late_tag[link][index]    = write_edge;
        late_group[link][index]  = group;
        late_kind[link][index]   = mode;
      end
      if (out_cycle > last_expected) begin
        last_expected = out_cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Link checks
  // ==========================================================================
  function automatic string describe(input logic [575:0] word);
    return $sformatf("header %08h crc %08h payload[63:0] %016h", word[575:544], word[31:0], word[95:32]);
  endfunction

  // A copy seen off its predicted cycle is sought nearby, for the latency figure. Entries stay
  // in the ring until matched, so a late copy is still found after its slot was reported missing.
  function automatic bit seek_nearby(input int link, input longint now, input logic [575:0] seen);
    int     index;
    longint cycle;
    for (int shift = -8; shift <= 8; shift++) begin
      cycle = now - shift;
      index = int'(cycle % RING);
      if (shift != 0 && expected_tag[link][index] == cycle && expected_kind[link][index] != NONE && expected_word[link][index] === seen) begin
        fail($sformatf("link %0d: copy seen %0d cycles off its slot (latency %0d less offset): %s",
                       link, shift, LATENCY + shift, describe(seen)));
        if (LATENCY + shift > latency_worst) begin
          latency_worst = LATENCY + shift;
        end
        expected_kind[link][index] = NONE;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_copy(input int link, input longint now, input int index);
    int phase;
    int latency;
    copies_seen = copies_seen + 1;
    latency     = int'(now - expected_in[link][index]) - expected_off[link][index];
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    phase = int'(expected_phase[link][index]);
    if (phase != 0 && phase < 4) begin
      if (phase_count[link][phase] == 0) begin
        phase_first[link][phase] = now;
      end
      if (phase_first_ns[phase] == 0.0) begin
        phase_first_ns[phase] = $realtime;
      end
      phase_count[link][phase] = phase_count[link][phase] + 1;
      phase_last[link][phase]  = now;
      phase_last_ns[phase]     = $realtime;
    end
  endfunction

  function automatic void check_links(input longint now);
    int           index;
    bit           expected;
    bit           listed;
    logic         valid;
    logic [575:0] seen;
    longint       key;
    index = int'(now % RING);
    for (int link = 0; link < LINKS; link++) begin
      valid    = out_valid[link];
      seen     = {out_header[link], out_payload[link], out_crc[link]};
      expected = (expected_tag[link][index] == now) && (expected_kind[link][index] != NONE);
      key      = now * 8 + link;
      listed   = case_active && case_copy.exists(key);
      if (cut_watch && expected && expected_kind[link][index] == MAYBE) begin
        cut_link.push_back(link);
        cut_in.push_back(expected_in[link][index]);
        cut_out.push_back(now);
        cut_seen.push_back(valid === 1'b1);
      end
      if (judge_out) begin
        if (valid !== 1'b0 && valid !== 1'b1) begin
          fail($sformatf("link %0d: out_valid is unknown", link));
        end else if (valid == 1'b1) begin
          if (!expected) begin
            if (!seek_nearby(link, now, seen)) begin
              fail($sformatf("link %0d: unexpected copy: %s", link, describe(seen)));
            end
          end else if (expected_open[link][index] && (seen === expected_word[link][index] || seen === expected_alt[link][index])) begin
            open_link.push_back(link);
            open_corrupted.push_back(seen === expected_alt[link][index]);
            record_copy(link, now, index);
            expected_kind[link][index] = NONE;
          end else if (seen !== expected_word[link][index]) begin
            if (!seek_nearby(link, now, seen)) begin
              fail($sformatf("link %0d: copy differs\n    expected %s\n    seen     %s%s", link,
                             describe(expected_word[link][index]), describe(seen),
                             (seen[543:32] !== expected_word[link][index][543:32]) ? " (payload differs)" : ""));
            end
          end else begin
            record_copy(link, now, index);
            expected_kind[link][index] = NONE;
          end
          if (case_active) begin
            if (!listed) begin
              fail($sformatf("link %0d: copy not listed in the case file: %s", link, describe(seen)));
            end else if (seen !== case_copy[key]) begin
              fail($sformatf("link %0d: copy differs from the case file\n    listed %s\n    seen   %s", link,
                             describe(case_copy[key]), describe(seen)));
            end
          end
        end else begin
          if (expected && expected_kind[link][index] == MUST) begin
            fail($sformatf("link %0d: missing copy (flit of cycle %0d, offset %0d): %s", link,
                           expected_in[link][index], expected_off[link][index], describe(expected_word[link][index])));
          end
          if (listed) begin
            fail($sformatf("link %0d: case copy missing: %s", link, describe(case_copy[key])));
          end
        end
      end
      if (listed) begin
        case_copy.delete(key);
      end
    end
  endfunction

  // ==========================================================================
  // Inbound driver
  // ==========================================================================
  function automatic logic [511:0] random_payload();
    logic [511:0] payload;
    for (int lsb = 0; lsb < 512; lsb += 32) begin
      payload[lsb +: 32] = $urandom;
    end
    return payload;
  endfunction

  always @(negedge core_clk) begin : drive_and_check
    longint   now;
    request_t request;
    flit_t    flit;
    now = cycle_abs + 1;
    if (traffic_state == 2 && traffic_settle != 0 && now >= traffic_settle) begin
      traffic_state  = 0;
      traffic_settle = 0;
    end
    check_links(now);
    while (flit_queue.size() > 0 && flit_queue[0].cycle < now) begin
      fail("bench: a flit was queued for a cycle already past");
      request = flit_queue.pop_front();
    end
    if (flit_queue.size() > 0 && flit_queue[0].cycle == now) begin
      request = flit_queue.pop_front();
      if (request.literal >= 0) begin
        flit = literals[request.literal];
      end else begin
        flit.header  = {request.stream, request.keep_destination ? request.destination : 16'($urandom), 8'($urandom)};
        flit.payload = random_payload();
        flit.crc     = crc_serial(flit.header, flit.payload);
        if (!request.good) begin
          flit.crc = flit.crc ^ (32'h1 << $urandom_range(31, 0));
        end
        if (request.payload_error) begin
          flit.payload[300] = ~flit.payload[300];
        end
      end
      flit.cycle = now;
      flit.phase = request.phase;
      in_valid   = 1'b1;
      in_header  = flit.header;
      in_payload = flit.payload;
      in_crc     = flit.crc;
      predict_flit(flit, now);
    end else begin
      in_valid   = 1'b0;
      in_header  = $urandom;
      in_payload = random_payload();
      in_crc     = $urandom;
    end
  end

  function automatic request_t make_flit(input int stream, input bit good, input int phase);
    request_t request;
    request.cycle            = 0;
    request.literal          = -1;
    request.stream           = 8'(stream);
    request.destination      = '0;
    request.phase            = 8'(phase);
    request.keep_destination = 1'b0;
    request.good             = good;
    request.payload_error    = 1'b0;
    return request;
  endfunction

  // Queue a flit gap idle cycles after the last one queued
  task automatic queue_flit(input request_t flit, input int gap);
    longint cycle;
    cycle = last_queued + 1 + gap;
    if (cycle < cycle_abs + 3) begin
      cycle = cycle_abs + 3;
    end
    flit.cycle  = cycle;
    last_queued = cycle;
    flit_queue.push_back(flit);
  endtask

  task automatic queue_at(input request_t flit, input longint cycle);
    if (cycle < cycle_abs + 3 || cycle <= last_queued) begin
      fail($sformatf("bench: flit queued out of order for cycle %0d", cycle));
    end
    flit.cycle  = cycle;
    last_queued = cycle;
    flit_queue.push_back(flit);
  endtask

  // First cycle at or after earliest whose flit gets the stamp
  function automatic longint cycle_with_stamp(input int stamp, input longint earliest);
    longint first_stamp;
    first_stamp = (edge_count + (earliest - cycle_abs) - 3) % W;
    return earliest + ((longint'(stamp) - first_stamp) % W + W) % W;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_sent();
    while (flit_queue.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // Events of a flit reach their counter a few cycles after it, also when it makes no copy.
  task automatic drain();
    wait_sent();
    while (cycle_abs <= last_expected + 2 || cycle_abs <= last_queued + 24) begin
      @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  real         apb_end_ns      = 0.0;
  real         apb_setup_ns    = 0.0;

  // Request and result of the transfer process
  bit          request_go       = 1'b0;
  bit          request_write    = 1'b0;
  logic [11:0] request_address  = '0;
  logic [31:0] request_data     = '0;
  bit          request_first    = 1'b0;
  bit          request_checked  = 1'b0;
  bit          request_hold     = 1'b0;
  bit          request_error    = 1'b0;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask     = '0;
  logic [31:0] result_data      = '0;
  logic        result_error     = 1'b0;
  bit          result_aborted   = 1'b0;
  int          result_waited    = 0;
  bit          bus_ended        = 1'b0;

  always @(apb_pready or apb_pslverr) begin : pready_stable
    if (judge_apb && !(apb_clk === 1'b1 && $realtime == apb_rise_ns)) begin
      fail("PREADY or PSLVERR changed between apb_clk rising edges");
    end
  end

  // All transfers run in this one process. A checked request is held to its PSLVERR, to its
  // read value under the mask and to its access cycles, which are one for ID and STATUS and
  // 7 or 8 through the crossing. A held request keeps PSEL and PENABLE through an APB reset
  // instead of giving up.
  initial begin : apb_master
    forever begin
      wait (request_go == 1'b1);
      result_data    = '0;
      result_error   = 1'b0;
      result_aborted = 1'b0;
      result_waited  = 0;
      if (request_first) begin
        @(posedge apb_clk);
        #1;
      end else begin
        @(negedge apb_clk);
      end
      while (apb_rst_n !== 1'b1) begin
        @(negedge apb_clk);
      end

      // Setup and access phases
      apb_psel        = 1'b1;
      apb_penable     = 1'b0;
      apb_pwrite      = request_write;
      apb_paddr       = request_address;
      apb_pwdata      = request_data;
      @(posedge apb_clk);
      apb_setup_ns = $realtime;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      forever begin
        if (apb_rst_n !== 1'b1 && !request_hold) begin
          result_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          result_data  = apb_prdata;
          result_error = apb_pslverr;
          break;
        end
        if (apb_pready !== 1'b0) begin
          fail("PREADY unknown during a transfer");
        end
        result_waited = result_waited + 1;
        if (result_waited > APB_TIMEOUT) begin
          fail($sformatf("APB transfer to %03h never completed", request_address));
          result_aborted = 1'b1;
          break;
        end
        @(negedge apb_clk);
      end
      if (result_aborted) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end else begin
        @(posedge apb_clk);
        apb_end_ns = $realtime;
        bus_ended  = 1'b1;
      end

      // Checks
      if (request_checked) begin
        if (result_aborted) begin
          fail($sformatf("transfer to %03h aborted", request_address));
        end else if (result_error !== request_error) begin
          fail($sformatf("%s %03h: PSLVERR %b, expected %b", request_write ? "write to" : "read of",
                         request_address, result_error, request_error));
        end else if (!request_write && result_error === 1'b1 && result_data !== 32'h0) begin
          fail($sformatf("refused read of %03h returned %08h", request_address, result_data));
        end else if (!request_write && (result_data & request_mask) !== (request_expected & request_mask)) begin
          fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", request_address,
                         result_data, request_expected, request_mask));
        end
        if (!result_aborted) begin
          if (request_address == REG_ID || request_address == REG_STATUS) begin
            if (result_waited != 0) begin
              fail($sformatf("transfer to %03h took %0d access cycles, expected 1", request_address, result_waited + 1));
            end
          end else if (result_waited < 6 || result_waited > 7) begin
            fail($sformatf("transfer to %03h took %0d access cycles, expected 7 or 8", request_address, result_waited + 1));
          end
        end
      end
      request_go = 1'b0;
    end
  end

  // A transfer that follows at once has its setup cycle right after PREADY, and otherwise the bus goes idle.
  always @(negedge apb_clk) begin : apb_idle
    if (bus_ended) begin
      bus_ended = 1'b0;
      if (apb_pready !== 1'b0 && apb_rst_n === 1'b1) begin
        fail("PREADY still high in the cycle after a transfer");
      end
      if (!request_go || request_first) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'($urandom);
        apb_pwdata  = $urandom;
      end
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input bit first_cycle, input bit checked, input bit expect_error,
                             input logic [31:0] expected, input logic [31:0] mask);
    request_write    = write;
    request_address  = address;
    request_data     = data;
    request_first    = first_cycle;
    request_checked  = checked;
    request_error    = expect_error;
    request_expected = expected;
    request_mask     = mask;
    request_go       = 1'b1;
    wait (request_go == 1'b0);
  endtask

  // Unchecked transfer. With first_cycle set, its setup cycle is the first apb_clk cycle that begins after the call.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit first_cycle, output logic [31:0] read_data, output logic error,
                              output bit aborted, output int waited);
    apb_request(write, address, data, first_cycle, 1'b0, 1'b0, '0, '0);
    read_data = result_data;
    error     = result_error;
    aborted   = result_aborted;
    waited    = result_waited;
  endtask

  task automatic apb_transfer_held(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output logic error, output bit aborted);
    int waited;
    request_hold = 1'b1;
    apb_transfer(write, address, data, 1'b0, read_data, error, aborted, waited);
    request_hold = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_request(1'b1, address, data, 1'b0, 1'b1, expect_error, '0, '0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    apb_request(1'b0, address, '0, 1'b0, 1'b1, expect_error, '0, '0);
    data = result_data;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    apb_request(1'b0, address, '0, 1'b0, 1'b1, 1'b0, expected, mask);
  endtask

  // Stretch apb_clk so that a transfer requested next ends its setup cycle at rise_ns.
  task automatic apb_setup_at(input real rise_ns);
    @(posedge apb_clk);
    while (rise_ns - $realtime >= 2.0 * APB_PERIOD_NS) begin
      @(posedge apb_clk);
    end
    if (rise_ns - $realtime < APB_PERIOD_NS) begin
      fail($sformatf("bench: an apb_clk edge at %0.3f ns was asked for too late", rise_ns));
    end else begin
      apb_stretch_ns = real'(longint'((rise_ns - $realtime - APB_PERIOD_NS) * 1000.0)) / 1000.0;
    end
  endtask

  // ==========================================================================
  // Register access tasks
  // ==========================================================================
  task automatic set_select(input int select);
    if (select_shadow != select) begin
      apb_write(REG_TBL_SELECT, 32'(select), 1'b0);
      select_shadow = select;
    end
  endtask

  task automatic table_write(input int select, input int entry, input logic [31:0] data);
    bit refused;
    set_select(select);
    refused = (select == 6) || (int'(data[25:16]) >= W);
    apb_write(REG_TBL_ENTRY + 12'(4 * entry), data, refused);
    if (!refused) begin
      for (int link = 0; link < LINKS; link++) begin
        if (select == 7 || select == link) begin
          table_entry[link][entry] = data;
          table_known[link][entry] = 1'b1;
        end
      end
    end
  endtask

  task automatic table_read(input int slice, input int entry, output logic [31:0] data);
    logic [31:0] posted;
    set_select(slice);
    apb_read(REG_TBL_ENTRY + 12'(4 * entry), posted, 1'b0);
    if (posted !== 32'h0) begin
      fail($sformatf("TBL_ENTRY read returned %08h instead of 0", posted));
    end
    apb_read(REG_TBL_RDATA + 12'(4 * slice), data, 1'b0);
  endtask

  function automatic logic [31:0] entry_word(input int offset, input logic [15:0] destination);
    return {1'b1, 5'($urandom), 10'(offset), destination};
  endfunction

  task automatic set_traffic(input bit enable);
    if (traffic_state != 32'(enable)) begin
      traffic_state = 2;
    end
    traffic_settle = 0;
    apb_write(REG_CTRL, 32'(enable), 1'b0);
    traffic_state = int'(enable);
  endtask

  task automatic inject_errors(input logic [5:0] mask);
    apb_write(REG_ERR_INJECT, 32'(mask), 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        inject_armed[link] = 1'b1;
      end
    end
  endtask

  // Every counter is read and held to the scoreboard's range, which then closes on the value.
  task automatic check_counters();
    logic [31:0] value;
    apb_read(REG_INGRESS_CRC, value, 1'b0);
    if (value < ingress_min || value > ingress_max) begin
      fail($sformatf("INGRESS_CRC_ERRORS is %0d, expected %0d to %0d", value, ingress_min, ingress_max));
    end
    ingress_min = value;
    ingress_max = value;
    for (int link = 0; link < LINKS; link++) begin
      for (int counter = 0; counter < 4; counter++) begin
        apb_read(event_address(link, counter), value, 1'b0);
        if (value < count_min[link][counter] || value > count_max[link][counter]) begin
          fail($sformatf("slice %0d counter %0d is %0d, expected %0d to %0d", link, counter, value,
                         count_min[link][counter], count_max[link][counter]));
        end
        count_min[link][counter] = value;
        count_max[link][counter] = value;
      end
    end
  endtask

  function automatic longint total_drops();
    longint total;
    total = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int counter = 0; counter < 3; counter++) begin
        total = total + count_max[link][counter];
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The slices enter reset three edges after the top, so copies launched at the first three edges
  // after the fall may still appear, and none from the fourth on.
  function automatic void model_core_reset();
    longint now;
    now = cycle_abs + 1;
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < RING; index++) begin
        if (expected_kind[link][index] != NONE && expected_tag[link][index] > now) begin
          expected_kind[link][index] = (expected_tag[link][index] <= now + RESET_TAIL) ? MAYBE : NONE;
        end
      end
      for (int index = 0; index < LATES; index++) begin
        late_kind[link][index] = NONE;
      end
      for (int counter = 0; counter < 4; counter++) begin
        count_min[link][counter] = 0;
        count_max[link][counter] = 0;
      end
      inject_armed[link]  = 1'b0;
      bist_state[link]    = 0;
      bist_start_ns[link] = -1.0;
    end
    ingress_min    = 0;
    ingress_max    = 0;
    traffic_state  = 0;
    traffic_settle = 0;
    select_shadow  = 0;
  endfunction

  function automatic void model_apb_reset();
    if (traffic_state != 0) begin
      traffic_state  = 2;
      traffic_settle = cycle_abs + 2 + APB_RESET_CYCLES;
    end
  endfunction

  always @(negedge core_rst_n or posedge core_rst_n) begin : core_reset_model
    model_core_reset();
  end

  always @(negedge apb_rst_n) begin : apb_reset_model
    model_apb_reset();
  end

  // Both resets at their minimum length, released together off the clock edges
  task automatic reset_both();
    @(negedge apb_clk);
    #1.3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    judge_out = 1'b1;
    judge_apb = 1'b1;
    repeat (4) @(negedge apb_clk);
  endtask

  // Random inputs without any reset first, so that the minimum-length reset starts from noise
  task automatic random_start();
    repeat (12) begin
      @(negedge apb_clk);
      apb_psel    = 1'($urandom);
      apb_penable = 1'($urandom);
      apb_pwrite  = 1'($urandom);
      apb_paddr   = 12'($urandom);
      apb_pwdata  = $urandom;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(RESET_MIN_NS + 3.1);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    judge_out = 1'b1;
    judge_apb = 1'b1;
    repeat (4) @(negedge apb_clk);
  endtask

  // ==========================================================================
  // BIST tasks
  // ==========================================================================
  // Copies due from the write on are uncertain until it ends, and those due later are dropped.
  task automatic bist_start(input logic [5:0] mask);
    longint start;
    start = cycle_abs;
    if (traffic_state != 0) begin
      traffic_state = 2;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link] && bist_state[link] == 0) begin
        for (int index = 0; index < RING; index++) begin
          if (expected_kind[link][index] != NONE && expected_tag[link][index] > start) begin
            expected_kind[link][index] = MAYBE;
          end
        end
      end
    end
    apb_write(REG_BIST_CTRL, 32'(mask), 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link] && bist_state[link] == 0) begin
        bist_start_ns[link] = apb_setup_ns;
        for (int index = 0; index < RING; index++) begin
          if (expected_kind[link][index] != NONE && expected_tag[link][index] >= cycle_abs + BIST_MARGIN) begin
            expected_kind[link][index] = NONE;
          end
        end
        for (int index = 0; index < LATES; index++) begin
          late_kind[link][index] = NONE;
        end
        for (int entry = 0; entry < 256; entry++) begin
          table_known[link][entry] = 1'b0;
        end
        bist_state[link] = 1;
      end
    end
    traffic_state  = 0;
    traffic_settle = 0;
  endtask

  // Poll until no slice of the mask is busy, then take the tables as zeroed.
  task automatic bist_wait(input logic [5:0] mask, output logic [31:0] status);
    real start_ns;
    start_ns = $realtime;
    forever begin
      apb_read(REG_BIST_STATUS, status, 1'b0);
      if ((status[5:0] & mask) == 6'b0) begin
        break;
      end
      if ($realtime - start_ns > BIST_TIMEOUT_NS) begin
        fail($sformatf("BIST still busy after %0.0f ns (status %08h)", BIST_TIMEOUT_NS, status));
        break;
      end
      #(BIST_POLL_NS);
    end
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        bist_state[link] = 0;
        for (int entry = 0; entry < 256; entry++) begin
          table_entry[link][entry] = '0;
          table_known[link][entry] = 1'b1;
        end
      end
    end
  endtask

  // Read BIST_STATUS with its setup cycle ending at rise_ns. Each slice must be busy for exactly
  // BIST_CYCLES from its start, counted in core cycles between the setup edges of the start write
  // and of this read. Both transfers reach the core side at the same number of core edges after
  // their setup edge, so their access edges lie that many cycles apart. The start leaves at the
  // write's access edge, busy rises START_TO_BUSY edges later and passes the bank register, and
  // the read returns the slice state that reached the register block before the edge ahead of
  // its own access edge.
  task automatic bist_sample(input real rise_ns, input logic [5:0] fail_mask);
    logic [31:0] status;
    longint      offset;
    real         span_ns;
    bit          busy;
    bit          done;
    apb_setup_at(rise_ns);
    apb_read(REG_BIST_STATUS, status, 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      if (bist_start_ns[link] < 0.0) begin
        busy = 1'b0;
        done = 1'b0;
        offset = -1;
      end else begin
        span_ns = apb_setup_ns - bist_start_ns[link];
        offset  = longint'(span_ns / period_ns);
        if (span_ns - real'(offset) * period_ns > 0.005 || real'(offset) * period_ns - span_ns > 0.005) begin
          fail($sformatf("bench: BIST sample of slice %0d is not a whole number of core cycles from its start", link));
        end
        busy = offset < BIST_CYCLES + STATUS_LAG;
        done = !busy;
      end
      if (status[link] !== busy || status[8 + link] !== done) begin
        fail($sformatf("slice %0d: BIST_STATUS %08h %0d core cycles after the start, expected busy %b and done %b",
                       link, status, offset, busy, done));
      end
      if (offset >= BIST_CYCLES + STATUS_LAG - 1 && status[16 + link] !== fail_mask[link]) begin
        fail($sformatf("slice %0d: BIST_STATUS %08h at the end of the run, expected fail %b", link, status, fail_mask[link]));
      end
    end
  endtask

  // BIST_STATUS in the middle of a run, with the fail flags of the faults found by then
  task automatic bist_probe(input real rise_ns, input logic [5:0] busy_mask, input logic [5:0] fail_mask);
    logic [31:0] status;
    apb_setup_at(rise_ns);
    apb_read(REG_BIST_STATUS, status, 1'b0);
    if (status[5:0] !== busy_mask || status[21:16] !== fail_mask) begin
      fail($sformatf("BIST_STATUS %08h, expected busy %06b and fail %06b", status, busy_mask, fail_mask));
    end
  endtask

  // The links outside the mask give the edge that sent the start, as the last flit they copied.
  // On the links in the mask, exactly the copies whose read was decided by the slice's start edge
  // must have appeared.
  task automatic check_cut(input logic [5:0] mask);
    longint sent;
    longint start_edge;
    bit     expected;
    int     seen_count [LINKS];
    int     lost_count [LINKS];
    sent = -1;
    foreach (cut_link[item]) begin
      if (!mask[cut_link[item]] && cut_seen[item] && cut_in[item] > sent) begin
        sent = cut_in[item];
      end
    end
    if (sent < 0) begin
      fail("bench: no copy on a free link around the BIST start");
      return;
    end
    start_edge = sent + START_TO_BUSY;
    for (int link = 0; link < LINKS; link++) begin
      seen_count[link] = 0;
      lost_count[link] = 0;
    end
    foreach (cut_link[item]) begin
      if (mask[cut_link[item]]) begin
        expected = cut_out[item] - DECIDE_TO_OUT <= start_edge;
      end else begin
        expected = cut_in[item] <= sent;
      end
      if (cut_seen[item] != expected) begin
        fail($sformatf("link %0d: copy of the flit of cycle %0d in cycle %0d %s, with the start sent at edge %0d",
                       cut_link[item], cut_in[item], cut_out[item], cut_seen[item] ? "appeared" : "is missing", sent));
      end
      if (cut_seen[item]) begin
        seen_count[cut_link[item]]++;
      end else begin
        lost_count[cut_link[item]]++;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (seen_count[link] == 0 || lost_count[link] == 0) begin
        fail($sformatf("bench: link %0d has no uncertain copy on one side of the BIST start", link));
      end
    end
    $display("BIST start sent at edge %0d, taken by the slices at edge %0d", sent, start_edge);
    cut_link.delete();
    cut_in.delete();
    cut_out.delete();
    cut_seen.delete();
  endtask

  // ==========================================================================
  // Run peak_workload
  // ==========================================================================
  // The flits come in blocks of G. In phase 1 (streams 0 to 127) the offsets of a block are G-1,
  // then 0 for all but the last, which has 1 (2, 0, 1 at G = 3); phase 2 (streams 128 to 255) adds
  // W-G to each (W-1, W-3, W-2 at G = 3). The first flit of a block is a late write, since
  // (G-1+1) mod G = 0, and the block's G copies fill G consecutive slots, one in each bank group.
  // No flit after a late one has an offset of -2 mod G, which would meet the late write in its
  // group (at G = 2 every flit is late), so every link gets one copy per cycle without a collision.
  task automatic test_peak_workload();
    int     position;
    int     base;
    int     stream;
    int     offset;
    int     members [2][G][128];
    int     member_count [2][G];
    real    rate;
    real    worst_rate;
    longint span;

    power_up();

    // Table
    for (int phase = 0; phase < 2; phase++) begin
      for (int slot = 0; slot < G; slot++) begin
        member_count[phase][slot] = 0;
      end
    end
    for (int stream_id = 0; stream_id < 256; stream_id++) begin
      base     = (stream_id < 128) ? 0 : 128;
      position = (stream_id - base) % G;
      offset   = ((stream_id < 128) ? 0 : W - G) + ((position == 0) ? G - 1 : (position == G - 1) ? 1 : 0);
      members[base / 128][position][member_count[base / 128][position]] = stream_id;
      member_count[base / 128][position]++;
      table_write(7, stream_id, entry_word(offset, 16'($urandom)));
    end
    set_traffic(1'b1);

    // Two sustained phases, each well over one window
    for (int phase = 0; phase < 2; phase++) begin
      for (int flit_index = 0; flit_index < ((phase == 0) ? 2 * W : 3 * W / 2); flit_index++) begin
        position = flit_index % G;
        stream   = members[phase][position][(flit_index / G) % member_count[phase][position]];
        queue_flit(make_flit(stream, 1'b1, phase + 1), (phase == 1 && flit_index == 0) ? 4 : 0);
      end
    end
    drain();
    if (total_drops() != 0) begin
      fail("bench: the peak schedule predicts drops");
    end
    check_counters();

    // Figures
    worst_rate = 1.0e9;
    for (int link = 0; link < LINKS; link++) begin
      for (int phase = 1; phase <= 2; phase++) begin
        span = phase_last[link][phase] - phase_first[link][phase] + 1;
        rate = (phase_count[link][phase] == 0) ? 0.0 : real'(phase_count[link][phase]) * 512.0 / (real'(span) * period_ns);
        $display("link %0d phase %0d: %0d copies in %0d cycles, %0.1f Gb/s", link, phase, phase_count[link][phase], span, rate);
        if (rate < worst_rate) begin
          worst_rate = rate;
        end
      end
    end
    $display("FIGURE peak_from_ns %0.1f", phase_first_ns[1]);
    $display("FIGURE peak_to_ns %0.1f", phase_last_ns[1] - 6.0 * period_ns);
    $display("FIGURE link_gbps %0.1f", worst_rate);
    if (latency_worst >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (worst_rate < 800.0) begin
      fail($sformatf("sustained link rate %0.1f Gb/s is under 800", worst_rate));
    end
    if (latency_worst != LATENCY) begin
      fail($sformatf("latency less offset is %0d, expected %0d", latency_worst, LATENCY));
    end
  endtask

  // ==========================================================================
  // Run cases
  // ==========================================================================
  // Reads a file of hexadecimal words. A missing file or a word that does not parse fails.
  task automatic read_words(input string path, output logic [639:0] words [$], output bit found);
    int           file;
    int           status;
    logic [639:0] word;
    string        rest;
    words = {};
    found = 1'b0;
    file  = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    found = 1'b1;
    forever begin
      word   = '0;
      status = $fscanf(file, "%h", word);
      if (status != 1) begin
        break;
      end
      if ($isunknown(word)) begin
        fail($sformatf("%s: word %0d has x or z digits", path, words.size()));
        break;
      end
      words.push_back(word);
    end
    rest   = "";
    status = $fscanf(file, "%s", rest);
    if (status == 1) begin
      fail($sformatf("%s: cannot parse '%s' after word %0d", path, rest, words.size()));
    end
    $fclose(file);
  endtask

  // Two table words commute unless they write one entry of one slice
  function automatic bit commute(input int first_select, input int first_entry, input int second_select, input int second_entry);
    if (first_entry != second_entry || first_select == 6 || second_select == 6) begin
      return 1'b1;
    end
    return first_select != 7 && second_select != 7 && first_select != second_select;
  endfunction

  // The words are written with as few TBL_SELECT changes as the file order allows: a word moves
  // ahead only past words that it commutes with, so the tables end exactly as in file order.
  task automatic load_case_table(input logic [639:0] tables [$]);
    int selects [$];
    int entries [$];
    bit done    [$];
    int select;
    int pick;
    int left;
    bit blocked;
    foreach (tables[line]) begin
      selects.push_back(int'(tables[line][47:40]));
      entries.push_back(int'(tables[line][39:32]));
      done.push_back(1'b0);
    end
    select = select_shadow;
    left   = tables.size();
    while (left > 0) begin
      pick = -1;
      for (int line = 0; line < selects.size() && pick < 0; line++) begin
        if (!done[line] && selects[line] == select) begin
          blocked = 1'b0;
          for (int earlier = 0; earlier < line && !blocked; earlier++) begin
            if (!done[earlier] && !commute(selects[earlier], entries[earlier], selects[line], entries[line])) begin
              blocked = 1'b1;
            end
          end
          if (!blocked) begin
            pick = line;
          end
        end
      end
      if (pick < 0) begin
        for (int line = 0; line < selects.size() && pick < 0; line++) begin
          if (!done[line]) begin
            pick = line;
          end
        end
      end
      select = selects[pick];
      table_write(select, entries[pick], tables[pick][31:0]);
      done[pick] = 1'b1;
      left--;
    end
  endtask

  task automatic run_case(input string name);
    logic [639:0] tables  [$];
    logic [639:0] inputs  [$];
    logic [639:0] outputs [$];
    logic [639:0] counts  [$];
    bit           found   [4];
    flit_t        flit;
    request_t     request;
    longint       base;
    longint       last_out;
    logic [31:0]  value;
    logic [11:0]  address;
    int           link;
    int           counter;

    read_words({"tests/cases/", name, ".tbl"}, tables, found[0]);
    read_words({"tests/cases/", name, ".in"}, inputs, found[1]);
    read_words({"tests/cases/", name, ".out"}, outputs, found[2]);
    read_words({"tests/cases/", name, ".cnt"}, counts, found[3]);
    if (!(found[0] && found[1] && found[2] && found[3])) begin
      return;
    end
    $display("case %s: %0d table words, %0d flits, %0d copies", name, tables.size(), inputs.size(), outputs.size());

    reset_both();
    load_case_table(tables);
    set_traffic(1'b1);

    // Align cycle 0 to stamp 0
    base     = cycle_with_stamp(0, cycle_abs + 8);
    last_out = base;
    foreach (outputs[line]) begin
      if (outputs[line][576] !== 1'b1 || int'(outputs[line][579:577]) >= LINKS) begin
        fail($sformatf("case %s: bad output word %0d", name, line));
        continue;
      end
      case_copy[(base + longint'(outputs[line][639:608])) * 8 + longint'(outputs[line][579:577])] = outputs[line][575:0];
      if (base + longint'(outputs[line][639:608]) > last_out) begin
        last_out = base + longint'(outputs[line][639:608]);
      end
    end
    case_active = 1'b1;
    foreach (inputs[line]) begin
      if (inputs[line][576] !== 1'b1) begin
        continue;
      end
      flit.cycle      = 0;
      flit.header     = inputs[line][575:544];
      flit.payload    = inputs[line][543:32];
      flit.crc        = inputs[line][31:0];
      flit.phase      = 8'd0;
      request         = make_flit(0, 1'b1, 0);
      request.literal = literals.size();
      literals.push_back(flit);
      queue_at(request, base + longint'(inputs[line][639:608]));
    end
    drain();
    while (cycle_abs <= last_out + 2) begin
      @(negedge core_clk);
    end
    case_active = 1'b0;
    foreach (case_copy[key]) begin
      fail($sformatf("case %s: listed copy never seen on link %0d in cycle %0d", name, key % 8, key / 8 - base));
    end
    case_copy.delete();

    // Counters, against the file and against the scoreboard
    foreach (counts[line]) begin
      address = counts[line][43:32];
      apb_read(address, value, 1'b0);
      if (value !== counts[line][31:0]) begin
        fail($sformatf("case %s: register %03h reads %0d, the case file gives %0d", name, address, value, counts[line][31:0]));
      end
      if (address == REG_INGRESS_CRC) begin
        if (value < ingress_min || value > ingress_max) begin
          fail($sformatf("case %s: INGRESS_CRC_ERRORS %0d, scoreboard %0d", name, value, ingress_min));
        end
      end else if (address >= REG_EVENTS && address < REG_EVENTS + 12'h060) begin
        link    = int'(address - REG_EVENTS) / 16;
        counter = (int'(address - REG_EVENTS) % 16) / 4;
        if (value < count_min[link][counter] || value > count_max[link][counter]) begin
          fail($sformatf("case %s: register %03h reads %0d, scoreboard %0d", name, address, value, count_min[link][counter]));
        end
      end
    end
  endtask

  task automatic test_cases();
    int    file;
    int    ran;
    string name;
    string names [$];
    file = $fopen("tests/cases/list.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/list.txt");
      return;
    end
    forever begin
      name = "";
      if ($fscanf(file, "%s", name) != 1) begin
        break;
      end
      names.push_back(name);
    end
    $fclose(file);
    power_up();
    ran = 0;
    foreach (names[index]) begin
      run_case(names[index]);
      ran++;
    end
    if (ran == 0) begin
      fail("the case list is empty");
    end
  endtask

  // ==========================================================================
  // Run schedule
  // ==========================================================================
  // A copy at OFF_LATE is written late when the slot before its stamp is really read, since
  // (OFF_LATE + 1) mod G = 0. The copy of the next flit at OFF_MEET then goes to the same bank
  // group, since (OFF_MEET + 2) mod G = 0, and a flit at OFF_PAIR aims at the slot of the next
  // flit's copy at OFF_MEET. At G = 3 these are offsets 2, 4 and 5.
  localparam int OFF_LATE = G - 1;
  localparam int OFF_MEET = 2 * G - 2;
  localparam int OFF_PAIR = 2 * G - 1;

  localparam int S_OFF0 = 8'h20;
  localparam int S_LATE = 8'h21;
  localparam int S_OFF1 = 8'h22;
  localparam int S_MEET = 8'h23;
  localparam int S_PAIR = 8'h24;
  localparam int S_WM3  = 8'h25;
  localparam int S_WM2  = 8'h26;
  localparam int S_WM1  = 8'h27;

  task automatic test_schedule();
    longint start;
    longint drops_earlier;

    power_up();
    table_write(7, S_OFF0, entry_word(0, 16'($urandom)));
    table_write(7, S_OFF1, entry_word(1, 16'($urandom)));
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, S_LATE, entry_word(OFF_LATE, 16'h0A00 + 16'(link)));
    end
    table_write(7, S_MEET, entry_word(OFF_MEET, 16'($urandom)));
    table_write(7, S_PAIR, entry_word(OFF_PAIR, 16'($urandom)));
    table_write(7, S_WM3, entry_word(W - 3, 16'($urandom)));
    table_write(7, S_WM2, entry_word(W - 2, 16'($urandom)));
    table_write(7, S_WM1, entry_word(W - 1, 16'($urandom)));
    set_traffic(1'b1);

    // Empty buffer, with stamp 0 at OFF_LATE and stamp 1 at OFF_MEET, both delivered
    start = cycle_with_stamp(0, cycle_abs + 8);
    queue_at(make_flit(S_LATE, 1'b1, 0), start);
    queue_at(make_flit(S_MEET, 1'b1, 0), start + 1);
    drain();
    for (int link = 0; link < LINKS; link++) begin
      apb_check(event_address(link, EV_BANK), 32'd0, '1);
    end

    // A real read makes the OFF_LATE copy late, and the OFF_MEET copy behind it meets its group
    queue_flit(make_flit(S_OFF0, 1'b1, 0), 4);
    queue_flit(make_flit(S_LATE, 1'b1, 0), 0);
    queue_flit(make_flit(S_MEET, 1'b1, 0), 0);
    drain();
    for (int link = 0; link < LINKS; link++) begin
      if (count_min[link][EV_BANK] != 1) begin
        fail("bench: the directed bank collision was not predicted");
      end
    end

    // Sustained OFF_LATE and the lap offsets, with no drop
    drops_earlier = total_drops();
    for (int index = 0; index < 300; index++) begin
      queue_flit(make_flit(S_LATE, 1'b1, 0), (index == 0) ? 4 : 0);
    end
    // The first offset-0 flit follows the last OFF_LATE copy's slot
    for (int index = 0; index < 100; index++) begin
      queue_flit(make_flit(S_OFF0, 1'b1, 0), (index == 0) ? OFF_LATE : 0);
    end
    for (int index = 0; index < W + 60; index++) begin
      queue_flit(make_flit(S_WM3, 1'b1, 0), (index == 0) ? 2 : 0);
    end
    for (int index = 0; index < W + 60; index++) begin
      queue_flit(make_flit(S_WM2, 1'b1, 0), (index == 0) ? 2 : 0);
    end
    for (int index = 0; index < W + 60; index++) begin
      queue_flit(make_flit(S_WM1, 1'b1, 0), (index == 0) ? 2 : 0);
    end
    drain();
    if (total_drops() != drops_earlier) begin
      fail("bench: the sustained offsets predict drops");
    end

    // Two copies for one slot
    queue_flit(make_flit(S_PAIR, 1'b1, 0), 4);
    queue_flit(make_flit(S_MEET, 1'b1, 0), 0);
    drain();

    // Two copies for one slot in every slot of the window: offset 1 and then offset 0, a pair every
    // two cycles, and a second lap shifted by one cycle for the slots of the other parity
    for (int lap = 0; lap < 2; lap++) begin
      for (int index = 0; index < W / 2; index++) begin
        queue_flit(make_flit(S_OFF1, 1'b1, 0), (index > 0) ? 0 : ((lap == 0) ? 4 : 3));
        queue_flit(make_flit(S_OFF0, 1'b1, 0), 0);
      end
    end
    drain();
    check_counters();
    for (int link = 0; link < LINKS; link++) begin
      if (count_min[link][EV_SLOT] != 1 + W || count_min[link][EV_BANK] != 1) begin
        fail($sformatf("slice %0d: expected exactly %0d slot collisions and one bank collision", link, 1 + W));
      end
    end
  endtask

  // ==========================================================================
  // Run crc
  // ==========================================================================
  localparam int S_KEEP = 8'h30;
  localparam int S_ZERO = 8'h31;
  localparam int S_FIVE = 8'h32;
  localparam int S_FOUR = 8'h33;

  // An ERR_INJECT write of slice 0 against a copy of the flit sent offset cycles into an aligned
  // window, with the write's setup ending three apb_clk edges into it, and a second flit well
  // after the write. With prearm the flag is armed beforehand. Gives which copies on link 0
  // came out corrupted.
  task automatic arming_trial(input bit prearm, input int offset, output bit first, output bit second);
    longint      base;
    longint      count_earlier;
    logic [31:0] value;
    int          expected_open;

    drain();
    count_earlier = count_min[0][EV_CRC];
    if (prearm) begin
      inject_errors(6'b000001);
    end
    open_link.delete();
    open_corrupted.delete();
    inject_open[0] = 1'b1;
    align_phase();
    base = cycle_abs;
    queue_at(make_flit(S_ZERO, 1'b1, 0), base + 3 + offset);
    repeat (3) @(posedge apb_clk);
    apb_write(REG_ERR_INJECT, 32'd1, 1'b0);
    wait_sent();
    queue_flit(make_flit(S_ZERO, 1'b1, 0), 4);
    drain();
    inject_open[0] = 1'b0;

    // A pre-armed flag is taken by the first copy, which the scoreboard already held to it
    expected_open = prearm ? 1 : 2;
    if (open_link.size() != expected_open) begin
      fail($sformatf("bench: %0d open copies seen in an arming trial, expected %0d", open_link.size(), expected_open));
      first  = 1'b0;
      second = 1'b0;
      return;
    end
    first  = prearm ? 1'b1 : open_corrupted[0];
    second = open_corrupted[expected_open - 1];
    apb_read(event_address(0, EV_CRC), value, 1'b0);
    if (value != count_earlier + longint'(first) + longint'(second)) begin
      fail($sformatf("CRC_MISMATCHES_0 is %0d after an arming trial, expected %0d", value,
                     count_earlier + longint'(first) + longint'(second)));
    end
    count_min[0][EV_CRC] = value;
    count_max[0][EV_CRC] = value;
  endtask

  // A fresh arming reaches exactly one copy. The last offset whose copy misses it has its
  // decision at the arming edge, and there a pre-armed flag is taken and armed again.
  task automatic arming_sweep();
    int low;
    int high;
    int middle;
    bit first;
    bit second;

    low  = 0;
    high = 120;
    arming_trial(1'b0, low, first, second);
    if (first || !second) begin
      fail($sformatf("arming write: the copy at offset %0d already took it (%b%b)", low, first, second));
      return;
    end
    arming_trial(1'b0, high, first, second);
    if (!first || second) begin
      fail($sformatf("arming write: the copy at offset %0d missed it (%b%b)", high, first, second));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      arming_trial(1'b0, middle, first, second);
      if (first == second) begin
        fail($sformatf("arming write: %0d copies corrupted at offset %0d, expected one", 32'(first) + 32'(second), middle));
        return;
      end
      if (first) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    $display("arming write: copies at offsets up to %0d miss a fresh arming, from %0d take it", low, high);

    // Pre-armed: the second copy is corrupted exactly when the pulse is not before the first copy's decision
    for (int offset = low - 1; offset <= high + 1; offset++) begin
      arming_trial(1'b1, offset, first, second);
      if (second != (offset <= low)) begin
        fail($sformatf("arming pulse at offset %0d from an armed flag: second copy %s", offset,
                       second ? "corrupted" : "clean"));
      end
    end
  endtask

  task automatic test_crc();
    request_t    flit;
    logic [31:0] value;

    power_up();
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, S_KEEP, entry_word(3, (link % 2 == 0) ? 16'hBEEF : 16'h1000 + 16'(link)));
    end
    table_write(7, S_ZERO, entry_word(0, 16'($urandom)));
    table_write(7, S_FIVE, entry_word(5, 16'($urandom)));
    table_write(7, S_FOUR, entry_word(4, 16'($urandom)));
    set_traffic(1'b1);

    // Destination kept on even slices and rewritten on odd ones, with bad flits among them
    for (int index = 0; index < 40; index++) begin
      flit                  = make_flit(S_KEEP, !(index % 3 == 1 || index == 20 || index == 21), 0);
      flit.destination      = 16'hBEEF;
      flit.keep_destination = 1'b1;
      queue_flit(flit, 0);
    end
    for (int index = 0; index < 40; index++) begin
      flit = make_flit(S_ZERO, (index % 4) != 2, 0);
      if (index == 30) begin
        flit.good          = 1'b1;
        flit.payload_error = 1'b1;
      end
      queue_flit(flit, 0);
    end

    // A bad flit never takes a slot, so a good one behind it does
    queue_flit(make_flit(S_FIVE, 1'b0, 0), 4);
    queue_flit(make_flit(S_FOUR, 1'b1, 0), 0);
    queue_flit(make_flit(S_FIVE, 1'b1, 0), 4);
    queue_flit(make_flit(S_FOUR, 1'b0, 0), 0);
    drain();
    if (ingress_min == 0) begin
      fail("bench: no bad flit was sent");
    end
    apb_read(REG_INGRESS_CRC, value, 1'b0);
    if (value != ingress_min) begin
      fail($sformatf("INGRESS_CRC_ERRORS is %0d, expected %0d", value, ingress_min));
    end
    apb_write(REG_INGRESS_CRC, 32'hFFFF_FFFF, 1'b0);
    ingress_min = 0;
    ingress_max = 0;
    apb_check(REG_INGRESS_CRC, 32'd0, '1);

    // Injected errors on slices 0 and 2, slice 2 armed twice
    inject_errors(6'b000101);
    inject_errors(6'b000100);
    apb_check(REG_ERR_INJECT, 32'd0, '1);
    for (int index = 0; index < 6; index++) begin
      queue_flit(make_flit(S_ZERO, 1'b1, 0), 0);
    end
    drain();

    // The next copy written takes the error, not a dropped one
    inject_errors(6'b111111);
    queue_flit(make_flit(S_FIVE, 1'b1, 0), 4);
    queue_flit(make_flit(S_FOUR, 1'b1, 0), 0);
    queue_flit(make_flit(S_ZERO, 1'b1, 0), 4);
    drain();
    check_counters();
    for (int link = 0; link < LINKS; link++) begin
      if (count_min[link][EV_CRC] != ((link == 0 || link == 2) ? 2 : 1)) begin
        fail($sformatf("slice %0d: unexpected egress CRC mismatch count", link));
      end
    end

    // Arming pulse on a copy's decision edge
    arming_sweep();
    check_counters();
  endtask

  // ==========================================================================
  // Runs bist and bist_fault
  // ==========================================================================
  localparam int S_LONG       = 8'h40;
  localparam int S_SHORT      = 8'h41;
  localparam int S_CUT        = 8'h42;
  localparam int BIST_STAGGER = 2000;

  // Core cycles from a start write to a status read: well after the planted fault of bank group 0
  // of the reset runs is read (word 5, in the second March element), and early in the test of bank
  // group 1, before the fault of bist_fault is read (word 120, also in the second element)
  localparam int GROUP_ZERO_READ = 700;
  localparam int GROUP_ONE_EARLY = BIST_CYCLES / (G + 1) + 300;

  // Core cycles from a start write to traffic inside the table's own March pass
  localparam int TABLE_PASS_TRAFFIC = BIST_CYCLES * G / (G + 1) + 400;

  // Slices whose BIST fails in run bist. The macro models plant its fault in bank group 2 of
  // slice 0, which G = 2 does not have; there every slice passes.
  localparam logic [5:0] BIST_RUN_FAILS = (G > 2) ? 6'b000001 : 6'b000000;

  // Slices 0 to 4 start under full traffic, so that copies are in every stage and write registers
  // load right after the start, while slice 5 shows when the start was sent. Slice 5 starts
  // BIST_STAGGER - 1 cycles later, with the others busy, so that one pair of status reads finds
  // slices 0 to 4 one cycle before their end and slice 5 at its end.
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] after;
    logic [31:0] data;
    logic [31:0] posted;
    int          cut_offset [LINKS];
    real         first_ns;

    power_up();
    cut_offset = '{0, 2, 5, 40, (W > 600) ? 600 : W - 168, 1};
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, S_CUT, entry_word(cut_offset[link], 16'($urandom)));
    end
    table_write(7, S_SHORT, entry_word(3, 16'($urandom)));
    set_traffic(1'b1);

    // Start under full traffic
    for (int index = 0; index < 1000; index++) begin
      queue_flit(make_flit(S_CUT, 1'b1, 0), 0);
    end
    wait_cycles(700);
    cut_watch = 1'b1;
    bist_start(6'b011111);
    first_ns = apb_setup_ns;
    apb_check(REG_CTRL, 32'd0, 32'h1);
    drain();
    cut_watch = 1'b0;
    check_cut(6'b011111);

    // Flits reach only the slice that is not running BIST
    set_traffic(1'b1);
    for (int index = 0; index < 30; index++) begin
      queue_flit(make_flit((index % 2 == 0) ? S_CUT : S_SHORT, 1'b1, 0), 0);
    end
    drain();
    set_traffic(1'b0);

    // The busy slices ignore the second start
    apb_setup_at(first_ns + real'(BIST_STAGGER - 1) * period_ns);
    bist_start(6'b111111);

    // A table write posted during BIST stays pending
    posted = entry_word(6, 16'($urandom));
    set_select(7);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_SHORT), posted, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h3F, 32'h3F);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_LONG), posted, 1'b1);

    // Flits during BIST are ignored by the slices, but the ingress still counts a bad one
    set_traffic(1'b1);
    for (int index = 0; index < 10; index++) begin
      queue_flit(make_flit((index % 2 == 0) ? S_CUT : S_SHORT, index != 5, 0), 0);
    end
    wait_sent();
    set_traffic(1'b0);

    // APB reset during BIST keeps BIST and the pending requests
    @(negedge apb_clk);
    #2.2;
    apb_rst_n = 1'b0;
    #(RESET_MIN_NS);
    apb_rst_n = 1'b1;
    apb_check(REG_BIST_STATUS, 32'h3F, 32'h3F);
    apb_check(REG_TBL_STATUS, 32'h3F, 32'h3F);
    apb_check(REG_TBL_SELECT, 32'd7, 32'h7);
    apb_check(REG_CTRL, 32'd0, 32'h1);

    // Pending as long as busy, in three polls that take a run's length in proportion at each G
    for (int round = 0; round < 3; round++) begin
      #(BIST_POLL_NS * real'(G - 1) / 2.0);
      apb_read(REG_BIST_STATUS, status, 1'b0);
      apb_read(REG_TBL_STATUS, pending, 1'b0);
      apb_read(REG_BIST_STATUS, after, 1'b0);
      if (after[5:0] != 6'h3F || pending[5:0] != 6'h3F) begin
        fail($sformatf("table request done or BIST ended early (BIST %08h, table %08h)", after, pending));
      end
    end

    // Flits while slices 0 to 4 test their tables. The busy slices must leave the table macro to
    // the BIST, and its access log allows no third access in three cycles.
    if ($realtime > first_ns + real'(TABLE_PASS_TRAFFIC) * period_ns) begin
      fail("bench: the traffic for the table pass comes too late");
    end
    while ($realtime < first_ns + real'(TABLE_PASS_TRAFFIC) * period_ns) begin
      @(negedge core_clk);
    end
    set_traffic(1'b1);
    for (int index = 0; index < 200; index++) begin
      queue_flit(make_flit((index % 2 == 0) ? S_CUT : S_SHORT, 1'b1, 0), 0);
    end
    wait_sent();
    set_traffic(1'b0);

    // Exact end of each run, and the requests that wait for it
    bist_sample(first_ns + real'(BIST_CYCLES + STATUS_LAG - 1) * period_ns, BIST_RUN_FAILS);
    apb_check(REG_TBL_STATUS, 32'h20, 32'h3F);
    bist_sample(bist_start_ns[5] + real'(BIST_CYCLES + STATUS_LAG) * period_ns, BIST_RUN_FAILS);
    bist_wait(6'b111111, status);
    if (status[21:8] !== {BIST_RUN_FAILS, 2'b00, 6'b111111}) begin
      fail($sformatf("BIST_STATUS %08h: expected done on all slices and fail %b", status, BIST_RUN_FAILS));
    end
    for (int link = 0; link < LINKS; link++) begin
      table_entry[link][S_SHORT] = posted;
    end
    apb_check(REG_TBL_STATUS, 32'h0, 32'h3F);
    table_read(2, S_SHORT, data);
    if (data !== posted) begin
      fail($sformatf("entry written during BIST reads %08h, expected %08h", data, posted));
    end
    table_read(4, S_CUT, data);
    if (data !== 32'h0) begin
      fail($sformatf("entry after BIST reads %08h, expected 0", data));
    end

    // Traffic after BIST, with no stale copy
    table_write(7, S_CUT, entry_word(10, 16'($urandom)));
    set_traffic(1'b1);
    for (int index = 0; index < 30; index++) begin
      queue_flit(make_flit((index % 2 == 0) ? S_CUT : S_SHORT, 1'b1, 0), 0);
    end
    drain();
    check_counters();
  endtask

  // Slices 0 and 5 have stuck bits in bank group 1, which must not be found while group 0 is
  // tested, and slices 1, 3 and 5 have faults in their header, payload and table macros. Slice 5 stays out
  // of the first start and carries traffic. The second start must leave the busy slices running,
  // and comes BIST_STAGGER + 1 cycles after the first, so that one pair of status reads finds
  // slices 0 to 4 at their end and slice 5 one cycle before its end.
  task automatic test_bist_fault();
    logic [31:0] status;
    real         first_ns;

    power_up();
    table_write(7, S_SHORT, entry_word(5, 16'($urandom)));
    bist_start(6'b011111);
    first_ns = apb_setup_ns;
    set_traffic(1'b1);
    for (int index = 0; index < 20; index++) begin
      queue_flit(make_flit(S_SHORT, 1'b1, 0), 0);
    end
    drain();
    apb_setup_at(first_ns + real'(BIST_STAGGER + 1) * period_ns);
    bist_start(6'b111111);
    bist_probe(first_ns + real'(GROUP_ONE_EARLY) * period_ns, 6'b111111, 6'b001010);
    bist_sample(first_ns + real'(BIST_CYCLES + STATUS_LAG) * period_ns, 6'b101011);
    bist_sample(bist_start_ns[5] + real'(BIST_CYCLES + STATUS_LAG - 1) * period_ns, 6'b101011);
    bist_wait(6'b111111, status);
    $display("BIST_STATUS %08h", status);
    if (status[13:8] !== 6'b111111) begin
      fail($sformatf("BIST_STATUS %08h: not done on every slice", status));
    end
    if (status[21:16] === 6'b0) begin
      fail("BIST missed the planted faults");
    end else if (status[21:16] !== 6'b101011) begin
      fail($sformatf("BIST_STATUS %08h: fail expected on slices 0, 1, 3 and 5 only", status));
    end
  endtask

  // ==========================================================================
  // Run random_start
  // ==========================================================================
  task automatic test_random_start();
    int          streams [$];
    int          range_streams [$];
    int          stream;
    int          out_of_range;
    int          first;
    logic [31:0] data;
    bit          taken;

    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    random_start();
    reset_both();

    // Read unwritten entries until ten streams and an enabled out-of-range offset are seen
    out_of_range = 0;
    while (streams.size() < 10 || (out_of_range == 0 && streams.size() < 24)) begin
      first = streams.size();
      while (streams.size() < first + ((first == 0) ? 10 : 4)) begin
        stream = int'($urandom_range(255, 0));
        taken  = 1'b0;
        foreach (streams[index]) begin
          if (streams[index] == stream) begin
            taken = 1'b1;
          end
        end
        if (!taken) begin
          streams.push_back(stream);
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        for (int index = first; index < streams.size(); index++) begin
          table_read(link, streams[index], data);
          table_entry[link][streams[index]] = data;
          table_known[link][streams[index]] = 1'b1;
          if (data[31] == 1'b1 && int'(data[25:16]) >= W) begin
            out_of_range++;
          end
        end
      end
    end
    $display("random start: %0d streams read, %0d enabled entries out of range", streams.size(), out_of_range);
    if (!RANGE_ERRORS) begin
      $display("random start: at W = %0d every offset is within the window; no offset error can count", W);
    end else if (out_of_range == 0) begin
      fail("random start gave no enabled out-of-range entry");
    end

    // Where an offset can be out of range, every slice gets a stream with an enabled out-of-range
    // entry, so that each OFFSET_ERRORS_k counts. A slice that has none among the streams read is searched further, and the stream
    // found there is then read in the other slices.
    for (int link = 0; link < LINKS && RANGE_ERRORS; link++) begin
      bit found;
      found = 1'b0;
      foreach (streams[index]) begin
        data = table_entry[link][streams[index]];
        if (data[31] == 1'b1 && int'(data[25:16]) >= W) begin
          found = 1'b1;
          range_streams.push_back(streams[index]);
          break;
        end
      end
      for (int candidate = 0; candidate < 256 && !found; candidate++) begin
        if (table_known[link][candidate]) begin
          continue;
        end
        table_read(link, candidate, data);
        table_entry[link][candidate] = data;
        table_known[link][candidate] = 1'b1;
        if (data[31] == 1'b1 && int'(data[25:16]) >= W) begin
          found = 1'b1;
          range_streams.push_back(candidate);
          streams.push_back(candidate);
          for (int other = 0; other < LINKS; other++) begin
            if (!table_known[other][candidate]) begin
              table_read(other, candidate, data);
              table_entry[other][candidate] = data;
              table_known[other][candidate] = 1'b1;
            end
          end
        end
      end
      if (!found) begin
        fail($sformatf("random start gave slice %0d no enabled out-of-range entry", link));
      end
    end
    $display("random start: out-of-range streams of slices 0 to 5: %p", range_streams);
    apb_check(REG_TBL_STATUS, 32'h0, 32'h3F);

    set_traffic(1'b1);
    for (int index = 0; index < 400; index++) begin
      queue_flit(make_flit(streams[$urandom_range(streams.size() - 1, 0)], $urandom_range(15, 0) != 0, 0), ($urandom_range(3, 0) == 0) ? 1 : 0);
    end
    foreach (range_streams[index]) begin
      queue_flit(make_flit(range_streams[index], 1'b1, 0), 1);
    end
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Runs reset_core, reset_apb and reset_both
  // ==========================================================================
  localparam int S_BACK  = 8'h50;
  localparam int S_NINE  = 8'h51;
  localparam int S_EIGHT = 8'h52;

  localparam int KIND_CORE = 0;
  localparam int KIND_APB  = 1;
  localparam int KIND_BOTH = 2;

  bit background_on = 1'b0;

  task automatic background_traffic();
    while (background_on) begin
      if (flit_queue.size() < 4) begin
        queue_flit(make_flit(S_BACK, 1'b1, 0), 0);
      end
      @(negedge core_clk);
    end
  endtask

  task automatic background(input bit on);
    if (on && !background_on) begin
      background_on = 1'b1;
      fork
        background_traffic();
      join_none
    end else if (!on && background_on) begin
      background_on = 1'b0;
      drain();
    end
  endtask

  task automatic load_reset_tables(input int select);
    table_write(select, S_BACK, entry_word(4, 16'($urandom)));
    table_write(select, S_NINE, entry_word(9, 16'($urandom)));
    table_write(select, S_EIGHT, entry_word(8, 16'($urandom)));
  endtask

  task automatic slot_collisions(input int count);
    for (int index = 0; index < count; index++) begin
      queue_flit(make_flit(S_NINE, 1'b1, 0), 6);
      queue_flit(make_flit(S_EIGHT, 1'b1, 0), 0);
    end
    drain();
  endtask

  // Minimum-length reset of the given kind. With stagger, the APB reset of both starts and ends
  // one apb_clk cycle after the core reset.
  task automatic pulse_reset(input int kind, input bit stagger);
    if (kind == KIND_CORE) begin
      core_rst_n = 1'b0;
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
    end else if (kind == KIND_APB) begin
      apb_rst_n = 1'b0;
      #(RESET_MIN_NS);
      apb_rst_n = 1'b1;
    end else if (!stagger) begin
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      #(2.0 * APB_HALF_NS);
      apb_rst_n = 1'b0;
      #(RESET_MIN_NS - 2.0 * APB_HALF_NS);
      core_rst_n = 1'b1;
      #(2.0 * APB_HALF_NS);
      apb_rst_n = 1'b1;
    end
  endtask

  // PREADY stays low while the APB side is in reset
  task automatic watch_apb_reset();
    @(posedge apb_clk);
    while (apb_rst_n === 1'b0) begin
      @(negedge apb_clk);
      if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) begin
        fail("PREADY high during the APB reset");
      end
    end
  endtask

  // After the reset, the first access has its setup in apb_clk cycle first_setup_cycle. In cycles 2
  // and 3 after a core reset it may be refused or performed, and the read back shows which.
  int first_setup_cycle = 1;

  task automatic after_reset(input int kind, input bit full);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waited;
    int          select;

    select = (select_shadow == 5) ? 3 : 5;
    repeat (first_setup_cycle - 1) @(posedge apb_clk);
    apb_transfer(1'b1, REG_TBL_SELECT, 32'(select), 1'b1, data, error, aborted, waited);
    if (aborted) begin
      fail("first access after reset aborted");
    end else if (error === 1'b0) begin
      select_shadow = select;
      if (kind == KIND_CORE && first_setup_cycle == 1) begin
        fail("first access after a core reset alone ended without PSLVERR");
      end
    end else if (kind == KIND_APB) begin
      fail("first access after an APB reset alone ended with PSLVERR");
    end else if (kind == KIND_CORE && waited != 0) begin
      fail($sformatf("first access after a core reset took %0d access cycles, expected 1", waited + 1));
    end
    if (kind == KIND_CORE && first_setup_cycle > 1 && !aborted) begin
      $display("access in apb_clk cycle %0d after the core reset %s", first_setup_cycle,
               (error === 1'b1) ? "refused" : "performed");
    end
    apb_check(REG_TBL_SELECT, 32'(select_shadow), 32'h7);
    apb_check(REG_CTRL, 32'd0, 32'h1);
    apb_check(REG_STATUS, 32'd0, 32'h1);
    if (full) begin
      apb_check(REG_BIST_STATUS, 32'd0, 32'h003F3F3F);
      apb_read(event_address(0, EV_SLOT), data, 1'b0);
      if (data < count_min[0][EV_SLOT] || data > count_max[0][EV_SLOT]) begin
        fail($sformatf("slot collision counter of slice 0 is %0d after reset, expected %0d", data, count_min[0][EV_SLOT]));
      end
    end
  endtask

  // One reset, in cycle position of a crossing transfer (or idle for -1), after parity extra transfers
  task automatic reset_iteration(input int kind, input int position, input bit parity);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waited;
    real         asserted_ns;

    if (parity) begin
      apb_check(REG_TBL_SELECT, 32'(select_shadow), 32'h7);
    end
    if (position < 0) begin
      apb_write(REG_CTRL, 32'd1, 1'b0);
      #(IDLE_BEFORE_RESET_NS);
      if (kind != KIND_CORE) begin
        fork
          watch_apb_reset();
        join_none
      end
      pulse_reset(kind, parity);
    end else begin
      asserted_ns = 0.0;
      aborted     = 1'b0;
      error       = 1'b0;
      fork
        apb_transfer(1'b1, REG_CTRL, 32'd1, 1'b0, data, error, aborted, waited);
        begin
          @(negedge apb_clk);
          repeat (position) @(posedge apb_clk);
          if (parity == 1'b0) begin
            #(((position == 0) ? APB_HALF_NS : 2.0 * APB_HALF_NS) - 0.05);
          end else begin
            #2.5;
          end
          asserted_ns = $realtime;
          if (kind != KIND_CORE) begin
            fork
              watch_apb_reset();
            join_none
          end
          pulse_reset(kind, 1'b0);
        end
      join
      if (kind != KIND_CORE && !aborted && apb_end_ns > asserted_ns + 2.0 * APB_HALF_NS) begin
        fail("transfer completed across an APB reset");
      end
      if (kind == KIND_CORE && !aborted && apb_end_ns > asserted_ns + 3.0 * 2.0 * APB_HALF_NS && error !== 1'b1) begin
        fail($sformatf("transfer met the core reset %0.1f ns before completing without PSLVERR", apb_end_ns - asserted_ns));
      end
    end
    after_reset(kind, parity);
    set_traffic(1'b1);
  endtask

  // A write held through an APB reset that falls just before the edge that ends cycle position
  // of the transfer (0 is its setup cycle). The transfer is taken at the first edge after the
  // synchronizer releases, 2 or 3 edges after the rise, and then ends 7 or 8 edges later. For an
  // ERR_INJECT write with copy_between, one copy is sent between its first access and the reset.
  task automatic held_write(input logic [11:0] address, input logic [31:0] data, input int position,
                            input bit copy_between);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    real         fall_ns;
    real         rise_ns;
    int          edges;

    rise_ns = 0.0;
    fork
      apb_transfer_held(1'b1, address, data, read_data, error, aborted);
      begin
        @(negedge apb_clk);
        fall_ns = $realtime + APB_HALF_NS + real'(position) * APB_PERIOD_NS - 0.05;
        if (copy_between) begin
          @(posedge apb_clk);
          wait_cycles(12);
          for (int link = 0; link < LINKS; link++) begin
            inject_armed[link] = data[link];
          end
          queue_flit(make_flit(S_BACK, 1'b1, 0), 0);
          if (last_queued + LATENCY + 12 >= cycle_abs + longint'((fall_ns - $realtime) / period_ns)) begin
            fail("bench: the copy before the APB reset comes too late");
          end
        end
        #(fall_ns - $realtime);
        fork
          watch_apb_reset();
        join_none
        pulse_reset(KIND_APB, 1'b0);
        rise_ns = $realtime;
      end
    join
    edges = int'($ceil((apb_end_ns - rise_ns) / APB_PERIOD_NS));
    if (aborted || error !== 1'b0) begin
      fail($sformatf("write to %03h held through an APB reset: aborted %b, PSLVERR %b", address, aborted, error));
    end else if (edges < 10 || edges > 12) begin
      fail($sformatf("write to %03h held through an APB reset ended at apb_clk edge %0d after the rise, expected 10 to 12",
                     address, edges));
    end
    $display("write to %03h held through an APB reset in cycle %0d: ended at edge %0d after the rise", address, position, edges);
  endtask

  // The held CTRL write is taken only after the reset, which clears TRAFFIC_EN, so it reads 1.
  // The held ERR_INJECT write reached the core side before the reset, and the copy sent in
  // between took its first arming, so performing it again arms one more corrupted copy.
  task automatic held_transfers();
    set_traffic(1'b0);
    held_write(REG_CTRL, 32'd1, 0, 1'b0);
    apb_check(REG_CTRL, 32'd1, 32'h1);
    apb_check(REG_STATUS, 32'd0, 32'h1);
    traffic_state = 1;
    queue_flit(make_flit(S_BACK, 1'b1, 0), 4);
    drain();

    held_write(REG_ERR_INJECT, 32'h3F, 4, 1'b1);
    drain();
    for (int link = 0; link < LINKS; link++) begin
      inject_armed[link] = 1'b1;
    end
    apb_check(REG_CTRL, 32'd0, 32'h1);
    set_traffic(1'b1);
    queue_flit(make_flit(S_BACK, 1'b1, 0), 4);
    queue_flit(make_flit(S_BACK, 1'b1, 0), 4);
    drain();
    for (int link = 0; link < LINKS; link++) begin
      if (inject_armed[link]) begin
        fail("bench: the second arming of the held write was not used");
      end
    end
  endtask

  // A table write posted under full traffic stays pending until the core reset. The slice's
  // lookup finds the spine empty two edges before its own reset and performs the write.
  task automatic pending_table_reset();
    logic [31:0] posted;
    logic [31:0] data;

    background(1'b0);
    set_select(2);
    posted = entry_word(5, 16'h0D0D);
    for (int index = 0; index < 600; index++) begin
      queue_flit(make_flit(S_BACK, 1'b1, 0), 0);
    end
    wait_cycles(10);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_NINE), posted, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h04, 32'h3F);
    #(IDLE_BEFORE_RESET_NS);
    if (flit_queue.size() < 50) begin
      fail("bench: traffic ended before the core reset");
    end
    pulse_reset(KIND_CORE, 1'b0);
    after_reset(KIND_CORE, 1'b1);
    apb_check(REG_TBL_STATUS, 32'h0, 32'h3F);
    table_read(2, S_NINE, data);
    if (data !== posted) begin
      fail($sformatf("entry with a write pending at the core reset reads %08h, expected %08h", data, posted));
    end
    table_entry[2][S_NINE] = posted;
    wait_sent();
    set_traffic(1'b1);
    slot_collisions(1);
  endtask

  // Core-domain accesses during a long core reset end at once with PSLVERR
  task automatic long_core_reset();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waited;
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_check(REG_STATUS, 32'd1, 32'h1);
    apb_check(REG_ID, ID_VALUE, '1);
    apb_transfer(1'b0, REG_CTRL, '0, 1'b0, data, error, aborted, waited);
    if (error !== 1'b1 || waited != 0) begin
      fail($sformatf("CTRL read during core reset: PSLVERR %b after %0d wait cycles", error, waited));
    end
    apb_transfer(1'b1, REG_TBL_SELECT, 32'd6, 1'b0, data, error, aborted, waited);
    if (error !== 1'b1 || waited != 0) begin
      fail($sformatf("TBL_SELECT write during core reset: PSLVERR %b after %0d wait cycles", error, waited));
    end
    apb_transfer(1'b0, event_address(1, EV_SLOT), '0, 1'b0, data, error, aborted, waited);
    if (error !== 1'b1 || waited != 0) begin
      fail($sformatf("counter read during core reset: PSLVERR %b after %0d wait cycles", error, waited));
    end
    core_rst_n = 1'b1;
    repeat (5) @(posedge apb_clk);
    apb_check(REG_STATUS, 32'd0, 32'h1);
    apb_check(REG_TBL_SELECT, 32'd0, 32'h7);
    apb_check(REG_CTRL, 32'd0, 32'h1);
  endtask

  task automatic test_resets(input int kind);
    logic [31:0] bist_posted;
    logic [31:0] data;

    core_rst_n  = 1'b1;
    apb_rst_n   = 1'b1;
    bist_posted = entry_word(6, 16'h0E0E);
    random_start();

    // Minimum-length resets from the random state
    @(negedge apb_clk);
    #3.3;
    if (kind == KIND_APB) begin
      apb_rst_n = 1'b0;
      #(2.0 * APB_HALF_NS);
      core_rst_n = 1'b0;
    end else if (kind == KIND_CORE) begin
      core_rst_n = 1'b0;
      #(2.0 * APB_HALF_NS);
      apb_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
    end
    #(RESET_MIN_NS);
    if (kind == KIND_BOTH) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else if (kind == KIND_APB) begin
      apb_rst_n = 1'b1;
      #(2.0 * APB_HALF_NS);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(2.0 * APB_HALF_NS);
      apb_rst_n = 1'b1;
    end
    judge_out = 1'b1;
    judge_apb = 1'b1;
    after_reset(KIND_BOTH, 1'b1);

    load_reset_tables(7);
    set_traffic(1'b1);
    slot_collisions(3);
    if (kind == KIND_CORE) begin
      long_core_reset();
      set_traffic(1'b1);
      slot_collisions(2);
    end

    // Each cycle of a crossing transfer, and idle, after odd and even transfer counts
    background(1'b1);
    for (int position = -1; position < 10; position++) begin
      for (int parity = 0; parity < 2; parity++) begin
        reset_iteration(kind, position, parity[0]);
      end
    end

    // Writes held through an APB reset
    if (kind == KIND_APB) begin
      background(1'b0);
      held_transfers();
    end

    // First access in apb_clk cycles 2 and 3 after a core reset
    if (kind == KIND_CORE) begin
      for (int cycle = 2; cycle <= 3; cycle++) begin
        first_setup_cycle = cycle;
        reset_iteration(kind, -1, 1'b0);
      end
      first_setup_cycle = 1;
    end

    // Armed error and BIST start before the reset, never replayed
    if (kind != KIND_APB) begin
      for (int parity = 0; parity < 2; parity++) begin
        background(1'b0);
        if (parity == 1) begin
          apb_check(REG_TBL_SELECT, 32'(select_shadow), 32'h7);
        end
        inject_errors(6'b111111);
        #(IDLE_BEFORE_RESET_NS);
        pulse_reset(kind, 1'b0);
        after_reset(kind, 1'b1);
        set_traffic(1'b1);
        background(1'b1);
        wait_cycles(40);
      end
      background(1'b0);
      bist_start(6'b100001);
      bist_probe(apb_setup_ns + real'(GROUP_ZERO_READ) * period_ns, 6'b100001, 6'b000001);
      if (kind == KIND_CORE) begin
        set_select(0);
        apb_write(REG_TBL_ENTRY + 12'(4 * S_NINE), bist_posted, 1'b0);
        apb_check(REG_TBL_STATUS, 32'h01, 32'h3F);
      end
      #(IDLE_BEFORE_RESET_NS);
      pulse_reset(kind, 1'b0);
      after_reset(kind, 1'b1);

      // A table write pending behind BIST goes with the abandoned run
      if (kind == KIND_CORE) begin
        apb_check(REG_TBL_STATUS, 32'h0, 32'h3F);
        table_read(0, S_NINE, data);
        if (data === bist_posted) begin
          fail("table write pending behind BIST was performed at the core reset");
        end
      end
      load_reset_tables(7);
      set_traffic(1'b1);
      background(1'b1);
      wait_cycles(40);
    end
    if (kind == KIND_CORE) begin
      pending_table_reset();
    end
    background(1'b0);
    slot_collisions(1);
    check_counters();
  endtask

  // ==========================================================================
  // Run apb_regs
  // ==========================================================================
  localparam int S_PEND = 8'h60;
  localparam int S_A    = 8'h70;
  localparam int S_B    = 8'h71;

  // Wait for an APB clock whose phase against core_clk repeats every eight cycles
  task automatic align_phase();
    @(posedge apb_clk);
    #1;
    while (apb_cycles % 8 != 7) begin
      @(posedge apb_clk);
      #1;
    end
  endtask

  // Counter after a clear with an event at the given offset
  task automatic clear_trial(input int offset, output logic [31:0] value);
    longint base;
    align_phase();
    base = cycle_abs;
    queue_at(make_flit(S_NINE, 1'b1, 0), base + 3 + offset);
    queue_at(make_flit(S_EIGHT, 1'b1, 0), base + 4 + offset);
    repeat (3) @(posedge apb_clk);
    apb_write(event_address(0, EV_SLOT), 32'd0, 1'b0);
    drain();
    apb_read(event_address(0, EV_SLOT), value, 1'b0);
    if (value > 1) begin
      fail($sformatf("counter is %0d after a clear and one event", value));
    end
    count_min[0][EV_SLOT] = value;
    count_max[0][EV_SLOT] = value;
  endtask

  // Whether a counter read misses an event at the given offset
  task automatic read_trial(input int offset, output int seen);
    longint      base;
    longint      count_earlier;
    logic [31:0] value;
    logic [31:0] after;
    count_earlier = count_min[0][EV_SLOT];
    align_phase();
    base = cycle_abs;
    queue_at(make_flit(S_NINE, 1'b1, 0), base + 3 + offset);
    queue_at(make_flit(S_EIGHT, 1'b1, 0), base + 4 + offset);
    repeat (3) @(posedge apb_clk);
    apb_read(event_address(0, EV_SLOT), value, 1'b0);
    drain();
    apb_read(event_address(0, EV_SLOT), after, 1'b0);
    seen = 1 - (int'(value) - int'(count_earlier));
    if (seen < 0 || seen > 1) begin
      fail($sformatf("counter read %0d around one event from %0d", value, count_earlier));
    end
    if (after != count_earlier + 1) begin
      fail($sformatf("counter is %0d after one event from %0d", after, count_earlier));
    end
  endtask

  // Smallest event offset that falls after the access, with the step checked on both sides
  task automatic sweep(input bit clear, input string what);
    int          low;
    int          high;
    int          middle;
    int          result;
    logic [31:0] value;
    low  = 0;
    high = 240;
    if (clear) begin
      clear_trial(low, value);
      result = int'(value);
    end else begin
      read_trial(low, result);
    end
    if (result != 0) begin
      fail($sformatf("%s: event at offset %0d already after the access", what, low));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (clear) begin
        clear_trial(middle, value);
        result = int'(value);
      end else begin
        read_trial(middle, result);
      end
      if (result != 0) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    if (clear) begin
      clear_trial(high, value);
      result = int'(value);
    end else begin
      read_trial(high, result);
    end
    if (result != 1) begin
      fail($sformatf("%s: the step at offset %0d does not repeat", what, high));
    end
    $display("%s: event offsets up to %0d are before the access, from %0d after", what, low, high);
  endtask

  task automatic test_apb_regs();
    logic [31:0] data;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    logic [31:0] entry_c;
    logic [11:0] unmapped [14];

    power_up();

    // Reset values, with reserved bits reading 0
    apb_check(REG_ID, ID_VALUE, '1);
    apb_check(REG_STATUS, 32'd0, '1);
    apb_check(REG_CTRL, 32'd0, '1);
    apb_check(REG_TBL_SELECT, 32'd0, '1);
    apb_check(REG_TBL_STATUS, 32'd0, '1);
    for (int link = 0; link < LINKS; link++) begin
      apb_check(REG_TBL_RDATA + 12'(4 * link), 32'd0, '1);
    end
    apb_check(REG_BIST_STATUS, 32'd0, '1);
    apb_check(REG_BIST_CTRL, 32'd0, '1);
    apb_check(REG_ERR_INJECT, 32'd0, '1);
    apb_check(REG_INGRESS_CRC, 32'd0, '1);
    for (int link = 0; link < LINKS; link++) begin
      for (int counter = 0; counter < 4; counter++) begin
        apb_check(event_address(link, counter), 32'd0, '1);
      end
    end
    select_shadow = 0;

    // Read and write, with reserved bits ignored
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_CTRL, 32'd1, '1);
    apb_write(REG_CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_check(REG_CTRL, 32'd0, '1);
    for (int select = 0; select < 8; select++) begin
      apb_write(REG_TBL_SELECT, {29'h1555_5555, 3'(select)}, 1'b0);
      apb_check(REG_TBL_SELECT, 32'(select), '1);
    end
    select_shadow = 7;

    // Writes to read-only registers are ignored
    apb_write(REG_ID, 32'd0, 1'b0);
    apb_check(REG_ID, ID_VALUE, '1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_STATUS, 32'd0, '1);
    apb_write(REG_TBL_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_TBL_STATUS, 32'd0, '1);
    apb_write(REG_TBL_RDATA + 12'h4, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_TBL_RDATA + 12'h4, 32'd0, '1);
    apb_write(REG_BIST_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_BIST_STATUS, 32'd0, '1);

    // Unmapped and unaligned addresses
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h084, 12'h0FC, 12'h160, 12'h1FC, 12'h3FC, 12'h011, 12'h402};
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1'b1);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped %03h reads %08h", unmapped[index], data));
      end
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(REG_CTRL, 32'd0, 32'h1);
    apb_check(REG_TBL_SELECT, 32'd7, 32'h7);

    // Table access refusals
    entry_a = entry_word(W - 1, 16'h1234);
    table_write(7, S_A, entry_a);
    apb_read(REG_TBL_ENTRY + 12'(4 * S_A), data, 1'b1);
    table_write(6, S_A, entry_word(5, 16'h5555));
    apb_read(REG_TBL_ENTRY + 12'(4 * S_A), data, 1'b1);
    if (RANGE_ERRORS) begin
      table_write(3, S_A, entry_word(W, 16'h6666));
      table_write(3, S_A, entry_word(1023, 16'h7777));
    end else begin
      $display("apb_regs: at W = %0d no offset is refused; only select 6 is", W);
    end
    apb_check(REG_TBL_STATUS, 32'd0, 32'h3F);
    table_read(3, S_A, data);
    if (data !== entry_a) begin
      fail($sformatf("refused writes changed entry %0d to %08h", S_A, data));
    end

    // Requests stay pending under continuous traffic. A write to slice 3 and a read in slice 1
    // pass while the writes to slices 0 and 2 wait, and each slice must perform its own request.
    table_write(7, S_PEND, entry_word(7, 16'($urandom)));
    table_write(7, S_NINE, entry_word(9, 16'($urandom)));
    table_write(7, S_EIGHT, entry_word(8, 16'($urandom)));
    set_traffic(1'b1);
    for (int index = 0; index < 3200; index++) begin
      queue_flit(make_flit(S_PEND, 1'b1, 0), 0);
    end
    wait_cycles(10);
    entry_a = entry_word(11, 16'h0A0A);
    entry_b = entry_word(12, 16'h0B0B);
    entry_c = entry_word(14, 16'h0D0D);
    set_select(2);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_A), entry_a, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h04, 32'h3F);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_B), entry_b, 1'b1);
    apb_read(REG_TBL_ENTRY + 12'(4 * S_B), data, 1'b1);
    set_select(0);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_A), entry_c, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h05, 32'h3F);
    set_select(7);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_B), entry_b, 1'b1);
    set_select(3);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_B), entry_b, 1'b0);
    set_select(1);
    apb_read(REG_TBL_ENTRY + 12'(4 * S_A), data, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h0F, 32'h3F);
    if (flit_queue.size() < 100) begin
      fail("bench: traffic ended before the pending checks");
    end
    table_entry[0][S_A] = entry_c;
    table_entry[2][S_A] = entry_a;
    table_entry[3][S_B] = entry_b;
    wait_sent();
    wait_cycles(4);
    apb_check(REG_TBL_STATUS, 32'd0, 32'h3F);
    table_read(2, S_A, data);
    if (data !== entry_a) begin
      fail($sformatf("pending write reads back %08h, expected %08h", data, entry_a));
    end
    table_read(3, S_B, data);
    if (data !== entry_b) begin
      fail($sformatf("pending write reads back %08h, expected %08h", data, entry_b));
    end
    apb_read(REG_TBL_RDATA + 12'(4 * 1), data, 1'b0);
    if (data !== table_entry[1][S_A]) begin
      fail($sformatf("pending read returned %08h, expected %08h", data, table_entry[1][S_A]));
    end
    table_read(0, S_A, data);
    if (data !== entry_c) begin
      fail($sformatf("pending write reads back %08h, expected %08h", data, entry_c));
    end
    drain();

    // The entry of the stream that fills every cycle, rewritten in slice 4. The write waits for
    // the first cycle without a flit, so the whole burst takes the old entry and the flits after
    // it the new one.
    for (int index = 0; index < 1200; index++) begin
      queue_flit(make_flit(S_PEND, 1'b1, 0), 0);
    end
    wait_cycles(10);
    entry_a = entry_word(13, 16'h0C0C);
    set_select(4);
    apb_write(REG_TBL_ENTRY + 12'(4 * S_PEND), entry_a, 1'b0);
    apb_check(REG_TBL_STATUS, 32'h10, 32'h3F);
    if (flit_queue.size() < 100) begin
      fail("bench: traffic ended before the rewrite was pending");
    end
    wait_sent();
    table_entry[4][S_PEND] = entry_a;
    wait_cycles(4);
    apb_check(REG_TBL_STATUS, 32'd0, 32'h3F);
    for (int index = 0; index < 30; index++) begin
      queue_flit(make_flit(S_PEND, 1'b1, 0), 0);
    end
    drain();

    // Counters against their increment and their clear
    slot_collisions(3);
    sweep(1'b0, "counter read");
    sweep(1'b1, "counter clear");

    // Ingress CRC counter clears on a write
    for (int index = 0; index < 3; index++) begin
      queue_flit(make_flit(S_PEND, 1'b0, 0), 2);
    end
    drain();
    apb_check(REG_INGRESS_CRC, 32'd3, '1);
    apb_write(REG_INGRESS_CRC, 32'd0, 1'b0);
    ingress_min = 0;
    ingress_max = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Watchdog and test selection
  // ==========================================================================
  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    logic [511:0] payload;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    // Reference CRC against the worked example
    for (int index = 0; index < 64; index++) begin
      payload[8 * index +: 8] = 8'(index);
    end
    if (crc_serial(32'h0, 512'h0) !== 32'h10D76EAD || crc_serial(32'h2A12345C, payload) !== 32'h3CEF11A3 ||
        crc_serial(32'h2ABEEF5C, payload) !== 32'h2D01E940) begin
      fail("bench: the reference CRC is wrong");
    end

    if (test_name == "peak_workload") begin
      test_peak_workload();
    end else if (test_name == "cases") begin
      test_cases();
    end else if (test_name == "schedule") begin
      test_schedule();
    end else if (test_name == "crc") begin
      test_crc();
    end else if (test_name == "bist") begin
      test_bist();
    end else if (test_name == "bist_fault") begin
      test_bist_fault();
    end else if (test_name == "random_start") begin
      test_random_start();
    end else if (test_name == "reset_core") begin
      test_resets(KIND_CORE);
    end else if (test_name == "reset_apb") begin
      test_resets(KIND_APB);
    end else if (test_name == "reset_both") begin
      test_resets(KIND_BOTH);
    end else if (test_name == "apb_regs") begin
      test_apb_regs();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    drain();
    wait_cycles(20);
    $display("test %s: %0d copies checked, %0d errors, %0.1f us simulated", test_name, copies_seen, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
