// ----------------------------------------------------------------------
// fp32_fma.sv
// Pipelined FP32 fused multiply-subtract, c - a*b
// ----------------------------------------------------------------------

module fp32_fma
  import sptrsv_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] out_result
);

  // Sum and carry of three rows
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y,
                                           input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[46:0], 1'b0, sum};
  endfunction

  // Leading zeros of a 128-bit value by a binary tree, with a found flag
  // on top. An all-zero value gives a clear flag.
  function automatic logic [7:0] leading_zeros(input logic [127:0] value);
    logic [63:0][6:0] count_1;
    logic [63:0]      found_1;
    logic [31:0][6:0] count_2;
    logic [31:0]      found_2;
    logic [15:0][6:0] count_3;
    logic [15:0]      found_3;
    logic [7:0][6:0]  count_4;
    logic [7:0]       found_4;
    logic [3:0][6:0]  count_5;
    logic [3:0]       found_5;
    logic [1:0][6:0]  count_6;
    logic [1:0]       found_6;
    logic [6:0]       count_7;
    logic             found_7;

    for (int i = 0; i < 64; i++) begin
      found_1[i] = value[2*i+1] | value[2*i];
      count_1[i] = {6'd0, ~value[2*i+1]};
    end
    for (int i = 0; i < 32; i++) begin
      found_2[i] = found_1[2*i+1] | found_1[2*i];
      count_2[i] = found_1[2*i+1] ? count_1[2*i+1] : (count_1[2*i] | 7'd2);
    end
    for (int i = 0; i < 16; i++) begin
      found_3[i] = found_2[2*i+1] | found_2[2*i];
      count_3[i] = found_2[2*i+1] ? count_2[2*i+1] : (count_2[2*i] | 7'd4);
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_3[2*i+1] | found_3[2*i];
      count_4[i] = found_3[2*i+1] ? count_3[2*i+1] : (count_3[2*i] | 7'd8);
    end
    for (int i = 0; i < 4; i++) begin
      found_5[i] = found_4[2*i+1] | found_4[2*i];
      count_5[i] = found_4[2*i+1] ? count_4[2*i+1] : (count_4[2*i] | 7'd16);
    end
    for (int i = 0; i < 2; i++) begin
      found_6[i] = found_5[2*i+1] | found_5[2*i];
      count_6[i] = found_5[2*i+1] ? count_5[2*i+1] : (count_5[2*i] | 7'd32);
    end
    found_7 = found_6[1] | found_6[0];
    count_7 = found_6[1] ? count_6[1] : (count_6[0] | 7'd64);
    return {found_7, count_7};
  endfunction

  // ====================================================================
  // Stage 1: unpack, multiply to carry-save, align the addend
  // ====================================================================

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        sign_c;
  logic        sign_negated;
  logic        product_zero;

  assign exponent_a   = in_a[30:23];
  assign exponent_b   = in_b[30:23];
  assign exponent_c   = in_c[30:23];
  assign zero_a       = exponent_a == 8'd0;
  assign zero_b       = exponent_b == 8'd0;
  assign zero_c       = exponent_c == 8'd0;
  assign infinite_a   = (exponent_a == 8'hFF) & (in_a[22:0] == 23'd0);
  assign infinite_b   = (exponent_b == 8'hFF) & (in_b[22:0] == 23'd0);
  assign infinite_c   = (exponent_c == 8'hFF) & (in_c[22:0] == 23'd0);
  assign nan_a        = (exponent_a == 8'hFF) & (in_a[22:0] != 23'd0);
  assign nan_b        = (exponent_b == 8'hFF) & (in_b[22:0] != 23'd0);
  assign nan_c        = (exponent_c == 8'hFF) & (in_c[22:0] != 23'd0);
  assign sign_c       = in_c[31];
  assign sign_negated = ~(in_a[31] ^ in_b[31]);
  assign product_zero = zero_a | zero_b;

  // partial products
  logic [23:0]       significand_a;
  logic [23:0]       significand_b;
  logic [23:0][47:0] level_0;

  assign significand_a = {1'b1, in_a[22:0]};
  assign significand_b = {1'b1, in_b[22:0]};

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      level_0[i] = significand_b[i] ? ({24'd0, significand_a} << i) : 48'd0;
    end
  end

  // Carry-save tree. Every row is nonnegative and the rows sum below
  // 2^48, so no carry is lost at the top of any row.
  logic [15:0][47:0] level_1;
  logic [10:0][47:0] level_2;
  logic [7:0][47:0]  level_3;
  logic [5:0][47:0]  level_4;
  logic [3:0][47:0]  level_5;
  logic [2:0][47:0]  level_6;
  logic [1:0][47:0]  level_7;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(level_0[3*g], level_0[3*g+1], level_0[3*g+2]);
    end
    for (int g = 0; g < 5; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[10] = level_1[15];
    for (int g = 0; g < 3; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[6] = level_2[9];
    level_3[7] = level_2[10];
    for (int g = 0; g < 2; g++) begin
      {level_4[2*g+1], level_4[2*g]} = compress(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end
    level_4[4] = level_3[6];
    level_4[5] = level_3[7];
    for (int g = 0; g < 2; g++) begin
      {level_5[2*g+1], level_5[2*g]} = compress(level_4[3*g], level_4[3*g+1], level_4[3*g+2]);
    end
    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
    level_6[2] = level_5[3];
    {level_7[1], level_7[0]} = compress(level_6[0], level_6[1], level_6[2]);
  end

  // Addend alignment. The window is 75 bits. The product sits in bits
  // [48:1] and the addend, when far above it, in bits [74:51].
  logic [10:0] exponent_sum;
  logic [10:0] alignment;
  logic        addend_above;
  logic        addend_below;
  logic [23:0] significand_c;
  logic [74:0] addend_shifted;
  logic [23:0] significand_reversed;
  logic [7:0]  addend_zeros;
  logic [6:0]  sticky_threshold;
  logic        sticky;
  logic [74:0] addend;
  logic [10:0] window_exponent;

  assign exponent_sum  = {3'd0, exponent_a} + {3'd0, exponent_b} - 11'd100;
  assign alignment     = {3'd0, exponent_a} + {3'd0, exponent_b} - {3'd0, exponent_c} - 11'd100;
  assign addend_above  = (alignment[10] | product_zero) & ~zero_c;
  assign addend_below  = ~alignment[10] & (alignment[9:7] != 3'd0);
  assign significand_c = zero_c ? 24'd0 : {1'b1, in_c[22:0]};

  // The shift uses the low bits only, so it starts before the clamp is
  // known. Shifts of 75 to 127 clear the window by themselves.
  assign addend_shifted = {significand_c, 51'd0} >> alignment[6:0];

  // Addend bits shifted below bit 1 fold into bit 0. That bit always ends
  // below the guard, so it sets the sticky bit but never moves a rounding,
  // and a folded sum is never an exact zero. The fold is found from the
  // trailing zeros of c, which do not wait for the exponents.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      significand_reversed[i] = significand_c[23-i];
    end
  end
  assign addend_zeros         = leading_zeros({significand_reversed, 104'd0});
  assign sticky_threshold     = {2'd0, addend_zeros[4:0]} + 7'd51;
  assign sticky               = ~zero_c & ~addend_above & (addend_below | (alignment[6:0] >= sticky_threshold));

  always_comb begin
    if (addend_above) begin
      addend = {significand_c, 51'd0};
    end else if (addend_below) begin
      addend = {74'd0, sticky};
    end else begin
      addend = {addend_shifted[74:1], sticky};
    end
  end

  // Clamping keeps a far-above addend in place. The product then moves
  // up but stays under a quarter of the addend's last place, which
  // rounds the same as its true position. A zero product leaves c to
  // pass through the datapath unchanged.
  assign window_exponent = addend_above ? {3'd0, exponent_c} : exponent_sum;

  // NaNs, infinities and a zero sum of zeros
  logic special;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  always_comb begin
    special          = 1'b1;
    special_nan      = 1'b0;
    special_infinite = 1'b0;
    special_sign     = 1'b0;
    if (nan_a | nan_b | nan_c) begin
      special_nan = 1'b1;
    end else if ((infinite_a & zero_b) | (zero_a & infinite_b)) begin
      special_nan = 1'b1;
    end else if (infinite_a | infinite_b) begin
      special_nan      = infinite_c & (sign_c ^ sign_negated);
      special_infinite = 1'b1;
      special_sign     = sign_negated;
    end else if (infinite_c) begin
      special_infinite = 1'b1;
      special_sign     = sign_c;
    end else if (product_zero & zero_c) begin
      special_sign = sign_c & sign_negated;
    end else begin
      special = 1'b0;
    end
  end

  logic [47:0] s1_product_sum;
  logic [47:0] s1_product_carry;
  logic [74:0] s1_addend;
  logic [10:0] s1_exponent;
  logic        s1_subtract;
  logic        s1_sign_c;
  logic        s1_sign_negated;
  logic        s1_special;
  logic        s1_special_nan;
  logic        s1_special_infinite;
  logic        s1_special_sign;

  always_ff @(posedge clk) begin
    s1_product_sum      <= level_7[0] & {48{~product_zero}};
    s1_product_carry    <= level_7[1] & {48{~product_zero}};
    s1_addend           <= addend;
    s1_exponent         <= window_exponent;
    s1_subtract         <= sign_c ^ sign_negated;
    s1_sign_c           <= sign_c;
    s1_sign_negated     <= sign_negated;
    s1_special          <= special;
    s1_special_nan      <= special_nan;
    s1_special_infinite <= special_infinite;
    s1_special_sign     <= special_sign;
  end

  // ====================================================================
  // Stage 2: add the addend to the product, take the magnitude
  // ====================================================================

  // The window gets a sign bit, bit 75. Both differences are formed so
  // that the positive one can be taken without a negation. When p - c is
  // the positive one, c is below 2^49 and the difference fits in 49 bits.
  logic [75:0] addend_window;
  logic [75:0] product_sum_window;
  logic [75:0] product_carry_window;
  logic [75:0] sum_operand;
  logic [75:0] carry_operand;
  logic [75:0] forward_sum;
  logic [75:0] forward_carry;
  logic [48:0] reverse_sum;
  logic [48:0] reverse_carry;
  logic [75:0] forward;
  logic [48:0] reverse;
  logic        negative;

  assign addend_window        = {1'b0, s1_addend};
  assign product_sum_window   = {27'd0, s1_product_sum, 1'b0};
  assign product_carry_window = {27'd0, s1_product_carry, 1'b0};
  assign sum_operand          = product_sum_window ^ {76{s1_subtract}};
  assign carry_operand        = product_carry_window ^ {76{s1_subtract}};

  // c + p, or c - p as c + ~s + ~k + 2
  assign forward_sum   = addend_window ^ sum_operand ^ carry_operand;
  assign forward_carry = {(addend_window[74:0] & sum_operand[74:0])
                        | (addend_window[74:0] & carry_operand[74:0])
                        | (sum_operand[74:0] & carry_operand[74:0]), s1_subtract};

  // p - c as s + k + ~c + 1
  assign reverse_sum   = product_sum_window[48:0] ^ product_carry_window[48:0] ^ ~addend_window[48:0];
  assign reverse_carry = {(product_sum_window[47:0] & product_carry_window[47:0])
                        | (product_sum_window[47:0] & ~addend_window[47:0])
                        | (product_carry_window[47:0] & ~addend_window[47:0]), 1'b1};

  assign forward  = forward_sum + forward_carry + {75'd0, s1_subtract};
  assign reverse  = reverse_sum + reverse_carry;
  assign negative = s1_subtract & forward[75];

  logic [74:0] s2_magnitude;
  logic [10:0] s2_exponent;
  logic        s2_sign;
  logic        s2_special;
  logic        s2_special_nan;
  logic        s2_special_infinite;
  logic        s2_special_sign;

  always_ff @(posedge clk) begin
    s2_magnitude        <= negative ? {26'd0, reverse} : forward[74:0];
    s2_exponent         <= s1_exponent;
    s2_sign             <= negative ? s1_sign_negated : s1_sign_c;
    s2_special          <= s1_special;
    s2_special_nan      <= s1_special_nan;
    s2_special_infinite <= s1_special_infinite;
    s2_special_sign     <= s1_special_sign;
  end

  // ====================================================================
  // Stage 3: normalize
  // ====================================================================

  logic [7:0] magnitude_zeros;

  assign magnitude_zeros = leading_zeros({s2_magnitude, 53'd0});

  logic [74:0] s3_normalized;
  logic [10:0] s3_exponent;
  logic        s3_zero;
  logic        s3_sign;
  logic        s3_special;
  logic        s3_special_nan;
  logic        s3_special_infinite;
  logic        s3_special_sign;

  always_ff @(posedge clk) begin
    s3_normalized       <= s2_magnitude << magnitude_zeros[6:0];
    s3_exponent         <= s2_exponent - {4'd0, magnitude_zeros[6:0]};
    s3_zero             <= ~magnitude_zeros[7];
    s3_sign             <= s2_sign;
    s3_special          <= s2_special;
    s3_special_nan      <= s2_special_nan;
    s3_special_infinite <= s2_special_infinite;
    s3_special_sign     <= s2_special_sign;
  end

  // ====================================================================
  // Stage 4: round to nearest even
  // ====================================================================

  logic guard;
  logic round_sticky;
  logic round_up;

  assign guard        = s3_normalized[50];
  assign round_sticky = |s3_normalized[49:0];
  assign round_up     = guard & (round_sticky | s3_normalized[51]);

  logic [24:0] s4_rounded;
  logic [10:0] s4_exponent;
  logic        s4_zero;
  logic        s4_sign;
  logic        s4_special;
  logic        s4_special_nan;
  logic        s4_special_infinite;
  logic        s4_special_sign;

  always_ff @(posedge clk) begin
    s4_rounded          <= {1'b0, s3_normalized[74:51]} + {24'd0, round_up};
    s4_exponent         <= s3_exponent;
    s4_zero             <= s3_zero;
    s4_sign             <= s3_sign;
    s4_special          <= s3_special;
    s4_special_nan      <= s3_special_nan;
    s4_special_infinite <= s3_special_infinite;
    s4_special_sign     <= s3_special_sign;
  end

  // ====================================================================
  // Stage 5: flush, overflow, pack
  // ====================================================================

  logic [10:0] final_exponent;
  logic [31:0] result;

  assign final_exponent = s4_exponent + {10'd0, s4_rounded[24]};

  // Exact cancellation gives +0. Underflow keeps the sign of the result.
  always_comb begin
    if (s4_special & s4_special_nan) begin
      result = FP32_QNAN;
    end else if (s4_special) begin
      result = {s4_special_sign, {8{s4_special_infinite}}, 23'd0};
    end else if (s4_zero) begin
      result = 32'd0;
    end else if (final_exponent[10] | (final_exponent == 11'd0)) begin
      result = {s4_sign, 31'd0};
    end else if (final_exponent >= 11'd255) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      result = {s4_sign, final_exponent[7:0], s4_rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule
