// Bound into kfdp_coef_bcast for a run outside the signoff bench, which may not reach inside
// the design. It checks the input rule under which the bank row registers may load in every
// cycle: bank_row keeps its value over the edge that ends a cycle with bank_load high, unless
// the core reset is asserted in that cycle.
module kfdp_bank_row_check (
  input logic        clk,
  input logic        rst_n,
  input logic        bank_load,
  input logic [12:0] bank_row
);

  logic        load_seen = 1'b0;
  logic [12:0] row_seen = '0;
  int          loads = 0;

  always_ff @(posedge clk) begin
    load_seen <= bank_load & rst_n;
    row_seen <= bank_row;
    if (load_seen) begin
      loads <= loads + 1;
      assert (bank_row === row_seen) else $error("kfdp_bank_row_check: bank_row changed from %0d to %0d after bank_load", row_seen, bank_row);
    end
  end

  final $display("kfdp_bank_row_check: %0d bank loads checked", loads);

endmodule

bind kfdp_coef_bcast kfdp_bank_row_check u_bank_row_check (
  .clk(clk),
  .rst_n(rst_n),
  .bank_load(bank_load),
  .bank_row(bank_row)
);
