// Scan shift of the top's final netlist with its lanes, through all eight chains.
module tiller_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Both clocks run in phase at the shift period.
  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  tiller_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cclk         (clk),
    .crst_n       (1'b1),
    .s_axis_tdata (256'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast (1'b0),
    .s_axis_tid   (5'd0),
    .s_axis_tuser (3'd0),
    .m_axis_tdata (),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast (),
    .m_axis_tuser (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(.LEVEL("tiller_top")) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
