module kfdp_stall_seq
  import kfdp_pkg::*;
#(
  parameter int ISSUE_DELAY = FRONT_LATENCY,
  parameter int SLOT_W = 29
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [8:0]        cfg_groups,
  input  logic [11:0]       cfg_rows,
  input  logic [5:0]        cfg_shell,
  input  logic              strip_start,
  input  logic              launch,
  input  logic              clear,
  input  logic              front_en,
  input  logic              execute,
  output logic              now_valid,
  output logic              now_pop,
  output logic              now_mat,
  output logic              now_row_start,
  output logic              now_drain,
  output logic              now_row_end,
  output logic              after_valid,
  output logic              after_pop,
  output logic              after_mat,
  output logic              after_row_start,
  output logic              issue_now,
  output logic              issue_now_south,
  output logic              issue_now_shell,
  output logic              issue_now_last,
  output logic              issue_after,
  output logic              issue_after_south,
  output logic              issue_after_shell,
  output logic              issue_queued,
  output logic              issue_pending,
  output logic [SLOT_W-1:0] slot_next
);

  typedef struct packed {
    logic        valid;
    logic        start;
    logic        aux;
    logic        drain;
    logic [12:0] row;
    logic [7:0]  group;
    logic        shell;
    logic        last;
    logic        flush;
    logic        issue;
    logic        south;
    logic        stress_bottom;
    logic        velocity_bottom;
    logic        final_slot;
    logic        pop;
    logic        mat;
    logic        row_start;
    logic        row_end;
    logic [3:0]  prev;
  } slot_t;

  // prev holds the preceding slot as {issue, south, shell, last}
  localparam int PREV_ISSUE = 3;
  localparam int PREV_SOUTH = 2;
  localparam int PREV_SHELL = 1;
  localparam int PREV_LAST = 0;

  logic        seq_clk;
  logic        shift;
  logic        load;
  // final_slot and the bottom flags are read only in the lookahead slot
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t       now_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t       after_slot;
  slot_t       first_slot;
  slot_t       following;
  logic [SLOT_W-1:0] now_fields;
  logic [SLOT_W-1:0] after_fields;
  logic [7:0]  last_group;
  logic [3:0]  shell_groups;
  logic [8:0]  right_group;
  logic [12:0] flush_row;
  logic [12:0] last_row;
  logic [12:0] stress_bottom_row;
  logic [12:0] velocity_bottom_row;
  logic [7:0]  group_step;
  logic [12:0] row_step;
  logic [7:0]  next_group;
  logic [12:0] next_row;
  logic        next_side;
  logic        next_stress_bottom;
  logic        next_velocity_bottom;
  logic        next_shell;
  logic        next_flush;
  logic        next_issue;
  logic        next_last;
  logic [4*ISSUE_DELAY-1:0] delay_line;
  logic [4*ISSUE_DELAY+7:0] taps;
  logic [ISSUE_DELAY+1:0]   tap_issue;
  logic [3:0]               entering;
  logic [4*ISSUE_DELAY-1:0] delay_next;
  logic                     prev_taken;

  assign shift = execute | (~now_slot.valid & after_slot.valid);
  assign load = strip_start | launch | clear | shift | front_en;

  kfdp_clock_gate u_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(seq_clk)
  );

  // strip constants
  always_ff @(posedge seq_clk) begin
    if (strip_start) begin
      last_group <= cfg_groups[7:0] - 8'd1;
      shell_groups <= cfg_shell[5:2];
      right_group <= cfg_groups - {5'd0, cfg_shell[5:2]};
      flush_row <= {1'b0, cfg_rows} + 13'd2;
      last_row <= {1'b0, cfg_rows} + 13'd3;
      if (cfg_shell == 6'd0) begin
        stress_bottom_row <= {1'b0, cfg_rows} + 13'd4;
        velocity_bottom_row <= {1'b0, cfg_rows} + 13'd4;
      end else if ({6'd0, cfg_shell} > cfg_rows) begin
        stress_bottom_row <= 13'd2;
        velocity_bottom_row <= 13'd4;
      end else begin
        stress_bottom_row <= {1'b0, cfg_rows} - {7'd0, cfg_shell} + 13'd2;
        velocity_bottom_row <= {1'b0, cfg_rows} - {7'd0, cfg_shell} + 13'd4;
      end
    end
  end

  // first slot of a strip
  always_comb begin
    first_slot = '0;
    first_slot.valid = 1'b1;
    first_slot.start = 1'b1;
    first_slot.last = last_group == 8'd0;
    first_slot.shell = shell_groups != 4'd0;
    first_slot.pop = 1'b1;
    first_slot.row_start = 1'b1;
  end

  // slot after the one in after_slot
  assign group_step = after_slot.group + 8'd1;
  assign row_step = after_slot.row + 13'd1;
  assign next_group = after_slot.last ? 8'd0 : group_step;
  assign next_row = after_slot.last ? row_step : after_slot.row;
  assign next_side = (next_group < {4'd0, shell_groups}) | ({1'b0, next_group} >= right_group);
  assign next_flush = after_slot.flush | (after_slot.last & (row_step == flush_row));
  assign next_issue = after_slot.issue | (after_slot.last & (after_slot.row == 13'd1));
  assign next_last = next_group == last_group;

  // bottom shell rows by r and by q
  // r leaves the strip at the flush rows, so its flag clears there. q stays in the strip to
  // the last beat row, so its flag holds once set.
  assign next_stress_bottom = (after_slot.stress_bottom | (after_slot.last & (row_step == stress_bottom_row))) & ~next_flush;
  assign next_velocity_bottom = after_slot.velocity_bottom | (after_slot.last & (row_step == velocity_bottom_row));
  assign next_shell = next_side | next_stress_bottom | next_velocity_bottom;

  always_comb begin
    following = '0;
    following.valid = 1'b1;
    if (after_slot.start && after_slot.shell) begin
      following = after_slot;
      following.start = 1'b0;
      following.aux = 1'b1;
      following.pop = ~after_slot.flush;
      following.mat = 1'b0;
      following.row_start = 1'b0;
      following.row_end = after_slot.last & after_slot.issue;
      following.prev = '0;
    end else if ((after_slot.start || after_slot.aux) && !after_slot.drain) begin
      following.start = 1'b1;
      following.prev = {after_slot.issue, after_slot.south, after_slot.shell, after_slot.last};
      if (after_slot.final_slot) begin
        following.drain = 1'b1;
        following.flush = 1'b1;
      end else begin
        following.row = next_row;
        following.group = next_group;
        following.last = next_last;
        following.flush = next_flush;
        following.issue = next_issue;
        following.stress_bottom = next_stress_bottom;
        following.velocity_bottom = next_velocity_bottom;
        following.shell = next_shell;
        following.final_slot = next_last & (next_row == last_row);
        following.south = after_slot.south ^ after_slot.issue;
        following.pop = ~next_flush;
        following.mat = next_issue & ~next_flush;
        following.row_start = after_slot.last;
        following.row_end = next_last & next_issue & ~next_shell;
      end
    end
  end

  // two-slot lookahead
  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear) begin
      now_slot <= '0;
      after_slot <= '0;
    end else if (launch) begin
      after_slot <= first_slot;
    end else if (shift) begin
      now_slot <= after_slot;
      if (after_slot.valid) begin
        after_slot <= following;
      end
    end
  end

  // slot command fields for the feeder copies
  assign now_fields = {
    now_slot.south,
    now_slot.issue,
    now_slot.drain,
    now_slot.flush,
    now_slot.last,
    now_slot.shell,
    now_slot.group,
    now_slot.row,
    now_slot.aux,
    now_slot.start
  };

  assign after_fields = {
    after_slot.south,
    after_slot.issue,
    after_slot.drain,
    after_slot.flush,
    after_slot.last,
    after_slot.shell,
    after_slot.group,
    after_slot.row,
    after_slot.aux,
    after_slot.start
  };

  always_comb begin
    slot_next = now_fields;
    if (clear) begin
      slot_next = '0;
    end else if (shift && !launch) begin
      slot_next = after_fields;
    end
  end

  // issue history by front cycle
  // a slot enters the line in the first front cycle after it and its packets issue
  // ISSUE_DELAY front cycles later, so tap ISSUE_DELAY + 1 holds the issue of the coming
  // front cycle. The last slot of a row enters in the first empty front cycle when the
  // next row has to wait.
  assign taps = {delay_line, now_slot.prev, after_slot.prev};
  assign entering = (front_en && !prev_taken) ? now_slot.prev : '0;

  if (ISSUE_DELAY == 1) begin : g_line_short
    assign delay_next = entering;
  end else begin : g_line_long
    assign delay_next = {taps[4*ISSUE_DELAY+3:8], entering};
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear) begin
      delay_line <= '0;
      prev_taken <= 1'b0;
    end else if (front_en) begin
      delay_line <= delay_next;
      prev_taken <= ~execute;
    end
  end

  for (genvar j = 0; j <= ISSUE_DELAY + 1; j++) begin : g_pending
    assign tap_issue[j] = taps[4*j+PREV_ISSUE];
  end

  assign issue_pending = |tap_issue;

  // issues that empty front cycles can still bring out
  always_comb begin
    issue_queued = front_en ? entering[PREV_ISSUE] : tap_issue[ISSUE_DELAY+1];
    if (execute) begin
      issue_queued = issue_queued | tap_issue[0];
    end else if (!front_en && !prev_taken) begin
      issue_queued = issue_queued | tap_issue[1];
    end
    for (int j = 2; j <= ISSUE_DELAY; j++) begin
      issue_queued = issue_queued | tap_issue[j];
    end
  end

  assign issue_now = taps[4*(ISSUE_DELAY+1)+PREV_ISSUE];
  assign issue_now_south = taps[4*(ISSUE_DELAY+1)+PREV_SOUTH];
  assign issue_now_shell = taps[4*(ISSUE_DELAY+1)+PREV_SHELL];
  assign issue_now_last = taps[4*(ISSUE_DELAY+1)+PREV_LAST];

  if (ISSUE_DELAY == 1) begin : g_after_short
    assign issue_after = entering[PREV_ISSUE];
    assign issue_after_south = entering[PREV_SOUTH];
    assign issue_after_shell = entering[PREV_SHELL];
  end else begin : g_after_long
    assign issue_after = taps[4*ISSUE_DELAY+PREV_ISSUE];
    assign issue_after_south = taps[4*ISSUE_DELAY+PREV_SOUTH];
    assign issue_after_shell = taps[4*ISSUE_DELAY+PREV_SHELL];
  end

  assign now_valid = now_slot.valid;
  assign now_pop = now_slot.pop;
  assign now_mat = now_slot.mat;
  assign now_row_start = now_slot.row_start;
  assign now_drain = now_slot.drain;
  assign now_row_end = now_slot.row_end;
  assign after_valid = after_slot.valid;
  assign after_pop = after_slot.pop;
  assign after_mat = after_slot.mat;
  assign after_row_start = after_slot.row_start;

endmodule
