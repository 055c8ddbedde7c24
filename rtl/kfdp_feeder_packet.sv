module kfdp_feeder_packet
  import kfdp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                build,
  input  logic                build_south,

  // flags of the slot being built
  input  logic                shell,
  input  logic                srow,
  input  logic                vrow,
  input  logic                surface,
  input  logic                bank,
  input  logic                xshell,
  input  logic                xside,
  input  logic [2:0]          xslot,
  input  logic                first,
  input  logic                last,
  input  logic                r_zero,
  input  logic                r_one,
  input  logic                q_zero,
  input  logic                q_one,
  input  logic                returned_zero,
  input  logic                psi_valid,

  // column record of this lane
  input  logic [127:0]        record_velocity,
  input  logic [15:0]         record_new_velocity,
  input  logic [95:0]         record_state,
  input  logic [63:0]         record_psi_stress,
  input  logic [47:0]         record_sxz,
  input  logic [31:0]         record_szz,
  input  logic [15:0]         record_buoyancy,
  input  logic [31:0]         record_returned,
  input  logic [127:0]        record_coef,
  input  logic [63:0]         psi_velocity,

  // neighbours, both lanes here and the other feeder's groups g+1, g and g-1
  input  logic [63:0]         own_x,
  input  logic [63:0]         own_y,
  input  logic [2:0][63:0]    far_x,
  input  logic [2:0][63:0]    far_y,

  output logic                north_valid,
  output logic [PKT_W-1:0]    north_data,
  output logic                south_valid,
  output logic [PKT_W-1:0]    south_data
);

  localparam int SIDE = LANE / 2;

  logic [15:0]      vz_pos [4];
  logic [15:0]      vx_pos [4];
  logic [15:0]      vx_row [4];
  logic [15:0]      vz_row [4];
  logic [15:0]      vz_col [4];
  logic [15:0]      vx_col [4];
  logic [15:0]      sxz_n6;
  logic [15:0]      sxz_n5;
  logic [15:0]      sxz_n4;
  logic [15:0]      szz_n5;
  logic [15:0]      szz_n4;
  logic [15:0]      sxz_n3;
  logic [15:0]      szz_n3;
  logic [15:0]      sxz_n3_image;
  logic [15:0]      sxz_n4_image;
  logic [15:0]      sxz_n5_image;
  logic [15:0]      szz_n3_image;
  logic [15:0]      sxz_col [4];
  logic [15:0]      szz_col [3];
  logic [15:0]      sxx_row [4];
  logic [15:0]      sxz_row [4];
  logic [PKT_W-1:0] half_a;
  logic [PKT_W-1:0] half_b;
  logic [287:0]     column_b;
  logic [63:0]      sxz_b;
  logic [287:0]     staged_column;
  logic [63:0]      staged_sxz;
  logic             staged_valid;
  logic             staged_south;
  logic             staged_first;
  logic             staged_last;
  logic             staged_vrow;
  logic             build_clk;
  logic             north_load;
  logic             south_load;
  logic             north_clk;
  logic             south_clk;

  // own column, velocities of rows n-4 to n-1 and n
  for (genvar p = 0; p < 4; p++) begin : g_pos
    assign vx_pos[p] = record_velocity[32*p +: 16];
    assign vz_pos[p] = record_velocity[32*p+16 +: 16];
  end

  // images above the free surface
  always_comb begin
    vz_col[0] = vz_pos[0];
    if (r_zero) begin
      vz_col[0] = vz_pos[3];
    end else if (r_one) begin
      vz_col[0] = vz_pos[1];
    end
    vz_col[1] = r_zero ? vz_pos[2] : vz_pos[1];
    vz_col[2] = vz_pos[2];
    vz_col[3] = vz_pos[3];
    vx_col[0] = r_zero ? vx_pos[3] : vx_pos[1];
    vx_col[1] = vx_pos[2];
    vx_col[2] = vx_pos[3];
    vx_col[3] = record_new_velocity;
  end

  // own column, new stresses of rows n-6 to n-3
  assign sxz_n6 = record_sxz[15:0];
  assign sxz_n5 = record_sxz[31:16];
  assign sxz_n4 = record_sxz[47:32];
  assign szz_n5 = record_szz[15:0];
  assign szz_n4 = record_szz[31:16];
  assign sxz_n3 = returned_zero ? 16'd0 : record_returned[31:16];
  assign szz_n3 = returned_zero ? 16'd0 : record_returned[15:0];

  // odd images above the surface
  // the negation saturates because -(-32768) does not fit a field
  assign sxz_n3_image = (sxz_n3 == 16'h8000) ? 16'h7fff : -sxz_n3;
  assign sxz_n4_image = (sxz_n4 == 16'h8000) ? 16'h7fff : -sxz_n4;
  assign sxz_n5_image = (sxz_n5 == 16'h8000) ? 16'h7fff : -sxz_n5;
  assign szz_n3_image = (szz_n3 == 16'h8000) ? 16'h7fff : -szz_n3;

  always_comb begin
    sxz_col[0] = sxz_n6;
    if (q_zero) begin
      sxz_col[0] = sxz_n3_image;
    end else if (q_one) begin
      sxz_col[0] = sxz_n5_image;
    end
    sxz_col[1] = q_zero ? sxz_n4_image : sxz_n5;
    sxz_col[2] = sxz_n4;
    sxz_col[3] = sxz_n3;
    szz_col[0] = q_zero ? szz_n3_image : szz_n5;
    szz_col[1] = szz_n4;
    szz_col[2] = szz_n3;
  end

  // the build gate clocks everything that is taken from the column record
  kfdp_clock_gate u_build_gate (
    .clk(clk),
    .enable(build),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  // x neighbours of column i = 4 g + LANE
  for (genvar k = 0; k < 4; k++) begin : g_row
    localparam int VX_COLUMN = LANE + k - 2;
    localparam int VZ_COLUMN = LANE + k - 1;
    localparam int VX_GROUP = VX_COLUMN < 0 ? -1 : (VX_COLUMN > 3 ? 1 : 0);
    localparam int VZ_GROUP = VZ_COLUMN < 0 ? -1 : (VZ_COLUMN > 3 ? 1 : 0);
    localparam int VX_LANE = (VX_COLUMN + 4) % 4;
    localparam int VZ_LANE = (VZ_COLUMN + 4) % 4;
    localparam bit VX_OWN = (VX_LANE / 2) == SIDE;
    localparam bit VZ_OWN = (VZ_LANE / 2) == SIDE;
    logic vx_outside;
    logic vz_outside;
    logic [15:0] vx_value;
    logic [15:0] vz_value;

    assign vx_outside = (VX_GROUP < 0 && first) || (VX_GROUP > 0 && last);
    assign vz_outside = (VZ_GROUP < 0 && first) || (VZ_GROUP > 0 && last);

    if (VX_OWN) begin : g_vx_own
      assign vx_value = own_x[32*(VX_LANE%2) +: 16];
    end else begin : g_vx_far
      assign vx_value = far_x[1-VX_GROUP][32*(VX_LANE%2) +: 16];
    end

    if (VZ_OWN) begin : g_vz_own
      assign vz_value = own_x[32*(VZ_LANE%2)+16 +: 16];
    end else begin : g_vz_far
      assign vz_value = far_x[1-VZ_GROUP][32*(VZ_LANE%2)+16 +: 16];
    end

    assign vx_row[k] = vx_outside ? 16'd0 : vx_value;
    assign vz_row[k] = vz_outside ? 16'd0 : vz_value;
  end

  // x neighbours of the velocity row
  // the other feeder's values come a cycle after the build, so they join half B
  // as it moves out
  for (genvar k = 0; k < 4; k++) begin : g_col
    localparam int SXX_COLUMN = LANE + k - 1;
    localparam int SXZ_COLUMN = LANE + k - 2;
    localparam int SXX_GROUP = SXX_COLUMN < 0 ? -1 : (SXX_COLUMN > 3 ? 1 : 0);
    localparam int SXZ_GROUP = SXZ_COLUMN < 0 ? -1 : (SXZ_COLUMN > 3 ? 1 : 0);
    localparam int SXX_LANE = (SXX_COLUMN + 4) % 4;
    localparam int SXZ_LANE = (SXZ_COLUMN + 4) % 4;
    localparam bit SXX_OWN = (SXX_LANE / 2) == SIDE;
    localparam bit SXZ_OWN = (SXZ_LANE / 2) == SIDE;

    if (SXX_OWN) begin : g_sxx_own
      logic [15:0] held;

      always_ff @(posedge build_clk) begin
        held <= vrow ? own_y[32*(SXX_LANE%2) +: 16] : 16'd0;
      end

      assign sxx_row[k] = held;
    end else begin : g_sxx_far
      logic outside;

      assign outside = (SXX_GROUP < 0 && staged_first) || (SXX_GROUP > 0 && staged_last) || !staged_vrow;
      assign sxx_row[k] = outside ? 16'd0 : far_y[1-SXX_GROUP][32*(SXX_LANE%2) +: 16];
    end

    if (SXZ_OWN) begin : g_sxz_own
      logic [15:0] held;

      always_ff @(posedge build_clk) begin
        held <= vrow ? own_y[32*(SXZ_LANE%2)+16 +: 16] : 16'd0;
      end

      assign sxz_row[k] = held;
    end else begin : g_sxz_far
      logic outside;

      assign outside = (SXZ_GROUP < 0 && staged_first) || (SXZ_GROUP > 0 && staged_last) || !staged_vrow;
      assign sxz_row[k] = outside ? 16'd0 : far_y[1-SXZ_GROUP][32*(SXZ_LANE%2)+16 +: 16];
    end
  end

  // half A
  assign half_a = {
    48'd0,
    record_psi_stress,
    record_state,
    vz_row[3], vz_row[2], vz_row[1], vz_row[0],
    vx_col[3], vx_col[2], vx_col[1], vx_col[0],
    vz_col[3], vz_col[2], vz_col[1], vz_col[0],
    vx_row[3], vx_row[2], vx_row[1], vx_row[0],
    6'd0,
    xslot,
    xside,
    xshell,
    bank,
    surface,
    vrow,
    srow,
    shell
  };

  // half B without its x neighbours, rows above the strip cleared
  assign column_b = {
    record_coef,
    (shell & psi_valid) ? psi_velocity : 64'd0,
    vrow ? {record_buoyancy, record_velocity[31:0], szz_col[2], szz_col[1], szz_col[0]} : 96'd0
  };

  assign sxz_b = vrow ? {sxz_col[3], sxz_col[2], sxz_col[1], sxz_col[0]} : 64'd0;

  assign half_b = {
    staged_column,
    sxz_row[3], sxz_row[2], sxz_row[1], sxz_row[0],
    staged_sxz,
    sxx_row[3], sxx_row[2], sxx_row[1], sxx_row[0]
  };

  // packet registers, half B in the enabled cycle after half A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      north_valid <= build & ~build_south;
      south_valid <= build & build_south;
      staged_valid <= build;
    end
  end

  always_ff @(posedge build_clk) begin
    staged_column <= column_b;
    staged_sxz <= sxz_b;
    staged_south <= build_south;
    staged_first <= first;
    staged_last <= last;
    staged_vrow <= vrow;
  end

  // each packet register loads only for the two halves of its own packets
  assign north_load = (build & ~build_south) | (staged_valid & ~staged_south);
  assign south_load = (build & build_south) | (staged_valid & staged_south);

  kfdp_clock_gate u_north_gate (
    .clk(clk),
    .enable(north_load),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  kfdp_clock_gate u_south_gate (
    .clk(clk),
    .enable(south_load),
    .test_enable(scan_en),
    .gated_clk(south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data <= (build && !build_south) ? half_a : half_b;
  end

  always_ff @(posedge south_clk) begin
    south_data <= (build && build_south) ? half_a : half_b;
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

  // alternate tile rows
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(build && staged_valid && build_south == staged_south)) else $error("kfdp_feeder_packet: two packets to one tile row");
    end
  end
`endif

endmodule
