module kfdp_top
  import kfdp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  si_valid,
  output logic                  si_ready,
  input  logic [SI_W-1:0]       si_data,
  output logic                  so_valid,
  input  logic                  so_ready,
  output logic [SO_W-1:0]       so_data,
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic                   rst_core_n;
  logic                   rst_cfg_n;

  // register port crossing
  logic                   req_level;
  logic                   req_we;
  logic [11:0]            req_addr;
  logic [31:0]            req_wdata;
  logic                   ack_level;
  logic [31:0]            ack_rdata;

  // configuration and tables
  logic                   strip_start;
  logic                   strip_busy;
  logic [10:0]            cfg_width;
  logic [11:0]            cfg_rows;
  logic [5:0]             cfg_shell;
  logic [31:0]            cfg_scale;
  logic [15:0]            cfg_cm;
  logic                   mat_we;
  logic [7:0]             mat_addr;
  logic [127:0]           mat_wdata;
  logic                   prof_we;
  logic [7:0]             prof_addr;
  logic [63:0]            prof_wdata;

  // coefficient unit
  logic                   stage_done;
  logic                   bank_load;
  logic [12:0]            bank_row;
  logic                   bank_done;
  logic                   mat_push;
  logic [31:0]            mat_index;
  logic [1:0]             mat_avail;
  logic                   mat_pop;
  logic [SO_W-1:0]        mat_coef;
  logic [TILES-1:0]       bc_we;
  logic [BC_ADDR_W-1:0]   bc_addr;
  logic [BC_DATA_W-1:0]   bc_data;

  // stall controller, index 0 west and 1 east
  logic [TILES-1:0]       tile_en;
  logic [1:0]             front_en;
  logic [1:0]             out_en;
  logic [1:0]             slot_start;
  logic [1:0]             slot_aux;
  logic [1:0][12:0]       slot_row;
  logic [1:0][7:0]        slot_group;
  logic [1:0]             slot_shell;
  logic [1:0]             slot_last;
  logic [1:0]             slot_flush;
  logic [1:0]             slot_drain;
  logic [1:0]             slot_issue;
  logic [1:0]             slot_south;
  logic [2:0]             in_count;
  logic                   issue_next;
  logic                   issue_next_south;
  logic                   issue_next_shell;
  logic                   out_hold_req;
  logic                   out_idle;

  // feeders
  logic [SO_W-1:0]        head_data;
  logic [7:0]             group_last;
  logic [3:0]             left_groups;
  logic [8:0]             right_group;
  logic [12:0]            row_count;
  logic [12:0]            shell_row;
  logic                   shell_on;
  logic [1:0][127:0]      west_state;
  logic [1:0][127:0]      west_aux;
  logic [1:0][127:0]      east_state;
  logic [1:0][127:0]      east_aux;
  logic                   state_valid;
  logic                   aux_valid;
  logic                   results_pending;
  logic [63:0]            x_cross_west;
  logic [63:0]            x_cross_east;
  logic [63:0]            y_cross_west;
  logic [63:0]            y_cross_east;

  // outputs that only the other feeder drives
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             east_group_last;
  logic [3:0]             east_left_groups;
  logic [8:0]             east_right_group;
  logic [12:0]            east_row_count;
  logic [12:0]            east_shell_row;
  logic                   east_shell_on;
  logic                   east_issue_next;
  logic                   east_issue_next_south;
  logic                   east_issue_next_shell;
  logic                   west_state_valid;
  logic                   west_aux_valid;
  logic                   west_results_pending;
  /* verilator lint_on UNUSEDSIGNAL */

  // tiles
  logic [TILES-1:0]       pkt_valid;
  logic [PKT_W-1:0]       pkt_data [TILES];
  logic [TILES-1:0]       res_valid;
  logic [RES_W-1:0]       res_data [TILES];
  logic [2*PKT_W-1:0]     west_north_pkt_data;
  logic [2*PKT_W-1:0]     west_south_pkt_data;
  logic [2*PKT_W-1:0]     east_north_pkt_data;
  logic [2*PKT_W-1:0]     east_south_pkt_data;

  // tile chains
  logic [TILE_CHAINS-1:0] tile_scan_in [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];

  // reset synchronizers
  kfdp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(rst_core_n)
  );

  kfdp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(1'b1),
    .q(rst_cfg_n)
  );

  // register port
  kfdp_regport u_regport (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(rst_cfg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata)
  );

  kfdp_regs u_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .strip_busy(strip_busy),
    .strip_start(strip_start),
    .cfg_width(cfg_width),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .cfg_scale(cfg_scale),
    .cfg_cm(cfg_cm),
    .mat_we(mat_we),
    .mat_addr(mat_addr),
    .mat_wdata(mat_wdata),
    .prof_we(prof_we),
    .prof_addr(prof_addr),
    .prof_wdata(prof_wdata)
  );

  // coefficient unit
  kfdp_coef u_coef (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .cfg_scale(cfg_scale),
    .cfg_cm(cfg_cm),
    .mat_we(mat_we),
    .mat_addr(mat_addr),
    .mat_wdata(mat_wdata),
    .prof_we(prof_we),
    .prof_addr(prof_addr),
    .prof_wdata(prof_wdata),
    .strip_start(strip_start),
    .stage_done(stage_done),
    .bank_load(bank_load),
    .bank_row(bank_row),
    .bank_done(bank_done),
    .mat_push(mat_push),
    .mat_index(mat_index),
    .mat_avail(mat_avail),
    .mat_pop(mat_pop),
    .mat_coef(mat_coef),
    .bc_we(bc_we),
    .bc_addr(bc_addr),
    .bc_data(bc_data)
  );

  // stall controller
  kfdp_stall #(
    .ISSUE_DELAY(FRONT_LATENCY)
  ) u_stall (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .cfg_groups(cfg_width[10:2]),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .strip_start(strip_start),
    .strip_busy(strip_busy),
    .stage_done(stage_done),
    .bank_load(bank_load),
    .bank_row(bank_row),
    .bank_done(bank_done),
    .in_count(in_count),
    .issue_next(issue_next),
    .issue_next_south(issue_next_south),
    .issue_next_shell(issue_next_shell),
    .out_hold_req(out_hold_req),
    .out_idle(out_idle),
    .mat_avail(mat_avail),
    .mat_pop(mat_pop),
    .tile_en(tile_en),
    .front_en(front_en),
    .out_en(out_en),
    .slot_start(slot_start),
    .slot_aux(slot_aux),
    .slot_row(slot_row),
    .slot_group(slot_group),
    .slot_shell(slot_shell),
    .slot_last(slot_last),
    .slot_flush(slot_flush),
    .slot_drain(slot_drain),
    .slot_issue(slot_issue),
    .slot_south(slot_south)
  );

  // input buffer at the west end
  kfdp_feeder_input u_input (
    .clk(clk),
    .rst_n(rst_core_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .group_last(group_last),
    .left_groups(left_groups),
    .right_group(right_group),
    .row_count(row_count),
    .shell_row(shell_row),
    .shell_on(shell_on),
    .si_valid(si_valid),
    .si_ready(si_ready),
    .si_data(si_data),
    .front_en(front_en[0]),
    .slot_start(slot_start[0]),
    .slot_aux(slot_aux[0]),
    .slot_flush(slot_flush[0]),
    .head_data(head_data),
    .in_count(in_count),
    .mat_push(mat_push),
    .mat_index(mat_index)
  );

  // west feeder, lanes 0 and 1
  kfdp_feeder #(
    .EAST(1'b0)
  ) u_feeder_west (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .front_en(front_en[0]),
    .out_en(out_en[0]),
    .slot_start(slot_start[0]),
    .slot_aux(slot_aux[0]),
    .slot_row(slot_row[0]),
    .slot_group(slot_group[0]),
    .slot_shell(slot_shell[0]),
    .slot_last(slot_last[0]),
    .slot_flush(slot_flush[0]),
    .slot_drain(slot_drain[0]),
    .slot_issue(slot_issue[0]),
    .slot_south(slot_south[0]),
    .strip_start(strip_start),
    .cfg_width(cfg_width),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .lane_beats(head_data[255:0]),
    .mat_coef(mat_coef[255:0]),
    .group_last(group_last),
    .left_groups(left_groups),
    .right_group(right_group),
    .row_count(row_count),
    .shell_row(shell_row),
    .shell_on(shell_on),
    .issue_next(issue_next),
    .issue_next_south(issue_next_south),
    .issue_next_shell(issue_next_shell),
    .result_state(west_state),
    .result_aux(west_aux),
    .state_valid(west_state_valid),
    .aux_valid(west_aux_valid),
    .results_pending(west_results_pending),
    .north_pkt_valid(pkt_valid[1:0]),
    .north_pkt_data(west_north_pkt_data),
    .south_pkt_valid(pkt_valid[5:4]),
    .south_pkt_data(west_south_pkt_data),
    .north_res_valid(res_valid[1:0]),
    .north_res_data({res_data[1], res_data[0]}),
    .south_res_valid(res_valid[5:4]),
    .south_res_data({res_data[5], res_data[4]}),
    .x_cross_out(x_cross_west),
    .x_cross_in(x_cross_east),
    .y_cross_out(y_cross_west),
    .y_cross_in(y_cross_east)
  );

  // east feeder, lanes 2 and 3
  kfdp_feeder #(
    .EAST(1'b1)
  ) u_feeder_east (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .front_en(front_en[1]),
    .out_en(out_en[1]),
    .slot_start(slot_start[1]),
    .slot_aux(slot_aux[1]),
    .slot_row(slot_row[1]),
    .slot_group(slot_group[1]),
    .slot_shell(slot_shell[1]),
    .slot_last(slot_last[1]),
    .slot_flush(slot_flush[1]),
    .slot_drain(slot_drain[1]),
    .slot_issue(slot_issue[1]),
    .slot_south(slot_south[1]),
    .strip_start(strip_start),
    .cfg_width(cfg_width),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .lane_beats(head_data[511:256]),
    .mat_coef(mat_coef[511:256]),
    .group_last(east_group_last),
    .left_groups(east_left_groups),
    .right_group(east_right_group),
    .row_count(east_row_count),
    .shell_row(east_shell_row),
    .shell_on(east_shell_on),
    .issue_next(east_issue_next),
    .issue_next_south(east_issue_next_south),
    .issue_next_shell(east_issue_next_shell),
    .result_state(east_state),
    .result_aux(east_aux),
    .state_valid(state_valid),
    .aux_valid(aux_valid),
    .results_pending(results_pending),
    .north_pkt_valid(pkt_valid[3:2]),
    .north_pkt_data(east_north_pkt_data),
    .south_pkt_valid(pkt_valid[7:6]),
    .south_pkt_data(east_south_pkt_data),
    .north_res_valid(res_valid[3:2]),
    .north_res_data({res_data[3], res_data[2]}),
    .south_res_valid(res_valid[7:6]),
    .south_res_data({res_data[7], res_data[6]}),
    .x_cross_out(x_cross_east),
    .x_cross_in(x_cross_west),
    .y_cross_out(y_cross_east),
    .y_cross_in(y_cross_west)
  );

  // output ring at the east end, lane 0 in the low bits
  kfdp_feeder_output u_output (
    .clk(clk),
    .rst_n(rst_core_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .out_en(out_en[1]),
    .state_valid(state_valid),
    .state_beat({east_state, west_state}),
    .aux_valid(aux_valid),
    .aux_beat({east_aux, west_aux}),
    .results_pending(results_pending),
    .so_valid(so_valid),
    .so_ready(so_ready),
    .so_data(so_data),
    .out_hold_req(out_hold_req),
    .out_idle(out_idle)
  );

  // packet buses by tile, lane k mod 4 and north for k < 4
  assign pkt_data[0] = west_north_pkt_data[PKT_W-1:0];
  assign pkt_data[1] = west_north_pkt_data[2*PKT_W-1:PKT_W];
  assign pkt_data[2] = east_north_pkt_data[PKT_W-1:0];
  assign pkt_data[3] = east_north_pkt_data[2*PKT_W-1:PKT_W];
  assign pkt_data[4] = west_south_pkt_data[PKT_W-1:0];
  assign pkt_data[5] = west_south_pkt_data[2*PKT_W-1:PKT_W];
  assign pkt_data[6] = east_south_pkt_data[PKT_W-1:0];
  assign pkt_data[7] = east_south_pkt_data[2*PKT_W-1:PKT_W];

  // tiles
  kfdp_tile u_tile_0 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[0]),
    .pkt_valid(pkt_valid[0]),
    .pkt_data(pkt_data[0]),
    .bc_we(bc_we[0]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  kfdp_tile u_tile_1 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[1]),
    .pkt_valid(pkt_valid[1]),
    .pkt_data(pkt_data[1]),
    .bc_we(bc_we[1]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  kfdp_tile u_tile_2 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[2]),
    .pkt_valid(pkt_valid[2]),
    .pkt_data(pkt_data[2]),
    .bc_we(bc_we[2]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  kfdp_tile u_tile_3 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[3]),
    .pkt_valid(pkt_valid[3]),
    .pkt_data(pkt_data[3]),
    .bc_we(bc_we[3]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  kfdp_tile u_tile_4 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[4]),
    .pkt_valid(pkt_valid[4]),
    .pkt_data(pkt_data[4]),
    .bc_we(bc_we[4]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  kfdp_tile u_tile_5 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[5]),
    .pkt_valid(pkt_valid[5]),
    .pkt_data(pkt_data[5]),
    .bc_we(bc_we[5]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  kfdp_tile u_tile_6 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[6]),
    .pkt_valid(pkt_valid[6]),
    .pkt_data(pkt_data[6]),
    .bc_we(bc_we[6]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  kfdp_tile u_tile_7 (
    .clk(clk),
    .rst_n(rst_core_n),
    .tile_en(tile_en[7]),
    .pkt_valid(pkt_valid[7]),
    .pkt_data(pkt_data[7]),
    .bc_we(bc_we[7]),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // packet spacing at every tile
  for (genvar k = 0; k < TILES; k++) begin : g_spacing
    logic [2:0] since;
    logic       shell;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        since <= '1;
        shell <= 1'b0;
      end else if (tile_en[k]) begin
        if (pkt_valid[k]) begin
          since <= 3'd1;
          shell <= pkt_data[k][0];
        end else if (since != '1) begin
          since <= since + 3'd1;
        end
      end
    end

    // a packet waits on its bus through an output hold, so it is lost only when the
    // feeder moves on while the tile stays gated
    always_ff @(posedge clk) begin
      if (rst_core_n && pkt_valid[k]) begin
`ifndef SYNTHESIS
        // The checks wait for the output ring's flag, which sees reset on the same clock. The
        // condition above stays visible to synthesis, because without it the frontend numbers
        // later cells differently and the netlist maps to other cells.
        if (u_output.reset_seen) begin
          assert (!out_en[0] || tile_en[k]) else $error("kfdp_top: packet to gated tile %0d", k);
          assert (!tile_en[k] || since >= 3'(shell ? STEP_SHELL : STEP_INTERIOR)) else $error("kfdp_top: tile %0d booked twice", k);
        end
`endif
      end
    end
  end

  // scan chains
  // Chain k of every tile runs in series on port TILE_CHAINS + k, from the south-east tile west
  // along the south row and back east along the north row, which keeps each link between
  // neighbours. The top's own chains are stitched by the flow on the low ports.
  assign tile_scan_in[7] = scan_in[TOP_CHAINS-1:TOP_CHAINS-TILE_CHAINS];
  assign tile_scan_in[6] = tile_scan_out[7];
  assign tile_scan_in[5] = tile_scan_out[6];
  assign tile_scan_in[4] = tile_scan_out[5];
  assign tile_scan_in[0] = tile_scan_out[4];
  assign tile_scan_in[1] = tile_scan_out[0];
  assign tile_scan_in[2] = tile_scan_out[1];
  assign tile_scan_in[3] = tile_scan_out[2];
  assign scan_out[TOP_CHAINS-1:TOP_CHAINS-TILE_CHAINS] = tile_scan_out[3];
  assign scan_out[TOP_CHAINS-TILE_CHAINS-1:0] = '0;

endmodule
