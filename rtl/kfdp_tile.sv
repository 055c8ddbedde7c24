module kfdp_tile
  import kfdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tile_en,
  input  logic                   pkt_valid,
  input  logic [PKT_W-1:0]       pkt_data,
  input  logic                   bc_we,
  input  logic [BC_ADDR_W-1:0]   bc_addr,
  input  logic [BC_DATA_W-1:0]   bc_data,
  output logic                   res_valid,
  output logic [RES_W-1:0]       res_data,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // half 0 of the result is loaded when the step is this old
  localparam int RESULT_AGE = 20;

  if (TILE_LATENCY != RESULT_AGE + 1) begin : g_latency
    $error("kfdp_tile: TILE_LATENCY must be %0d", RESULT_AGE + 1);
  end

  logic                    tile_clk;
  logic [TILE_LATENCY-1:1] age_clk;
  logic                    result_clk;
  logic [PKT_W-1:0]        packet;
  logic [TILE_LATENCY:1]   valid_at;
  logic [TILE_LATENCY:1]   shell_at;
  logic [TILE_LATENCY:1]   srow_at;
  logic [TILE_LATENCY:1]   vrow_at;
  logic [14:1]             surface_at;
  logic [15:0][63:0]       x_profile;
  logic [3:0][63:0]        z_profile;
  logic [31:0]             scale;
  logic signed [15:0]      cm;
  logic [POOL_SIZE-1:0][38:0] product;
  logic signed [15:0]      szz_new;
  logic [63:0]             stress_psi;
  logic [63:0]             velocity_psi;
  logic [127:0]            fields;
  logic [15:0]             material_b;
  logic                    keep_stress_psi;
  logic                    keep_velocity_psi;

  // clock entry
  kfdp_clock_gate u_tile_gate (
    .clk(clk),
    .enable(tile_en | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // broadcast registers run on bc_we alone, so a hold at the entry gate cannot drop a write
  kfdp_tile_broadcast u_broadcast (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(bc_we),
    .address(bc_addr),
    .write_data(bc_data),
    .x_profile(x_profile),
    .z_profile(z_profile),
    .scale(scale),
    .cm(cm)
  );

  // step ages, bit a marks the step that is a enabled cycles old
  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[TILE_LATENCY-1:1], pkt_valid};
    end
  end

  always_ff @(posedge tile_clk) begin
    shell_at <= {shell_at[TILE_LATENCY-1:1], pkt_data[0]};
    srow_at <= {srow_at[TILE_LATENCY-1:1], pkt_data[1]};
    vrow_at <= {vrow_at[TILE_LATENCY-1:1], pkt_data[2]};
    surface_at <= {surface_at[13:1], pkt_data[3]};
  end

  // a gate for each step age takes the place of load multiplexers in the pipeline registers.
  // The age gates sit beside the entry gate, not behind it, with tile_en in their enables, so
  // that every register of the tile is one gate from the clock pin and the tree can balance them.
  for (genvar a = 1; a < TILE_LATENCY; a++) begin : g_age_gate
    kfdp_clock_gate u_age_gate (
      .clk(clk),
      .enable((tile_en & valid_at[a]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(age_clk[a])
    );
  end

  kfdp_clock_gate u_result_gate (
    .clk(clk),
    .enable((tile_en & (valid_at[RESULT_AGE] | valid_at[RESULT_AGE + 1])) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // packet register, half A at age 1 and half B at age 2
  always_ff @(posedge tile_clk) begin
    packet <= pkt_data;
  end

  kfdp_tile_pool u_pool (
    .clk(tile_clk),
    .age_clk(age_clk),
    .valid_at(valid_at),
    .shell_at(shell_at),
    .packet(packet),
    .x_profile(x_profile),
    .z_profile(z_profile),
    .cm(cm),
    .szz_new(szz_new),
    .product(product),
    .stress_psi(stress_psi),
    .velocity_psi(velocity_psi)
  );

  kfdp_tile_update u_update (
    .age_clk(age_clk),
    .valid_at(valid_at),
    .shell_at(shell_at),
    .srow_at(srow_at),
    .vrow_at(vrow_at),
    .surface_at(surface_at),
    .packet(packet),
    .product(product),
    .scale(scale),
    .szz_new(szz_new),
    .fields(fields),
    .material_b(material_b)
  );

  // result halves
  assign keep_stress_psi = shell_at[RESULT_AGE + 1] && srow_at[RESULT_AGE + 1];
  assign keep_velocity_psi = shell_at[RESULT_AGE + 1] && vrow_at[RESULT_AGE + 1];

  always_ff @(posedge result_clk) begin
    if (valid_at[RESULT_AGE]) begin
      res_data <= {material_b, fields};
    end else begin
      res_data <= {16'd0, keep_velocity_psi ? velocity_psi : 64'd0, keep_stress_psi ? stress_psi : 64'd0};
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_at[RESULT_AGE];
    end
  end

`ifndef SYNTHESIS
  // The checks wait for a clock edge inside reset, because the reset synchronizer can start high
  // before reset has cleared anything. The flag is initialised in its declaration, so that a
  // random start of the simulator leaves it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // pool booking, not judged in shift, where the packet ports carry the top's chain data
  always_ff @(posedge tile_clk) begin
    if (reset_seen && rst_n && !scan_en) begin
      assert (!(pkt_valid && (valid_at[1] || (valid_at[2] && shell_at[2]) || (valid_at[3] && shell_at[3])))) else $error("kfdp_tile: packet books a multiplier window twice");
    end
  end
`endif

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
