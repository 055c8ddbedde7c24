module kfdp_coef_cache
  import kfdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         strip_start,
  input  logic         mat_we,
  input  logic [7:0]   mat_addr,
  input  logic [127:0] mat_wdata,
  input  logic         mat_push,
  input  logic [31:0]  mat_index,
  input  logic         mat_pop,
  output logic [1:0]   mat_avail,
  output logic [511:0] mat_coef
);

  localparam int ENTRIES = 8;
  localparam int DEPTH = 8;

  // cache entries
  logic [7:0]          tag [ENTRIES];
  logic [ENTRIES-1:0]  tag_valid;
  logic [ENTRIES-1:0]  data_valid;
  logic [127:0]        data [ENTRIES];
  logic [ENTRIES-1:0]  data_clk;
  logic [ENTRIES-1:0]  fill_write;
  logic [ENTRIES-1:0]  data_ready;
  logic [2:0]          victim;

  // beat queue in push order
  logic [31:0]         beat_index [DEPTH];
  logic [5:0]          beat_same [DEPTH];
  logic [2:0]          beat_slot [DEPTH][LANES];
  logic [ENTRIES-1:0]  beat_use [DEPTH];
  logic [DEPTH-1:0]    queued;
  logic [DEPTH-1:0]    held;
  logic [DEPTH-1:0]    ready;
  logic [2:0]          head;
  logic [2:0]          look;
  logic [2:0]          tail;

  // lookup
  logic [7:0]          look_index [LANES];
  logic [5:0]          look_same;
  logic [3:0]          waiting;
  logic [3:0]          waiting_next;
  logic                waiting_any;
  logic [31:0]         wait_beat;
  logic [5:0]          wait_same;
  logic                look_valid;
  logic [31:0]         look_beat;
  logic [LANES-1:0]    lane_hit;
  logic [2:0]          lane_entry [LANES];
  logic [LANES-1:0]    lane_new;
  logic [ENTRIES-1:0]  hit_mask;
  logic [ENTRIES-1:0]  in_use;
  logic [7:0]          miss_index;
  logic                any_miss;
  logic                single_miss;
  logic                victim_busy;
  logic                allocate;
  logic                resolve;
  logic [5:0]          push_same;

  // refill
  logic                table_read;
  logic [7:0]          table_addr;
  logic [127:0]        table_data;
  logic                fill_valid;
  logic [2:0]          fill_entry;
  logic                fill_arrive;
  logic [2:0]          fill_arrive_entry;
  logic [ENTRIES-1:0]  fill_soon;

  // output
  logic [2:0]          next_head;
  logic [2:0]          second_head;
  logic [1:0]          avail_next;
  logic                coef_clk;

  // material table
  // the refill read goes out in the lookup cycle and is kept only if the entry was allocated
  assign table_read = look_valid & any_miss & ~mat_we;
  assign table_addr = mat_we ? mat_addr : miss_index;

  kfdp_sram_256x128 u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read_en(table_read),
    .write_en(mat_we),
    .addr(table_addr),
    .write_data(mat_wdata),
    .read_data(table_data)
  );

  // lanes of one beat that share an index
  assign push_same[0] = mat_index[7:0] == mat_index[15:8];
  assign push_same[1] = mat_index[7:0] == mat_index[23:16];
  assign push_same[2] = mat_index[7:0] == mat_index[31:24];
  assign push_same[3] = mat_index[15:8] == mat_index[23:16];
  assign push_same[4] = mat_index[15:8] == mat_index[31:24];
  assign push_same[5] = mat_index[23:16] == mat_index[31:24];

  // tag compare of the oldest waiting beat, or of the beat pushed in this cycle
  // when none waits, which saves the queue write ahead of a refill
  assign look_valid = waiting_any | mat_push;
  assign look_beat = waiting_any ? wait_beat : mat_index;
  assign look_same = waiting_any ? wait_same : push_same;
  assign waiting_next = waiting + {3'd0, mat_push} - {3'd0, resolve};

  always_ff @(posedge clk) begin
    if (!rst_n || strip_start) begin
      waiting <= '0;
      waiting_any <= 1'b0;
    end else begin
      waiting <= waiting_next;
      waiting_any <= waiting_next != 4'd0;
    end
  end

  // the oldest waiting beat is copied out of the queue a cycle ahead
  always_ff @(posedge clk) begin
    if (!waiting_any || (resolve && waiting == 4'd1)) begin
      wait_beat <= mat_index;
      wait_same <= push_same;
    end else if (resolve) begin
      wait_beat <= beat_index[look + 3'd1];
      wait_same <= beat_same[look + 3'd1];
    end
  end

  always_comb begin
    hit_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      look_index[l] = look_beat[8*l +: 8];
      lane_hit[l] = 1'b0;
      lane_entry[l] = victim;
      for (int e = 0; e < ENTRIES; e++) begin
        if (tag_valid[e] && tag[e] == look_index[l]) begin
          lane_hit[l] = 1'b1;
          lane_entry[l] = 3'(e);
          hit_mask[e] = 1'b1;
        end
      end
    end
  end

  // a lane is new when it misses and no lower lane has its index
  assign lane_new[0] = ~lane_hit[0];
  assign lane_new[1] = ~lane_hit[1] & ~look_same[0];
  assign lane_new[2] = ~lane_hit[2] & ~look_same[1] & ~look_same[3];
  assign lane_new[3] = ~lane_hit[3] & ~look_same[2] & ~look_same[4] & ~look_same[5];

  assign any_miss = |lane_new;
  assign single_miss = ~((lane_new[0] & (lane_new[1] | lane_new[2] | lane_new[3])) | (lane_new[1] & (lane_new[2] | lane_new[3])) | (lane_new[2] & lane_new[3]));

  always_comb begin
    miss_index = look_index[3];
    if (lane_new[0]) begin
      miss_index = look_index[0];
    end else if (lane_new[1]) begin
      miss_index = look_index[1];
    end else if (lane_new[2]) begin
      miss_index = look_index[2];
    end
  end

  // entries held by queued beats
  always_comb begin
    in_use = '0;
    for (int q = 0; q < DEPTH; q++) begin
      if (held[q]) begin
        in_use = in_use | beat_use[q];
      end
    end
  end

  // an entry that a queued beat or this beat still reads is passed over, and the
  // lookup tries the next one in the following cycle
  assign victim_busy = in_use[victim] | hit_mask[victim];
  assign allocate = look_valid & any_miss & ~victim_busy;
  assign resolve = look_valid & (~any_miss | (allocate & single_miss));

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n || mat_we) begin
      tag_valid <= '0;
      data_valid <= '0;
      victim <= '0;
    end else begin
      if (allocate) begin
        tag_valid[victim] <= 1'b1;
        data_valid[victim] <= 1'b0;
      end
      if (look_valid && any_miss) begin
        victim <= victim + 3'd1;
      end
      if (fill_arrive) begin
        data_valid[fill_arrive_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tag[victim] <= miss_index;
    end
  end

  // refill data arrives two cycles after the lookup
  always_ff @(posedge clk) begin
    if (!rst_n || mat_we) begin
      fill_valid <= 1'b0;
      fill_arrive <= 1'b0;
    end else begin
      fill_valid <= allocate;
      fill_arrive <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_entry <= victim;
    end
    fill_arrive_entry <= fill_entry;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign fill_write[e] = fill_arrive & (fill_arrive_entry == 3'(e));
    assign fill_soon[e] = fill_valid & (fill_entry == 3'(e));

    kfdp_clock_gate u_data_gate (
      .clk(clk),
      .enable(fill_write[e] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk[e])
    );

    logic [127:0] entry_data;

    always_ff @(posedge data_clk[e]) begin
      entry_data <= table_data;
    end

    assign data[e] = entry_data;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n || strip_start) begin
      queued <= '0;
      held <= '0;
      head <= '0;
      look <= '0;
      tail <= '0;
    end else begin
      if (mat_pop) begin
        queued[head] <= 1'b0;
        held[head] <= 1'b0;
        head <= head + 3'd1;
      end
      if (mat_push) begin
        queued[tail] <= 1'b1;
        tail <= tail + 3'd1;
      end
      if (resolve) begin
        held[look] <= 1'b1;
        look <= look + 3'd1;
      end
    end
  end

  // queue contents, through one gate per entry for the push and one for the lookup result
  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic               push_clk;
    logic               resolve_clk;
    logic [31:0]        index;
    logic [5:0]         same;
    logic [ENTRIES-1:0] use_mask;
    logic [2:0]         slot [LANES];

    kfdp_clock_gate u_push_gate (
      .clk(clk),
      .enable(mat_push & (tail == 3'(q))),
      .test_enable(scan_en),
      .gated_clk(push_clk)
    );

    kfdp_clock_gate u_resolve_gate (
      .clk(clk),
      .enable(resolve & (look == 3'(q))),
      .test_enable(scan_en),
      .gated_clk(resolve_clk)
    );

    always_ff @(posedge push_clk) begin
      index <= mat_index;
      same <= push_same;
    end

    always_ff @(posedge resolve_clk) begin
      use_mask <= hit_mask | (allocate ? ENTRIES'(1) << victim : '0);
      for (int l = 0; l < LANES; l++) begin
        slot[l] <= lane_entry[l];
      end
    end

    assign beat_index[q] = index;
    assign beat_same[q] = same;
    assign beat_use[q] = use_mask;
    for (genvar l = 0; l < LANES; l++) begin : g_slot
      assign beat_slot[q][l] = slot[l];
    end
  end

  // head of the queue
  // A beat counts as ready one cycle before its last table data arrives, because a pop comes
  // at the earliest one cycle after mat_avail, and the entry register is written by then.
  assign data_ready = data_valid | fill_write | fill_soon;

  for (genvar q = 0; q < DEPTH; q++) begin : g_ready
    assign ready[q] = held[q] & ~|(beat_use[q] & ~data_ready);
  end

  assign next_head = mat_pop ? head + 3'd1 : head;
  assign second_head = next_head + 3'd1;

  always_comb begin
    avail_next = 2'd0;
    if (ready[next_head]) begin
      avail_next = ready[second_head] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || strip_start) begin
      mat_avail <= 2'd0;
    end else begin
      mat_avail <= avail_next;
    end
  end

  // the popped beat's coefficients, held until the next pop
  kfdp_clock_gate u_coef_gate (
    .clk(clk),
    .enable(mat_pop),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int l = 0; l < LANES; l++) begin
      mat_coef[128*l +: 128] <= data[beat_slot[head][l]];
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

  // queue hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(mat_push && queued[tail] && !(mat_pop && head == tail))) else $error("kfdp_coef_cache: material queue overflow");
      assert (!(mat_pop && !ready[head])) else $error("kfdp_coef_cache: pop of a beat that is not ready");
      assert (!(mat_pop && |(beat_use[head] & ~data_valid))) else $error("kfdp_coef_cache: pop before the table data is in its entry");
      assert (!(mat_we && (|queued || fill_valid || fill_arrive))) else $error("kfdp_coef_cache: table write during a strip");
      assert (waiting_any == (queued[look] & ~held[look])) else $error("kfdp_coef_cache: lookup lost its place in the queue");
    end
  end
`endif

endmodule
