module kfdp_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic         chip_en;
  logic         macro_we;
  logic [63:0] macro_out;
  logic         read_pending;
  logic         read_clk;

  // writes are blocked in reset so a held stall cannot corrupt contents
  assign macro_we = write_en & rst_n & ~test_mode;
  assign chip_en = (read_en & ~test_mode) | macro_we;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(chip_en),
    .we_in(macro_we),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(macro_out)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en & ~write_en & ~test_mode;
    end
  end

  kfdp_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_out;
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

  // one access a cycle
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_en && write_en)) else $error("kfdp_sram_256x64: read and write in one cycle");
    end
  end
`endif

endmodule
