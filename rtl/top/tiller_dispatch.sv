// Dispatcher: slot scoreboard, admissions, result-slot reservation and the four job buses.
module tiller_dispatch
  import tiller_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // DECODED INGRESS BEAT
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic                        beat_header,
  input  logic                        beat_block,
  input  logic                        beat_fetch,
  input  logic                        beat_left,
  input  logic                        beat_hold,
  input  logic                        beat_command,
  input  logic                        beat_root,
  input  logic [4:0]                  beat_slot,
  input  logic [SLOTS-1:0]            beat_slot_select,
  input  logic [LANES-1:0]            beat_lane_select,
  input  logic [1:0]                  beat_kind,
  input  logic [11:0]                 beat_index,
  input  logic [3:0]                  beat_depth,
  input  logic                        beat_entry,
  input  logic                        beat_half,
  input  logic [2:0]                  beat_sibling,
  input  logic                        beat_last,
  input  logic [255:0]                beat_data,
  input  logic [1:0]                  buffer_count,
  input  logic                        beat_drop,

  // TO THE ORDERING CONTROLLER
  output logic                        admit_valid,
  input  logic                        admit_ready,
  output logic [4:0]                  admit_slot,
  output logic [1:0]                  admit_kind,
  output logic [11:0]                 admit_index,
  output logic                        command_valid,
  input  logic                        command_ready,
  output logic [1:0]                  command_kind,
  output logic [3:0]                  command_depth,
  output logic                        inputs_done_valid,
  output logic [4:0]                  inputs_done_slot,
  output logic [4*TABLE_ENTRIES-1:0]  sibling_ready,

  // FROM THE ORDERING CONTROLLER
  input  logic                        request_valid,
  output logic                        request_ready,
  input  logic [4:0]                  request_slot,
  input  logic [2:0]                  request_kind,
  input  logic [1:0]                  request_left,
  input  logic [1:0]                  request_right,
  input  logic [1:0]                  request_entry,
  input  logic                        request_echo,
  input  logic [2:0]                  request_tag,
  input  logic                        request_epoch,
  input  logic [3:0]                  request_level,
  input  logic [11:0]                 request_index,
  input  logic [255:0]                request_data,
  input  logic                        release_valid,
  input  logic [4:0]                  release_slot,

  // JOB BUSES, INDEXED BY LANE
  output logic [LANES-1:0]            job_valid,
  output logic [LANES-1:0][2:0]       job_kind,
  output logic [LANES-1:0][2:0]       job_engine,
  output logic [LANES-1:0][1:0]       job_entry,
  output logic [LANES-1:0]            job_beat,
  output logic [LANES-1:0][1:0]       job_left,
  output logic [LANES-1:0][1:0]       job_right,
  output logic [LANES-1:0]            job_first,
  output logic [LANES-1:0]            job_pad,
  output logic [LANES-1:0]            job_echo,
  output logic [LANES-1:0][2:0]       job_tag,
  output logic [LANES-1:0]            job_epoch,
  output logic [LANES-1:0][3:0]       job_level,
  output logic [LANES-1:0][11:0]      job_index,
  output logic [LANES-1:0][255:0]     job_data
);

  // RELEASE
  // The release is taken one cycle late, so that nothing in the cycle's
  // decisions waits for it.
  logic       release_q;
  logic [4:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      release_slot_q <= '0;
    end else begin
      release_q <= release_valid;
      release_slot_q <= release_slot;
    end
  end

  // SLOT DECODE
  logic [SLOTS-1:0] beat_hit;
  logic [SLOTS-1:0] request_hit;
  logic [SLOTS-1:0] release_hit;
  logic [LANES-1:0] beat_lane;
  logic [LANES-1:0] request_lane;
  logic [2:0]       beat_engine;
  logic [2:0]       request_engine;

  assign beat_hit = beat_slot_select;
  assign beat_lane = beat_lane_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request_hit[s] = request_slot == 5'(s);
      release_hit[s] = release_q & release_slot_q == 5'(s);
    end
    for (int l = 0; l < LANES; l++) begin
      request_lane[l] = |request_hit[l*ENGINES +: ENGINES];
    end
  end

  assign beat_engine = 3'(beat_slot % 5'(ENGINES));
  assign request_engine = 3'(request_slot % 5'(ENGINES));

  // SLOT STATE
  logic [SLOTS-1:0]       slot_active;
  logic [SLOTS-1:0]       slot_pending;
  logic [SLOTS-1:0]       slot_admitted;
  logic [SLOTS-1:0][1:0]  slot_waiting_kind;
  logic [SLOTS-1:0][11:0] slot_waiting_index;
  logic [SLOTS-1:0]       slot_idle;
  logic [SLOTS-1:0]       slot_busy_low;
  logic [SLOTS-1:0]       block_due;
  logic [SLOTS-1:0]       block_first;
  logic [SLOTS-1:0]       block_pad;
  logic [SLOTS-1:0]       load_due;
  logic [SLOTS-1:0]       load_entry;
  logic [SLOTS-1:0][1:0]  load_quarter;
  logic [SLOTS-1:0][1:0]  data_empty;
  logic [SLOTS-1:0][1:0]  data_half_full;
  logic [SLOTS-1:0]       fetch_take;
  logic [SLOTS-1:0]       fetch_drop;
  logic [SLOTS-1:0]       done_ready;
  logic [SLOTS-1:0]       block_grant;
  logic [SLOTS-1:0]       load_grant;
  logic [SLOTS-1:0]       node_grant;
  logic [SLOTS-1:0]       admit_done;
  logic [SLOTS-1:0]       done_pick;
  logic [4*SLOTS-1:0]     sibling_bits;

  logic header_start;
  logic header_wait;
  logic block_go;
  logic fetch_stage;
  logic fetch_skip;
  logic left_go;
  logic hold_go;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tiller_dispatch_slot u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .header_start   (header_start & beat_hit[s]),
      .header_wait    (header_wait & beat_hit[s]),
      .header_kind    (beat_kind),
      .header_index   (beat_index),
      .release_job    (release_hit[s]),
      .admit_done     (admit_done[s]),
      .done_grant     (done_pick[s]),
      .block_grant    (block_grant[s]),
      .load_grant     (load_grant[s]),
      .node_grant     (node_grant[s]),
      .data_grant     (block_go & beat_hit[s]),
      .data_entry     (beat_entry),
      .data_half      (beat_half),
      .fetch_grant    ((fetch_stage | fetch_skip) & beat_hit[s]),
      .fetch_last     (beat_last),
      .hold_grant     (hold_go & beat_hit[s]),
      .left_ready     (sibling_bits[4*s]),
      .active         (slot_active[s]),
      .pending        (slot_pending[s]),
      .admitted       (slot_admitted[s]),
      .waiting_kind   (slot_waiting_kind[s]),
      .waiting_index  (slot_waiting_index[s]),
      .idle           (slot_idle[s]),
      .busy_low       (slot_busy_low[s]),
      .block_due      (block_due[s]),
      .block_first    (block_first[s]),
      .block_pad      (block_pad[s]),
      .load_due       (load_due[s]),
      .load_entry     (load_entry[s]),
      .load_quarter   (load_quarter[s]),
      .data_empty     (data_empty[s]),
      .data_half_full (data_half_full[s]),
      .fetch_take     (fetch_take[s]),
      .fetch_drop     (fetch_drop[s]),
      .done_ready     (done_ready[s])
    );
  end

  // RESULT-SLOT RESERVATION
  // Bit i stands for the cycle i - PAST from now. A transfer decided now is
  // presented next cycle, so its pass or echo result lands NEAR cycles ahead
  // and its node result FAR cycles ahead. Both keep REACH cycles clear on
  // either side, over all four lanes.
  localparam int NEAR = LAT_PASS + 1;
  localparam int FAR = LAT_NODE + 1;
  localparam int REACH = RESULT_SPACING - 1;
  localparam int PAST = REACH > NEAR ? REACH - NEAR : 0;
  localparam int RESERVE_BITS = FAR + PAST;

  logic [RESERVE_BITS-1:0] reserved;
  logic                    near_clear;
  logic                    far_clear;
  logic                    near_take;
  logic                    far_take;

  assign near_clear = ~|reserved[NEAR+REACH+PAST:NEAR-REACH+PAST];
  assign far_clear = ~|reserved[RESERVE_BITS-1:FAR-REACH+PAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= {1'b0, reserved[RESERVE_BITS-1:1]};
      if (near_take) begin
        reserved[NEAR-1+PAST] <= 1'b1;
      end
      if (far_take) begin
        reserved[FAR-1+PAST] <= 1'b1;
      end
    end
  end

  // CONTROLLER REQUESTS
  // Ready is a small select, by the request's fields, of per-slot flags that
  // come from registered state, so a taken request is presented to its lane
  // in the next cycle.
  logic [LANES-1:0]              lane_open;
  logic [LANES-1:0]              lane_quiet;
  logic [LANES-1:0]              lane_stage_last;
  logic [LANES-1:0]              lane_held_busy;
  logic [LANES-1:0]              lane_staging_busy;
  logic [LANES-1:0][ENGINES-1:0][3:0] lane_sibling_fresh;
  logic [LANES-1:0]              lane_beat_go;
  logic [SLOTS-1:0][3:0]         slot_read_ok;
  logic                          select_idle;
  logic [3:0]                    select_read_ok;
  logic                          request_node;
  logic                          request_pass;
  logic                          request_needs_idle;
  logic                          request_reads_staging;
  logic                          request_take;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_read_ok[s] = ~lane_sibling_fresh[s / ENGINES][s % ENGINES] & {4{~lane_staging_busy[s / ENGINES]}};
    end
    select_idle = |(slot_idle & request_hit);
    select_read_ok = '0;
    for (int s = 0; s < SLOTS; s++) begin
      select_read_ok = select_read_ok | (slot_read_ok[s] & {4{request_hit[s]}});
    end
  end

  assign request_node = request_kind == JOB_NODE;
  assign request_pass = request_kind == JOB_PASS;
  assign request_needs_idle = request_node | request_kind == JOB_SWAP |
                              (request_pass & request_left == SRC_OWN);
  assign request_reads_staging = (request_node & (request_left == SRC_STAGED | request_right == SRC_STAGED)) |
                                 (request_pass & request_left == SRC_STAGED);

  assign request_ready = (~request_needs_idle | select_idle) &
                         (~request_reads_staging | select_read_ok[request_entry]) &
                         (~(request_pass | (request_node & request_echo)) | near_clear) &
                         (~request_node | far_clear);
  assign request_take = request_valid & request_ready;
  assign node_grant = {SLOTS{request_take & request_node}} & request_hit;

  // INGRESS BEAT
  logic        fifo_ready;
  logic        message_free;
  logic        release_here;
  logic        slot_beat;
  logic        sel_active;
  logic        sel_pending;
  logic        sel_admitted;
  logic        sel_empty;
  logic        sel_half_full;
  logic        sel_take;
  logic        sel_drop;
  logic        owner_none;
  logic        owner_current;
  logic        beat_lane_open;
  logic        beat_lane_asked;
  logic        stage_next;
  logic        block_owner;
  logic        block_ok;
  logic        fetch_ok;
  logic        left_ok;
  logic        hold_ok;
  logic        beat_claims;
  logic        stage_room;
  logic        slot_drop;
  logic        command_go;
  logic        root_go;
  logic [LANES-1:0] root_lane;
  logic        message_valid;                // admission or command register
  logic        message_command;

  logic [SLOTS-1:0] entry_empty;
  logic [SLOTS-1:0] entry_half_full;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      entry_empty[s] = data_empty[s][beat_entry];
      entry_half_full[s] = data_half_full[s][beat_entry];
    end
  end

  assign sel_active = |(slot_active & beat_hit);
  assign sel_pending = |(slot_pending & beat_hit);
  assign sel_admitted = |(slot_admitted & beat_hit);
  assign sel_empty = |(entry_empty & beat_hit);
  assign sel_half_full = |(entry_half_full & beat_hit);
  assign sel_take = |(fetch_take & beat_hit);
  assign sel_drop = |(fetch_drop & beat_hit);

  assign release_here = |(release_hit & beat_hit);
  assign slot_beat = beat_valid & ~release_here;
  assign owner_current = sel_active & ~sel_pending;
  assign owner_none = ~sel_active & ~sel_pending;
  assign beat_lane_open = |(beat_lane & lane_open);
  assign stage_next = ~|(beat_lane & lane_stage_last);
  assign stage_room = beat_lane_open & stage_next;
  assign beat_lane_asked = request_valid & |(beat_lane & request_lane);

  // A header for a free slot is admitted in stream order, behind every job
  // that was released before the header came in. A header for a busy slot
  // waits in the slot, once the slot's current job has been admitted.
  assign header_start = slot_beat & beat_header & owner_none & ~fifo_ready & message_free;
  assign header_wait = slot_beat & beat_header & owner_current & sel_admitted;

  // A waiting job stages no more than its first two chunks before its
  // release, because they fill both data entries and are loaded only after
  // it. A beat claims its lane before it knows about room in the data entry,
  // and it yields to any valid request there, which is known early.
  assign block_owner = ~owner_none;
  assign block_ok = slot_beat & beat_block & block_owner & (beat_half ? sel_half_full : sel_empty) & stage_room;
  assign fetch_ok = slot_beat & beat_fetch & sel_take & ~beat_sibling[2] & stage_room;
  assign left_ok = slot_beat & beat_left & owner_current & stage_room;
  assign hold_ok = slot_beat & beat_hold & owner_current & beat_lane_open & ~|(beat_lane & lane_held_busy);
  assign block_go = block_ok & ~beat_lane_asked;
  assign fetch_stage = fetch_ok & ~beat_lane_asked;
  assign left_go = left_ok & ~beat_lane_asked;
  assign hold_go = hold_ok & ~beat_lane_asked;
  assign beat_claims = slot_beat &
                       (((beat_block & block_owner) | (beat_fetch & sel_take & ~beat_sibling[2]) |
                         (beat_left & owner_current)) & stage_next |
                        (beat_hold & owner_current & ~|(beat_lane & lane_held_busy)));
  assign fetch_skip = slot_beat & beat_fetch & (sel_drop | (sel_take & beat_sibling[2]));
  assign slot_drop = slot_beat & (beat_block | beat_left | beat_hold) & owner_none;
  assign command_go = beat_valid & beat_command & ~fifo_ready & message_free;

  // The root leaves as a pass of job_data on the first quiet lane, in a
  // cycle without a request, so that only one result is placed a cycle. It
  // waits until the controller has queued its configuration, because the
  // controller parks one root only, and a second configuration is queued
  // once the first has taken its root.
  always_comb begin
    root_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_quiet[l]) begin
        root_lane = '0;
        root_lane[l] = 1'b1;
      end
    end
  end

  assign root_go = beat_valid & beat_root & ~request_valid & near_clear & |lane_quiet &
                   ~(message_valid & message_command) & command_ready;

  assign beat_ready = header_start | header_wait | block_go | fetch_stage | fetch_skip |
                      left_go | hold_go | slot_drop | command_go | root_go;

  assign near_take = root_go | (request_take & (request_pass | (request_node & request_echo)));
  assign far_take = request_take & request_node;

  // LANE TRANSFER OF THE BEAT
  logic [2:0]       transfer_kind;
  logic [2:0]       transfer_engine;
  logic [1:0]       transfer_entry;

  always_comb begin
    transfer_kind = JOB_STAGE_DATA;
    transfer_engine = beat_engine;
    transfer_entry = {1'b0, beat_entry};
    if (beat_fetch || beat_left) begin
      transfer_kind = JOB_STAGE_SIB;
      transfer_entry = beat_left ? 2'd0 : beat_sibling[1:0];
    end else if (beat_hold) begin
      transfer_kind = JOB_HOLD;
    end else if (beat_root) begin
      transfer_kind = JOB_PASS;
      transfer_engine = '0;
    end
  end

  assign lane_beat_go = ({LANES{block_go | fetch_stage | left_go | hold_go}} & beat_lane) |
                        ({LANES{root_go}} & root_lane);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tiller_dispatch_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .request_go     (request_take & request_lane[l]),
      .request_here   (request_valid & request_lane[l]),
      .request_kind   (request_kind),
      .request_engine (request_engine),
      .request_entry  (request_entry),
      .request_left   (request_left),
      .request_right  (request_right),
      .request_echo   (request_echo),
      .request_tag    (request_tag),
      .request_epoch  (request_epoch),
      .request_level  (request_level),
      .request_index  (request_index),
      .request_data   (request_data),
      .sibling_fresh  (lane_sibling_fresh[l]),
      .staging_busy   (lane_staging_busy[l]),
      .block_due      (block_due[l*ENGINES +: ENGINES]),
      .block_first    (block_first[l*ENGINES +: ENGINES]),
      .block_pad      (block_pad[l*ENGINES +: ENGINES]),
      .load_due       (load_due[l*ENGINES +: ENGINES]),
      .load_urgent    (slot_busy_low[l*ENGINES +: ENGINES]),
      .load_entry     (load_entry[l*ENGINES +: ENGINES]),
      .load_quarter   (load_quarter[l*ENGINES +: ENGINES]),
      .block_grant    (block_grant[l*ENGINES +: ENGINES]),
      .load_grant     (load_grant[l*ENGINES +: ENGINES]),
      .open           (lane_open[l]),
      .quiet          (lane_quiet[l]),
      .stage_last     (lane_stage_last[l]),
      .held_busy      (lane_held_busy[l]),
      .beat_claim     (beat_claims & beat_lane[l]),
      .beat_go        (lane_beat_go[l]),
      .beat_here      (beat_valid & (beat_lane[l] | beat_root)),
      .beat_kind      (transfer_kind),
      .beat_engine    (transfer_engine),
      .beat_entry     (transfer_entry),
      .beat_beat      (beat_half),
      .beat_left      (beat_root ? SRC_DATA : SRC_OWN),
      .beat_tag       (beat_root ? TAG_ROOT : TAG_LEAF),
      .beat_data      (beat_data),
      .job_valid      (job_valid[l]),
      .job_kind       (job_kind[l]),
      .job_engine     (job_engine[l]),
      .job_entry      (job_entry[l]),
      .job_beat       (job_beat[l]),
      .job_left       (job_left[l]),
      .job_right      (job_right[l]),
      .job_first      (job_first[l]),
      .job_pad        (job_pad[l]),
      .job_echo       (job_echo[l]),
      .job_tag        (job_tag[l]),
      .job_epoch      (job_epoch[l]),
      .job_level      (job_level[l]),
      .job_index      (job_index[l]),
      .job_data       (job_data[l])
    );
  end

  // ADMISSIONS WAITING FOR THEIR RELEASE
  // Slots whose waiting header was released, in release order. Each entry
  // also waits until the beats that were in the ingress pipeline at its
  // release have left, because a header among them came first on s_axis.
  // The beats that leave are taken off a cycle late, so the head entry is
  // ready when its count is no more than the beats that left last cycle.
  logic [SLOTS-1:0][4:0]  fifo_slot;
  logic [SLOTS-1:0][1:0]  fifo_kind;
  logic [SLOTS-1:0][11:0] fifo_index;
  logic [SLOTS-1:0][1:0]  fifo_wait;
  logic [4:0]             fifo_write;
  logic [4:0]             fifo_read;
  logic [4:0]             fifo_count;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic [1:0]             push_kind;
  logic [11:0]            push_index;
  logic [4:0]             head_slot;
  logic [1:0]             head_kind;
  logic [11:0]            head_index;
  logic [1:0]             head_wait;
  logic [1:0]             pipeline_beats;
  logic [1:0]             leaving_beats;
  logic [1:0]             left_beats;       // beats that left in the previous cycle

  assign fifo_push = |(release_hit & slot_pending);
  assign fifo_ready = fifo_count != 5'd0 & head_wait <= left_beats;
  assign pipeline_beats = buffer_count + 2'(beat_valid);
  assign leaving_beats = 2'(beat_drop) + 2'(beat_valid & beat_ready);

  always_comb begin
    push_kind = '0;
    push_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      push_kind = push_kind | (slot_waiting_kind[s] & {2{release_hit[s]}});
      push_index = push_index | (slot_waiting_index[s] & {12{release_hit[s]}});
    end
    head_slot = '0;
    head_kind = '0;
    head_index = '0;
    head_wait = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_slot = head_slot | (fifo_slot[i] & {5{fifo_read == 5'(i)}});
      head_kind = head_kind | (fifo_kind[i] & {2{fifo_read == 5'(i)}});
      head_index = head_index | (fifo_index[i] & {12{fifo_read == 5'(i)}});
      head_wait = head_wait | (fifo_wait[i] & {2{fifo_read == 5'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fifo_wait <= '0;
      left_beats <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 5'(SLOTS - 1) ? 5'd0 : fifo_write + 5'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 5'(SLOTS - 1) ? 5'd0 : fifo_read + 5'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
      left_beats <= leaving_beats;
      for (int i = 0; i < SLOTS; i++) begin
        if (fifo_push && fifo_write == 5'(i)) begin
          fifo_wait[i] <= pipeline_beats;
        end else if (fifo_wait[i] > left_beats) begin
          fifo_wait[i] <= fifo_wait[i] - left_beats;
        end else begin
          fifo_wait[i] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (fifo_push && fifo_write == 5'(i)) begin
        fifo_slot[i] <= release_slot_q;
        fifo_kind[i] <= push_kind;
        fifo_index[i] <= push_index;
      end
    end
  end

  // ADMISSION AND COMMAND REGISTER
  // One register for both keeps commands in order with the admissions.
  logic [4:0]  message_slot;
  logic [1:0]  message_kind;
  logic [11:0] message_index;
  logic [3:0]  message_depth;

  assign message_free = ~message_valid | (message_command ? command_ready : admit_ready);
  assign fifo_pop = fifo_ready & message_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else if (message_free) begin
      message_valid <= fifo_pop | header_start | command_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      message_command <= 1'b0;
      message_slot <= head_slot;
      message_kind <= head_kind;
      message_index <= head_index;
    end else if (header_start) begin
      message_command <= 1'b0;
      message_slot <= beat_slot;
      message_kind <= beat_kind;
      message_index <= beat_index;
    end else if (command_go) begin
      message_command <= 1'b1;
      message_kind <= beat_kind;
      message_depth <= beat_depth;
    end
  end

  assign admit_valid = message_valid & ~message_command;
  assign admit_slot = message_slot;
  assign admit_kind = message_kind;
  assign admit_index = message_index;
  assign command_valid = message_valid & message_command;
  assign command_kind = message_kind;
  assign command_depth = message_depth;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      admit_done[s] = admit_valid & admit_ready & message_slot == 5'(s);
    end
  end

  // INPUTS DONE
  logic [4:0] done_slot;

  always_comb begin
    done_pick = '0;
    done_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (done_ready[s]) begin
        done_pick = '0;
        done_pick[s] = 1'b1;
        done_slot = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inputs_done_valid <= 1'b0;
      inputs_done_slot <= '0;
    end else begin
      inputs_done_valid <= |done_ready;
      inputs_done_slot <= done_slot;
    end
  end

  // SIBLING READY
  // A staged sibling is announced two cycles after its transfer, when a
  // request taken at once may read it.
  logic [1:0]      announce_valid;
  logic [1:0][4:0] announce_slot;
  logic [1:0][1:0] announce_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_valid <= '0;
      announce_slot <= '0;
      announce_entry <= '0;
      sibling_bits <= '0;
    end else begin
      announce_valid[0] <= fetch_stage | left_go;
      announce_slot[0] <= beat_slot;
      announce_entry[0] <= transfer_entry;
      announce_valid[1] <= announce_valid[0] & ~(release_q & release_slot_q == announce_slot[0]);
      announce_slot[1] <= announce_slot[0];
      announce_entry[1] <= announce_entry[0];
      for (int s = 0; s < SLOTS; s++) begin
        if (release_hit[s]) begin
          sibling_bits[4*s +: 4] <= '0;
        end else if (announce_valid[1] && announce_slot[1] == 5'(s)) begin
          sibling_bits[4*s + int'(announce_entry[1])] <= 1'b1;
        end
      end
    end
  end

  // Bits show only once the job is admitted, so the controller never sees
  // one for a slot that it does not yet hold.
  logic [4*SLOTS-1:0] sibling_shown;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sibling_shown[4*s +: 4] = sibling_bits[4*s +: 4] & {4{slot_admitted[s]}};
    end
  end

  assign sibling_ready = {{4*(TABLE_ENTRIES-SLOTS){1'b0}}, sibling_shown};

  // CHECKS
  logic [SLOTS-1:0] slot_decoded;
  logic [LANES-1:0] lane_decoded;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_decoded[s] = beat_slot == 5'(s);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_decoded[l] = |slot_decoded[l*ENGINES +: ENGINES];
    end
  end

  a_beat_select: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_valid || (beat_slot_select == slot_decoded && beat_lane_select == lane_decoded));
  a_one_result: assert property (@(posedge clk) disable iff (!rst_n) !(root_go && request_take));
  a_beat_lane: assert property (@(posedge clk) disable iff (!rst_n)
    (lane_beat_go != '0) == (block_go | fetch_stage | left_go | hold_go | root_go));
  a_fifo_room: assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push && fifo_count == 5'(SLOTS)));

endmodule
