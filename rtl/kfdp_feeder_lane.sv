module kfdp_feeder_lane
  import kfdp_pkg::*;
(
  input  logic               front_clk,
  input  logic               out_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  // beat and coefficients of this lane
  input  logic [127:0]       head_beat,
  input  logic [127:0]       mat_coef,
  input  logic               coef_valid,

  // reads issued in the front cycles of a slot
  input  logic               x_read,
  input  logic               x_read_side,
  input  logic [7:0]         x_read_addr,
  input  logic               y_read,
  input  logic               y_read_side,
  input  logic [7:0]         y_read_addr,
  input  logic               returned_read,
  input  logic               returned_read_macro,
  input  logic [7:0]         returned_read_addr,
  input  logic               aux_read,
  input  logic [7:0]         aux_read_addr,

  // first front cycle after the slot start
  input  logic               s1_valid,
  input  logic [7:0]         s1_group,
  input  logic               s1_side,
  input  logic               s1_first,
  input  logic               s1_last,
  input  logic               s1_macro,
  input  logic               s1_velocity_zero,

  // second front cycle after the slot start
  input  logic               s2_valid,
  input  logic [7:0]         s2_group,
  input  logic               s2_side,
  input  logic               s2_first,
  input  logic               s2_last,
  input  logic               s2_macro,
  input  logic               s2_velocity_zero,
  input  logic               s2_stress_zero,
  input  logic               s2_aux_beat,

  // neighbour values of the arriving slot
  output logic [31:0]        x_neighbour,
  output logic [31:0]        y_neighbour,

  // column record of the last arrived slot
  output logic [127:0]       record_velocity,
  output logic [15:0]        record_new_velocity,
  output logic [95:0]        record_state,
  output logic [63:0]        record_psi_stress,
  output logic [111:0]       record_stress,
  output logic [31:0]        record_returned,
  output logic [127:0]       record_coef,
  output logic [63:0]        psi_velocity,

  // results of the two tiles of this lane
  input  logic               north_res_valid,
  input  logic [RES_W-1:0]   north_res_data,
  input  logic               south_res_valid,
  input  logic [RES_W-1:0]   south_res_data,
  input  logic               result_last,
  input  logic               result_macro,
  input  logic [7:0]         result_addr,
  output logic               result_valid,
  output logic [127:0]       result_state,
  output logic               result_aux_valid,
  output logic [127:0]       result_aux,
  output logic               result_arriving
);

  logic [127:0] beat_first;
  logic [111:0] beat_second;
  logic [127:0] coef_second;
  logic [127:0] x_data [2];
  logic [127:0] x_first;
  logic [127:0] x_last;
  logic [127:0] x_window;
  logic [127:0] x_next;
  logic [127:0] x_stage;
  logic [111:0] y_data [2];
  logic [111:0] y_first;
  logic [111:0] y_last;
  logic [111:0] y_window;
  logic [127:0] y_next;
  logic [63:0]  returned_data [2];
  logic [63:0]  returned_last;
  logic [63:0]  returned;
  logic         north_second;
  logic         south_second;
  logic         half0_valid;
  logic         half1_valid;
  logic [RES_W-1:0] half0;
  logic [127:0] half1;
  logic [RES_W-1:0] result_q;
  logic [63:0]  result_stress;
  logic         queue_valid;
  logic         queue_macro;
  logic [7:0]   queue_addr;
  logic [63:0]  queue_data;
  logic         result_write;
  logic         result_wait;
  logic [1:0]   returned_read_here;
  logic [1:0]   returned_write_here;
  logic         s1_clk;
  logic         s2_clk;
  logic         x_first_clk;
  logic         x_last_clk;
  logic         y_first_clk;
  logic         y_last_clk;
  logic         returned_last_clk;
  logic         queue_clk;

  // stage clocks
  // Each register group below takes its clock from a gate on its load condition, which
  // replaces the load multiplexers.
  kfdp_clock_gate u_s1_gate (
    .clk(front_clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  kfdp_clock_gate u_s2_gate (
    .clk(front_clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  kfdp_clock_gate u_x_first_gate (
    .clk(front_clk),
    .enable(s1_valid & s1_first),
    .test_enable(scan_en),
    .gated_clk(x_first_clk)
  );

  kfdp_clock_gate u_x_last_gate (
    .clk(front_clk),
    .enable(s1_valid & s1_last),
    .test_enable(scan_en),
    .gated_clk(x_last_clk)
  );

  kfdp_clock_gate u_y_first_gate (
    .clk(front_clk),
    .enable(s2_valid & s2_first),
    .test_enable(scan_en),
    .gated_clk(y_first_clk)
  );

  kfdp_clock_gate u_y_last_gate (
    .clk(front_clk),
    .enable(s2_valid & s2_last),
    .test_enable(scan_en),
    .gated_clk(y_last_clk)
  );

  // beat and coefficient stages
  always_ff @(posedge front_clk) begin
    beat_first <= head_beat;
    beat_second <= {beat_first[127:32], beat_first[15:0]};
  end

  // mat_coef holds the coefficients of the last popped beat until the next pop, which comes
  // at the earliest in this slot's first cycle after its start
  always_ff @(posedge s1_clk) begin
    coef_second <= coef_valid ? mat_coef : '0;
  end

  // velocity window, rows n-4 to n-1, one row in each 32 bits
  for (genvar s = 0; s < 2; s++) begin : g_x
    logic read_here;
    logic write_here;

    assign read_here = x_read & (x_read_side == 1'(s));
    assign write_here = s1_valid & s1_macro & (s1_side != 1'(s));

    kfdp_sram_256x128 u_mem (
      .clk(front_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .read_en(read_here),
      .write_en(write_here),
      .addr(read_here ? x_read_addr : s1_group),
      .write_data(x_next),
      .read_data(x_data[s])
    );
  end

  always_comb begin
    x_window = x_data[s1_side];
    if (s1_first) begin
      x_window = x_first;
    end else if (s1_last) begin
      x_window = x_last;
    end
  end

  assign x_next = {s1_velocity_zero ? 32'd0 : beat_first[31:0], x_window[127:32]};
  assign x_neighbour = x_window[95:64];

  always_ff @(posedge s1_clk) begin
    x_stage <= x_window;
  end

  always_ff @(posedge x_first_clk) begin
    x_first <= x_next;
  end

  always_ff @(posedge x_last_clk) begin
    x_last <= x_next;
  end

  // stress window, new sxz of rows n-6 to n-4, szz of n-5 and n-4, sxx and buoyancy of n-4
  for (genvar s = 0; s < 2; s++) begin : g_y
    logic read_here;
    logic write_here;

    assign read_here = y_read & (y_read_side == 1'(s));
    assign write_here = s2_valid & s2_macro & (s2_side != 1'(s));

    kfdp_sram_256x128 #(
      .READ_W(112)
    ) u_mem (
      .clk(front_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .read_en(read_here),
      .write_en(write_here),
      .addr(read_here ? y_read_addr : s2_group),
      .write_data(y_next),
      .read_data(y_data[s])
    );
  end

  always_comb begin
    y_window = y_data[s2_side];
    if (s2_first) begin
      y_window = y_first;
    end else if (s2_last) begin
      y_window = y_last;
    end
  end

  assign returned = s2_last ? returned_last : returned_data[s2_group[0]];
  assign y_next = {16'd0, returned[63:48], returned[15:0], returned[31:16], y_window[79:64], returned[47:32], y_window[47:32], y_window[31:16]};
  assign y_neighbour = {y_window[47:32], y_window[95:80]};

  always_ff @(posedge y_first_clk) begin
    y_first <= y_next[111:0];
  end

  always_ff @(posedge y_last_clk) begin
    y_last <= y_next[111:0];
  end

  // velocity-side psi, kept for one row
  kfdp_sram_256x64 u_aux (
    .clk(front_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read_en(aux_read),
    .write_en(s2_valid & s2_aux_beat),
    .addr(aux_read ? aux_read_addr : s2_group),
    .write_data(beat_first[127:64]),
    .read_data(psi_velocity)
  );

  // column record
  always_ff @(posedge s2_clk) begin
    record_velocity <= x_stage;
    record_new_velocity <= s2_velocity_zero ? 16'd0 : beat_second[15:0];
    record_state <= s2_stress_zero ? 96'd0 : beat_second[111:16];
    record_psi_stress <= s2_aux_beat ? beat_first[63:0] : 64'd0;
    record_stress <= y_window;
    record_returned <= returned[47:16];
    record_coef <= coef_second;
  end

  // result halves from the north and south tiles
  assign half0_valid = north_res_valid | south_res_valid;
  assign half1_valid = north_second | south_second;
  assign half0 = north_res_valid ? north_res_data : south_res_data;
  assign half1 = north_second ? north_res_data[127:0] : south_res_data[127:0];
  assign result_arriving = half0_valid | half1_valid;

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      north_second <= 1'b0;
      south_second <= 1'b0;
      result_valid <= 1'b0;
      result_aux_valid <= 1'b0;
    end else begin
      north_second <= north_res_valid;
      south_second <= south_res_valid;
      result_valid <= half0_valid;
      result_aux_valid <= half1_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    result_q <= half0;
    result_aux <= half1;
  end

  assign result_state = result_q[127:0];

  // returned store
  assign result_stress = {result_q[143:128], result_q[79:64], result_q[63:48], result_q[47:32]};

  kfdp_clock_gate u_returned_last_gate (
    .clk(out_clk),
    .enable(result_valid & result_last),
    .test_enable(scan_en),
    .gated_clk(returned_last_clk)
  );

  always_ff @(posedge returned_last_clk) begin
    returned_last <= result_stress;
  end

  // a result waits one cycle when its macro is being read, and that macro is never
  // read in the next cycle
  assign result_write = result_valid & ~result_last;
  assign result_wait = result_write & (returned_read & (returned_read_macro == result_macro));

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= result_wait;
    end
  end

  kfdp_clock_gate u_queue_gate (
    .clk(out_clk),
    .enable(result_wait),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_macro <= result_macro;
    queue_addr <= result_addr;
    queue_data <= result_stress;
  end

  for (genvar p = 0; p < 2; p++) begin : g_returned
    logic from_queue;
    logic [7:0] write_addr;
    logic [63:0] write_data;

    assign returned_read_here[p] = returned_read & (returned_read_macro == 1'(p));
    assign from_queue = queue_valid & (queue_macro == 1'(p));
    assign returned_write_here[p] = from_queue | (result_write & ~result_wait & (result_macro == 1'(p)));
    assign write_addr = from_queue ? queue_addr : result_addr;
    assign write_data = from_queue ? queue_data : result_stress;

    kfdp_sram_256x128 #(
      .READ_W(64)
    ) u_mem (
      .clk(out_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .read_en(returned_read_here[p]),
      .write_en(returned_write_here[p]),
      .addr(returned_read_here[p] ? returned_read_addr : write_addr),
      .write_data({64'd0, write_data}),
      .read_data(returned_data[p])
    );
  end

`ifndef SYNTHESIS
  // The checks wait for a clock edge inside reset, because the reset synchronizer can start high
  // before reset has cleared anything. The flag is initialised in its declaration, so that a
  // random start of the simulator leaves it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // returned store hazards
  always_ff @(posedge out_clk) begin
    if (reset_seen && rst_n) begin
      assert (!(queue_valid && result_write && !result_wait && queue_macro == result_macro)) else $error("kfdp_feeder_lane: two result writes to one macro");
      assert (!(queue_valid && returned_read_here[queue_macro])) else $error("kfdp_feeder_lane: queued result meets a read");
    end
  end
`endif

endmodule
