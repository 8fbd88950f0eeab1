// Scan shift of the lane's final netlist through all eight chains.
module tiller_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  tiller_lane dut (
    .clk       (clk),
    .rst_n     (1'b1),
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
    .res_valid (),
    .res_engine(),
    .res_tag   (),
    .res_digest(),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.LEVEL("tiller_lane")) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
