// Iterative SHA-256 round engine with its own digest, held register and block buffer.
module tiller_engine
  import tiller_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_block,     // block transfer, first lane stage
  input  logic         start_first,
  input  logic         start_pad,
  input  logic         start_node,      // node transfer, second lane stage
  input  logic [1:0]   left_source,
  input  logic [1:0]   right_source,
  input  logic [2:0]   node_tag,
  input  logic         hold,            // second lane stage
  input  logic         swap,            // second lane stage
  input  logic         load,            // second lane stage, staging data valid
  input  logic [1:0]   load_quarter,
  input  logic [255:0] job_data,        // second lane stage
  input  logic [127:0] staged_data,     // staging read port
  output logic [255:0] own_digest,
  output logic [255:0] held_digest,
  output logic         result_valid,
  output logic [2:0]   result_tag
);

  localparam logic [31:0] ROUND_CONSTANTS [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  localparam logic [7:0][31:0] INITIAL_HASH = SHA256_IV;
  localparam logic [31:0] PAD_MARKER = 32'h80000000;
  localparam logic [31:0] LEAF_LENGTH = 32'h00008000;   // 4096 bytes in bits
  localparam logic [31:0] NODE_LENGTH = 32'h00000200;   // 64 bytes in bits

  // CONTROL
  logic       computing;          // rounds 0 to 63
  logic       finishing;          // feed-forward cycle
  logic [5:0] round;
  logic       chain_from_iv;      // block started from the initial hash value
  logic       node_first_block;
  logic       node_second_block;
  logic       patch_left;         // staged words 2 to 5 arrive in round 0
  logic       patch_right;
  logic       result_due;

  // DATAPATH
  // Word arrays keep the first word at the top index: state[7] is a, state[0]
  // is h, and schedule[15] holds W(t) in round t.
  logic              engine_clk;
  logic              engine_active;
  logic [7:0][31:0]  state;
  logic [31:0]       h_k_w;
  logic [31:0]       round_constant;      // K(t + 1) in round t
  logic [15:0][31:0] schedule;
  logic [7:0][31:0]  own;
  logic [7:0][31:0]  held;
  logic [3:0][127:0] buffer;              // quarter q at index 3 - q
  logic [2:0]        tag;

  logic              continue_node;
  logic              load_state;
  logic              start_from_iv;
  logic [7:0][31:0]  own_current;
  logic [255:0]      staged_first;
  logic [255:0]      left_operand;
  logic [255:0]      right_operand;
  logic [15:0][31:0] message;
  logic [7:0][31:0]  chain_base;
  logic [7:0][31:0]  feed_forward;
  logic [7:0][31:0]  chain_value;
  logic [31:0]       next_a;
  logic [31:0]       next_e;
  logic [31:0]       new_word;

  logic [31:0]       start_h;
  logic [31:0]       start_h_extra;
  logic [31:0]       start_partial_sum;
  logic [31:0]       start_partial_carry;
  logic [31:0]       start_sum;
  logic [31:0]       start_carry;
  logic [31:0]       round_sum;
  logic [31:0]       round_carry;
  logic [31:0]       h_k_w_next;

  // START DECODE
  assign continue_node = finishing & node_first_block;
  assign load_state = start_block | start_node | continue_node;
  assign start_from_iv = (start_block & start_first) | start_node;

  // NODE OPERANDS
  // A staged operand brings only words 0, 1, 6 and 7 now, which are all that
  // round 0 reads of either operand. Words 2 to 5 leave the staging in round
  // 0 and are written straight into the schedule.
  assign staged_first = {staged_data[127:64], 128'b0, staged_data[63:0]};

  always_comb begin
    case (left_source)
      SRC_OWN: left_operand = own;
      SRC_HELD: left_operand = held;
      SRC_DATA: left_operand = job_data;
      default: left_operand = staged_first;
    endcase
  end

  always_comb begin
    case (right_source)
      SRC_OWN: right_operand = own;
      SRC_HELD: right_operand = held;
      SRC_DATA: right_operand = job_data;
      default: right_operand = staged_first;
    endcase
  end

  // NEXT MESSAGE BLOCK
  always_comb begin
    if (start_node) begin
      message = {left_operand, right_operand};
    end else if (start_block && !start_pad) begin
      message = buffer;
    end else begin
      message = '0;
      message[15] = PAD_MARKER;
      message[0] = start_block ? LEAF_LENGTH : NODE_LENGTH;
    end
  end

  // FEED-FORWARD AND CHAINING VALUE
  // A swap writes own in the second lane stage, one cycle after a block behind
  // it reads own in the first stage. Such a block takes the held value instead.
  assign own_current = swap ? held : own;
  assign chain_base = chain_from_iv ? INITIAL_HASH : own;

  for (genvar i = 0; i < 8; i++) begin : g_feed_forward
    assign feed_forward[i] = chain_base[i] + state[i];
  end

  always_comb begin
    if (start_from_iv) begin
      chain_value = INITIAL_HASH;
    end else if (finishing) begin
      chain_value = feed_forward;
    end else begin
      chain_value = own_current;
    end
  end

  // ROUND
  tiller_round u_round (
    .a     (state[7]),
    .b     (state[6]),
    .c     (state[5]),
    .d     (state[4]),
    .e     (state[3]),
    .f     (state[2]),
    .g     (state[1]),
    .h_k_w (h_k_w),
    .next_a(next_a),
    .next_e(next_e)
  );

  // MESSAGE SCHEDULE
  tiller_schedule u_schedule (
    .w_minus_2 (schedule[1]),
    .w_minus_7 (schedule[6]),
    .w_minus_15(schedule[14]),
    .w_minus_16(schedule[15]),
    .next_word (new_word)
  );

  // H + K + W FOR THE NEXT ROUND
  // At a block start, h of round 0 is the new chaining value's last word. In
  // the feed-forward cycle that word is not yet registered, so its two terms
  // enter the carry-save tree separately.
  assign start_h = (start_from_iv || (finishing && chain_from_iv)) ? INITIAL_HASH[0] : own_current[0];
  assign start_h_extra = (finishing && !start_from_iv) ? state[0] : '0;

  tiller_compressor u_start_constant (
    .x    (start_h),
    .y    (start_h_extra),
    .z    (ROUND_CONSTANTS[0]),
    .sum  (start_partial_sum),
    .carry(start_partial_carry)
  );

  tiller_compressor u_start_word (
    .x    (start_partial_sum),
    .y    (start_partial_carry),
    .z    (message[15]),
    .sum  (start_sum),
    .carry(start_carry)
  );

  tiller_compressor u_round_word (
    .x    (state[1]),
    .y    (round_constant),
    .z    (schedule[14]),
    .sum  (round_sum),
    .carry(round_carry)
  );

  assign h_k_w_next = computing ? round_sum + round_carry : start_sum + start_carry;

  // CLOCK GATE
  assign engine_active = computing | finishing | start_block | start_node | hold | swap | load;

  tiller_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (engine_active),
    .scan_en  (scan_en),
    .gated_clk(engine_clk)
  );

  // STATE AND SCHEDULE
  // Outside the rounds both take the next block's start values on every
  // enabled edge. Only the edge that starts a block needs them.
  always_ff @(posedge engine_clk) begin
    if (computing) begin
      state <= {next_a, state[7:5], next_e, state[3:1]};
    end else begin
      state <= chain_value;
    end
  end

  always_ff @(posedge engine_clk) begin
    h_k_w <= h_k_w_next;
  end

  always_ff @(posedge engine_clk) begin
    if (computing) begin
      round_constant <= ROUND_CONSTANTS[round + 6'd2];
    end else begin
      round_constant <= ROUND_CONSTANTS[1];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (computing) begin
      schedule <= {schedule[14:0], new_word};
      if (patch_left) begin
        schedule[14:11] <= staged_data;
      end
      if (patch_right) begin
        schedule[6:3] <= staged_data;
      end
    end else begin
      schedule <= message;
    end
  end

  // DIGEST, HELD AND BLOCK BUFFER
  always_ff @(posedge engine_clk) begin
    if (swap) begin
      own <= held;
    end else if (finishing) begin
      own <= feed_forward;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (hold) begin
      held <= job_data;
    end else if (swap) begin
      held <= own;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (load) begin
      buffer[2'd3 - load_quarter] <= staged_data;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_node) begin
      tag <= node_tag;
    end
  end

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computing <= 1'b0;
      finishing <= 1'b0;
      round <= '0;
      chain_from_iv <= 1'b0;
      node_first_block <= 1'b0;
      node_second_block <= 1'b0;
      patch_left <= 1'b0;
      patch_right <= 1'b0;
      result_due <= 1'b0;
    end else begin
      computing <= load_state | (computing & (round != 6'd63));
      finishing <= computing & (round == 6'd63);
      round <= computing ? round + 6'd1 : 6'd0;
      if (load_state) begin
        chain_from_iv <= start_from_iv;
        node_first_block <= start_node;
        node_second_block <= continue_node;
      end
      patch_left <= start_node & (left_source == SRC_STAGED);
      patch_right <= start_node & (right_source == SRC_STAGED);
      result_due <= finishing & node_second_block;
    end
  end

  // RESULTS
  assign own_digest = own;
  assign held_digest = held;
  assign result_valid = result_due;
  assign result_tag = tag;

endmodule
