// Egress unit: two-clock message FIFO from the ordering controller to m_axis_.
module tiller_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cclk,
  input  logic        crst_n,

  // ORDERING CONTROLLER
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic [6:0]  room,

  // EGRESS STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  logic [6:0]  write_gray;
  logic [6:0]  read_gray;
  logic        clear_request;
  logic        clear_done;
  logic        fifo_write_enable;
  logic [5:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic        fifo_read_enable;
  logic [5:0]  fifo_read_address;
  logic [63:0] fifo_read_data;

  // WRITE SIDE
  tiller_fifo_write u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_request     (clear_request),
    .clear_done        (clear_done),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_last        (write_last),
    .room              (room),
    .read_gray         (read_gray),
    .write_gray        (write_gray),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_address(fifo_write_address),
    .fifo_write_data   (fifo_write_data)
  );

  // STORAGE
  tiller_regfile_64x64 u_fifo (
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data),
    .read_clk     (cclk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data)
  );

  // READ SIDE
  tiller_fifo_read u_read (
    .cclk             (cclk),
    .crst_n           (crst_n),
    .rst_n            (rst_n),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .write_gray       (write_gray),
    .read_gray        (read_gray),
    .fifo_read_enable (fifo_read_enable),
    .fifo_read_address(fifo_read_address),
    .fifo_read_data   (fifo_read_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser)
  );

endmodule
