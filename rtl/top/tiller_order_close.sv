// Job close of the ordering controller: resolves a verify's pending lines, then releases the slot.
module tiller_order_close
  import tiller_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,           // low while a command owns the node cache
  input  logic                            quiet,            // no result handling near

  // ENTRIES
  input  logic [TABLE_ENTRIES-1:0]        entry_close,
  input  logic [TABLE_ENTRIES-1:0][11:0]  entry_anchor,
  input  logic [TABLE_ENTRIES-1:0]        entry_pass,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_installed,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_install_way,
  output logic                            free_enable,
  output logic [4:0]                      free_slot,

  // TAG ARRAY
  output logic                            tag_enable,
  output logic                            tag_write,
  output logic [7:0]                      tag_address,
  output logic [63:0]                     tag_write_data,
  input  logic [63:0]                     tag_read_data,

  // EGRESS
  output logic                            word_valid,
  output logic [63:0]                     word_data,
  input  logic                            word_taken,
  output logic                            release_valid,
  output logic [4:0]                      release_slot
);

  localparam int N = TABLE_ENTRIES;

  typedef enum logic [2:0] {
    IDLE,
    NEXT,
    READ,
    WAIT,
    WRITE,
    RELEASE
  } close_state_t;

  close_state_t state;

  // PICK
  logic [4:0] first_close;

  always_comb begin
    first_close = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (entry_close[e]) begin
        first_close = 5'(e);
      end
    end
  end

  // LINE SEQUENCE
  // The lines are taken from the highest level down, one read-modify-write
  // at a time, so that two lines in one set never race.
  logic [4:0]  slot;
  logic [11:0] anchor;
  logic        pass;
  logic [3:0]  remaining;
  logic [3:0]  ways;
  logic [1:0]  line;
  logic [3:0]  line_level;
  logic [11:0] line_pair;
  logic [6:0]  set;
  logic [4:0]  line_tag;
  logic        way;

  always_comb begin
    line = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (remaining[b]) begin
        line = 2'(b);
      end
    end
  end

  assign line_level = 4'd9 + {2'd0, line};
  assign line_pair = 12'({1'b1, anchor} >> (4'd13 - line_level));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (enable && |entry_close) begin
            state <= NEXT;
            remaining <= entry_installed[first_close];
          end
        end
        NEXT: state <= |remaining ? READ : RELEASE;
        READ: begin
          if (quiet) begin
            state <= WAIT;
          end
        end
        WAIT: state <= WRITE;
        WRITE: begin
          remaining[line] <= 1'b0;
          state <= NEXT;
        end
        default: begin
          if (word_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      slot <= first_close;
      anchor <= entry_anchor[first_close];
      pass <= entry_pass[first_close];
      ways <= entry_install_way[first_close];
    end
    if (state == NEXT) begin
      set <= line_pair[6:0];
      line_tag <= line_pair[11:7];
      way <= ways[line];
    end
  end

  // TAG ARRAY PORT
  // A line owned by this job is pending until here: PASS makes it valid,
  // FAIL frees the way. Tag, owner and the LRU bit are kept.
  logic [11:0] field;

  assign field = way ? tag_read_data[23:12] : tag_read_data[11:0];

  always_comb begin
    tag_write_data = tag_read_data;
    if (way) begin
      tag_write_data[17] = pass;
      tag_write_data[18] = 1'b0;
    end else begin
      tag_write_data[5] = pass;
      tag_write_data[6] = 1'b0;
    end
  end

  assign tag_enable = (state == READ && quiet) || state == WRITE;
  assign tag_write = state == WRITE;
  assign tag_address = {1'b0, set};

  // RELEASE
  assign word_valid = state == RELEASE;
  assign word_data = {MSG_RELEASE, slot, 57'd0};
  assign release_valid = state == RELEASE && word_taken;
  assign release_slot = slot;
  assign free_enable = release_valid;
  assign free_slot = slot;

  // ASSERTIONS
  a_own_pending_line: assert property (@(posedge clk) disable iff (!rst_n)
    state != WRITE || (field[6] && !field[5] && field[11:7] == slot && field[4:0] == line_tag));

endmodule
