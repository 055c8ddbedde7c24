// Bound into kfdp_feeder_input for a run outside the signoff bench, which may not reach inside
// the design. The proof that the input stage's gate enable can be tied high holds in functional
// mode only, so scan_en must rise only while the stage is idle, and a core reset must follow
// before the next strip or beat.
module kfdp_func_mode_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       strip_start,
  input logic       push,
  input logic       active,
  input logic       stage_valid,
  input logic [2:0] in_count
);

  logic shifted = 1'b0;
  int   shift_cycles = 0;
  int   beats = 0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      shifted <= 1'b1;
      shift_cycles <= shift_cycles + 1;
    end else if (!rst_n) begin
      shifted <= 1'b0;
    end

    if (push) begin
      beats <= beats + 1;
    end

    if (rst_n) begin
      assert (!(scan_en && (active || stage_valid || in_count != 3'd0))) else $error("kfdp_func_mode_check: scan_en high while the input stage holds work");
      assert (!(shifted && (strip_start || push))) else $error("kfdp_func_mode_check: strip or beat after scan_en without a core reset");
    end
  end

  final $display("kfdp_func_mode_check: %0d beats taken, %0d cycles with scan_en high", beats, shift_cycles);

endmodule

bind kfdp_feeder_input kfdp_func_mode_check u_func_mode_check (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .strip_start(strip_start),
  .push(push),
  .active(active),
  .stage_valid(stage_valid),
  .in_count(in_count)
);
