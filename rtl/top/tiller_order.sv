// Ordering controller with its in-flight table and node cache, on the east side of the top.
module tiller_order
  import tiller_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // DISPATCHER TO CONTROLLER
  input  logic                          admit_valid,
  output logic                          admit_ready,
  input  logic [4:0]                    admit_slot,
  input  logic [1:0]                    admit_kind,
  input  logic [11:0]                   admit_index,
  input  logic                          command_valid,
  output logic                          command_ready,
  input  logic [1:0]                    command_kind,
  input  logic [3:0]                    command_depth,
  input  logic                          inputs_done_valid,
  input  logic [4:0]                    inputs_done_slot,
  input  logic [4*TABLE_ENTRIES-1:0]    sibling_ready,

  // CONTROLLER TO DISPATCHER
  output logic                          request_valid,
  input  logic                          request_ready,
  output logic [4:0]                    request_slot,
  output logic [2:0]                    request_kind,
  output logic [1:0]                    request_left,
  output logic [1:0]                    request_right,
  output logic [1:0]                    request_entry,
  output logic                          request_echo,
  output logic [2:0]                    request_tag,
  output logic                          request_epoch,
  output logic [3:0]                    request_level,
  output logic [11:0]                   request_index,
  output logic [255:0]                  request_data,
  output logic                          release_valid,
  output logic [4:0]                    release_slot,
  output logic                          init_busy,
  output logic [3:0]                    depth,

  // LANE RESULTS
  input  logic [LANES-1:0]              res_valid,
  input  logic [LANES-1:0][2:0]         res_engine,
  input  logic [LANES-1:0][3:0]         res_tag,
  input  logic [LANES-1:0][255:0]       res_digest,

  // EGRESS
  output logic                          write_valid,
  output logic [63:0]                   write_data,
  output logic                          write_last,
  input  logic [6:0]                    room
);

  localparam int N = TABLE_ENTRIES;

  // RESULT REGISTER
  // The digest is loaded only with a result, so it stays put for the whole
  // handling of one result.
  logic         result_valid;
  logic [4:0]   result_slot;
  logic [3:0]   result_tag;
  logic [255:0] result_digest;
  logic [4:0]   lane_slot;
  logic [3:0]   lane_tag;
  logic [255:0] lane_digest;

  always_comb begin
    lane_slot = '0;
    lane_tag = '0;
    lane_digest = '0;
    for (int l = 0; l < LANES; l++) begin
      if (res_valid[l]) begin
        lane_slot = lane_slot | 5'(l * ENGINES + int'(res_engine[l]));
        lane_tag = lane_tag | res_tag[l];
        lane_digest = lane_digest | res_digest[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|res_valid) begin
      result_slot <= lane_slot;
      result_tag <= lane_tag;
      result_digest <= lane_digest;
    end
  end

  // DISPATCHER INPUTS
  // Admissions, commands, inputs done and sibling readiness are registered
  // before use, because the dispatcher sits on the far side of the lanes.
  // The ready outputs come from registers for the same reason.
  logic         ports_open;
  logic         command_staged;
  logic         admission_valid;
  logic [4:0]   admission_slot;
  logic [1:0]   admission_kind;
  logic [11:0]  admission_index;
  logic         start_valid;
  logic [4:0]   start_slot;
  logic [4*N-1:0] siblings;

  assign admit_ready = ports_open && !command_staged;
  assign command_ready = ports_open && !command_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
      admission_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      ports_open <= 1'b1;
      admission_valid <= admit_valid && admit_ready;
      start_valid <= inputs_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_valid && admit_ready) begin
      admission_slot <= admit_slot;
      admission_kind <= admit_kind;
      admission_index <= admit_index;
    end
    if (inputs_done_valid) begin
      start_slot <= inputs_done_slot;
    end
    siblings <= sibling_ready;
  end

  // QUIET WINDOW
  // The handler touches the node cache from two to five cycles after a
  // result. Other users start an access only when no result came in the
  // last five cycles, and finish it within two more.
  logic [4:0] result_history;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_history <= '0;
    end else begin
      result_history <= {result_history[3:0], result_valid};
    end
  end

  assign quiet = !result_valid && result_history == '0;

  // IN-FLIGHT TABLE
  logic [N-1:0]       entry_valid;
  logic [N-1:0]       entry_ready;
  logic [N-1:0]       entry_issued;
  logic [N-1:0]       entry_close;
  logic [N-1:0][1:0]  entry_kind;
  logic [N-1:0][11:0] entry_anchor;
  logic [N-1:0][3:0]  entry_level;
  logic [N-1:0]       entry_new_path;
  logic [N-1:0]       entry_pass;
  logic [N-1:0][3:0]  entry_installed;
  logic [N-1:0][3:0]  entry_install_way;

  logic [3:0]  depth_admit;
  logic [3:0]  depth_run;
  logic        issue_enable;
  logic [4:0]  issue_slot;
  logic [4:0]  check_slot;
  logic [11:0] check_anchor;
  logic [3:0]  check_level;
  logic [11:0] check_mask;
  logic [11:0] check_parent_mask;
  logic        check_writes;
  logic        check_parent;
  logic        check_hold;
  logic        update_enable;
  logic [4:0]  update_slot;
  logic        update_ready;
  logic        update_close;
  logic [3:0]  update_level;
  logic        update_new_path;
  logic        update_write_enable;
  logic        update_reader;
  logic        update_pass;
  logic        update_install;
  logic [1:0]  update_install_level;
  logic        update_install_way;
  logic        free_enable;
  logic [4:0]  free_slot;

  assign depth = depth_admit;

  tiller_inflight u_inflight (
    .clk                 (clk),
    .rst_n               (rst_n),
    .depth               (depth_run),
    .admit_enable        (admission_valid),
    .admit_slot          (admission_slot),
    .admit_kind          (admission_kind),
    .admit_index         (admission_index),
    .admit_depth         (depth_admit),
    .start_enable        (start_valid),
    .start_slot          (start_slot),
    .issue_enable        (issue_enable),
    .issue_slot          (issue_slot),
    .update_enable       (update_enable),
    .update_slot         (update_slot),
    .update_ready        (update_ready),
    .update_close        (update_close),
    .update_level        (update_level),
    .update_new_path     (update_new_path),
    .update_write_enable (update_write_enable),
    .update_reader       (update_reader),
    .update_pass         (update_pass),
    .update_install      (update_install),
    .update_install_level(update_install_level),
    .update_install_way  (update_install_way),
    .free_enable         (free_enable),
    .free_slot           (free_slot),
    .check_slot          (check_slot),
    .check_anchor        (check_anchor),
    .check_level         (check_level),
    .check_mask          (check_mask),
    .check_parent_mask   (check_parent_mask),
    .check_writes        (check_writes),
    .check_parent        (check_parent),
    .check_hold          (check_hold),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_issued        (entry_issued),
    .entry_close         (entry_close),
    .entry_kind          (entry_kind),
    .entry_anchor        (entry_anchor),
    .entry_level         (entry_level),
    .entry_new_path      (entry_new_path),
    .entry_pass          (entry_pass),
    .entry_installed     (entry_installed),
    .entry_install_way   (entry_install_way)
  );

  // NODE CACHE PORT SIGNALS
  logic [255:0] read_data;
  logic [63:0]  tag_read_data;

  logic         result_pin_left_enable;
  logic         result_pin_left_write;
  logic         result_pin_right_enable;
  logic         result_pin_right_write;
  logic [7:0]   result_pin_address;
  logic         result_way_left_enable;
  logic         result_way_left_write;
  logic         result_way_right_enable;
  logic         result_way_right_write;
  logic [7:0]   result_way_address;
  logic         result_tag_enable;
  logic         result_tag_write;
  logic [7:0]   result_tag_address;
  logic [63:0]  result_tag_write_data;

  logic         issue_pin_left_enable;
  logic         issue_pin_right_enable;
  logic [7:0]   issue_pin_address;

  logic         close_tag_enable;
  logic         close_tag_write;
  logic [7:0]   close_tag_address;
  logic [63:0]  close_tag_write_data;

  logic         command_pin_left_enable;
  logic         command_pin_left_write;
  logic         command_pin_right_enable;
  logic [7:0]   command_pin_address;
  logic         command_tag_enable;
  logic         command_tag_write;
  logic [7:0]   command_tag_address;
  logic [63:0]  command_tag_write_data;

  // EGRESS SIGNALS
  logic        result_word_valid;
  logic [63:0] result_word_data;
  logic        result_word_last;
  logic        close_word_valid;
  logic [63:0] close_word_data;
  logic        close_word_taken;
  logic        command_word_valid;
  logic [63:0] command_word_data;
  logic        command_word_last;
  logic        command_word_taken;
  logic [6:0]  room_available;
  logic        issue_reserve_enable;
  logic [2:0]  issue_reserve_words;
  logic        command_reserve_enable;
  logic [2:0]  command_reserve_words;
  logic        return_room;

  // COMMANDS
  logic [N-1:0] command_hold;
  logic         root_arrived;
  logic         command_busy;

  tiller_order_command u_command (
    .clk              (clk),
    .rst_n            (rst_n),
    .command_taken    (command_valid && command_ready),
    .command_kind     (command_kind),
    .command_depth    (command_depth),
    .command_staged   (command_staged),
    .root_arrived     (root_arrived),
    .entry_valid      (entry_valid),
    .free_enable      (free_enable),
    .free_slot        (free_slot),
    .command_hold     (command_hold),
    .depth_admit      (depth_admit),
    .depth_run        (depth_run),
    .init_busy        (init_busy),
    .busy             (command_busy),
    .quiet            (quiet),
    .pin_left_enable  (command_pin_left_enable),
    .pin_left_write   (command_pin_left_write),
    .pin_right_enable (command_pin_right_enable),
    .pin_address      (command_pin_address),
    .pin_read_data    (read_data),
    .tag_enable       (command_tag_enable),
    .tag_write        (command_tag_write),
    .tag_address      (command_tag_address),
    .tag_write_data   (command_tag_write_data),
    .tag_read_state   (tag_read_data[5:0]),
    .room_available   (room_available),
    .reserve_enable   (command_reserve_enable),
    .reserve_words    (command_reserve_words),
    .word_valid       (command_word_valid),
    .word_data        (command_word_data),
    .word_last        (command_word_last),
    .word_taken       (command_word_taken)
  );

  // STEP ISSUE
  tiller_order_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (!init_busy),
    .depth           (depth_run),
    .entry_ready     (entry_ready),
    .entry_kind      (entry_kind),
    .entry_anchor    (entry_anchor),
    .entry_level     (entry_level),
    .entry_new_path  (entry_new_path),
    .entry_installed (entry_installed),
    .command_hold    (command_hold),
    .sibling_ready   (siblings),
    .check_slot      (check_slot),
    .check_anchor    (check_anchor),
    .check_level     (check_level),
    .check_mask      (check_mask),
    .check_parent_mask(check_parent_mask),
    .check_writes    (check_writes),
    .check_parent    (check_parent),
    .check_hold      (check_hold),
    .issue_enable    (issue_enable),
    .issue_slot      (issue_slot),
    .room_available  (room_available),
    .reserve_enable  (issue_reserve_enable),
    .reserve_words   (issue_reserve_words),
    .quiet           (quiet),
    .pin_left_enable (issue_pin_left_enable),
    .pin_right_enable(issue_pin_right_enable),
    .pin_address     (issue_pin_address),
    .pin_read_data   (read_data),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_slot    (request_slot),
    .request_kind    (request_kind),
    .request_left    (request_left),
    .request_right   (request_right),
    .request_entry   (request_entry),
    .request_echo    (request_echo),
    .request_tag     (request_tag),
    .request_epoch   (request_epoch),
    .request_level   (request_level),
    .request_index   (request_index),
    .request_data    (request_data)
  );

  // RESULT HANDLING
  tiller_order_result u_result (
    .clk                 (clk),
    .rst_n               (rst_n),
    .depth               (depth_run),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_tag          (result_tag),
    .result_digest       (result_digest),
    .entry_issued        (entry_issued),
    .entry_kind          (entry_kind),
    .entry_anchor        (entry_anchor),
    .entry_level         (entry_level),
    .entry_new_path      (entry_new_path),
    .entry_install_way   (entry_install_way),
    .update_enable       (update_enable),
    .update_slot         (update_slot),
    .update_ready        (update_ready),
    .update_close        (update_close),
    .update_level        (update_level),
    .update_new_path     (update_new_path),
    .update_write_enable (update_write_enable),
    .update_reader       (update_reader),
    .update_pass         (update_pass),
    .update_install      (update_install),
    .update_install_level(update_install_level),
    .update_install_way  (update_install_way),
    .pin_left_enable     (result_pin_left_enable),
    .pin_left_write      (result_pin_left_write),
    .pin_right_enable    (result_pin_right_enable),
    .pin_right_write     (result_pin_right_write),
    .pin_address         (result_pin_address),
    .way_left_enable     (result_way_left_enable),
    .way_left_write      (result_way_left_write),
    .way_right_enable    (result_way_right_enable),
    .way_right_write     (result_way_right_write),
    .way_address         (result_way_address),
    .tag_enable          (result_tag_enable),
    .tag_write           (result_tag_write),
    .tag_address         (result_tag_address),
    .tag_write_data      (result_tag_write_data),
    .read_data           (read_data),
    .tag_read_data       (tag_read_data),
    .word_valid          (result_word_valid),
    .word_data           (result_word_data),
    .word_last           (result_word_last),
    .return_room         (return_room),
    .root_arrived        (root_arrived)
  );

  // JOB CLOSE
  logic       close_release_valid;
  logic [4:0] close_release_slot;

  tiller_order_close u_close (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (!command_busy),
    .quiet            (quiet),
    .entry_close      (entry_close),
    .entry_anchor     (entry_anchor),
    .entry_pass       (entry_pass),
    .entry_installed  (entry_installed),
    .entry_install_way(entry_install_way),
    .free_enable      (free_enable),
    .free_slot        (free_slot),
    .tag_enable       (close_tag_enable),
    .tag_write        (close_tag_write),
    .tag_address      (close_tag_address),
    .tag_write_data   (close_tag_write_data),
    .tag_read_data    (tag_read_data),
    .word_valid       (close_word_valid),
    .word_data        (close_word_data),
    .word_taken       (close_word_taken),
    .release_valid    (close_release_valid),
    .release_slot     (close_release_slot)
  );

  // NODE CACHE ARBITRATION
  // The quiet window keeps the users apart, so the priority below only
  // settles the multiplexers. The assertions check that no two meet.
  logic         pin_left_enable;
  logic         pin_left_write;
  logic [7:0]   pin_left_address;
  logic         pin_right_enable;
  logic         pin_right_write;
  logic [7:0]   pin_right_address;
  logic [255:0] pin_write_data;
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [63:0]  tag_write_data;

  always_comb begin
    pin_left_enable = result_pin_left_enable || issue_pin_left_enable || command_pin_left_enable;
    pin_left_write = result_pin_left_enable ? result_pin_left_write : command_pin_left_write;
    pin_left_address = result_pin_left_enable ? result_pin_address :
                       issue_pin_left_enable ? issue_pin_address : command_pin_address;
    pin_right_enable = result_pin_right_enable || issue_pin_right_enable || command_pin_right_enable;
    pin_right_write = result_pin_right_enable && result_pin_right_write;
    pin_right_address = result_pin_right_enable ? result_pin_address :
                        issue_pin_right_enable ? issue_pin_address : command_pin_address;
    pin_write_data = command_pin_left_write ? read_data : result_digest;

    tag_enable = result_tag_enable || close_tag_enable || command_tag_enable;
    tag_write = result_tag_enable ? result_tag_write :
                close_tag_enable ? close_tag_write : command_tag_write;
    tag_address = result_tag_enable ? result_tag_address :
                  close_tag_enable ? close_tag_address : command_tag_address;
    tag_write_data = result_tag_enable ? result_tag_write_data :
                     close_tag_enable ? close_tag_write_data : command_tag_write_data;
  end

  tiller_node_cache u_node_cache (
    .clk              (clk),
    .rst_n            (rst_n),
    .pin_left_enable  (pin_left_enable),
    .pin_left_write   (pin_left_write),
    .pin_left_address (pin_left_address),
    .pin_right_enable (pin_right_enable),
    .pin_right_write  (pin_right_write),
    .pin_right_address(pin_right_address),
    .pin_write_data   (pin_write_data),
    .way_left_enable  (result_way_left_enable),
    .way_left_write   (result_way_left_write),
    .way_left_address (result_way_address),
    .way_right_enable (result_way_right_enable),
    .way_right_write  (result_way_right_write),
    .way_right_address(result_way_address),
    .way_write_data   (result_digest),
    .read_data        (read_data),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .tag_read_data    (tag_read_data)
  );

  // EGRESS PORT
  // The handler never waits. The closer and the flush take free cycles.
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  assign close_word_taken = close_word_valid && !result_word_valid;
  assign command_word_taken = command_word_valid && !result_word_valid && !close_word_valid;

  always_comb begin
    word_valid = result_word_valid || close_word_valid || command_word_valid;
    if (result_word_valid) begin
      word_data = result_word_data;
      word_last = result_word_last;
    end else if (close_word_valid) begin
      word_data = close_word_data;
      word_last = 1'b1;
    end else begin
      word_data = command_word_data;
      word_last = command_word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      write_valid <= word_valid;
      release_valid <= close_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_data <= word_data;
      write_last <= word_last;
    end
    if (close_release_valid) begin
      release_slot <= close_release_slot;
    end
  end

  // EGRESS ROOM
  // Room is seen one or two cycles after a word leaves here, so the words
  // of the last two cycles still count against it.
  logic [6:0] outstanding;                    // reserved and not yet written
  logic [1:0] recent;
  logic [2:0] reserve_words;
  logic [7:0] room_used;

  assign reserve_words = issue_reserve_enable ? issue_reserve_words :
                         command_reserve_enable ? command_reserve_words : 3'd0;
  assign room_used = {1'b0, outstanding} + {7'd0, recent[0]} + {7'd0, recent[1]};
  assign room_available = {1'b0, room} > room_used ? room - room_used[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      recent <= '0;
    end else begin
      outstanding <= outstanding + 7'(reserve_words) - (return_room ? 7'd2 : 7'd0) - 7'(word_valid);
      recent <= {recent[0], word_valid};
    end
  end

  // ASSERTIONS
  logic [3:0] result_gap;
  logic [2:0] pin_left_users;
  logic [2:0] pin_right_users;
  logic [2:0] tag_users;

  assign pin_left_users = {result_pin_left_enable, issue_pin_left_enable, command_pin_left_enable};
  assign pin_right_users = {result_pin_right_enable, issue_pin_right_enable, command_pin_right_enable};
  assign tag_users = {result_tag_enable, close_tag_enable, command_tag_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_gap <= 4'd15;
    end else if (result_valid) begin
      result_gap <= 4'd1;
    end else if (result_gap != 4'd15) begin
      result_gap <= result_gap + 4'd1;
    end
  end

  a_one_lane_result: assert property (@(posedge clk) disable iff (!rst_n)
    (res_valid & (res_valid - 1'b1)) == '0);
  a_result_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !result_valid || result_gap >= 4'(RESULT_SPACING));
  a_word_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || outstanding != 7'd0);
  a_room_returned: assert property (@(posedge clk) disable iff (!rst_n)
    !return_room || outstanding >= 7'd2);
  a_one_reserve: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_reserve_enable && command_reserve_enable));
  a_one_pin_left_user: assert property (@(posedge clk) disable iff (!rst_n)
    (pin_left_users & (pin_left_users - 3'd1)) == 3'd0);
  a_one_pin_right_user: assert property (@(posedge clk) disable iff (!rst_n)
    (pin_right_users & (pin_right_users - 3'd1)) == 3'd0);
  a_one_tag_user: assert property (@(posedge clk) disable iff (!rst_n)
    (tag_users & (tag_users - 3'd1)) == 3'd0);
  a_quiet_command: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && (init_busy || command_busy)) || result_tag[2:0] == TAG_ROOT);
  a_one_entry_event: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_enable && issue_enable && update_slot == issue_slot));

endmodule
