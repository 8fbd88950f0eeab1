// Ingress parser: takes the s_axis_ stream in order and decodes one beat a cycle for the dispatcher.
module tiller_ingress
  import tiller_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // INGRESS STREAM
  input  logic [255:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [4:0]       s_axis_tid,
  input  logic [2:0]       s_axis_tuser,

  input  logic             init_busy,

  // DECODED BEAT
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic             beat_header,        // job header
  output logic             beat_block,         // block beat of a verify or update
  output logic             beat_fetch,         // node-fetch sibling
  output logic             beat_left,          // pin-fill left child
  output logic             beat_hold,          // old leaf digest or pin-fill right child
  output logic             beat_command,       // flush or root configuration
  output logic             beat_root,          // root digest of a configuration
  output logic [4:0]       beat_slot,
  output logic [SLOTS-1:0] beat_slot_select,   // beat_slot decoded
  output logic [LANES-1:0] beat_lane_select,   // lane of beat_slot decoded
  output logic [1:0]       beat_kind,          // job kind, or command kind
  output logic [11:0]      beat_index,         // leaf or pair index
  output logic [3:0]       beat_depth,
  output logic             beat_entry,         // data entry of a block beat, chunk mod 2
  output logic             beat_half,
  output logic [2:0]       beat_sibling,       // beat within the node fetch, saturates at 4
  output logic             beat_last,
  output logic [255:0]     beat_data,
  output logic [1:0]       buffer_count,       // beats held in front of the decoded beat
  output logic             beat_drop           // a beat is taken and discarded
);

  // INPUT BUFFER
  // Two entries, so that tready can come straight from a flop and the stream
  // still moves one beat a cycle.
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [4:0]   head_id;
  logic [2:0]   head_user;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [4:0]   skid_id;
  logic [2:0]   skid_user;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_from_skid;
  logic         head_from_port;
  logic         skid_from_port;
  logic         skid_valid_next;

  assign s_axis_tready = ready_q & ~init_busy;
  assign push = s_axis_tvalid & s_axis_tready;

  assign head_from_skid = pop & skid_valid;
  assign head_from_port = push & (pop | ~head_valid) & ~skid_valid;
  assign skid_from_port = push & head_valid & ~pop;
  assign skid_valid_next = skid_from_port | (skid_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_from_skid | head_from_port | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_id <= skid_id;
      head_user <= skid_user;
    end else if (head_from_port) begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
      head_id <= s_axis_tid;
      head_user <= s_axis_tuser;
    end
    if (skid_from_port) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_id <= s_axis_tid;
      skid_user <= s_axis_tuser;
    end
  end

  // PACKET STATE
  logic [SLOTS-1:0]      job_open;       // a job packet of the slot has begun
  logic [SLOTS-1:0][7:0] job_count;      // beats after the header
  logic [SLOTS-1:0][2:0] fetch_count;
  logic                  config_open;
  logic                  config_root;    // the next configuration beat is the root
  logic                  command_open;
  logic [3:0]            depth;

  logic [SLOTS-1:0] slot_hit;
  logic             slot_ok;
  logic             open_sel;
  logic [7:0]       count_sel;
  logic [2:0]       fetch_sel;

  always_comb begin
    open_sel = 1'b0;
    count_sel = '0;
    fetch_sel = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = head_id == 5'(s);
      open_sel = open_sel | (job_open[s] & slot_hit[s]);
      count_sel = count_sel | (job_count[s] & {8{slot_hit[s]}});
      fetch_sel = fetch_sel | (fetch_count[s] & {3{slot_hit[s]}});
    end
  end

  assign slot_ok = |slot_hit;

  // DECODE
  logic        block_packet;
  logic        job_beat;
  logic        fetch_beat;
  logic        config_beat;
  logic        command_beat;
  logic        config_select;
  logic        dec_header;
  logic        dec_block;
  logic        dec_fetch;
  logic        dec_left;
  logic        dec_hold;
  logic        dec_command;
  logic        dec_root;
  logic        dec_keep;
  logic [1:0]  dec_kind;
  logic [11:0] dec_index;
  logic [11:0] leaf_mask;

  assign block_packet = head_user == PKT_VERIFY || head_user == PKT_UPDATE;
  assign job_beat = slot_ok & (block_packet | head_user == PKT_PIN_FILL);
  assign fetch_beat = slot_ok & head_user == PKT_NODE_FETCH;
  assign config_beat = head_user == PKT_CONFIG;
  assign command_beat = head_user == PKT_COMMAND;
  assign config_select = head_data[7:4] == 4'd0;

  assign dec_header = job_beat & ~open_sel;
  assign dec_block = job_beat & open_sel & block_packet & ~count_sel[7];
  assign dec_left = job_beat & open_sel & head_user == PKT_PIN_FILL & count_sel == 8'd0;
  assign dec_hold = job_beat & open_sel &
                    ((head_user == PKT_UPDATE & count_sel == 8'd128) |
                     (head_user == PKT_PIN_FILL & count_sel == 8'd1));
  assign dec_fetch = fetch_beat;
  assign dec_command = (config_beat & ~config_open & config_select) |
                       (command_beat & ~command_open & head_data[3:0] == CMD_FLUSH);
  assign dec_root = config_beat & config_open & config_root;
  assign dec_keep = dec_header | dec_block | dec_fetch | dec_left | dec_hold | dec_command | dec_root;

  // Leaf indices are cut to the configured depth.
  assign leaf_mask = ~(12'hfff << depth);

  always_comb begin
    dec_kind = KIND_VERIFY;
    dec_index = head_data[11:0] & leaf_mask;
    if (config_beat) begin
      dec_kind = COMMAND_ROOT;
    end else if (command_beat) begin
      dec_kind = COMMAND_FLUSH;
    end else if (head_user == PKT_UPDATE) begin
      dec_kind = KIND_UPDATE;
    end else if (head_user == PKT_PIN_FILL) begin
      dec_kind = KIND_PIN_FILL;
      dec_index = {4'd0, head_data[7:0]};
    end
  end

  // A dropped beat leaves at once, a kept one when the decoded beat is free.
  assign pop = head_valid & (~dec_keep | ~beat_valid | beat_ready);
  assign beat_drop = pop & ~dec_keep;
  assign buffer_count = 2'(head_valid) + 2'(skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_open <= '0;
      job_count <= '0;
      fetch_count <= '0;
      config_open <= 1'b0;
      config_root <= 1'b0;
      command_open <= 1'b0;
      depth <= 4'd12;
    end else if (pop) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_hit[s] && job_beat) begin
          job_open[s] <= ~head_last;
          job_count[s] <= job_open[s] ? job_count[s] + 8'd1 : 8'd0;
        end
        if (slot_hit[s] && fetch_beat) begin
          if (head_last) begin
            fetch_count[s] <= 3'd0;
          end else if (!fetch_count[s][2]) begin
            fetch_count[s] <= fetch_count[s] + 3'd1;
          end
        end
      end
      if (config_beat) begin
        config_open <= ~head_last;
        config_root <= ~config_open & config_select;
        if (!config_open && config_select) begin
          depth <= head_data[3:0];
        end
      end
      if (command_beat) begin
        command_open <= ~head_last;
      end
    end
  end

  // DECODED BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (pop & dec_keep) | (beat_valid & ~beat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && dec_keep) begin
      beat_header <= dec_header;
      beat_block <= dec_block;
      beat_fetch <= dec_fetch;
      beat_left <= dec_left;
      beat_hold <= dec_hold;
      beat_command <= dec_command;
      beat_root <= dec_root;
      beat_slot <= head_id;
      beat_slot_select <= slot_hit;
      for (int l = 0; l < LANES; l++) begin
        beat_lane_select[l] <= |slot_hit[l*ENGINES +: ENGINES];
      end
      beat_kind <= dec_kind;
      beat_index <= dec_index;
      beat_depth <= head_data[3:0];
      beat_entry <= count_sel[1];
      beat_half <= count_sel[0];
      beat_sibling <= fetch_sel;
      beat_last <= head_last;
      beat_data <= head_data;
    end
  end

  // CHECKS
  logic [2:0] kinds_set;

  assign kinds_set = 3'(beat_header) + 3'(beat_block) + 3'(beat_fetch) + 3'(beat_left) +
                     3'(beat_hold) + 3'(beat_command) + 3'(beat_root);

  a_one_kind: assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || kinds_set == 3'd1);

endmodule
