// Four-state reset of the lane, netlist or RTL, judged on res_valid after the release.
module tiller_lane_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MINIMUM_RESET = 16;   // cycles of clk
  localparam int WINDOW = 400;         // cycles of clk after release

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         res_valid;
  logic [2:0]   res_engine;
  logic [3:0]   res_tag;
  logic [255:0] res_digest;
  logic [7:0]   scan_out;

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  tiller_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .job_valid (1'b0),
    .job_kind  (3'd0),
    .job_engine(3'd0),
    .job_entry (2'd0),
    .job_beat  (1'b0),
    .job_left  (2'd0),
    .job_right (2'd0),
    .job_first (1'b0),
    .job_pad   (1'b0),
    .job_echo  (1'b0),
    .job_tag   (3'd0),
    .job_epoch (1'b0),
    .job_level (4'd0),
    .job_index (12'd0),
    .job_data  (256'd0),
    .res_valid (res_valid),
    .res_engine(res_engine),
    .res_tag   (res_tag),
    .res_digest(res_digest),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // RESET AND WINDOW
  int    reset_cycles;
  string view;
  int    unknown;
  int    first_unknown;
  int    data_unknown;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = MINIMUM_RESET;
    end
    if (!$value$plusargs("view=%s", view)) begin
      view = "netlist";
    end
    unknown = 0;
    first_unknown = -1;

    // The design's assertions wait for the release, since their reset
    // is unknown until it has passed the synchronizers.
    $assertoff;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $asserton;

    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(negedge clk);
      if ($isunknown(res_valid)) begin
        if (unknown == 0) begin
          first_unknown = cycle;
        end
        unknown++;
      end
    end
    data_unknown = $countbits({res_engine, res_tag, res_digest}, 1'bx, 1'bz);

    // VERDICT
    $display("reset states tiller_lane %s: %0d of 263 result data bits unknown at the end, not judged", view, data_unknown);
    if (unknown != 0) begin
      $display("FAIL reset states tiller_lane %s: res_valid unknown in %0d of %0d cycles after a %0d-cycle reset, first at cycle %0d",
               view, unknown, WINDOW, reset_cycles, first_unknown);
      $error("reset states tiller_lane failed");
    end else begin
      $display("PASS reset states tiller_lane %s: res_valid known in all %0d cycles after a %0d-cycle reset",
               view, WINDOW, reset_cycles);
    end
    $finish;
  end

endmodule
