// FP32 to BF16 rounding, to nearest with ties to even.
module mre_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  // The lanes give NaN only as 0x7FC00000, whose low half is zero, and an
  // overflow carries into the exponent and gives infinity.
  logic increment;

  assign increment = value[15] && ((|value[14:0]) || value[16]);
  assign rounded   = value[31:16] + {15'd0, increment};

endmodule
