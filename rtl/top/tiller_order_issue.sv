// Step issue of the ordering controller: round-robin pick, hold check, room reservation and requests.
module tiller_order_issue
  import tiller_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,           // low during the initialization walk
  input  logic [3:0]                      depth,

  // ENTRIES
  input  logic [TABLE_ENTRIES-1:0]        entry_ready,
  input  logic [TABLE_ENTRIES-1:0][1:0]   entry_kind,
  input  logic [TABLE_ENTRIES-1:0][11:0]  entry_anchor,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_level,
  input  logic [TABLE_ENTRIES-1:0]        entry_new_path,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_installed,
  input  logic [TABLE_ENTRIES-1:0]        command_hold,
  input  logic [4*TABLE_ENTRIES-1:0]      sibling_ready,

  // HOLD CHECK
  output logic [4:0]                      check_slot,
  output logic [11:0]                     check_anchor,
  output logic [3:0]                      check_level,
  output logic [11:0]                     check_mask,
  output logic [11:0]                     check_parent_mask,
  output logic                            check_writes,
  output logic                            check_parent,
  input  logic                            check_hold,
  output logic                            issue_enable,
  output logic [4:0]                      issue_slot,

  // EGRESS ROOM
  input  logic [6:0]                      room_available,
  output logic                            reserve_enable,
  output logic [2:0]                      reserve_words,

  // PINNED SIBLING READ
  input  logic                            quiet,            // no result handling near
  output logic                            pin_left_enable,
  output logic                            pin_right_enable,
  output logic [7:0]                      pin_address,
  input  logic [255:0]                    pin_read_data,

  // REQUESTS
  output logic                            request_valid,
  input  logic                            request_ready,
  output logic [4:0]                      request_slot,
  output logic [2:0]                      request_kind,
  output logic [1:0]                      request_left,
  output logic [1:0]                      request_right,
  output logic [1:0]                      request_entry,
  output logic                            request_echo,
  output logic [2:0]                      request_tag,
  output logic                            request_epoch,
  output logic [3:0]                      request_level,
  output logic [11:0]                     request_index,
  output logic [255:0]                    request_data
);

  localparam int N = TABLE_ENTRIES;

  typedef enum logic [3:0] {
    PICK,
    LOAD,
    CHECK,
    DECIDE,
    PIN_READ,
    PIN_WAIT,
    PIN_DATA,
    FIRST,
    SECOND
  } issue_state_t;

  issue_state_t state;

  // ELIGIBLE ENTRIES
  // A node step with a staged sibling also waits for that sibling entry.
  logic [N-1:0] eligible;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic       staged;
      logic [1:0] sibling;

      staged = entry_kind[e] != KIND_PIN_FILL && entry_level[e] != depth && entry_level[e] >= 4'd8;
      sibling = 2'(depth - entry_level[e] - 4'd1);
      eligible[e] = entry_ready[e] && !command_hold[e] &&
                    (!staged || sibling_ready[4 * e + int'(sibling)]);
    end
  end

  // ROUND ROBIN
  logic [4:0]   pointer;
  logic [N-1:0] upper;
  logic [4:0]   choice;

  function automatic logic [4:0] lowest(input logic [N-1:0] vector);
    logic [4:0] position;
    position = '0;
    for (int b = N - 1; b >= 0; b--) begin
      if (vector[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  assign upper = eligible & ~((N'(1) << pointer) - N'(1));
  assign choice = |upper ? lowest(upper) : lowest(eligible);

  // STEP DESCRIPTOR
  logic [4:0]  candidate;
  logic [1:0]  kind;
  logic [3:0]  level;
  logic [11:0] anchor;
  logic [7:0]  pair;
  logic [8:0]  node_below;                   // path node at level + 1, low bits
  logic        own_left;
  logic [1:0]  sibling_entry;
  logic        echo;
  logic        leaf;
  logic [3:0]  pair_level;                   // level of a fill pair's own node

  assign kind = entry_kind[candidate];
  assign level = entry_level[candidate];
  assign anchor = entry_anchor[candidate];
  assign pair = 8'({1'b1, anchor} >> (4'd13 - level));
  assign node_below = 9'({1'b1, anchor} >> (4'd11 - level));
  assign own_left = !node_below[0];
  assign sibling_entry = 2'(depth - level - 4'd1);
  assign echo = entry_installed[candidate][2'(level - 4'd8)];
  assign leaf = level == depth;
  assign pair_level = level - 4'd1;

  logic [2:0]  need;
  logic        writes;
  logic        two;
  logic        pinned_sibling;
  logic [2:0]  first_kind;
  logic [1:0]  first_left;
  logic [1:0]  first_right;
  logic        first_echo;
  logic [2:0]  first_tag;
  logic [3:0]  first_level;
  logic [11:0] first_index;
  logic [1:0]  second_left;
  logic [2:0]  second_tag;

  always_comb begin
    need = 3'd2;
    writes = 1'b0;
    two = 1'b0;
    pinned_sibling = 1'b0;
    first_kind = JOB_NODE;
    first_left = own_left ? SRC_OWN : SRC_STAGED;
    first_right = own_left ? SRC_STAGED : SRC_OWN;
    first_echo = 1'b0;
    first_tag = TAG_NODE;
    first_level = level;
    first_index = anchor >> (4'd12 - level);
    second_left = SRC_OWN;
    second_tag = TAG_LEAF;
    case (kind)
      KIND_VERIFY: begin
        if (leaf) begin
          first_kind = JOB_PASS;
          first_left = SRC_OWN;
          first_tag = TAG_LEAF;
        end else begin
          first_echo = echo;
          first_tag = echo ? TAG_ECHO : TAG_NODE;
        end
      end
      KIND_UPDATE: begin
        writes = entry_new_path[candidate];
        if (leaf) begin
          first_kind = JOB_SWAP;
          two = 1'b1;
          second_tag = entry_new_path[candidate] ? TAG_NEW_PATH : TAG_LEAF;
        end else begin
          first_tag = entry_new_path[candidate] ? TAG_NEW_PATH : TAG_OLD_PATH;
        end
        if (entry_new_path[candidate]) begin
          if (level >= 4'd10) begin
            need = 3'd5;
          end else if (level == 4'd9) begin
            need = 3'd6;
          end else if (level != 4'd0) begin
            need = 3'd0;
          end else begin
            need = 3'd1;
          end
          if (level < 4'd8) begin
            pinned_sibling = 1'b1;
            first_left = own_left ? SRC_OWN : SRC_DATA;
            first_right = own_left ? SRC_DATA : SRC_OWN;
          end
        end
      end
      default: begin
        writes = 1'b1;
        first_left = SRC_STAGED;
        first_right = SRC_HELD;
        first_tag = TAG_PIN_CHECK;
        first_level = pair_level;
        first_index = {4'd0, pair & ~(8'd1 << pair_level)};
        // A fill's entry has new_path set once its check has passed. Only
        // then are the children passed through to the pair, held first and
        // staged entry 0 last, in the room that the check reserved.
        if (entry_new_path[candidate]) begin
          need = 3'd0;
          two = 1'b1;
          first_kind = JOB_PASS;
          first_left = SRC_HELD;
          first_tag = TAG_PIN_RIGHT;
          second_left = SRC_STAGED;
          second_tag = TAG_PIN_CHECK;
        end
      end
    endcase
  end

  // DESCRIPTOR REGISTERS
  logic [2:0]  held_need;
  logic        held_two;
  logic        held_pinned;
  logic        held_pin_right;
  logic [7:0]  held_pin_address;
  logic [2:0]  held_first_kind;
  logic [1:0]  held_first_left;
  logic [1:0]  held_first_right;
  logic [1:0]  held_first_entry;
  logic        held_first_echo;
  logic [2:0]  held_first_tag;
  logic [3:0]  held_first_level;
  logic [11:0] held_first_index;
  logic [1:0]  held_second_left;
  logic [2:0]  held_second_tag;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      check_slot <= candidate;
      check_anchor <= anchor;
      check_level <= level;
      check_mask <= 12'(13'h1ffe << (4'd12 - level));
      check_parent_mask <= 12'(13'h1ffe << (4'd13 - level));
      check_writes <= writes;
      check_parent <= kind == KIND_PIN_FILL;
      held_need <= need;
      held_two <= two;
      held_pinned <= pinned_sibling;
      held_pin_right <= own_left;
      held_pin_address <= node_below[8:1];
      held_first_kind <= first_kind;
      held_first_left <= first_left;
      held_first_right <= first_right;
      held_first_entry <= kind == KIND_PIN_FILL ? 2'd0 : sibling_entry;
      held_first_echo <= first_echo;
      held_first_tag <= first_tag;
      held_first_level <= first_level;
      held_first_index <= first_index;
      held_second_left <= second_left;
      held_second_tag <= second_tag;
    end
  end

  // SEQUENCE
  // The hold check gets a cycle of its own. Its answer stays right in the
  // next cycle, because earlier entries only lose write range and readers.
  logic held;
  logic clear;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      held <= check_hold;
    end
  end

  assign clear = !held && room_available >= 7'(held_need);
  assign issue_enable = state == DECIDE && clear;
  assign issue_slot = check_slot;
  assign reserve_enable = issue_enable && held_need != 3'd0;
  assign reserve_words = held_need;
  assign pin_left_enable = state == PIN_READ && quiet && !held_pin_right;
  assign pin_right_enable = state == PIN_READ && quiet && held_pin_right;
  assign pin_address = held_pin_address;
  assign request_valid = state == FIRST || state == SECOND;
  assign request_epoch = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PICK;
      pointer <= '0;
      candidate <= '0;
    end else begin
      case (state)
        PICK: begin
          if (enable && |eligible) begin
            candidate <= choice;
            pointer <= choice + 5'd1;
            state <= LOAD;
          end
        end
        LOAD: state <= CHECK;
        CHECK: state <= DECIDE;
        DECIDE: begin
          if (!clear) begin
            state <= PICK;
          end else if (held_pinned) begin
            state <= PIN_READ;
          end else begin
            state <= FIRST;
          end
        end
        PIN_READ: begin
          if (quiet) begin
            state <= PIN_WAIT;
          end
        end
        PIN_WAIT: state <= PIN_DATA;
        PIN_DATA: state <= FIRST;
        FIRST: begin
          if (request_ready) begin
            state <= held_two ? SECOND : PICK;
          end
        end
        default: begin
          if (request_ready) begin
            state <= PICK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE && clear) begin
      request_slot <= check_slot;
      request_kind <= held_first_kind;
      request_left <= held_first_left;
      request_right <= held_first_right;
      request_entry <= held_first_entry;
      request_echo <= held_first_echo;
      request_tag <= held_first_tag;
      request_level <= held_first_level;
      request_index <= held_first_index;
    end
    if (state == FIRST && request_ready && held_two) begin
      request_kind <= JOB_PASS;
      request_left <= held_second_left;
      request_right <= SRC_OWN;
      request_echo <= 1'b0;
      request_tag <= held_second_tag;
    end
    if (state == PIN_DATA) begin
      request_data <= pin_read_data;
    end
  end

  // ASSERTIONS
  a_pick_ready: assert property (@(posedge clk) disable iff (!rst_n)
    state != LOAD || entry_ready[candidate]);

endmodule
