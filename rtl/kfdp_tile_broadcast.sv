module kfdp_tile_broadcast
  import kfdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [BC_ADDR_W-1:0] address,
  input  logic [BC_DATA_W-1:0] write_data,
  output logic [15:0][63:0]    x_profile,
  output logic [3:0][63:0]     z_profile,
  output logic [31:0]          scale,
  output logic [15:0]          cm
);

  localparam int REGISTERS = 21;

  logic [REGISTERS-1:0] register_clk;

  // one gate per register in place of load multiplexers. these gates stay shut in reset,
  // because nothing behind them is reset and an open gate would load bc_data.
  for (genvar k = 0; k < REGISTERS; k++) begin : g_gate
    kfdp_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && address == BC_ADDR_W'(k)),
      .test_enable(scan_en),
      .gated_clk(register_clk[k])
    );
  end

  // x profile of the side shell columns
  for (genvar k = 0; k < 16; k++) begin : g_x_profile
    logic [63:0] value;

    always_ff @(posedge register_clk[k]) begin
      value <= write_data;
    end

    assign x_profile[k] = value;
  end

  // z profile banks, row r then row q
  for (genvar k = 0; k < 4; k++) begin : g_z_profile
    logic [63:0] value;

    always_ff @(posedge register_clk[16 + k]) begin
      value <= write_data;
    end

    assign z_profile[k] = value;
  end

  // strip constants
  always_ff @(posedge register_clk[20]) begin
    scale <= write_data[31:0];
    cm <= write_data[47:32];
  end

endmodule
