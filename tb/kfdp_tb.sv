`timescale 1ns / 1ps

module kfdp_tb;

  localparam int MAX_BEATS = 20480;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_ERRORS_SHOWN = 30;
  localparam int MAX_ERRORS = 200;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int REG_TIMEOUT = 400;
  localparam int STATUS_POLLS = 40;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_WIDTH = 12'h003;
  localparam logic [11:0] REG_ROWS = 12'h004;
  localparam logic [11:0] REG_SHELL = 12'h005;
  localparam logic [11:0] REG_SCALE = 12'h006;
  localparam logic [11:0] REG_TSTEP = 12'h007;
  localparam logic [11:0] MATERIAL_BASE = 12'h400;
  localparam logic [11:0] PROFILE_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4B46_4450;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] REFUSED = 32'h2;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CFG_HALF_NS = 2.5;

  typedef enum int {
    FLOW_FULL,
    FLOW_RANDOM,
    FLOW_LONG,
    FLOW_SWEEP,
    FLOW_OFF,
    FLOW_BURSTS,
    FLOW_TOGGLE,
    FLOW_AFTER,
    FLOW_EDGES,
    FLOW_EMPTY,
    FLOW_DENSITY
  } flow_t;

  typedef enum int {
    PHASE_EMPTY,
    PHASE_EMPTIED,
    PHASE_ONE,
    PHASE_TWO,
    PHASE_HOLD,
    PHASE_TOGGLE_EVEN_FIRST,
    PHASE_TOGGLE_EVEN_SECOND,
    PHASE_TOGGLE_ODD_FIRST,
    PHASE_TOGGLE_ODD_SECOND,
    PHASE_ROW_END,
    PHASE_AUX,
    PHASE_SHELL_STATE,
    PHASE_DENSITY_LOW,
    PHASE_DENSITY_HALF,
    PHASE_DENSITY_HIGH,
    PHASE_COUNT
  } phase_t;

  typedef enum int {
    SERVICE_LOAD,
    SERVICE_APPLY,
    SERVICE_START,
    SERVICE_WAIT
  } service_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic si_valid = 1'b0;
  logic si_ready;
  logic [543:0] si_data = '0;
  logic so_valid;
  logic so_ready = 1'b0;
  logic [511:0] so_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_out;

  kfdp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .si_valid(si_valid),
    .si_ready(si_ready),
    .si_data(si_data),
    .so_valid(so_valid),
    .so_ready(so_ready),
    .so_data(so_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  string case_choice = "";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real clk_high = 0.471;
  real clk_low = 0.472;
  real drive_delay = 0.189;
  real sample_delay = 0.849;
  real cfg_offset = 1.001;
  real cfg_drive_delay = 1.0;
  real cfg_sample_delay = 4.5;
  real cfg_mid_delay = 2.5;
  bit timing_ready = 1'b0;

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  logic [31:0] random_state [3];

  // case data
  string case_name = "";
  logic [31:0] case_meta [0:6];
  logic [43:0] case_regs [0:MAX_WRITES-1];
  logic [543:0] case_in [0:MAX_BEATS-1];
  logic [511:0] case_out [0:MAX_BEATS-1];
  bit out_aux [0:MAX_BEATS-1];
  int out_row [0:MAX_BEATS-1];
  int out_group [0:MAX_BEATS-1];
  bit material_used [0:255];
  int case_writes = 0;
  int case_in_beats = 0;
  int case_out_beats = 0;
  int case_width = 0;
  int case_rows = 0;
  int case_shell = 0;
  int case_groups = 0;
  logic [31:0] case_scale = '0;
  logic [31:0] case_tstep = '0;

  // table contents as last written
  logic [127:0] material_shadow [0:255];
  bit material_known [0:255];
  logic [63:0] profile_shadow [0:255];
  bit profile_known [0:255];
  logic [11:0] pending_address [0:7];
  logic [31:0] pending_data [0:7];
  int pending_count = 0;

  // streams
  flow_t in_mode = FLOW_FULL;
  flow_t out_mode = FLOW_FULL;
  bit in_enable = 1'b0;
  bit in_junk = 1'b0;
  int in_index = 0;
  int in_total = 0;
  int out_index = 0;
  int out_total = 0;
  bit stream_allowed = 1'b0;
  int idle_cycles = 0;
  int gap_left [2];
  int sweep_pair [2];
  int sweep_position [2];
  int state_beats = 0;
  longint first_state_cycle = 0;
  longint last_state_cycle = 0;
  longint closest_state_beats = 0;
  real first_out_ns = 0.0;
  real last_out_ns = 0.0;
  int mismatched_beats = 0;
  int extra_beats = 0;

  // output back-pressure patterns
  int press_left = 0;
  int press_burst = 16;
  int press_marked = -1;
  int press_phase = 0;
  int press_density = 0;
  longint press_base = 0;
  bit taken_last = 1'b0;
  bit valid_last = 1'b0;
  int run_length = 0;
  int taken_since_reset = 0;

  // output stage phases seen with so_ready low
  int phase_hits [PHASE_COUNT];
  int stall_length = 0;
  int stall_input_held = 0;
  int stall_two = 0;
  bit stall_full_rate = 1'b0;
  bit release_pending = 1'b0;
  int release_two = 0;

  // register port
  int cfg_reset_epoch = 0;
  int cfg_release_watch = 0;
  int transfer_cycles = 0;
  bit ack_in_reset_check = 1'b0;
  int reg_requests = 0;
  int reg_served = 0;
  bit command_write = 1'b0;
  logic [11:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit command_check = 1'b0;
  logic [31:0] command_expected = '0;
  string command_label = "";
  bit command_required = 1'b1;
  bit command_completed = 1'b0;
  logic [31:0] command_result = '0;

  // services
  int service_requests = 0;
  int service_served = 0;
  service_t service_op = SERVICE_LOAD;
  string service_name = "";
  bit service_flag = 1'b0;

  // reporting
  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  function automatic string field_name(bit auxiliary, int field);
    if (auxiliary) begin
      case (field)
        0: return "psi Dxvx";
        1: return "psi Dzvz";
        2: return "psi Dzvx";
        3: return "psi Dxvz";
        4: return "psi Dxsxx";
        5: return "psi Dzsxz";
        6: return "psi Dxsxz";
        default: return "psi Dzszz";
      endcase
    end
    case (field)
      0: return "vx";
      1: return "vz";
      2: return "sxx";
      3: return "szz";
      4: return "sxz";
      5: return "rxx";
      6: return "rzz";
      default: return "rxz";
    endcase
  endfunction

  // random numbers
  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int unsigned draw(int which, int unsigned range);
    random_state[which] = xorshift(random_state[which]);
    return random_state[which] % range;
  endfunction

  function automatic logic [543:0] junk_beat();
    logic [543:0] beat;
    for (int i = 0; i < 17; i++) begin
      random_state[0] = xorshift(random_state[0]);
      beat[32*i +: 32] = random_state[0];
    end
    return beat;
  endfunction

  // stall patterns
  function automatic bit flow_gap(int which, flow_t mode);
    int low;
    int high;
    bit gap;
    case (mode)
      FLOW_FULL: return 1'b0;
      FLOW_OFF: return 1'b1;
      FLOW_SWEEP: begin
        low = 1 + sweep_pair[which] % 3;
        high = 1 + sweep_pair[which] / 3;
        gap = sweep_position[which] < low;
        sweep_position[which]++;
        if (sweep_position[which] == low + high) begin
          sweep_position[which] = 0;
          sweep_pair[which] = (sweep_pair[which] + 1) % 15;
        end
        return gap;
      end
      default: begin
        if (gap_left[which] > 0) begin
          gap_left[which]--;
          return 1'b1;
        end
        if (mode == FLOW_LONG && draw(which, 300) == 0) begin
          gap_left[which] = 40 + draw(which, 260);
          return 1'b1;
        end
        if (draw(which, 5) == 0) begin
          gap_left[which] = draw(which, 4);
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  // beats at the edges of the output stream
  function automatic bit row_last_beat(int index);
    if (index + 1 >= out_total || index + 1 >= MAX_BEATS) return 1'b1;
    return out_row[index + 1] != out_row[index];
  endfunction

  function automatic bit shell_state_beat(int index);
    if (out_aux[index] || index + 1 >= out_total || index + 1 >= MAX_BEATS) return 1'b0;
    return out_aux[index + 1];
  endfunction

  // so_ready patterns that follow the port, drawn after each edge from the last sample
  function automatic bit output_gap();
    bit edge_beat;
    if (press_left > 0) begin
      press_left--;
      return 1'b1;
    end
    case (out_mode)
      FLOW_BURSTS: begin
        if (taken_last && run_length >= press_burst) begin
          press_burst = 16 + int'(draw(1, 33));
          if (draw(1, 6) == 0) begin
            press_left = 120 + int'(draw(1, 100));
          end else begin
            press_left = int'(draw(1, 6));
          end
          return 1'b1;
        end
        return 1'b0;
      end
      FLOW_TOGGLE: return int'((cycle - press_base) % 2) == press_phase;
      FLOW_AFTER: begin
        if (taken_last) begin
          press_left = int'(draw(1, 3));
          return 1'b1;
        end
        return 1'b0;
      end
      FLOW_EDGES: begin
        edge_beat = out_index < out_total && (row_last_beat(out_index) || out_aux[out_index] || shell_state_beat(out_index));
        if (edge_beat && out_index != press_marked) begin
          press_marked = out_index;
          if (draw(1, 3) == 0) begin
            press_left = 3 + int'(draw(1, 20));
            return 1'b1;
          end
        end
        return draw(1, 5) == 0;
      end
      FLOW_EMPTY: return !valid_last;
      FLOW_DENSITY: return int'(draw(1, 100)) < press_density;
      default: return flow_gap(1, out_mode);
    endcase
  endfunction

  // Phases of the two output registers are told from the port alone. Right after a beat is
  // taken the register behind the port is empty, so a stall that starts then holds one beat.
  // At full rate the ring holds one beat, which that register takes in the stall's first
  // cycle, so later cycles of the stall hold two; they count only if a beat follows the
  // release at once. A stall whose input side stays refused shows the hold at the tiles.
  function automatic void note_output(bit taken);
    bit owed;
    bit stalled;
    owed = rst_n && out_index < out_total;
    stalled = owed && so_valid && !so_ready;

    if (release_pending) begin
      release_pending = 1'b0;
      if (rst_n && so_valid) phase_hits[PHASE_TWO] += release_two;
    end

    if (owed && !so_valid && !so_ready) begin
      phase_hits[PHASE_EMPTY]++;
      if (taken_last) phase_hits[PHASE_EMPTIED]++;
    end

    if (stalled) begin
      if (stall_length == 0) begin
        stall_full_rate = taken_last && run_length >= 16 && case_shell == 0 && in_mode == FLOW_FULL &&
                          out_total - out_index >= 3;
        stall_two = 0;
        stall_input_held = 0;
        if (taken_last) phase_hits[PHASE_ONE]++;
      end
      stall_length++;
      if (stall_full_rate && stall_length >= 2) stall_two++;
      if (in_enable && in_index < in_total && si_valid && !si_ready) begin
        stall_input_held++;
      end else begin
        stall_input_held = 0;
      end
      if (stall_length >= 64 && stall_input_held >= 32) phase_hits[PHASE_HOLD]++;

      if (out_mode == FLOW_TOGGLE) begin
        case ({press_phase[0], taken_since_reset[0]})
          2'b00: phase_hits[PHASE_TOGGLE_EVEN_FIRST]++;
          2'b01: phase_hits[PHASE_TOGGLE_EVEN_SECOND]++;
          2'b10: phase_hits[PHASE_TOGGLE_ODD_FIRST]++;
          default: phase_hits[PHASE_TOGGLE_ODD_SECOND]++;
        endcase
      end
      if (stall_length >= 4 && row_last_beat(out_index)) phase_hits[PHASE_ROW_END]++;
      if (stall_length >= 2 && out_aux[out_index]) phase_hits[PHASE_AUX]++;
      if (stall_length >= 2 && shell_state_beat(out_index)) phase_hits[PHASE_SHELL_STATE]++;
      if (out_mode == FLOW_DENSITY) begin
        if (press_density <= 20) phase_hits[PHASE_DENSITY_LOW]++;
        else if (press_density <= 60) phase_hits[PHASE_DENSITY_HALF]++;
        else phase_hits[PHASE_DENSITY_HIGH]++;
      end
    end else begin
      if (stall_length > 0 && taken) begin
        release_pending = 1'b1;
        release_two = stall_two;
      end
      stall_length = 0;
    end

    if (!rst_n) taken_since_reset = 0;
    else if (taken) taken_since_reset++;
    if (taken) run_length++;
    else run_length = 0;
    taken_last = taken;
    valid_last = rst_n && so_valid;
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_EMPTY: return "the stage empty";
      PHASE_EMPTIED: return "the stage emptied by the last beat";
      PHASE_ONE: return "one beat, just after a beat";
      PHASE_TWO: return "two beats at full rate";
      PHASE_HOLD: return "stage and ring full, input held";
      PHASE_TOGGLE_EVEN_FIRST: return "toggling, even cycles, first register";
      PHASE_TOGGLE_EVEN_SECOND: return "toggling, even cycles, second register";
      PHASE_TOGGLE_ODD_FIRST: return "toggling, odd cycles, first register";
      PHASE_TOGGLE_ODD_SECOND: return "toggling, odd cycles, second register";
      PHASE_ROW_END: return "the last beat of a row";
      PHASE_AUX: return "an auxiliary beat";
      PHASE_SHELL_STATE: return "the state beat of a shell step";
      PHASE_DENSITY_LOW: return "random, 10% low";
      PHASE_DENSITY_HALF: return "random, 50% low";
      default: return "random, 90% low";
    endcase
  endfunction

  // clocks
  initial begin : core_clock
    wait (timing_ready);
    forever begin
      clk = 1'b1;
      cycle++;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin : register_clock
    wait (timing_ready);
    #(cfg_offset);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  end

  // output scoreboard
  task automatic report_mismatch(logic [511:0] got, logic [511:0] expected);
    int first;
    int differing;
    bit auxiliary;
    string kind;
    first = 0;
    differing = 0;
    for (int k = 31; k >= 0; k--) begin
      if (got[16*k +: 16] !== expected[16*k +: 16]) begin
        first = k;
        differing++;
      end
    end
    auxiliary = out_aux[out_index];
    kind = "state";
    if (auxiliary) kind = "auxiliary";
    mismatched_beats++;
    fail($sformatf("%s: output beat %0d (beat row %0d, group %0d, %s) lane %0d %s is %04h, expected %04h (%0d of 32 fields differ)",
                   case_name, out_index, out_row[out_index], out_group[out_index], kind, first / 8,
                   field_name(auxiliary, first % 8), got[16*first +: 16], expected[16*first +: 16], differing));
  endtask

  task automatic take_output_beat();
    if (so_data !== case_out[out_index]) begin
      report_mismatch(so_data, case_out[out_index]);
    end
    if (!out_aux[out_index]) begin
      if (state_beats == 0) first_state_cycle = cycle;
      if (state_beats > 0 && cycle - last_state_cycle < closest_state_beats) begin
        closest_state_beats = cycle - last_state_cycle;
      end
      last_state_cycle = cycle;
      state_beats++;
    end
    if (out_index == 0) first_out_ns = $realtime;
    last_out_ns = $realtime;
    out_index++;
  endtask

  // streams: drive after the edge, sample just before the next one
  initial begin : streams
    bit offered;
    bit held;
    bit moved;
    logic [511:0] held_data;
    bit taken;
    logic [5:0] alarm;
    logic [5:0] previous_alarm;

    alarm = '0;
    previous_alarm = '0;
    offered = 1'b0;
    held = 1'b0;
    held_data = '0;
    wait (timing_ready);
    forever begin
      @(posedge clk);
      #(drive_delay);

      offered = 1'b0;
      if (in_enable && in_index < in_total) begin
        if (flow_gap(0, in_mode)) begin
          si_valid = 1'b0;
          if (in_mode != FLOW_OFF) si_data = junk_beat();
        end else begin
          si_valid = 1'b1;
          si_data = case_in[in_index];
          offered = 1'b1;
        end
      end else if (in_junk) begin
        si_valid = 1'b1;
        si_data = junk_beat();
      end else begin
        si_valid = 1'b0;
      end
      so_ready = !output_gap();

      #(sample_delay - drive_delay);

      // a condition that lasts is reported in its first cycle only
      // DR-4 no beat moves at either stream while rst_n is low
      alarm[0] = !rst_n && si_valid && si_ready;
      alarm[1] = !rst_n && so_valid && so_ready;
      alarm[2] = si_ready && !stream_allowed;
      alarm[3] = so_valid && out_index >= out_total;
      alarm[4] = held && rst_n && so_valid && so_data !== held_data;
      alarm[5] = held && rst_n && !so_valid;
      if (checks_on) begin
        if (alarm[0] && !previous_alarm[0]) fail("state-in beat taken while rst_n is low");
        if (alarm[1] && !previous_alarm[1]) fail("state-out beat taken while rst_n is low");
        if (alarm[2] && !previous_alarm[2]) fail("si_ready high with no state-in beat owed");
        if (alarm[3] && !previous_alarm[3]) fail("so_valid high with no state-out beat owed");
        if (alarm[4] && !previous_alarm[4]) fail($sformatf("so_data of state-out beat %0d changed while so_ready was low", out_index));
        if (alarm[5] && !previous_alarm[5]) fail($sformatf("so_valid fell with state-out beat %0d not taken", out_index));
      end
      previous_alarm = alarm;
      held = rst_n && so_valid && !so_ready;
      held_data = so_data;
      taken = rst_n && so_valid && so_ready && out_index < out_total;
      if (rst_n && so_valid && so_ready && out_index >= out_total) extra_beats++;
      note_output(taken);

      moved = 1'b0;
      if (rst_n && si_valid && si_ready && offered) begin
        in_index++;
        moved = 1'b1;
        if (in_index == in_total) stream_allowed = 1'b0;
      end
      if (taken) begin
        take_output_beat();
        moved = 1'b1;
      end
      if (moved) begin
        idle_cycles = 0;
      end else if (so_ready) begin
        idle_cycles++;
      end
    end
  end

  // register port checks
  initial begin : register_monitor
    bit previous_ack;
    previous_ack = 1'b0;
    wait (timing_ready);
    forever begin
      @(posedge cfg_clk);
      #(cfg_sample_delay);
      if (checks_on) begin
        if (!cfg_rst_n && reg_ack) fail("reg_ack high while cfg_rst_n is low");
        if (cfg_rst_n && cfg_release_watch > 0 && reg_ack) fail("reg_ack high in the cycle after cfg_rst_n was released");
        if (cfg_rst_n && reg_ack && !previous_ack && !reg_req) fail("reg_ack rose with no request");
        if (ack_in_reset_check && reg_ack && !rst_n) fail("reg_ack high while the core is in reset");
      end
      if (cfg_rst_n && cfg_release_watch > 0) cfg_release_watch--;
      previous_ack = reg_ack;
    end
  end

  // clock-aligned waits
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(cfg_drive_delay);
  endtask

  // register master, four-phase on cfg_clk
  task automatic transfer();
    int epoch;
    int waited;
    bit acknowledged;

    command_result = '0;
    command_completed = 1'b0;
    @(posedge cfg_clk);
    #(cfg_drive_delay);
    epoch = cfg_reset_epoch;
    reg_we = command_write;
    reg_addr = command_address;
    reg_wdata = command_data;
    reg_req = 1'b1;
    transfer_cycles = 0;

    waited = 0;
    acknowledged = 1'b0;
    while (!acknowledged) begin
      #(cfg_sample_delay - cfg_drive_delay);
      transfer_cycles++;
      if (epoch != cfg_reset_epoch) return;
      if (reg_ack) begin
        acknowledged = 1'b1;
        command_result = reg_rdata;
      end else begin
        waited++;
        if (waited > REG_TIMEOUT) fatal($sformatf("no reg_ack for a transfer to %03h", command_address));
        @(posedge cfg_clk);
        #(cfg_drive_delay);
      end
    end

    @(posedge cfg_clk);
    #(cfg_drive_delay);
    if (epoch != cfg_reset_epoch) return;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      #(cfg_sample_delay - cfg_drive_delay);
      transfer_cycles++;
      if (epoch != cfg_reset_epoch) return;
      if (!reg_ack) break;
      if (!command_write && reg_rdata !== command_result) begin
        fail($sformatf("reg_rdata of %03h changed while reg_ack was high", command_address));
      end
      waited++;
      if (waited > REG_TIMEOUT) fatal($sformatf("reg_ack of %03h stayed high after reg_req fell", command_address));
      @(posedge cfg_clk);
      #(cfg_drive_delay);
    end
    command_completed = 1'b1;
  endtask

  // every task call is inlined by the simulator, so the transfer and the heavy case tasks
  // each run in a process of their own and are called through a request count, which keeps
  // the compile to seconds instead of half an hour.
  initial begin : register_master
    forever begin
      wait (reg_served != reg_requests);
      transfer();
      if (command_required && !command_completed) fatal($sformatf("transfer to %03h was cut off", command_address));
      if (command_check && command_completed && command_result !== command_expected) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", command_label, command_address,
                       command_result, command_expected));
      end
      reg_served++;
    end
  end

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, bit check,
                            logic [31:0] expected, string label, bit required);
    command_write = write;
    command_address = address;
    command_data = data;
    command_check = check;
    command_expected = expected;
    command_label = label;
    command_required = required;
    reg_requests++;
    wait (reg_served == reg_requests);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    reg_access(1'b1, address, data, 1'b0, '0, "", 1'b1);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, 1'b0, '0, "", 1'b1);
    data = command_result;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string label);
    reg_access(1'b0, address, '0, 1'b1, expected, label, 1'b1);
  endtask

  // a transfer that a register reset may cut off
  task automatic reg_try(bit write, logic [11:0] address, logic [31:0] data);
    reg_access(write, address, data, 1'b0, '0, "", 1'b0);
  endtask

  // resets
  task automatic abort_strip();
    in_enable = 1'b0;
    in_total = in_index;
    stream_allowed = 1'b0;
    out_total = out_index;
  endtask

  task automatic core_reset(int cycles);
    abort_strip();
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
  endtask

  // the master sits in the register domain, so it drops its request with the reset
  task automatic cfg_reset_now(int cycles);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    cfg_reset_epoch++;
    repeat (cycles) @(posedge cfg_clk);
    #(cfg_mid_delay);
    cfg_rst_n = 1'b1;
    cfg_release_watch = 2;
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    #(cfg_mid_delay);
    cfg_reset_now(cycles);
  endtask

  // cases
  function automatic bit config_valid(int width, int rows, int shell);
    return width % 4 == 0 && width >= 4 && width <= 1024 && rows >= 1 && rows <= 4095 &&
           shell % 4 == 0 && shell <= 32 && 2 * shell <= width;
  endfunction

  function automatic bit shell_step(int row, int group);
    int stress_row;
    int velocity_row;
    bit side;
    bit bottom;
    stress_row = row - 2;
    velocity_row = row - 4;
    side = group < case_shell / 4 || group >= case_groups - case_shell / 4;
    bottom = (stress_row >= case_rows - case_shell && stress_row >= 0 && stress_row < case_rows) ||
             (velocity_row >= case_rows - case_shell && velocity_row >= 0 && velocity_row < case_rows);
    return side || bottom;
  endfunction

  task automatic do_load_case(string name);
    string directory;
    int file;
    int beat;
    int interior;
    logic [11:0] address;

    directory = {case_root, "/", name};
    file = $fopen({directory, "/meta.hex"}, "r");
    if (file == 0) fatal($sformatf("case %s not found in %s", name, case_root));
    $fclose(file);
    case_name = name;
    for (int i = 0; i < 7; i++) case_meta[i] = '0;
    $readmemh({directory, "/meta.hex"}, case_meta);
    case_writes = case_meta[0];
    case_in_beats = case_meta[1];
    case_out_beats = case_meta[2];
    case_width = case_meta[3];
    case_rows = case_meta[4];
    case_shell = case_meta[5];
    case_groups = case_width / 4;
    if (case_writes < 5 || case_writes > MAX_WRITES || case_in_beats > MAX_BEATS || case_out_beats > MAX_BEATS) begin
      fatal($sformatf("case %s: %0d writes, %0d and %0d beats are out of range", name, case_writes,
                      case_in_beats, case_out_beats));
    end
    if (!config_valid(case_width, case_rows, case_shell)) begin
      fatal($sformatf("case %s: W=%0d N=%0d S=%0d is not a valid configuration, so START would be refused",
                      name, case_width, case_rows, case_shell));
    end
    $readmemh({directory, "/regs.hex"}, case_regs, 0, case_writes - 1);
    $readmemh({directory, "/in.hex"}, case_in, 0, case_in_beats - 1);
    $readmemh({directory, "/out.hex"}, case_out, 0, case_out_beats - 1);

    // core registers close the list
    for (int i = 0; i < 5; i++) begin
      address = case_regs[case_writes - 5 + i][43:32];
      if (address != REG_WIDTH + 12'(i)) fatal($sformatf("case %s: write %0d is to %03h, not to a core register in order", name, case_writes - 5 + i, address));
    end
    if (case_regs[case_writes-5][31:0] != case_width || case_regs[case_writes-4][31:0] != case_rows ||
        case_regs[case_writes-3][31:0] != case_shell) begin
      fatal($sformatf("case %s: regs.hex and meta.hex disagree on W, N or S", name));
    end
    case_scale = case_regs[case_writes-2][31:0];
    case_tstep = case_regs[case_writes-1][31:0];

    // beat schedule of the interface
    for (int m = 0; m < 256; m++) material_used[m] = 1'b0;
    beat = 0;
    for (int n = 0; n <= case_rows + 1; n++) begin
      for (int g = 0; g < case_groups; g++) begin
        if (n >= 2 && beat < case_in_beats) begin
          for (int lane = 0; lane < 4; lane++) material_used[case_in[beat][512 + 8 * lane +: 8]] = 1'b1;
        end
        beat += shell_step(n, g) ? 2 : 1;
      end
    end
    if (beat != case_in_beats) fail($sformatf("case %s: %0d input beats, the interface gives %0d", name, case_in_beats, beat));
    beat = 0;
    interior = 0;
    for (int n = 2; n <= case_rows + 3; n++) begin
      for (int g = 0; g < case_groups; g++) begin
        if (!shell_step(n, g)) interior++;
        for (int part = 0; part < (shell_step(n, g) ? 2 : 1); part++) begin
          if (beat < MAX_BEATS) begin
            out_aux[beat] = part == 1;
            out_row[beat] = n;
            out_group[beat] = g;
          end
          beat++;
        end
      end
    end
    if (beat != case_out_beats) fail($sformatf("case %s: %0d output beats, the interface gives %0d", name, case_out_beats, beat));
    if (interior != case_meta[6]) begin
      fail($sformatf("case %s: %0d interior state-out beats, the interface gives %0d", name, case_meta[6], interior));
    end
    $display("case %s: W=%0d N=%0d S=%0d, %0d writes, %0d beats in, %0d out",
             name, case_width, case_rows, case_shell, case_writes, case_in_beats, case_out_beats);
  endtask

  // table writes
  task automatic flush_pending();
    for (int i = 0; i < pending_count; i++) reg_write(pending_address[i], pending_data[i]);
    pending_count = 0;
  endtask

  // an entry is skipped when the strip never reads it or it already holds the value
  task automatic resolve_entry();
    logic [11:0] commit;
    bit material;
    int entry;
    int words;
    int word;
    logic [3:0] seen;
    bit complete;
    logic [127:0] value;
    bit used;

    commit = pending_address[pending_count-1];
    material = commit < PROFILE_BASE;
    entry = material ? (int'(commit - MATERIAL_BASE) >> 2) : (int'(commit - PROFILE_BASE) >> 1);
    words = material ? 4 : 2;
    value = '0;
    seen = '0;
    complete = pending_count == words;
    for (int i = 0; i < pending_count; i++) begin
      word = material ? int'(pending_address[i][1:0]) : int'(pending_address[i][0]);
      if (pending_address[i] != (material ? MATERIAL_BASE + 12'(4 * entry + word) : PROFILE_BASE + 12'(2 * entry + word))) begin
        complete = 1'b0;
      end
      if (seen[word]) complete = 1'b0;
      seen[word] = 1'b1;
      value[32*word +: 32] = pending_data[i];
    end
    used = material ? material_used[entry] : entry < case_shell;

    if (complete && !used) begin
      pending_count = 0;
    end else if (complete && material && material_known[entry] && material_shadow[entry] == value) begin
      pending_count = 0;
    end else if (complete && !material && profile_known[entry] && profile_shadow[entry] == value[63:0]) begin
      pending_count = 0;
    end else begin
      flush_pending();
      if (material) begin
        material_shadow[entry] = value;
        material_known[entry] = complete;
      end else begin
        profile_shadow[entry] = value[63:0];
        profile_known[entry] = complete;
      end
    end
  endtask

  task automatic do_apply_config(bit tables);
    logic [11:0] address;
    logic [31:0] data;
    pending_count = 0;
    for (int i = 0; i < case_writes; i++) begin
      address = case_regs[i][43:32];
      data = case_regs[i][31:0];
      if (address < MATERIAL_BASE) begin
        flush_pending();
        reg_write(address, data);
      end else if (tables) begin
        pending_address[pending_count] = address;
        pending_data[pending_count] = data;
        pending_count++;
        if (address < PROFILE_BASE ? address[1:0] == 2'd3 : address[0] == 1'b1) begin
          resolve_entry();
        end else if (pending_count == 8) begin
          flush_pending();
        end
      end
    end
    flush_pending();
  endtask

  // strips
  task automatic arm_input();
    in_index = 0;
    in_total = case_in_beats;
    in_enable = 1'b1;
  endtask

  task automatic do_start_strip();
    if (!in_enable) arm_input();
    out_index = 0;
    out_total = case_out_beats;
    state_beats = 0;
    mismatched_beats = 0;
    extra_beats = 0;
    for (int i = 0; i < 2; i++) begin
      gap_left[i] = 0;
      sweep_position[i] = 0;
      sweep_pair[i] = int'((seed + 7 * i) % 15);
    end
    press_left = 0;
    press_burst = 16;
    press_marked = -1;
    press_base = cycle;
    stream_allowed = 1'b1;
    reg_write(REG_CTRL, START);
  endtask

  // DR-3 a strip ends on the flush rows alone, so a missing beat shows as a time-out
  task automatic do_wait_strip();
    logic [31:0] status;
    int polls;

    idle_cycles = 0;
    while (in_index < in_total || out_index < out_total) begin
      core_wait(1);
      if (idle_cycles > PROGRESS_LIMIT) begin
        fatal($sformatf("%s: strip stopped with %0d of %0d input and %0d of %0d output beats moved",
                        case_name, in_index, in_total, out_index, out_total));
      end
    end
    in_enable = 1'b0;
    core_wait(16);

    polls = 0;
    reg_read(REG_STATUS, status);
    while (status[0] && polls < STATUS_POLLS) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[0]) fail($sformatf("%s: STATUS.BUSY still set after the last output beat", case_name));
    if (status[1]) fail($sformatf("%s: STATUS.REFUSED set after a strip", case_name));
    if (extra_beats > 0) begin
      fail($sformatf("%s: %0d state-out beats expected, %0d taken", case_name, case_out_beats, case_out_beats + extra_beats));
    end
    if (mismatched_beats == 0) begin
      $display("%s: %0d output beats match", case_name, case_out_beats);
    end else begin
      $display("%s: %0d of %0d output beats differ", case_name, mismatched_beats, case_out_beats);
    end
  endtask

  initial begin : services
    forever begin
      wait (service_served != service_requests);
      case (service_op)
        SERVICE_LOAD: do_load_case(service_name);
        SERVICE_APPLY: do_apply_config(service_flag);
        SERVICE_START: do_start_strip();
        default: do_wait_strip();
      endcase
      service_served++;
    end
  end

  task automatic service(service_t op, string name, bit flag);
    service_op = op;
    service_name = name;
    service_flag = flag;
    service_requests++;
    wait (service_served == service_requests);
  endtask

  task automatic load_case(string name);
    service(SERVICE_LOAD, name, 1'b0);
  endtask

  task automatic apply_config(bit tables);
    service(SERVICE_APPLY, "", tables);
  endtask

  task automatic start_strip();
    service(SERVICE_START, "", 1'b0);
  endtask

  task automatic wait_strip();
    service(SERVICE_WAIT, "", 1'b0);
  endtask

  task automatic run_case(string name, flow_t input_flow, flow_t output_flow);
    load_case(name);
    in_mode = input_flow;
    out_mode = output_flow;
    arm_input();
    apply_config(1'b1);
    start_strip();
    wait_strip();
  endtask

  task automatic check_rate(string figure);
    real rate;
    rate = 0.0;
    if (state_beats > 0) rate = 4.0 * state_beats / real'(last_state_cycle - first_state_cycle + 1);
    $display("FIGURE %s %0.2f", figure, rate);
    // DR-5 full rate at the planned pool size
    if ($rtoi(rate * 100.0 + 0.5) < 400) fail($sformatf("%s is %0.3f, below 4.00 points a cycle", figure, rate));
  endtask

  // runs
  task automatic test_workload();
    // DR-1 full width without side shells
    // DR-3 width 1,024, si_valid low after the last beat
    // DR-8 laterally graded model
    run_case("workload", FLOW_FULL, FLOW_FULL);
    check_rate("interior_points_per_cycle");
    $display("FIGURE workload_start_ns %0.1f", first_out_ns);
    $display("FIGURE workload_end_ns %0.1f", last_out_ns);
  endtask

  task automatic test_idle();
    load_case("workload");
    in_mode = FLOW_OFF;
    out_mode = FLOW_FULL;
    apply_config(1'b0);
    core_wait(100);

    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_wait(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    reg_expect(REG_ID, ID_VALUE, "idle");
    reg_expect(REG_STATUS, 32'h0, "idle");
    reg_expect(REG_WIDTH, case_width, "idle");
    reg_expect(REG_ROWS, case_rows, "idle");
    reg_expect(REG_SHELL, case_shell, "idle");
    reg_expect(REG_SCALE, case_scale, "idle");
    reg_expect(REG_TSTEP, case_tstep, "idle");

    // beats offered without START are not taken
    in_junk = 1'b1;
    core_wait(200);
    in_junk = 1'b0;
    reg_expect(REG_STATUS, 32'h0, "idle after offered beats");
  endtask

  task automatic test_stalls();
    string name;
    name = case_choice != "" ? case_choice : "shell";

    // DR-2 so_ready low for 1 to 3 cycles at every phase of the output
    run_case(name, FLOW_FULL, FLOW_SWEEP);

    in_mode = FLOW_RANDOM;
    out_mode = FLOW_RANDOM;
    in_junk = 1'b1;
    arm_input();
    start_strip();
    wait_strip();

    in_mode = FLOW_LONG;
    out_mode = FLOW_LONG;
    arm_input();
    start_strip();
    wait_strip();
    in_junk = 1'b0;

    test_backpressure();
  endtask

  // a strip of the case already configured
  task automatic press_strip(flow_t input_flow, flow_t output_flow);
    in_mode = input_flow;
    out_mode = output_flow;
    arm_input();
    start_strip();
    wait_strip();
  endtask

  task automatic test_backpressure();
    int densities [3] = '{10, 50, 90};

    // DR-24 so_ready low in each phase of the two output registers
    foreach (phase_hits[i]) phase_hits[i] = 0;

    // interior at full input rate, stalls of 1 to 6 and of 120 to 219 cycles
    run_case("workload", FLOW_FULL, FLOW_BURSTS);

    // row ends and shell steps
    run_case("shell", FLOW_FULL, FLOW_EDGES);

    // so_ready toggling, low in even and in odd cycles
    for (int phase = 0; phase < 2; phase++) begin
      press_phase = phase;
      press_strip(FLOW_FULL, FLOW_TOGGLE);
    end

    press_strip(FLOW_FULL, FLOW_AFTER);
    for (int i = 0; i < 2; i++) begin
      press_density = densities[i];
      press_strip(FLOW_RANDOM, FLOW_DENSITY);
    end

    run_case("surface", FLOW_RANDOM, FLOW_EMPTY);
    press_density = densities[2];
    press_strip(FLOW_RANDOM, FLOW_DENSITY);

    // one group a row, so a taken beat leaves the stage empty
    run_case("narrow", FLOW_FULL, FLOW_AFTER);

    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      $display("so_ready low with %s: %0d cycles", phase_name(phase), phase_hits[phase]);
      if (phase_hits[phase] == 0) fail($sformatf("so_ready never low with %s", phase_name(phase)));
    end
  endtask

  task automatic test_full_width();
    // DR-1 full width with side shells
    // DR-5 widths 1,024 and 1,020 at the largest shell
    run_case("fullshell", FLOW_FULL, FLOW_FULL);
    run_case("oddgroups", FLOW_FULL, FLOW_FULL);
  endtask

  task automatic test_edges();
    // DR-6 bottom shell, a z profile entry in every row
    run_case("shell", FLOW_FULL, FLOW_FULL);
    // DR-3 width 4, si_valid low after the last beat
    // DR-5 width 4
    // a one-group row takes at least 64 cycles, so its state-out beats are as far apart
    closest_state_beats = 1000000;
    run_case("narrow", FLOW_FULL, FLOW_FULL);
    if (closest_state_beats < 64) begin
      fail($sformatf("narrow: state-out beats %0d cycles apart, a row takes at least 64", closest_state_beats));
    end
    run_case("extremes", FLOW_RANDOM, FLOW_FULL);
    run_case("shear", FLOW_FULL, FLOW_FULL);
    run_case("surface", FLOW_FULL, FLOW_RANDOM);
    run_case("surface_rigid", FLOW_FULL, FLOW_FULL);
    run_case("tables", FLOW_RANDOM, FLOW_RANDOM);
    // a beat whose refills are still out must wait behind the beat that issues before it
    run_case("misses", FLOW_FULL, FLOW_FULL);
    test_one_row();
  endtask

  // one-row strips, in which beat row 3 has neither of its rows in the strip
  task automatic test_one_row();
    run_case("one_row", FLOW_FULL, FLOW_FULL);
    run_case("one_row_wide", FLOW_FULL, FLOW_FULL);
    press_strip(FLOW_RANDOM, FLOW_RANDOM);
  endtask

  task automatic test_layered();
    // DR-1 full width without side shells
    // DR-8 layered model
    run_case("layered", FLOW_FULL, FLOW_FULL);
    check_rate("layered_points_per_cycle");

    // one miss a beat costs nothing, so a lane that hits alone must not count as a miss
    run_case("staggered", FLOW_FULL, FLOW_FULL);
    check_rate("staggered_points_per_cycle");
  endtask

  task automatic test_registers();
    logic [11:0] reset_address [19] = '{REG_ID, REG_CTRL, REG_STATUS, REG_WIDTH, REG_ROWS, REG_SHELL, REG_SCALE,
                                        REG_TSTEP, 12'h008, 12'h00F, 12'h0FF, 12'h3FF, 12'hC00, 12'hFFF,
                                        12'h400, 12'h403, 12'h7FF, 12'h800, 12'hBFF};
    logic [31:0] reset_value [19] = '{ID_VALUE, 0, 0, 1024, 8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    logic [11:0] field_address [5] = '{REG_WIDTH, REG_ROWS, REG_SHELL, REG_SCALE, REG_TSTEP};
    logic [31:0] field_mask [5] = '{32'h0000_07FF, 32'h0000_0FFF, 32'h0000_003F, 32'hFFFF_FFFF, 32'h0000_FFFF};
    logic [31:0] pattern [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    logic [11:0] ignored_address [8] = '{REG_ID, REG_STATUS, 12'h008, 12'h0FF, 12'hC00, 12'hFFF, 12'h7FC, 12'hBFE};
    logic [31:0] ignored_value [8] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0};
    int invalid_width [10] = '{0, 6, 1028, 2044, 64, 64, 64, 64, 8, 16};
    int invalid_rows [10] = '{8, 8, 8, 8, 0, 8, 8, 40, 8, 4};
    int invalid_shell [10] = '{0, 0, 0, 0, 0, 2, 36, 40, 8, 12};
    logic [11:0] busy_address [13];
    logic [31:0] busy_data [13];
    logic [11:0] check_address [13];
    logic [31:0] check_value [13];
    int material;
    logic [31:0] status;
    string label;

    // reset values, unlisted addresses and table areas
    foreach (reset_address[i]) reg_expect(reset_address[i], reset_value[i], "value after reset");

    // read and write
    foreach (field_address[i]) begin
      foreach (pattern[j]) begin
        reg_write(field_address[i], pattern[j]);
        reg_expect(field_address[i], pattern[j] & field_mask[i], "read after write");
      end
    end
    reg_write(REG_CTRL, CLEAR);
    reg_expect(REG_CTRL, 32'h0, "CTRL after CLEAR");
    foreach (ignored_address[i]) begin
      reg_write(ignored_address[i], 32'hFFFF_FFFF);
      reg_expect(ignored_address[i], ignored_value[i], "read after a write to a fixed value");
    end
    reg_write(12'h7FF, 32'h9ABC_DEF0);
    reg_write(12'hBFF, 32'h9ABC_DEF0);
    material_known[255] = 1'b0;
    profile_known[255] = 1'b0;
    reg_expect(12'h7FF, 32'h0, "material table after a write");
    reg_expect(12'hBFF, 32'h0, "profile table after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after writes while idle");

    // invalid configurations
    foreach (invalid_width[i]) begin
      label = $sformatf("START with W=%0d N=%0d S=%0d", invalid_width[i], invalid_rows[i], invalid_shell[i]);
      reg_write(REG_WIDTH, invalid_width[i]);
      reg_write(REG_ROWS, invalid_rows[i]);
      reg_write(REG_SHELL, invalid_shell[i]);
      reg_write(REG_CTRL, START);
      reg_read(REG_STATUS, status);
      if (status !== REFUSED) begin
        fail($sformatf("%s: STATUS reads %08h, expected %08h", label, status, REFUSED));
        // a strip that should not have started is ended so the later checks still mean something
        if (status[0]) core_reset(CORE_RESET_CYCLES);
      end
      reg_write(REG_CTRL, CLEAR);
      reg_expect(REG_STATUS, 32'h0, {label, " then CLEAR"});
    end

    // refusals while a strip runs
    load_case("short");
    in_mode = FLOW_OFF;
    out_mode = FLOW_FULL;
    arm_input();
    apply_config(1'b1);
    start_strip();
    reg_expect(REG_STATUS, BUSY, "STATUS after START");
    material = 0;
    for (int m = 255; m >= 0; m--) if (material_used[m]) material = m;
    busy_address = '{REG_WIDTH, REG_ROWS, REG_SHELL, REG_SCALE, REG_TSTEP, REG_CTRL,
                     MATERIAL_BASE + 12'(4 * material), MATERIAL_BASE + 12'(4 * material + 1),
                     MATERIAL_BASE + 12'(4 * material + 2), MATERIAL_BASE + 12'(4 * material + 3),
                     PROFILE_BASE, PROFILE_BASE + 12'd1, REG_CTRL};
    busy_data = '{case_width + 4, case_rows + 1, case_shell + 4, ~case_scale, {16'h0, ~case_tstep[15:0]}, START,
                  32'h7FFF_8001, 32'h8001_7FFF, 32'h7FFF_7FFF, 32'h8001_8001, 32'h7FFF_7FFF, 32'h7FFF_7FFF, START};
    check_address = '{REG_WIDTH, REG_ROWS, REG_SHELL, REG_SCALE, REG_TSTEP, REG_CTRL,
                      12'h400, 12'h400, 12'h400, 12'h400, 12'h800, 12'h800, REG_CTRL};
    check_value = '{case_width, case_rows, case_shell, case_scale, case_tstep, 0, 0, 0, 0, 0, 0, 0, 0};
    foreach (busy_address[i]) begin
      label = $sformatf("write of %08h to %03h while BUSY", busy_data[i], busy_address[i]);
      reg_write(busy_address[i], busy_data[i]);
      reg_expect(REG_STATUS, BUSY | REFUSED, label);
      reg_expect(check_address[i], check_value[i], label);
      if (i < 12) begin
        reg_write(REG_CTRL, CLEAR);
        reg_expect(REG_STATUS, BUSY, {label, " then CLEAR"});
      end
    end
    reg_expect(REG_STATUS, BUSY | REFUSED, "REFUSED kept until CLEAR");
    reg_write(REG_CTRL, CLEAR);
    reg_expect(REG_STATUS, BUSY, "CLEAR while BUSY");
    in_mode = FLOW_FULL;
    wait_strip();
    reg_expect(REG_STATUS, 32'h0, "STATUS after the strip");

    // table words staged across a core reset
    test_staged();
  endtask

  task automatic case_word(input logic [11:0] address, output logic [31:0] data);
    for (int i = 0; i < case_writes; i++) begin
      if (case_regs[i][43:32] == address) begin
        data = case_regs[i][31:0];
        return;
      end
    end
    fatal($sformatf("case %s writes no word to %03h", case_name, address));
  endtask

  // The entry is first filled with the inverse of its value, so that a last word which writes
  // nothing, or writes stale staged words, shows in the strip's results. The access that must
  // leave the staged words alone is the last one before the reset, so its address and data
  // are still on the port when the reset comes.
  task automatic staged_over_reset(bit material, bit refused);
    int entry;
    int words;
    logic [11:0] base;
    logic [31:0] value [4];
    string table_name;
    string access;
    string label;

    entry = material ? 7 : 5;
    words = material ? 4 : 2;
    base = material ? MATERIAL_BASE + 12'(4 * entry) : PROFILE_BASE + 12'(2 * entry);
    if (material && !material_used[entry]) fatal($sformatf("case %s reads no material %0d", case_name, entry));
    if (!material && entry >= case_shell) fatal($sformatf("case %s reads no profile %0d", case_name, entry));
    for (int w = 0; w < words; w++) case_word(base + 12'(w), value[w]);
    table_name = "profile";
    if (material) table_name = "material";
    access = "table read";
    if (refused) access = "refused write";
    label = $sformatf("%s words staged before a %s, then a core reset", table_name, access);
    $display("%s", label);

    for (int w = 0; w < words; w++) reg_write(base + 12'(w), ~value[w]);
    for (int w = 0; w < words - 1; w++) reg_write(base + 12'(w), value[w]);

    if (refused) begin
      in_mode = FLOW_OFF;
      arm_input();
      start_strip();
      reg_write(base + 12'(words), 32'hBADB_AD00);
      reg_expect(REG_STATUS, BUSY | REFUSED, label);
      reg_write(base + 12'(words), 32'hBADB_AD00);
    end else begin
      reg_access(1'b0, base + 12'(2 * words), 32'hDEAD_BEEF, 1'b1, 32'h0, label, 1'b1);
    end
    core_reset(CORE_RESET_CYCLES);
    reg_write(base + 12'(words - 1), value[words - 1]);

    short_strip(1'b1);

    // a wrong entry would fail the passes that follow too
    if (mismatched_beats > 0) begin
      for (int w = 0; w < words; w++) reg_write(base + 12'(w), value[w]);
    end
  endtask

  task automatic test_staged();
    load_case("shell");
    in_mode = FLOW_FULL;
    out_mode = FLOW_FULL;
    apply_config(1'b1);
    for (int material = 1; material >= 0; material--) begin
      staged_over_reset(material[0], 1'b0);
      staged_over_reset(material[0], 1'b1);
    end
  endtask

  // reset during a strip, after a random amount of traffic
  task automatic reset_mid_strip(bit core, bit register, int latest);
    int delay;
    string kind;
    kind = "register";
    if (core) kind = register ? "both" : "core";
    arm_input();
    start_strip();
    delay = int'(draw(2, latest));
    core_wait(delay);
    $display("%s reset after %0d cycles, %0d input and %0d output beats moved", kind, delay, in_index, out_index);
    in_junk = core;
    fork
      if (core) core_reset(CORE_RESET_CYCLES);
      if (register) cfg_reset(CFG_RESET_CYCLES);
    join
  endtask

  // the bridge may not answer in shift mode, so each write ends with a register reset
  task automatic shift_write(logic [11:0] address, logic [31:0] data);
    fork
      reg_try(1'b1, address, data);
      begin
        cfg_wait(24);
        cfg_reset_now(CFG_RESET_CYCLES);
      end
    join
  endtask

  task automatic expect_core_defaults(string label);
    reg_expect(REG_STATUS, 32'h0, label);
    reg_expect(REG_ROWS, 32'd8, label);
    reg_expect(REG_SHELL, 32'h0, label);
    reg_expect(REG_SCALE, 32'h0, label);
    reg_expect(REG_TSTEP, 32'h0, label);
  endtask

  task automatic expect_case_registers(string label);
    reg_expect(REG_WIDTH, case_width, label);
    reg_expect(REG_ROWS, case_rows, label);
    reg_expect(REG_SHELL, case_shell, label);
    reg_expect(REG_SCALE, case_scale, label);
    reg_expect(REG_TSTEP, case_tstep, label);
  endtask

  // after a core reset alone only the core registers are written again, so the tables must have been kept
  task automatic short_strip(bit write_registers);
    in_mode = FLOW_FULL;
    out_mode = FLOW_FULL;
    arm_input();
    if (write_registers) apply_config(1'b0);
    start_strip();
    wait_strip();
  endtask

  task automatic test_resets();
    int strip_cycles;
    int material;

    load_case("short");
    in_mode = FLOW_FULL;
    out_mode = FLOW_FULL;
    arm_input();
    apply_config(1'b1);
    strip_cycles = int'(cycle);
    start_strip();
    wait_strip();
    strip_cycles = int'(cycle) - strip_cycles;

    // core reset alone in mid-traffic, then a beat and a request in its first cycle
    in_mode = FLOW_OFF;
    arm_input();
    start_strip();
    reg_write(REG_TSTEP, 32'h0);
    reg_expect(REG_STATUS, BUSY | REFUSED, "TSTEP written during a strip");
    in_mode = FLOW_RANDOM;
    core_wait(int'(draw(2, strip_cycles / 2)));
    in_junk = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    reg_write(REG_WIDTH, case_width);
    in_junk = 1'b0;
    expect_core_defaults("after a core reset");
    short_strip(1'b1);

    in_mode = FLOW_RANDOM;
    reset_mid_strip(1'b1, 1'b0, strip_cycles / 2);
    reg_write(REG_WIDTH, case_width);
    in_junk = 1'b0;
    short_strip(1'b1);

    // DR-4 core reset with so_ready low, then a strip at once
    load_case("shell");
    in_mode = FLOW_FULL;
    out_mode = FLOW_OFF;
    arm_input();
    apply_config(1'b1);
    start_strip();
    core_wait(600);
    $display("core reset with so_ready low, %0d input and %0d output beats moved", in_index, out_index);
    core_reset(CORE_RESET_CYCLES);
    load_case("short");
    arm_input();
    out_mode = FLOW_FULL;
    apply_config(1'b1);
    start_strip();
    wait_strip();

    // DR-4 core reset with the stream idle, then a strip at once
    core_wait(200);
    core_reset(CORE_RESET_CYCLES);
    short_strip(1'b1);
    in_mode = FLOW_OFF;
    arm_input();
    start_strip();
    core_wait(300);
    core_reset(CORE_RESET_CYCLES);
    short_strip(1'b1);

    // register reset alone in mid-traffic, during a read
    in_mode = FLOW_RANDOM;
    arm_input();
    start_strip();
    fork
      reg_try(1'b0, REG_STATUS, 32'h0);
      begin
        cfg_wait(int'(draw(2, 6)));
        cfg_reset(CFG_RESET_CYCLES);
      end
    join
    reg_expect(REG_WIDTH, case_width, "first request after a register reset");
    wait_strip();
    expect_case_registers("after a register reset");
    reset_mid_strip(1'b0, 1'b1, strip_cycles / 2);
    reg_expect(REG_ROWS, case_rows, "first request after a register reset");
    wait_strip();
    short_strip(1'b0);

    // both resets at their minimum lengths
    in_mode = FLOW_RANDOM;
    reset_mid_strip(1'b1, 1'b1, strip_cycles / 2);
    reg_write(REG_WIDTH, case_width);
    in_junk = 1'b0;
    expect_core_defaults("after both resets");
    short_strip(1'b1);

    // core reset during a register transfer, which completes after it
    ack_in_reset_check = 1'b1;
    fork
      reg_write(REG_ROWS, case_rows);
      begin
        wait (reg_req);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    reg_expect(REG_ROWS, case_rows, "write held over a core reset");
    reg_expect(REG_WIDTH, 32'd1024, "WIDTH after a core reset");
    reg_write(REG_TSTEP, 32'h1234);
    fork
      reg_expect(REG_TSTEP, 32'h0, "read held over a core reset");
      begin
        wait (reg_req);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    ack_in_reset_check = 1'b0;
    short_strip(1'b1);

    // table writes in shift mode are lost, because the SRAMs are disabled there
    load_case("shell");
    apply_config(1'b1);
    material = 0;
    for (int m = 255; m >= 0; m--) if (material_used[m]) material = m;
    checks_on = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    shift_write(PROFILE_BASE + 12'd1, ~profile_shadow[0][63:32]);
    shift_write(MATERIAL_BASE + 12'(4 * material + 3), ~material_shadow[material][127:96]);
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      core_reset(CORE_RESET_CYCLES);
      cfg_reset(CFG_RESET_CYCLES);
    join
    checks_on = 1'b1;
    short_strip(1'b1);
  endtask

  // register reset in each cycle of a transfer
  task automatic test_transfers();
    logic [31:0] changed;
    int length;

    load_case("short");
    in_mode = FLOW_FULL;
    out_mode = FLOW_FULL;
    arm_input();
    apply_config(1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID");
    length = transfer_cycles;
    $display("a transfer takes %0d register clock cycles", length);
    start_strip();
    wait_strip();

    changed = {16'h0, case_tstep[15:0] ^ 16'hA5A5};
    for (int offset = 0; offset <= length + 1; offset++) begin
      fork
        reg_try(1'b1, REG_TSTEP, changed);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          #(cfg_mid_delay);
          cfg_reset_now(CFG_RESET_CYCLES);
        end
      join
      reg_try(1'b0, REG_TSTEP, 32'h0);
      if (!command_completed) fail("read of TSTEP in the first cycle after a register reset was not completed");
      if (command_result !== case_tstep && command_result !== changed) begin
        fail($sformatf("TSTEP reads %08h after a register reset in cycle %0d of its write, expected %08h or %08h",
                       command_result, offset, case_tstep, changed));
      end
      reg_write(REG_TSTEP, case_tstep);
      start_strip();
      wait_strip();

      fork
        reg_try(1'b0, REG_SCALE, 32'h0);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          #(cfg_mid_delay);
          cfg_reset_now(CFG_RESET_CYCLES);
        end
      join
      if (command_completed && command_result !== case_scale) begin
        fail($sformatf("SCALE read as %08h before a register reset", command_result));
      end
      start_strip();
      wait_strip();
      reg_expect(REG_SCALE, case_scale, $sformatf("SCALE after a register reset in cycle %0d of its read", offset));
    end
  endtask

  // main sequence
  initial begin : main
    int unsigned offset_ps;
    int period_ps;

    for (int i = 0; i < 256; i++) begin
      material_known[i] = 1'b0;
      profile_known[i] = 1'b0;
      material_shadow[i] = '0;
      profile_shadow[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      gap_left[i] = 0;
      sweep_pair[i] = 0;
      sweep_position[i] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_choice));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 0.943;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    drive_delay = $rtoi(period_ps * 0.2) / 1000.0;
    sample_delay = $rtoi(period_ps * 0.9) / 1000.0;
    // an odd offset in ps keeps the two clocks from lining up
    offset_ps = 1001 + (seed * 1237) % 3000;
    if (offset_ps % 2 == 0) offset_ps++;
    cfg_offset = offset_ps / 1000.0;
    for (int i = 0; i < 3; i++) random_state[i] = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD) ^ (i * 32'h2545_F491);
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk 5.000 ns from %0.3f ns", test_name, seed, period_ns, cfg_offset);

    fork
      begin
        #(100000.0);
        fatal("watchdog: run did not finish");
      end
    join_none

    // both resets from power-up
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    timing_ready = 1'b1;
    fork
      begin
        repeat (32) @(posedge clk);
        #(drive_delay);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge cfg_clk);
        #(cfg_mid_delay);
        cfg_rst_n = 1'b1;
        cfg_release_watch = 2;
      end
    join
    checks_on = 1'b1;
    core_wait(4);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "stalls": test_stalls();
      "backpressure": test_backpressure();
      "fullwidth": test_full_width();
      "edges": test_edges();
      "layered": test_layered();
      "one_row": test_one_row();
      "staged": test_staged();
      "registers": test_registers();
      "resets": test_resets();
      "transfers": test_transfers();
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase

    core_wait(20);
    finish_run();
  end

endmodule
