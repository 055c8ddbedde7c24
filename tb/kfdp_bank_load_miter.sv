// kfdp_coef_bcast_mutant is written for the proof by sed from kfdp_coef_bcast, with the bank
// row registers loading in every cycle. The fakeram below also serves only the proof.
module kfdp_bank_load_miter
  import kfdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] cfg_rows,
  input  logic [5:0]  cfg_shell,
  input  logic [31:0] cfg_scale,
  input  logic [15:0] cfg_cm,
  input  logic        prof_we,
  input  logic [7:0]  prof_addr,
  input  logic [63:0] prof_wdata,
  input  logic        strip_start,
  input  logic        bank_load,
  input  logic [12:0] bank_row,
  input  logic [63:0] table_word
);

  logic                 given_stage_done;
  logic                 given_bank_done;
  logic [TILES-1:0]     given_bc_we;
  logic [BC_ADDR_W-1:0] given_bc_addr;
  logic [BC_DATA_W-1:0] given_bc_data;
  logic                 mutant_stage_done;
  logic                 mutant_bank_done;
  logic [TILES-1:0]     mutant_bc_we;
  logic [BC_ADDR_W-1:0] mutant_bc_addr;
  logic [BC_DATA_W-1:0] mutant_bc_data;

  kfdp_coef_bcast u_given (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .cfg_scale(cfg_scale),
    .cfg_cm(cfg_cm),
    .prof_we(prof_we),
    .prof_addr(prof_addr),
    .prof_wdata(prof_wdata),
    .strip_start(strip_start),
    .stage_done(given_stage_done),
    .bank_load(bank_load),
    .bank_row(bank_row),
    .bank_done(given_bank_done),
    .bc_we(given_bc_we),
    .bc_addr(given_bc_addr),
    .bc_data(given_bc_data)
  );

  kfdp_coef_bcast_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .cfg_scale(cfg_scale),
    .cfg_cm(cfg_cm),
    .prof_we(prof_we),
    .prof_addr(prof_addr),
    .prof_wdata(prof_wdata),
    .strip_start(strip_start),
    .stage_done(mutant_stage_done),
    .bank_load(bank_load),
    .bank_row(bank_row),
    .bank_done(mutant_bank_done),
    .bc_we(mutant_bc_we),
    .bc_addr(mutant_bc_addr),
    .bc_data(mutant_bc_data)
  );

  // stall controller guarantee
  // bank_row keeps its value over the edge that ends a cycle with bank_load high, unless the
  // core reset is asserted in that cycle
  logic       load_seen = 1'b0;
  logic [12:0] row_seen = '0;

  always_ff @(posedge clk) begin
    load_seen <= bank_load & rst_n;
    row_seen <= bank_row;
  end

  always_comb begin
    if (load_seen) assume (bank_row == row_seen);
  end

  // outputs and profile table pins
  always_comb begin
    assert (given_stage_done == mutant_stage_done);
    assert (given_bank_done == mutant_bank_done);
    assert (given_bc_we == mutant_bc_we);
    assert (given_bc_addr == mutant_bc_addr);
    assert (given_bc_data == mutant_bc_data);
    assert (u_given.u_table.chip_en == u_mutant.u_table.chip_en);
    assert (u_given.u_table.macro_we == u_mutant.u_table.macro_we);
    assert (!u_given.u_table.chip_en || u_given.u_table.addr == u_mutant.u_table.addr);
    assert (!u_given.u_table.macro_we || u_given.u_table.write_data == u_mutant.u_table.write_data);
    assert (u_given.u_table.read_pending == u_mutant.u_table.read_pending);
  end

endmodule

// Both copies read the same free word in every cycle. Their table pins are asserted equal
// above, so the real macro would return the same data to both.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    rd_out <= kfdp_bank_load_miter.table_word;
  end

endmodule
