// FP32 fused multiply-add, six pipeline stages.
module lbm_fma (
  input  logic        clk_core,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // The sum is formed in a 77-bit window. Bit 0 is a sticky bit, the product
  // occupies bits 48:1 and the addend's leading bit sits at bit 74 or below.
  localparam int WIDTH = 77;

  // Compound Han-Carlson adder: returns {first + second + 1, first + second}.
  function automatic logic [2*WIDTH-1:0] compound_add(input logic [WIDTH-1:0] first,
                                                      input logic [WIDTH-1:0] second);
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] sum_plus_one;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        if (i % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
        end
      end
    end
    for (int i = 2; i < WIDTH; i += 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
      group_propagate[i] = group_propagate[i] & group_propagate[i-1];
    end
    sum = propagate ^ {group_generate[WIDTH-2:0], 1'b0};
    sum_plus_one = propagate ^ {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};
    return {sum_plus_one, sum};
  endfunction

  // ==========================================================================
  // STAGE 1: UNPACK, BOOTH TREE, EXPONENTS
  // ==========================================================================

  // OPERAND FIELDS
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];

  // Subnormal inputs are read as zero.
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'hFF && b[22:0] == 23'd0;
  assign inf_c = exp_c == 8'hFF && c[22:0] == 23'd0;
  assign nan_a = exp_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'hFF && b[22:0] != 23'd0;
  assign nan_c = exp_c == 8'hFF && c[22:0] != 23'd0;
  assign mant_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // The multiplier takes the hidden bit as one even for a zero operand, which
  // keeps the exponent decode out of the Booth rows. Stage 2 drops the product
  // rows of a zero product.
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  // SPECIAL RESULTS
  logic sign_p;
  logic prod_zero;
  logic prod_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign sign_p = a[31] ^ b[31];
  assign prod_zero = zero_a | zero_b;
  assign prod_inf = inf_a | inf_b;
  assign special_nan = nan_a | nan_b | nan_c
                     | (prod_inf & prod_zero)
                     | (prod_inf & inf_c & (sign_p != c[31]));
  assign special_inf = prod_inf | inf_c;
  assign special_sign = prod_inf ? sign_p : c[31];

  // BOOTH RADIX-4 PARTIAL PRODUCTS
  // Row 0 carries its sign as {~s, s, s}, rows 1 to 11 as {1, ~s}, and row 12
  // is padded with ones to the window top. With the negation bits placed in
  // the next row, the rows sum to the product modulo 2^77.
  logic [26:0]      booth_bits;
  logic [12:0]      booth_neg;
  logic [24:0]      booth_value [13];
  logic [WIDTH-1:0] pp_row [13];

  assign booth_bits = {2'b00, mant_b, 1'b0};

  always_comb begin
    for (int k = 0; k < 13; k++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic [24:0] magnitude;
      triple = booth_bits[2*k +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) | (triple == 3'b011);
      booth_neg[k] = triple[2];
      magnitude = one ? {1'b0, mant_a} : (two ? {mant_a, 1'b0} : 25'd0);
      booth_value[k] = magnitude ^ {25{booth_neg[k]}};
    end
  end

  always_comb begin
    pp_row[0] = {{(WIDTH - 29){1'b0}}, ~booth_neg[0], booth_neg[0], booth_neg[0], booth_value[0], 1'b0};
    for (int k = 1; k < 12; k++) begin
      pp_row[k] = {{(WIDTH - 28){1'b0}}, 1'b1, ~booth_neg[k], booth_value[k], 1'b0} << (2 * k);
      pp_row[k][2*k-1] = booth_neg[k-1];
    end
    pp_row[12] = {{(WIDTH - 50){1'b1}}, booth_value[12], 25'd0};
    pp_row[12][23] = booth_neg[11];
  end

  // CARRY-SAVE TREE, 13 ROWS TO 4
  function automatic logic [2*WIDTH-1:0] csa(input logic [WIDTH-1:0] first,
                                             input logic [WIDTH-1:0] second,
                                             input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];

  assign {level1[1], level1[0]} = csa(pp_row[0], pp_row[1], pp_row[2]);
  assign {level1[3], level1[2]} = csa(pp_row[3], pp_row[4], pp_row[5]);
  assign {level1[5], level1[4]} = csa(pp_row[6], pp_row[7], pp_row[8]);
  assign {level1[7], level1[6]} = csa(pp_row[9], pp_row[10], pp_row[11]);
  assign level1[8] = pp_row[12];

  assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = csa(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = csa(level2[3], level2[4], level2[5]);

  // EXPONENTS AND ALIGNMENT SHIFT
  // The addend is shifted right from bit 74 by exp_a + exp_b - exp_c - 100.
  // A negative amount means the product lies below a quarter ulp of the
  // addend, so the product is replaced by the sticky bit.
  logic signed [10:0] shift_raw;
  logic               prod_tiny;
  logic               addend_frame;
  logic [6:0]         shift;
  logic signed [10:0] exp_product;
  logic               sign_eff;
  logic               subtract;

  assign shift_raw = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - $signed({3'b000, exp_c}) - 11'sd100;
  assign prod_tiny = shift_raw < 0 && !zero_c && !prod_zero;
  assign addend_frame = prod_tiny | prod_zero;
  assign shift = addend_frame || shift_raw < 0 ? 7'd0 : (shift_raw > 11'sd127 ? 7'd127 : shift_raw[6:0]);
  assign exp_product = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - 11'sd127 + 11'sd28;
  assign sign_eff = prod_zero ? c[31] : sign_p;
  assign subtract = sign_eff ^ c[31];

  // ADDEND TRAILING ZEROS
  logic [4:0] trailing_zeros;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (mant_c[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  end

  // STAGE 1 REGISTERS
  // Only the product-row bits that can change are registered, and stage 2
  // writes the constant ones back. Synthesis removes a flop with a constant
  // input, so the netlist would otherwise not match the RTL register by
  // register. A change to the Booth rows or the tree means deriving these
  // bit ranges again.
  logic [41:0]        s1_prod_row0;      // row 0, window bits 42:1
  logic [33:0]        s1_prod_row1;      // row 1, bits 38:6 and 4
  logic [35:0]        s1_prod_row2;      // row 2, bits 49, 47:14 and 12
  logic [31:0]        s1_prod_row3;      // row 3, bits 50:20 and 18
  logic               s1_prod_zero;
  logic [23:0]        s1_mant_c;
  logic [6:0]         s1_shift;
  logic [4:0]         s1_trailing_zeros;
  logic               s1_prod_tiny;
  logic               s1_subtract;
  logic               s1_sign;
  logic signed [10:0] s1_exp_product;
  logic [7:0]         s1_exp_c;
  logic               s1_addend_frame;
  logic               s1_special_nan;
  logic               s1_special_inf;
  logic               s1_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s1_prod_row0 <= level3[0][42:1];
      s1_prod_row1 <= {level3[1][38:6], level3[1][4]};
      s1_prod_row2 <= {level3[2][49], level3[2][47:14], level3[2][12]};
      s1_prod_row3 <= {level3[3][50:20], level3[3][18]};
      s1_prod_zero <= prod_zero;
      s1_mant_c <= mant_c;
      s1_shift <= shift;
      s1_trailing_zeros <= trailing_zeros;
      s1_prod_tiny <= prod_tiny;
      s1_subtract <= subtract;
      s1_sign <= sign_eff;
      s1_exp_product <= exp_product;
      s1_exp_c <= exp_c;
      s1_addend_frame <= addend_frame;
      s1_special_nan <= special_nan;
      s1_special_inf <= special_inf;
      s1_special_sign <= special_sign;
    end
  end

  // ==========================================================================
  // STAGE 2: PRODUCT ROWS, ALIGNMENT AND CARRY-SAVE ADDITION
  // ==========================================================================

  // PRODUCT ROWS
  // Bit 48 of row 2 is zero only because the hidden bit of b makes the Booth
  // digit of row 11 negative or zero, which constant folding does not see.
  logic [WIDTH-1:0] prod_row [4];

  assign prod_row[0] = {33'd0, 1'b1, s1_prod_row0, 1'b0};
  assign prod_row[1] = {38'd0, s1_prod_row1[33:1], 1'b0, s1_prod_row1[0], 4'd0};
  assign prod_row[2] = {{27{1'b1}}, s1_prod_row2[35], 1'b0, s1_prod_row2[34:1], 1'b0, s1_prod_row2[0], 12'd0};
  assign prod_row[3] = {26'd0, s1_prod_row3[31:1], 1'b0, s1_prod_row3[0], 18'd0};

  // The last two levels of the product tree run beside the alignment shifter.
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] prod_sum;
  logic [WIDTH-1:0] prod_carry;

  assign {level4[1], level4[0]} = csa(prod_row[0], prod_row[1], prod_row[2]);
  assign level4[2] = prod_row[3];

  assign {prod_carry, prod_sum} = csa(level4[0], level4[1], level4[2]);

  // ADDEND STICKY
  // Bit i of the addend mantissa falls below bit 1 of the window when
  // i + 51 <= shift, so the trailing zero count decides the sticky bit.
  logic addend_sticky;

  assign addend_sticky = s1_mant_c[23] && ({2'b00, s1_trailing_zeros} + 7'd51 <= s1_shift);

  // The subtraction is formed as product + ~addend + 1, and the + 1 is left
  // to the carry-propagate adder of stage 3.
  logic [73:0]      addend_shifted;
  logic [WIDTH-1:0] addend_row;
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;

  assign addend_shifted = {s1_mant_c, 50'd0} >> s1_shift;
  assign addend_row = {2'b00, addend_shifted, addend_sticky} ^ {WIDTH{s1_subtract}};

  always_comb begin
    if (s1_prod_tiny) begin
      row_sum = {{(WIDTH - 1){1'b0}}, 1'b1};
      row_carry = '0;
    end else if (s1_prod_zero) begin
      row_sum = '0;
      row_carry = '0;
    end else begin
      row_sum = prod_sum;
      row_carry = prod_carry;
    end
  end

  assign {final_carry, final_sum} = csa(row_sum, row_carry, addend_row);

  // The exponent of the window top is selected here, away from the late
  // alignment decision of stage 1.
  logic signed [10:0] exp_base;

  assign exp_base = s1_addend_frame ? $signed({3'b000, s1_exp_c}) + 11'sd1 : s1_exp_product;

  // STAGE 2 REGISTERS
  logic [WIDTH-1:0]   s2_sum;
  logic [WIDTH-1:1]   s2_carry;          // bit 0 is always zero
  logic               s2_subtract;
  logic               s2_sign;
  logic signed [10:0] s2_exp_base;
  logic               s2_special_nan;
  logic               s2_special_inf;
  logic               s2_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s2_sum <= final_sum;
      s2_carry <= final_carry[WIDTH-1:1];
      s2_subtract <= s1_subtract;
      s2_sign <= s1_sign;
      s2_exp_base <= exp_base;
      s2_special_nan <= s1_special_nan;
      s2_special_inf <= s1_special_inf;
      s2_special_sign <= s1_special_sign;
    end
  end

  // ==========================================================================
  // STAGE 3: CARRY-PROPAGATE ADDITION
  // ==========================================================================

  logic [WIDTH-1:0] sum_plain;
  logic [WIDTH-1:0] sum_incremented;

  assign {sum_incremented, sum_plain} = compound_add(s2_sum, {s2_carry, 1'b0});

  // STAGE 3 REGISTERS
  logic [75:0]        s3_sum_plain;
  logic [75:0]        s3_sum_incremented;
  logic               s3_negative;
  logic               s3_subtract;
  logic               s3_sign;
  logic signed [10:0] s3_exp_base;
  logic               s3_special_nan;
  logic               s3_special_inf;
  logic               s3_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s3_sum_plain <= sum_plain[75:0];
      s3_sum_incremented <= sum_incremented[75:0];
      s3_negative <= s2_subtract & sum_incremented[WIDTH-1];
      s3_subtract <= s2_subtract;
      s3_sign <= s2_sign;
      s3_exp_base <= s2_exp_base;
      s3_special_nan <= s2_special_nan;
      s3_special_inf <= s2_special_inf;
      s3_special_sign <= s2_special_sign;
    end
  end

  // ==========================================================================
  // STAGE 4: MAGNITUDE AND LEADING ZERO COUNT
  // ==========================================================================

  // With D = sum + 1 for a subtraction, a negative D has magnitude ~sum, so
  // no second negation is needed.
  logic [75:0] magnitude;

  always_comb begin
    if (s3_negative) begin
      magnitude = ~s3_sum_plain;
    end else if (s3_subtract) begin
      magnitude = s3_sum_incremented;
    end else begin
      magnitude = s3_sum_plain;
    end
  end

  // LEADING ZERO COUNT
  logic [127:0] padded;
  logic         node_valid [64];
  logic [6:0]   node_count [64];

  assign padded = {magnitude, 52'd0};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      node_valid[i] = padded[2*i+1] | padded[2*i];
      node_count[i] = {6'd0, ~padded[2*i+1]};
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        if (node_valid[2*i+1]) begin
          node_count[i] = node_count[2*i+1];
        end else begin
          node_count[i] = node_count[2*i] | (7'd1 << level);
        end
        node_valid[i] = node_valid[2*i+1] | node_valid[2*i];
      end
    end
  end

  // STAGE 4 REGISTERS
  logic [75:0]        s4_magnitude;
  logic [6:0]         s4_leading_zeros;
  logic               s4_zero;
  logic               s4_sign;
  logic signed [10:0] s4_exp_base;
  logic               s4_special_nan;
  logic               s4_special_inf;
  logic               s4_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s4_magnitude <= magnitude;
      s4_leading_zeros <= node_count[0];
      s4_zero <= !node_valid[0];
      s4_sign <= s3_sign ^ s3_negative;
      s4_exp_base <= s3_exp_base;
      s4_special_nan <= s3_special_nan;
      s4_special_inf <= s3_special_inf;
      s4_special_sign <= s3_special_sign;
    end
  end

  // ==========================================================================
  // STAGE 5: NORMALIZE
  // ==========================================================================

  logic [75:0] normalized;
  logic        round_sticky;

  always_comb begin
    normalized = s4_magnitude;
    for (int step = 6; step >= 0; step--) begin
      if (s4_leading_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end

  assign round_sticky = normalized[50:0] != 51'd0;

  // EXPONENT AND RANGE FLAGS
  // The leading bit at window bit 75 - lz has biased exponent exp_base - lz,
  // where exp_base already holds the offset of 28. The flags for a rounding
  // carry are formed here to keep stage 6 short.
  logic signed [10:0] exp_normalized;
  logic signed [10:0] exp_incremented;
  logic               overflow_plain;
  logic               overflow_carry;
  logic               underflow_plain;
  logic               underflow_carry;

  assign exp_normalized = s4_exp_base - $signed({4'b0000, s4_leading_zeros});
  assign exp_incremented = exp_normalized + 11'sd1;
  assign overflow_plain = exp_normalized > 11'sd254;
  assign overflow_carry = exp_normalized > 11'sd253;
  assign underflow_plain = exp_normalized < 11'sd1;
  assign underflow_carry = exp_normalized < 11'sd0;

  // STAGE 5 REGISTERS
  logic [24:0] s5_mantissa;
  logic        s5_ones;       // the 24 result bits are all ones
  logic        s5_sticky;
  logic        s5_zero;
  logic        s5_sign;
  logic [7:0]  s5_exp;
  logic [7:0]  s5_exp_incremented;
  logic        s5_overflow_plain;
  logic        s5_overflow_carry;
  logic        s5_underflow_plain;
  logic        s5_underflow_carry;
  logic        s5_special_nan;
  logic        s5_special_inf;
  logic        s5_special_sign;

  always_ff @(posedge clk_core) begin
    if (en) begin
      s5_mantissa <= normalized[75:51];
      s5_ones <= &normalized[75:52];
      s5_sticky <= round_sticky;
      s5_zero <= s4_zero;
      s5_sign <= s4_sign;
      s5_exp <= exp_normalized[7:0];
      s5_exp_incremented <= exp_incremented[7:0];
      s5_overflow_plain <= overflow_plain;
      s5_overflow_carry <= overflow_carry;
      s5_underflow_plain <= underflow_plain;
      s5_underflow_carry <= underflow_carry;
      s5_special_nan <= s4_special_nan;
      s5_special_inf <= s4_special_inf;
      s5_special_sign <= s4_special_sign;
    end
  end

  // ==========================================================================
  // STAGE 6: ROUND AND PACK
  // ==========================================================================

  // Rounding uses the full exponent range. A result that is still below
  // 2^-126 afterwards is flushed to +0.
  logic               round_up;
  logic [23:0]        mantissa_plain;
  logic [2*WIDTH-1:0] mantissa_sums;
  logic [23:0]        mantissa_incremented;
  logic               mantissa_carry;
  logic [22:0]        fraction;
  logic [7:0]         exp_rounded;
  logic               overflow;
  logic               underflow;
  logic [31:0]        result;

  assign round_up = s5_mantissa[0] & (s5_sticky | s5_mantissa[1]);
  assign mantissa_plain = s5_mantissa[24:1];

  // An all-ones mantissa rounds up to the next power of two.
  assign mantissa_carry = round_up & s5_ones;

  assign mantissa_sums = compound_add({{(WIDTH - 24){1'b0}}, mantissa_plain}, '0);
  assign mantissa_incremented = mantissa_sums[WIDTH+23:WIDTH];

  assign fraction = round_up ? mantissa_incremented[22:0] : mantissa_plain[22:0];
  assign exp_rounded = mantissa_carry ? s5_exp_incremented : s5_exp;
  assign overflow = mantissa_carry ? s5_overflow_carry : s5_overflow_plain;
  assign underflow = mantissa_carry ? s5_underflow_carry : s5_underflow_plain;

  always_comb begin
    if (s5_special_nan) begin
      result = 32'h7FC00000;
    end else if (s5_special_inf) begin
      result = {s5_special_sign, 8'hFF, 23'd0};
    end else if (s5_zero || underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s5_sign, 8'hFF, 23'd0};
    end else begin
      result = {s5_sign, exp_rounded, fraction};
    end
  end

  always_ff @(posedge clk_core) begin
    if (en) begin
      y <= result;
    end
  end

endmodule
