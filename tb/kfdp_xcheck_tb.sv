`timescale 1ps / 1ps

module kfdp_xcheck_tb;

  localparam int CLK_PERIOD = 943;
  localparam int CFG_PERIOD = 5000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int STRIP_CYCLES = 400;
  localparam int REG_TIMEOUT = 100;
  localparam int MAX_SHOWN = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_WIDTH = 12'h003;
  localparam logic [11:0] REG_ROWS = 12'h004;
  localparam logic [11:0] REG_SHELL = 12'h005;
  localparam logic [31:0] ID_VALUE = 32'h4B46_4450;

  // ports
  // Inputs that the interface leaves free are driven unknown: the stream data while si_valid is
  // low, the request fields while reg_req is low, and the scan inputs while scan_en is 0.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic si_valid = 1'b0;
  logic si_ready;
  logic [543:0] si_data = 'x;
  logic so_valid;
  logic so_ready = 1'b0;
  logic [511:0] so_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [31:0] reg_rdata;
  logic [15:0] scan_in = 'x;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tile control ports
  wire [7:0] tile_res_valid = {dut.u_tile_7.res_valid, dut.u_tile_6.res_valid, dut.u_tile_5.res_valid,
    dut.u_tile_4.res_valid, dut.u_tile_3.res_valid, dut.u_tile_2.res_valid, dut.u_tile_1.res_valid,
    dut.u_tile_0.res_valid};
  wire [7:0] tile_en = {dut.u_tile_7.tile_en, dut.u_tile_6.tile_en, dut.u_tile_5.tile_en,
    dut.u_tile_4.tile_en, dut.u_tile_3.tile_en, dut.u_tile_2.tile_en, dut.u_tile_1.tile_en,
    dut.u_tile_0.tile_en};
  wire [7:0] tile_pkt_valid = {dut.u_tile_7.pkt_valid, dut.u_tile_6.pkt_valid, dut.u_tile_5.pkt_valid,
    dut.u_tile_4.pkt_valid, dut.u_tile_3.pkt_valid, dut.u_tile_2.pkt_valid, dut.u_tile_1.pkt_valid,
    dut.u_tile_0.pkt_valid};
  wire [7:0] tile_bc_we = {dut.u_tile_7.bc_we, dut.u_tile_6.bc_we, dut.u_tile_5.bc_we,
    dut.u_tile_4.bc_we, dut.u_tile_3.bc_we, dut.u_tile_2.bc_we, dut.u_tile_1.bc_we,
    dut.u_tile_0.bc_we};

  // clocks
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  // cfg_clk starts at an offset that is no multiple of the core period, because the two clocks
  // are asynchronous
  int unsigned cfg_offset = 1237;

  initial begin
    void'($value$plusargs("cfg_offset=%d", cfg_offset));
    #(cfg_offset);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // checks
  int unsigned errors = 0;
  int unsigned core_checked = 0;
  int unsigned cfg_checked = 0;
  int unsigned ready_cycles = 0;
  int unsigned broadcast_cycles = 0;
  int unsigned enabled_cycles = 0;
  bit core_released = 1'b0;
  bit cfg_released = 1'b0;
  bit cfg_first_cycle = 1'b0;
  string phase = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_SHOWN) begin
      $display("xcheck: FAIL at %0t ps (%s): %s", $time, phase, message);
    end
  endfunction

  // si_ready and so_valid fall with the asserted rst_n, so they are checked in reset too
  always @(negedge clk) begin
    if (!rst_n) begin
      if (si_ready !== 1'b0) fail($sformatf("si_ready is %b while rst_n is low", si_ready));
      if (so_valid !== 1'b0) fail($sformatf("so_valid is %b while rst_n is low", so_valid));
    end
    if (core_released) begin
      core_checked++;
      if ($isunknown(si_ready)) fail("si_ready is unknown");
      if ($isunknown(so_valid)) fail("so_valid is unknown");
      if (so_valid === 1'b1 && $isunknown(so_data)) fail("so_data is unknown while so_valid is high");
      if ($isunknown(tile_res_valid)) fail($sformatf("tile res_valid is %b (tile 7 to 0)", tile_res_valid));
      if ($isunknown(tile_en)) fail($sformatf("tile tile_en is %b (tile 7 to 0)", tile_en));
      if ($isunknown(tile_pkt_valid)) fail($sformatf("tile pkt_valid is %b (tile 7 to 0)", tile_pkt_valid));
      if ($isunknown(tile_bc_we)) fail($sformatf("tile bc_we is %b (tile 7 to 0)", tile_bc_we));
      ready_cycles += si_ready === 1'b1;
      broadcast_cycles += tile_bc_we !== 8'd0;
      enabled_cycles += tile_en !== 8'd0;
    end
  end

  // reg_ack is low through the configuration reset and the cycle after its release
  always @(negedge cfg_clk) begin
    if (!cfg_rst_n || cfg_first_cycle) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b in or just after cfg_rst_n", reg_ack));
    end
    if (cfg_released) begin
      cfg_checked++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
  end

  // so_ready follows a known pseudo-random sequence
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(posedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    so_ready <= #(CLK_PERIOD / 5) ready_lfsr[0];
  end

  // register port
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(posedge cfg_clk);
    #(CFG_PERIOD / 5);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %03h", address));
        return;
      end
    end
    read_data = reg_rdata;
    #(CFG_PERIOD / 5);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack of %03h stayed high", address));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;

    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    reg_access(1'b0, address, 'x, value);
    if (value !== expected) fail($sformatf("read of %03h gave %h, expected %h", address, value, expected));
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // both resets asserted at time zero and held for their minimum length
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 5);
        rst_n = 1'b1;
        @(negedge clk);
        core_released = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(CFG_PERIOD / 5);
        cfg_rst_n = 1'b1;
        cfg_first_cycle = 1'b1;
        @(negedge cfg_clk);
        cfg_released = 1'b1;
        @(posedge cfg_clk);
        cfg_first_cycle = 1'b0;
      end
    join

    phase = "idle";
    core_wait(IDLE_CYCLES);

    phase = "register access";
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd0);
    reg_write(REG_WIDTH, 32'd64);
    reg_write(REG_ROWS, 32'd4);
    reg_write(REG_SHELL, 32'd0);
    reg_expect(REG_WIDTH, 32'd64);

    // a strip waiting for its first beat keeps the stall controller and the broadcast running
    phase = "strip waiting for beats";
    reg_write(REG_CTRL, 32'd1);
    reg_expect(REG_STATUS, 32'd1);
    core_wait(STRIP_CYCLES);

    if (core_checked == 0 || cfg_checked == 0) fail("no cycle was checked");
    $display("xcheck: %0d clk cycles and %0d cfg_clk cycles checked after reset, %0d failures",
             core_checked, cfg_checked, errors);
    $display("xcheck: si_ready high in %0d cycles, bc_we in %0d, tile_en in %0d",
             ready_cycles, broadcast_cycles, enabled_cycles);
    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

endmodule
