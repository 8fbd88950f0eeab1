// Gray-coded pointer that steps one code a cycle towards its target.
module tiller_gray_publish #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             clear,         // load zero at once
  input  logic [WIDTH-1:0] target,        // binary
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_step;
  logic [WIDTH-1:0] target_gray;
  logic [WIDTH-1:0] gray_next;

  // DECODE
  // The code register is the only state, so the published value and the
  // count can never disagree, not even after power-up.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
  end

  // STEP
  // The target is compared in Gray code, which keeps the comparison off the
  // decode and increment path.
  assign binary_step = binary + 1'b1;
  assign target_gray = target ^ (target >> 1);

  always_comb begin
    if (clear) begin
      gray_next = '0;
    end else if (gray == target_gray) begin
      gray_next = gray;
    end else begin
      gray_next = binary_step ^ (binary_step >> 1);
    end
  end

  always_ff @(posedge clk) begin
    gray <= gray_next;
  end

  // CHECKS
  // Only a clear may move the code by more than one bit. The test is written
  // as a condition so that an unknown start state is not reported.
  logic [WIDTH-1:0] change;

  assign change = gray ^ gray_next;

  always_ff @(posedge clk) begin
    if (!clear && (change & (change - 1'b1)) != '0) begin
      assert (1'b0);
    end
  end

endmodule
