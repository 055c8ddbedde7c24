module kfdp_stall_credit
  import kfdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic tile_en,
  input  logic issue,
  input  logic shell,
  output logic free_next
);

  localparam int COUNT_W = $clog2(STEP_SHELL + 1);
  localparam logic [COUNT_W-1:0] WAIT_INTERIOR = COUNT_W'(STEP_INTERIOR - 1);
  localparam logic [COUNT_W-1:0] WAIT_SHELL = COUNT_W'(STEP_SHELL - 1);

  logic [COUNT_W-1:0] count;

  // enabled cycles left until the pool of this tile row is free
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (issue) begin
      count <= shell ? WAIT_SHELL : WAIT_INTERIOR;
    end else if (tile_en && count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign free_next = ~issue & ((count == '0) | ((count == COUNT_W'(1)) & tile_en));

`ifndef SYNTHESIS
  // The checks wait for a clock edge inside reset, because the reset synchronizer can start high
  // before reset has cleared anything. The flag is initialised in its declaration, so that a
  // random start of the simulator leaves it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no tile row takes a packet inside its window
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(issue && count != '0)) else $error("kfdp_stall_credit: issue before the credit returned");
    end
  end
`endif

endmodule
