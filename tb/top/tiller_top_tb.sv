`timescale 1ns/1ps

module tiller_top_tb;
  import tiller_pkg::*;
  import tiller_sha_pkg::*;
  import tiller_model_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cclk;
  logic         crst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [4:0]   s_axis_tid;
  logic [2:0]   s_axis_tuser;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tiller_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cclk          (cclk),
    .crst_n        (crst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FABRIC RULES
  tiller_fabric_rules fabric_rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .cclk          (cclk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser)
  );

  // BEAT ROLES
  localparam int ROLE_HEADER = 0;
  localparam int ROLE_BLOCK = 1;
  localparam int ROLE_FETCH = 2;
  localparam int ROLE_TAIL = 3;
  localparam int ROLE_CONFIG = 4;
  localparam int ROLE_COMMAND = 5;
  localparam int ROLE_OTHER = 6;

  // EGRESS READY MODES
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;

  // NODE FETCH TIMING
  localparam int FETCH_LATE = 0;                  // after the job's data packet
  localparam int FETCH_EARLY = 1;                 // right after admission
  localparam int FETCH_MID = 2;                   // between block chunks
  localparam int FETCH_OWED = 3;                  // after the release, behind the next job's header


  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   id;
    logic [2:0]   user;
    logic         last;
  } beat_t;

  // RUN STATE
  string       test_name;
  string       test_list [$];                     // tests of the run, each from both resets
  bit          tracing;                           // +trace: beats, words, admissions and messages
  int          seed;
  int          sweep_points;
  real         clk_period;
  real         cclk_period;
  longint      cycle;
  longint      ccycle;
  longint      cycle_limit;
  longint      progress_cycle;
  int          errors;
  logic [63:0] random_state;

  // MODEL AND ITEMS
  tiller_model model;
  tiller_job   jobs [$];
  int          slot_queue [SLOTS][$];             // job ids in creation order
  int          slot_head [SLOTS];                 // first job of the queue not fully sent
  int          slot_current [SLOTS];              // admitted job not yet released, or -1
  int          controls [$];                      // configurations, commands and other packets
  int          control_head;
  int          open_jobs [$];                     // admitted, neither released nor lost
  int          open_flushes [$];
  int          lost_open [$];                     // lost to a core reset, messages may still arrive
  int          last_control;
  int          admissions;
  int          open_items;                        // created and neither finished nor lost
  int          fabric_depth;
  int          next_slot;
  int          auto_slots;
  int          slot_order [SLOTS];                // consecutive entries are on different lanes
  int          owed_fetches [SLOTS][$];           // sent jobs whose node fetch is held back
  int          prompt_jobs [$];                   // headers that go ahead of the round robin, in turn

  // INGRESS STATE
  beat_t       unit_beats [$];
  int          unit_items [$];
  int          unit_roles [$];
  beat_t       current_beat;
  int          current_item;
  int          current_role;
  bit          beat_ready;
  int          gap_percent;
  int          gap_left;
  int          round_robin;
  longint      ingress_quiet_until;
  longint      init_end;
  logic [4:0]  rst_history;
  bit          ingress_armed;
  longint      beats_taken;

  // EGRESS STATE
  logic [63:0] words [$];
  logic [63:0] restarted [$];
  bit          restart_pending;
  bit          fifo_emptied;
  longint      close_lost_at;
  logic [4:0]  crst_history;
  bit          monitor_armed;
  int          ready_mode;
  int          ready_percent;
  int          ready_budget;
  logic        last_valid;
  logic        last_ready;
  logic        last_tlast;
  logic [63:0] last_data;
  logic [1:0]  last_user;
  longint      words_taken;
  longint      messages_taken;
  int          restarts;

  // ERRORS AND END OF RUN
  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("[%0t ns, cycle %0d] ERROR: %s", $time / 1000.0, cycle, text);
    if (errors == 60) $display("further errors are counted but not printed");
  endfunction

  function automatic void finish_run();
    check_complete();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CLOCKS
  // Each clock reads its own plusargs, so that it does not depend on the order
  // of the initial blocks or on a random start state of the bench.
  initial begin
    real period;
    int high_ps;
    int low_ps;
    clk = 1'b0;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    high_ps = int'(period * 1000.0) / 2;
    low_ps = int'(period * 1000.0) - high_ps;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #(low_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    real period;
    int phase_seed;
    int high_ps;
    int low_ps;
    cclk = 1'b0;
    period = 1.0;
    phase_seed = 1;
    void'($value$plusargs("cclk_ns=%f", period));
    void'($value$plusargs("seed=%d", phase_seed));
    high_ps = int'(period * 1000.0) / 2;
    low_ps = int'(period * 1000.0) - high_ps;
    #((137 + 61 * (phase_seed % 13)) / 1000.0);
    forever begin
      #(high_ps / 1000.0) cclk = 1'b1;
      #(low_ps / 1000.0) cclk = 1'b0;
    end
  end

  // ITEM CREATION
  // Jobs that touch the same pinned pair or level-8 subtree, and every
  // configuration or flush, are admitted in creation order, so that the model's
  // serial order is the block's admission order.
  function automatic bit path_has_pair(int depth, int leaf, int pair);
    int level;
    level = level_of(pair) + 1;
    if (level > 8) return 0;
    return (((1 << depth) + leaf) >> (depth - level + 1)) == pair;
  endfunction

  function automatic int create(int kind, int slot, int index);
    tiller_job job;
    tiller_job other;
    bit same_subtree;
    int queue [$];
    job = new(jobs.size(), kind, slot, index, fabric_depth);
    foreach (jobs[i]) begin
      other = jobs[i];
      if (other.lost || other.released) continue;
      if (other.kind == KIND_DISCARD) continue;
      if (other.kind == KIND_CONFIG || other.kind == KIND_FLUSH) begin
        if (!other.admitted && kind != KIND_DISCARD) job.after_admit.push_back(other.id);
        continue;
      end
      if (kind == KIND_CONFIG || kind == KIND_FLUSH) begin
        if (!other.admitted) job.after_admit.push_back(other.id);
        continue;
      end
      if (kind == KIND_DISCARD) continue;
      if (kind != KIND_PIN_FILL && other.kind != KIND_PIN_FILL) begin
        same_subtree = (index >> (fabric_depth - 8)) == (other.index >> (fabric_depth - 8));
        if (!same_subtree) continue;
        if (!other.admitted) job.after_admit.push_back(other.id);
        if (other.kind == KIND_UPDATE && !other.verdict_seen) job.after_verdict.push_back(other.id);
      end else if (kind != KIND_PIN_FILL) begin
        if (path_has_pair(fabric_depth, index, other.index) && !other.admitted) job.after_admit.push_back(other.id);
      end else if (other.kind != KIND_PIN_FILL) begin
        if (path_has_pair(fabric_depth, other.index, index)) job.after_release.push_back(other.id);
      end else begin
        if (other.index == index >> 1 && !other.admitted) job.after_admit.push_back(other.id);
        if (other.index == index || other.index >> 1 == index) job.after_release.push_back(other.id);
      end
    end
    jobs.push_back(job);
    open_items++;
    if (slot >= 0) begin
      // Copied out and back: Verilator 5.046 drops entries pushed straight
      // into an element of this array of queues from here.
      queue = slot_queue[slot];
      queue.push_back(job.id);
      slot_queue[slot] = queue;
    end else begin
      controls.push_back(job.id);
    end
    return job.id;
  endfunction

  // Slots at or above auto_slots are kept for jobs that a test places itself.
  function automatic int auto_slot(int slot);
    if (slot >= 0) return slot;
    do begin
      slot = slot_order[next_slot];
      next_slot = (next_slot + 1) % SLOTS;
    end while (slot >= auto_slots);
    return slot;
  endfunction

  function automatic int verify(int slot, int leaf);
    int chosen;
    chosen = auto_slot(slot);
    return create(KIND_VERIFY, chosen, leaf);
  endfunction

  function automatic int update(int slot, int leaf);
    int chosen;
    chosen = auto_slot(slot);
    return create(KIND_UPDATE, chosen, leaf);
  endfunction

  function automatic int pin_fill(int slot, int pair);
    int chosen;
    chosen = auto_slot(slot);
    return create(KIND_PIN_FILL, chosen, pair);
  endfunction

  function automatic int configure(tiller_tree tree);
    int id;
    id = create(KIND_CONFIG, -1, tree.depth);
    jobs[id].tree = tree;
    fabric_depth = tree.depth;
    return id;
  endfunction

  function automatic int flush();
    int id;
    id = create(KIND_FLUSH, -1, 0);
    jobs[id].command = CMD_FLUSH;
    return id;
  endfunction

  // A packet that the block takes and drops: reserved kind, slot beyond the
  // engines, or the reserved key epoch swap.
  function automatic int discard(int id_field, int user, int length);
    int id;
    id = create(KIND_DISCARD, -1, 0);
    jobs[id].raw_id = id_field;
    jobs[id].raw_user = user;
    for (int beat = 0; beat < length; beat++) begin
      jobs[id].raw.push_back(random_word(64'(seed), 64'(1000 * id + beat)));
    end
    return id;
  endfunction

  function automatic void pin_fill_all();
    for (int pair = 1; pair < 256; pair++) void'(pin_fill(-1, pair));
  endfunction

  function automatic void pin_fill_paths(int leaves [$]);
    bit wanted [256];
    foreach (wanted[i]) wanted[i] = 0;
    foreach (leaves[i]) begin
      for (int level = 1; level <= 8; level++) wanted[((1 << fabric_depth) + leaves[i]) >> (fabric_depth - level + 1)] = 1;
    end
    for (int pair = 1; pair < 256; pair++) if (wanted[pair]) void'(pin_fill(-1, pair));
  endfunction

  // Content comes from the tree in force when the header is sent, unless the
  // test bound it earlier.
  function automatic void bind_job(tiller_job job);
    tiller_tree source;
    if (tracing) $display("[%0d] bind %s, forged block %0d, old digest %0d, sibling levels %h, fetch %0d", cycle, job.name(),
                          job.forge_block, job.forge_old, job.forge_levels, job.fetch_policy);
    if (job.bound) return;
    source = job.tree != null ? job.tree : model.tree;
    job.bound = 1;
    if (source == null) begin
      fail($sformatf("%s has no tree to take its content from", job.name()));
      return;
    end
    case (job.kind)
      KIND_VERIFY, KIND_UPDATE: begin
        if (source.version[job.index] < 0) fail($sformatf("%s: leaf %0d has no block in the tree", job.name(), job.index));
        job.version = source.version[job.index] + (job.kind == KIND_UPDATE ? 1 : 0);
        job.beats = job.forge_block ? source.forged_block(job.index, job.version) : source.block(job.index, job.version);
        job.old_digest = source.leaf_digest_of(job.index);
        if (job.forge_old) job.old_digest = forge(job.old_digest);
        for (int level = job.depth; level >= 9; level--) begin
          job.siblings[job.depth - level] = source.depth == job.depth ? source.sibling(level, job.index) : '0;
          if (job.forge_levels[level]) job.siblings[job.depth - level] = forge(job.siblings[job.depth - level]);
        end
      end
      KIND_PIN_FILL: begin
        job.left = source.node[2 * job.index];
        job.right = source.node[2 * job.index + 1];
        if (job.forge_left) job.left = forge(job.left);
        if (job.forge_right) job.right = forge(job.right);
      end
      default: ;
    endcase
  endfunction

  function automatic bit can_start(tiller_job job);
    if (cycle < job.not_before) return 0;
    if (job.start_after >= 0) begin
      if (!jobs[job.start_after].header_taken) return 0;
      if (cycle < jobs[job.start_after].header_cycle + job.start_offset) return 0;
    end
    foreach (job.after_admit[i]) begin
      if (!jobs[job.after_admit[i]].admitted && !jobs[job.after_admit[i]].lost) return 0;
    end
    foreach (job.after_verdict[i]) begin
      if (!jobs[job.after_verdict[i]].verdict_seen && !jobs[job.after_verdict[i]].lost) return 0;
    end
    foreach (job.after_release[i]) begin
      if (!jobs[job.after_release[i]].released && !jobs[job.after_release[i]].lost) return 0;
    end
    return 1;
  endfunction

  function automatic bit fetch_allowed(tiller_job job);
    if (cycle < job.header_cycle + job.fetch_delay) return 0;
    foreach (job.fetch_after_verdict[i]) begin
      if (!jobs[job.fetch_after_verdict[i]].verdict_seen) return 0;
    end
    case (job.fetch_policy)
      FETCH_OWED: return 0;
      FETCH_EARLY: return 1;
      FETCH_MID: return job.beats_sent >= job.fetch_beat;
      default: return job.beats_sent == 128 && (job.kind == KIND_VERIFY || job.tail_sent);
    endcase
  endfunction

  // INGRESS SCHEDULING
  function automatic void push_beat(logic [255:0] data, int id_field, int user, bit last, int item, int role);
    beat_t beat;
    beat.data = data;
    beat.id = 5'(id_field);
    beat.user = 3'(user);
    beat.last = last;
    unit_beats.push_back(beat);
    unit_items.push_back(item);
    unit_roles.push_back(role);
  endfunction

  function automatic void emit_control(tiller_job job);
    case (job.kind)
      KIND_CONFIG: begin
        push_beat(256'(job.tree.depth), 0, PKT_CONFIG, 0, job.id, ROLE_CONFIG);
        push_beat(job.tree.root(), 0, PKT_CONFIG, 1, job.id, ROLE_OTHER);
      end
      KIND_FLUSH: push_beat(256'(job.command), 0, PKT_COMMAND, 1, job.id, ROLE_COMMAND);
      default: begin
        foreach (job.raw[i]) begin
          push_beat(job.raw[i], job.raw_id, job.raw_user, i == job.raw.size() - 1, job.id,
                    i == 0 ? ROLE_COMMAND : ROLE_OTHER);
        end
      end
    endcase
    job.header_sent = 1;
    job.sent = 1;
    if (job.kind == KIND_DISCARD) settle(job);
  endfunction

  // Owed node fetches go out in job order, after the jobs have been released
  // and the slot holds a job that waits for a node fetch of its own.
  function automatic bit emit_owed_fetch(int slot);
    tiller_job current;
    tiller_job job;
    int queue [$];
    if (owed_fetches[slot].size() == 0 || slot_current[slot] < 0) return 0;
    current = jobs[slot_current[slot]];
    if (current.id < owed_fetches[slot][0] || current.kind == KIND_PIN_FILL) return 0;
    if (current.fetch_policy == FETCH_OWED || current.fetch_sent) return 0;
    queue = owed_fetches[slot];
    job = jobs[queue.pop_front()];
    owed_fetches[slot] = queue;
    for (int beat = 0; beat < job.depth - 8; beat++) begin
      push_beat(job.siblings[beat], slot, PKT_NODE_FETCH, beat == job.depth - 9, job.id, ROLE_FETCH);
    end
    job.fetch_sent = 1;
    return 1;
  endfunction

  function automatic bit emit_slot(int slot);
    tiller_job job;
    bit busy;
    int queue [$];
    if (emit_owed_fetch(slot)) return 1;
    if (slot_head[slot] >= slot_queue[slot].size()) return 0;
    job = jobs[slot_queue[slot][slot_head[slot]]];
    busy = slot_current[slot] >= 0;

    if (!job.header_sent) begin
      if (!can_start(job)) return 0;
      if (busy && !job.pipeline) return 0;
      bind_job(job);
      job.header_sent = 1;
      case (job.kind)
        KIND_VERIFY: push_beat(256'(job.index), slot, PKT_VERIFY, 0, job.id, ROLE_HEADER);
        KIND_UPDATE: push_beat(256'(job.index), slot, PKT_UPDATE, 0, job.id, ROLE_HEADER);
        default: begin
          push_beat(256'(job.index), slot, PKT_PIN_FILL, 0, job.id, ROLE_HEADER);
          if (!busy) begin
            push_beat(job.left, slot, PKT_PIN_FILL, 0, job.id, ROLE_OTHER);
            push_beat(job.right, slot, PKT_PIN_FILL, 1, job.id, ROLE_TAIL);
            job.tail_sent = 1;
          end
        end
      endcase
    end else if (job.kind == KIND_PIN_FILL) begin
      if (!job.admitted) return 0;
      push_beat(job.left, slot, PKT_PIN_FILL, 0, job.id, ROLE_OTHER);
      push_beat(job.right, slot, PKT_PIN_FILL, 1, job.id, ROLE_TAIL);
      job.tail_sent = 1;
    end else if (job.admitted && !job.fetch_sent && fetch_allowed(job)) begin
      for (int beat = 0; beat < job.depth - 8; beat++) begin
        push_beat(job.siblings[beat], slot, PKT_NODE_FETCH, beat == job.depth - 9, job.id, ROLE_FETCH);
      end
      job.fetch_sent = 1;
    end else if (job.beats_sent < 128 && (job.admitted || job.beats_sent < 4)) begin
      push_beat(job.beats[job.beats_sent], slot, job.kind, 0, job.id, ROLE_BLOCK);
      push_beat(job.beats[job.beats_sent + 1], slot, job.kind, job.kind == KIND_VERIFY && job.beats_sent == 126,
                job.id, ROLE_BLOCK);
      job.beats_sent += 2;
    end else if (job.kind == KIND_UPDATE && job.beats_sent == 128 && !job.tail_sent && job.admitted) begin
      push_beat(job.old_digest, slot, PKT_UPDATE, 1, job.id, ROLE_TAIL);
      job.tail_sent = 1;
    end else begin
      return 0;
    end

    if (job.kind == KIND_PIN_FILL) job.sent = job.tail_sent;
    else job.sent = job.beats_sent == 128 && (job.fetch_sent || job.fetch_policy == FETCH_OWED)
                    && (job.kind == KIND_VERIFY || job.tail_sent);
    if (job.sent) begin
      slot_head[slot]++;
      if (job.fetch_policy == FETCH_OWED) begin
        queue = owed_fetches[slot];
        queue.push_back(job.id);
        owed_fetches[slot] = queue;
      end
    end
    return 1;
  endfunction

  function automatic void schedule();
    tiller_job job;
    if (control_head < controls.size()) begin
      job = jobs[controls[control_head]];
      if (can_start(job)) begin
        emit_control(job);
        control_head++;
        return;
      end
    end
    // A test places a prompt job's header to the cycle, so it does not wait
    // for its turn.
    if (prompt_jobs.size() > 0) begin
      job = jobs[prompt_jobs[0]];
      if (can_start(job) && emit_slot(job.slot)) begin
        void'(prompt_jobs.pop_front());
        return;
      end
    end
    for (int step = 0; step < SLOTS; step++) begin
      if (emit_slot(slot_order[(round_robin + step) % SLOTS])) begin
        round_robin = (round_robin + step + 1) % SLOTS;
        return;
      end
    end
  endfunction

  // ADMISSION
  function automatic void admit(tiller_job job);
    job.admitted = 1;
    job.admit_cycle = cycle;
    job.order = admissions++;
    job.barrier = last_control;
    slot_current[job.slot] = job.id;
    model.admit(job);
    open_jobs.push_back(job.id);
    if (tracing) begin
      $display("[%0d] admit %s as %0d: %s, root %h", cycle, job.name(), job.order,
               message_text(job.expected[job.expected.size() - 2]), model.tree == null ? '0 : model.tree.root());
    end
  endfunction

  function automatic void admit_control(tiller_job job);
    job.admitted = 1;
    job.admit_cycle = cycle;
    job.order = admissions++;
    job.earlier = open_jobs;
    if (job.kind == KIND_CONFIG) begin
      model.configure(job.tree);
      last_control = job.id;
      settle(job);
    end else if (job.kind == KIND_FLUSH) begin
      model.admit_flush(job);
      if (tracing) $display("[%0d] admit %s as %0d with %0d messages", cycle, job.name(), job.order, job.expected.size());
      job.barrier = last_control;
      open_flushes.push_back(job.id);
      last_control = job.id;
    end
  endfunction

  function automatic void beat_taken();
    tiller_job job;
    beats_taken++;
    if (tracing) begin
      $display("[%0d] beat id %0d user %0d last %0d, item %0d, data %h", cycle, current_beat.id, current_beat.user,
               current_beat.last, current_item, current_beat.data[31:0]);
    end
    progress_cycle = cycle;
    beat_ready = 0;
    if (current_item < 0) return;
    job = jobs[current_item];
    if (job.lost) return;
    case (current_role)
      ROLE_HEADER: begin
        job.header_taken = 1;
        job.header_cycle = cycle;
        if (slot_current[job.slot] < 0) admit(job);
      end
      ROLE_CONFIG, ROLE_COMMAND: begin
        job.header_taken = 1;
        job.header_cycle = cycle;
        admit_control(job);
      end
      default: ;
    endcase
  endfunction

  // A release frees the slot, and admits its next job if that header is in.
  function automatic void slot_released(int slot);
    tiller_job job;
    slot_current[slot] = -1;
    for (int i = 0; i < slot_queue[slot].size(); i++) begin
      job = jobs[slot_queue[slot][i]];
      if (job.lost || job.admitted) continue;
      if (job.header_taken) admit(job);
      break;
    end
  endfunction

  function automatic void remove_open(int id);
    foreach (open_jobs[i]) begin
      if (open_jobs[i] == id) begin
        open_jobs.delete(i);
        return;
      end
    end
  endfunction

  function automatic void settle(tiller_job job);
    if (!job.done && !job.lost) open_items--;
    job.done = 1;
  endfunction

  function automatic void lose(tiller_job job);
    if (!job.done && !job.lost) open_items--;
    job.lost = 1;
  endfunction

  // INGRESS DRIVER
  always @(posedge clk) begin
    cycle++;
    rst_history = {rst_history[3:0], !rst_n};
    if (ingress_armed) begin
      if (s_axis_tready && (&rst_history)) fail("s_axis_tready is high while rst_n is low");
      if (s_axis_tready && rst_n && cycle < init_end) begin
        fail($sformatf("s_axis_tready is high %0d cycles after rst_n rose, within the 256-cycle initialization",
                       cycle - (init_end - 256)));
      end
    end
    if (s_axis_tvalid && s_axis_tready) beat_taken();

    if (cycle < ingress_quiet_until) begin
      beat_ready = 0;
    end else if (!beat_ready) begin
      if (unit_beats.size() == 0) schedule();
      if (unit_beats.size() > 0) begin
        current_beat = unit_beats.pop_front();
        current_item = unit_items.pop_front();
        current_role = unit_roles.pop_front();
        beat_ready = 1;
        if (gap_percent > 0 && random_range(0, 99) < gap_percent) gap_left = random_range(1, 3);
      end
    end
    if (gap_left > 0 && !s_axis_tvalid) gap_left--;

    s_axis_tvalid <= beat_ready && gap_left == 0;
    s_axis_tdata <= current_beat.data;
    s_axis_tid <= current_beat.id;
    s_axis_tuser <= current_beat.user;
    s_axis_tlast <= current_beat.last;
  end

  // EGRESS MONITOR
  function automatic bit fits(message_t expected, message_t seen);
    if (expected.kind != seen.kind) return 0;
    case (expected.kind)
      MSG_VERDICT: return expected.slot == seen.slot && expected.job_kind == seen.job_kind
                          && expected.index == seen.index
                          && (expected.pass == EXPECT_EITHER || expected.pass == seen.pass);
      MSG_RELEASE: return expected.slot == seen.slot;
      MSG_WRITE_BACK: return expected.level == seen.level && expected.node == seen.node && expected.digest == seen.digest;
      default: return 1;
    endcase
  endfunction

  // Same message apart from its result (pass bit or digest).
  function automatic bit same_shape(message_t expected, message_t seen);
    if (expected.kind != seen.kind) return 0;
    case (expected.kind)
      MSG_VERDICT: return expected.slot == seen.slot && expected.job_kind == seen.job_kind && expected.index == seen.index;
      MSG_WRITE_BACK: return expected.level == seen.level && expected.node == seen.node;
      default: return fits(expected, seen);
    endcase
  endfunction

  function automatic void close_lost();
    foreach (lost_open[i]) jobs[lost_open[i]].closed = 1;
    lost_open.delete();
  endfunction

  // The first result of a job admitted after a flush or configuration comes
  // after every job that was open when that flush or configuration was admitted.
  function automatic void check_barrier(tiller_job job);
    tiller_job control;
    if (job.barrier < 0 || job.lost) return;
    control = jobs[job.barrier];
    if (control.lost) return;
    foreach (control.earlier[i]) begin
      if (!jobs[control.earlier[i]].released && !jobs[control.earlier[i]].lost) begin
        fail($sformatf("%s sent a result before %s, admitted before %s, was released", job.name(),
                       jobs[control.earlier[i]].name(), control.name()));
      end
    end
    if (control.kind == KIND_FLUSH && !control.done && job.kind != KIND_FLUSH) begin
      fail($sformatf("%s sent a result before the flush done of %s", job.name(), control.name()));
    end
    job.barrier = -1;
  endfunction

  function automatic void consume(tiller_job job, message_t seen);
    message_t expected;
    if (job.position >= job.expected.size()) begin
      fail($sformatf("%s: unexpected %s after its last message", job.name(), message_text(seen)));
      return;
    end
    expected = job.expected[job.position];
    if (!fits(expected, seen)) begin
      fail($sformatf("%s: expected %s, received %s", job.name(), message_text(expected), message_text(seen)));
      if (!same_shape(expected, seen)) return;
    end
    if (seen.kind != MSG_RELEASE) check_barrier(job);
    if (tracing) $display("[%0d] %s: %s", cycle, job.name(), message_text(seen));
    job.position++;
    if (seen.kind == MSG_VERDICT) begin
      job.verdict_seen = 1;
      job.verdict_pass = seen.pass[0];
      job.verdict_cycle = cycle;
      model.verdict_seen(job, expected.pass == EXPECT_EITHER ? seen.pass[0] : expected.pass[0]);
    end
    if (seen.kind == MSG_RELEASE) begin
      job.released = 1;
      job.release_cycle = cycle;
      if (!job.lost) begin
        settle(job);
        remove_open(job.id);
        slot_released(job.slot);
      end
    end
  endfunction

  function automatic void receive_slot_message(message_t seen);
    tiller_job job;
    job = null;
    if (seen.slot >= SLOTS) begin
      fail($sformatf("%s names a slot beyond the engines", message_text(seen)));
      return;
    end
    foreach (lost_open[i]) begin
      if (jobs[lost_open[i]].slot == seen.slot && jobs[lost_open[i]].position < jobs[lost_open[i]].expected.size()) begin
        if (same_shape(jobs[lost_open[i]].expected[jobs[lost_open[i]].position], seen)) begin
          job = jobs[lost_open[i]];
          break;
        end
      end
    end
    if (job == null) begin
      if (slot_current[seen.slot] < 0) begin
        fail($sformatf("%s for a slot that holds no job", message_text(seen)));
        return;
      end
      job = jobs[slot_current[seen.slot]];
      close_lost();
    end
    consume(job, seen);
  endfunction

  function automatic void receive_update_write_back(message_t seen);
    tiller_job job;
    tiller_job reader;
    int candidates [$];
    job = null;
    candidates = {lost_open, open_jobs};
    foreach (candidates[i]) begin
      tiller_job other;
      other = jobs[candidates[i]];
      if (other.kind != KIND_UPDATE || other.position >= other.expected.size()) continue;
      if (same_shape(other.expected[other.position], seen)) begin
        job = other;
        break;
      end
    end
    if (job == null) begin
      foreach (candidates[i]) begin
        foreach (jobs[candidates[i]].expected[k]) begin
          if (same_shape(jobs[candidates[i]].expected[k], seen)) begin
            fail($sformatf("%s: %s out of order", jobs[candidates[i]].name(), message_text(seen)));
            return;
          end
        end
      end
      fail($sformatf("unexpected %s", message_text(seen)));
      return;
    end
    if (!job.lost) close_lost();
    foreach (open_jobs[i]) begin
      reader = jobs[open_jobs[i]];
      if (reader.kind != KIND_VERIFY || reader.order > job.order || reader.verdict_seen) continue;
      if (model.depth != job.depth) continue;
      if (((1 << job.depth) + reader.index) >> (job.depth - seen.level + 1)
          == ((1 << job.depth) + job.index) >> (job.depth - seen.level + 1)) begin
        fail($sformatf("%s wrote level %0d before the verdict of %s, admitted earlier on the same pair",
                       job.name(), seen.level, reader.name()));
      end
    end
    consume(job, seen);
  endfunction

  function automatic tiller_job oldest_flush();
    foreach (lost_open[i]) if (jobs[lost_open[i]].kind == KIND_FLUSH) return jobs[lost_open[i]];
    if (open_flushes.size() > 0) return jobs[open_flushes[0]];
    return null;
  endfunction

  function automatic void receive_flush_message(message_t seen);
    tiller_job job;
    int found;
    job = oldest_flush();
    if (job == null) begin
      fail($sformatf("%s with no flush in progress", message_text(seen)));
      return;
    end
    if (!job.lost) close_lost();
    if (job.position == 0 && !job.lost) begin
      foreach (job.earlier[i]) begin
        if (!jobs[job.earlier[i]].released && !jobs[job.earlier[i]].lost) begin
          fail($sformatf("%s sent %s before %s, admitted earlier, was released", job.name(), message_text(seen),
                         jobs[job.earlier[i]].name()));
        end
      end
    end
    found = -1;
    foreach (job.expected[k]) begin
      if (!job.received[k] && same_shape(job.expected[k], seen)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: unexpected %s", job.name(), message_text(seen)));
      return;
    end
    if (!fits(job.expected[found], seen)) begin
      fail($sformatf("%s: expected %s, received %s", job.name(), message_text(job.expected[found]), message_text(seen)));
    end
    if (seen.kind == MSG_FLUSH_DONE) begin
      foreach (job.expected[k]) begin
        if (!job.received[k] && k != found) begin
          fail($sformatf("%s: flush done before %s", job.name(), message_text(job.expected[k])));
        end
      end
      settle(job);
      job.released = 1;
      job.release_cycle = cycle;
      if (job.lost) begin
        foreach (lost_open[i]) if (lost_open[i] == job.id) begin
          lost_open.delete(i);
          break;
        end
      end else begin
        void'(open_flushes.pop_front());
      end
    end
    job.received[found] = 1;
    job.position++;
  endfunction

  function automatic void receive(message_t seen);
    messages_taken++;
    progress_cycle = cycle;
    case (seen.kind)
      MSG_VERDICT, MSG_RELEASE: receive_slot_message(seen);
      MSG_WRITE_BACK: begin
        if (seen.level >= 9) receive_update_write_back(seen);
        else receive_flush_message(seen);
      end
      default: receive_flush_message(seen);
    endcase
  endfunction

  function automatic void decode(logic [63:0] message_words [$]);
    message_t seen;
    logic [63:0] first;
    first = message_words[0];
    seen = '0;
    seen.kind = first[63:62];
    case (seen.kind)
      MSG_VERDICT: begin
        seen.slot = first[61:57];
        seen.job_kind = first[56:55];
        seen.pass = {1'b0, first[54]};
        seen.index = first[11:0];
        if (first[53:12] != 0) fail($sformatf("verdict word %h has bits set outside its fields", first));
      end
      MSG_WRITE_BACK: begin
        seen.level = first[51:48];
        seen.node = first[12:0];
        seen.digest = {message_words[1], message_words[2], message_words[3], message_words[4]};
        if (first[61:52] != 0 || first[47:13] != 0) fail($sformatf("write-back word %h has bits set outside its fields", first));
        if (seen.level > 12 || level_of(int'(seen.node)) != int'(seen.level)) begin
          fail($sformatf("write-back word %h: node %0d is not at level %0d", first, seen.node, seen.level));
        end
      end
      MSG_RELEASE: begin
        seen.slot = first[61:57];
        if (first[56:0] != 0) fail($sformatf("release word %h has bits set outside its fields", first));
      end
      default: begin
        if (first[61:0] != 0) fail($sformatf("flush-done word %h has bits set outside its kind", first));
      end
    endcase
    receive(seen);
  endfunction

  function automatic void take_word();
    int length;
    words_taken++;
    if (ready_mode == READY_COUNT && ready_budget > 0) ready_budget--;
    if (restart_pending && !crst_history[0]) begin
      restarted = words;
      if (fifo_emptied) restarted.delete();
      if (words.size() > 0) restarts++;
      words.delete();
      restart_pending = 0;
      fifo_emptied = 0;
    end
    words.push_back(m_axis_tdata);
    if (tracing) begin
      $display("[%0d/%0d] word %h user %0d last %0d position %0d", cycle, ccycle, m_axis_tdata, m_axis_tuser, m_axis_tlast,
               words.size() - 1);
    end
    if (m_axis_tuser != words[0][63:62]) begin
      fail($sformatf("m_axis_tuser %0d on word %0d of a message of kind %0d", m_axis_tuser, words.size() - 1, words[0][63:62]));
    end
    if (restarted.size() >= words.size() && restarted[words.size() - 1] != m_axis_tdata) begin
      fail($sformatf("after crst_n, word %0d is %h where the message in progress had %h", words.size() - 1, m_axis_tdata,
                     restarted[words.size() - 1]));
    end
    length = words[0][63:62] == MSG_WRITE_BACK ? 5 : 1;
    if (m_axis_tlast != (words.size() == length)) begin
      fail($sformatf("m_axis_tlast is %0d on word %0d of a %0d-word message", m_axis_tlast, words.size() - 1, length));
    end
    if (words.size() == length || m_axis_tlast) begin
      if (words.size() == length) decode(words);
      words.delete();
      restarted.delete();
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return random_range(0, 99) < ready_percent;
      default: return ready_budget > 0;
    endcase
  endfunction

  always @(posedge cclk) begin
    ccycle++;
    crst_history = {crst_history[3:0], !crst_n};
    if (monitor_armed) begin
      if ((&crst_history) && m_axis_tvalid) fail("m_axis_tvalid is high while crst_n is low");
      if (!m_axis_tvalid && m_axis_tlast !== 1'b0) fail("m_axis_tlast is not low while m_axis_tvalid is low");
      if (last_valid && !last_ready && crst_history == 0) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its word was taken");
        else if (m_axis_tdata != last_data || m_axis_tuser != last_user || m_axis_tlast != last_tlast) begin
          fail($sformatf("m_axis word changed from %h to %h before it was taken", last_data, m_axis_tdata));
        end
      end
      if (crst_history[0]) restart_pending = 1;
      if (m_axis_tvalid && m_axis_tready) take_word();
      if (close_lost_at > 0 && ccycle >= close_lost_at) begin
        close_lost();
        close_lost_at = 0;
      end
    end
    last_valid = m_axis_tvalid;
    last_ready = m_axis_tready;
    last_data = m_axis_tdata;
    last_user = m_axis_tuser;
    last_tlast = m_axis_tlast;
    m_axis_tready <= next_ready();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s did not finish within %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (cycle - progress_cycle > 40000) begin
      fail($sformatf("watchdog: no beat taken and no message for %0d cycles", cycle - progress_cycle));
      finish_run();
    end
  end

  // RESETS
  // Every item in flight is lost to a core reset. Complete messages of lost
  // jobs may still leave the FIFO, unless both resets emptied it.
  function automatic void core_reset_seen(bit both);
    foreach (jobs[i]) begin
      if (jobs[i].lost || jobs[i].done) continue;
      lose(jobs[i]);
      if (jobs[i].admitted && jobs[i].kind != KIND_CONFIG && jobs[i].kind != KIND_DISCARD) lost_open.push_back(i);
    end
    open_jobs.delete();
    open_flushes.delete();
    foreach (slot_queue[slot]) begin
      slot_head[slot] = slot_queue[slot].size();
      slot_current[slot] = -1;
      owed_fetches[slot].delete();
    end
    control_head = controls.size();
    prompt_jobs.delete();
    unit_beats.delete();
    unit_items.delete();
    unit_roles.delete();
    beat_ready = 0;
    current_item = -1;
    gap_left = 0;
    ingress_quiet_until = cycle + 5;
    last_control = -1;
    model.reset_core();
    fabric_depth = 12;
    if (both) begin
      fifo_emptied = 1;
      close_lost_at = ccycle + 8;
    end
  endfunction

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_reset_seen(0);
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    init_end = cycle + 256;
  endtask

  task automatic cache_reset(int cycles);
    @(posedge cclk);
    #(cclk_period * 0.3);
    crst_n = 1'b0;
    repeat (cycles) @(posedge cclk);
    #(cclk_period * 0.3);
    crst_n = 1'b1;
  endtask

  // Both low together for at least the given number of cycles of each clock.
  task automatic both_resets(int cycles);
    rst_n = 1'b0;
    crst_n = 1'b0;
    core_reset_seen(1);
    fork
      repeat (cycles) @(posedge clk);
      repeat (cycles) @(posedge cclk);
    join
    #(clk_period * 0.3);
    rst_n = 1'b1;
    crst_n = 1'b1;
    init_end = cycle + 256;
  endtask

  // WAITING
  function automatic bit all_done();
    return open_items == 0 && unit_beats.size() == 0 && !beat_ready;
  endfunction

  task automatic wait_quiet(int settle = 200);
    while (!all_done()) @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_verdict(int id);
    while (!jobs[id].verdict_seen && !jobs[id].lost) @(posedge clk);
  endtask

  task automatic wait_done(int id);
    while (!jobs[id].done && !jobs[id].lost) @(posedge clk);
  endtask

  function automatic void check_complete();
    foreach (jobs[i]) begin
      if (jobs[i].lost) continue;
      if (jobs[i].kind == KIND_DISCARD || jobs[i].kind == KIND_CONFIG) begin
        if (!jobs[i].sent) fail($sformatf("%s was never sent", jobs[i].name()));
        continue;
      end
      if (!jobs[i].admitted) begin
        fail($sformatf("%s was never admitted", jobs[i].name()));
      end else if (jobs[i].position < jobs[i].expected.size()) begin
        if (jobs[i].kind == KIND_FLUSH) begin
          foreach (jobs[i].expected[k]) begin
            if (!jobs[i].received[k]) begin
              fail($sformatf("%s: %s never arrived", jobs[i].name(), message_text(jobs[i].expected[k])));
              break;
            end
          end
        end else begin
          fail($sformatf("%s: %s never arrived", jobs[i].name(), message_text(jobs[i].expected[jobs[i].position])));
        end
      end
    end
    if (words.size() > 0) fail($sformatf("an egress message stopped after %0d words", words.size()));
  endfunction

  // An outcome that the interface note leaves to timing is a fault of the test.
  function automatic void expect_determined(int id);
    if (!jobs[id].admitted) return;
    if (jobs[id].undetermined) fail($sformatf("test: %s has an outcome the model cannot determine", jobs[id].name()));
    foreach (jobs[id].expected[k]) begin
      if (jobs[id].expected[k].kind == MSG_VERDICT && jobs[id].expected[k].pass == EXPECT_EITHER) begin
        fail($sformatf("test: the verdict of %s depends on cache timing", jobs[id].name()));
      end
    end
  endfunction

  function automatic void expect_verdict(int id, int pass);
    foreach (jobs[id].expected[k]) begin
      if (jobs[id].expected[k].kind == MSG_VERDICT && jobs[id].expected[k].pass != pass) begin
        fail($sformatf("test: the model expects %s from %s", jobs[id].expected[k].pass == EXPECT_PASS ? "PASS" :
                       jobs[id].expected[k].pass == EXPECT_FAIL ? "FAIL" : "either verdict", jobs[id].name()));
      end
    end
  endfunction

  // Verdicts that a test is written around, checked once the jobs are admitted.
  int planned_ids [$];
  int planned_pass [$];

  function automatic void plan(int id, int pass);
    planned_ids.push_back(id);
    planned_pass.push_back(pass);
  endfunction

  function automatic void check_plan();
    foreach (planned_ids[i]) begin
      if (jobs[planned_ids[i]].lost) continue;
      if (!jobs[planned_ids[i]].admitted) continue;
      expect_determined(planned_ids[i]);
      expect_verdict(planned_ids[i], planned_pass[i]);
    end
    planned_ids.delete();
    planned_pass.delete();
  endfunction

  // START
  task automatic start_up();
    rst_n = 1'b0;
    crst_n = 1'b0;
    core_reset_seen(1);
    fork
      repeat (16) @(posedge clk);
      repeat (16) @(posedge cclk);
    join
    $asserton;
    #(clk_period * 0.3);
    rst_n = 1'b1;
    crst_n = 1'b1;
    init_end = cycle + 256;
    ingress_armed = 1;
    @(posedge cclk);
    monitor_armed = 1;
  endtask

  // LEAF SELECTION
  // Levels that a verify of the leaf installs in an empty cache: a level is
  // skipped when the verify's own pending lines hold both ways of its set.
  function automatic int cold_installs(int depth, int leaf);
    int ways [CACHE_SETS];
    int mask;
    int pair;
    foreach (ways[i]) ways[i] = 0;
    mask = 0;
    for (int level = depth; level >= 9; level--) begin
      pair = ((1 << depth) + leaf) >> (depth - level + 1);
      if (ways[pair % CACHE_SETS] < 2) begin
        ways[pair % CACHE_SETS]++;
        mask |= 1 << level;
      end
    end
    return mask;
  endfunction

  bit set_taken [CACHE_SETS];

  function automatic bit sets_free(int depth, int leaf);
    for (int level = depth; level >= 9; level--) begin
      if (set_taken[(((1 << depth) + leaf) >> (depth - level + 1)) % CACHE_SETS]) return 0;
    end
    return 1;
  endfunction

  function automatic void take_sets(int depth, int leaf);
    for (int level = depth; level >= 9; level--) begin
      set_taken[(((1 << depth) + leaf) >> (depth - level + 1)) % CACHE_SETS] = 1;
    end
  endfunction

  bit subtree_taken [256];

  // First leaf from start (stepping by stride) in an unused level-8 subtree
  // whose cache sets are unused and whose cold installs match the mask (-1: any).
  function automatic int find_leaf(int depth, int start, int stride, int mask);
    int leaf;
    for (int step = 0; step < (1 << depth); step++) begin
      leaf = (start + step * stride) % (1 << depth);
      if (subtree_taken[leaf >> (depth - 8)]) continue;
      if (!sets_free(depth, leaf)) continue;
      if (mask >= 0 && cold_installs(depth, leaf) != mask) continue;
      subtree_taken[leaf >> (depth - 8)] = 1;
      take_sets(depth, leaf);
      return leaf;
    end
    fail($sformatf("test: no leaf at depth %0d with install mask %h", depth, mask));
    return start;
  endfunction

  function automatic void clear_choices();
    foreach (set_taken[i]) set_taken[i] = 0;
    foreach (subtree_taken[i]) subtree_taken[i] = 0;
  endfunction

  // TESTS
  // TEST HELPERS
  task automatic take_words(int count);
    ready_budget = count;
    ready_mode = READY_COUNT;
    while (ready_budget > 0) @(posedge cclk);
  endtask

  // Reads single words until the next word on m_axis starts a write-back.
  task automatic step_to_write_back(output bit found);
    longint waited;
    found = 0;
    waited = 0;
    while (waited < 20000) begin
      @(posedge cclk);
      waited++;
      if (ready_mode == READY_COUNT && ready_budget > 0) continue;
      if (m_axis_tvalid && words.size() == 0 && m_axis_tdata[63:62] == MSG_WRITE_BACK) begin
        found = 1;
        return;
      end
      if (m_axis_tvalid) take_words(1);
    end
  endtask

  task automatic drain(int settle = 300);
    longint seen;
    ready_mode = READY_HIGH;
    seen = -1;
    while (seen != words_taken) begin
      seen = words_taken;
      repeat (settle) @(posedge cclk);
    end
  endtask

  function automatic void bind_version(int id, tiller_tree source, int version);
    tiller_job job;
    job = jobs[id];
    job.tree = source;
    job.bound = 1;
    job.version = version;
    job.beats = source.block(job.index, version);
    job.old_digest = source.leaf_digest_of(job.index);
    for (int level = job.depth; level >= 9; level--) begin
      job.siblings[job.depth - level] = source.sibling(level, job.index);
      if (job.forge_levels[level]) job.siblings[job.depth - level] = forge(job.siblings[job.depth - level]);
    end
  endfunction

  function automatic int levels(int low, int high);
    int mask;
    mask = 0;
    for (int level = low; level <= high; level++) mask |= 1 << level;
    return mask;
  endfunction

  function automatic int pair_of(int depth, int level, int leaf);
    return ((1 << depth) + leaf) >> (depth - level + 1);
  endfunction

  // Every two slots meet once on one pair: a verify, then an update of the
  // leaf beside it. Each round pairs slot SLOTS - 1 with slot r and mirrors the
  // others about r, so eleven rounds meet every two slots. The lower slot is
  // admitted first in every other meeting, and order 1 swaps the two slots of
  // each meeting. The verify's node fetch is held back until well after the
  // update is ready to write the pair.
  task automatic meet_slots(int order);
    tiller_tree tree;
    int meeting_leaf [$];
    int leaves [$];
    int verifies [$];
    int updates [$];
    int one;
    int other;
    int first;
    int id;
    longint low;
    longint high;

    clear_choices();
    for (int n = 0; n < SLOTS * (SLOTS - 1) / 2; n++) meeting_leaf.push_back(find_leaf(9, 7 * n, 1, -1) & ~1);
    foreach (meeting_leaf[n]) begin
      leaves.push_back(meeting_leaf[n]);
      leaves.push_back(meeting_leaf[n] ^ 1);
    end
    tree = new(9, 64'(seed) * 67 + 5, leaves);
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet(20);
    for (int round = 0; round < SLOTS - 1; round++) begin
      for (int k = 0; k < SLOTS / 2; k++) begin
        one = k == 0 ? SLOTS - 1 : (round + k) % (SLOTS - 1);
        other = k == 0 ? round : (round + SLOTS - 1 - k) % (SLOTS - 1);
        first = (one < other) == ((round + k + order) % 2 == 0) ? one : other;
        id = verify(first, meeting_leaf[round * SLOTS / 2 + k]);
        jobs[id].fetch_delay = 5000;
        plan(id, EXPECT_PASS);
        verifies.push_back(id);
        id = update(one + other - first, meeting_leaf[round * SLOTS / 2 + k] ^ 1);
        jobs[id].start_after = verifies[$];
        jobs[id].start_offset = 16 * k;
        plan(id, EXPECT_PASS);
        updates.push_back(id);
      end
      wait_quiet(20);
      check_plan();
    end
    void'(flush());
    wait_quiet();

    // An update that writes long after its verify's verdict was never held by it.
    low = cycle_limit;
    high = 0;
    foreach (verifies[i]) begin
      longint gap;
      gap = jobs[updates[i]].verdict_cycle - jobs[verifies[i]].verdict_cycle;
      if (gap < low) low = gap;
      if (gap > high) high = gap;
      if (gap > 200) fail($sformatf("test: %s came to its write after %s had finished", jobs[updates[i]].name(),
                                    jobs[verifies[i]].name()));
    end
    $display("%0d slot meetings in order %0d: update verdict %0d to %0d cycles after the verify verdict", verifies.size(),
             order, low, high);
  endtask

  // WORKLOAD: warm cache at D = 9, every slot busy
  task automatic test_workload(bit mixed);
    int leaves [$];
    int warm [$];
    int measured [$];
    int rounds;
    int id;
    tiller_tree tree;
    longint window_start;
    longint window_end;
    longint compressions;
    longint blocks;
    real occupancy;

    for (int slot = 0; slot < SLOTS; slot++) leaves.push_back(32 * slot + 7);
    tree = new(9, 64'(seed) * 3 + 1, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_all();
    // The warm-up starts once every pair is filled, so that all slots begin
    // their measured jobs within a few result slots of each other.
    wait_quiet(20);
    for (int slot = 0; slot < SLOTS; slot++) warm.push_back(verify(slot, leaves[slot]));
    rounds = mixed ? 4 : 3;
    for (int round = 0; round < rounds; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (mixed && round == slot % 4) id = update(slot, leaves[slot]);
        else id = verify(slot, leaves[slot]);
        measured.push_back(id);
        plan(id, EXPECT_PASS);
      end
    end
    wait_quiet();
    check_plan();

    window_start = jobs[warm[0]].release_cycle;
    foreach (warm[i]) if (jobs[warm[i]].release_cycle < window_start) window_start = jobs[warm[i]].release_cycle;
    window_end = 0;
    compressions = 0;
    blocks = 0;
    foreach (measured[i]) begin
      if (jobs[measured[i]].release_cycle > window_end) window_end = jobs[measured[i]].release_cycle;
      if (jobs[measured[i]].compressions < 0) fail($sformatf("test: %s took an undetermined path", jobs[measured[i]].name()));
      compressions += jobs[measured[i]].compressions;
      blocks++;
    end
    occupancy = compressions * 65.0 / (SLOTS * (window_end - window_start));
    $display("window from cycle %0d to %0d: %0d jobs, engine occupancy %0.4f", window_start, window_end, blocks, occupancy);
    $display("FIGURE compressions %0d", compressions);
    $display("FIGURE block_bytes %0d", 4096 * blocks);
    $display("FIGURE workload_cycles %0d", window_end - window_start);
    $display("FIGURE engines %0d", SLOTS);

    if (mixed) begin
      void'(flush());
      wait_quiet();
    end
  endtask

  // BACKPRESSURE: m_axis_tready low for 10,000 cycles under updates
  task automatic test_backpressure();
    int leaves [$];
    tiller_tree tree;
    longint low_start;
    longint words_before;

    for (int slot = 0; slot < SLOTS; slot++) leaves.push_back(256 * slot + 19);
    tree = new(12, 64'(seed) * 5 + 2, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet();

    ready_mode = READY_LOW;
    low_start = ccycle;
    words_before = words_taken;
    for (int slot = 0; slot < SLOTS; slot++) plan(update(slot, leaves[slot]), EXPECT_PASS);
    for (int slot = 0; slot < SLOTS; slot++) plan(verify(slot, leaves[slot]), EXPECT_PASS);
    for (int slot = 0; slot < SLOTS; slot += 2) plan(update(slot, leaves[slot]), EXPECT_PASS);
    while (ccycle < low_start + 10000) @(posedge cclk);
    if (words_taken != words_before) fail("words left m_axis while m_axis_tready was low");
    ready_percent = 60;
    ready_mode = READY_RANDOM;
    wait_quiet();
    check_plan();
    void'(flush());
    wait_quiet();
  endtask

  // RESET_CORE: rst_n alone with a full FIFO, during write-back reads and writes
  task automatic test_reset_core();
    int leaves [$];
    tiller_tree tree;
    tiller_tree trial_tree;
    longint words_before;
    longint words_after;
    bit found;
    int update_id;
    int flush_id;

    for (int slot = 0; slot < SLOTS; slot++) leaves.push_back(256 * slot + 37);
    tree = new(12, 64'(seed) * 7 + 3, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet();

    // Updates fill the FIFO while m_axis_tready is low.
    ready_mode = READY_LOW;
    for (int slot = 0; slot < SLOTS; slot++) void'(update(slot, leaves[slot]));
    wait_cycles(4225 + 3000);
    if (!m_axis_tvalid) fail("the egress FIFO is empty after 7,000 cycles of updates with m_axis_tready low");
    words_before = words_taken;
    core_reset(16);

    // Core resets while write-back words leave on m_axis: the read side goes on.
    for (int position = 0; position < 5; position++) begin
      step_to_write_back(found);
      if (!found) begin
        fail("no write-back left in the FIFO for the read-side sweep");
        break;
      end
      if (position > 0) take_words(position);
      fork
        core_reset(16 + 3 * position);
        take_words(3);
      join
      ready_mode = READY_LOW;
      wait_cycles(20);
    end
    drain();
    words_after = words_taken - words_before;
    $display("%0d words left the FIFO after the first core reset", words_after);
    if (words_after < 56) begin
      fail($sformatf("only %0d words left the FIFO after rst_n alone; complete messages of a full FIFO were lost", words_after));
    end

    // A configuration waits on the bus through the reset and its initialization.
    fork
      core_reset(16);
      begin
        wait_cycles(6);
        void'(configure(tree));
      end
    join
    ready_mode = READY_HIGH;
    pin_fill_paths(leaves);
    for (int slot = 0; slot < 4; slot++) plan(verify(slot, leaves[slot]), EXPECT_PASS);
    wait_quiet();
    check_plan();

    // Core resets swept over the write of a flush write-back into the FIFO.
    auto_slots = SLOTS - 1;
    for (int trial = 0; trial < sweep_points; trial++) begin
      trial_tree = new(9, 64'(seed) + 64'(trial) * 11, '{5});
      ready_mode = READY_LOW;
      void'(configure(trial_tree));
      pin_fill_paths('{5});
      update_id = update(SLOTS - 1, 5);
      flush_id = flush();
      while (!jobs[update_id].admitted) @(posedge clk);
      wait_cycles(7000);
      words_before = words_taken;
      take_words(5);
      wait_cycles(trial);
      core_reset(16);
      drain();
      words_after = words_taken - words_before - 5;
      if (words_after < 58) begin
        fail($sformatf("trial %0d: %0d words left the FIFO after rst_n, 58 complete ones were in it", trial, words_after));
      end
    end

    auto_slots = SLOTS;
    void'(configure(tree));
    pin_fill_paths(leaves);
    for (int slot = 0; slot < 4; slot++) plan(update(slot, leaves[slot]), EXPECT_PASS);
    wait_quiet();
    check_plan();
  endtask

  // RESET_CACHE: crst_n alone in traffic and swept over write-back words
  task automatic test_reset_cache();
    int leaves [$];
    tiller_tree tree;
    bit found;
    bit running;

    for (int i = 0; i < 4; i++) leaves.push_back(1024 * i + 77);
    tree = new(12, 64'(seed) * 11 + 5, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet();

    // Cache resets of minimum and longer length while updates run.
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 4; i++) plan(update(i, leaves[i]), EXPECT_PASS);
    for (int i = 0; i < 4; i++) plan(verify(4 + i, leaves[i] ^ 0), EXPECT_PASS);
    running = 1;
    fork
      begin
        while (running) begin
          wait_cycles(random_range(300, 900));
          if (running) cache_reset(random_range(0, 1) == 0 ? 16 : random_range(17, 40));
        end
      end
      begin
        wait_quiet();
        running = 0;
      end
    join
    check_plan();
    $display("%0d messages restarted after crst_n", restarts);

    // A flush fills the FIFO with write-backs; a cache reset is swept over them.
    ready_mode = READY_LOW;
    void'(flush());
    wait_cycles(2000);
    for (int point = 0; point < sweep_points; point++) begin
      step_to_write_back(found);
      if (!found) begin
        fail("no write-back left in the FIFO for the cache reset sweep");
        break;
      end
      ready_mode = READY_HIGH;
      repeat (point) @(posedge cclk);
      cache_reset(16);
      take_words(5);
      ready_mode = READY_LOW;
      wait_cycles(10);
    end
    drain();
    wait_quiet();
    $display("%0d messages restarted after crst_n", restarts);

    for (int i = 0; i < 4; i++) plan(verify(i, leaves[i]), EXPECT_PASS);
    wait_quiet();
    check_plan();
  endtask

  // RESET_BOTH: both resets from a random start and swept over write-back words
  // Each trial's configuration is created during the previous reset, so that
  // it waits on the bus for the first cycle after the reset ends.
  task automatic test_reset_both();
    tiller_tree tree;
    bit found;
    int position;
    longint waited;

    start_up();
    wait_cycles(400);
    if (messages_taken != 0) fail("messages left the FIFO after both resets from a random start");

    tree = new(9, 64'(seed) * 13, '{5, 300});
    void'(configure(tree));
    for (int trial = 0; trial <= sweep_points; trial++) begin
      ready_mode = READY_HIGH;
      pin_fill_paths('{5, 300});
      void'(update(SLOTS - 2, 5));
      void'(update(SLOTS - 1, 300));
      position = trial % 5;
      found = 0;
      waited = 0;
      while (!found && waited < 30000) begin
        @(posedge cclk);
        waited++;
        if (position == 0) found = m_axis_tvalid && words.size() == 0 && m_axis_tdata[63:62] == MSG_WRITE_BACK;
        else found = words.size() == position && words[0][63:62] == MSG_WRITE_BACK;
      end
      if (!found) fail($sformatf("trial %0d: no write-back came", trial));
      #(cclk_period * 0.2);
      tree = new(trial < sweep_points ? 9 : 12, 64'(seed) * 13 + 64'(trial) + 1, '{5, 300});
      if (trial < sweep_points) begin
        fork
          both_resets(16);
          begin
            wait_cycles(6);
            void'(configure(tree));
          end
        join
      end else begin
        // staggered: core first, cache later, overlapping by more than 16 cycles of each
        rst_n = 1'b0;
        core_reset_seen(1);
        wait_cycles(5);
        crst_n = 1'b0;
        fork
          repeat (20) @(posedge clk);
          repeat (20) @(posedge cclk);
        join
        crst_n = 1'b1;
        void'(configure(tree));
        wait_cycles(7);
        rst_n = 1'b1;
        init_end = cycle + 256;
      end
      if (trial == sweep_points) break;
      wait_cycles(300);
    end

    pin_fill_paths('{5, 300});
    plan(verify(0, 5), EXPECT_PASS);
    plan(update(1, 300), EXPECT_PASS);
    wait_quiet();
    check_plan();
  endtask

  // FORGED: updates with forged content at cached and uncached levels
  // A cold verify of leaf 0 installs levels 12 and 11 only, because its four
  // pairs share set 0 and its own pending lines hold both ways; leaf 4092
  // installs levels 12 to 10 the same way in sets 126 and 127.
  task automatic test_forged();
    tiller_tree tree;
    tiller_tree second;
    int a;
    int b;
    int cold [5];
    int evict [3];
    int leaves [$];
    int id;
    int candidate;
    bit good;

    clear_choices();
    a = find_leaf(12, 0, 1, levels(11, 12));
    b = find_leaf(12, 4092, 1, levels(10, 12));
    for (int i = 0; i < 5; i++) cold[i] = find_leaf(12, 300 + 600 * i, 3, -1);
    // three leaves whose level-12 pairs share a set, so that installs evict
    candidate = 1500;
    good = 0;
    while (!good && candidate < 3000) begin
      candidate += 5;
      good = !subtree_taken[candidate >> 4] && !subtree_taken[(candidate + 256) >> 4]
             && !subtree_taken[(candidate + 512) >> 4] && sets_free(12, candidate);
      for (int k = 1; k < 3 && good; k++) begin
        for (int level = 11; level >= 9; level--) begin
          if (set_taken[pair_of(12, level, candidate + 256 * k) % CACHE_SETS]) good = 0;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      evict[k] = candidate + 256 * k;
      subtree_taken[evict[k] >> 4] = 1;
      take_sets(12, evict[k]);
    end
    leaves = '{a, a ^ 1, b};
    foreach (cold[i]) leaves.push_back(cold[i]);
    foreach (evict[i]) leaves.push_back(evict[i]);
    $display("leaves: cached at 12-11 %0d, at 12-10 %0d, cold %0d %0d %0d %0d %0d, evicting %0d %0d %0d",
             a, b, cold[0], cold[1], cold[2], cold[3], cold[4], evict[0], evict[1], evict[2]);
    tree = new(12, 64'(seed) * 19 + 7, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);

    // cold cache: a forged sibling at each level, and a forged old digest
    plan(verify(-1, a), EXPECT_PASS);
    plan(verify(-1, b), EXPECT_PASS);
    for (int i = 0; i < 4; i++) begin
      id = update(-1, cold[i]);
      jobs[id].forge_levels = 1 << (12 - i);
      plan(id, EXPECT_FAIL);
    end
    id = update(-1, cold[4]);
    jobs[id].forge_old = 1;
    plan(id, EXPECT_FAIL);
    foreach (evict[i]) plan(verify(-1, evict[i]), EXPECT_PASS);

    // forged siblings at the levels that the verifies left uncached, and at a cached one
    id = update(-1, a);
    jobs[id].forge_levels = 1 << 10;
    plan(id, EXPECT_FAIL);
    id = update(-1, b);
    jobs[id].forge_levels = 1 << 9;
    plan(id, EXPECT_FAIL);
    foreach (evict[i]) plan(update(-1, evict[i]), EXPECT_PASS);
    foreach (cold[i]) plan(verify(-1, cold[i]), EXPECT_PASS);
    id = update(-1, a);
    jobs[id].forge_levels = 1 << 9;
    plan(id, EXPECT_FAIL);
    id = update(-1, b);
    jobs[id].forge_levels = 1 << 11;
    plan(id, EXPECT_FAIL);
    id = update(-1, evict[0]);
    jobs[id].forge_levels = 1 << 12;
    plan(id, EXPECT_FAIL);

    // the cache and the tree are unchanged by the failed updates
    id = verify(-1, a);
    jobs[id].forge_levels = levels(9, 11);
    plan(id, EXPECT_PASS);
    id = verify(-1, a ^ 1);
    jobs[id].forge_levels = levels(9, 11);
    plan(id, EXPECT_PASS);
    id = verify(-1, a);
    bind_version(id, tree, 1);
    plan(id, EXPECT_FAIL);
    id = verify(-1, b);
    jobs[id].forge_levels = levels(9, 10);
    plan(id, EXPECT_PASS);
    plan(verify(-1, evict[1]), EXPECT_PASS);
    id = verify(-1, evict[2]);
    bind_version(id, tree, 0);
    plan(id, EXPECT_FAIL);
    plan(pin_fill(-1, 1), EXPECT_PASS);

    // a passing update, then a replay of the block it replaced
    plan(update(-1, b), EXPECT_PASS);
    plan(verify(-1, b), EXPECT_PASS);
    id = verify(-1, b);
    bind_version(id, tree, 0);
    plan(id, EXPECT_FAIL);
    wait_quiet();
    check_plan();

    // a new root in mid-traffic, then replays of the old tree's blocks
    plan(verify(-1, b), EXPECT_PASS);
    plan(verify(-1, cold[1]), EXPECT_PASS);
    plan(verify(-1, cold[0]), EXPECT_PASS);
    second = new(12, 64'(seed) * 23 + 9, '{a, b});
    void'(configure(second));
    pin_fill_paths('{a, b});
    id = verify(-1, a);
    bind_version(id, tree, tree.version[a]);
    plan(id, EXPECT_FAIL);
    id = verify(-1, b);
    bind_version(id, tree, tree.version[b]);
    plan(id, EXPECT_FAIL);
    plan(verify(-1, a), EXPECT_PASS);
    plan(verify(-1, b), EXPECT_PASS);
    wait_quiet();
    check_plan();
  endtask

  // PINFILL: back-to-back pin fills, jobs right behind them, hits at every level
  task automatic test_pinfill();
    tiller_tree tree;
    tiller_tree second;
    int leaves [$];
    int subjects [$];
    int id;
    int slot;
    int probe;
    int fresh;
    int pairs [$];
    bit clash;
    int m_id;
    int low_pair;
    int probes [$];

    // D = 9: level-8 pairs from 128 to 255, left and right children
    for (int k = 0; k < 15; k++) leaves.push_back(32 * k + (k % 2 == 0 ? 0 : 3));
    leaves.push_back(510);
    // leaves beside leaves[3] and leaves[7] under the same level-8 pair, never cached
    probes = '{leaves[3] ^ 2, leaves[7] ^ 2};
    tree = new(9, 64'(seed) * 29 + 1, {leaves, probes});
    start_up();
    void'(configure(tree));
    slot = 0;
    for (int pair = 1; pair < 256; pair++) begin
      void'(pin_fill(slot, pair));
      slot = (slot + 1) % (SLOTS - 2);
      if (pair == pair_of(9, 8, leaves[2])) plan(update(SLOTS - 2, leaves[2]), EXPECT_PASS);
      if (pair == pair_of(9, 8, leaves[5])) plan(verify(SLOTS - 1, leaves[5]), EXPECT_PASS);
      if (pair == pair_of(9, 8, leaves[9])) plan(update(SLOTS - 2, leaves[9]), EXPECT_PASS);
      if (pair == pair_of(9, 8, leaves[12])) plan(verify(SLOTS - 1, leaves[12]), EXPECT_PASS);
    end
    foreach (leaves[i]) begin
      if (i != 2 && i != 9) plan(verify(i % (SLOTS - 2), leaves[i]), EXPECT_PASS);
    end
    wait_quiet();
    check_plan();

    // a failed fill leaves its pair invalid and fails its children's fills
    id = pin_fill(0, pair_of(9, 8, leaves[3]));
    jobs[id].forge_left = 1;
    plan(id, EXPECT_FAIL);
    plan(verify(1, probes[0]), EXPECT_FAIL);
    plan(pin_fill(2, pair_of(9, 8, leaves[3])), EXPECT_PASS);
    plan(verify(3, probes[0]), EXPECT_PASS);
    low_pair = pair_of(9, 5, leaves[7]);
    id = pin_fill(4, low_pair);
    jobs[id].forge_left = 1;
    plan(id, EXPECT_FAIL);
    plan(pin_fill(5, pair_of(9, 6, leaves[7])), EXPECT_FAIL);
    plan(pin_fill(6, low_pair), EXPECT_PASS);
    plan(pin_fill(7, pair_of(9, 6, leaves[7])), EXPECT_PASS);
    plan(verify(8, probes[1]), EXPECT_PASS);
    wait_quiet();
    check_plan();
    void'(flush());
    wait_quiet();

    // D = 12: refill after a configuration, then a hit at each level
    clear_choices();
    probe = -1;
    for (int m = 0; m < 4096 && probe < 0; m += 37) begin
      pairs.delete();
      for (int level = 12; level >= 9; level--) pairs.push_back(pair_of(12, level, m));
      pairs.push_back(pair_of(12, 12, m ^ 2));
      for (int level = 12; level >= 11; level--) pairs.push_back(pair_of(12, level, m ^ 4));
      for (int level = 12; level >= 10; level--) pairs.push_back(pair_of(12, level, m ^ 8));
      for (int level = 12; level >= 9; level--) pairs.push_back(pair_of(12, level, m ^ 16));
      clash = 0;
      foreach (pairs[i]) foreach (pairs[k]) if (i < k && pairs[i] % CACHE_SETS == pairs[k] % CACHE_SETS) clash = 1;
      if (!clash) probe = m;
    end
    if (probe < 0) begin
      fail("test: no probe leaf with distinct cache sets");
      probe = 0;
    end
    foreach (pairs[i]) set_taken[pairs[i] % CACHE_SETS] = 1;
    subtree_taken[probe >> 4] = 1;
    subtree_taken[(probe ^ 16) >> 4] = 1;
    fresh = find_leaf(12, 2222, 3, -1);
    second = new(12, 64'(seed) * 31 + 3, '{probe, probe ^ 1, probe ^ 2, probe ^ 4, probe ^ 8, probe ^ 16, fresh});
    void'(configure(second));
    pin_fill_all();
    m_id = verify(-1, probe);
    plan(m_id, EXPECT_PASS);
    id = verify(-1, probe);
    jobs[id].forge_levels = levels(9, 11);
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, probe ^ 1);
    jobs[id].forge_levels = levels(9, 11);
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, probe ^ 2);
    jobs[id].forge_levels = levels(9, 10);
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, probe ^ 4);
    jobs[id].forge_levels = 1 << 9;
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, probe ^ 8);
    jobs[id].forge_levels = 1 << 9;
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, probe ^ 16);
    jobs[id].after_verdict.push_back(m_id);
    plan(id, EXPECT_PASS);
    id = verify(-1, fresh);
    jobs[id].forge_levels = 1 << 9;
    plan(id, EXPECT_FAIL);
    wait_quiet();
    check_plan();
  endtask

  // RACE: verify then update in one subtree at many offsets, interleaved updates, a forged verify's lines,
  // every two slots in a verify and update meeting
  task automatic test_race();
    tiller_tree tree;
    int per_batch;
    int trials;
    int trial_leaf [$];
    int offsets [$];
    int verifies [$];
    int updates [$];
    int three [3];
    int leaves [$];
    int id;
    int forged_verify;
    int first;

    // Three slots hold verifies of leaves 32, 288 and 544, whose level-12 pairs
    // share set 16; the rest pair a verify with an update.
    per_batch = (SLOTS - 3) / 2;
    trials = 2 * per_batch;
    clear_choices();
    take_sets(12, 32);
    take_sets(12, 288);
    take_sets(12, 544);
    subtree_taken[32 >> 4] = 1;
    subtree_taken[288 >> 4] = 1;
    subtree_taken[544 >> 4] = 1;
    for (int i = 0; i < trials; i++) begin
      trial_leaf.push_back(find_leaf(12, 64 + 331 * i, 5, -1) & ~1);
      offsets.push_back(600 * i / (trials - 1));
      verifies.push_back(-1);
      updates.push_back(-1);
    end
    three[0] = find_leaf(12, 3200, 1, -1);
    three[1] = find_leaf(12, three[0] + 16, 1, -1);
    three[2] = find_leaf(12, three[1] + 16, 1, -1);
    leaves = '{32, 288, 544};
    foreach (trial_leaf[i]) begin
      leaves.push_back(trial_leaf[i]);
      leaves.push_back(trial_leaf[i] ^ 1);
    end
    foreach (three[i]) leaves.push_back(three[i]);
    tree = new(12, 64'(seed) * 37 + 5, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet();

    // first batch, beside three verifies that share cache sets, one of them forged
    plan(verify(SLOTS - 3, 32), EXPECT_PASS);
    plan(verify(SLOTS - 2, 288), EXPECT_PASS);
    forged_verify = verify(SLOTS - 1, 544);
    jobs[forged_verify].forge_block = 1;
    jobs[forged_verify].forge_levels = levels(9, 12);
    plan(forged_verify, EXPECT_FAIL);
    for (int k = 0; k < per_batch; k++) begin
      int i;
      i = 2 * k;
      verifies[i] = verify(2 * k, trial_leaf[i]);
      updates[i] = update(2 * k + 1, trial_leaf[i] ^ 1);
      jobs[updates[i]].start_after = verifies[i];
      jobs[updates[i]].start_offset = offsets[i];
      plan(verifies[i], EXPECT_PASS);
      plan(updates[i], EXPECT_PASS);
    end
    wait_quiet();
    check_plan();

    for (int k = 0; k < per_batch; k++) begin
      id = verify(-1, trial_leaf[2 * k] ^ 1);
      bind_version(id, tree, 0);
      plan(id, EXPECT_FAIL);
      plan(verify(-1, trial_leaf[2 * k] ^ 1), EXPECT_PASS);
    end
    id = verify(-1, 544);
    jobs[id].forge_block = 1;
    plan(id, EXPECT_FAIL);
    plan(verify(-1, 544), EXPECT_PASS);
    wait_quiet();
    check_plan();

    // second batch beside three updates interleaved in slots 0, 1 and 2
    foreach (three[i]) plan(update(i, three[i]), EXPECT_PASS);
    for (int k = 0; k < per_batch; k++) begin
      int i;
      i = 2 * k + 1;
      verifies[i] = verify(3 + 2 * k, trial_leaf[i]);
      updates[i] = update(4 + 2 * k, trial_leaf[i] ^ 1);
      jobs[updates[i]].start_after = verifies[i];
      jobs[updates[i]].start_offset = offsets[i];
      plan(verifies[i], EXPECT_PASS);
      plan(updates[i], EXPECT_PASS);
    end
    wait_quiet();
    check_plan();

    for (int k = 0; k < per_batch; k++) begin
      id = verify(-1, trial_leaf[2 * k + 1] ^ 1);
      bind_version(id, tree, 0);
      plan(id, EXPECT_FAIL);
      plan(verify(-1, trial_leaf[2 * k + 1] ^ 1), EXPECT_PASS);
    end
    foreach (three[i]) plan(verify(-1, three[i]), EXPECT_PASS);
    void'(flush());
    wait_quiet();
    check_plan();
    for (int i = 0; i < trials; i++) begin
      $display("trial %0d: update header %0d cycles after the verify header, verify verdict at +%0d, update verdict at +%0d",
               i, jobs[updates[i]].header_cycle - jobs[verifies[i]].header_cycle,
               jobs[verifies[i]].verdict_cycle - jobs[verifies[i]].header_cycle,
               jobs[updates[i]].verdict_cycle - jobs[verifies[i]].header_cycle);
    end
    meet_slots(0);
  endtask

  // FLUSH_ROOT: flushes and configurations against updates that continue after their verdict,
  // then node fetches that come after their jobs' release
  task automatic test_flush_root();
    tiller_tree tree;
    tiller_tree second;
    tiller_tree third;
    int leaves [$];
    int hits [$];
    int colds [$];
    int id;
    int first_update;
    int third_update;
    int second_update;
    int flush_id;
    int refill;
    int config_id;
    int long_verify;

    leaves = '{5, 130, 260, 390};
    tree = new(9, 64'(seed) * 41 + 3, leaves);
    start_up();
    void'(configure(tree));
    void'(flush());
    pin_fill_paths(leaves);
    wait_quiet();

    ready_percent = 70;
    ready_mode = READY_RANDOM;
    first_update = update(0, leaves[0]);
    third_update = update(1, leaves[2]);
    plan(first_update, EXPECT_PASS);
    plan(third_update, EXPECT_PASS);
    flush_id = flush();
    jobs[flush_id].after_verdict.push_back(first_update);
    // a fill that reads a node the first update changes, held by the flush
    refill = pin_fill(2, pair_of(9, 8, leaves[0]));
    jobs[refill].after_release.delete();
    plan(refill, EXPECT_PASS);
    second = new(9, 64'(seed) * 43 + 7, leaves);
    config_id = configure(second);
    jobs[config_id].after_verdict.push_back(third_update);
    pin_fill_paths(leaves);
    void'(flush());
    void'(flush());
    second_update = update(3, leaves[1]);
    plan(second_update, EXPECT_PASS);
    void'(flush());
    plan(verify(4, leaves[3]), EXPECT_PASS);
    plan(verify(5, leaves[2]), EXPECT_PASS);
    wait_quiet();
    check_plan();
    if (jobs[flush_id].header_cycle > jobs[first_update].release_cycle) begin
      fail("test: the flush was sent after the update released its slot, so it did not wait for it");
    end

    // A flush held by a slow verify, with an update admitted behind it: the
    // flush writes back the old root alone, and the next flush carries the update.
    long_verify = verify(6, leaves[3]);
    jobs[long_verify].fetch_delay = 6000;
    plan(long_verify, EXPECT_PASS);
    void'(flush());
    plan(update(7, leaves[0]), EXPECT_PASS);
    void'(flush());
    wait_quiet();
    check_plan();

    // Each slot runs two verifies that hit at level 9 and are released before
    // their node fetches, then a cold verify. Both late fetches come after the
    // cold verify's header, so it must drop them and take its own.
    for (int slot = 0; slot < SLOTS; slot++) begin
      hits.push_back(40 * slot + 1);                // level-9 pairs in sets 20 * slot mod 128
      colds.push_back(40 * slot + 21);              // and 10 sets further on
    end
    third = new(9, 64'(seed) * 59 + 5, {hits, colds});
    void'(configure(third));
    pin_fill_paths({hits, colds});
    for (int slot = 0; slot < SLOTS; slot++) plan(verify(slot, hits[slot]), EXPECT_PASS);
    wait_quiet();
    check_plan();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int k = 0; k < 2; k++) begin
        id = verify(slot, hits[slot]);
        jobs[id].fetch_policy = FETCH_OWED;
        plan(id, EXPECT_PASS);
      end
      plan(verify(slot, colds[slot]), EXPECT_PASS);
    end
    wait_quiet();
    check_plan();
  endtask

  // CONFIG_PAIR: configurations back to back while the first waits for a slow verify,
  // then the slot meetings in their other order
  // The second configuration comes once the verify's node fetch has been
  // sent, as the fabric rules ask, but while the first still waits for the
  // verify. Its root digest must not replace the one that the first
  // configuration has parked. The meetings' second order runs here, since
  // both orders in the race run would make it more than twice as long as any
  // other run.
  task automatic test_config_pair();
    tiller_tree tree;
    tiller_tree second;
    tiller_tree third;
    int leaves [$];
    int long_verify;
    int third_config;

    leaves = '{5, 130, 260, 390};
    tree = new(9, 64'(seed) * 61 + 1, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet();

    long_verify = verify(6, leaves[3]);
    jobs[long_verify].fetch_delay = 6000;
    plan(long_verify, EXPECT_PASS);
    second = new(9, 64'(seed) * 61 + 2, leaves);
    void'(configure(second));
    third = new(10, 64'(seed) * 61 + 3, leaves);
    third_config = configure(third);
    jobs[third_config].start_after = long_verify;
    jobs[third_config].start_offset = 6050;
    pin_fill_paths(leaves);
    plan(verify(4, leaves[2]), EXPECT_PASS);
    wait_quiet();
    check_plan();
    meet_slots(1);
  endtask

  // RANDOM: random traffic from a random start, with a new root in mid-traffic
  task automatic test_random();
    tiller_tree tree;
    tiller_tree second;
    int depth;
    int leaves [$];
    int id;
    int choice;
    int leaf;
    bit renewed;

    depth = 9 + seed % 4;
    renewed = 0;
    clear_choices();
    for (int i = 0; i < 20; i++) leaves.push_back(find_leaf(depth, random_range(0, (1 << depth) - 1), 7, -1));
    tree = new(depth, 64'(seed) * 47 + 1, leaves);
    gap_percent = 10;
    start_up();
    ready_percent = 70;
    ready_mode = READY_RANDOM;
    void'(configure(tree));
    pin_fill_paths(leaves);
    for (int n = 0; n < 48; n++) begin
      leaf = leaves[random_range(0, leaves.size() - 1)];
      choice = random_range(0, 99);
      if (choice < 55) begin
        id = verify(-1, leaf);
        if (random_range(0, 9) == 0) jobs[id].forge_block = 1;
        else if (random_range(0, 9) == 0) jobs[id].forge_levels = 1 << random_range(9, depth);
      end else if (choice < 85) begin
        id = update(-1, leaf);
        if (random_range(0, 9) == 0) jobs[id].forge_old = 1;
        else if (random_range(0, 9) == 0) jobs[id].forge_levels = 1 << random_range(9, depth);
      end else if (choice < 90) begin
        id = flush();
        continue;
      end else if (choice < 94) begin
        void'(discard(random_range(SLOTS, 31), random_range(0, 3), random_range(1, 4)));
        continue;
      end else if (choice < 97) begin
        void'(discard(random_range(0, 15), random_range(6, 7), random_range(1, 3)));
        continue;
      end else begin
        void'(discard(0, PKT_COMMAND, 1));
        jobs[jobs.size() - 1].raw[0] = 256'(CMD_EPOCH_SWAP);
        continue;
      end
      jobs[id].fetch_policy = random_range(0, 2);
      jobs[id].fetch_beat = 2 * random_range(0, 63);
      // The new root goes after the first job from step 30 on, since a
      // command or a discard drawn at step 30 itself would skip it.
      if (n >= 30 && !renewed) begin
        renewed = 1;
        second = new(depth, 64'(seed) * 53 + 2, leaves);
        void'(configure(second));
        pin_fill_paths(leaves);
        for (int k = 0; k < 4; k++) begin
          id = verify(-1, leaves[k]);
          bind_version(id, tree, tree.version[leaves[k]]);
          plan(id, EXPECT_FAIL);
        end
        tree = second;
      end
    end
    if (!renewed) fail("test: no new root was sent in mid-traffic");
    wait_quiet();
    check_plan();
  endtask

  // FAILED_FILL: failed refills of a valid pair and of a pair with a dirty node
  // Leaf 3243 passes through node 14 at level 3, so the update's level-2
  // step reads node 15 from pair 7 as its pinned sibling, after a refill of
  // pair 7 whose node 15 is forged. Leaf 1000 lies under node 2 and shares
  // no pinned pair with it but pair 1. Its level-8 node is dirty when the
  // refill of the pair that holds it fails, and the flush must write back
  // the update's value.
  task automatic test_failed_fill();
    tiller_tree tree;
    int leaves [$];
    int id;
    int node;

    leaves = '{3243, 1000};
    tree = new(12, 64'(seed) * 67 + 11, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    id = pin_fill(-1, 7);
    jobs[id].forge_right = 1;
    plan(id, EXPECT_FAIL);
    plan(update(-1, leaves[0]), EXPECT_PASS);
    plan(update(-1, leaves[1]), EXPECT_PASS);
    node = pair_of(12, 9, leaves[1]);
    id = pin_fill(-1, node >> 1);
    if (node % 2 == 0) jobs[id].forge_left = 1;
    else jobs[id].forge_right = 1;
    plan(id, EXPECT_FAIL);
    void'(flush());
    wait_quiet();
    check_plan();
  endtask

  // SIBLING_ORDER: an update admitted after a pin fill writes the node that an
  // earlier update reads as its pinned sibling
  // The earlier updates are admitted in the order given, one a cycle. The
  // fill's header follows the first of them by fill_gap cycles and the
  // later update's header follows the fill's by later_gap cycles. The fill
  // carries the children as the earlier updates leave them and must pass.
  task automatic sibling_round(int pair, int earlier [$], int later, int fill_gap, int later_gap);
    int first;
    int previous;
    int id;
    int fill;

    previous = -1;
    foreach (earlier[i]) begin
      id = update(-1, earlier[i]);
      if (previous < 0) first = id;
      else jobs[id].start_after = previous;
      plan(id, EXPECT_PASS);
      previous = id;
    end
    fill = pin_fill(-1, pair);
    jobs[fill].after_release.delete();
    jobs[fill].start_after = first;
    jobs[fill].start_offset = fill_gap - 1;
    plan(fill, EXPECT_PASS);
    id = update(-1, later);
    jobs[id].start_after = fill;
    jobs[id].start_offset = later_gap - 1;
    plan(id, EXPECT_PASS);
    prompt_jobs = '{fill, id};
    wait_quiet(20);
    check_plan();
    if (jobs[fill].header_cycle <= jobs[previous].header_cycle) begin
      fail($sformatf("test: %s was admitted before %s", jobs[fill].name(), jobs[previous].name()));
    end
    $display("sibling round: fill %0d cycles after the first update, later update %0d cycles after the fill",
             jobs[fill].header_cycle - jobs[first].header_cycle, jobs[id].header_cycle - jobs[fill].header_cycle);
  endtask

  // Leaves 0 to 31 at D = 9 lie under pair 16 (nodes 32 and 33 at level 5).
  // In the first round leaf 30 writes node 67 and its level-5 step reads
  // node 66, which leaf 21 writes after the fill. The random rounds take one
  // to six earlier leaves in level-8 subtrees of their own, and a later leaf
  // beside one of them at level 6.
  task automatic test_sibling_order();
    tiller_tree tree;
    int leaves [$];
    int earlier [$];
    bit used [16];
    int count;
    int leaf;
    int later;

    for (int i = 0; i < 32; i++) leaves.push_back(i);
    tree = new(9, 64'(seed) * 73 + 5, leaves);
    start_up();
    void'(configure(tree));
    pin_fill_paths(leaves);
    wait_quiet(20);
    sibling_round(16, '{9, 29, 30, 7, 11}, 21, 5, 5);

    for (int round = 0; round < 4; round++) begin
      foreach (used[i]) used[i] = 0;
      earlier.delete();
      count = random_range(1, 6);
      while (earlier.size() < count) begin
        leaf = random_range(0, 31);
        if (used[leaf >> 1]) continue;
        used[leaf >> 1] = 1;
        earlier.push_back(leaf);
      end
      later = -1;
      for (int tries = 0; tries < 16 && later < 0; tries++) begin
        leaf = ((earlier[random_range(0, count - 1)] ^ 8) & ~7) | random_range(0, 7);
        if (!used[leaf >> 1]) later = leaf;
      end
      while (later < 0) begin
        leaf = random_range(0, 31);
        if (!used[leaf >> 1]) later = leaf;
      end
      $display("sibling round %0d: earlier leaves %p, later leaf %0d", round, earlier, later);
      sibling_round(16, earlier, later, random_range(count + 1, 40), random_range(4, 40));
    end
  endtask

  // RESET_ADJACENT: rst_n right after crst_n, and crst_n right after rst_n, with
  // sixteen words waiting in the FIFO
  // The two resets are never low together at the pins, so each acts alone
  // and every waiting word leaves once. The gap runs from 0 to 3 cycles of
  // the clock of the second reset.
  task automatic test_reset_adjacent();
    tiller_tree tree;
    int fills [$];
    longint words_before;
    longint start;
    int fill_time;
    bit cache_first;
    int gap;
    string form;

    tree = new(9, 64'(seed) * 79 + 7, '{5});
    start_up();

    // fill time
    // The interface note sets no time for the chain of fills from pair 1 to
    // pair 8, and a core reset drops every message not yet written. Each trial
    // therefore waits twice the time that the chain takes here with the egress
    // open, so that all 16 words are in the FIFO before the resets.
    ready_mode = READY_HIGH;
    start = cycle;
    void'(configure(tree));
    for (int pair = 1; pair <= 8; pair++) fills.push_back(pin_fill(-1, pair));
    foreach (fills[i]) wait_done(fills[i]);
    fill_time = int'(cycle - start);
    $display("reset_adjacent: the fills took %0d cycles with the egress open", fill_time);

    for (int trial = 0; trial < 8; trial++) begin
      cache_first = trial < 4;
      gap = trial % 4;
      form = $sformatf("%s first, gap %0d", cache_first ? "crst_n" : "rst_n", gap);
      ready_mode = READY_LOW;
      void'(configure(tree));
      fills.delete();
      for (int pair = 1; pair <= 8; pair++) fills.push_back(pin_fill(-1, pair));
      wait_cycles(2 * fill_time);
      if (!m_axis_tvalid) fail($sformatf("trial %0d: no message waits in the FIFO", trial));
      words_before = words_taken;

      if (cache_first) begin
        @(posedge cclk);
        #(cclk_period * 0.3);
        crst_n = 1'b0;
        repeat (16) @(posedge cclk);
        #(cclk_period * 0.3);
        crst_n = 1'b1;
        if (gap > 0) begin
          repeat (gap) @(posedge clk);
          #(clk_period * 0.3);
        end
        rst_n = 1'b0;
        core_reset_seen(0);
        repeat (16) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        init_end = cycle + 256;
      end else begin
        @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        core_reset_seen(0);
        repeat (16) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        init_end = cycle + 256;
        if (gap > 0) begin
          repeat (gap) @(posedge cclk);
          #(cclk_period * 0.3);
        end
        crst_n = 1'b0;
        repeat (16) @(posedge cclk);
        #(cclk_period * 0.3);
        crst_n = 1'b1;
      end

      drain();
      $display("reset trial %0d (%s): %0d words after the resets", trial, form, words_taken - words_before);
      if (words_taken - words_before != 16) begin
        fail($sformatf("trial %0d (%s): %0d words left the FIFO after the resets, where 16 were waiting", trial, form,
                       words_taken - words_before));
      end
      foreach (fills[i]) begin
        if (jobs[fills[i]].position < jobs[fills[i]].expected.size()) begin
          fail($sformatf("trial %0d (%s): %s: %s never arrived", trial, form, jobs[fills[i]].name(),
                         message_text(jobs[fills[i]].expected[jobs[fills[i]].position])));
        end
      end
    end

    ready_mode = READY_HIGH;
    void'(configure(tree));
    pin_fill_paths('{5});
    plan(verify(-1, 5), EXPECT_PASS);
    wait_quiet();
    check_plan();
  endtask

  // MAIN
  // From a random start the design's own assertions would judge state that
  // the reset has not reached yet, so they wait for the first reset.
  initial begin
    $assertoff;
    rst_n = 1'b0;
    crst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tid = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    ccycle = 0;
    progress_cycle = 0;
    errors = 0;
    control_head = 0;
    last_control = -1;
    admissions = 0;
    open_items = 0;
    fabric_depth = 12;
    next_slot = 0;
    auto_slots = SLOTS;
    beat_ready = 0;
    current_item = -1;
    current_role = 0;
    current_beat = '0;
    gap_percent = 0;
    gap_left = 0;
    round_robin = 0;
    ingress_quiet_until = 0;
    init_end = 0;
    rst_history = '1;
    ingress_armed = 0;
    beats_taken = 0;
    restart_pending = 0;
    fifo_emptied = 0;
    close_lost_at = 0;
    crst_history = '1;
    monitor_armed = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_budget = 0;
    last_valid = 0;
    last_ready = 0;
    last_tlast = 0;
    last_data = '0;
    last_user = '0;
    words_taken = 0;
    messages_taken = 0;
    restarts = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int lane = 0; lane < LANES; lane++) slot_order[engine * LANES + lane] = lane * ENGINES + engine;
    end
    foreach (slot_head[i]) slot_head[i] = 0;
    foreach (slot_current[i]) slot_current[i] = -1;
    clear_choices();

    tracing = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sweep=%d", sweep_points)) sweep_points = 8;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    if (!$value$plusargs("cclk_ns=%f", cclk_period)) cclk_period = 1.0;
    random_state = mix64(64'(seed) + 64'h7411_e4);
    if (random_state == 0) random_state = 64'h1;
    model = new();
    $display("test %s, seed %0d, clk %0.3f ns, cclk %0.3f ns", test_name, seed, clk_period, cclk_period);

    if (sha_self_test() != 0) fail("the SHA-256 package fails its self-test");

    split_tests(test_name);
    foreach (test_list[i]) begin
      begin_test(test_list[i]);
      case (test_name)
        "workload": test_workload(0);
        "mixed": test_workload(1);
        "backpressure": test_backpressure();
        "reset_core": test_reset_core();
        "reset_cache": test_reset_cache();
        "reset_both": test_reset_both();
        "forged": test_forged();
        "pinfill": test_pinfill();
        "race": test_race();
        "flush_root": test_flush_root();
        "random": test_random();
        "config_pair": test_config_pair();
        "failed_fill": test_failed_fill();
        "sibling_order": test_sibling_order();
        "reset_adjacent": test_reset_adjacent();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("test %s done at cycle %0d: %0d beats in, %0d messages out", test_name, cycle, beats_taken, messages_taken);
    end
    test_name = test_list.size() == 1 ? test_list[0] : $sformatf("%s and %0d more", test_list[0], test_list.size() - 1);
    finish_run();
  end

  // A run may chain tests (+test=pinfill,failed_fill), each from both resets.
  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Each test gets the bench settings of a fresh run.
  function automatic void begin_test(string name);
    test_name = name;
    auto_slots = SLOTS;
    next_slot = 0;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    clear_choices();
    cycle_limit = cycle + 400000;
  endfunction

endmodule
