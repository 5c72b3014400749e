// Exact binary16 to FP32 conversion.
module lbm_h2f (
  input  logic [15:0] h,
  output logic [31:0] f
);

  logic       sign;
  logic [4:0] exp_half;
  logic [9:0] frac_half;
  logic [3:0] leading_zeros;
  logic [9:0] frac_shifted;

  assign sign = h[15];
  assign exp_half = h[14:10];
  assign frac_half = h[9:0];

  // SUBNORMAL NORMALIZATION
  always_comb begin
    leading_zeros = 4'd9;
    for (int i = 0; i < 10; i++) begin
      if (frac_half[i]) begin
        leading_zeros = 4'(9 - i);
      end
    end
  end

  assign frac_shifted = frac_half << (leading_zeros + 4'd1);

  // PACK
  always_comb begin
    if (exp_half == 5'h1F && frac_half != 10'd0) begin
      f = 32'h7FC00000;
    end else if (exp_half == 5'h1F) begin
      f = {sign, 8'hFF, 23'd0};
    end else if (exp_half == 5'd0 && frac_half == 10'd0) begin
      f = {sign, 31'd0};
    end else if (exp_half == 5'd0) begin
      f = {sign, 8'd112 - {4'd0, leading_zeros}, frac_shifted, 13'd0};
    end else begin
      f = {sign, {3'd0, exp_half} + 8'd112, frac_half, 13'd0};
    end
  end

endmodule
