// Commands of the ordering controller: queue, root configuration, initialization walk and flush.
module tiller_order_command
  import tiller_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // COMMANDS
  input  logic                            command_taken,
  input  logic [1:0]                      command_kind,
  input  logic [3:0]                      command_depth,
  output logic                            command_staged,   // taken, not yet queued
  input  logic                            root_arrived,     // root digest written to pin_right[0]

  // ENTRIES
  input  logic [TABLE_ENTRIES-1:0]        entry_valid,
  input  logic                            free_enable,
  input  logic [4:0]                      free_slot,
  output logic [TABLE_ENTRIES-1:0]        command_hold,     // admitted after a waiting command

  // STATE
  output logic [3:0]                      depth_admit,      // for jobs admitted from now on
  output logic [3:0]                      depth_run,        // for the walks in flight
  output logic                            init_busy,
  output logic                            busy,             // the node cache is the command's

  // NODE CACHE
  input  logic                            quiet,
  output logic                            pin_left_enable,
  output logic                            pin_left_write,
  output logic                            pin_right_enable,
  output logic [7:0]                      pin_address,
  input  logic [255:0]                    pin_read_data,
  output logic                            tag_enable,
  output logic                            tag_write,
  output logic [7:0]                      tag_address,
  output logic [63:0]                     tag_write_data,
  input  logic [5:0]                      tag_read_state,   // pinned state bits of a word

  // EGRESS
  input  logic [6:0]                      room_available,
  output logic                            reserve_enable,
  output logic [2:0]                      reserve_words,
  output logic                            word_valid,
  output logic [63:0]                     word_data,
  output logic                            word_last,
  input  logic                            word_taken
);

  localparam int N = TABLE_ENTRIES;

  // QUEUE
  // A command taken from the dispatcher is staged for a cycle or more, and
  // admissions wait meanwhile, so that its earlier entries are exactly the
  // valid ones when it enters the queue. Two commands wait at most, and
  // one root configuration, whose digest is parked in pin_right[0].
  logic [1:0]         queue_valid;
  logic [1:0][1:0]    queue_kind;
  logic [1:0][3:0]    queue_depth;
  logic [1:0][N-1:0]  queue_earlier;
  logic [1:0]         staged_kind;
  logic [3:0]         staged_depth;
  logic               root_queued;
  logic               root_parked;
  logic               accept;
  logic               finish;
  logic [N-1:0]       freed;

  assign root_queued = (queue_valid[0] && queue_kind[0] == COMMAND_ROOT) ||
                       (queue_valid[1] && queue_kind[1] == COMMAND_ROOT);
  assign accept = command_staged && (!queue_valid[1] || finish) &&
                  !(staged_kind == COMMAND_ROOT && root_queued);
  assign freed = free_enable ? N'(1) << free_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_staged <= 1'b0;
    end else if (command_taken) begin
      command_staged <= command_kind == COMMAND_FLUSH || command_kind == COMMAND_ROOT;
    end else if (accept) begin
      command_staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      staged_kind <= command_kind;
      staged_depth <= command_depth;
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      command_hold[e] = (queue_valid[0] && !queue_earlier[0][e]) ||
                        (queue_valid[1] && !queue_earlier[1][e]);
    end
  end

  logic [1:0]        valid_next;
  logic [1:0][1:0]   kind_next;
  logic [1:0][3:0]   depth_next;
  logic [1:0][N-1:0] earlier_next;

  always_comb begin
    valid_next = queue_valid;
    kind_next = queue_kind;
    depth_next = queue_depth;
    earlier_next[0] = queue_earlier[0] & ~freed;
    earlier_next[1] = queue_earlier[1] & ~freed;
    if (finish) begin
      valid_next = {1'b0, queue_valid[1]};
      kind_next[0] = queue_kind[1];
      depth_next[0] = queue_depth[1];
      earlier_next[0] = queue_earlier[1] & ~freed;
    end
    if (accept) begin
      if (!valid_next[0]) begin
        valid_next[0] = 1'b1;
        kind_next[0] = staged_kind;
        depth_next[0] = staged_depth;
        earlier_next[0] = entry_valid & ~freed;
      end else begin
        valid_next[1] = 1'b1;
        kind_next[1] = staged_kind;
        depth_next[1] = staged_depth;
        earlier_next[1] = entry_valid & ~freed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      depth_admit <= 4'd12;
    end else begin
      queue_valid <= valid_next;
      if (accept && staged_kind == COMMAND_ROOT) begin
        depth_admit <= staged_depth;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_kind <= kind_next;
    queue_depth <= depth_next;
    queue_earlier <= earlier_next;
  end

  // SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    ROOT_READ,
    ROOT_WAIT,
    ROOT_COPY,
    INIT,
    SCAN,
    SCAN_WAIT,
    SCAN_GOT,
    NODE,
    NODE_READ,
    NODE_WAIT,
    WRITE_BACK,
    CLEAR,
    DONE
  } command_state_t;

  command_state_t state;
  logic           head_clear;
  logic [7:0]     init_count;
  logic [6:0]     scan;                       // pinned state word 128 + scan
  logic [5:0]     scan_word;
  logic [3:0]     dirty;                      // left and right of pair scan, then of pair 128 + scan
  logic [1:0]     node_pick;
  logic [2:0]     beat;
  logic           room_reserved;
  logic           init_config;                // the walk belongs to a root configuration

  assign head_clear = queue_valid[0] && queue_earlier[0] == '0;
  assign finish = (state == INIT && init_count == 8'd255 && init_config) ||
                  (state == DONE && word_taken);
  assign init_busy = state == INIT;
  assign busy = state != IDLE;

  always_comb begin
    node_pick = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (dirty[b]) begin
        node_pick = 2'(b);
      end
    end
  end

  // The node of a dirty bit: pair scan for bits 0 and 1 (pair 0 is the
  // root, held in pin_left[0]), pair 128 + scan for bits 2 and 3.
  logic [7:0]  flush_pair;
  logic        flush_right;
  logic [12:0] flush_node;
  logic [3:0]  flush_level;

  assign flush_pair = {node_pick[1], scan};
  assign flush_right = node_pick[0];

  always_comb begin
    flush_level = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (flush_pair[b]) begin
        flush_level = 4'(b + 1);
      end
    end
    flush_node = flush_pair == 8'd0 ? 13'd1 : {4'd0, flush_pair, flush_right};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_count <= '0;
      depth_run <= 4'd12;
      root_parked <= 1'b0;
      scan <= '0;
      dirty <= '0;
      beat <= '0;
      room_reserved <= 1'b0;
      init_config <= 1'b0;
    end else begin
      if (root_arrived) begin
        root_parked <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (head_clear && queue_kind[0] == COMMAND_ROOT && root_parked) begin
            state <= ROOT_READ;
          end else if (head_clear && queue_kind[0] == COMMAND_FLUSH) begin
            state <= SCAN;
            scan <= '0;
          end
        end
        ROOT_READ: begin
          if (quiet) begin
            state <= ROOT_WAIT;
          end
        end
        ROOT_WAIT: state <= ROOT_COPY;
        ROOT_COPY: begin
          state <= INIT;
          init_count <= '0;
          depth_run <= queue_depth[0];
          root_parked <= 1'b0;
          init_config <= 1'b1;
        end
        INIT: begin
          init_count <= init_count + 8'd1;
          if (init_count == 8'd255) begin
            state <= IDLE;
            init_config <= 1'b0;
          end
        end
        SCAN: begin
          if (quiet) begin
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: state <= SCAN_GOT;
        // The root is written back by every flush, dirty or not.
        SCAN_GOT: begin
          dirty <= {tag_read_state[5:4], tag_read_state[2], tag_read_state[1] | (scan == 7'd0)};
          scan_word <= tag_read_state;
          state <= NODE;
        end
        NODE: begin
          if (dirty != '0) begin
            if (room_available >= 7'd5) begin
              state <= NODE_READ;
            end
          end else if (scan_word[5:4] != 2'd0 || scan_word[2:1] != 2'd0) begin
            state <= CLEAR;
          end else if (scan == 7'd127) begin
            state <= DONE;
          end else begin
            state <= SCAN;
            scan <= scan + 7'd1;
          end
        end
        NODE_READ: begin
          if (quiet) begin
            state <= NODE_WAIT;
            beat <= '0;
          end
        end
        NODE_WAIT: state <= WRITE_BACK;
        WRITE_BACK: begin
          if (word_taken) begin
            beat <= beat + 3'd1;
            if (beat == 3'd4) begin
              dirty[node_pick] <= 1'b0;
              state <= NODE;
            end
          end
        end
        CLEAR: begin
          if (quiet) begin
            if (scan == 7'd127) begin
              state <= DONE;
            end else begin
              state <= SCAN;
              scan <= scan + 7'd1;
            end
          end
        end
        default: begin
          if (!room_reserved && room_available >= 7'd1) begin
            room_reserved <= 1'b1;
          end
          if (word_taken) begin
            room_reserved <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // NODE CACHE PORTS
  always_comb begin
    pin_left_enable = 1'b0;
    pin_left_write = 1'b0;
    pin_right_enable = 1'b0;
    pin_address = 8'd0;
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = {1'b1, scan};
    tag_write_data = 64'd0;
    case (state)
      ROOT_READ: pin_right_enable = quiet;
      ROOT_COPY: begin
        pin_left_enable = 1'b1;
        pin_left_write = 1'b1;
      end
      INIT: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = init_count;
        tag_write_data = {63'd0, init_count == 8'd128 && init_config};
      end
      SCAN: tag_enable = quiet;
      NODE_READ: begin
        pin_left_enable = quiet && !flush_right;
        pin_right_enable = quiet && flush_right;
        pin_address = flush_pair;
      end
      CLEAR: begin
        tag_enable = quiet;
        tag_write = 1'b1;
        tag_write_data = {58'd0, 2'd0, scan_word[3], 2'd0, scan_word[0]};
      end
      default: ;
    endcase
  end

  // EGRESS
  assign reserve_enable = (state == NODE && dirty != '0 && room_available >= 7'd5) ||
                          (state == DONE && !room_reserved && room_available >= 7'd1);
  assign reserve_words = state == DONE ? 3'd1 : 3'd5;
  assign word_valid = state == WRITE_BACK || (state == DONE && room_reserved);
  assign word_last = state == DONE || beat == 3'd4;

  always_comb begin
    word_data = {MSG_FLUSH_DONE, 62'd0};
    if (state == WRITE_BACK) begin
      case (beat)
        3'd0: word_data = {MSG_WRITE_BACK, 10'd0, flush_level, 35'd0, flush_node};
        3'd1: word_data = pin_read_data[255:192];
        3'd2: word_data = pin_read_data[191:128];
        3'd3: word_data = pin_read_data[127:64];
        default: word_data = pin_read_data[63:0];
      endcase
    end
  end

  // ASSERTIONS
  a_root_dirty_only_left: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == SCAN_GOT && scan == 7'd0) || !tag_read_state[2]);

endmodule
