// ----------------------------------------------------------------------------
// bist_slice_monitor.sv  BIST busy, done and fail flags of one slice
// ----------------------------------------------------------------------------
module bist_slice_monitor (
  input logic core_clk,
  input logic busy,
  input logic done,
  input logic fail
);

  int  starts   = 0;
  real start_ns = -1.0;
  real end_ns   = -1.0;
  real fail_ns  = -1.0;
  real done_ns  = -1.0;

  // Flags are sampled at each core edge, so the times are those of the edge
  // that set them.
  logic busy_last = 1'b0;
  logic done_last = 1'b0;
  logic fail_last = 1'b0;

  always @(posedge core_clk) begin
    if (busy === 1'b1 && busy_last !== 1'b1) begin
      starts++;
      start_ns = $realtime;
      end_ns   = -1.0;
      fail_ns  = -1.0;
      done_ns  = -1.0;
    end
    if (busy !== 1'b1 && busy_last === 1'b1) begin
      end_ns = $realtime;
    end
    if (fail === 1'b1 && fail_last !== 1'b1 && fail_ns < 0.0) begin
      fail_ns = $realtime;
    end
    if (done === 1'b1 && done_last !== 1'b1 && done_ns < 0.0) begin
      done_ns = $realtime;
    end
    busy_last <= busy;
    done_last <= done;
    fail_last <= fail;
  end

  final begin
    $display("bist monitor slice starts=%0d start_ns=%0.3f end_ns=%0.3f done_ns=%0.3f fail_ns=%0.3f busy=%b done=%b fail=%b path=%m",
             starts, start_ns, end_ns, done_ns, fail_ns, busy, done, fail);
  end

endmodule
