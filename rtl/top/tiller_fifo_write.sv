// Egress FIFO write side on clk: pointers, room and the published pointer.
module tiller_fifo_write (
  input  logic        clk,
  input  logic        rst_n,

  // CLEAR HANDSHAKE
  input  logic        clear_request,       // from cclk
  output logic        clear_done,

  // CONTROLLER PORT
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic [6:0]  room,

  // POINTER CROSSING
  input  logic [6:0]  read_gray,           // from cclk
  output logic [6:0]  write_gray,

  // STORAGE
  output logic        fifo_write_enable,
  output logic [5:0]  fifo_write_address,
  output logic [63:0] fifo_write_data
);

  // SYNCHRONIZERS
  logic       clear;
  logic [6:0] read_gray_sync;

  tiller_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk     (clk),
    .async_in(clear_request),
    .sync_out(clear)
  );

  tiller_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk     (clk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  logic [6:0] read_pointer;              // committed read pointer as seen here

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // POINTERS
  // The read side decides when the FIFO is emptied and holds clear_request
  // until clear_done comes back, so both sides always clear together. The
  // core reset alone drops the message being written and keeps every
  // committed one.
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] committed;
  logic [6:0] committed_next;

  always_comb begin
    write_pointer_next = write_pointer;
    committed_next = committed;
    if (clear) begin
      write_pointer_next = '0;
      committed_next = '0;
    end else if (!rst_n) begin
      write_pointer_next = committed;
    end else if (write_valid) begin
      write_pointer_next = write_pointer + 1'b1;
      if (write_last) begin
        committed_next = write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_next;
    committed <= committed_next;
    clear_done <= clear;
  end

  // A word written during rst_n lands above the committed pointer and is
  // dropped with its message, so the write enable needs no reset term.
  assign fifo_write_enable = write_valid;
  assign fifo_write_address = write_pointer[5:0];
  assign fifo_write_data = write_data;

  // ROOM
  // Room is registered from the next write pointer, so it already counts a
  // word written in this cycle. While a clear is in progress the read
  // pointer jumps to zero and may be sampled between codes, so zero is used
  // in its place until clear_done has fallen.
  logic       ignore_read;
  logic [6:0] read_seen;

  assign ignore_read = clear || clear_done;
  assign read_seen = ignore_read ? 7'd0 : read_pointer;

  always_ff @(posedge clk) begin
    room <= 7'd64 - (write_pointer_next - read_seen);
  end

  // PUBLISHED POINTER
  tiller_gray_publish #(.WIDTH(7)) u_publish (
    .clk   (clk),
    .clear (clear),
    .target(committed),
    .gray  (write_gray)
  );

  // CHECKS
  // A clear can reach this side a few cycles after rst_n has risen. The
  // controller writes nothing then, because its initialization runs for 256
  // cycles after the reset.
  always_ff @(posedge clk) begin
    if (clear && write_valid) begin
      assert (1'b0);
    end
  end

endmodule
