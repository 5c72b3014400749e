// FP32 adder and subtractor, three pipeline stages.
module lbm_fadd (
  input  logic        clk_core,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  output logic [31:0] y
);

  // Compound Han-Carlson adder: returns {first + second + 1, first + second}.
  function automatic logic [63:0] compound_add(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        if (i % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
        end
      end
    end
    for (int i = 2; i < 32; i += 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
      group_propagate[i] = group_propagate[i] & group_propagate[i-1];
    end
    sum = propagate ^ {group_generate[30:0], 1'b0};
    sum_plus_one = propagate ^ {group_generate[30:0] | group_propagate[30:0], 1'b1};
    return {sum_plus_one, sum};
  endfunction

  // ==========================================================================
  // STAGE 1: UNPACK, SWAP, ALIGN
  // ==========================================================================

  // OPERAND FIELDS
  logic [31:0] b_signed;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;

  assign b_signed = {b[31] ^ sub, b[30:0]};
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign inf_a = exp_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = exp_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'hFF && b[22:0] != 23'd0;

  // SPECIAL RESULTS
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special_nan = nan_a | nan_b | (inf_a & inf_b & (a[31] != b_signed[31]));
  assign special_inf = inf_a | inf_b;
  assign special_sign = inf_a ? a[31] : b_signed[31];

  // SWAP BY MAGNITUDE
  // Subnormal inputs are read as zero, so their fraction is dropped here.
  logic [63:0] compare;
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  exp_larger;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_larger;

  // b > a in magnitude exactly when b + ~a carries out of bit 30.
  assign compare = compound_add({1'b0, b[30:0]}, {1'b0, ~a[30:0]});
  assign swap = compare[31];
  assign larger = swap ? b_signed : a;
  assign smaller = swap ? a : b_signed;
  assign exp_larger = larger[30:23];
  assign mant_a = exp_a == 8'd0 ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = exp_b == 8'd0 ? 24'd0 : {1'b1, b[22:0]};
  assign mant_larger = swap ? mant_b : mant_a;

  // ALIGNMENT
  // Both significands are shifted by the exponent difference, which needs
  // only the exponents, and the swap picks one afterwards. With equal
  // exponents the shift is zero either way. Each significand gets two guard
  // bits and a sticky bit, and bit i of it falls into the sticky bit when
  // i + 3 <= shift.
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic [7:0]  exp_difference;
  logic [4:0]  shift;
  logic [4:0]  trailing_zeros_a;
  logic [4:0]  trailing_zeros_b;
  logic        sticky_a;
  logic        sticky_b;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic [26:0] aligned;

  assign difference_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign difference_ba = {1'b0, exp_b} - {1'b0, exp_a};
  assign exp_difference = difference_ab[8] ? difference_ba[7:0] : difference_ab[7:0];
  assign shift = exp_difference > 8'd31 ? 5'd31 : exp_difference[4:0];

  always_comb begin
    trailing_zeros_a = 5'd23;
    trailing_zeros_b = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (mant_a[i]) begin
        trailing_zeros_a = 5'(i);
      end
      if (mant_b[i]) begin
        trailing_zeros_b = 5'(i);
      end
    end
  end

  assign sticky_a = exp_a != 8'd0 && ({1'b0, trailing_zeros_a} + 6'd3 <= {1'b0, shift});
  assign sticky_b = exp_b != 8'd0 && ({1'b0, trailing_zeros_b} + 6'd3 <= {1'b0, shift});
  assign aligned_a = {mant_a, 3'b000} >> shift;
  assign aligned_b = {mant_b, 3'b000} >> shift;
  assign aligned = swap ? {aligned_a[26:1], sticky_a} : {aligned_b[26:1], sticky_b};

  // STAGE 1 REGISTERS
  logic [23:0] s1_mant_larger;
  logic [26:0] s1_aligned;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_special_nan;
  logic        s1_special_inf;
  logic        s1_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s1_mant_larger <= mant_larger;
      s1_aligned <= aligned;
      s1_exp <= exp_larger;
      s1_sign <= larger[31];
      s1_subtract <= larger[31] ^ smaller[31];
      s1_special_nan <= special_nan;
      s1_special_inf <= special_inf;
      s1_special_sign <= special_sign;
    end
  end

  // ==========================================================================
  // STAGE 2: ADD AND COUNT LEADING ZEROS
  // ==========================================================================

  logic [63:0] sums;
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sums = compound_add({5'd0, s1_mant_larger, 3'b000}, {4'd0, {1'b0, s1_aligned} ^ {28{s1_subtract}}});
  assign sum = s1_subtract ? sums[59:32] : sums[27:0];

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // STAGE 2 REGISTERS
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading_zeros;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_special_nan;
  logic        s2_special_inf;
  logic        s2_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s2_sum <= sum;
      s2_leading_zeros <= leading_zeros;
      s2_exp <= s1_exp;
      s2_sign <= s1_sign;
      s2_special_nan <= s1_special_nan;
      s2_special_inf <= s1_special_inf;
      s2_special_sign <= s1_special_sign;
    end
  end

  // ==========================================================================
  // STAGE 3: NORMALIZE, ROUND, PACK
  // ==========================================================================

  // NORMALIZE
  // A left shift of more than one happens only when the exponents differ by
  // at most one, so no sticky bit is lost.
  logic [26:0]       normalized;
  logic signed [9:0] exp_normalized;
  logic              result_zero;

  always_comb begin
    if (s2_sum[27]) begin
      normalized = {s2_sum[27:2], s2_sum[1] | s2_sum[0]};
      exp_normalized = $signed({2'b00, s2_exp}) + 10'sd1;
    end else begin
      normalized = s2_sum[26:0] << s2_leading_zeros;
      exp_normalized = $signed({2'b00, s2_exp}) - $signed({5'd0, s2_leading_zeros});
    end
  end

  assign result_zero = s2_sum == 28'd0;

  // ROUND
  logic              round_up;
  logic [23:0]       mantissa_plain;
  logic [63:0]       mantissa_sums;
  logic [23:0]       mantissa_incremented;
  logic [24:0]       rounded;
  logic signed [9:0] exp_rounded;
  logic              overflow;
  logic              underflow;
  logic [31:0]       result;

  assign round_up = normalized[2] & (normalized[1] | normalized[0] | normalized[3]);
  assign mantissa_plain = normalized[26:3];

  assign mantissa_sums = compound_add({8'd0, mantissa_plain}, 32'd0);
  assign mantissa_incremented = mantissa_sums[55:32];

  assign rounded = round_up ? {&mantissa_plain, mantissa_incremented} : {1'b0, mantissa_plain};
  assign exp_rounded = exp_normalized + $signed({9'd0, rounded[24]});
  assign overflow = exp_rounded > 10'sd254;
  assign underflow = exp_rounded < 10'sd1;

  always_comb begin
    if (s2_special_nan) begin
      result = 32'h7FC00000;
    end else if (s2_special_inf) begin
      result = {s2_special_sign, 8'hFF, 23'd0};
    end else if (result_zero || underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
