// ----------------------------------------------------------------------------
// mcp_bist.sv  March C- memory BIST of the slice macros
// ----------------------------------------------------------------------------
module mcp_bist
  import mcp_pkg::*;
#(
  localparam int ENTRY_W  = 32,
  localparam int TARGET_W = $clog2(G + 1)
) (
  input  logic               core_clk,
  input  logic               rst_n,

  // Control
  input  logic               start,
  output logic               busy,
  output logic               done,
  output logic               fail,

  // Command for the next edge
  output logic [G-1:0]       group_access,
  output logic               table_access,
  output logic               write,
  output logic [ROW_W-1:0]   address,
  output logic               data,

  // Read checks: each group's verdict, and the table's read data
  input  logic [G-1:0]       group_mismatch,
  input  logic [ENTRY_W-1:0] table_read_data
);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Targets: bank groups 0 to G-1, then the table (target G).
  logic                issuing;
  logic [1:0]          phase;
  logic [TARGET_W-1:0] target;
  logic [2:0]          element;
  logic                step;
  logic [ROW_W-1:0]    count;
  logic                access_now;
  logic                last_step;
  logic                last_count;
  logic                last_element;
  logic                last_target;
  logic                starting;

  assign starting     = start & ~busy;
  assign access_now   = issuing & ~phase[1];
  assign last_step    = (element == 3'd0) | (element == 3'd5) | step;
  assign last_count   = &count;
  assign last_element = element == 3'd5;
  assign last_target  = target == TARGET_W'(G);

  // The sequence is held at its start until issuing begins. The first
  // access then waits two cycles (phase 3, then 2). Functional accesses
  // decided before the start end two edges after it, so the wait keeps them
  // off the BIST's macro edges and within two accesses in three.
  always_ff @(posedge core_clk) begin
    if (!issuing) begin
      phase <= 2'd3;
    end else if (phase == 2'd3) begin
      phase <= 2'd2;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!issuing) begin
      target  <= '0;
      element <= '0;
      step    <= 1'b0;
      count   <= '0;
    end else if (access_now) begin
      if (!last_step) begin
        step <= 1'b1;
      end else begin
        step  <= 1'b0;
        count <= count + 1'b1;
        if (last_count) begin
          if (last_element) begin
            element <= '0;
            target  <= target + 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Operation
  // ==========================================================================
  logic down;

  assign down    = (element == 3'd3) | (element == 3'd4);
  assign write   = (element == 3'd0) | step;
  assign address = down ? ~count : count;

  // Read value, then write value, of each element
  always_comb begin
    case (element)
      3'd1, 3'd3: data = step;
      3'd2, 3'd4: data = ~step;
      default:    data = 1'b0;
    endcase
  end

  always_comb begin
    for (int g = 0; g < G; g++) begin
      group_access[g] = access_now & (target == TARGET_W'(g));
    end
    table_access = access_now & last_target;
  end

  // ==========================================================================
  // Read check pipeline
  // ==========================================================================
  // The wrappers register the command beside their macros at edge a. A read
  // is then loaded at a + 1, performed at a + 2 and captured at a + 3. The
  // table's read is reduced here and a group's beside the group, both at
  // a + 4, and either adds to the verdict at a + 5.
  localparam int CHECK_STAGES = 4;

  logic [CHECK_STAGES-1:0] check_valid;
  logic [CHECK_STAGES-1:0] check_table;
  logic [CHECK_STAGES-1:0] check_expect;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[CHECK_STAGES-2:0], access_now & ~write};
    end
  end

  always_ff @(posedge core_clk) begin
    check_table  <= {check_table[CHECK_STAGES-2:0], last_target};
    check_expect <= {check_expect[CHECK_STAGES-2:0], data};
  end

  // Table check
  logic table_check;
  logic table_mismatch;

  assign table_check = check_valid[CHECK_STAGES-1] & check_table[CHECK_STAGES-1];

  always_comb begin
    if (check_expect[CHECK_STAGES-1]) begin
      table_mismatch = table_check & ~&table_read_data;
    end else begin
      table_mismatch = table_check & |table_read_data;
    end
  end

  logic reduced_table;
  logic reduced_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= check_valid[CHECK_STAGES-1];
    end
  end

  // Already qualified by the check, so zero from the second reset cycle on
  always_ff @(posedge core_clk) begin
    reduced_table <= table_mismatch;
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic drained;

  assign drained = ~issuing & ~|check_valid & ~reduced_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      busy    <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (starting) begin
      issuing <= 1'b1;
      busy    <= 1'b1;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else begin
      if (access_now & last_step & last_count & last_element & last_target) begin
        issuing <= 1'b0;
      end
      if (busy & drained) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (|group_mismatch | reduced_table) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
