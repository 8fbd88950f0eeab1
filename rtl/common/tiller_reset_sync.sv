// Reset synchronizer: assertion and release both land on clock edges.
module tiller_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  // The raw reset is sampled, not applied asynchronously, so no flop behind
  // this sees the reset before the clock edge that the timer checks.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
