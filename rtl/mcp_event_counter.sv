// ----------------------------------------------------------------------------
// mcp_event_counter.sv  Saturating event counter, cleared by write
// ----------------------------------------------------------------------------
module mcp_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             hit,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH:0]   incremented;
  logic [WIDTH-1:0] saturated;

  // Carry out of the increment means the count was all ones
  assign incremented = {1'b0, count} + 1'b1;
  assign saturated   = incremented[WIDTH-1:0] | {WIDTH{incremented[WIDTH]}};

  // An event in the clearing cycle is counted after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(hit);
    end else if (hit) begin
      count <= saturated;
    end
  end

endmodule
