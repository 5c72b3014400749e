// FP32 to binary16 conversion with round to nearest even and saturation.
module lbm_f2h (
  input  logic [31:0] f,
  output logic [15:0] h,
  output logic        ovf
);

  logic        sign;
  logic [7:0]  exp_single;
  logic [22:0] frac_single;
  logic        is_nan;
  logic        too_large;
  logic        normal;
  logic        subnormal;

  assign sign = f[31];
  assign exp_single = f[30:23];
  assign frac_single = f[22:0];
  assign is_nan = exp_single == 8'hFF && frac_single != 23'd0;
  assign too_large = exp_single > 8'd142;
  assign normal = exp_single > 8'd112;
  assign subnormal = exp_single[7:5] == 3'b011 && !normal;

  // NORMAL PATH
  logic [14:0] normal_body;
  logic [14:0] normal_body_plus;
  logic        normal_up;
  logic        normal_carry_out;

  assign normal_body = {5'(exp_single - 8'd112), frac_single[22:13]};
  assign normal_body_plus = normal_body + 15'd1;
  assign normal_up = frac_single[12] & ((frac_single[11:0] != 12'd0) | frac_single[13]);

  // Only the largest finite binary16 exponent can round up into the Inf code.
  assign normal_carry_out = exp_single == 8'd142 && frac_single[22:13] == 10'h3FF && normal_up;

  // SUBNORMAL PATH
  // Below 2^-14 the result grid is 2^-24, so the significand is shifted right
  // by 126 - exp. Shifting one position further by the inverted low exponent
  // bits gives the same amount without a subtractor. Only the result and round
  // bits are shifted, and the sticky bit comes from the trailing zero count.
  logic [4:0]  shift;
  logic [4:0]  trailing_zeros;
  logic [50:0] shifted;
  logic        small_sticky;
  logic [9:0]  small_body;
  logic [10:0] small_body_plus;
  logic        small_up;

  assign shift = ~exp_single[4:0];
  assign shifted = {1'b1, frac_single, 27'd0} >> shift;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (frac_single[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  end

  // Fraction bit i lands below the round bit when i + 3 <= shift, the hidden
  // bit when shift >= 26.
  assign small_sticky = ({1'b0, trailing_zeros} + 6'd3 <= {1'b0, shift}) | (shift >= 5'd26);
  assign small_body = shifted[35:26];
  assign small_body_plus = {1'b0, small_body} + 11'd1;
  assign small_up = shifted[25] & (small_sticky | shifted[26]);

  // SELECT
  logic [14:0] body;
  logic        saturate;

  always_comb begin
    if (normal) begin
      body = normal_up ? normal_body_plus : normal_body;
    end else if (subnormal) begin
      body = small_up ? {4'd0, small_body_plus} : {5'd0, small_body};
    end else begin
      body = '0;
    end
  end

  assign saturate = too_large | normal_carry_out;

  // PACK
  assign ovf = saturate;

  always_comb begin
    if (is_nan) begin
      h = 16'h7BFF;
    end else if (saturate) begin
      h = {sign, 15'h7BFF};
    end else begin
      h = {sign, body};
    end
  end

endmodule
