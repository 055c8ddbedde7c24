module kfdp_tile_update
  import kfdp_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_LATENCY-1:1]     age_clk,
  input  logic [TILE_LATENCY:1]       valid_at,
  input  logic [TILE_LATENCY:1]       shell_at,
  input  logic [TILE_LATENCY:1]       srow_at,
  input  logic [TILE_LATENCY:1]       vrow_at,
  input  logic [14:1]                 surface_at,
  input  logic [PKT_W-1:0]            packet,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [POOL_SIZE-1:0][38:0]  product,
  input  logic [31:0]                 scale,
  output logic signed [15:0]          szz_new,
  output logic [127:0]                fields,
  output logic [15:0]                 material_b
);

  logic [3:0]         shift_vx;
  logic [3:0]         shift_vz;
  logic [3:0]         shift_sxx;
  logic [3:0]         shift_szz;
  logic [3:0]         shift_sxz;
  logic [3:0]         shift_rxx;
  logic [3:0]         shift_rzz;
  logic [3:0]         shift_rxz;

  logic signed [15:0] sxx_5;
  logic signed [15:0] szz_3;
  logic signed [15:0] sxz_3;
  logic signed [15:0] vx_8;
  logic signed [15:0] vz_12;
  logic signed [39:0] sxx_start_7;
  logic signed [39:0] szz_start_5;
  logic signed [39:0] sxz_start_5;
  logic signed [39:0] vx_start_10;
  logic signed [39:0] vz_start_14;

  logic signed [39:0] szz_partial_6;
  logic signed [39:0] szz_partial_8;
  logic signed [39:0] szz_sum_9;
  logic signed [39:0] sxx_partial_9;
  logic signed [39:0] sxx_partial_11;
  logic signed [39:0] sxx_partial_13;
  logic signed [39:0] sxx_sum_15;
  logic signed [39:0] sxz_partial_6;
  logic signed [39:0] sxz_partial_8;
  logic signed [39:0] sxz_partial_10;
  logic signed [39:0] sxz_partial_12;
  logic signed [39:0] sxz_partial_14;
  logic signed [39:0] sxz_sum_16;
  logic signed [39:0] rxx_partial_10;
  logic signed [39:0] rxx_sum_11;
  logic signed [39:0] rzz_partial_5;
  logic signed [39:0] rzz_partial_7;
  logic signed [39:0] rzz_partial_9;
  logic signed [39:0] rzz_partial_10;
  logic signed [39:0] rzz_partial_12;
  logic signed [39:0] rzz_sum_13;
  logic signed [39:0] rxz_partial_5;
  logic signed [39:0] rxz_partial_7;
  logic signed [39:0] rxz_partial_9;
  logic signed [39:0] rxz_partial_11;
  logic signed [39:0] rxz_partial_13;
  logic signed [39:0] rxz_partial_15;
  logic signed [39:0] rxz_sum_17;
  logic signed [39:0] vx_sum_12;
  logic signed [39:0] vz_partial_16;
  logic signed [39:0] vz_sum_18;

  logic signed [15:0] szz_rounded;
  logic signed [15:0] rxx_vx_rounded;
  logic signed [15:0] rzz_rounded;
  logic signed [15:0] sxx_sxz_rounded;
  logic signed [15:0] rxz_vz_rounded;
  logic signed [15:0] szz_new_10;
  logic signed [15:0] rxx_new_12;
  logic signed [15:0] vx_new_13;
  logic signed [15:0] rzz_new_14;
  logic signed [15:0] sxx_new_16;
  logic signed [15:0] sxz_new_17;
  logic signed [15:0] rxz_new_18;
  logic signed [15:0] vz_new_19;
  logic signed [15:0] szz_new_18;
  logic signed [15:0] rxx_new_18;
  logic signed [15:0] vx_new_19;
  logic signed [15:0] rzz_new_18;
  logic signed [15:0] sxx_new_18;
  logic signed [15:0] sxz_new_19;

  // rnd(x, s) adds 2^(s - 1) before the shift, decoded directly from s
  function automatic logic signed [39:0] round_bit(input logic [3:0] shift);
    logic [39:0] bits;
    bits = '0;
    for (int k = 0; k < 15; k++) begin
      bits[k] = shift == 4'(k + 1);
    end
    return bits;
  endfunction

  // the old field at the new scale with the round bit below it
  function automatic logic signed [39:0] start(input logic signed [15:0] field, input logic [3:0] shift);
    return (40'(field) <<< shift) | round_bit(shift);
  endfunction

  // a product of the step at this age, kept only in the named kind of step
  function automatic logic signed [39:0] shell_only(input logic shell, input logic signed [39:0] term);
    return shell ? term : '0;
  endfunction

  function automatic logic signed [39:0] interior_only(input logic shell, input logic signed [39:0] term);
    return shell ? '0 : term;
  endfunction

  function automatic logic signed [39:0] wide(input logic signed [38:0] value);
    return 40'(value);
  endfunction

  assign shift_vx = scale[3:0];
  assign shift_vz = scale[7:4];
  assign shift_sxx = scale[11:8];
  assign shift_szz = scale[15:12];
  assign shift_sxz = scale[19:16];
  assign shift_rxx = scale[23:20];
  assign shift_rzz = scale[27:24];
  assign shift_rxz = scale[31:28];

  // old fields, scaled and given their round bit one cycle before they join a sum
  kfdp_tile_delay #(.WIDTH(16), .FIRST(1), .LAST(5)) u_sxx_line (
    .age_clk(age_clk),
    .d(packet[287:272]),
    .q(sxx_5)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(1), .LAST(3)) u_szz_line (
    .age_clk(age_clk),
    .d(packet[303:288]),
    .q(szz_3)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(1), .LAST(3)) u_sxz_line (
    .age_clk(age_clk),
    .d(packet[319:304]),
    .q(sxz_3)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(2), .LAST(8)) u_vx_line (
    .age_clk(age_clk),
    .d(packet[255:240]),
    .q(vx_8)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(2), .LAST(12)) u_vz_line (
    .age_clk(age_clk),
    .d(packet[271:256]),
    .q(vz_12)
  );

  always_ff @(posedge age_clk[5]) begin
    szz_start_5 <= start(szz_3, shift_szz);
    sxz_start_5 <= start(sxz_3, shift_sxz);
  end

  always_ff @(posedge age_clk[7]) begin
    sxx_start_7 <= start(sxx_5, shift_sxx);
  end

  always_ff @(posedge age_clk[10]) begin
    vx_start_10 <= start(vx_8, shift_vx);
  end

  always_ff @(posedge age_clk[14]) begin
    vz_start_14 <= start(vz_12, shift_vz);
  end

  // B of (i, r) passes through
  kfdp_tile_delay #(.WIDTH(16), .FIRST(2), .LAST(18)) u_b_line (
    .age_clk(age_clk),
    .d(packet[479:464]),
    .q(material_b)
  );

  // each sum collects the products of the step as they leave the pool. a product that both kinds
  // of step make in the same cycle is added unmasked, the others only in their own kind of step.

  // szz' = szz + M theta - M2 exx + CM rzz
  always_ff @(posedge age_clk[6]) begin
    szz_partial_6 <= szz_start_5 + wide(product[2]) - interior_only(shell_at[6], wide(product[1]));
  end

  always_ff @(posedge age_clk[8]) begin
    szz_partial_8 <= szz_partial_6;
  end

  always_ff @(posedge age_clk[9]) begin
    szz_sum_9 <= szz_partial_8 + wide(product[4]) - shell_only(shell_at[9], wide(product[5]));
  end

  // sxx' = sxx + M theta - M2 ezz + CM rxx
  always_ff @(posedge age_clk[9]) begin
    sxx_partial_9 <= sxx_start_7 + wide(product[4]) - interior_only(shell_at[9], wide(product[5]));
  end

  always_ff @(posedge age_clk[11]) begin
    sxx_partial_11 <= sxx_partial_9 - shell_only(shell_at[11], wide(product[4]));
  end

  always_ff @(posedge age_clk[13]) begin
    sxx_partial_13 <= sxx_partial_11;
  end

  always_ff @(posedge age_clk[15]) begin
    sxx_sum_15 <= sxx_partial_13 + wide(product[7]);
  end

  // sxz' = sxz + MU exz + CM rxz
  always_ff @(posedge age_clk[6]) begin
    sxz_partial_6 <= sxz_start_5 + interior_only(shell_at[6], wide(product[0])) + interior_only(shell_at[6], wide(product[3]));
  end

  always_ff @(posedge age_clk[8]) begin
    sxz_partial_8 <= sxz_partial_6;
  end

  always_ff @(posedge age_clk[10]) begin
    sxz_partial_10 <= sxz_partial_8;
  end

  always_ff @(posedge age_clk[12]) begin
    sxz_partial_12 <= sxz_partial_10 + shell_only(shell_at[12], wide(product[5]));
  end

  always_ff @(posedge age_clk[14]) begin
    sxz_partial_14 <= sxz_partial_12;
  end

  always_ff @(posedge age_clk[16]) begin
    sxz_sum_16 <= sxz_partial_14 + shell_only(shell_at[16], wide(product[7]));
  end

  // rxx' = CR rxx + CP theta - CS ezz
  always_ff @(posedge age_clk[10]) begin
    rxx_partial_10 <= round_bit(shift_rxx) + wide(product[5]) - wide(product[4]);
  end

  always_ff @(posedge age_clk[11]) begin
    rxx_sum_11 <= rxx_partial_10 + wide(product[6]);
  end

  // rzz' = CR rzz + CP theta - CS exx
  always_ff @(posedge age_clk[5]) begin
    rzz_partial_5 <= round_bit(shift_rzz) + interior_only(shell_at[5], wide(product[2])) - interior_only(shell_at[5], wide(product[3]));
  end

  always_ff @(posedge age_clk[7]) begin
    rzz_partial_7 <= rzz_partial_5;
  end

  always_ff @(posedge age_clk[9]) begin
    rzz_partial_9 <= rzz_partial_7;
  end

  always_ff @(posedge age_clk[10]) begin
    rzz_partial_10 <= rzz_partial_9 + wide(product[5]);
  end

  always_ff @(posedge age_clk[12]) begin
    rzz_partial_12 <= rzz_partial_10 - shell_only(shell_at[12], wide(product[4]));
  end

  always_ff @(posedge age_clk[13]) begin
    rzz_sum_13 <= rzz_partial_12 + shell_only(shell_at[13], wide(product[6]));
  end

  // rxz' = CR rxz + CQ exz
  always_ff @(posedge age_clk[5]) begin
    rxz_partial_5 <= round_bit(shift_rxz) + interior_only(shell_at[5], wide(product[0])) + interior_only(shell_at[5], wide(product[1]));
  end

  always_ff @(posedge age_clk[7]) begin
    rxz_partial_7 <= rxz_partial_5;
  end

  always_ff @(posedge age_clk[9]) begin
    rxz_partial_9 <= rxz_partial_7;
  end

  always_ff @(posedge age_clk[11]) begin
    rxz_partial_11 <= rxz_partial_9 + shell_only(shell_at[11], wide(product[5]));
  end

  always_ff @(posedge age_clk[13]) begin
    rxz_partial_13 <= rxz_partial_11;
  end

  always_ff @(posedge age_clk[15]) begin
    rxz_partial_15 <= rxz_partial_13;
  end

  always_ff @(posedge age_clk[17]) begin
    rxz_sum_17 <= rxz_partial_15 + shell_only(shell_at[17], wide(product[7]));
  end

  // vx' = vx + Bq (Dxsxx' + Dzsxz')
  always_ff @(posedge age_clk[12]) begin
    vx_sum_12 <= vx_start_10 + wide(product[6]);
  end

  // vz' = vz + Bq (Dxsxz' + Dzszz')
  always_ff @(posedge age_clk[16]) begin
    vz_partial_16 <= vz_start_14 + interior_only(shell_at[16], wide(product[7]));
  end

  always_ff @(posedge age_clk[18]) begin
    vz_sum_18 <= vz_partial_16 + shell_only(shell_at[18], wide(product[7]));
  end

  // rounding, saturation and the strip and surface rules. the pairs below round at ages one
  // cycle apart, which two steps never share, so each pair uses one rounding unit.
  kfdp_tile_round u_szz_round (
    .sum(szz_sum_9),
    .shift(shift_szz),
    .clear(!srow_at[10] || surface_at[10]),
    .result(szz_rounded)
  );

  kfdp_tile_round u_rxx_vx_round (
    .sum(valid_at[12] ? rxx_sum_11 : vx_sum_12),
    .shift(valid_at[12] ? shift_rxx : shift_vx),
    .clear(valid_at[12] ? !srow_at[12] : !vrow_at[13]),
    .result(rxx_vx_rounded)
  );

  kfdp_tile_round u_rzz_round (
    .sum(rzz_sum_13),
    .shift(shift_rzz),
    .clear(!srow_at[14] || surface_at[14]),
    .result(rzz_rounded)
  );

  kfdp_tile_round u_sxx_sxz_round (
    .sum(valid_at[16] ? sxx_sum_15 : sxz_sum_16),
    .shift(valid_at[16] ? shift_sxx : shift_sxz),
    .clear(valid_at[16] ? !srow_at[16] : !srow_at[17]),
    .result(sxx_sxz_rounded)
  );

  kfdp_tile_round u_rxz_vz_round (
    .sum(valid_at[18] ? rxz_sum_17 : vz_sum_18),
    .shift(valid_at[18] ? shift_rxz : shift_vz),
    .clear(valid_at[18] ? !srow_at[18] : !vrow_at[19]),
    .result(rxz_vz_rounded)
  );

  always_ff @(posedge age_clk[10]) begin
    szz_new_10 <= szz_rounded;
  end

  always_ff @(posedge age_clk[12]) begin
    rxx_new_12 <= rxx_vx_rounded;
  end

  always_ff @(posedge age_clk[13]) begin
    vx_new_13 <= rxx_vx_rounded;
  end

  always_ff @(posedge age_clk[14]) begin
    rzz_new_14 <= rzz_rounded;
  end

  always_ff @(posedge age_clk[16]) begin
    sxx_new_16 <= sxx_sxz_rounded;
  end

  always_ff @(posedge age_clk[17]) begin
    sxz_new_17 <= sxx_sxz_rounded;
  end

  always_ff @(posedge age_clk[18]) begin
    rxz_new_18 <= rxz_vz_rounded;
  end

  always_ff @(posedge age_clk[19]) begin
    vz_new_19 <= rxz_vz_rounded;
  end

  // the neighbours read the stored szz', so Dzszz of this step uses it too
  assign szz_new = szz_new_10;

  // new fields to the result
  kfdp_tile_delay #(.WIDTH(16), .FIRST(12), .LAST(18)) u_szz_result_line (
    .age_clk(age_clk),
    .d(szz_new_10),
    .q(szz_new_18)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(14), .LAST(18)) u_rxx_result_line (
    .age_clk(age_clk),
    .d(rxx_new_12),
    .q(rxx_new_18)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(15), .LAST(19)) u_vx_result_line (
    .age_clk(age_clk),
    .d(vx_new_13),
    .q(vx_new_19)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(16), .LAST(18)) u_rzz_result_line (
    .age_clk(age_clk),
    .d(rzz_new_14),
    .q(rzz_new_18)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(18), .LAST(18)) u_sxx_result_line (
    .age_clk(age_clk),
    .d(sxx_new_16),
    .q(sxx_new_18)
  );

  kfdp_tile_delay #(.WIDTH(16), .FIRST(19), .LAST(19)) u_sxz_result_line (
    .age_clk(age_clk),
    .d(sxz_new_17),
    .q(sxz_new_19)
  );

  assign fields = {rxz_new_18, rzz_new_18, rxx_new_18, sxz_new_19, szz_new_18, sxx_new_18, vz_new_19, vx_new_19};

endmodule
