// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the 256x128 payload SRAM macro
// ----------------------------------------------------------------------------
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] memory [0:255];

  // A planted fault is a bit stuck at 1 in one word. It shows only while the word holds a BIST
  // background (all zeros or all ones), so that traffic, whose words are random, never meets it.
  bit          fault_on    = 1'b0;
  logic [7:0]  fault_word  = '0;
  int          fault_bit   = 0;

  // First digit after tag in the instance name, or -1, to place the planted faults
  function automatic int index_after(input string path, input string tag);
    for (int i = 0; i + tag.len() <= path.len(); i++) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        for (int j = i + tag.len(); j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            return int'(path[j]) - int'("0");
          end
        end
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic void plant(input logic [7:0] word, input int bit_index);
    fault_on   = 1'b1;
    fault_word = word;
    fault_bit  = bit_index;
  endfunction

  // Power-up contents
  // The array starts random, as a powered-up SRAM does, so that unwritten words read as garbage.
  initial begin
    string run;
    int    slice;
    int    group;
    int    macro;
    for (int word = 0; word < 256; word++) begin
      for (int lsb = 0; lsb < 128; lsb += 32) begin
        memory[word][lsb +: 32] = $urandom;
      end
    end

    // Planted faults, by run
    if (!$value$plusargs("test=%s", run)) begin
      run = "";
    end
    slice = index_after($sformatf("%m"), "u_slice");
    group = index_after($sformatf("%m"), "u_group");
    macro = index_after($sformatf("%m"), "u_payload");
    if (run == "bist_fault" && slice == 3) begin
      plant(8'd90, 77);
    end else if (run == "bist_fault" && slice == 0 && group == 1 && macro == 1) begin
      plant(8'd120, 20);
    end else if ((run == "reset_core" || run == "reset_both") && slice == 0 && group == 0 && macro == 1) begin
      plant(8'd5, 77);
    end else if (run == "bist_fault" && slice == 5 && group == 1 && macro == 0) begin
      plant(8'd10, 3);
    end else if (run == "bist" && slice == 0 && group == 2 && macro == 1) begin
      plant(8'd200, 20);
    end
  end

  // Write
  // A write replaces the word. The kit's own model ORs the data into it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read
  // The output holds its value except on a read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == fault_word && (memory[addr_in] == '0 || memory[addr_in] == '1)) begin
        rd_out[fault_bit] <= 1'b1;
      end
    end
  end

  // March C- access log
  // In the BIST runs each BIST pass over this macro is held to the March C- order, to all of its
  // 2,560 accesses through the read of word 255 in the last element, and to at most two accesses
  // in any three core cycles. The clock pin is gated, so the core cycle of an access is taken
  // from the time and the bench's period. A pass is recognized by its writes of zeros to words 0
  // and 1, so that neither a functional write of zeros to word 0 nor the random commands before
  // the first reset of a netlist run start one.
  localparam int MARCH_ACCESSES = 2560;

  bit     march_watch  = 1'b0;
  real    march_period = 0.64;
  int     march_index  = -1;
  int     march_passes = 0;
  longint history [4]  = '{-8, -8, -8, -8};

  initial begin
    string run;
    if (!$value$plusargs("test=%s", run)) begin
      run = "";
    end
    march_watch = (run == "bist" || run == "bist_fault");
    if (!$value$plusargs("period_ns=%f", march_period)) begin
      march_period = 0.64;
    end
  end

  // Access at each step of a pass: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  function automatic void march_expect(input int index, output bit write, output int address, output bit data);
    int element;
    int position;
    if (index < 256) begin
      write   = 1'b1;
      address = index;
      data    = 1'b0;
    end else if (index < MARCH_ACCESSES - 256) begin
      element  = 1 + (index - 256) / 512;
      position = (index - 256) % 512;
      write    = position[0];
      address  = (element >= 3) ? 255 - position / 2 : position / 2;
      data     = (element == 1 || element == 3);
    end else begin
      write   = 1'b0;
      address = index - (MARCH_ACCESSES - 256);
      data    = 1'b0;
    end
  endfunction

  function automatic string march_text(input bit write, input int address, input bit data);
    return write ? $sformatf("w%0d at word %0d", data, address) : $sformatf("read of word %0d", address);
  endfunction

  always @(posedge clk) begin : march_log
    if (march_watch && ce_in === 1'b1) begin
      longint cycle;
      bit     starts;
      bit     write;
      int     address;
      bit     data;
      cycle  = longint'($floor($realtime / march_period));
      starts = we_in === 1'b1 && addr_in === 8'd0 && wd_in === '0;
      if (march_index < 0 && starts) begin
        march_index = 0;
      end
      if (march_index >= 0) begin
        march_expect(march_index, write, address, data);
        if (we_in !== write || addr_in !== 8'(address) || (write && wd_in !== {$bits(wd_in){data}})) begin
          if (march_index >= 2) begin
            $error("%m: BIST pass broken off at access %0d of %0d: expected %s, got %s", march_index,
                   MARCH_ACCESSES, march_text(write, address, data),
                   march_text(we_in === 1'b1, int'(addr_in), wd_in[0] === 1'b1));
          end
          march_index = starts ? 1 : -1;
        end else begin
          march_index = march_index + 1;
        end
      end

      // Rate, over each window that ends at an access of a recognized pass, the first two
      // accesses included once the pass is recognized
      for (int k = 3; k > 0; k--) begin
        history[k] = history[k - 1];
      end
      history[0] = cycle;
      if (march_index == 2 && history[1] - history[3] <= 2) begin
        $error("%m: three accesses in core cycles %0d to %0d during BIST", history[3], history[1]);
      end
      if (march_index >= 2 && history[0] - history[2] <= 2) begin
        $error("%m: three accesses in core cycles %0d to %0d during BIST", history[2], history[0]);
      end

      if (march_index == MARCH_ACCESSES) begin
        march_index  = -1;
        march_passes = march_passes + 1;
      end
    end
  end

  final begin
    if (march_watch && march_index >= 2) begin
      $error("%m: BIST pass ended after %0d of %0d accesses", march_index, MARCH_ACCESSES);
    end else if (march_watch && march_passes == 0) begin
      $error("%m: no complete BIST pass");
    end
  end

endmodule
