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
  logic        is_inf;
  logic        too_large;
  logic        normal;

  assign sign = f[31];
  assign exp_single = f[30:23];
  assign frac_single = f[22:0];
  assign is_nan = exp_single == 8'hFF && frac_single != 23'd0;
  assign is_inf = exp_single == 8'hFF && frac_single == 23'd0;
  assign too_large = exp_single > 8'd142;
  assign normal = exp_single > 8'd112;

  // SUBNORMAL ALIGNMENT
  // Below 2^-14 the result grid is 2^-24, so the significand is shifted right
  // by 126 - exp. FP32 subnormal inputs shift out completely.
  logic [4:0]  shift;
  logic [49:0] shifted;

  always_comb begin
    if (exp_single < 8'd96) begin
      shift = 5'd31;
    end else begin
      shift = 5'(8'd126 - exp_single);
    end
  end

  assign shifted = {exp_single != 8'd0, frac_single, 26'd0} >> shift;

  // ROUND
  // The rounding carry may run into the exponent field, which gives the
  // smallest normal from a subnormal and 0x7C00 on overflow.
  logic [14:0] body_truncated;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [14:0] body;
  logic        saturate;

  always_comb begin
    if (normal) begin
      body_truncated = {5'(exp_single - 8'd112), frac_single[22:13]};
      round_bit = frac_single[12];
      sticky = frac_single[11:0] != 12'd0;
    end else begin
      body_truncated = {5'd0, shifted[35:26]};
      round_bit = shifted[25];
      sticky = shifted[24:0] != 25'd0;
    end
  end

  assign round_up = round_bit & (sticky | body_truncated[0]);
  assign body = body_truncated + {14'd0, round_up};
  assign saturate = is_nan | is_inf | too_large | body == 15'h7C00;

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
