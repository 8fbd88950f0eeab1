// Egress FIFO read side on cclk: prefetch, message framing and m_axis_.
module tiller_fifo_read (
  input  logic        cclk,
  input  logic        crst_n,
  input  logic        rst_n,               // core reset, from clk

  // CLEAR HANDSHAKE
  output logic        clear_request,
  input  logic        clear_done,          // from clk

  // POINTER CROSSING
  input  logic [6:0]  write_gray,          // from clk
  output logic [6:0]  read_gray,

  // STORAGE
  output logic        fifo_read_enable,
  output logic [5:0]  fifo_read_address,
  input  logic [63:0] fifo_read_data,

  // EGRESS STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  typedef struct packed {
    logic        last;
    logic [1:0]  kind;
    logic [63:0] data;
  } word_t;

  // SYNCHRONIZERS
  logic       core_reset_n;
  logic [6:0] write_gray_sync;

  tiller_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk     (cclk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  tiller_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk     (cclk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  logic done_sync;

  tiller_sync #(.WIDTH(1)) u_clear_done_sync (
    .clk     (cclk),
    .async_in(clear_done),
    .sync_out(done_sync)
  );

  logic [6:0] write_pointer;             // committed write pointer as seen here

  always_ff @(posedge cclk) begin
    for (int i = 0; i < 7; i++) begin
      write_pointer[i] <= ^(write_gray_sync >> i);
    end
  end

  // BUFFER STATE
  // The output register and two skid entries hold three words. A read is
  // issued only while a third word still fits, so m_axis_tready never
  // reaches the register file pins.
  logic       take;
  logic       head_free;
  logic [1:0] skid_count;
  logic       skid_first;                // oldest skid entry
  logic       skid_free;                 // entry that read data goes to
  logic       pending;                   // read data on fifo_read_data
  logic       fetch;
  logic [2:0] held;

  assign take = m_axis_tvalid && m_axis_tready;
  assign head_free = !m_axis_tvalid || m_axis_tready;
  assign skid_free = skid_first ^ skid_count[0];
  assign held = 3'(m_axis_tvalid) + 3'(skid_count) + 3'(pending);

  // CLEAR DECISION
  // This side alone decides that both resets are active, and only after it
  // has seen both low for OVERLAP cycles in a row. At the specified clocks,
  // pin resets that never overlap can look like an overlap of up to six
  // cycles here, because the core reset arrives through four flops and
  // crst_n through two. An overlap of 16 cycles of each clock shows as at
  // least twelve.
  localparam int OVERLAP = 9;

  logic               both_low;
  logic [OVERLAP-2:0] overlap_history;
  logic               overlap_long;
  logic               done_late;             // done_sync one cycle later
  logic               clear;
  logic               busy;

  assign both_low = !crst_n && !core_reset_n;
  assign overlap_long = both_low && (&overlap_history);

  // The request is forced high by a long overlap, whatever its state, so
  // that it is known after power-up. It falls one cycle after this side
  // has cleared, which puts the jump of read_gray ahead of it.
  always_ff @(posedge cclk) begin
    overlap_history <= {overlap_history[OVERLAP-3:0], both_low};
    clear_request <= overlap_long || (clear_request && !done_late);
    done_late <= done_sync;
  end

  assign clear = clear_request && done_sync;
  assign busy = clear_request || done_sync;

  // POINTERS
  // A word taken in the first cycle of crst_n still counts, because the
  // receiver saw the handshake. The working pointers return to the
  // registered committed pointer, which holds that word from the second
  // cycle of the reset on, to keep m_axis_tready off their paths. Nothing
  // is fetched while a clear is in progress, since write_gray jumps then.
  logic [6:0] fetch_pointer;
  logic [6:0] fetch_pointer_next;
  logic [6:0] taken_pointer;
  logic [6:0] taken_pointer_next;
  logic [6:0] committed;
  logic [6:0] committed_next;

  assign fetch = crst_n && !busy && (fetch_pointer != write_pointer) && (held < 3'd3);

  always_comb begin
    fetch_pointer_next = fetch ? fetch_pointer + 1'b1 : fetch_pointer;
    taken_pointer_next = take ? taken_pointer + 1'b1 : taken_pointer;
    committed_next = (take && m_axis_tlast) ? taken_pointer + 1'b1 : committed;
    if (clear) begin
      fetch_pointer_next = '0;
      taken_pointer_next = '0;
      committed_next = '0;
    end else if (!crst_n) begin
      fetch_pointer_next = committed;
      taken_pointer_next = committed;
    end
  end

  always_ff @(posedge cclk) begin
    fetch_pointer <= fetch_pointer_next;
    taken_pointer <= taken_pointer_next;
    committed <= committed_next;
    pending <= fetch;
  end

  assign fifo_read_enable = fetch;
  assign fifo_read_address = fetch_pointer[5:0];

  // FRAMING
  logic [2:0] word_index;
  logic [1:0] message_kind;
  word_t      arrival;

  always_comb begin
    arrival.data = fifo_read_data;
    arrival.kind = (word_index == 3'd0) ? fifo_read_data[63:62] : message_kind;
    arrival.last = (arrival.kind != tiller_pkg::MSG_WRITE_BACK) || (word_index == 3'd4);
  end

  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      word_index <= 3'd0;
    end else if (pending) begin
      word_index <= arrival.last ? 3'd0 : word_index + 1'b1;
    end
    if (pending && word_index == 3'd0) begin
      message_kind <= fifo_read_data[63:62];
    end
  end

  // OUTPUT REGISTER AND SKID
  // The skid is a ring, and read data is written into its free entry even
  // when it goes straight to the output register. Its data registers then
  // load on read data alone.
  word_t head_next;
  word_t skid [2];

  assign head_next = (skid_count != 2'd0) ? skid[skid_first] : arrival;

  // Both outcomes of the handshake are prepared from registers, so that
  // m_axis_tready only selects between them.
  logic [1:0] count_if_held;
  logic [1:0] count_if_free;

  assign count_if_held = skid_count + 2'(pending);
  assign count_if_free = (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(pending);

  always_ff @(posedge cclk) begin
    if (!crst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_count <= 2'd0;
      skid_first <= 1'b0;
    end else if (head_free) begin
      m_axis_tvalid <= (skid_count != 2'd0) || pending;
      m_axis_tlast <= head_next.last && ((skid_count != 2'd0) || pending);
      skid_count <= count_if_free;
      skid_first <= skid_first ^ (skid_count != 2'd0);
    end else begin
      skid_count <= count_if_held;
    end
    if (head_free) begin
      m_axis_tdata <= head_next.data;
      m_axis_tuser <= head_next.kind;
    end
    if (pending) begin
      skid[skid_free] <= arrival;
    end
  end

  // PUBLISHED POINTER
  tiller_gray_publish #(.WIDTH(7)) u_publish (
    .clk   (cclk),
    .clear (clear),
    .target(committed),
    .gray  (read_gray)
  );

endmodule
