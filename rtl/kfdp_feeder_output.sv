module kfdp_feeder_output
  import kfdp_pkg::*;
(
  input  logic            clk,
  input  logic            out_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            out_en,
  input  logic            state_valid,
  input  logic [SO_W-1:0] state_beat,
  input  logic            aux_valid,
  input  logic [SO_W-1:0] aux_beat,
  input  logic            results_pending,
  output logic            so_valid,
  input  logic            so_ready,
  output logic [SO_W-1:0] so_data,
  output logic            out_hold_req,
  output logic            out_idle
);

  localparam int DEPTH = 4;

  logic            ring_clk;
  logic            state_q;
  logic            aux_q;
  logic [SO_W-1:0] state_data;
  logic [SO_W-1:0] aux_data;
  logic            push_state;
  logic            push_aux;
  logic            pop;
  logic            filled;
  logic [2:0]      count;
  logic [2:0]      count_next;
  logic [1:0]      read_ptr;
  logic [1:0]      write_ptr;
  logic [1:0]      second_ptr;
  logic [SO_W-1:0] ring [DEPTH];

  // assembly stage, level with the results of lanes 0 and 1 from the west
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      state_q <= 1'b0;
      aux_q <= 1'b0;
    end else begin
      state_q <= state_valid;
      aux_q <= aux_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    state_data <= state_beat;
    aux_data <= aux_beat;
  end

  // an auxiliary beat is always older than a state beat of the same cycle
  assign push_aux = out_en & aux_q;
  assign push_state = out_en & state_q;
  assign pop = so_valid & so_ready;
  assign count_next = count + {2'd0, push_aux} + {2'd0, push_state} - {2'd0, pop};
  assign second_ptr = write_ptr + 2'd1;

  kfdp_clock_gate u_gate (
    .clk(clk),
    .enable(out_en | filled | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      count <= '0;
      filled <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      count <= count_next;
      filled <= count_next != 3'd0;
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      write_ptr <= write_ptr + {1'b0, push_aux} + {1'b0, push_state};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_ring
    always_ff @(posedge ring_clk) begin
      if (push_aux && write_ptr == 2'(e)) begin
        ring[e] <= aux_data;
      end else if (push_state && write_ptr == 2'(e)) begin
        ring[e] <= state_data;
      end else if (push_aux && push_state && second_ptr == 2'(e)) begin
        ring[e] <= state_data;
      end
    end
  end

  assign so_valid = filled & rst_n;
  assign so_data = ring[read_ptr];

  // hold and idle status
  // up to three beats can still arrive before a hold raised here stops the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_hold_req <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      out_hold_req <= count_next >= 3'(DEPTH - 2);
      out_idle <= ~results_pending & ~state_q & ~aux_q & (count_next == 3'd0);
    end
  end

  // ring hazards
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 3'(DEPTH)) else $error("kfdp_feeder_output: output buffer overflow");
    end
  end

endmodule
