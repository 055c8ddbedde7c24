module kfdp_feeder_output
  import kfdp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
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
  localparam int SELECT_COPIES = 16;
  localparam int GROUP_W = SO_W / SELECT_COPIES;

  logic            ring_clk;
  logic            push_state;
  logic            push_aux;
  logic            load;
  logic            load_target;
  logic            filled;
  logic            out_full;
  logic            out_spare;
  logic            out_ptr;
  (* keep *) logic [SELECT_COPIES-1:0] out_select;
  logic [SO_W-1:0] out_beat [2];
  logic [2:0]      count;
  logic [2:0]      count_next;
  logic [1:0]      read_ptr;
  logic [1:0]      write_ptr;
  logic [1:0]      second_ptr;
  logic [SO_W-1:0] ring [DEPTH];

  // Results enter the ring straight from the lanes' result registers. An auxiliary beat is
  // always older than a state beat of the same cycle.
  assign push_aux = out_en & aux_valid;
  assign push_state = out_en & state_valid;
  assign count_next = count + {2'd0, push_aux} + {2'd0, push_state} - {2'd0, load};
  assign second_ptr = write_ptr + 2'd1;

  kfdp_clock_gate u_gate (
    .clk(clk),
    .enable(out_en | filled | out_full | ~rst_n),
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
      if (load) begin
        read_ptr <= read_ptr + 2'd1;
      end
      write_ptr <= write_ptr + {1'b0, push_aux} + {1'b0, push_state};
    end
  end

  // one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_ring
    logic            first_here;
    logic            second_here;
    logic            entry_clk;
    logic [SO_W-1:0] entry;

    assign first_here = (push_aux | push_state) & (write_ptr == 2'(e));
    assign second_here = push_aux & push_state & (second_ptr == 2'(e));

    kfdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(first_here | second_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= (push_aux && !second_here) ? aux_beat : state_beat;
    end

    assign ring[e] = entry;
  end

  // output registers
  // Two registers take turns at the port. out_ptr selects the one presented, and the other
  // takes the ring's oldest beat whenever it is free, so the loads follow only registers and
  // so_ready reaches no more than out_ptr, out_full, out_spare and the select copies.
  assign load = filled & ~out_spare;
  assign load_target = out_ptr ^ out_full;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_spare <= 1'b0;
      out_ptr <= 1'b0;
    end else begin
      out_full <= load | out_spare | (out_full & ~so_ready);
      out_spare <= out_full & (out_spare | load) & ~so_ready;
      out_ptr <= out_ptr ^ (out_full & so_ready);
    end
  end

  // Each group of so_data bits has its own copy of out_ptr, placed beside the group's pins, so
  // that the port multiplexer's select does not cross the east edge. keep stops synthesis from
  // merging the copies back into one register.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_select <= '0;
    end else if (out_full && so_ready) begin
      out_select <= ~out_select;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_out
    logic            out_clk;
    logic [SO_W-1:0] beat;

    kfdp_clock_gate u_out_gate (
      .clk(clk),
      .enable(load & (load_target == 1'(e))),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      beat <= ring[read_ptr];
    end

    assign out_beat[e] = beat;
  end

  // so_valid falls with the asynchronous assertion of the reset port itself. out_full is low
  // from the first edge in reset until the synchronized reset ends, so the port reset's release
  // never raises it.
  assign so_valid = out_full & port_rst_n;

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_port
    assign so_data[g*GROUP_W +: GROUP_W] = out_select[g] ? out_beat[1][g*GROUP_W +: GROUP_W] : out_beat[0][g*GROUP_W +: GROUP_W];
  end

  // hold and idle status
  // The hold stops pushes from the second cycle after the count that raises it. Those two cycles
  // push at most three beats, because a cycle with an auxiliary and a state beat is never followed
  // by another, so from a count of one the ring needs four entries. The output registers only
  // take beats out of the ring earlier, so they never raise the count. The idle flag waits for
  // both registers to be seen empty, which keeps so_ready out of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_hold_req <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      out_hold_req <= count_next >= 3'd2;
      out_idle <= ~results_pending & (count_next == 3'd0) & ~filled & ~out_full;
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

  // ring hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (count_next <= 3'(DEPTH)) else $error("kfdp_feeder_output: output buffer overflow");
      assert (out_full || !out_spare) else $error("kfdp_feeder_output: spare register ahead of the presented one");
      assert (out_select == {SELECT_COPIES{out_ptr}}) else $error("kfdp_feeder_output: port select copies differ");
    end
  end
`endif

endmodule
