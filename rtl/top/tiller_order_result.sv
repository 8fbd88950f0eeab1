// Result handler of the ordering controller: lookups, compares, node cache writes and job messages.
module tiller_order_result
  import tiller_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      depth,

  // RESULT REGISTER
  input  logic                            result_valid,
  input  logic [4:0]                      result_slot,
  input  logic [3:0]                      result_tag,
  input  logic [255:0]                    result_digest,    // held for RESULT_SPACING cycles

  // ENTRIES
  input  logic [TABLE_ENTRIES-1:0]        entry_issued,
  input  logic [TABLE_ENTRIES-1:0][1:0]   entry_kind,
  input  logic [TABLE_ENTRIES-1:0][11:0]  entry_anchor,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_level,
  input  logic [TABLE_ENTRIES-1:0]        entry_new_path,
  input  logic [TABLE_ENTRIES-1:0][3:0]   entry_install_way,

  // ENTRY UPDATE
  output logic                            update_enable,
  output logic [4:0]                      update_slot,
  output logic                            update_ready,
  output logic                            update_close,
  output logic [3:0]                      update_level,
  output logic                            update_new_path,
  output logic                            update_write_enable,
  output logic                            update_reader,
  output logic                            update_pass,
  output logic                            update_install,
  output logic [1:0]                      update_install_level,
  output logic                            update_install_way,

  // NODE CACHE (write data is result_digest)
  output logic                            pin_left_enable,
  output logic                            pin_left_write,
  output logic                            pin_right_enable,
  output logic                            pin_right_write,
  output logic [7:0]                      pin_address,
  output logic                            way_left_enable,
  output logic                            way_left_write,
  output logic                            way_right_enable,
  output logic                            way_right_write,
  output logic [7:0]                      way_address,
  output logic                            tag_enable,
  output logic                            tag_write,
  output logic [7:0]                      tag_address,
  output logic [63:0]                     tag_write_data,
  input  logic [255:0]                    read_data,        // pin or way word
  input  logic [63:0]                     tag_read_data,

  // EGRESS
  output logic                            word_valid,
  output logic [63:0]                     word_data,
  output logic                            word_last,
  output logic                            return_room,      // two reserved words not used
  output logic                            root_arrived      // configuration root is in pin_right[0]
);

  // ACTIONS
  localparam logic [3:0] ACT_NONE = 4'd0;
  localparam logic [3:0] ACT_ROOT = 4'd1;
  localparam logic [3:0] ACT_VERIFY_LINE = 4'd2;
  localparam logic [3:0] ACT_VERIFY_PIN = 4'd3;
  localparam logic [3:0] ACT_ECHO = 4'd4;
  localparam logic [3:0] ACT_OLD_LINE = 4'd5;
  localparam logic [3:0] ACT_OLD_PIN = 4'd6;
  localparam logic [3:0] ACT_NEW_LINE = 4'd7;
  localparam logic [3:0] ACT_NEW_PIN = 4'd8;
  localparam logic [3:0] ACT_NEW_ROOT = 4'd9;
  localparam logic [3:0] ACT_FILL_LEFT = 4'd10;
  localparam logic [3:0] ACT_FILL_RIGHT = 4'd11;
  localparam logic [3:0] ACT_FILL_CHECK = 4'd12;

  // DECODE
  logic [1:0]  slot_kind;
  logic [3:0]  slot_level;
  logic        passed_through;
  logic [3:0]  action_next;

  assign slot_kind = entry_kind[result_slot];
  assign slot_level = entry_level[result_slot];
  assign passed_through = result_tag[3];

  always_comb begin
    action_next = ACT_NONE;
    if (result_tag[2:0] == TAG_ROOT) begin
      action_next = ACT_ROOT;
    end else if (entry_issued[result_slot]) begin
      case (slot_kind)
        KIND_VERIFY: begin
          if (passed_through && result_tag[2:0] != TAG_LEAF) begin
            action_next = ACT_ECHO;
          end else begin
            action_next = slot_level >= 4'd9 ? ACT_VERIFY_LINE : ACT_VERIFY_PIN;
          end
        end
        KIND_UPDATE: begin
          if (!entry_new_path[result_slot]) begin
            action_next = slot_level >= 4'd9 ? ACT_OLD_LINE : ACT_OLD_PIN;
          end else if (slot_level >= 4'd9) begin
            action_next = ACT_NEW_LINE;
          end else begin
            action_next = slot_level != 4'd0 ? ACT_NEW_PIN : ACT_NEW_ROOT;
          end
        end
        KIND_PIN_FILL: begin
          if (!passed_through) begin
            action_next = ACT_FILL_CHECK;
          end else begin
            action_next = result_tag[2:0] == TAG_PIN_RIGHT ? ACT_FILL_RIGHT : ACT_FILL_LEFT;
          end
        end
        default: action_next = ACT_NONE;
      endcase
    end
  end

  // CONTEXT
  logic [7:1]  stage;                         // stage[n] is n cycles after the result
  logic [3:0]  action;
  logic [4:0]  slot;
  logic [1:0]  kind;
  logic [3:0]  level;
  logic [11:0] anchor;
  logic [3:0]  install_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], result_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      action <= action_next;
      slot <= result_slot;
      kind <= slot_kind;
      level <= slot_level;
      anchor <= entry_anchor[result_slot];
      install_ways <= entry_install_way[result_slot];
    end
  end

  logic line_action;
  logic pin_compare;

  assign line_action = action == ACT_VERIFY_LINE || action == ACT_OLD_LINE || action == ACT_NEW_LINE;
  assign pin_compare = action == ACT_VERIFY_PIN || action == ACT_OLD_PIN;

  // ADDRESSES
  // An echo carries the sibling half of the line installed one level below.
  logic [3:0]  line_level;
  logic [12:0] line_node;
  logic [1:0]  echo_slot;
  logic [7:0]  fill_pair;
  logic [6:0]  fill_parent;
  logic        fill_of_root;

  assign line_level = action == ACT_ECHO ? level + 4'd1 : level;
  assign line_node = {1'b1, anchor} >> (4'd12 - line_level);
  assign echo_slot = 2'(line_level - 4'd9);
  assign fill_pair = 8'({1'b1, anchor} >> (4'd13 - level));
  assign fill_parent = fill_pair[7:1];
  assign fill_of_root = fill_pair == 8'd1;

  logic [12:0] node;
  logic [11:0] index;                         // leaf or pair index of the job
  logic [6:0]  set;
  logic [4:0]  line_tag;
  logic        side;                          // path node is a right child
  logic        echo_way;
  logic [7:0]  pair;                          // pinned pair or fill pair
  logic [7:0]  state_address;                 // pinned state of pair, or of the fill's parent
  logic        state_high;
  logic [7:0]  fill_state_address;
  logic        fill_state_high;
  logic [7:0]  pin_read_address;
  logic        pin_read_right;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      node <= line_node;
      index <= kind == KIND_PIN_FILL ? {4'd0, fill_pair} : anchor >> (4'd12 - depth);
      set <= line_node[7:1];
      line_tag <= line_node[12:8];
      side <= line_node[0];
      echo_way <= install_ways[echo_slot];
      fill_state_address <= {1'b1, fill_pair[6:0]};
      fill_state_high <= fill_pair[7];
      if (action == ACT_FILL_LEFT || action == ACT_FILL_RIGHT || action == ACT_FILL_CHECK) begin
        pair <= fill_pair;
        state_address <= fill_of_root ? 8'd128 : {1'b1, fill_parent[6:0]};
        state_high <= 1'b0;
        pin_read_address <= fill_of_root ? 8'd0 : {1'b0, fill_parent};
        pin_read_right <= !fill_of_root && fill_pair[0];
      end else begin
        pair <= line_node[8:1];
        state_address <= {1'b1, line_node[7:1]};
        state_high <= line_node[8];
        pin_read_address <= line_node[8:1];
        pin_read_right <= line_node[0];
      end
    end
  end

  // TAG WORDS
  // Set word: way 0 in bits 11:0, way 1 in bits 23:12, LRU way in bit 24.
  // Way field: tag 4:0, valid 5, pending 6, owner slot 11:7.
  // Pinned state word 128 + (p mod 128): pair p < 128 in bits 2:0, pair
  // p >= 128 in bits 5:3, each as valid, dirty left, dirty right. Pair 0
  // is the root, with its dirty bit as dirty left.
  logic [11:0] way_field [2];
  logic [1:0]  way_match;
  logic [1:0]  way_hit;
  logic [1:0]  way_free;
  logic [1:0]  way_replaceable;
  logic        lru_way;

  assign way_field[0] = tag_read_data[11:0];
  assign way_field[1] = tag_read_data[23:12];
  assign lru_way = tag_read_data[24];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_match[w] = (way_field[w][5] || way_field[w][6]) && way_field[w][4:0] == line_tag;
      way_hit[w] = way_field[w][5] && !way_field[w][6] && way_field[w][4:0] == line_tag;
      way_free[w] = !way_field[w][5] && !way_field[w][6];
      way_replaceable[w] = way_field[w][5] && !way_field[w][6];
    end
  end

  // STATE BIT OFFSETS
  logic [2:0] pin_state_base;
  logic [2:0] fill_state_base;
  logic [2:0] dirty_bit;

  assign pin_state_base = state_high ? 3'd3 : 3'd0;
  assign fill_state_base = fill_state_high ? 3'd3 : 3'd0;
  assign dirty_bit = pin_state_base + (action == ACT_NEW_ROOT ? 3'd1 : {1'b0, side} + 3'd1);

  // LOOKUP
  logic hit;
  logic hit_way;
  logic install;
  logic install_way;
  logic equal_first;                          // way 0 word, or the pinned word
  logic equal_way1;
  logic pinned_valid;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      hit <= |way_hit;
      hit_way <= way_hit[1];
      install <= action == ACT_VERIFY_LINE && !(|way_match) &&
                 (|way_free || |way_replaceable);
      if (way_free[0]) begin
        install_way <= 1'b0;
      end else if (way_free[1]) begin
        install_way <= 1'b1;
      end else if (way_replaceable[lru_way]) begin
        install_way <= lru_way;
      end else begin
        install_way <= !lru_way;
      end
      equal_first <= read_data == result_digest;
      pinned_valid <= tag_read_data[{3'd0, pin_state_base}];
    end
    if (stage[5]) begin
      equal_way1 <= read_data == result_digest;
    end
  end

  logic hit_equal;
  logic pin_pass;

  assign hit_equal = hit_way ? equal_way1 : equal_first;
  assign pin_pass = pinned_valid && equal_first;

  // NODE CACHE PORTS
  // Reads at stage 2 (and 3), decisions at stage 4, writes at stages 2, 4
  // and 5. Nothing is touched after stage 5, which the controller's idle
  // window relies on.
  logic [63:0] installed_word;
  logic [63:0] touched_word;

  always_comb begin
    installed_word = tag_read_data;
    touched_word = tag_read_data;
    if (install_way) begin
      installed_word[23:12] = {slot, 1'b1, 1'b0, line_tag};
    end else begin
      installed_word[11:0] = {slot, 1'b1, 1'b0, line_tag};
    end
    installed_word[24] = !install_way;
    touched_word[24] = !hit_way;
  end

  always_comb begin
    pin_left_enable = 1'b0;
    pin_left_write = 1'b0;
    pin_right_enable = 1'b0;
    pin_right_write = 1'b0;
    pin_address = pair;
    way_left_enable = 1'b0;
    way_left_write = 1'b0;
    way_right_enable = 1'b0;
    way_right_write = 1'b0;
    way_address = {1'b0, set};
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = state_address;
    tag_write_data = tag_read_data;

    if (stage[2]) begin
      case (action)
        ACT_ROOT: begin
          pin_right_enable = 1'b1;
          pin_right_write = 1'b1;
          pin_address = 8'd0;
        end
        ACT_VERIFY_LINE, ACT_OLD_LINE, ACT_NEW_LINE: begin
          tag_enable = 1'b1;
          tag_address = {1'b0, set};
          way_left_enable = action != ACT_NEW_LINE && !side;
          way_right_enable = action != ACT_NEW_LINE && side;
        end
        ACT_VERIFY_PIN, ACT_OLD_PIN, ACT_FILL_CHECK: begin
          tag_enable = 1'b1;
          pin_left_enable = !pin_read_right;
          pin_right_enable = pin_read_right;
          pin_address = pin_read_address;
        end
        ACT_NEW_PIN: begin
          tag_enable = 1'b1;
          pin_left_enable = !side;
          pin_left_write = !side;
          pin_right_enable = side;
          pin_right_write = side;
        end
        ACT_NEW_ROOT: begin
          tag_enable = 1'b1;
          pin_left_enable = 1'b1;
          pin_left_write = 1'b1;
          pin_address = 8'd0;
        end
        ACT_FILL_LEFT: begin
          tag_enable = 1'b1;
          tag_address = fill_state_address;
          pin_left_enable = 1'b1;
          pin_left_write = 1'b1;
        end
        ACT_FILL_RIGHT: begin
          pin_right_enable = 1'b1;
          pin_right_write = 1'b1;
        end
        ACT_ECHO: begin
          way_address = {echo_way, set};
          way_left_enable = side;
          way_left_write = side;
          way_right_enable = !side;
          way_right_write = !side;
        end
        default: ;
      endcase
    end

    if (stage[3]) begin
      if (action == ACT_VERIFY_LINE || action == ACT_OLD_LINE) begin
        way_address = {1'b1, set};
        way_left_enable = !side;
        way_right_enable = side;
      end
      if (action == ACT_FILL_CHECK) begin
        tag_enable = 1'b1;
        tag_address = fill_state_address;
      end
    end

    if (stage[4]) begin
      if (action == ACT_NEW_PIN || action == ACT_NEW_ROOT) begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_write_data[{3'd0, dirty_bit}] = 1'b1;
      end
      if (action == ACT_FILL_LEFT) begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = fill_state_address;
        tag_write_data[{3'd0, fill_state_base}] = 1'b1;
      end
    end

    if (stage[5]) begin
      if (action == ACT_VERIFY_LINE && install) begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = {1'b0, set};
        tag_write_data = installed_word;
        way_address = {install_way, set};
        way_left_enable = !side;
        way_left_write = !side;
        way_right_enable = side;
        way_right_write = side;
      end
      if ((action == ACT_VERIFY_LINE || action == ACT_OLD_LINE) && hit) begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = {1'b0, set};
        tag_write_data = touched_word;
      end
      if (action == ACT_NEW_LINE && hit) begin
        way_address = {hit_way, set};
        way_left_enable = !side;
        way_left_write = !side;
        way_right_enable = side;
        way_right_write = side;
      end
      // The check makes the pair invalid, and only a passed check lets the
      // children in, because DRAM can send a wrong child. The left child's
      // result, which comes last, makes the pair valid.
      if (action == ACT_FILL_CHECK) begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = fill_state_address;
        tag_write_data[{3'd0, fill_state_base}] = 1'b0;
      end
    end
  end

  // OUTCOME
  logic verdict;                              // this result ends the job's check
  logic verdict_pass;

  always_comb begin
    verdict = 1'b0;
    verdict_pass = 1'b0;
    case (action)
      ACT_VERIFY_LINE: begin
        verdict = hit;
        verdict_pass = hit_equal;
      end
      ACT_VERIFY_PIN: begin
        verdict = 1'b1;
        verdict_pass = pin_pass;
      end
      ACT_OLD_LINE: verdict = hit && !hit_equal;
      ACT_OLD_PIN: verdict = !pin_pass;
      ACT_FILL_CHECK: verdict = !pin_pass;
      ACT_FILL_LEFT: begin
        verdict = 1'b1;
        verdict_pass = 1'b1;
      end
      default: ;
    endcase
  end

  assign update_enable = stage[6] && action != ACT_NONE && action != ACT_ROOT &&
                         action != ACT_ECHO && action != ACT_FILL_RIGHT;
  assign update_slot = slot;
  assign update_install_level = 2'(level - 4'd9);
  assign update_install_way = install_way;

  always_comb begin
    update_ready = 1'b0;
    update_close = 1'b0;
    update_level = level - 4'd1;
    update_new_path = 1'b0;
    update_write_enable = 1'b0;
    update_reader = 1'b0;
    update_pass = verdict_pass;
    update_install = 1'b0;
    case (action)
      ACT_VERIFY_LINE, ACT_VERIFY_PIN: begin
        update_close = verdict;
        update_ready = !verdict;
        update_reader = 1'b1;
        update_install = install;
      end
      ACT_OLD_LINE, ACT_OLD_PIN: begin
        update_close = verdict;
        update_ready = !verdict;
        update_write_enable = !verdict;
        update_reader = action == ACT_OLD_LINE && !verdict;
        update_new_path = action == ACT_OLD_PIN;
        if (action == ACT_OLD_PIN) begin
          update_level = depth;
        end
      end
      ACT_NEW_LINE, ACT_NEW_PIN: begin
        update_ready = 1'b1;
        update_new_path = 1'b1;
        update_write_enable = 1'b1;
      end
      ACT_NEW_ROOT: begin
        update_close = 1'b1;
        update_new_path = 1'b1;
        update_pass = 1'b1;
      end
      ACT_FILL_CHECK: begin
        update_close = !pin_pass;
        update_ready = pin_pass;
        update_new_path = pin_pass;
        update_write_enable = pin_pass;
        update_level = level;
      end
      ACT_FILL_LEFT: begin
        update_close = 1'b1;
        update_level = level;
      end
      default: ;
    endcase
  end

  assign return_room = stage[6] && !verdict &&
                       (action == ACT_VERIFY_LINE || action == ACT_VERIFY_PIN ||
                        action == ACT_OLD_LINE || action == ACT_OLD_PIN);
  assign root_arrived = stage[2] && action == ACT_ROOT;

  // MESSAGES
  // A write-back takes stages 2 to 6 and the update's verdict after level
  // 9 follows at stage 7. Every other verdict leaves at stage 6.
  logic [63:0] verdict_word;
  logic [63:0] write_back_word;
  logic        write_back;

  assign verdict_word = {MSG_VERDICT, slot, kind, verdict_pass, 42'd0, index};
  assign write_back_word = {MSG_WRITE_BACK, 10'd0, level, 35'd0, node};
  assign write_back = action == ACT_NEW_LINE;

  always_comb begin
    word_valid = 1'b0;
    word_data = verdict_word;
    word_last = 1'b1;
    if (write_back && stage[2]) begin
      word_valid = 1'b1;
      word_data = write_back_word;
      word_last = 1'b0;
    end
    if (write_back && |stage[6:3]) begin
      word_valid = 1'b1;
      word_last = stage[6];
      case (1'b1)
        stage[3]: word_data = result_digest[255:192];
        stage[4]: word_data = result_digest[191:128];
        stage[5]: word_data = result_digest[127:64];
        default:  word_data = result_digest[63:0];
      endcase
    end
    if (write_back && stage[7] && level == 4'd9) begin
      word_valid = 1'b1;
      word_data = {MSG_VERDICT, slot, kind, 1'b1, 42'd0, index};
    end
    if (!write_back && stage[6] && verdict) begin
      word_valid = 1'b1;
    end
  end

  // ASSERTIONS
  a_expected_result: assert property (@(posedge clk) disable iff (!rst_n)
    !stage[1] || action != ACT_NONE);
  a_not_both_ways: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage[4] && line_action) || !(way_match[0] && way_match[1]));
  a_write_on_valid_only: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage[4] && action == ACT_NEW_LINE) || way_match == way_hit);
  a_pinned_compare: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage[4] && pin_compare) || level == 4'd8);

endmodule
