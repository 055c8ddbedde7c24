module kfdp_feeder_input
  import kfdp_pkg::*;
#(
  parameter int RING = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic            strip_start,
  input  logic [7:0]      group_last,
  input  logic [3:0]      left_groups,
  input  logic [8:0]      right_group,
  input  logic [12:0]     row_count,
  input  logic [12:0]     shell_row,
  input  logic            shell_on,
  input  logic            si_valid,
  output logic            si_ready,
  input  logic [SI_W-1:0] si_data,
  input  logic            front_en,
  input  logic            slot_start,
  input  logic            slot_aux,
  input  logic            slot_flush,
  output logic [SO_W-1:0] head_data,
  output logic [2:0]      in_count,
  output logic            mat_push,
  output logic [31:0]     mat_index
);

  localparam int POINTER_W = $clog2(RING);

  logic            input_clk;
  logic            pop;
  logic            ready_q;
  logic            push;
  logic            stage_valid;
  logic [SI_W-1:0] stage_data;
  logic            head_valid;
  logic            head_free;
  logic            head_from_ring;
  logic            head_from_stage;
  logic            ring_push;
  logic [2:0]      ring_count;
  logic [POINTER_W-1:0] ring_read;
  logic [POINTER_W-1:0] ring_write;
  logic [SO_W-1:0] ring [RING];
  logic [2:0]      count_next;
  logic            room;
  logic [12:0]     beat_row;
  logic [7:0]      beat_group;
  logic            beat_aux;
  logic            beat_side;
  logic            beat_shell;
  logic            row_end;
  logic            after_aux;
  logic [7:0]      after_group;
  logic [12:0]     after_row;
  logic            port_aux;
  logic [7:0]      port_group;
  logic [12:0]     port_row;
  logic            port_side;
  logic            port_shell;
  logic            port_last;
  logic            port_material;
  logic            active;
  logic            active_next;

  // the clock runs while a beat can arrive, wait in the stage or leave
  kfdp_clock_gate u_gate (
    .clk(clk),
    .enable(ready_q | stage_valid | pop | strip_start | mat_push | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  // si_ready falls with the asynchronous assertion of the reset port itself, so that the port
  // is not timed from the synchronizer in the middle of the spine. ready_q is low from the first
  // edge in reset until the synchronized reset ends, so the port reset's release never raises it.
  assign si_ready = ready_q & port_rst_n;
  assign pop = front_en & ~slot_flush & (slot_start | slot_aux);
  assign push = si_valid & ready_q & rst_n;

  // port stage
  // The stage takes si_data in every enabled cycle and only stage_valid follows si_valid, so
  // the port drives one register a bit and the enables of the head and the ring start from
  // stage_valid.
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge input_clk) begin
    stage_data <= si_data;
  end

  // staged beat classification
  assign beat_side = (beat_group < {4'd0, left_groups}) | ({1'b0, beat_group} >= right_group);
  assign beat_shell = beat_side | (shell_on & (beat_row >= shell_row));
  assign row_end = beat_group == group_last;
  assign after_aux = ~beat_aux & beat_shell;
  assign after_group = after_aux ? beat_group : (row_end ? 8'd0 : beat_group + 8'd1);
  assign after_row = (~after_aux & row_end) ? beat_row + 13'd1 : beat_row;

  always_ff @(posedge input_clk) begin
    if (!rst_n || strip_start) begin
      beat_row <= '0;
      beat_group <= '0;
      beat_aux <= 1'b0;
    end else if (stage_valid) begin
      beat_row <= after_row;
      beat_group <= after_group;
      beat_aux <= after_aux;
    end
  end

  // port beat classification
  // The beat at the port comes after the staged one, so it is classified from the staged beat's
  // successor. This keeps si_valid out of everything but the last gate before a few registers.
  assign port_aux = stage_valid ? after_aux : beat_aux;
  assign port_group = stage_valid ? after_group : beat_group;
  assign port_row = stage_valid ? after_row : beat_row;
  assign port_side = (port_group < {4'd0, left_groups}) | ({1'b0, port_group} >= right_group);
  assign port_shell = port_side | (shell_on & (port_row >= shell_row));
  assign port_last = (port_group == group_last) & (port_row == row_count + 13'd1) & (port_aux | ~port_shell);
  assign port_material = ~port_aux & (port_row >= 13'd2);
  assign active_next = active & ~(push & port_last);

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (strip_start) begin
      active <= 1'b1;
    end else begin
      active <= active_next;
    end
  end

  // material indices of state beats that issue
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      mat_push <= 1'b0;
    end else begin
      mat_push <= push & port_material;
    end
  end

  // read only in the cycle after a push, when mat_push is high
  assign mat_index = stage_data[SI_W-1:SO_W];

  // head register and ring
  assign head_free = ~head_valid | pop;
  assign head_from_ring = head_free & (ring_count != 3'd0);
  assign head_from_stage = head_free & (ring_count == 3'd0) & stage_valid;
  assign ring_push = stage_valid & ~head_from_stage;
  assign count_next = in_count + {2'd0, stage_valid} - {2'd0, pop};
  // A beat that si_ready lets in reaches the buffer two edges after it is taken, so the count
  // after the edge, the staged beat of the next cycle and that beat must all fit.
  assign room = push ? (count_next < 3'(RING)) : (count_next < 3'(RING + 1));

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
      in_count <= '0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= ~head_free | head_from_ring | head_from_stage;
      ring_count <= ring_count + {2'd0, ring_push} - {2'd0, head_from_ring};
      if (head_from_ring) begin
        ring_read <= (ring_read == POINTER_W'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == POINTER_W'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      in_count <= count_next;
      ready_q <= (active_next | strip_start) & room;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring || head_from_stage) begin
      head_data <= head_from_ring ? ring[ring_read] : stage_data[SO_W-1:0];
    end
  end

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic [SO_W-1:0] entry;

    always_ff @(posedge clk) begin
      if (ring_push && ring_write == POINTER_W'(e)) begin
        entry <= stage_data[SO_W-1:0];
      end
    end

    assign ring[e] = entry;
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

  // buffer hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(pop && !head_valid)) else $error("kfdp_feeder_input: pop of an empty buffer");
      assert (!(ring_push && ring_count == 3'(RING))) else $error("kfdp_feeder_input: ring overflow");
    end
  end
`endif

endmodule
