// ----------------------------------------------------------------------------
// event_counter_formal.sv  Properties of the saturating event counter
// ----------------------------------------------------------------------------
// The counter starts in any state, so a proof covers every count, the all
// ones count included, which no simulation run reaches (2^32 events). The
// rules are those of the interface's COUNT registers: a core reset clears
// the count, a clear write sets it to the event of its own cycle, an event
// adds one, and the count holds at all ones.
module event_counter_formal (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic hit
);

  localparam int WIDTH = 32;
  localparam logic [WIDTH-1:0] ALL_ONES = '1;

  logic [WIDTH-1:0] count;

  mcp_event_counter #(.WIDTH(WIDTH)) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .hit   (hit),
    .count (count)
  );

  logic past_valid = 1'b0;
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (past_valid) begin
      if (!$past(rst_n)) begin
        reset_clears: assert (count == '0);
      end else if ($past(clear)) begin
        clear_counts_own_cycle: assert (count == WIDTH'($past(hit)));
      end else if ($past(hit) && $past(count) == ALL_ONES) begin
        saturates: assert (count == ALL_ONES);
      end else if ($past(hit)) begin
        increments: assert (count == $past(count) + 1'b1);
      end else begin
        holds: assert (count == $past(count));
      end
    end
  end

  // The proof must see an event at the all ones count.
  always_ff @(posedge clk) begin
    if (past_valid) begin
      event_at_all_ones: cover ($past(rst_n) && !$past(clear) && $past(hit) && $past(count) == ALL_ONES);
    end
  end

endmodule
