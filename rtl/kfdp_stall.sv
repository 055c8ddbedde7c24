module kfdp_stall
  import kfdp_pkg::*;
#(
  parameter int ISSUE_DELAY = FRONT_LATENCY
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [8:0]            cfg_groups,
  input  logic [11:0]           cfg_rows,
  input  logic [5:0]            cfg_shell,
  input  logic                  strip_start,
  output logic                  strip_busy,
  input  logic                  stage_done,
  output logic                  bank_load,
  output logic [12:0]           bank_row,
  input  logic                  bank_done,
  input  logic [2:0]            in_count,
  input  logic                  issue_next,
  input  logic                  issue_next_south,
  input  logic                  issue_next_shell,
  input  logic                  out_hold_req,
  input  logic                  out_idle,
  input  logic [1:0]            mat_avail,
  output logic                  mat_pop,
  output logic [TILES-1:0]      tile_en,
  output logic [1:0]            front_en,
  output logic [1:0]            out_en,
  output logic [1:0]            slot_start,
  output logic [1:0]            slot_aux,
  output logic [1:0][12:0]      slot_row,
  output logic [1:0][7:0]       slot_group,
  output logic [1:0]            slot_shell,
  output logic [1:0]            slot_last,
  output logic [1:0]            slot_flush,
  output logic [1:0]            slot_drain,
  output logic [1:0]            slot_issue,
  output logic [1:0]            slot_south
);

  localparam int SLOT_W = 29;
  localparam int INFLIGHT_W = $clog2(TILE_LATENCY + 2);
  localparam int PAD_W = $clog2(ROW_MIN + 1);
  localparam logic [INFLIGHT_W-1:0] STEP_CYCLES = INFLIGHT_W'(TILE_LATENCY + 1);
  localparam logic [PAD_W-1:0] PAD_FULL = PAD_W'(ROW_MIN);
  localparam logic [PAD_W-1:0] PAD_LAST = PAD_W'(ROW_MIN - 1);
  localparam int ROUND_TRIP = TILE_LATENCY + 6;
  localparam int ROUND_W = $clog2(ROUND_TRIP + 1);

  logic                  strip_clk;
  logic                  busy;
  logic                  running;
  logic                  drained;
  logic [1:0]            quiet_cycles;
  logic                  quiet;
  logic                  finish;
  logic                  launch;
  logic                  front_q;
  logic                  execute_q;
  logic                  out_q;
  logic                  tile_q;
  logic                  now_valid;
  logic                  now_pop;
  logic                  now_mat;
  logic                  now_row_start;
  logic                  now_drain;
  logic                  now_row_end;
  logic                  after_valid;
  logic                  after_pop;
  logic                  after_mat;
  logic                  after_row_start;
  logic                  issue_now;
  logic                  issue_now_south;
  logic                  issue_now_shell;
  logic                  issue_now_last;
  logic                  issue_after;
  logic                  issue_after_south;
  logic                  issue_after_shell;
  logic                  issue_queued;
  logic                  issue_pending;
  logic [SLOT_W-1:0]     slot_next;
  logic [SLOT_W-1:0]     slot_load;
  logic [1:0][SLOT_W-1:0] slot_copy;
  logic                  coming_valid;
  logic                  coming_pop;
  logic                  coming_mat;
  logic                  coming_row_start;
  logic                  coming_issue;
  logic                  coming_south;
  logic                  coming_shell;
  logic                  popping;
  logic                  taking;
  logic                  issuing;
  logic                  starting_row;
  logic                  beat_ok;
  logic                  material_ok;
  logic                  north_free;
  logic                  south_free;
  logic                  credit_ok;
  logic                  pad_ok;
  logic                  bank_ok;
  logic                  out_next;
  logic                  front_next;
  logic                  execute_next;
  logic                  row_blocked;
  logic                  tile_next;
  logic                  pop_next;
  logic [INFLIGHT_W-1:0] inflight;
  logic                  inflight_more;
  logic                  inflight_last;
  logic [PAD_W-1:0]      pad_count;
  logic [12:0]           last_row;
  logic [12:0]           bank_next_row;
  logic [12:0]           bank_allow_row;
  logic                  bank_wait;
  logic                  bank_start;
  logic [1:0]            banks_ready;
  logic                  row_end_issue;
  logic [INFLIGHT_W-1:0] retire_count;
  logic                  retire_active;
  logic                  retired;
  logic                  ending_row;
  logic [1:0]            ends_waiting;
  logic [1:0]            ends_waiting_next;
  logic [ROUND_W-1:0]    round_gap;
  logic [ROUND_W-1:0]    round_count;
  logic                  round_free_next;
  logic                  round_ok;
  logic                  wide_strip;

  // slot sequencer
  kfdp_stall_seq #(
    .ISSUE_DELAY(ISSUE_DELAY),
    .SLOT_W(SLOT_W)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_groups(cfg_groups),
    .cfg_rows(cfg_rows),
    .cfg_shell(cfg_shell),
    .strip_start(strip_start),
    .launch(launch),
    .clear(finish),
    .front_en(front_q),
    .execute(execute_q),
    .now_valid(now_valid),
    .now_pop(now_pop),
    .now_mat(now_mat),
    .now_row_start(now_row_start),
    .now_drain(now_drain),
    .now_row_end(now_row_end),
    .after_valid(after_valid),
    .after_pop(after_pop),
    .after_mat(after_mat),
    .after_row_start(after_row_start),
    .issue_now(issue_now),
    .issue_now_south(issue_now_south),
    .issue_now_shell(issue_now_shell),
    .issue_now_last(issue_now_last),
    .issue_after(issue_after),
    .issue_after_south(issue_after_south),
    .issue_after_shell(issue_after_shell),
    .issue_queued(issue_queued),
    .issue_pending(issue_pending),
    .slot_next(slot_next)
  );

  assign launch = stage_done & busy;

  // coming slot and coming issue
  assign coming_valid = execute_q ? after_valid : now_valid;
  assign coming_pop = execute_q ? after_pop : now_pop;
  assign coming_mat = execute_q ? after_mat : now_mat;
  assign coming_row_start = execute_q ? after_row_start : now_row_start;
  assign coming_issue = front_q ? issue_after : issue_now;
  assign coming_south = front_q ? issue_after_south : issue_now_south;
  assign coming_shell = front_q ? issue_after_shell : issue_now_shell;

  // what this cycle consumes
  assign popping = execute_q & now_pop;
  assign taking = execute_q & now_mat;
  assign issuing = front_q & issue_now;
  assign starting_row = execute_q & now_row_start;

  // hold conditions
  assign beat_ok = ~coming_pop | (popping ? (in_count[2] | in_count[1]) : (in_count != 3'd0));
  assign material_ok = ~coming_mat | (taking ? mat_avail[1] : (mat_avail != 2'd0));
  assign credit_ok = ~coming_issue | (coming_south ? south_free : north_free);
  assign pad_ok = ~starting_row & ((pad_count == PAD_FULL) | ((pad_count == PAD_LAST) & out_q));
  assign bank_ok = (banks_ready != 2'd0) | bank_done;
  assign row_blocked = coming_row_start & ~(pad_ok & bank_ok & round_ok);

  // decisions for the next cycle
  // a row start that must wait gets empty front cycles while packets of earlier rows
  // are still in the feeder pipeline, because on a narrow strip the row it waits for
  // retires only once those packets have left
  assign out_next = busy & ~out_hold_req;
  assign front_next = out_next & credit_ok & (row_blocked ? issue_queued : (coming_valid & beat_ok & material_ok));
  assign execute_next = front_next & ~row_blocked;
  assign tile_next = out_next & (issuing | inflight_more | (inflight_last & ~tile_q) | coming_issue);
  assign pop_next = execute_next & coming_mat;
  assign slot_load = {slot_next[SLOT_W-1:2], slot_next[1:0] & {2{execute_next}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_q <= 1'b0;
      execute_q <= 1'b0;
      out_q <= 1'b0;
      tile_q <= 1'b0;
    end else begin
      front_q <= front_next;
      execute_q <= execute_next;
      out_q <= out_next;
      tile_q <= tile_next;
    end
  end

  // decision copies
  (* keep *) kfdp_stall_copy u_front_west (
    .clk(clk),
    .rst_n(rst_n),
    .d(front_next),
    .q(front_en[0])
  );

  (* keep *) kfdp_stall_copy u_front_east (
    .clk(clk),
    .rst_n(rst_n),
    .d(front_next),
    .q(front_en[1])
  );

  (* keep *) kfdp_stall_copy u_out_west (
    .clk(clk),
    .rst_n(rst_n),
    .d(out_next),
    .q(out_en[0])
  );

  (* keep *) kfdp_stall_copy u_out_east (
    .clk(clk),
    .rst_n(rst_n),
    .d(out_next),
    .q(out_en[1])
  );

  (* keep *) kfdp_stall_copy u_mat_pop (
    .clk(clk),
    .rst_n(rst_n),
    .d(pop_next),
    .q(mat_pop)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_tile_en
    (* keep *) kfdp_stall_copy u_tile_en (
      .clk(clk),
      .rst_n(rst_n),
      .d(tile_next),
      .q(tile_en[k])
    );
  end

  // slot commands, one copy per feeder
  for (genvar f = 0; f < 2; f++) begin : g_slot
    (* keep *) kfdp_stall_copy #(
      .WIDTH(SLOT_W)
    ) u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .d(slot_load),
      .q(slot_copy[f])
    );

    assign slot_start[f] = slot_copy[f][0];
    assign slot_aux[f] = slot_copy[f][1];
    assign slot_row[f] = slot_copy[f][14:2];
    assign slot_group[f] = slot_copy[f][22:15];
    assign slot_shell[f] = slot_copy[f][23];
    assign slot_last[f] = slot_copy[f][24];
    assign slot_flush[f] = slot_copy[f][25];
    assign slot_drain[f] = slot_copy[f][26];
    assign slot_issue[f] = slot_copy[f][27];
    assign slot_south[f] = slot_copy[f][28];
  end

  // strip state
  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      busy <= 1'b0;
      running <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (strip_start) begin
        busy <= 1'b1;
      end
      if (launch) begin
        running <= 1'b1;
      end
      if (execute_q && now_drain) begin
        drained <= 1'b1;
      end
    end
  end

  assign strip_busy = busy;

  // strip end
  // out_idle is trusted only after the tiles have been quiet for three cycles, because
  // the last results reach the east feeder a few cycles after the tiles go idle
  assign quiet = drained & (inflight == '0) & ~issue_pending & ~tile_q;
  assign finish = busy & (quiet_cycles == 2'd3) & out_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  // bookkeeping clock, running only in a strip
  kfdp_clock_gate u_book_gate (
    .clk(clk),
    .enable(busy | strip_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(strip_clk)
  );

  // tile row credits
  kfdp_stall_credit u_north_credit (
    .clk(strip_clk),
    .rst_n(rst_n),
    .clear(strip_start),
    .tile_en(tile_q),
    .issue(issuing & ~issue_now_south),
    .shell(issue_now_shell),
    .free_next(north_free)
  );

  kfdp_stall_credit u_south_credit (
    .clk(strip_clk),
    .rst_n(rst_n),
    .clear(strip_start),
    .tile_en(tile_q),
    .issue(issuing & issue_now_south),
    .shell(issue_now_shell),
    .free_next(south_free)
  );

  // steps in flight
  always_ff @(posedge strip_clk) begin
    if (!rst_n || strip_start) begin
      inflight <= '0;
    end else if (issuing) begin
      inflight <= STEP_CYCLES;
    end else if (tile_q && inflight != '0) begin
      inflight <= inflight - 1'b1;
    end
  end

  assign inflight_more = inflight > INFLIGHT_W'(1);
  assign inflight_last = inflight == INFLIGHT_W'(1);

  // row padding
  always_ff @(posedge strip_clk) begin
    if (!rst_n || strip_start) begin
      pad_count <= PAD_FULL;
    end else if (starting_row) begin
      pad_count <= PAD_W'(1);
    end else if (out_q && pad_count != PAD_FULL) begin
      pad_count <= pad_count + 1'b1;
    end
  end

  // retirement of the last step of each row
  assign row_end_issue = issuing & issue_now_last;

  always_ff @(posedge strip_clk) begin
    if (!rst_n || strip_start) begin
      retire_active <= 1'b0;
      retire_count <= '0;
    end else if (row_end_issue) begin
      retire_active <= 1'b1;
      retire_count <= STEP_CYCLES;
    end else if (retire_active && tile_q) begin
      retire_count <= retire_count - 1'b1;
      if (retire_count == INFLIGHT_W'(1)) begin
        retire_active <= 1'b0;
      end
    end
  end

  assign retired = retire_active & tile_q & (retire_count == INFLIGHT_W'(1));

  // round trip to the returned store
  // group g of a row reads the result of group g of the row before, so a row starts
  // only once that result can be back for every g. At least G - 1 slots lie between
  // the last issue of the row before and any such read, so only the rest of the round
  // trip is waited for. This also keeps two row ends from being in flight at once.
  assign ending_row = execute_q & now_row_end;
  assign ends_waiting_next = ends_waiting + {1'b0, ending_row} - {1'b0, row_end_issue};
  assign round_free_next = row_end_issue ? (round_gap == '0) : ((round_count == '0) | ((round_count == ROUND_W'(1)) & out_q));
  assign round_ok = (ends_waiting_next == 2'd0) ? round_free_next : wide_strip;

  always_ff @(posedge strip_clk) begin
    if (strip_start) begin
      if (cfg_groups >= 9'(ROUND_TRIP)) begin
        round_gap <= '0;
      end else begin
        round_gap <= ROUND_W'(ROUND_TRIP) - ROUND_W'(cfg_groups);
      end
      wide_strip <= cfg_groups >= 9'(ROUND_TRIP + ISSUE_DELAY + 2);
    end
  end

  always_ff @(posedge strip_clk) begin
    if (!rst_n || strip_start) begin
      ends_waiting <= 2'd0;
      round_count <= '0;
    end else begin
      ends_waiting <= ends_waiting_next;
      if (row_end_issue) begin
        round_count <= round_gap;
      end else if (out_q && round_count != '0) begin
        round_count <= round_count - 1'b1;
      end
    end
  end

  // constant banks
  // rows 0 and 1 send no steps and count as retired from the start
  assign bank_start = running & ~bank_wait & ~banks_ready[1] & (bank_next_row <= last_row) & (bank_next_row < bank_allow_row);

  always_ff @(posedge strip_clk) begin
    if (strip_start) begin
      last_row <= {1'b0, cfg_rows} + 13'd3;
    end
  end

  always_ff @(posedge strip_clk) begin
    if (!rst_n || strip_start) begin
      bank_load <= 1'b0;
      bank_row <= '0;
      bank_wait <= 1'b0;
      bank_next_row <= '0;
      bank_allow_row <= 13'd4;
      banks_ready <= 2'd0;
    end else begin
      bank_load <= bank_start;
      if (bank_start) begin
        bank_wait <= 1'b1;
        bank_row <= bank_next_row;
      end
      if (bank_done) begin
        bank_wait <= 1'b0;
        bank_next_row <= bank_next_row + 13'd1;
      end
      if (retired) begin
        bank_allow_row <= bank_allow_row + 13'd1;
      end
      banks_ready <= banks_ready + {1'b0, bank_done} - {1'b0, starting_row};
    end
  end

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

  // own hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(front_q && !out_q)) else $error("kfdp_stall: front runs while the output is held");
      assert (out_en[0] || tile_en == '0) else $error("kfdp_stall: tile enabled while the output is held");
      assert (!(popping && in_count == 3'd0)) else $error("kfdp_stall: pop from an empty input buffer");
      assert (!(mat_pop && mat_avail == 2'd0)) else $error("kfdp_stall: material pop without a ready beat");
      assert (!(row_end_issue && retire_active)) else $error("kfdp_stall: two row ends in flight");
      assert (!(bank_done && !bank_wait)) else $error("kfdp_stall: bank_done without bank_load");
      assert (!busy || issue_next == coming_issue) else $error("kfdp_stall: feeder and controller disagree on an issue");
      assert (!(busy && coming_issue) || (issue_next_south == coming_south && issue_next_shell == coming_shell)) else $error("kfdp_stall: feeder and controller disagree on a tile row");
    end
  end
`endif

endmodule
