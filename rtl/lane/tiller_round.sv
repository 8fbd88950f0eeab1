// Combinational SHA-256 round, with the carry-save trees for the new a and e.
module tiller_round (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  input  logic [31:0] e,
  input  logic [31:0] f,
  input  logic [31:0] g,
  input  logic [31:0] h_k_w,     // h + K(t) + W(t), registered a cycle ahead
  output logic [31:0] next_a,
  output logic [31:0] next_e
);

  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;

  logic [31:0] t1_sum;
  logic [31:0] t1_carry;
  logic [31:0] e_sum;
  logic [31:0] e_carry;
  logic [31:0] a_partial_sum;
  logic [31:0] a_partial_carry;
  logic [31:0] a_sum;
  logic [31:0] a_carry;

  // ROUND FUNCTIONS
  assign big_sigma0 = {a[1:0], a[31:2]} ^ {a[12:0], a[31:13]} ^ {a[21:0], a[31:22]};
  assign big_sigma1 = {e[5:0], e[31:6]} ^ {e[10:0], e[31:11]} ^ {e[24:0], e[31:25]};
  assign choose = (e & f) ^ (~e & g);
  assign majority = (a & b) ^ (a & c) ^ (b & c);

  // T1 IN CARRY-SAVE FORM
  tiller_compressor u_t1 (
    .x    (h_k_w),
    .y    (big_sigma1),
    .z    (choose),
    .sum  (t1_sum),
    .carry(t1_carry)
  );

  // NEW E
  tiller_compressor u_e (
    .x    (t1_sum),
    .y    (t1_carry),
    .z    (d),
    .sum  (e_sum),
    .carry(e_carry)
  );

  assign next_e = e_sum + e_carry;

  // NEW A
  tiller_compressor u_a_sigma (
    .x    (t1_sum),
    .y    (t1_carry),
    .z    (big_sigma0),
    .sum  (a_partial_sum),
    .carry(a_partial_carry)
  );

  tiller_compressor u_a_majority (
    .x    (a_partial_sum),
    .y    (a_partial_carry),
    .z    (majority),
    .sum  (a_sum),
    .carry(a_carry)
  );

  assign next_a = a_sum + a_carry;

endmodule
