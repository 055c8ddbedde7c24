module kfdp_coef
  import kfdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [11:0]          cfg_rows,
  input  logic [5:0]           cfg_shell,
  input  logic [31:0]          cfg_scale,
  input  logic [15:0]          cfg_cm,
  input  logic                 mat_we,
  input  logic [7:0]           mat_addr,
  input  logic [127:0]         mat_wdata,
  input  logic                 prof_we,
  input  logic [7:0]           prof_addr,
  input  logic [63:0]          prof_wdata,
  input  logic                 strip_start,
  output logic                 stage_done,
  input  logic                 bank_load,
  input  logic [12:0]          bank_row,
  output logic                 bank_done,
  input  logic                 mat_push,
  input  logic [31:0]          mat_index,
  output logic [1:0]           mat_avail,
  input  logic                 mat_pop,
  output logic [511:0]         mat_coef,
  output logic [TILES-1:0]     bc_we,
  output logic [BC_ADDR_W-1:0] bc_addr,
  output logic [BC_DATA_W-1:0] bc_data
);

  // material cache and table
  kfdp_coef_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .strip_start(strip_start),
    .mat_we(mat_we),
    .mat_addr(mat_addr),
    .mat_wdata(mat_wdata),
    .mat_push(mat_push),
    .mat_index(mat_index),
    .mat_pop(mat_pop),
    .mat_avail(mat_avail),
    .mat_coef(mat_coef)
  );

  // profile table and broadcast
  kfdp_coef_bcast u_bcast (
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
    .stage_done(stage_done),
    .bank_load(bank_load),
    .bank_row(bank_row),
    .bank_done(bank_done),
    .bc_we(bc_we),
    .bc_addr(bc_addr),
    .bc_data(bc_data)
  );

endmodule
