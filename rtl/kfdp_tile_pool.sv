module kfdp_tile_pool
  import kfdp_pkg::*;
(
  input  logic                        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_LATENCY-1:1]     age_clk,
  input  logic [TILE_LATENCY:1]       valid_at,
  input  logic [PKT_W-1:0]            packet,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TILE_LATENCY:1]       shell_at,
  input  logic [15:0][63:0]           x_profile,
  input  logic [3:0][63:0]            z_profile,
  input  logic signed [15:0]          cm,
  input  logic signed [15:0]          szz_new,
  output logic [POOL_SIZE-1:0][38:0]  product,
  output logic [63:0]                 stress_psi,
  output logic [63:0]                 velocity_psi
);

  // b_ and a_ name the two cpml products of a difference, b * psi and a * D
  typedef enum logic [4:0] {
    B_DXVX, A_DXVX, B_DZVZ, A_DZVZ, B_DZVX, A_DZVX, B_DXVZ, A_DXVZ,
    B_DXSXX, A_DXSXX, B_DZSXZ, A_DZSXZ, B_DXSXZ, A_DXSXZ, B_DZSZZ, A_DZSZZ,
    M_THETA, M2_EXX, M2_EZZ, MU_EXZ, CP_THETA, CS_EXX, CS_EZZ, CQ_EXZ,
    CM_RXX, CM_RZZ, CM_RXZ, CR_RXX, CR_RZZ, CR_RXZ, BQ_VX, BQ_VZ
  } product_e;

  localparam int PRODUCTS = 32;

  // the schedule below is written out for eight multipliers
  if (POOL_SIZE != 8) begin : g_pool_size
    $error("kfdp_tile_pool: the schedule is written for POOL_SIZE = 8");
  end

  // multiplier schedule
  // a row is one multiplier: its products in shell window cycles 0 to 3, then in interior window
  // cycles 0 and 1. window cycle w selects operands when the step is select_age + w cycles old,
  // and its product is ready three cycles later. an interior step makes a product in the same
  // cycle as a shell step where its window allows, which keeps the two sums in step.
  function automatic product_e schedule(input int multiplier, input int slot);
    logic [29:0] row;
    case (multiplier)
      //        shell                                   interior
      0: row = {B_DXVX,  B_DZVX,   B_DXVZ,   B_DXSXX,   CQ_EXZ,  CM_RXZ};
      1: row = {A_DXVX,  A_DZVX,   A_DXVZ,   A_DXSXX,   CR_RXZ,  M2_EXX};
      2: row = {B_DZVZ,  CM_RZZ,   B_DXSXZ,  B_DZSXZ,   CR_RZZ,  CM_RZZ};
      3: row = {A_DZVZ,  B_DZSZZ,  A_DXSXZ,  A_DZSXZ,   CS_EXX,  MU_EXZ};
      4: row = {M_THETA, CS_EZZ,   M2_EZZ,   CS_EXX,    M_THETA, CS_EZZ};
      5: row = {M2_EXX,  CP_THETA, CQ_EXZ,   MU_EXZ,    M2_EZZ,  CP_THETA};
      6: row = {CR_RXX,  BQ_VX,    CR_RZZ,   A_DZSZZ,   CR_RXX,  BQ_VX};
      7: row = {CM_RXX,  CM_RXZ,   CR_RXZ,   BQ_VZ,     CM_RXX,  BQ_VZ};
      default: row = '0;
    endcase
    return product_e'(row[29 - 5 * slot -: 5]);
  endfunction

  // multipliers 0 to 3 form stage 1, 4 and 5 stage 2, 6 stage 3 and 7 stage 4
  function automatic int select_age(input int multiplier);
    case (multiplier)
      0, 1, 2, 3: return 2;
      4, 5: return 6;
      6: return 8;
      default: return 12;
    endcase
  endfunction

  // a register named x_N is clocked by the gate of age N, so it is loaded when the step is N
  // cycles old. it then holds that step for two cycles, and for four in a shell step, because
  // the next packet comes no sooner.

  logic               bank_1;
  logic               xshell_1;
  logic               xside_1;
  logic [2:0]         xslot_1;
  logic signed [21:0] d_xvx_1;
  logic signed [21:0] d_zvz_1;
  logic signed [21:0] d_zvx_1;
  logic signed [21:0] d_xvz_1;
  logic signed [15:0] rxx_1;
  logic signed [15:0] rzz_1;
  logic signed [15:0] rxz_1;
  logic signed [15:0] psi_dxvx_1;
  logic signed [15:0] psi_dzvz_1;
  logic signed [15:0] psi_dzvx_1;
  logic signed [15:0] psi_dxvz_1;

  logic signed [21:0] d_xsxx_2;
  logic signed [21:0] d_zsxz_2;
  logic signed [21:0] d_xsxz_2;
  logic signed [21:0] szz_column_2;
  logic signed [15:0] psi_dxsxx_2;
  logic signed [15:0] psi_dzsxz_2;
  logic signed [15:0] psi_dxsxz_2;
  logic signed [15:0] psi_dzszz_2;
  logic signed [15:0] m_2;
  logic signed [15:0] m2_2;
  logic signed [15:0] mu_2;
  logic signed [15:0] cr_2;
  logic signed [15:0] cp_2;
  logic signed [15:0] cs_2;
  logic signed [15:0] cq_2;
  logic signed [15:0] bq_2;

  logic signed [21:0] d_xvx_3;
  logic signed [21:0] d_zvz_3;
  logic signed [22:0] exz_3;
  logic signed [22:0] xs_3;
  logic signed [22:0] kx_3;
  logic signed [15:0] rxx_3;
  logic signed [15:0] m_4;
  logic signed [15:0] m2_4;
  logic signed [15:0] cp_4;
  logic signed [15:0] cs_4;
  logic signed [15:0] cr_4;
  logic signed [15:0] bq_4;
  logic signed [22:0] theta_5;
  logic signed [21:0] exx_5;
  logic signed [21:0] ezz_5;
  logic signed [22:0] exz_5;
  logic signed [22:0] xs_5;
  logic signed [22:0] kx_5;
  logic signed [15:0] rxx_5;
  logic signed [15:0] rzz_5;
  logic signed [15:0] rxz_5;
  logic               bank_5;
  logic signed [15:0] mu_6;
  logic signed [15:0] cp_6;
  logic signed [15:0] cs_6;
  logic signed [15:0] cq_6;
  logic signed [15:0] cr_6;
  logic signed [15:0] bq_6;
  logic signed [21:0] szz_column_6;
  logic signed [22:0] xs_7;
  logic signed [22:0] kx_7;
  logic signed [15:0] rxx_7;
  logic signed [15:0] bq_8;
  logic signed [22:0] kx_9;
  logic signed [15:0] rxx_9;
  logic signed [15:0] rzz_9;
  logic signed [15:0] rxz_9;
  logic               bank_9;
  logic signed [15:0] cr_10;
  logic signed [15:0] bq_10;
  logic signed [21:0] szz_column_10;
  logic signed [15:0] rxx_11;
  logic signed [22:0] vz_11;
  logic signed [15:0] bq_12;
  logic signed [15:0] rxz_13;

  logic signed [15:0] psi_new_dxvx_5;
  logic signed [15:0] psi_new_dzvz_5;
  logic signed [15:0] psi_new_dzvx_6;
  logic signed [31:0] b_dzszz_6;
  logic signed [15:0] psi_new_dxvz_7;
  logic signed [15:0] psi_new_dxsxz_7;
  logic signed [15:0] psi_new_dxsxx_8;
  logic signed [15:0] psi_new_dzsxz_8;
  logic signed [31:0] b_dzszz_10;
  logic signed [15:0] psi_new_dzszz_14;

  logic signed [15:0] material_cr;
  logic signed [15:0] material_cs;
  logic signed [15:0] material_cq;
  logic [63:0]        x_point;
  logic [63:0]        r_point;
  logic [47:0]        q_point;
  logic signed [15:0] q_a_half_late;
  logic signed [22:0] exz;
  logic signed [22:0] theta_shell;
  logic signed [22:0] exx_shell;
  logic signed [22:0] ezz_shell;
  logic signed [22:0] exz_shell;
  logic signed [22:0] vx_shell;
  logic signed [22:0] vz_shell;
  logic signed [21:0] dzszz;
  logic signed [15:0] cpml_low;
  logic signed [15:0] cpml_high;
  logic [39:0]        shell_operands [PRODUCTS];
  logic [39:0]        interior_operands [PRODUCTS];

  // fourth-order difference 27 (c - b) - (d - a), written as one sum so that it maps to a single
  // carry-save tree. it is below 28 * 2^16 in magnitude, so 22 bits hold it and the intermediate
  // wrap-around cancels.
  function automatic logic signed [21:0] difference(input logic [63:0] samples);
    logic signed [21:0] a;
    logic signed [21:0] b;
    logic signed [21:0] c;
    logic signed [21:0] d;
    a = 22'($signed(samples[15:0]));
    b = 22'($signed(samples[31:16]));
    c = 22'($signed(samples[47:32]));
    d = 22'($signed(samples[63:48]));
    return (c <<< 5) - (c <<< 2) - c - (b <<< 5) + (b <<< 2) + b + a - d;
  endfunction

  // the same without the new sample d, 27 (c - b) + a
  function automatic logic signed [21:0] partial_difference(input logic [47:0] samples);
    logic signed [21:0] a;
    logic signed [21:0] b;
    logic signed [21:0] c;
    a = 22'($signed(samples[15:0]));
    b = 22'($signed(samples[31:16]));
    c = 22'($signed(samples[47:32]));
    return (c <<< 5) - (c <<< 2) - c - (b <<< 5) + (b <<< 2) + b + a;
  endfunction

  // psi' = sat(rnd(b psi + a D, 15)). the multiplier has already added the 2^14 of the rounding to a D.
  function automatic logic signed [15:0] cpml(input logic signed [38:0] b_term, input logic signed [38:0] a_rounded);
    logic signed [24:0] scaled;
    scaled = 25'((40'(b_term) + 40'(a_rounded)) >>> 15);
    if (!scaled[24] && scaled[23:15] != '0) begin
      return 16'sh7fff;
    end
    if (scaled[24] && scaled[23:15] != '1) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  // operand bundle: round bit, coefficient, data
  function automatic logic [39:0] operands(input logic [15:0] coefficient, input logic signed [22:0] data);
    return {1'b0, coefficient, data};
  endfunction

  // an a * D product of a cpml recursion also takes the round bit 2^14 of rnd(., 15)
  function automatic logic [39:0] rounded_operands(input logic [15:0] coefficient, input logic signed [22:0] data);
    return {1'b1, coefficient, data};
  endfunction

  // half A
  always_ff @(posedge age_clk[1]) begin
    bank_1 <= packet[4];
    xshell_1 <= packet[5];
    xside_1 <= packet[6];
    xslot_1 <= packet[9:7];
    d_xvx_1 <= difference(packet[79:16]);
    d_zvz_1 <= difference(packet[143:80]);
    d_zvx_1 <= difference(packet[207:144]);
    d_xvz_1 <= difference(packet[271:208]);
    rxx_1 <= packet[335:320];
    rzz_1 <= packet[351:336];
    rxz_1 <= packet[367:352];
    psi_dxvx_1 <= packet[383:368];
    psi_dzvz_1 <= packet[399:384];
    psi_dzvx_1 <= packet[415:400];
    psi_dxvz_1 <= packet[431:416];
  end

  // half B
  always_ff @(posedge age_clk[2]) begin
    d_xsxx_2 <= difference(packet[63:0]);
    d_zsxz_2 <= difference(packet[127:64]);
    d_xsxz_2 <= difference(packet[191:128]);
    szz_column_2 <= partial_difference(packet[239:192]);
    bq_2 <= packet[287:272];
    psi_dxsxx_2 <= packet[303:288];
    psi_dzsxz_2 <= packet[319:304];
    psi_dxsxz_2 <= packet[335:320];
    psi_dzszz_2 <= packet[351:336];
    m_2 <= packet[367:352];
    m2_2 <= packet[383:368];
    mu_2 <= packet[399:384];
    cr_2 <= packet[415:400];
    cp_2 <= packet[431:416];
    cs_2 <= packet[447:432];
    cq_2 <= packet[463:448];
  end

  // interior window cycle 0 of stage 1 reads coefficients while half B is still in the packet register
  assign material_cr = packet[415:400];
  assign material_cs = packet[447:432];
  assign material_cq = packet[463:448];

  // operand lines
  always_ff @(posedge age_clk[3]) begin
    d_xvx_3 <= d_xvx_1;
    d_zvz_3 <= d_zvz_1;
    exz_3 <= exz;
    xs_3 <= 23'(d_xsxx_2) + 23'(d_zsxz_2);
    kx_3 <= 23'(d_xsxz_2) + 23'(szz_column_2);
    rxx_3 <= rxx_1;
  end

  always_ff @(posedge age_clk[4]) begin
    m_4 <= m_2;
    m2_4 <= m2_2;
    cp_4 <= cp_2;
    cs_4 <= cs_2;
    cr_4 <= cr_2;
    bq_4 <= bq_2;
  end

  always_ff @(posedge age_clk[5]) begin
    theta_5 <= 23'(d_xvx_3) + 23'(d_zvz_3);
    exx_5 <= d_xvx_3;
    ezz_5 <= d_zvz_3;
    exz_5 <= exz_3;
    xs_5 <= xs_3;
    kx_5 <= kx_3;
    rxx_5 <= rxx_3;
    rzz_5 <= rzz_1;
    rxz_5 <= rxz_1;
    bank_5 <= bank_1;
  end

  always_ff @(posedge age_clk[6]) begin
    mu_6 <= mu_2;
    cp_6 <= cp_4;
    cs_6 <= cs_4;
    cq_6 <= cq_2;
    cr_6 <= cr_4;
    bq_6 <= bq_4;
    szz_column_6 <= szz_column_2;
  end

  always_ff @(posedge age_clk[7]) begin
    xs_7 <= xs_5;
    kx_7 <= kx_5;
    rxx_7 <= rxx_5;
  end

  always_ff @(posedge age_clk[8]) begin
    bq_8 <= bq_6;
  end

  always_ff @(posedge age_clk[9]) begin
    kx_9 <= kx_7;
    rxx_9 <= rxx_7;
    rzz_9 <= rzz_5;
    rxz_9 <= rxz_5;
    bank_9 <= bank_5;
  end

  always_ff @(posedge age_clk[10]) begin
    cr_10 <= cr_6;
    bq_10 <= bq_8;
    szz_column_10 <= szz_column_6;
  end

  // vz operand less the cpml term of Dzszz, using the stored szz' of the step's own row r
  always_ff @(posedge age_clk[11]) begin
    rxx_11 <= rxx_9;
    vz_11 <= kx_9 - 23'(szz_new) + (shell_at[11] ? 23'(psi_new_dxsxz_7) : 23'sd0);
  end

  always_ff @(posedge age_clk[12]) begin
    bq_12 <= bq_10;
  end

  always_ff @(posedge age_clk[13]) begin
    rxz_13 <= rxz_9;
  end

  // profile points
  assign x_point = xshell_1 ? x_profile[{xside_1, xslot_1}] : '0;
  assign r_point = bank_1 ? z_profile[2] : z_profile[0];
  assign q_point = bank_1 ? z_profile[3][47:0] : z_profile[1][47:0];
  assign q_a_half_late = bank_9 ? z_profile[3][63:48] : z_profile[1][63:48];

  // strain rates and velocity operands, below 2^22 in magnitude because a corrected difference is below 2^21
  assign exz = 23'(d_zvx_1) + 23'(d_xvz_1);
  assign theta_shell = theta_5 + 23'(psi_new_dxvx_5) + 23'(psi_new_dzvz_5);
  assign exx_shell = 23'(exx_5) + 23'(psi_new_dxvx_5);
  assign ezz_shell = 23'(ezz_5) + 23'(psi_new_dzvz_5);
  assign exz_shell = exz_5 + 23'(psi_new_dzvx_6) + 23'(psi_new_dxvz_7);
  assign vx_shell = xs_7 + 23'(psi_new_dxsxx_8) + 23'(psi_new_dzsxz_8);
  assign dzszz = szz_column_10 - 22'(szz_new);
  assign vz_shell = vz_11 + 23'(psi_new_dzszz_14);

  // shell operands
  always_comb begin
    shell_operands[B_DXVX] = operands(x_point[15:0], 23'(psi_dxvx_1));
    shell_operands[A_DXVX] = rounded_operands(x_point[31:16], 23'(d_xvx_1));
    shell_operands[B_DZVZ] = operands(r_point[15:0], 23'(psi_dzvz_1));
    shell_operands[A_DZVZ] = rounded_operands(r_point[31:16], 23'(d_zvz_1));
    shell_operands[B_DZVX] = operands(r_point[47:32], 23'(psi_dzvx_1));
    shell_operands[A_DZVX] = rounded_operands(r_point[63:48], 23'(d_zvx_1));
    shell_operands[B_DXVZ] = operands(x_point[47:32], 23'(psi_dxvz_1));
    shell_operands[A_DXVZ] = rounded_operands(x_point[63:48], 23'(d_xvz_1));
    shell_operands[B_DXSXX] = operands(x_point[47:32], 23'(psi_dxsxx_2));
    shell_operands[A_DXSXX] = rounded_operands(x_point[63:48], 23'(d_xsxx_2));
    shell_operands[B_DZSXZ] = operands(q_point[15:0], 23'(psi_dzsxz_2));
    shell_operands[A_DZSXZ] = rounded_operands(q_point[31:16], 23'(d_zsxz_2));
    shell_operands[B_DXSXZ] = operands(x_point[15:0], 23'(psi_dxsxz_2));
    shell_operands[A_DXSXZ] = rounded_operands(x_point[31:16], 23'(d_xsxz_2));
    shell_operands[B_DZSZZ] = operands(q_point[47:32], 23'(psi_dzszz_2));
    shell_operands[A_DZSZZ] = rounded_operands(q_a_half_late, 23'(dzszz));
    shell_operands[M_THETA] = operands(m_4, theta_shell);
    shell_operands[M2_EXX] = operands(m2_4, exx_shell);
    shell_operands[M2_EZZ] = operands(m2_4, ezz_shell);
    shell_operands[MU_EXZ] = operands(mu_6, exz_shell);
    shell_operands[CP_THETA] = operands(cp_6, theta_shell);
    shell_operands[CS_EXX] = operands(cs_6, exx_shell);
    shell_operands[CS_EZZ] = operands(cs_6, ezz_shell);
    shell_operands[CQ_EXZ] = operands(cq_6, exz_shell);
    shell_operands[CM_RXX] = operands(cm, 23'(rxx_11));
    shell_operands[CM_RZZ] = operands(cm, 23'(rzz_1));
    shell_operands[CM_RXZ] = operands(cm, 23'(rxz_9));
    shell_operands[CR_RXX] = operands(cr_6, 23'(rxx_7));
    shell_operands[CR_RZZ] = operands(cr_6, 23'(rzz_9));
    shell_operands[CR_RXZ] = operands(cr_10, 23'(rxz_13));
    shell_operands[BQ_VX] = operands(bq_8, vx_shell);
    shell_operands[BQ_VZ] = operands(bq_12, vz_shell);
  end

  // interior operands
  always_comb begin
    for (int k = 0; k < PRODUCTS; k++) begin
      interior_operands[k] = '0;
    end
    interior_operands[CQ_EXZ] = operands(material_cq, exz);
    interior_operands[CR_RXZ] = operands(material_cr, 23'(rxz_1));
    interior_operands[CR_RZZ] = operands(material_cr, 23'(rzz_1));
    interior_operands[CS_EXX] = operands(material_cs, 23'(d_xvx_1));
    interior_operands[CM_RXZ] = operands(cm, 23'(rxz_1));
    interior_operands[M2_EXX] = operands(m2_2, 23'(d_xvx_1));
    interior_operands[CM_RZZ] = operands(cm, 23'(rzz_1));
    interior_operands[MU_EXZ] = operands(mu_2, exz);
    interior_operands[M_THETA] = operands(m_4, theta_5);
    interior_operands[M2_EZZ] = operands(m2_4, 23'(ezz_5));
    interior_operands[CS_EZZ] = operands(cs_6, 23'(ezz_5));
    interior_operands[CP_THETA] = operands(cp_6, theta_5);
    interior_operands[CR_RXX] = operands(cr_6, 23'(rxx_7));
    interior_operands[BQ_VX] = operands(bq_8, xs_7);
    interior_operands[CM_RXX] = operands(cm, 23'(rxx_11));
    interior_operands[BQ_VZ] = operands(bq_12, vz_11);
  end

  // multipliers
  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    localparam int FIRST = select_age(m);

    logic [39:0] selected;

    always_comb begin
      selected = '0;
      for (int w = 0; w < 4; w++) begin
        selected = selected | ({40{valid_at[FIRST + w] && shell_at[FIRST + w]}} & shell_operands[schedule(m, w)]);
      end
      for (int w = 0; w < 2; w++) begin
        selected = selected | ({40{valid_at[FIRST + w] && !shell_at[FIRST + w]}} & interior_operands[schedule(m, 4 + w)]);
      end
    end

    kfdp_tile_multiplier u_multiplier (
      .clk(clk),
      .coefficient(selected[38:23]),
      .data(selected[22:0]),
      .round(selected[39]),
      .product(product[m])
    );
  end

  // cpml recursions, valid in shell steps only. stage 1 forms each pair of products on
  // multipliers 0 and 1 or 2 and 3 in the same cycle, so two rounding adders serve all of them.
  assign cpml_low = cpml(product[0], product[1]);
  assign cpml_high = cpml(product[2], product[3]);

  // b psi of Dzszz waits for a D, which needs the new szz
  always_ff @(posedge age_clk[5]) begin
    psi_new_dxvx_5 <= cpml_low;
    psi_new_dzvz_5 <= cpml_high;
  end

  always_ff @(posedge age_clk[6]) begin
    psi_new_dzvx_6 <= cpml_low;
    b_dzszz_6 <= product[3][31:0];
  end

  always_ff @(posedge age_clk[7]) begin
    psi_new_dxvz_7 <= cpml_low;
    psi_new_dxsxz_7 <= cpml_high;
  end

  always_ff @(posedge age_clk[8]) begin
    psi_new_dxsxx_8 <= cpml_low;
    psi_new_dzsxz_8 <= cpml_high;
  end

  always_ff @(posedge age_clk[10]) begin
    b_dzszz_10 <= b_dzszz_6;
  end

  always_ff @(posedge age_clk[14]) begin
    psi_new_dzszz_14 <= cpml(39'(b_dzszz_10), product[6]);
  end

  // new psi to the result, shell steps only
  kfdp_tile_delay #(.WIDTH(32), .FIRST(9), .LAST(17), .HOP(4)) u_psi_dxvx_dzvz (
    .age_clk(age_clk),
    .d({psi_new_dzvz_5, psi_new_dxvx_5}),
    .q(stress_psi[31:0])
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(10), .LAST(18), .HOP(4)) u_psi_dzvx (
    .age_clk(age_clk),
    .d(psi_new_dzvx_6),
    .q(stress_psi[47:32])
  );

  kfdp_tile_delay #(.WIDTH(32), .FIRST(11), .LAST(19), .HOP(4)) u_psi_dxvz_dxsxz (
    .age_clk(age_clk),
    .d({psi_new_dxsxz_7, psi_new_dxvz_7}),
    .q({velocity_psi[47:32], stress_psi[63:48]})
  );

  kfdp_tile_delay #(.WIDTH(32), .FIRST(12), .LAST(20), .HOP(4)) u_psi_dxsxx_dzsxz (
    .age_clk(age_clk),
    .d({psi_new_dzsxz_8, psi_new_dxsxx_8}),
    .q(velocity_psi[31:0])
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(18), .LAST(18), .HOP(4)) u_psi_dzszz (
    .age_clk(age_clk),
    .d(psi_new_dzszz_14),
    .q(velocity_psi[63:48])
  );

endmodule
