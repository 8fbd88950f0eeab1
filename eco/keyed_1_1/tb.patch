diff --git a/tb/model/tiller_model_pkg.sv b/tb/model/tiller_model_pkg.sv
index 4dd748d..2ae4caf 100644
--- a/tb/model/tiller_model_pkg.sv
+++ b/tb/model/tiller_model_pkg.sv
@@ -28,6 +28,22 @@ package tiller_model_pkg;
   localparam int EPOCHS_SLOT1 = 1;
   localparam int EPOCHS_RANDOM = 2;
 
+  // BEATS OF A WAITING JOB
+  localparam int BEAT_BLOCK = 0;
+  localparam int BEAT_FETCH = 1;
+  localparam int BEAT_DIGEST = 2;                 // pin-fill child digest
+  localparam int BEAT_TAIL = 3;                   // old leaf digest
+  localparam int WAITING_BLOCK_BEATS = 4;
+
+  // COMMAND ARRIVAL
+  localparam int COMMAND_QUEUED = 0;
+  localparam int COMMAND_HELD = 1;
+  localparam int COMMAND_REFUSED = 2;
+  localparam int QUEUED_COMMANDS = 2;
+
+  // REFUSED COMMAND KIND
+  localparam int REFUSED_COMMAND = 3;
+
   // Set by the testbench: node digests are keyed and write-backs carry
   // their epoch bit. Otherwise the base revision is modelled, which takes and
   // drops key loads and swaps and reads no epoch bit.
@@ -44,6 +60,7 @@ package tiller_model_pkg;
     logic [3:0]   level;
     logic [12:0]  node;
     logic         epoch;                          // bit 52 of a write-back
+    logic         refused;                        // bit 53 of a verdict
     logic [255:0] digest;
   } message_t;
 
@@ -78,6 +95,23 @@ package tiller_model_pkg;
     return message;
   endfunction
 
+  // A refused job carries its leaf or pair index; a refused configuration
+  // or command carries bit 8 for a configuration packet and its header bits
+  // 7:0 in the same field.
+  function automatic message_t job_refusal_message(int slot, int job_kind, int index);
+    message_t message;
+    message = verdict_message(slot, job_kind, EXPECT_FAIL, index);
+    message.refused = 1;
+    return message;
+  endfunction
+
+  function automatic message_t command_refusal_message(bit configuration, logic [7:0] header_bits);
+    message_t message;
+    message = verdict_message(0, REFUSED_COMMAND, EXPECT_FAIL, {3'b000, configuration, header_bits});
+    message.refused = 1;
+    return message;
+  endfunction
+
   function automatic message_t flush_done_message();
     message_t message;
     message = '0;
@@ -87,7 +121,9 @@ package tiller_model_pkg;
 
   function automatic string message_text(message_t message);
     case (message.kind)
-      MSG_VERDICT: return $sformatf("verdict slot %0d kind %0d %s index %0d", message.slot, message.job_kind,
+      MSG_VERDICT: if (message.refused) return $sformatf("refusal slot %0d kind %0d index %h", message.slot, message.job_kind,
+                                                         message.index);
+                   else return $sformatf("verdict slot %0d kind %0d %s index %0d", message.slot, message.job_kind,
                                     message.pass == EXPECT_PASS ? "PASS" : message.pass == EXPECT_FAIL ? "FAIL" : "PASS/FAIL",
                                     message.index);
       MSG_WRITE_BACK: return $sformatf("write-back level %0d node %0d epoch %0d digest %h", message.level, message.node,
@@ -265,6 +301,15 @@ package tiller_model_pkg;
     bit flip_epoch;                               // header bit 16 of a pin fill or configuration
     bit same_block;                               // update with the present data of its leaf
 
+    // ingress rules, release 1.1
+    bit spoiled;                                  // waiting job that went beyond its allowance
+    bit refused;                                  // third job in a slot, or a command that could not wait
+    int packet_beats;                             // beats of its own packet taken, header included
+    int fetch_beats;                              // beats of its node fetch taken
+    tiller_job waits_on [$];                      // command: jobs still open when its header was taken
+    longint refusal_cycle;
+    bit held;                                     // command held behind the queue
+
     // scheduling
     longint not_before;
     int after_admit [$];
@@ -339,6 +384,12 @@ package tiller_model_pkg;
       flip_levels = 0;
       flip_epoch = 0;
       same_block = 0;
+      spoiled = 0;
+      refused = 0;
+      packet_beats = 0;
+      fetch_beats = 0;
+      refusal_cycle = 0;
+      held = 0;
       not_before = 0;
       start_after = -1;
       start_offset = 0;
@@ -406,6 +457,7 @@ package tiller_model_pkg;
     bit current_slot;
     bit root_epoch;
     bit pinned_epoch [512];                       // bit beside the dirty bit of a pinned node
+    tiller_job commands [$];                      // flushes, configurations, key loads and swaps queued
 
     function new();
       root_in_flush = 1;
@@ -434,6 +486,7 @@ package tiller_model_pkg;
       slot_key[1] = '0;
       current_slot = 0;
       root_epoch = 0;
+      commands.delete();
       clear_state();
     endfunction
 
@@ -549,6 +602,10 @@ package tiller_model_pkg;
       job.epoch = epoch;
       job.expected.delete();
       job.position = 0;
+      if (job.spoiled) begin
+        admit_spoiled(job);
+        return;
+      end
       case (job.kind)
         KIND_VERIFY: admit_verify(job);
         KIND_UPDATE: admit_update(job);
@@ -691,6 +748,12 @@ package tiller_model_pkg;
       job.expected.push_back(release_message(job.slot));
     endfunction
 
+    function void admit_spoiled(tiller_job job);
+      job.compressions = 0;
+      job.expected.push_back(verdict_message(job.slot, job.kind, EXPECT_FAIL, job.index));
+      job.expected.push_back(release_message(job.slot));
+    endfunction
+
     function void admit_flush(tiller_job job);
       job.epoch = epoch;
       job.expected.delete();
@@ -725,6 +788,110 @@ package tiller_model_pkg;
         end
       end
     endfunction
+
+    // WAITING JOBS
+    // Before the release of the current job of its slot, a slot's next job
+    // may have its header and first two chunks taken. Any other beat of it
+    // spoils it: the block drops the rest of its packet and of its node
+    // fetch, and fails it after that release.
+    function void waiting_beat(tiller_job job, int beat);
+      if (beat == BEAT_BLOCK && job.packet_beats - 1 <= WAITING_BLOCK_BEATS) return;
+      job.spoiled = 1;
+    endfunction
+
+    function bit wants_fetch(tiller_job job);
+      return job.kind != KIND_PIN_FILL && job.fetch_beats < job.depth - 8;
+    endfunction
+
+    function void refuse_job(tiller_job job);
+      job.refused = 1;
+      job.expected.delete();
+      job.position = 0;
+      job.expected.push_back(job_refusal_message(job.slot, job.kind, job.index));
+    endfunction
+
+    function int packet_length(tiller_job job);
+      case (job.kind)
+        KIND_VERIFY: return 129;
+        KIND_UPDATE: return 130;
+        KIND_PIN_FILL: return 3;
+        KIND_CONFIG, KIND_KEY_LOAD: return 2;
+        default: return 1;
+      endcase
+    endfunction
+
+    function bit packets_taken(tiller_job job);
+      return job.packet_beats >= packet_length(job) && !wants_fetch(job);
+    endfunction
+
+    // COMMANDS
+    // The base revision drops key loads and swaps, so they take no place.
+    function bit queued_kind(tiller_job job);
+      case (job.kind)
+        KIND_FLUSH, KIND_CONFIG: return 1;
+        KIND_KEY_LOAD, KIND_SWAP: return keyed_revision;
+        default: return 0;
+      endcase
+    endfunction
+
+    // Configurations, key loads and swaps complete once every job that they
+    // wait for has been released, flushes with their flush done, and all in
+    // ingress order.
+    function void retire_commands();
+      tiller_job front;
+      bit open;
+      while (commands.size() > 0) begin
+        front = commands[0];
+        open = 0;
+        if (front.kind == KIND_FLUSH) open = !front.done && !front.lost;
+        else foreach (front.waits_on[i]) if (!front.waits_on[i].released && !front.waits_on[i].lost) open = 1;
+        if (open) return;
+        void'(commands.pop_front());
+      end
+    endfunction
+
+    // Room for the command once the first ahead commands of the queue have
+    // completed: two waiting commands, one root configuration and one key load.
+    function bit command_room(tiller_job command, int ahead);
+      if (commands.size() - ahead >= QUEUED_COMMANDS) return 0;
+      for (int k = ahead; k < commands.size(); k++) begin
+        if (command.kind == KIND_CONFIG && commands[k].kind == KIND_CONFIG) return 0;
+        if (command.kind == KIND_KEY_LOAD && commands[k].kind == KIND_KEY_LOAD) return 0;
+      end
+      return 1;
+    endfunction
+
+    // A command without room is held only when the commands ahead of it can
+    // complete by computation alone: each has its root or key beat parked
+    // and waits only for jobs whose packets have all been taken. Otherwise
+    // it is refused and has no effect. The beats behind a staged command
+    // wait, so the state at its header is the state at the decision.
+    function int command_arrives(tiller_job command);
+      int ahead;
+      if (!queued_kind(command)) return COMMAND_QUEUED;
+      retire_commands();
+      ahead = 0;
+      while (!command_room(command, ahead)) ahead++;
+      for (int k = 0; k < ahead; k++) begin
+        if ((commands[k].kind == KIND_CONFIG || commands[k].kind == KIND_KEY_LOAD) && commands[k].packet_beats < 2) begin
+          return COMMAND_REFUSED;
+        end
+        foreach (commands[k].waits_on[i]) begin
+          if (!commands[k].waits_on[i].released && !commands[k].waits_on[i].lost && !packets_taken(commands[k].waits_on[i])) begin
+            return COMMAND_REFUSED;
+          end
+        end
+      end
+      commands.push_back(command);
+      return ahead == 0 ? COMMAND_QUEUED : COMMAND_HELD;
+    endfunction
+
+    function void refuse_command(tiller_job command, logic [7:0] header_bits);
+      command.refused = 1;
+      command.expected.delete();
+      command.position = 0;
+      command.expected.push_back(command_refusal_message(command.kind != KIND_FLUSH && command.kind != KIND_SWAP, header_bits));
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/top/tiller_top_tb.sv b/tb/top/tiller_top_tb.sv
index 6131484..219f85c 100644
--- a/tb/top/tiller_top_tb.sv
+++ b/tb/top/tiller_top_tb.sv
@@ -71,6 +71,9 @@ module tiller_top_tb;
   localparam int FETCH_MID = 2;                   // between block chunks
   localparam int FETCH_OWED = 3;                  // after the release, behind the next job's header
 
+  // Legal holds of s_axis_tready in the stream tests end within a few
+  // hundred cycles, since each comes from computation that is under way.
+  localparam int STALL_CYCLES = 5000;
 
   typedef struct packed {
     logic [255:0] data;
@@ -127,6 +130,11 @@ module tiller_top_tb;
   int          key_tail;                          // key load whose key beat was taken last
   int          beats_behind;                      // beats taken since that key beat
 
+  // INGRESS RULES OF RELEASE 1.1
+  int          refusals [$];                      // refused items whose refusal has not arrived
+  int          stall_limit;                       // 0: no stall time-out
+  longint      stall_count;
+
   // INGRESS STATE
   beat_t       unit_beats [$];
   int          unit_items [$];
@@ -185,6 +193,12 @@ module tiller_top_tb;
   function automatic void check_complete();
     foreach (jobs[i]) begin
       if (jobs[i].lost) continue;
+      if (jobs[i].refused) begin
+        if (jobs[i].position < jobs[i].expected.size()) begin
+          fail($sformatf("%s: %s never arrived", jobs[i].name(), message_text(jobs[i].expected[0])));
+        end
+        continue;
+      end
       if (jobs[i].kind == KIND_DISCARD || jobs[i].kind == KIND_CONFIG || jobs[i].kind == KIND_KEY_LOAD
           || jobs[i].kind == KIND_SWAP) begin
         if (!jobs[i].sent) fail($sformatf("%s was never sent", jobs[i].name()));
@@ -282,7 +296,7 @@ module tiller_top_tb;
       int waiting;
       foreach (earlier[i]) begin
         other = earlier[i];
-        if (other.lost || other.released) continue;
+        if (other.lost || other.released || other.refused) continue;
         if (other.kind == KIND_DISCARD) continue;
         if (control(other.kind)) begin
           if (!other.admitted && job.kind != KIND_DISCARD) job.after_admit.push_back(other.id);
@@ -425,13 +439,15 @@ module tiller_top_tb;
         if (cycle < jobs[job.start_after].header_cycle + job.start_offset) return 0;
       end
       foreach (job.after_admit[i]) begin
-        if (!jobs[job.after_admit[i]].admitted && !jobs[job.after_admit[i]].lost) return 0;
+        if (!jobs[job.after_admit[i]].admitted && !jobs[job.after_admit[i]].lost && !jobs[job.after_admit[i]].refused) return 0;
       end
       foreach (job.after_verdict[i]) begin
-        if (!jobs[job.after_verdict[i]].verdict_seen && !jobs[job.after_verdict[i]].lost) return 0;
+        if (!jobs[job.after_verdict[i]].verdict_seen && !jobs[job.after_verdict[i]].lost
+            && !jobs[job.after_verdict[i]].refused) return 0;
       end
       foreach (job.after_release[i]) begin
-        if (!jobs[job.after_release[i]].released && !jobs[job.after_release[i]].lost) return 0;
+        if (!jobs[job.after_release[i]].released && !jobs[job.after_release[i]].lost
+            && !jobs[job.after_release[i]].refused) return 0;
       end
       foreach (job.after_sent[i]) begin
         if (!jobs[job.after_sent[i]].sent && !jobs[job.after_sent[i]].lost && !jobs[job.after_sent[i]].released) return 0;
@@ -648,6 +664,64 @@ module tiller_top_tb;
       end
     endfunction
 
+    // A slot's next job is waiting from its header until the release of the
+    // current job. The model's allowance is judged when a beat is taken,
+    // which the tests place thousands of cycles before that release, since
+    // the release message reaches the bench some cycles after the block.
+    static function bit waiting(tiller_job job);
+      return job.kind <= KIND_PIN_FILL && job.header_taken && !job.admitted && !job.refused;
+    endfunction
+
+    static function bit slot_has_waiting(tiller_job job);
+      tiller_job other;
+      for (int i = 0; i < slot_queue[job.slot].size(); i++) begin
+        other = jobs[slot_queue[job.slot][i]];
+        if (other.id != job.id && !other.lost && waiting(other)) return 1;
+      end
+      return 0;
+    endfunction
+
+    static function void waiting_beat(tiller_job job);
+      case (current_role)
+        ROLE_BLOCK: model.waiting_beat(job, BEAT_BLOCK);
+        ROLE_FETCH: begin
+          if (slot_current[job.slot] >= 0 && model.wants_fetch(jobs[slot_current[job.slot]])) begin
+            fail($sformatf("test: the node fetch of %s came ahead of that of %s", job.name(), jobs[slot_current[job.slot]].name()));
+          end
+          model.waiting_beat(job, BEAT_FETCH);
+        end
+        default: model.waiting_beat(job, job.kind == KIND_PIN_FILL ? BEAT_DIGEST : BEAT_TAIL);
+      endcase
+    endfunction
+
+    static function void refuse(tiller_job job);
+      if (job.kind <= KIND_PIN_FILL) model.refuse_job(job);
+      else model.refuse_command(job, current_beat.data[7:0]);
+      refusals.push_back(job.id);
+      if (tracing) $display("[%0d] refuse %s", cycle, job.name());
+    endfunction
+
+    static function void control_taken(tiller_job job);
+      int decision;
+      job.header_taken = 1;
+      job.header_cycle = cycle;
+      if (job.kind == KIND_DISCARD) begin
+        admit_control(job);
+        return;
+      end
+      foreach (open_jobs[i]) job.waits_on.push_back(jobs[open_jobs[i]]);
+      decision = model.command_arrives(job);
+      if (decision == COMMAND_REFUSED) begin
+        refuse(job);
+        return;
+      end
+      if (decision == COMMAND_HELD) begin
+        job.held = 1;
+        if (tracing) $display("[%0d] hold %s", cycle, job.name());
+      end
+      admit_control(job);
+    endfunction
+
     static function void beat_taken();
       tiller_job job;
       beats_taken++;
@@ -669,17 +743,18 @@ module tiller_top_tb;
       if (current_item < 0) return;
       job = jobs[current_item];
       if (job.lost) return;
+      if (current_role == ROLE_FETCH) job.fetch_beats++;
+      else job.packet_beats++;
+      if (job.refused) return;
+      if (current_role != ROLE_HEADER && waiting(job)) waiting_beat(job);
       case (current_role)
         ROLE_HEADER: begin
           job.header_taken = 1;
           job.header_cycle = cycle;
           if (slot_current[job.slot] < 0) admit(job);
+          else if (slot_has_waiting(job)) refuse(job);
         end
-        ROLE_CONFIG, ROLE_COMMAND: begin
-          job.header_taken = 1;
-          job.header_cycle = cycle;
-          admit_control(job);
-        end
+        ROLE_CONFIG, ROLE_COMMAND: control_taken(job);
         ROLE_TAIL: begin
           job.tail_cycle = cycle;
           if (job.kind == KIND_KEY_LOAD) begin
@@ -697,13 +772,25 @@ module tiller_top_tb;
       slot_current[slot] = -1;
       for (int i = 0; i < slot_queue[slot].size(); i++) begin
         job = jobs[slot_queue[slot][i]];
-        if (job.lost || job.admitted) continue;
+        if (job.lost || job.admitted || job.refused) continue;
         if (job.header_taken) admit(job);
         break;
       end
     endfunction
   endclass
 
+  function automatic string role_text(int role);
+    case (role)
+      ROLE_HEADER: return "header";
+      ROLE_BLOCK: return "block beat";
+      ROLE_FETCH: return "node-fetch beat";
+      ROLE_TAIL: return "last beat";
+      ROLE_CONFIG: return "configuration header";
+      ROLE_COMMAND: return "command header";
+      default: return "digest or root beat";
+    endcase
+  endfunction
+
   // INGRESS DRIVER
   always @(posedge clk) begin
     cycle++;
@@ -732,6 +819,15 @@ module tiller_top_tb;
     end
     if (gap_left > 0 && !s_axis_tvalid) gap_left--;
 
+    // STALL TIME-OUT
+    if (stall_limit > 0 && rst_n && s_axis_tvalid && !s_axis_tready) stall_count++;
+    else stall_count = 0;
+    if (stall_limit > 0 && stall_count > stall_limit) begin
+      fail($sformatf("ingress stalled: s_axis_tready low for more than %0d cycles with a beat offered (%s of %s)", stall_limit,
+                     role_text(current_role), current_item >= 0 ? jobs[current_item].name() : "no item"));
+      finish_run();
+    end
+
     s_axis_tvalid <= beat_ready && gap_left == 0;
     s_axis_tdata <= current_beat.data;
     s_axis_tid <= current_beat.id;
@@ -747,7 +843,7 @@ module tiller_top_tb;
       if (expected.kind != seen.kind) return 0;
       case (expected.kind)
         MSG_VERDICT: return expected.slot == seen.slot && expected.job_kind == seen.job_kind
-                            && expected.index == seen.index
+                            && expected.index == seen.index && expected.refused == seen.refused
                             && (expected.pass == EXPECT_EITHER || expected.pass == seen.pass);
         MSG_RELEASE: return expected.slot == seen.slot;
         MSG_WRITE_BACK: return expected.level == seen.level && expected.node == seen.node && expected.digest == seen.digest
@@ -817,6 +913,7 @@ module tiller_top_tb;
           settle(job);
           remove_open(job.id);
           ingress::slot_released(job.slot);
+          model.retire_commands();
         end
       end
     endfunction
@@ -942,16 +1039,41 @@ module tiller_top_tb;
         end else begin
           void'(open_flushes.pop_front());
         end
+        model.retire_commands();
       end
       job.received[found] = 1;
       job.position++;
     endfunction
 
+    // Refusals arrive in ingress order, each for the oldest refused item whose
+    // refusal is still to come.
+    static function void receive_refusal(message_t seen);
+      tiller_job job;
+      if (refusals.size() == 0) begin
+        fail($sformatf("unexpected %s", message_text(seen)));
+        return;
+      end
+      job = jobs[refusals[0]];
+      if (!fits(job.expected[0], seen)) begin
+        fail($sformatf("%s: expected %s, received %s", job.name(), message_text(job.expected[0]), message_text(seen)));
+        return;
+      end
+      if (tracing) $display("[%0d] %s: %s", cycle, job.name(), message_text(seen));
+      void'(refusals.pop_front());
+      job.position = 1;
+      job.refusal_cycle = cycle;
+      settle(job);
+    endfunction
+
     static function void receive(message_t seen);
       messages_taken++;
       progress_cycle = cycle;
       case (seen.kind)
-        MSG_VERDICT, MSG_RELEASE: receive_slot_message(seen);
+        MSG_VERDICT: begin
+          if (seen.refused) receive_refusal(seen);
+          else receive_slot_message(seen);
+        end
+        MSG_RELEASE: receive_slot_message(seen);
         MSG_WRITE_BACK: begin
           if (seen.level >= 9) receive_update_write_back(seen);
           else receive_flush_message(seen);
@@ -972,7 +1094,12 @@ module tiller_top_tb;
           seen.job_kind = first[56:55];
           seen.pass = {1'b0, first[54]};
           seen.index = first[11:0];
-          if (first[53:12] != 0) fail($sformatf("verdict word %h has bits set outside its fields", first));
+          seen.refused = first[53];
+          if (!seen.refused && first[53:12] != 0) fail($sformatf("verdict word %h has bits set outside its fields", first));
+          if (seen.refused && (first[54] || first[52:12] != 0)) fail($sformatf("refusal word %h has bits set outside its fields", first));
+          if (seen.refused && seen.job_kind == REFUSED_COMMAND && (first[61:57] != 0 || first[11:9] != 0)) begin
+            fail($sformatf("command refusal word %h has bits set outside its fields", first));
+          end
         end
         MSG_WRITE_BACK: begin
           seen.epoch = first[52];
@@ -1236,6 +1363,8 @@ module tiller_top_tb;
       end
       control_head = controls.size();
       prompt_jobs.delete();
+      refusals.delete();
+      stall_count = 0;
       unit_beats.delete();
       unit_items.delete();
       unit_roles.delete();
@@ -3156,6 +3285,645 @@ module tiller_top_tb;
       jobs[id].same_block = 1;
       plan(id, EXPECT_PASS);
     endfunction
+
+    // DIRECTED STREAMS
+    // The fabric's scheduling leaves a directed item alone. The test sends
+    // its beats itself, in the order written, whether or not they keep the
+    // fabric rules. Content comes from the given tree, or from the tree in
+    // force when the header is sent.
+    static function int directed(int kind, int slot, int index, tiller_tree source = null);
+      int id;
+      id = create(kind, slot, index);
+      jobs[id].tree = source;
+      slot_head[slot] = slot_queue[slot].size();
+      return id;
+    endfunction
+
+    static function void directed_control(int id);
+      if (control_head != controls.size() - 1) fail($sformatf("test: %s follows controls that are still to be sent", jobs[id].name()));
+      control_head = controls.size();
+    endfunction
+
+    static function void mark_sent(tiller_job job);
+      if (job.kind == KIND_PIN_FILL) job.sent = job.tail_sent;
+      else job.sent = job.beats_sent == 128 && job.fetch_sent && (job.kind == KIND_VERIFY || job.tail_sent);
+    endfunction
+
+    static function void send_header(int id);
+      tiller_job job;
+      job = jobs[id];
+      ingress::bind_job(job);
+      job.header_sent = 1;
+      case (job.kind)
+        KIND_VERIFY: ingress::push_beat(256'(job.index) | (256'(job.path_epochs) << 16), job.slot, PKT_VERIFY, 0, id, ROLE_HEADER);
+        KIND_UPDATE: ingress::push_beat(256'(job.index) | (256'(job.path_epochs) << 16), job.slot, PKT_UPDATE, 0, id, ROLE_HEADER);
+        default: ingress::push_beat(256'(job.index) | (256'(job.node_epoch) << 16), job.slot, PKT_PIN_FILL, 0, id, ROLE_HEADER);
+      endcase
+    endfunction
+
+    // The next block beats of a verify or update; an update's old leaf
+    // digest follows its last block beat.
+    static function void send_blocks(int id, int count);
+      tiller_job job;
+      job = jobs[id];
+      repeat (count) begin
+        ingress::push_beat(job.beats[job.beats_sent], job.slot, job.kind, job.kind == KIND_VERIFY && job.beats_sent == 127, id,
+                           ROLE_BLOCK);
+        job.beats_sent++;
+      end
+      if (job.kind == KIND_UPDATE && job.beats_sent == 128) begin
+        ingress::push_beat(job.old_digest, job.slot, PKT_UPDATE, 1, id, ROLE_TAIL);
+        job.tail_sent = 1;
+      end
+      mark_sent(job);
+    endfunction
+
+    static function void send_packet(int id);
+      tiller_job job;
+      job = jobs[id];
+      send_header(id);
+      if (job.kind != KIND_PIN_FILL) begin
+        send_blocks(id, 128);
+        return;
+      end
+      ingress::push_beat(job.left, job.slot, PKT_PIN_FILL, 0, id, ROLE_OTHER);
+      ingress::push_beat(job.right, job.slot, PKT_PIN_FILL, 1, id, ROLE_TAIL);
+      job.tail_sent = 1;
+      mark_sent(job);
+    endfunction
+
+    static function void send_fetch(int id);
+      tiller_job job;
+      job = jobs[id];
+      for (int beat = 0; beat < job.depth - 8; beat++) begin
+        ingress::push_beat(job.siblings[beat], job.slot, PKT_NODE_FETCH, beat == job.depth - 9, id, ROLE_FETCH);
+      end
+      job.fetch_sent = 1;
+      mark_sent(job);
+    endfunction
+
+    static function void send_control(int id);
+      ingress::emit_control(jobs[id]);
+    endfunction
+
+    // chunks of several jobs in turn
+    static function void send_side_by_side(int ids [$]);
+      bit more;
+      do begin
+        more = 0;
+        foreach (ids[i]) begin
+          if (jobs[ids[i]].beats_sent < 128) begin
+            send_blocks(ids[i], 2);
+            more = 1;
+          end
+        end
+      end while (more);
+    endfunction
+
+    // Pin fills of every pair on the paths of the leaves and of the extra
+    // pairs, parents first, one a slot from the list. A job sent behind them
+    // waits for the fill of each pair that it reads.
+    static function void send_fills(tiller_tree source, int leaves [$], int extra [$], int slots [$]);
+      bit wanted [256];
+      int count;
+      int id;
+      foreach (wanted[i]) wanted[i] = 0;
+      foreach (leaves[i]) for (int level = 1; level <= 8; level++) wanted[pair_of(source.depth, level, leaves[i])] = 1;
+      foreach (extra[i]) wanted[extra[i]] = 1;
+      count = 0;
+      for (int pair = 1; pair < 256; pair++) begin
+        if (!wanted[pair]) continue;
+        if (count == slots.size()) begin
+          fail("test: more pairs to fill than slots");
+          return;
+        end
+        id = directed(KIND_PIN_FILL, slots[count], pair, source);
+        count++;
+        plan(id, EXPECT_PASS);
+        send_packet(id);
+      end
+    endfunction
+
+    static function void expect_spoiled(int id);
+      if (!jobs[id].spoiled) fail($sformatf("test: %s kept within its allowance", jobs[id].name()));
+    endfunction
+
+    static function void expect_refused(int id);
+      if (!jobs[id].refused) fail($sformatf("test: the model did not refuse %s", jobs[id].name()));
+    endfunction
+
+    // In the legal variant of a case the command comes while the first
+    // waiting command still waits for the job. Where the hold shows at the
+    // ports is left to the design; what it does is checked by the order of
+    // the messages.
+    static function void expect_held(int command, int job);
+      if (!jobs[command].held) fail($sformatf("test: the model did not hold %s", jobs[command].name()));
+      if (jobs[job].release_cycle < jobs[command].header_cycle) begin
+        fail($sformatf("test: %s was released before %s arrived, so nothing waited", jobs[job].name(), jobs[command].name()));
+      end
+    endfunction
+
+    // Leaves 8g, 8g + 2, 8g + 4 and 8g + 6 at D = 9: each in a level-8
+    // subtree and cache set of its own, the first two under one level-7
+    // node and the others under its sibling, so that the paths of all four
+    // need nine pin fills.
+    static function void group_leaves(int count, int group, output int leaves [$]);
+      leaves.delete();
+      for (int k = 0; k < count; k++) leaves.push_back(8 * group + 2 * k);
+    endfunction
+
+    static task wait_released(int id);
+      while (!jobs[id].released && !jobs[id].lost) @(posedge clk);
+    endtask
+
+    static task stream_start(tiller_tree tree);
+      int id;
+      start_up();
+      stall_limit = STALL_CYCLES;
+      id = configure(tree);
+      while (!jobs[id].admitted) @(posedge clk);
+    endtask
+
+    // INGRESS STREAMS OF RELEASE 1.1
+    // Each test sends a stream that breaks a fabric rule and that stops the
+    // ingress of release 1.0 for good: the beat that the block holds waits
+    // for a packet that comes behind it. The pin fills that the stream's
+    // jobs need go at its head, so that they run while the leaves are hashed.
+
+    // SPOIL_CHUNK: a waiting update's third chunk ahead of the current verify's node fetch
+    static task test_spoil_chunk();
+      tiller_tree tree;
+      int leaves [$];
+      int current;
+      int waiting;
+
+      group_leaves(2, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 101 + 1, leaves);
+      stream_start(tree);
+
+      send_fills(tree, leaves, '{}, '{1, 2, 3, 4, 5, 6, 7, 8});
+      current = directed(KIND_VERIFY, 0, leaves[0]);
+      waiting = directed(KIND_UPDATE, 0, leaves[1]);
+      plan(current, EXPECT_PASS);
+      plan(waiting, EXPECT_FAIL);
+
+      // breach
+      send_packet(current);
+      send_packet(waiting);
+      send_fetch(current);
+      send_fetch(waiting);
+      wait_quiet(20);
+      check_plan();
+      expect_spoiled(waiting);
+
+      // The update wrote nothing: the flush sends the old root alone, and a
+      // fill in the same slot finds the pair that it would have written unchanged.
+      void'(flush());
+      plan(pin_fill(0, pair_of(9, 8, leaves[1])), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+    endtask
+
+    // SPOIL_FETCH: waiting verifies' node fetches ahead of the node fetch of a verify
+    // that their slots' current jobs wait for
+    // In slot 0 the current verify has taken its own node fetch and waits
+    // for the flush that waits for the early verify. In slot 2 the current
+    // pin fill fills the pair that the early verify reads.
+    static task test_spoil_fetch();
+      tiller_tree tree;
+      int leaves [$];
+      int early;
+      int flush_id;
+      int current [2];
+      int waiting [2];
+
+      group_leaves(4, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 103 + 1, leaves);
+      stream_start(tree);
+
+      send_fills(tree, leaves, '{}, '{3, 4, 5, 6, 7, 8, 9, 10, 11});
+      early = directed(KIND_VERIFY, 1, leaves[0]);
+      flush_id = flush();
+      directed_control(flush_id);
+      current[0] = directed(KIND_VERIFY, 0, leaves[1]);
+      current[1] = directed(KIND_PIN_FILL, 2, pair_of(9, 8, leaves[0]));
+      waiting[0] = directed(KIND_VERIFY, 0, leaves[2]);
+      waiting[1] = directed(KIND_VERIFY, 2, leaves[3]);
+      plan(early, EXPECT_PASS);
+      foreach (current[k]) plan(current[k], EXPECT_PASS);
+      foreach (waiting[k]) plan(waiting[k], EXPECT_FAIL);
+      // current jobs
+      send_header(early);
+      send_control(flush_id);
+      send_header(current[0]);
+      send_fetch(current[0]);
+      send_side_by_side('{early, current[0]});
+      send_packet(current[1]);
+
+      // breaches
+      foreach (waiting[k]) begin
+        send_header(waiting[k]);
+        send_blocks(waiting[k], 4);
+      end
+      foreach (waiting[k]) send_fetch(waiting[k]);
+      foreach (waiting[k]) send_blocks(waiting[k], 124);
+      send_fetch(early);
+      wait_quiet(20);
+      check_plan();
+      foreach (waiting[k]) expect_spoiled(waiting[k]);
+    endtask
+
+    // SPOIL_DIGEST: a waiting pin fill's digests ahead of the current verify's node fetch
+    // The waiting fill is of pair 3, off the leaves' paths, and its left
+    // digest is forged: a fill that ran would leave the pair invalid and
+    // fail the fill of its child pair 6 after it.
+    static task test_spoil_digest();
+      tiller_tree tree;
+      int leaves [$];
+      int current;
+      int waiting;
+      int id;
+
+      group_leaves(2, 1 + seed % 15, leaves);
+      tree = new_tree(9, 64'(seed) * 109 + 1, leaves);
+      stream_start(tree);
+
+      send_fills(tree, leaves, '{3}, '{1, 2, 3, 4, 5, 6, 7, 8, 9});
+      current = directed(KIND_VERIFY, 0, leaves[0]);
+      waiting = directed(KIND_PIN_FILL, 0, 3);
+      jobs[waiting].forge_left = 1;
+      plan(current, EXPECT_PASS);
+      plan(waiting, EXPECT_FAIL);
+
+      // breach
+      send_packet(current);
+      send_packet(waiting);
+      send_fetch(current);
+
+      // beats behind the fetch
+      foreach (leaves[k]) begin
+        id = directed(KIND_PIN_FILL, 10 + k, k == 0 ? 5 : 7);
+        plan(id, EXPECT_PASS);
+        send_packet(id);
+      end
+      wait_quiet(20);
+      check_plan();
+      expect_spoiled(waiting);
+
+      // pair 3 still valid
+      plan(pin_fill(0, 6), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+    endtask
+
+    // THIRD_JOB: third headers in a slot that holds a current and a waiting job
+    // The waiting update's whole packet comes first, so it is spoiled too.
+    // A verify and a pin fill are refused; the verify's node fetch comes
+    // behind the slot's next header.
+    static task test_third_job();
+      tiller_tree tree;
+      int leaves [$];
+      int current;
+      int waiting;
+      int third;
+      int fill;
+      int next;
+
+      group_leaves(4, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 113 + 1, leaves);
+      stream_start(tree);
+
+      send_fills(tree, leaves, '{}, '{1, 2, 3, 4, 5, 6, 7, 8, 9});
+      current = directed(KIND_VERIFY, 0, leaves[0]);
+      waiting = directed(KIND_UPDATE, 0, leaves[1]);
+      third = directed(KIND_VERIFY, 0, leaves[2]);
+      fill = directed(KIND_PIN_FILL, 0, 1);
+      plan(current, EXPECT_PASS);
+      plan(waiting, EXPECT_FAIL);
+
+      // breaches
+      send_packet(current);
+      send_packet(waiting);
+      send_packet(third);
+      send_packet(fill);
+      send_fetch(current);
+      send_fetch(waiting);
+      wait_quiet(20);
+      check_plan();
+      expect_spoiled(waiting);
+      expect_refused(third);
+      expect_refused(fill);
+      if (jobs[fill].refusal_cycle > jobs[current].release_cycle) begin
+        fail($sformatf("the refusal of %s came after the release of %s", jobs[fill].name(), jobs[current].name()));
+      end
+
+      // next job in the slot
+      next = directed(KIND_VERIFY, 0, leaves[3]);
+      plan(next, EXPECT_PASS);
+      send_header(next);
+      send_fetch(third);
+      send_blocks(next, 128);
+      send_fetch(next);
+      wait_quiet(20);
+      check_plan();
+    endtask
+
+    // SPOIL_CHAIN: a waiting verify's third chunk ahead of an update's node fetch,
+    // where the current verify waits for a flush that waits for the update
+    // The spoiled verify's node fetch comes behind the slot's next header.
+    static task test_spoil_chain();
+      tiller_tree tree;
+      int leaves [$];
+      int update_id;
+      int flush_id;
+      int current;
+      int waiting;
+      int next;
+
+      group_leaves(4, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 127 + 1, leaves);
+      stream_start(tree);
+
+      send_fills(tree, leaves, '{}, '{2, 3, 4, 5, 6, 7, 8, 9, 10});
+      update_id = directed(KIND_UPDATE, 0, leaves[0]);
+      flush_id = flush();
+      directed_control(flush_id);
+      current = directed(KIND_VERIFY, 1, leaves[2]);
+      waiting = directed(KIND_VERIFY, 1, leaves[1]);
+      plan(update_id, EXPECT_PASS);
+      plan(current, EXPECT_PASS);
+      plan(waiting, EXPECT_FAIL);
+
+      // chain
+      send_header(update_id);
+      send_control(flush_id);
+      send_header(current);
+      send_side_by_side('{update_id, current});
+      send_fetch(current);
+      send_header(waiting);
+      send_blocks(waiting, 6);
+      send_fetch(update_id);
+      send_blocks(waiting, 122);
+      wait_quiet(20);
+      check_plan();
+      expect_spoiled(waiting);
+
+      // next job in the slot
+      next = directed(KIND_VERIFY, 1, leaves[3]);
+      plan(next, EXPECT_PASS);
+      send_header(next);
+      send_fetch(waiting);
+      send_blocks(next, 128);
+      send_fetch(next);
+      wait_quiet(20);
+      check_plan();
+    endtask
+
+    // THIRD_COMMAND: a third flush while two wait, first after all packets of an
+    // earlier pin fill, then ahead of the rest of an earlier update's packets
+    // An epoch swap right behind the refused flush finds the same two
+    // flushes waiting, and is refused too.
+    // Release 1.0 takes the first job header behind the third flush and that
+    // job's whole packet, and stops only in the packet of the job after it.
+    // So two verifies come between the third flush and the rest of the
+    // update's packets.
+    static task test_third_command();
+      tiller_tree tree;
+      int leaves [$];
+      int early;
+      int held;
+      int flushes [3];
+      int swap_id;
+      int later [2];
+
+      group_leaves(4, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 131 + 1, leaves);
+      stream_start(tree);
+
+      // legal order, held
+      early = pin_fill(1, 1);
+      plan(early, EXPECT_PASS);
+      void'(flush());
+      void'(flush());
+      held = flush();
+      plan(pin_fill(2, 2), EXPECT_PASS);
+      plan(pin_fill(3, 3), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+      expect_held(held, early);
+
+      // breach
+      send_fills(tree, '{leaves[0], leaves[2], leaves[3]}, '{}, '{0, 4, 5, 6, 7, 8, 9, 10, 11});
+      early = directed(KIND_UPDATE, 1, leaves[0]);
+      for (int k = 0; k < 3; k++) begin
+        flushes[k] = flush();
+        directed_control(flushes[k]);
+      end
+      swap_id = swap();
+      directed_control(swap_id);
+      fabric_slot = !fabric_slot;
+      for (int k = 0; k < 2; k++) later[k] = directed(KIND_VERIFY, 2 + k, leaves[2 + k]);
+      plan(early, EXPECT_PASS);
+      foreach (later[k]) plan(later[k], EXPECT_PASS);
+      send_header(early);
+      foreach (flushes[k]) send_control(flushes[k]);
+      send_control(swap_id);
+      foreach (later[k]) send_header(later[k]);
+      send_side_by_side('{early, later[0], later[1]});
+      send_fetch(early);
+      foreach (later[k]) send_fetch(later[k]);
+      wait_quiet(20);
+      check_plan();
+      expect_refused(flushes[2]);
+      expect_refused(swap_id);
+    endtask
+
+    // SECOND_ROOT: a second root configuration while one waits, first after all
+    // packets of an earlier pin fill, then ahead of an earlier verify's node fetch
+    // Both parts configure the trees at D = 10 and D = 9 in turn. The refused
+    // configuration would bring back D = 9 and its root, so the fills and the
+    // verify at D = 10 behind it pass only if it changed neither. That
+    // verify's node fetch waits for the release of the verify before the
+    // configurations, so that it comes once the new depth is in force.
+    static task test_second_root();
+      tiller_tree tree;
+      tiller_tree deep;
+      int leaves [$];
+      int early;
+      int held;
+      int first;
+      int refused;
+      int later;
+
+      group_leaves(2, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 137 + 1, leaves);
+      deep = new_tree(10, 64'(seed) * 137 + 2, leaves);
+      stream_start(tree);
+
+      // legal order, held
+      early = pin_fill(1, 1);
+      plan(early, EXPECT_PASS);
+      void'(configure(deep));
+      held = configure(tree);
+      for (int level = 1; level <= 8; level++) plan(pin_fill(-1, pair_of(9, level, leaves[0])), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+      expect_held(held, early);
+
+      // breach
+      early = directed(KIND_VERIFY, 0, leaves[0]);
+      first = configure(deep);
+      directed_control(first);
+      refused = configure(tree);
+      directed_control(refused);
+      fabric_depth = 10;
+      later = directed(KIND_VERIFY, 9, leaves[1], deep);
+      plan(early, EXPECT_PASS);
+      plan(later, EXPECT_PASS);
+      send_header(early);
+      send_control(first);
+      send_control(refused);
+      send_fills(deep, '{leaves[1]}, '{}, '{1, 2, 3, 4, 5, 6, 7, 8});
+      send_header(later);
+      send_side_by_side('{early, later});
+      send_fetch(early);
+      wait_released(early);
+      send_fetch(later);
+      wait_quiet(20);
+      check_plan();
+      expect_refused(refused);
+    endtask
+
+    // SECOND_KEY: a second key load while one waits, first after all packets of an
+    // earlier pin fill, then ahead of an earlier verify's packets
+    // The first tree uses slot 1 alone and the second slot 0 alone, each
+    // loaded only while no node of the tree in force uses it. The fills of
+    // the second tree pass with the second of the legal loads only. The
+    // refused load would put another value into slot 0, so the fills behind
+    // it pass only if it changed nothing.
+    static task test_second_key();
+      tiller_tree tree;
+      tiller_tree key_tree;
+      int leaves [$];
+      int early_fill;
+      int early;
+      int held;
+      int config_id;
+      int first;
+      int refused;
+
+      group_leaves(1, 4 + seed % 56, leaves);
+      tree = new_tree(9, 64'(seed) * 139 + 1, leaves, EPOCHS_SLOT1);
+      stream_start(tree);
+
+      // legal order, held
+      early_fill = pin_fill(1, 1);
+      plan(early_fill, EXPECT_PASS);
+      void'(key_load(0, random_word(64'(seed), 64'h6b31_3141)));
+      held = key_load(0, random_word(64'(seed), 64'h6b31_3142));
+      key_tree = new_tree(9, 64'(seed) * 139 + 2, leaves, EPOCHS_SLOT0);
+      config_id = configure(key_tree);
+      while (!jobs[config_id].admitted) @(posedge clk);
+      send_fills(key_tree, leaves, '{}, '{2, 3, 4, 5, 6, 7, 8, 9});
+
+      // breach
+      early = directed(KIND_VERIFY, 0, leaves[0]);
+      first = key_load(1, random_word(64'(seed), 64'h6b31_3143));
+      directed_control(first);
+      refused = key_load(0, random_word(64'(seed), 64'h6b31_3144), 0);
+      directed_control(refused);
+      plan(early, EXPECT_PASS);
+      send_header(early);
+      send_control(first);
+      send_control(refused);
+      send_blocks(early, 128);
+      send_fetch(early);
+
+      // slot 0 unchanged
+      send_fills(key_tree, '{}, '{1, 2, 3}, '{10, 11, 1});
+      wait_quiet(20);
+      check_plan();
+      expect_held(held, early_fill);
+      expect_refused(refused);
+    endtask
+
+    // REFUSED_DEPTH: a refused root configuration of another depth, first behind a
+    // waiting root configuration, then as the third command behind a waiting key
+    // load and flush
+    // An update's packet is still coming when the waiting commands arrive, so
+    // the configuration of depth 10 behind them is refused. The verifies of
+    // leaves at 1024 and above that follow must keep their full index at
+    // D = 12. The tree uses slot 0 alone, so that the key load of slot 1
+    // keeps the keyed fabric rules.
+    static task test_refused_depth();
+      tiller_tree tree;
+      tiller_tree shallow;
+      int leaves [$];
+      int early;
+      int first;
+      int load;
+      int flush_id;
+      int refused;
+
+      leaves = '{700, 3695, 2222};
+      tree = new_tree(12, 64'(seed) * 149 + 1, leaves, EPOCHS_SLOT0);
+      shallow = new_tree(10, 64'(seed) * 149 + 2, '{}, EPOCHS_SLOT0);
+      stream_start(tree);
+      auto_slots = SLOTS - 1;
+      pin_fill_paths(leaves);
+      wait_quiet(20);
+
+      // behind a waiting root configuration
+      early = directed(KIND_UPDATE, SLOTS - 1, leaves[0]);
+      first = configure(tree);
+      directed_control(first);
+      refused = configure(shallow);
+      directed_control(refused);
+      fabric_depth = 12;
+      plan(early, EXPECT_PASS);
+      send_header(early);
+      send_blocks(early, 20);
+      // The root beat is taken from the tree once the update is admitted, so
+      // that the configuration carries the root as the update leaves it.
+      while (!jobs[early].header_taken) @(posedge clk);
+      send_control(first);
+      send_control(refused);
+      send_blocks(early, 108);
+      send_fetch(early);
+      pin_fill_paths('{leaves[1], leaves[2]});
+      plan(verify(-1, leaves[1]), EXPECT_PASS);
+      plan(verify(-1, leaves[2]), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+      expect_refused(refused);
+
+      // behind a waiting key load and flush
+      // The configuration above cleared the pinned pairs on leaf 700's path,
+      // so they are filled again before its second update.
+      pin_fill_paths('{leaves[0]});
+      wait_quiet(20);
+      early = directed(KIND_UPDATE, SLOTS - 1, leaves[0]);
+      load = key_load(1, random_word(64'(seed), 64'h6b31_3151));
+      directed_control(load);
+      flush_id = flush();
+      directed_control(flush_id);
+      refused = configure(shallow);
+      directed_control(refused);
+      fabric_depth = 12;
+      plan(early, EXPECT_PASS);
+      send_header(early);
+      send_blocks(early, 20);
+      send_control(load);
+      send_control(flush_id);
+      send_control(refused);
+      send_blocks(early, 108);
+      send_fetch(early);
+      plan(verify(-1, leaves[1]), EXPECT_PASS);
+      plan(verify(-1, leaves[2]), EXPECT_PASS);
+      wait_quiet(20);
+      check_plan();
+      expect_refused(refused);
+    endtask
   endclass
 
   // START
@@ -3249,6 +4017,8 @@ module tiller_top_tb;
     ready_rise = 0;
     key_tail = -1;
     beats_behind = 0;
+    stall_limit = 0;
+    stall_count = 0;
     test_number = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     split_tests(test_name);
@@ -3287,6 +4057,15 @@ module tiller_top_tb;
         "key_order": tests::test_key_order();
         "reset_key": tests::test_reset_key();
         "slot_retire": tests::test_slot_retire();
+        "spoil_chunk": tests::test_spoil_chunk();
+        "spoil_fetch": tests::test_spoil_fetch();
+        "spoil_digest": tests::test_spoil_digest();
+        "spoil_chain": tests::test_spoil_chain();
+        "third_job": tests::test_third_job();
+        "third_command": tests::test_third_command();
+        "second_root": tests::test_second_root();
+        "second_key": tests::test_second_key();
+        "refused_depth": tests::test_refused_depth();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       $display("test %s done at cycle %0d: %0d beats in, %0d messages out", test_name, cycle, beats_taken, messages_taken);
@@ -3321,6 +4100,7 @@ module tiller_top_tb;
     ready_mode = READY_HIGH;
     ready_percent = 100;
     tests::clear_choices();
+    stall_limit = 0;
     cycle_limit = cycle + 400000;
   endfunction
 
