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
  logic        nan_in;
  logic        inf_a;
  logic        inf_b;
  logic        swap;
  logic [7:0]  exp_x;
  logic [23:0] mant_x;
  logic [23:0] mant_y;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [53:0] wide;
  logic [26:0] aligned;

  // A BF16 subnormal has a zero exponent and is taken as zero, as is an FP32
  // subnormal, which the lane never produces.
  assign sign_a = operand_a[31];
  assign exp_a  = operand_a[30:23];
  assign frac_a = exp_a == 8'd0 ? 23'd0 : operand_a[22:0];
  assign sign_b = operand_b[15];
  assign exp_b  = operand_b[14:7];
  assign frac_b = exp_b == 8'd0 ? 23'd0 : {operand_b[6:0], 16'd0};

  assign inf_a  = exp_a == 8'hff && frac_a == 23'd0;
  assign inf_b  = exp_b == 8'hff && frac_b == 23'd0;
  assign nan_in = (exp_a == 8'hff && frac_a != 23'd0) || (exp_b == 8'hff && frac_b != 23'd0);

  assign swap       = {exp_a, frac_a} < {exp_b, frac_b};
  assign exp_x      = swap ? exp_b : exp_a;
  assign mant_x     = swap ? {exp_b != 8'd0, frac_b} : {exp_a != 8'd0, frac_a};
  assign mant_y     = swap ? {exp_a != 8'd0, frac_a} : {exp_b != 8'd0, frac_b};
  assign difference = swap ? exp_b - exp_a : exp_a - exp_b;
  assign shift      = difference > 8'd27 ? 5'd27 : difference[4:0];
  assign wide       = {mant_y, 3'd0, 27'd0} >> shift;
  assign aligned    = {wide[53:28], wide[27] | (|wide[26:0])};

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
  logic [26:0] normal;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        increment;
  logic [24:0] rounded;
  logic [9:0]  exp_final;
  logic [31:0] value;

  assign normal    = sum2[26:0] << leading2;
  assign mantissa  = sum2[27] ? sum2[27:4] : normal[26:3];
  assign guard     = sum2[27] ? sum2[3] : normal[2];
  assign sticky    = sum2[27] ? (|sum2[2:0]) : (|normal[1:0]);
  assign exponent  = sum2[27] ? {2'b0, exp2} + 10'd1 : {2'b0, exp2} - {5'd0, leading2};
  assign increment = guard && (sticky || mantissa[0]);
  assign rounded   = {1'b0, mantissa} + {24'd0, increment};
  assign exp_final = exponent + {9'd0, rounded[24]};

  // Results below the smallest normal are exact and flush to zero of their
  // sign. An exact cancellation gives +0.
  always_comb begin
    if (nan2) begin
      value = 32'h7fc0_0000;
    end else if (inf2) begin
      value = {inf_sign2, 8'hff, 23'd0};
    end else if (sum2 == 28'd0) begin
      value = {sign2 && !subtract2, 31'd0};
    end else if (!exp_final[9] && exp_final[8:0] >= 9'd255) begin
      value = {sign2, 8'hff, 23'd0};
    end else if (exp_final[9] || exp_final == 10'd0) begin
      value = {sign2, 31'd0};
    end else begin
      value = {sign2, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    result <= value;
  end

endmodule
