module kfdp_tile_multiplier (
  input  logic               clk,
  input  logic signed [15:0] coefficient,
  input  logic signed [22:0] data,
  input  logic               round,
  output logic signed [38:0] product
);

  // each booth row is 25 bits with its sign inverted on top. the constant removes the 2^24 that
  // this adds at every row offset, modulo 2^39.
  localparam logic [38:0] SIGN_CONSTANT = 39'(10923) << 24;

  logic signed [15:0] coefficient_q;
  logic signed [22:0] data_q;
  logic               round_q;
  logic [8:0][38:0]   rows;
  logic [38:0]        sum_1;
  logic [38:0]        carry_1;
  logic [38:0]        sum_2;
  logic [38:0]        carry_2;
  logic [38:0]        sum_3;
  logic [38:0]        carry_3;
  logic [38:0]        sum_4;
  logic [38:0]        carry_4;
  logic [38:0]        sum_5;
  logic [38:0]        carry_5;
  logic [38:0]        sum_6;
  logic [38:0]        carry_6;
  logic [38:0]        sum_7;
  logic [38:0]        carry_7;
  logic [38:0]        sum_q;
  logic [38:0]        carry_q;

  // 3:2 compression, carry in the upper half
  function automatic logic [77:0] compress(input logic [38:0] a, input logic [38:0] b, input logic [38:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // operand registers
  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
    data_q <= data;
    round_q <= round;
  end

  // radix-4 booth rows of the coefficient digits. a negative row is the complement, and its
  // missing 1 goes into the last row with the sign constant and the round bit.
  always_comb begin
    logic [16:0] bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [23:0] magnitude;
    logic [23:0] selected;
    logic [38:0] correction;
    bits = {coefficient_q, 1'b0};
    correction = SIGN_CONSTANT;
    for (int i = 0; i < 8; i++) begin
      one = bits[2 * i + 1] ^ bits[2 * i];
      two = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i]) || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
      negative = bits[2 * i + 2];
      if (one) begin
        magnitude = 24'(data_q);
      end else if (two) begin
        magnitude = {data_q, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = negative ? ~magnitude : magnitude;
      rows[i] = 39'({~selected[23], selected}) << (2 * i);
      if (i < 7) begin
        correction[2 * i] = negative;
      end else begin
        correction[14] = negative ^ round_q;
        correction[15] = negative && round_q;
      end
    end
    rows[8] = correction;
  end

  // compression tree, nine rows to two
  assign {carry_1, sum_1} = compress(rows[0], rows[1], rows[2]);
  assign {carry_2, sum_2} = compress(rows[3], rows[4], rows[5]);
  assign {carry_3, sum_3} = compress(rows[6], rows[7], rows[8]);
  assign {carry_4, sum_4} = compress(sum_1, carry_1, sum_2);
  assign {carry_5, sum_5} = compress(carry_2, sum_3, carry_3);
  assign {carry_6, sum_6} = compress(sum_4, carry_4, sum_5);
  assign {carry_7, sum_7} = compress(sum_6, carry_6, carry_5);

  // the product is split over two register stages in carry-save form
  always_ff @(posedge clk) begin
    sum_q <= sum_7;
    carry_q <= carry_7;
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
