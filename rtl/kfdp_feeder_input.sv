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
  logic            head_valid;
  logic            head_free;
  logic            head_from_ring;
  logic            head_from_port;
  logic            ring_push;
  logic [2:0]      ring_count;
  logic [POINTER_W-1:0] ring_read;
  logic [POINTER_W-1:0] ring_write;
  logic [SO_W-1:0] ring [RING];
  logic [2:0]      count_next;
  logic [12:0]     beat_row;
  logic [7:0]      beat_group;
  logic            beat_aux;
  logic            active;
  logic            beat_side;
  logic            beat_shell;
  logic            row_end;
  logic            strip_end;
  logic            advance;
  logic            active_next;

  // the clock runs while a beat can arrive or leave
  kfdp_clock_gate u_gate (
    .clk(clk),
    .enable(ready_q | pop | strip_start | mat_push | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  // si_ready falls with the asynchronous assertion of the reset port itself, so that the port
  // is not timed from the synchronizer in the middle of the spine. ready_q is low from the first
  // edge in reset until the synchronized reset ends, so the port reset's release never raises it.
  assign si_ready = ready_q & port_rst_n;
  assign pop = front_en & ~slot_flush & (slot_start | slot_aux);
  assign push = si_valid & ready_q & rst_n;

  // beat classification
  assign beat_side = (beat_group < {4'd0, left_groups}) | ({1'b0, beat_group} >= right_group);
  assign beat_shell = beat_side | (shell_on & (beat_row >= shell_row));
  assign row_end = beat_group == group_last;
  assign strip_end = row_end & (beat_row == row_count + 13'd1);
  assign advance = push & (beat_aux | ~beat_shell);
  assign active_next = active & ~(advance & strip_end);

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      beat_row <= '0;
      beat_group <= '0;
      beat_aux <= 1'b0;
      active <= 1'b0;
    end else if (strip_start) begin
      beat_row <= '0;
      beat_group <= '0;
      beat_aux <= 1'b0;
      active <= 1'b1;
    end else if (push) begin
      beat_aux <= ~beat_aux & beat_shell;
      active <= active_next;
      if (advance) begin
        beat_group <= row_end ? 8'd0 : beat_group + 8'd1;
        beat_row <= row_end ? beat_row + 13'd1 : beat_row;
      end
    end
  end

  // material indices of state beats that issue
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      mat_push <= 1'b0;
    end else begin
      mat_push <= push & ~beat_aux & (beat_row >= 13'd2);
    end
  end

  // read only in the cycle after a push, when mat_push is high
  always_ff @(posedge input_clk) begin
    mat_index <= si_data[SI_W-1:SO_W];
  end

  // head register and ring
  assign head_free = ~head_valid | pop;
  assign head_from_ring = head_free & (ring_count != 3'd0);
  assign head_from_port = head_free & (ring_count == 3'd0) & push;
  assign ring_push = push & ~head_from_port;
  assign count_next = in_count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
      in_count <= '0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= ~head_free | head_from_ring | head_from_port;
      ring_count <= ring_count + {2'd0, ring_push} - {2'd0, head_from_ring};
      if (head_from_ring) begin
        ring_read <= (ring_read == POINTER_W'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == POINTER_W'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      in_count <= count_next;
      ready_q <= (active_next | strip_start) & (count_next < 3'(RING + 1));
    end
  end

  // The head and the ring take the port's beat through a register enable and not a clock gate,
  // because an enable that follows si_valid arrives after the early clock of a gate whose
  // registers span the spine.
  always_ff @(posedge clk) begin
    if (head_from_ring || head_from_port) begin
      head_data <= head_from_ring ? ring[ring_read] : si_data[SO_W-1:0];
    end
  end

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic [SO_W-1:0] entry;

    always_ff @(posedge clk) begin
      if (ring_push && ring_write == POINTER_W'(e)) begin
        entry <= si_data[SO_W-1:0];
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
