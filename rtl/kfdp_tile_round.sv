module kfdp_tile_round (
  input  logic signed [39:0] sum,
  input  logic [3:0]         shift,
  input  logic               clear,
  output logic signed [15:0] result
);

  logic signed [15:0] scaled;
  logic [39:0]        range;
  logic               overflow;

  // the round bit is already in the sum, so a floor shift completes the rounding
  assign scaled = 16'(sum >>> shift);

  // saturation is decided on the unshifted sum, in parallel with the shift: every bit from
  // 15 + shift up must equal the sign
  always_comb begin
    for (int k = 0; k < 40; k++) begin
      range[k] = k - 15 >= int'(shift);
    end
  end

  assign overflow = |((sum ^ {40{sum[39]}}) & range);

  always_comb begin
    if (clear) begin
      result = '0;
    end else if (overflow) begin
      result = sum[39] ? 16'sh8000 : 16'sh7fff;
    end else begin
      result = scaled;
    end
  end

endmodule
