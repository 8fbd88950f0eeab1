// Checks the base revision's fabric rules on the stream at the ports of tiller_top.
module tiller_fabric_rules
  import tiller_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         cclk,
  input logic [255:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         s_axis_tlast,
  input logic [4:0]   s_axis_tid,
  input logic [2:0]   s_axis_tuser,
  input logic [63:0]  m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic [1:0]   m_axis_tuser
);

  // RECORDS
  typedef struct {
    longint     order;                            // header order since the last core reset
    longint     header_cycle;
    int         slot;
    logic [2:0] kind;
    int         index;
    int         subtree;
    int         beats;                            // beats after the header
    bit         data_open;
    bit         fetch_owed;
    bit         fetch_active;
    bit         released;
    bit         verdict_seen;
  } job_t;

  typedef struct {
    bit     flush;
    longint jobs_before;                          // order of the first job sent after it
    longint cycle;
  } control_t;

  typedef struct {
    real         time_ns;
    logic [1:0]  kind;
    logic [63:0] word;
  } message_t;

  // STATE
  localparam int ID_VALUES = 32;

  longint     cycle;
  longint     next_order;
  int         depth;
  job_t       jobs [$];
  control_t   waiting [$];                        // flushes and configurations not known to be complete
  bit         config_seen;
  longint     config_jobs_before;
  message_t   messages [$];

  // PACKETS IN PROGRESS
  bit         job_open [ID_VALUES];
  logic [2:0] job_user [ID_VALUES];
  bit         fetch_open [ID_VALUES];
  longint     fetch_owner [ID_VALUES];
  bit         reserved_open [ID_VALUES];
  logic [2:0] reserved_user [ID_VALUES];
  bit         config_open;
  bit         command_open;

  // COUNTS
  longint     beats_judged;
  int         headers;
  int         next_headers;                       // taken while the slot held a current job
  int         next_beats_most;
  int         fetches;
  int         controls;
  int         after_config;                       // configurations judged against an earlier one
  int         after_two;                          // flushes and configurations judged against two waiting
  int         messages_matched;
  int         messages_unmatched;

  initial begin
    cycle = 0;
    beats_judged = 0;
    headers = 0;
    next_headers = 0;
    next_beats_most = 0;
    fetches = 0;
    controls = 0;
    after_config = 0;
    after_two = 0;
    messages_matched = 0;
    messages_unmatched = 0;
    clear();
  end

  // RUN SUMMARY
  final begin
    $display("fabric rules: beats %0d, job headers %0d, behind a current job %0d, most block beats before a release %0d",
             beats_judged, headers, next_headers, next_beats_most);
    $display("fabric rules: node fetches %0d, flushes and configurations %0d, judged against an earlier configuration %0d, ",
             fetches, controls, after_config, "against two waiting %0d", after_two);
    $display("fabric rules: verdicts, releases and flush dones matched %0d, not matched %0d", messages_matched,
             messages_unmatched);
  end

  function automatic void clear();
    next_order = 0;
    depth = 12;
    jobs.delete();
    waiting.delete();
    config_seen = 0;
    config_jobs_before = 0;
    foreach (job_open[id]) begin
      job_open[id] = 0;
      fetch_open[id] = 0;
      fetch_owner[id] = -1;
      reserved_open[id] = 0;
    end
    config_open = 0;
    command_open = 0;
  endfunction

  function automatic void breach(string rule, int slot, string text);
    $error("fabric rule %s: slot %0d, cycle %0d: %s", rule, slot, cycle, text);
  endfunction

  // LOOK-UPS
  function automatic int find(longint order);
    foreach (jobs[i]) if (jobs[i].order == order) return i;
    return -1;
  endfunction

  // The first job of a slot that is not released is its current job; one
  // behind it is the next job, started before the current job's release.
  function automatic bit is_next(int i);
    foreach (jobs[k]) begin
      if (k >= i) break;
      if (jobs[k].slot == jobs[i].slot && !jobs[k].released) return 1;
    end
    return 0;
  endfunction

  function automatic int unreleased(int slot);
    int count;
    count = 0;
    foreach (jobs[i]) if (jobs[i].slot == slot && !jobs[i].released) count++;
    return count;
  endfunction

  // oldest job still owing a packet
  function automatic int owing_before(longint order);
    foreach (jobs[i]) begin
      if (jobs[i].order >= order) break;
      if (jobs[i].data_open || jobs[i].fetch_owed) return i;
    end
    return -1;
  endfunction

  function automatic string owes(int i);
    if (jobs[i].data_open) begin
      return $sformatf("the job whose header was taken in cycle %0d has its packet open after beat %0d", jobs[i].header_cycle,
                       jobs[i].beats + 1);
    end
    return $sformatf("the job whose header was taken in cycle %0d has sent no node fetch", jobs[i].header_cycle);
  endfunction

  function automatic void tidy();
    for (int i = jobs.size() - 1; i >= 0; i--) begin
      if (!jobs[i].released || jobs[i].data_open || jobs[i].fetch_owed) continue;
      if (jobs[i].kind == PKT_UPDATE && !jobs[i].verdict_seen) continue;
      jobs.delete(i);
    end
  endfunction

  // EGRESS MESSAGES
  function automatic logic [1:0] verdict_kind(logic [2:0] kind);
    case (kind)
      PKT_UPDATE: return KIND_UPDATE;
      PKT_PIN_FILL: return KIND_PIN_FILL;
      default: return KIND_VERIFY;
    endcase
  endfunction

  // A verdict of a job sent after a configuration shows that it has
  // completed, since that job's compares waited for it. A flush is left to
  // its flush done, which comes first.
  function automatic void verdict(logic [63:0] word);
    int slot;
    slot = int'(word[61:57]);
    foreach (jobs[i]) begin
      if (jobs[i].slot != slot || jobs[i].verdict_seen) continue;
      if (verdict_kind(jobs[i].kind) != word[56:55] || jobs[i].index != int'(word[11:0])) continue;
      jobs[i].verdict_seen = 1;
      while (waiting.size() > 0 && !waiting[0].flush && waiting[0].jobs_before <= jobs[i].order) begin
        void'(waiting.pop_front());
      end
      messages_matched++;
      return;
    end
    messages_unmatched++;
  endfunction

  function automatic void release_slot(logic [63:0] word);
    int slot;
    slot = int'(word[61:57]);
    foreach (jobs[i]) begin
      if (jobs[i].slot == slot && !jobs[i].released) begin
        jobs[i].released = 1;
        messages_matched++;
        return;
      end
    end
    messages_unmatched++;
  endfunction

  // oldest flush and all before it
  function automatic void flush_done();
    foreach (waiting[i]) begin
      if (waiting[i].flush) begin
        for (int k = 0; k <= i; k++) void'(waiting.pop_front());
        messages_matched++;
        return;
      end
    end
    messages_unmatched++;
  endfunction

  function automatic void receive(message_t message);
    case (message.kind)
      MSG_VERDICT: verdict(message.word);
      MSG_RELEASE: release_slot(message.word);
      MSG_FLUSH_DONE: flush_done();
      default: ;
    endcase
    tidy();
  endfunction

  // INGRESS PACKETS
  function automatic void job_header(int slot, logic [2:0] user, logic [255:0] data, bit last);
    job_t job;
    int shift;

    // new record
    job.order = next_order++;
    job.header_cycle = cycle;
    job.slot = slot;
    job.kind = user;
    job.index = user == PKT_PIN_FILL ? int'(data[7:0]) : int'(data[11:0]) & ((1 << depth) - 1);
    shift = depth > 8 ? depth - 8 : 0;
    job.subtree = user == PKT_PIN_FILL ? -1 : job.index >> shift;
    job.beats = 0;
    job.data_open = !last;
    job.fetch_owed = user != PKT_PIN_FILL;
    job.fetch_active = 0;
    job.released = 0;
    job.verdict_seen = 0;

    // one next job at most
    headers++;
    if (unreleased(slot) > 0) next_headers++;
    if (unreleased(slot) >= 2) begin
      breach("next job before release", slot, "a job header behind the next job, before the current job's release");
    end

    // level-8 subtree of a pending update
    if (job.subtree >= 0) begin
      foreach (jobs[i]) begin
        if (jobs[i].kind != PKT_UPDATE || jobs[i].verdict_seen || jobs[i].subtree != job.subtree) continue;
        breach("job after update verdict", slot,
               $sformatf("leaf %0d is in level-8 subtree %0d of the update of leaf %0d in slot %0d, which has no verdict yet",
                         job.index, job.subtree, jobs[i].index, jobs[i].slot));
      end
    end
    jobs.push_back(job);
  endfunction

  function automatic void job_beat(int slot, logic [2:0] user, bit last);
    int i;
    i = -1;
    foreach (jobs[k]) if (jobs[k].slot == slot && jobs[k].data_open) i = k;
    if (i < 0) return;
    jobs[i].beats++;

    if (is_next(i)) begin
      if (jobs[i].beats > next_beats_most) next_beats_most = jobs[i].beats;
      if (jobs[i].kind == PKT_PIN_FILL) begin
        breach("next job before release", slot, "pin-fill digest of the next job before the current job's release");
      end else if (jobs[i].beats > 4) begin
        breach("next job before release", slot, $sformatf("block beat %0d of the next job before the current job's release",
               jobs[i].beats));
      end
    end
    if (jobs[i].kind == PKT_UPDATE && (jobs[i].beats == 129) != last) begin
      breach("old leaf digest last", slot, $sformatf("beat %0d after the update's header %s the packet", jobs[i].beats,
             last ? string'("ends") : string'("does not end")));
    end
    if (last) jobs[i].data_open = 0;
  endfunction

  // A node fetch goes to the oldest job of the slot that still owes one,
  // which may be a job already released.
  function automatic void fetch_beat(int slot, bit last);
    int i;
    if (!fetch_open[slot]) begin
      fetches++;
      fetch_owner[slot] = -1;
      foreach (jobs[k]) begin
        if (jobs[k].slot == slot && jobs[k].fetch_owed && !jobs[k].fetch_active) begin
          fetch_owner[slot] = jobs[k].order;
          jobs[k].fetch_active = 1;
          if (is_next(k)) breach("next job before release", slot, "node fetch of the next job before the current job's release");
          break;
        end
      end
    end
    fetch_open[slot] = !last;
    if (!last) return;
    i = find(fetch_owner[slot]);
    if (i >= 0) begin
      jobs[i].fetch_owed = 0;
      jobs[i].fetch_active = 0;
    end
    fetch_owner[slot] = -1;
    tidy();
  endfunction

  function automatic void control(bit flush);
    int i;

    // configuration after configuration
    controls++;
    if (!flush && config_seen) begin
      after_config++;
      i = owing_before(config_jobs_before);
      if (i >= 0) begin
        breach("configuration after configuration", jobs[i].slot,
               $sformatf("%s, sent before the previous configuration", owes(i)));
      end
    end

    // third waiting
    if (waiting.size() >= 2) begin
      after_two++;
      i = owing_before(waiting[waiting.size() - 2].jobs_before);
      if (i >= 0) begin
        breach("third flush or configuration", jobs[i].slot,
               $sformatf("%s, sent before the first of two waiting since cycles %0d and %0d", owes(i),
                         waiting[waiting.size() - 2].cycle, waiting[waiting.size() - 1].cycle));
      end
    end

    waiting.push_back('{flush, next_order, cycle});
    if (!flush) begin
      config_seen = 1;
      config_jobs_before = next_order;
    end
  endfunction

  // Packets are followed per tid and kind group, as the block parses them: a
  // node fetch may come between the block beats of its slot's job, and
  // configurations and commands between the beats of any slot.
  function automatic void beat(int id, logic [2:0] user, logic [255:0] data, bit last);
    bit job;
    job = id < SLOTS;
    case (user)
      PKT_VERIFY, PKT_UPDATE, PKT_PIN_FILL: begin
        if (job_open[id] && user != job_user[id]) begin
          breach("tuser within a packet", id, $sformatf("tuser %0d in a packet that began with tuser %0d", user, job_user[id]));
        end
        if (!job_open[id]) begin
          job_user[id] = user;
          if (job) job_header(id, user, data, last);
        end else if (job) begin
          job_beat(id, user, last);
        end
        job_open[id] = !last;
      end
      PKT_NODE_FETCH: begin
        if (job) fetch_beat(id, last);
      end
      PKT_CONFIG: begin
        if (!config_open && data[7:4] == 4'd0) begin
          control(0);
          depth = int'(data[3:0]);
        end
        config_open = !last;
      end
      PKT_COMMAND: begin
        if (!command_open && data[3:0] == CMD_FLUSH) control(1);
        command_open = !last;
      end
      default: begin
        if (reserved_open[id] && user != reserved_user[id]) begin
          breach("tuser within a packet", id, $sformatf("tuser %0d in a packet that began with tuser %0d", user, reserved_user[id]));
        end
        if (!reserved_open[id]) reserved_user[id] = user;
        reserved_open[id] = !last;
      end
    endcase
  endfunction

  // EGRESS SIDE
  // Messages are kept with their time and applied at the first core clock
  // edge after it, so that a beat taken in the same instant as a release
  // counts as sent before that release.
  always @(posedge cclk) begin : egress
    if (m_axis_tvalid && m_axis_tready && m_axis_tuser != MSG_WRITE_BACK) begin
      messages.push_back('{$realtime, m_axis_tuser, m_axis_tdata});
    end
  end

  // INGRESS SIDE
  always @(posedge clk) begin : ingress
    cycle++;
    while (messages.size() > 0 && messages[0].time_ns < $realtime) receive(messages.pop_front());
    if (!rst_n) clear();
    else if (s_axis_tvalid && s_axis_tready) begin
      beats_judged++;
      beat(int'(s_axis_tid), s_axis_tuser, s_axis_tdata, s_axis_tlast);
    end
  end

endmodule
