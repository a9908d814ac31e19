// ----------------------------------------------------------------------------
// bist_macro_monitor.sv  March C- accesses and read data of one macro
// ----------------------------------------------------------------------------
module bist_macro_monitor #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic [WIDTH-1:0] rd_out
);

  localparam int WORDS = 256;
  localparam int OPS   = 10 * WORDS;

  // ==========================================================================
  // Expected sequence
  // ==========================================================================
  // Elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
  // each access with an all-zero or all-one word.
  function automatic void march_op(input int index, output bit write, output int word, output bit value);
    int element;
    int position;
    bit second;
    if (index < WORDS) begin
      write = 1'b1;
      word  = index;
      value = 1'b0;
    end else if (index < 9 * WORDS) begin
      element  = 1 + (index - WORDS) / (2 * WORDS);
      position = ((index - WORDS) % (2 * WORDS)) / 2;
      second   = ((index - WORDS) % 2) == 1;
      write    = second;
      word     = (element == 3 || element == 4) ? WORDS - 1 - position : position;
      value    = (element == 1 || element == 3) ? second : !second;
    end else begin
      write = 1'b0;
      word  = index - 9 * WORDS;
      value = 1'b0;
    end
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  int      accesses    = 0;
  int      step        = 0;
  int      complete    = 0;
  int      broken      = 0;
  int      early       = 0;
  int      extra       = 0;
  int      wrong       = 0;
  bit      finished    = 1'b0;
  real     first_ns    = -1.0;
  real     last_ns     = -1.0;
  real     wrong_ns    = -1.0;
  int      wrong_word  = -1;
  int      wrong_bit   = -1;

  bit      read_pending = 1'b0;
  bit      read_value;
  int      read_word;

  // The slice's BIST busy flag, found upward from the macro
  wire     busy = mcp_slice.cfg_bist_busy;

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // Pins are sampled at the macro's own clock edge, as the model samples them.
  always @(posedge clk) begin
    bit match;
    bit write;
    int word;
    bit value;
    if (ce_in === 1'b1) begin
      accesses++;
      if (busy === 1'b1) begin
        march_op(step, write, word, value);
        match = we_in === write && addr_in === 8'(word) && (!write || wd_in === {WIDTH{value}});
        if (match && !(step == 0 && finished)) begin
          if (step == 0) begin
            first_ns = $realtime;
          end
          if (!write) begin
            read_pending = 1'b1;
            read_value   = value;
            read_word    = word;
          end
          step++;
          if (step == OPS) begin
            last_ns  = $realtime;
            complete++;
            step     = 0;
            finished = 1'b1;
          end
        end else if (step == 0 && !finished) begin
          early++;
        end else begin
          extra++;
        end
      end
    end
  end

  // A run that ends inside the sequence is broken
  always @(negedge busy) begin
    if (step != 0) begin
      broken++;
    end
    step     = 0;
    finished = 1'b0;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The read result is taken in the low phase after the read edge, since the
  // gated clock may not rise again for many cycles.
  always @(negedge clk) begin
    if (read_pending) begin
      read_pending = 1'b0;
      if (rd_out !== {WIDTH{read_value}}) begin
        wrong++;
        if (wrong == 1) begin
          wrong_ns   = $realtime;
          wrong_word = read_word;
          for (int b = WIDTH - 1; b >= 0; b--) begin
            if (rd_out[b] !== read_value) begin
              wrong_bit = b;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  final begin
    if (step != 0) begin
      broken++;
    end
    $display("bist monitor macro width=%0d accesses=%0d complete=%0d broken=%0d early=%0d extra=%0d wrong=%0d first_ns=%0.3f last_ns=%0.3f wrong_ns=%0.3f wrong_word=%0d wrong_bit=%0d path=%m",
             WIDTH, accesses, complete, broken, early, extra, wrong, first_ns, last_ns, wrong_ns, wrong_word, wrong_bit);
  end

endmodule
