// ----------------------------------------------------------------------
// fp32_add.sv
// Pipelined FP32 adder, flush to zero
// ----------------------------------------------------------------------

module fp32_add
  import sptrsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_sum
);

  // Leading zeros of a 32-bit value by a binary tree, with a found flag
  // on top. An all-zero value gives a clear flag.
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [15:0][4:0] count_1;
    logic [15:0]      found_1;
    logic [7:0][4:0]  count_2;
    logic [7:0]       found_2;
    logic [3:0][4:0]  count_3;
    logic [3:0]       found_3;
    logic [1:0][4:0]  count_4;
    logic [1:0]       found_4;
    logic [4:0]       count_5;
    logic             found_5;

    for (int i = 0; i < 16; i++) begin
      found_1[i] = value[2*i+1] | value[2*i];
      count_1[i] = {4'd0, ~value[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      found_2[i] = found_1[2*i+1] | found_1[2*i];
      count_2[i] = found_1[2*i+1] ? count_1[2*i+1] : (count_1[2*i] | 5'd2);
    end
    for (int i = 0; i < 4; i++) begin
      found_3[i] = found_2[2*i+1] | found_2[2*i];
      count_3[i] = found_2[2*i+1] ? count_2[2*i+1] : (count_2[2*i] | 5'd4);
    end
    for (int i = 0; i < 2; i++) begin
      found_4[i] = found_3[2*i+1] | found_3[2*i];
      count_4[i] = found_3[2*i+1] ? count_3[2*i+1] : (count_3[2*i] | 5'd8);
    end
    found_5 = found_4[1] | found_4[0];
    count_5 = found_4[1] ? count_4[1] : (count_4[0] | 5'd16);
    return {found_5, count_5};
  endfunction

  // ====================================================================
  // Stage 1: unpack, order by magnitude, align
  // ====================================================================

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;
  logic        a_larger;
  logic [7:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [7:0]  distance;
  logic [23:0] small_significand;
  logic [26:0] small_extended;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic        special;
  logic        special_nan;
  logic        special_infinite;
  logic        special_sign;

  assign exponent_a = in_a[30:23];
  assign exponent_b = in_b[30:23];
  assign zero_a     = exponent_a == 8'd0;
  assign zero_b     = exponent_b == 8'd0;
  assign infinite_a = (exponent_a == 8'hFF) & (in_a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) & (in_b[22:0] == 23'd0);
  assign nan_a      = (exponent_a == 8'hFF) & (in_a[22:0] != 23'd0);
  assign nan_b      = (exponent_b == 8'hFF) & (in_b[22:0] != 23'd0);

  assign a_larger    = in_a[30:0] >= in_b[30:0];
  assign distance_ab = exponent_a - exponent_b;
  assign distance_ba = exponent_b - exponent_a;
  assign distance    = a_larger ? distance_ab : distance_ba;

  assign small_significand = a_larger ? (zero_b ? 24'd0 : {1'b1, in_b[22:0]})
                                      : (zero_a ? 24'd0 : {1'b1, in_a[22:0]});
  assign small_extended    = {small_significand, 3'd0} >> distance;

  // Bits shifted below bit 1 are folded into bit 0. That bit always ends
  // below the guard, so it sets the sticky bit but never moves a rounding.
  assign sticky_mask = ~(24'hFF_FFFF << (distance - 8'd2));
  assign sticky      = (distance >= 8'd3) & (|(small_significand & sticky_mask));

  // NaNs, infinities and a sum of two zeros. A single zero operand is
  // the smaller one and passes the other operand through the datapath.
  always_comb begin
    special          = 1'b1;
    special_nan      = 1'b0;
    special_infinite = 1'b0;
    special_sign     = 1'b0;
    if (nan_a | nan_b | (infinite_a & infinite_b & (in_a[31] ^ in_b[31]))) begin
      special_nan = 1'b1;
    end else if (infinite_a) begin
      special_infinite = 1'b1;
      special_sign     = in_a[31];
    end else if (infinite_b) begin
      special_infinite = 1'b1;
      special_sign     = in_b[31];
    end else if (zero_a & zero_b) begin
      special_sign = in_a[31] & in_b[31];
    end else begin
      special = 1'b0;
    end
  end

  logic        s1_valid;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [26:0] s1_small;
  logic        s1_special;
  logic        s1_special_nan;
  logic        s1_special_infinite;
  logic        s1_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sign             <= a_larger ? in_a[31] : in_b[31];
    s1_subtract         <= in_a[31] ^ in_b[31];
    s1_exponent         <= a_larger ? exponent_a : exponent_b;
    s1_large            <= a_larger ? {1'b1, in_a[22:0]} : {1'b1, in_b[22:0]};
    s1_small            <= {small_extended[26:1], small_extended[0] | sticky};
    s1_special          <= special;
    s1_special_nan      <= special_nan;
    s1_special_infinite <= special_infinite;
    s1_special_sign     <= special_sign;
  end

  // ====================================================================
  // Stage 2: add, normalize
  // ====================================================================

  logic [27:0] sum;
  logic [5:0]  sum_zeros;
  logic [4:0]  shift;
  logic [27:0] normalized;

  assign sum        = s1_subtract ? {1'b0, s1_large, 3'd0} - {1'b0, s1_small}
                                  : {1'b0, s1_large, 3'd0} + {1'b0, s1_small};
  assign sum_zeros  = leading_zeros({sum, 4'd0});
  assign shift      = sum_zeros[4:0];
  assign normalized = sum << shift;

  logic        s2_valid;
  logic        s2_sign;
  logic        s2_zero;
  logic [7:0]  s2_exponent;
  logic [4:0]  s2_shift;
  logic [27:0] s2_normalized;
  logic        s2_special;
  logic        s2_special_nan;
  logic        s2_special_infinite;
  logic        s2_special_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sign             <= s1_sign;
    s2_zero             <= ~sum_zeros[5];
    s2_exponent         <= s1_exponent;
    s2_shift            <= shift;
    s2_normalized       <= normalized;
    s2_special          <= s1_special;
    s2_special_nan      <= s1_special_nan;
    s2_special_infinite <= s1_special_infinite;
    s2_special_sign     <= s1_special_sign;
  end

  // ====================================================================
  // Stage 3: round, flush, pack
  // ====================================================================

  logic        guard;
  logic        round_sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent_carry;
  logic        underflow;
  logic        overflow;
  logic [7:0]  final_exponent;
  logic [31:0] result;

  assign guard        = s2_normalized[3];
  assign round_sticky = |s2_normalized[2:0];
  assign round_up     = guard & (round_sticky | s2_normalized[4]);
  assign rounded      = {1'b0, s2_normalized[27:4]} + {24'd0, round_up};

  // Both exponents and their limits are formed beside the rounding
  // increment, which then only selects between them.
  assign exponent_plain = {2'd0, s2_exponent} + 10'd1 - {5'd0, s2_shift};
  assign exponent_carry = {2'd0, s2_exponent} + 10'd2 - {5'd0, s2_shift};

  always_comb begin
    if (rounded[24]) begin
      underflow      = exponent_carry[9] | (exponent_carry == 10'd0);
      overflow       = ~exponent_carry[9] & (exponent_carry >= 10'd255);
      final_exponent = exponent_carry[7:0];
    end else begin
      underflow      = exponent_plain[9] | (exponent_plain == 10'd0);
      overflow       = ~exponent_plain[9] & (exponent_plain >= 10'd255);
      final_exponent = exponent_plain[7:0];
    end
  end

  // Exact cancellation gives +0. Underflow keeps the sign of the sum.
  always_comb begin
    if (s2_special & s2_special_nan) begin
      result = FP32_QNAN;
    end else if (s2_special) begin
      result = {s2_special_sign, {8{s2_special_infinite}}, 23'd0};
    end else if (s2_zero) begin
      result = 32'd0;
    end else if (underflow) begin
      result = {s2_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, final_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sum <= result;
  end

endmodule
