// Four-state reset of the top, netlist or RTL, judged on its handshake outputs after the release.
module tiller_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MINIMUM_RESET = 16;   // cycles of each clock, both resets together
  localparam int WINDOW = 400;         // cycles of each clock after release

  logic         clk = 1'b0;
  logic         cclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         crst_n = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic [7:0]   scan_out;

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #0.5 cclk = ~cclk;

  // The sink is always ready, and every ingress input is idle.
  tiller_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cclk         (cclk),
    .crst_n       (crst_n),
    .s_axis_tdata (256'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (1'b0),
    .s_axis_tid   (5'd0),
    .s_axis_tuser (3'd0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // SAMPLES
  localparam int OUTPUTS = 3;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast"};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic void sample(int index, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown[index]++;
    end
  endfunction

  // RESET AND WINDOW
  // Both resets are released together after reset_cycles edges of clk, the
  // slower clock, so that they are low together for that many cycles of each.
  int    reset_cycles;
  string view;
  int    data_unknown;
  bit    failed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = MINIMUM_RESET;
    end
    if (!$value$plusargs("view=%s", view)) begin
      view = "netlist";
    end
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    // The design's assertions wait for the release, since their reset
    // is unknown until it has passed the synchronizers.
    $assertoff;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    crst_n = 1'b1;
    $asserton;

    fork
      for (int cycle = 1; cycle <= WINDOW; cycle++) begin
        @(negedge clk);
        sample(0, s_axis_tready, cycle);
      end
      for (int cycle = 1; cycle <= WINDOW; cycle++) begin
        @(negedge cclk);
        sample(1, m_axis_tvalid, cycle);
        sample(2, m_axis_tlast, cycle);
      end
    join
    data_unknown = $countbits({m_axis_tdata, m_axis_tuser}, 1'bx, 1'bz);

    // VERDICT
    $display("reset states tiller_top %s: %0d of 66 egress data bits unknown at the end, not judged", view, data_unknown);
    failed = 0;
    foreach (NAMES[index]) begin
      if (unknown[index] != 0) begin
        failed = 1;
        $display("FAIL reset states tiller_top %s: %s unknown in %0d of %0d cycles after a %0d-cycle reset, first at cycle %0d",
                 view, NAMES[index], unknown[index], WINDOW, reset_cycles, first_unknown[index]);
      end
    end
    if (failed) begin
      $error("reset states tiller_top failed");
    end else begin
      $display("PASS reset states tiller_top %s: s_axis_tready, m_axis_tvalid and m_axis_tlast known in all %0d cycles of their clocks after a %0d-cycle reset",
               view, WINDOW, reset_cycles);
    end
    $finish;
  end

endmodule
