// kfdp_feeder_input_mutant is written for the proof by sed from kfdp_feeder_input, with the
// input stage's gate enable tied to 1. Each copy drives its own material cache, because
// mat_index is meaningful only with mat_push and the cache is its one reader. The fakeram
// below also serves only the proof.
module kfdp_feeder_gate_miter
  import kfdp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            strip_start,
  input  logic [7:0]      group_last,
  input  logic [3:0]      left_groups,
  input  logic [8:0]      right_group,
  input  logic [12:0]     row_count,
  input  logic [12:0]     shell_row,
  input  logic            shell_on,
  input  logic            si_valid,
  input  logic [SI_W-1:0] si_data,
  input  logic            front_en,
  input  logic            slot_start,
  input  logic            slot_aux,
  input  logic            slot_flush,
  input  logic            mat_we,
  input  logic [7:0]      mat_addr,
  input  logic [127:0]    mat_wdata,
  input  logic            mat_pop,
  input  logic [127:0]    table_word
);

  logic            given_si_ready;
  logic [SO_W-1:0] given_head_data;
  logic [2:0]      given_in_count;
  logic            given_mat_push;
  logic [31:0]     given_mat_index;
  logic [1:0]      given_mat_avail;
  logic [511:0]    given_mat_coef;
  logic            mutant_si_ready;
  logic [SO_W-1:0] mutant_head_data;
  logic [2:0]      mutant_in_count;
  logic            mutant_mat_push;
  logic [31:0]     mutant_mat_index;
  logic [1:0]      mutant_mat_avail;
  logic [511:0]    mutant_mat_coef;

  // input stage and its mutant
  kfdp_feeder_input u_given (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .group_last(group_last),
    .left_groups(left_groups),
    .right_group(right_group),
    .row_count(row_count),
    .shell_row(shell_row),
    .shell_on(shell_on),
    .si_valid(si_valid),
    .si_ready(given_si_ready),
    .si_data(si_data),
    .front_en(front_en),
    .slot_start(slot_start),
    .slot_aux(slot_aux),
    .slot_flush(slot_flush),
    .head_data(given_head_data),
    .in_count(given_in_count),
    .mat_push(given_mat_push),
    .mat_index(given_mat_index)
  );

  kfdp_feeder_input_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .group_last(group_last),
    .left_groups(left_groups),
    .right_group(right_group),
    .row_count(row_count),
    .shell_row(shell_row),
    .shell_on(shell_on),
    .si_valid(si_valid),
    .si_ready(mutant_si_ready),
    .si_data(si_data),
    .front_en(front_en),
    .slot_start(slot_start),
    .slot_aux(slot_aux),
    .slot_flush(slot_flush),
    .head_data(mutant_head_data),
    .in_count(mutant_in_count),
    .mat_push(mutant_mat_push),
    .mat_index(mutant_mat_index)
  );

  // material caches
  kfdp_coef_cache u_given_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .strip_start(strip_start),
    .mat_we(mat_we),
    .mat_addr(mat_addr),
    .mat_wdata(mat_wdata),
    .mat_push(given_mat_push),
    .mat_index(given_mat_index),
    .mat_pop(mat_pop),
    .mat_avail(given_mat_avail),
    .mat_coef(given_mat_coef)
  );

  kfdp_coef_cache u_mutant_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .strip_start(strip_start),
    .mat_we(mat_we),
    .mat_addr(mat_addr),
    .mat_wdata(mat_wdata),
    .mat_push(mutant_mat_push),
    .mat_index(mutant_mat_index),
    .mat_pop(mat_pop),
    .mat_avail(mutant_mat_avail),
    .mat_coef(mutant_mat_coef)
  );

  // functional mode
  // Assume scan_en low, as the chip must hold it outside shift. In the netlist a high scan_en
  // also switches every flop to its scan input, which the RTL does not model.
  always_comb begin
    assume (!scan_en);
  end

  // input stage outputs
  always_comb begin
    assert (given_si_ready == mutant_si_ready);
    assert (given_head_data == mutant_head_data);
    assert (given_in_count == mutant_in_count);
    assert (given_mat_push == mutant_mat_push);
    assert (!given_mat_push || given_mat_index == mutant_mat_index);
  end

  // cache outputs and material table pins
  always_comb begin
    assert (given_mat_avail == mutant_mat_avail);
    assert (given_mat_coef == mutant_mat_coef);
    assert (u_given_cache.u_table.chip_en == u_mutant_cache.u_table.chip_en);
    assert (u_given_cache.u_table.macro_we == u_mutant_cache.u_table.macro_we);
    assert (!u_given_cache.u_table.chip_en || u_given_cache.u_table.addr == u_mutant_cache.u_table.addr);
    assert (!u_given_cache.u_table.macro_we || u_given_cache.u_table.write_data == u_mutant_cache.u_table.write_data);
    assert (u_given_cache.u_table.read_pending == u_mutant_cache.u_table.read_pending);
  end

  // input stage state
  // The state assertions are not needed for equivalence itself. They make the property
  // inductive, so that k-induction closes at a small depth.
  always_comb begin
    assert (u_given.ready_q == u_mutant.ready_q);
    assert (u_given.stage_valid == u_mutant.stage_valid);
    assert (!u_given.stage_valid || u_given.stage_data == u_mutant.stage_data);
    assert (u_given.active == u_mutant.active);
    assert (u_given.beat_row == u_mutant.beat_row);
    assert (u_given.beat_group == u_mutant.beat_group);
    assert (u_given.beat_aux == u_mutant.beat_aux);
    assert (u_given.head_valid == u_mutant.head_valid);
    assert (u_given.ring_count == u_mutant.ring_count);
    assert (u_given.ring_read == u_mutant.ring_read);
    assert (u_given.ring_write == u_mutant.ring_write);
    for (int e = 0; e < 4; e++) begin
      assert (u_given.ring[e] == u_mutant.ring[e]);
    end
  end

  // input stage invariants
  // Where the gate holds the stage, these leave the ungated copy nothing to load but si_data.
  always_comb begin
    assert (u_given.ring_count == 3'd0 || u_given.head_valid);
    assert (!u_given.mat_push || u_given.stage_valid);
    assert (u_given.stage_valid || u_given.ready_q == (u_given.active && u_given.in_count < 3'd5));
  end

  // cache state
  always_comb begin
    assert (u_given_cache.tag_valid == u_mutant_cache.tag_valid);
    assert (u_given_cache.data_valid == u_mutant_cache.data_valid);
    assert (u_given_cache.victim == u_mutant_cache.victim);
    assert (u_given_cache.queued == u_mutant_cache.queued);
    assert (u_given_cache.held == u_mutant_cache.held);
    assert (u_given_cache.head == u_mutant_cache.head);
    assert (u_given_cache.look == u_mutant_cache.look);
    assert (u_given_cache.tail == u_mutant_cache.tail);
    assert (u_given_cache.waiting == u_mutant_cache.waiting);
    assert (u_given_cache.waiting_any == u_mutant_cache.waiting_any);
    assert (u_given_cache.waiting_any == (u_given_cache.waiting != 4'd0));
    assert (!u_given_cache.waiting_any || u_given_cache.wait_beat == u_mutant_cache.wait_beat);
    assert (!u_given_cache.waiting_any || u_given_cache.wait_same == u_mutant_cache.wait_same);
    assert (u_given_cache.fill_valid == u_mutant_cache.fill_valid);
    assert (u_given_cache.fill_arrive == u_mutant_cache.fill_arrive);
    assert (u_given_cache.fill_entry == u_mutant_cache.fill_entry);
    assert (u_given_cache.fill_arrive_entry == u_mutant_cache.fill_arrive_entry);
    assert (u_given_cache.u_table.macro_out == u_mutant_cache.u_table.macro_out);
    assert (u_given_cache.u_table.read_data == u_mutant_cache.u_table.read_data);
    for (int e = 0; e < 8; e++) begin
      assert (u_given_cache.tag[e] == u_mutant_cache.tag[e]);
      assert (u_given_cache.data[e] == u_mutant_cache.data[e]);
    end
    for (int q = 0; q < 8; q++) begin
      assert (u_given_cache.beat_index[q] == u_mutant_cache.beat_index[q]);
      assert (u_given_cache.beat_same[q] == u_mutant_cache.beat_same[q]);
      assert (u_given_cache.beat_use[q] == u_mutant_cache.beat_use[q]);
      for (int l = 0; l < LANES; l++) begin
        assert (u_given_cache.beat_slot[q][l] == u_mutant_cache.beat_slot[q][l]);
      end
    end
  end

endmodule

// Both caches read the same free word in every cycle. Their table pins are asserted equal
// above, so the real macro would return the same data to both.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  always_ff @(posedge clk) begin
    rd_out <= kfdp_feeder_gate_miter.table_word;
  end

endmodule
