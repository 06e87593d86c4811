// FP32 adder lane that adds a BF16 contribution to a partial sum in three stages.
module mre_adder_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  stage_valid,    // beat valid in cycles 6 to 10
  input  logic [15:0] contribution,   // cycle 6
  input  logic [31:0] operand,        // cycle 7
  output logic [31:0] result          // cycle 11
);

  // CLOCK GATES
  logic [4:0] stage_clk;

  for (genvar i = 0; i < 5; i++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[i]),
      .scan_en   (scan_en),
      .clk_gated (stage_clk[i])
    );
  end

  // OPERAND REGISTERS
  logic [15:0] contribution7;
  logic [31:0] operand_a;
  logic [15:0] operand_b;

  always_ff @(posedge stage_clk[0]) begin
    contribution7 <= contribution;
  end

  always_ff @(posedge stage_clk[1]) begin
    operand_a <= operand;
    operand_b <= contribution7;
  end

  // STAGE 1: SWAP AND ALIGN
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic        nan_in;
  logic        inf_a;
  logic        inf_b;
  logic [8:0]  exp_ab;
  logic [7:0]  exp_ba;
  logic        exp_less;
  logic        exp_equal;
  logic        frac_less;
  logic        swap;
  logic [7:0]  exp_x;
  logic [23:0] mant_x;
  logic [23:0] mant_small;
  logic [7:0]  difference;
  logic [25:0] kept;
  logic [23:0] lost;
  logic        sticky_y;
  logic [26:0] aligned;

  // A BF16 subnormal has a zero exponent and is taken as zero, as is an FP32
  // subnormal, which the lane never produces.
  assign sign_a = operand_a[31];
  assign exp_a  = operand_a[30:23];
  assign frac_a = exp_a == 8'd0 ? 23'd0 : operand_a[22:0];
  assign sign_b = operand_b[15];
  assign exp_b  = operand_b[14:7];
  assign frac_b = exp_b == 8'd0 ? 23'd0 : {operand_b[6:0], 16'd0};
  assign mant_a = {exp_a != 8'd0, frac_a};
  assign mant_b = {exp_b != 8'd0, frac_b};

  assign inf_a  = exp_a == 8'hff && frac_a == 23'd0;
  assign inf_b  = exp_b == 8'hff && frac_b == 23'd0;
  assign nan_in = (exp_a == 8'hff && frac_a != 23'd0) || (exp_b == 8'hff && frac_b != 23'd0);

  // The shift follows from the exponents alone. The fraction compare only
  // orders two operands of one exponent, which are not shifted, so it runs
  // beside the shifter and picks the operands at its end.
  assign exp_ab     = {1'b0, exp_a} - {1'b0, exp_b};
  assign exp_ba     = exp_b - exp_a;
  assign exp_less   = exp_ab[8];
  assign exp_equal  = exp_a == exp_b;
  assign frac_less  = frac_a < frac_b;
  assign swap       = exp_less || (exp_equal && frac_less);
  assign exp_x      = exp_less ? exp_b : exp_a;
  assign mant_x     = swap ? mant_b : mant_a;
  assign mant_small = exp_less ? mant_a : mant_b;
  assign difference = exp_less ? exp_ba : exp_ab[7:0];

  // Bit i of the smaller operand ends in the sticky bit once the shift
  // reaches i + 3.
  assign kept = difference[7:5] != 3'd0 ? 26'd0 : {mant_small, 2'd0} >> difference[4:0];

  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign lost[i] = mant_small[i] && difference >= 8'(i + 3);
  end

  assign sticky_y = |lost;
  assign aligned  = exp_equal && frac_less ? {mant_a, 3'd0} : {kept, sticky_y};

  logic        sign1;
  logic        subtract1;
  logic [7:0]  exp1;
  logic [23:0] mant_x1;
  logic [26:0] mant_y1;
  logic        nan1;
  logic        inf1;
  logic        inf_sign1;

  always_ff @(posedge stage_clk[2]) begin
    sign1     <= swap ? sign_b : sign_a;
    subtract1 <= sign_a ^ sign_b;
    exp1      <= exp_x;
    mant_x1   <= mant_x;
    mant_y1   <= aligned;
    nan1      <= nan_in || (inf_a && inf_b && sign_a != sign_b);
    inf1      <= inf_a || inf_b;
    inf_sign1 <= inf_a ? sign_a : sign_b;
  end

  // STAGE 2: ADD AND COUNT LEADING ZEROS
  logic [27:0] sum;
  logic [4:0]  leading;

  assign sum = subtract1 ? {1'b0, mant_x1, 3'd0} - {1'b0, mant_y1} : {1'b0, mant_x1, 3'd0} + {1'b0, mant_y1};

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  logic        sign2;
  logic        subtract2;
  logic [7:0]  exp2;
  logic [27:0] sum2;
  logic [4:0]  leading2;
  logic        nan2;
  logic        inf2;
  logic        inf_sign2;

  always_ff @(posedge stage_clk[3]) begin
    sign2     <= sign1;
    subtract2 <= subtract1;
    exp2      <= exp1;
    sum2      <= sum;
    leading2  <= leading;
    nan2      <= nan1;
    inf2      <= inf1;
    inf_sign2 <= inf_sign1;
  end

  // STAGE 3: NORMALIZE AND ROUND
  // A sum with two or more leading zeros comes from a subtraction of
  // exponents at most one apart, which is exact and has nothing to round.
  // Rounding therefore reads the sum at a shift of -1, 0 or 1 only, picked
  // by its top bits rather than by the leading zero count, beside the full
  // normalize shift, and the two meet at the end.
  logic        top;
  logic        near;
  logic [22:0] normal;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        increment;

  assign top  = sum2[27];
  assign near = !(|sum2[27:25]);

  assign normal = 23'((sum2[25:0] << leading2) >> 3);

  always_comb begin
    if (top) begin
      mantissa = sum2[27:4];
      guard    = sum2[3];
      sticky   = |sum2[2:0];
    end else if (sum2[26]) begin
      mantissa = sum2[26:3];
      guard    = sum2[2];
      sticky   = |sum2[1:0];
    end else begin
      mantissa = sum2[25:2];
      guard    = sum2[1];
      sticky   = sum2[0];
    end
  end

  assign increment = guard && (sticky || mantissa[0]);

  // Rounding increment
  // The carry into each bit is the AND of the bits below it, built as a
  // prefix tree of depth five so that it does not ripple through 24 bits.
  logic [23:0] prefix [6];
  logic [22:0] ones;
  logic [22:0] rounded;
  logic        carry;

  assign prefix[0] = mantissa;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 24; i++) begin : g_bit
      if ((i >> level) % 2 == 1) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] && prefix[level][((i >> level) << level) - 1];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign ones    = {prefix[5][21:0], 1'b1};
  assign rounded = mantissa[22:0] ^ ({23{increment}} & ones);
  assign carry   = increment && prefix[5][23];

  // Exponent candidates
  // Both exponents of the rounding, without and with its carry, are formed
  // beside the shift, and the carry only picks one.
  logic [9:0] exp_shift;
  logic [9:0] exp_round    [2];
  logic       exp_overflow [2];
  logic       exp_tiny     [2];
  logic [7:0] exp_final;
  logic [22:0] fraction;
  logic       overflow;
  logic       tiny;

  assign exp_shift = {2'b0, exp2} - {5'd0, leading2};

  for (genvar c = 0; c < 2; c++) begin : g_exponent
    assign exp_round[c]    = top ? {2'b0, exp2} + 10'(c + 1) : {2'b0, exp2} - {9'd0, !sum2[26]} + 10'(c);
    assign exp_overflow[c] = !exp_round[c][9] && exp_round[c][8:0] >= 9'd255;
    assign exp_tiny[c]     = exp_round[c][9] || exp_round[c] == 10'd0;
  end

  always_comb begin
    if (near) begin
      exp_final = exp_shift[7:0];
      fraction  = normal;
      overflow  = 1'b0;
      tiny      = exp_shift[9] || exp_shift == 10'd0;
    end else begin
      exp_final = carry ? exp_round[1][7:0] : exp_round[0][7:0];
      fraction  = rounded;
      overflow  = carry ? exp_overflow[1] : exp_overflow[0];
      tiny      = carry ? exp_tiny[1] : exp_tiny[0];
    end
  end

  // Results below the smallest normal are exact and flush to zero of their
  // sign. An exact cancellation gives +0.
  logic [31:0] value;

  always_comb begin
    if (nan2) begin
      value = 32'h7fc0_0000;
    end else if (inf2) begin
      value = {inf_sign2, 8'hff, 23'd0};
    end else if (sum2 == 28'd0) begin
      value = {sign2 && !subtract2, 31'd0};
    end else if (overflow) begin
      value = {sign2, 8'hff, 23'd0};
    end else if (tiny) begin
      value = {sign2, 31'd0};
    end else begin
      value = {sign2, exp_final, fraction};
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    result <= value;
  end

endmodule
