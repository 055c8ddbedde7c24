module kfdp_feeder
  import kfdp_pkg::*;
#(
  parameter bit EAST = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // enables
  input  logic                front_en,
  input  logic                out_en,

  // slot commands
  input  logic                slot_start,
  input  logic                slot_aux,
  input  logic [12:0]         slot_row,
  input  logic [7:0]          slot_group,
  input  logic                slot_shell,
  input  logic                slot_last,
  input  logic                slot_flush,
  input  logic                slot_drain,
  input  logic                slot_issue,
  input  logic                slot_south,

  // configuration
  input  logic                strip_start,
  // the width is a multiple of 4, so its two low bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]         cfg_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]         cfg_rows,
  input  logic [5:0]          cfg_shell,

  // beats and coefficients of the two lanes
  input  logic [255:0]        lane_beats,
  input  logic [255:0]        mat_coef,

  // strip constants for the input buffer
  output logic [7:0]          group_last,
  output logic [3:0]          left_groups,
  output logic [8:0]          right_group,
  output logic [12:0]         row_count,
  output logic [12:0]         shell_row,
  output logic                shell_on,

  // issue status, west
  output logic                issue_next,
  output logic                issue_next_south,
  output logic                issue_next_shell,

  // results of the two lanes, and their beat flags in the east
  output logic [1:0][127:0]   result_state,
  output logic [1:0][127:0]   result_aux,
  output logic                state_valid,
  output logic                aux_valid,
  output logic                results_pending,

  // tiles of the two lanes, north row and south row
  output logic [1:0]          north_pkt_valid,
  output logic [2*PKT_W-1:0]  north_pkt_data,
  output logic [1:0]          south_pkt_valid,
  output logic [2*PKT_W-1:0]  south_pkt_data,
  input  logic [1:0]          north_res_valid,
  input  logic [2*RES_W-1:0]  north_res_data,
  input  logic [1:0]          south_res_valid,
  input  logic [2*RES_W-1:0]  south_res_data,

  // neighbour exchange, both ways
  output logic [63:0]         x_cross_out,
  input  logic [63:0]         x_cross_in,
  output logic [63:0]         y_cross_out,
  input  logic [63:0]         y_cross_in
);

  localparam int LANE_BASE = EAST ? 2 : 0;

  logic              front_clk;
  logic              out_clk;
  logic              strip_clk;
  logic              s1_clk;
  logic              s2_clk;
  logic              record_clk;
  logic              x_clk;
  logic              y_clk;

  logic [7:0]        group_before_last;
  logic [12:0]       flush_row;
  logic [12:0]       end_row;
  logic [12:0]       psi_row;
  logic              shell_deep;

  logic              slot_first;
  logic              slot_left;
  logic              slot_right;
  logic [2:0]        right_offset;
  logic              slot_end;
  logic              slot_live;

  logic              s1_valid;
  logic [7:0]        s1_group;
  logic              s1_side;
  logic              s1_first;
  logic              s1_last;
  logic              s1_macro;
  logic              s1_shell;
  logic              s1_flush;
  logic              s1_issue;
  logic              s1_south;
  logic              s1_velocity_zero;
  logic              s1_stress_zero;
  logic              s1_q_above;
  logic              s1_r_zero;
  logic              s1_r_one;
  logic              s1_q_zero;
  logic              s1_q_one;
  logic              s1_returned_zero;
  logic              s1_psi_valid;
  logic              s1_xshell;
  logic              s1_xside;
  logic [2:0]        s1_xslot;

  logic              s2_valid;
  logic [7:0]        s2_group;
  logic              s2_side;
  logic              s2_first;
  logic              s2_last;
  logic              s2_macro;
  logic              s2_shell;
  logic              s2_flush;
  logic              s2_issue;
  logic              s2_south;
  logic              s2_velocity_zero;
  logic              s2_stress_zero;
  logic              s2_q_above;
  logic              s2_r_zero;
  logic              s2_r_one;
  logic              s2_q_zero;
  logic              s2_q_one;
  logic              s2_returned_zero;
  logic              s2_psi_valid;
  logic              s2_xshell;
  logic              s2_xside;
  logic [2:0]        s2_xslot;

  logic              record_pending;
  logic              record_first;
  logic              record_last;
  logic              record_shell;
  logic              record_issue;
  logic              record_south;
  logic              record_stress_zero;
  logic              record_q_above;
  logic              record_r_zero;
  logic              record_r_one;
  logic              record_q_zero;
  logic              record_q_one;
  logic              record_returned_zero;
  logic              record_psi_valid;
  logic              record_bank;
  logic              record_xshell;
  logic              record_xside;
  logic [2:0]        record_xslot;

  logic [3:1]        row_end;
  logic              arrive_x;
  logic              arrive_y;
  logic              build;
  logic              build_soon;
  logic              pending_soon;
  logic              issue_soon;
  logic              south_soon;
  logic              shell_soon;

  logic              x_read;
  logic [7:0]        x_read_addr;
  logic              y_read;
  logic              returned_read;
  logic              aux_read;

  logic [2:0][63:0]  far_x;
  logic [2:0][63:0]  far_y;
  logic [63:0]       own_x;
  logic [63:0]       own_y;

  logic [12:0]       result_row;
  logic [7:0]        result_group;
  logic              result_last;
  logic              result_advance;

  // each end reads only some of the lane flags
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        result_valid;
  logic [1:0]        result_aux_valid;
  logic [1:0]        result_arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][31:0]  x_neighbour;
  logic [1:0][31:0]  y_neighbour;

  // clocks
  kfdp_clock_gate u_front_gate (
    .clk(clk),
    .enable(front_en | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  kfdp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_en | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  kfdp_clock_gate u_strip_gate (
    .clk(clk),
    .enable(out_en | strip_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(strip_clk)
  );

  // strip constants
  // a shell deeper than the strip starts at row 0, since only rows in the strip are shell rows
  assign shell_deep = {7'd0, cfg_shell} >= {1'b0, cfg_rows};

  always_ff @(posedge strip_clk) begin
    if (strip_start) begin
      group_last <= cfg_width[9:2] - 8'd1;
      group_before_last <= cfg_width[9:2] - 8'd2;
      left_groups <= cfg_shell[5:2];
      right_group <= cfg_width[10:2] - {5'd0, cfg_shell[5:2]};
      row_count <= {1'b0, cfg_rows};
      flush_row <= {1'b0, cfg_rows} + 13'd2;
      end_row <= {1'b0, cfg_rows} + 13'd3;
      shell_row <= shell_deep ? 13'd2 : {1'b0, cfg_rows} - {7'd0, cfg_shell} + 13'd2;
      psi_row <= shell_deep ? 13'd3 : {1'b0, cfg_rows} - {7'd0, cfg_shell} + 13'd3;
      shell_on <= cfg_shell != 6'd0;
    end
  end

  // slot decode
  assign slot_first = slot_group == 8'd0;
  assign slot_left = slot_group < {4'd0, left_groups};
  assign slot_right = {1'b0, slot_group} >= right_group;
  assign right_offset = slot_group[2:0] - right_group[2:0];
  assign slot_end = (slot_start & ~slot_shell) | slot_aux;
  assign slot_live = front_en & ~slot_drain;

  // reads
  // the velocity window is read in the last cycle of the slot before, so that its
  // neighbour values reach the other feeder a cycle ahead of the packet build
  assign x_read = slot_live & slot_end & ~slot_last & (slot_group != group_before_last);
  assign x_read_addr = slot_group + 8'd1;
  assign y_read = slot_live & slot_start & ~slot_first & ~slot_last;
  assign returned_read = slot_live & slot_start & ~slot_last;
  assign aux_read = slot_live & slot_aux;

  // slot pipeline
  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      row_end <= '0;
    end else begin
      s1_valid <= slot_start;
      s2_valid <= s1_valid;
      row_end <= {row_end[2:1], slot_end & slot_last & ~slot_drain};
    end
  end

  kfdp_clock_gate u_s1_gate (
    .clk(front_clk),
    .enable(slot_start),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  kfdp_clock_gate u_s2_gate (
    .clk(front_clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_group <= slot_group;
    s1_side <= slot_row[0];
    s1_first <= slot_first & ~slot_drain;
    s1_last <= slot_last;
    s1_macro <= ~slot_first & ~slot_last & ~slot_drain;
    s1_shell <= slot_shell;
    s1_flush <= slot_flush;
    s1_issue <= slot_issue;
    s1_south <= slot_south;
    s1_velocity_zero <= slot_row >= row_count;
    s1_stress_zero <= slot_row >= flush_row;
    s1_q_above <= slot_row < 13'd4;
    s1_r_zero <= slot_row == 13'd2;
    s1_r_one <= slot_row == 13'd3;
    s1_q_zero <= slot_row == 13'd4;
    s1_q_one <= slot_row == 13'd5;
    s1_returned_zero <= slot_row == end_row;
    s1_psi_valid <= (slot_row >= 13'd4) & (slot_row <= flush_row) & (slot_left | slot_right | (shell_on & (slot_row >= psi_row)));
    s1_xshell <= slot_left | slot_right;
    s1_xside <= slot_right;
    s1_xslot <= slot_left ? slot_group[2:0] : (slot_right ? right_offset : 3'd0);
  end

  always_ff @(posedge s2_clk) begin
    s2_group <= s1_group;
    s2_side <= s1_side;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_macro <= s1_macro;
    s2_shell <= s1_shell;
    s2_flush <= s1_flush;
    s2_issue <= s1_issue;
    s2_south <= s1_south;
    s2_velocity_zero <= s1_velocity_zero;
    s2_stress_zero <= s1_stress_zero;
    s2_q_above <= s1_q_above;
    s2_r_zero <= s1_r_zero;
    s2_r_one <= s1_r_one;
    s2_q_zero <= s1_q_zero;
    s2_q_one <= s1_q_one;
    s2_returned_zero <= s1_returned_zero;
    s2_psi_valid <= s1_psi_valid;
    s2_xshell <= s1_xshell;
    s2_xside <= s1_xside;
    s2_xslot <= s1_xslot;
  end

  // packet build
  // neighbours arrive with the next slot, but the last slot of a row shifts them on
  // its own, so that it issues before the next row starts
  assign arrive_x = s1_valid | row_end[2];
  assign arrive_y = s2_valid | row_end[3];
  assign build = front_en & arrive_y & record_pending & record_issue;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
    end else if (s2_valid) begin
      record_pending <= 1'b1;
    end else if (arrive_y) begin
      record_pending <= 1'b0;
    end
  end

  kfdp_clock_gate u_record_gate (
    .clk(front_clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_first <= s2_first;
    record_last <= s2_last;
    record_shell <= s2_shell;
    record_issue <= s2_issue;
    record_south <= s2_south;
    record_stress_zero <= s2_stress_zero;
    record_q_above <= s2_q_above;
    record_r_zero <= s2_r_zero;
    record_r_one <= s2_r_one;
    record_q_zero <= s2_q_zero;
    record_q_one <= s2_q_one;
    record_returned_zero <= s2_returned_zero;
    record_psi_valid <= s2_psi_valid;
    record_bank <= s2_side;
    record_xshell <= s2_xshell;
    record_xside <= s2_xside;
    record_xslot <= s2_xslot;
  end

  // issue status for the stall controller
  // only the west copy is read
  if (EAST) begin : g_issue_east
    assign issue_next = 1'b0;
    assign issue_next_south = 1'b0;
    assign issue_next_shell = 1'b0;
  end else begin : g_issue_west
    assign pending_soon = s2_valid | (record_pending & ~arrive_y);
    assign build_soon = (s1_valid | row_end[2]) & pending_soon;
    assign issue_soon = s2_valid ? s2_issue : record_issue;
    assign south_soon = s2_valid ? s2_south : record_south;
    assign shell_soon = s2_valid ? s2_shell : record_shell;
    assign issue_next = front_en ? (build_soon & issue_soon) : (arrive_y & record_pending & record_issue);
    assign issue_next_south = front_en ? (build_soon & south_soon) : (arrive_y & record_pending & record_south);
    assign issue_next_shell = front_en ? (build_soon & shell_soon) : (arrive_y & record_pending & record_shell);
  end

  // neighbour exchange
  assign x_cross_out = {x_neighbour[1], x_neighbour[0]};
  assign y_cross_out = {y_neighbour[1], y_neighbour[0]};

  kfdp_clock_gate u_x_gate (
    .clk(front_clk),
    .enable(arrive_x),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  kfdp_clock_gate u_y_gate (
    .clk(front_clk),
    .enable(arrive_y),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge x_clk) begin
    far_x <= {far_x[1], far_x[0], x_cross_in};
  end

  always_ff @(posedge y_clk) begin
    far_y <= {far_y[1], far_y[0], y_cross_in};
  end

  // result order
  assign result_advance = out_en & result_valid[0];
  assign result_last = result_group == group_last;

  always_ff @(posedge strip_clk) begin
    if (!rst_n) begin
      result_row <= '0;
      result_group <= '0;
    end else if (strip_start) begin
      result_row <= 13'd2;
      result_group <= '0;
    end else if (result_advance) begin
      result_row <= result_last ? result_row + 13'd1 : result_row;
      result_group <= result_last ? 8'd0 : result_group + 8'd1;
    end
  end

  // lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [63:0]  psi_velocity;
    logic [127:0] record_velocity;
    logic [15:0]  record_new_velocity;
    logic [95:0]  record_state;
    logic [63:0]  record_psi_stress;
    logic [111:0] record_stress;
    logic [31:0]  record_returned;
    logic [127:0] record_coef;

    kfdp_feeder_lane u_lane (
      .front_clk(front_clk),
      .out_clk(out_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .head_beat(lane_beats[128*l +: 128]),
      .mat_coef(mat_coef[128*l +: 128]),
      .coef_valid(s1_issue & ~s1_flush),
      .x_read(x_read),
      .x_read_side(slot_row[0]),
      .x_read_addr(x_read_addr),
      .y_read(y_read),
      .y_read_side(slot_row[0]),
      .y_read_addr(slot_group),
      .returned_read(returned_read),
      .returned_read_macro(slot_group[0]),
      .returned_read_addr({~slot_row[0], slot_group[7:1]}),
      .aux_read(aux_read),
      .aux_read_addr(slot_group),
      .s1_valid(s1_valid),
      .s1_group(s1_group),
      .s1_side(s1_side),
      .s1_first(s1_first),
      .s1_last(s1_last),
      .s1_macro(s1_macro),
      .s1_velocity_zero(s1_velocity_zero),
      .s2_valid(s2_valid),
      .s2_group(s2_group),
      .s2_side(s2_side),
      .s2_first(s2_first),
      .s2_last(s2_last),
      .s2_macro(s2_macro),
      .s2_velocity_zero(s2_velocity_zero),
      .s2_stress_zero(s2_stress_zero),
      .s2_aux_beat(s2_shell & ~s2_flush),
      .x_neighbour(x_neighbour[l]),
      .y_neighbour(y_neighbour[l]),
      .record_velocity(record_velocity),
      .record_new_velocity(record_new_velocity),
      .record_state(record_state),
      .record_psi_stress(record_psi_stress),
      .record_stress(record_stress),
      .record_returned(record_returned),
      .record_coef(record_coef),
      .psi_velocity(psi_velocity),
      .north_res_valid(north_res_valid[l]),
      .north_res_data(north_res_data[RES_W*l +: RES_W]),
      .south_res_valid(south_res_valid[l]),
      .south_res_data(south_res_data[RES_W*l +: RES_W]),
      .result_last(result_last),
      .result_macro(result_group[0]),
      .result_addr({result_row[0], result_group[7:1]}),
      .result_valid(result_valid[l]),
      .result_state(result_state[l]),
      .result_aux_valid(result_aux_valid[l]),
      .result_aux(result_aux[l]),
      .result_arriving(result_arriving[l])
    );

    assign own_x[32*l +: 32] = record_velocity[95:64];
    assign own_y[32*l +: 32] = {record_stress[47:32], record_stress[95:80]};

    kfdp_feeder_packet #(
      .LANE(LANE_BASE + l)
    ) u_packet (
      .clk(out_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .build(build),
      .build_south(record_south),
      .shell(record_shell),
      .srow(~record_stress_zero),
      .vrow(~record_q_above),
      .surface(record_r_zero),
      .bank(record_bank),
      .xshell(record_xshell),
      .xside(record_xside),
      .xslot(record_xslot),
      .first(record_first),
      .last(record_last),
      .r_zero(record_r_zero),
      .r_one(record_r_one),
      .q_zero(record_q_zero),
      .q_one(record_q_one),
      .returned_zero(record_returned_zero),
      .psi_valid(record_psi_valid),
      .record_velocity(record_velocity),
      .record_new_velocity(record_new_velocity),
      .record_state(record_state),
      .record_psi_stress(record_psi_stress),
      .record_sxz(record_stress[47:0]),
      .record_szz(record_stress[79:48]),
      .record_buoyancy(record_stress[111:96]),
      .record_returned(record_returned),
      .record_coef(record_coef),
      .psi_velocity(psi_velocity),
      .own_x(own_x),
      .own_y(own_y),
      .far_x(far_x),
      .far_y(far_y),
      .north_valid(north_pkt_valid[l]),
      .north_data(north_pkt_data[PKT_W*l +: PKT_W]),
      .south_valid(south_pkt_valid[l]),
      .south_data(south_pkt_data[PKT_W*l +: PKT_W])
    );
  end

  // beat flags for the output ring in the east
  if (EAST) begin : g_east
    logic [12:0] velocity_shell_row;
    logic        result_side;
    logic        result_bottom;
    logic        result_shell;
    logic        result_shell_q;

    always_ff @(posedge strip_clk) begin
      if (strip_start) begin
        velocity_shell_row <= shell_deep ? 13'd4 : {1'b0, cfg_rows} - {7'd0, cfg_shell} + 13'd4;
      end
    end

    // half 1 of a result makes an auxiliary beat only after a shell step
    assign result_side = (result_group < {4'd0, left_groups}) | ({1'b0, result_group} >= right_group);
    // row r leaves the strip at flush_row, and row q stays in it to the last beat row
    assign result_bottom = ((result_row >= shell_row) & (result_row < flush_row)) | (result_row >= velocity_shell_row);
    assign result_shell = result_side | (shell_on & result_bottom);

    always_ff @(posedge strip_clk) begin
      if (!rst_n || strip_start) begin
        result_shell_q <= 1'b0;
      end else if (result_advance) begin
        result_shell_q <= result_shell;
      end
    end

    assign state_valid = result_valid[0];
    assign aux_valid = result_aux_valid[0] & result_shell_q;
    assign results_pending = |{result_arriving, result_valid, result_aux_valid};
  end else begin : g_west
    assign state_valid = 1'b0;
    assign aux_valid = 1'b0;
    assign results_pending = 1'b0;
  end

endmodule
