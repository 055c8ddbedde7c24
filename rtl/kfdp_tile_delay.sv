module kfdp_tile_delay
  import kfdp_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int FIRST = 1,
  parameter int LAST = 1,
  parameter int HOP = 2
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_LATENCY-1:1] age_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0]        d,
  output logic [WIDTH-1:0]        q
);

  localparam int STAGES = (LAST - FIRST) / HOP + 1;

  // stage k is loaded when the step is FIRST + HOP * k cycles old
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (k == 0) begin : g_first
      always_ff @(posedge age_clk[FIRST]) begin
        value <= d;
      end
    end else begin : g_next
      always_ff @(posedge age_clk[FIRST + HOP * k]) begin
        value <= g_stage[k - 1].value;
      end
    end
  end

  assign q = g_stage[STAGES - 1].value;

endmodule
