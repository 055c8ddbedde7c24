module kfdp_coef_bcast
  import kfdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [11:0]          cfg_rows,
  input  logic [5:0]           cfg_shell,
  input  logic [31:0]          cfg_scale,
  input  logic [15:0]          cfg_cm,
  input  logic                 prof_we,
  input  logic [7:0]           prof_addr,
  input  logic [63:0]          prof_wdata,
  input  logic                 strip_start,
  output logic                 stage_done,
  input  logic                 bank_load,
  input  logic [12:0]          bank_row,
  output logic                 bank_done,
  output logic [TILES-1:0]     bc_we,
  output logic [BC_ADDR_W-1:0] bc_addr,
  output logic [BC_DATA_W-1:0] bc_data
);

  localparam logic [BC_ADDR_W-1:0] ADDR_STRIP = 5'd20;

  typedef struct packed {
    logic                 valid;
    logic                 strip;
    logic                 zero;
    logic                 stage_last;
    logic                 bank_last;
    logic [BC_ADDR_W-1:0] addr;
    logic [TILES-1:0]     mask;
  } word_t;

  // strip constants
  logic [4:0]          shell_last;
  logic                shell_any;
  logic signed [13:0]  shell_top;
  logic signed [13:0]  rows_last;

  // stage walk over the side shell columns
  logic                stage_active;
  logic                stage_strip;
  logic                stage_side;
  logic [4:0]          stage_column;
  logic                stage_column_last;

  // bank load of the rows r and q of a beat row
  logic                bank_active;
  logic                bank_second;
  logic                bank_parity;
  logic signed [13:0]  bank_stress_row;
  logic signed [13:0]  bank_velocity_row;
  logic signed [13:0]  bank_row_now;
  logic                bank_in_shell;
  logic [7:0]          bank_entry;

  // table access and broadcast pipeline
  word_t               word_now;
  word_t               word_wait;
  word_t               word_out;
  logic                read_en;
  logic [7:0]          read_addr;
  logic [7:0]          table_addr;
  logic [63:0]         table_data;
  logic [LANES-1:0]    lane_mask;
  logic                bus_clk;

  always_ff @(posedge clk) begin
    if (strip_start) begin
      shell_last <= cfg_shell[4:0] - 5'd1;
      shell_any <= cfg_shell != 6'd0;
      shell_top <= $signed({2'b00, cfg_rows}) - $signed({8'd0, cfg_shell});
      rows_last <= $signed({2'b00, cfg_rows}) - 14'sd1;
    end
  end

  // stage sequence: register 20, then the left and right shell columns
  assign stage_column_last = stage_column == shell_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
      stage_strip <= 1'b0;
      stage_side <= 1'b0;
      stage_column <= '0;
    end else if (strip_start) begin
      stage_active <= 1'b1;
      stage_strip <= 1'b1;
      stage_side <= 1'b0;
      stage_column <= '0;
    end else if (stage_active) begin
      if (stage_strip) begin
        stage_strip <= 1'b0;
        if (!shell_any) begin
          stage_active <= 1'b0;
        end
      end else if (stage_column_last) begin
        stage_column <= '0;
        stage_side <= 1'b1;
        if (stage_side) begin
          stage_active <= 1'b0;
        end
      end else begin
        stage_column <= stage_column + 5'd1;
      end
    end
  end

  // bank sequence: z profile of row n - 2, then of row n - 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      bank_second <= 1'b0;
    end else if (bank_load) begin
      bank_active <= 1'b1;
      bank_second <= 1'b0;
    end else if (bank_active) begin
      bank_second <= 1'b1;
      if (bank_second) begin
        bank_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load) begin
      bank_parity <= bank_row[0];
      bank_stress_row <= $signed({1'b0, bank_row}) - 14'sd2;
      bank_velocity_row <= $signed({1'b0, bank_row}) - 14'sd4;
    end
  end

  assign bank_row_now = bank_second ? bank_velocity_row : bank_stress_row;
  assign bank_in_shell = shell_any & (bank_row_now >= shell_top) & (bank_row_now >= 14'sd0) & (bank_row_now <= rows_last);
  assign bank_entry = 8'(bank_row_now - shell_top);

  // next broadcast word
  assign lane_mask = LANES'(1) << stage_column[1:0];

  always_comb begin
    word_now = '0;
    read_en = 1'b0;
    read_addr = '0;
    if (stage_active) begin
      word_now.valid = 1'b1;
      if (stage_strip) begin
        word_now.strip = 1'b1;
        word_now.addr = ADDR_STRIP;
        word_now.mask = '1;
        word_now.stage_last = ~shell_any;
      end else begin
        // left shell columns take the profile entries in reverse order
        read_en = 1'b1;
        read_addr = stage_side ? {3'd0, stage_column} : {3'd0, shell_last - stage_column};
        word_now.addr = {1'b0, stage_side, stage_column[4:2]};
        word_now.mask = {lane_mask, lane_mask};
        word_now.stage_last = stage_side & stage_column_last;
      end
    end else if (bank_active) begin
      word_now.valid = 1'b1;
      read_en = bank_in_shell;
      read_addr = bank_entry;
      word_now.zero = ~bank_in_shell;
      word_now.addr = {3'b100, bank_parity, bank_second};
      word_now.mask = '1;
      word_now.bank_last = bank_second;
    end
  end

  // profile table
  assign table_addr = prof_we ? prof_addr : read_addr;

  kfdp_sram_256x64 u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read_en(read_en),
    .write_en(prof_we),
    .addr(table_addr),
    .write_data(prof_wdata),
    .read_data(table_data)
  );

  // wait for the table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_wait <= '0;
      word_out <= '0;
    end else begin
      word_wait <= word_now;
      word_out <= word_wait;
    end
  end

  // broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_we <= '0;
      stage_done <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      bc_we <= word_out.valid ? word_out.mask : '0;
      stage_done <= word_out.valid & word_out.stage_last;
      bank_done <= word_out.valid & word_out.bank_last;
    end
  end

  kfdp_clock_gate u_bus_gate (
    .clk(clk),
    .enable(word_out.valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bc_addr <= word_out.addr;
    if (word_out.strip) begin
      bc_data <= {16'd0, cfg_cm, cfg_scale};
    end else if (word_out.zero) begin
      bc_data <= '0;
    end else begin
      bc_data <= table_data;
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

  // one job at a time, and no table write during a job
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(bank_load && (stage_active || bank_active))) else $error("kfdp_coef_bcast: bank load while the bus is busy");
      assert (!(prof_we && (stage_active || bank_active))) else $error("kfdp_coef_bcast: profile write during a broadcast");
    end
  end
`endif

endmodule
