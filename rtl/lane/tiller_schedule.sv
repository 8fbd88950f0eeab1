// FIPS 180-4 message schedule step: W(t) from W(t-2), W(t-7), W(t-15), W(t-16).
module tiller_schedule (
  input  logic [31:0] w_minus_2,
  input  logic [31:0] w_minus_7,
  input  logic [31:0] w_minus_15,
  input  logic [31:0] w_minus_16,
  output logic [31:0] next_word
);

  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] word_sum;
  logic [31:0] word_carry;

  assign small_sigma0 = {w_minus_15[6:0], w_minus_15[31:7]} ^ {w_minus_15[17:0], w_minus_15[31:18]} ^ (w_minus_15 >> 3);
  assign small_sigma1 = {w_minus_2[16:0], w_minus_2[31:17]} ^ {w_minus_2[18:0], w_minus_2[31:19]} ^ (w_minus_2 >> 10);

  // FOUR TERMS TO TWO
  tiller_compressor u_sigmas (
    .x    (small_sigma1),
    .y    (w_minus_7),
    .z    (small_sigma0),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  tiller_compressor u_oldest (
    .x    (partial_sum),
    .y    (partial_carry),
    .z    (w_minus_16),
    .sum  (word_sum),
    .carry(word_carry)
  );

  assign next_word = word_sum + word_carry;

endmodule
