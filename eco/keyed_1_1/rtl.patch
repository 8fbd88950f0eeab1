diff --git a/rtl/top/tiller_dispatch.sv b/rtl/top/tiller_dispatch.sv
index 4a6976c..6b386f5 100644
--- a/rtl/top/tiller_dispatch.sv
+++ b/rtl/top/tiller_dispatch.sv
@@ -48,6 +48,19 @@ module tiller_dispatch
   output logic                        inputs_done_valid,
   output logic [4:0]                  inputs_done_slot,
   output logic [4*TABLE_ENTRIES-1:0]  sibling_ready,
+  output logic [SLOTS-1:0]            slot_owes,
+  output logic                        refuse_valid,
+  output logic [4:0]                  refuse_slot,
+  output logic [1:0]                  refuse_kind,
+  output logic [11:0]                 refuse_index,
+  output logic                        fail_valid,
+  output logic [4:0]                  fail_slot,
+  output logic [1:0]                  fail_kind,
+  output logic [11:0]                 fail_index,
+  input  logic                        refuse_idle,
+  input  logic                        fail_idle,
+  input  logic                        command_refused,
+  input  logic                        refused_data,
 
   // FROM THE ORDERING CONTROLLER
   input  logic                        request_valid,
@@ -153,6 +166,16 @@ module tiller_dispatch
   logic [SLOTS-1:0]       admit_done;
   logic [SLOTS-1:0]       done_pick;
   logic [4*SLOTS-1:0]     sibling_bits;
+  logic [SLOTS-1:0]       slot_spoiled;
+  logic [SLOTS-1:0]       slot_failing;
+  logic [SLOTS-1:0]       fail_ready;
+  logic [SLOTS-1:0][1:0]  slot_kind;
+  logic [SLOTS-1:0]       slot_waiting_full;
+  logic [SLOTS-1:0]       slot_owes_now;
+  logic [SLOTS-1:0]       fail_pick;
+  logic                   header_refuse;
+  logic                   spoil_go;
+  logic                   packet_go;
 
   logic header_start;
   logic header_wait;
@@ -168,12 +191,16 @@ module tiller_dispatch
       .rst_n          (rst_n),
       .header_start   (header_start & beat_hit[s]),
       .header_wait    (header_wait & beat_hit[s]),
+      .header_refuse  (header_refuse & beat_hit[s]),
+      .header_last    (beat_last),
       .header_kind    (beat_kind[1:0]),
       .header_index   (beat_index),
       .header_epoch   (beat_epoch),
       .release_job    (release_hit[s]),
       .admit_done     (admit_done[s]),
       .done_grant     (done_pick[s]),
+      .spoil          (spoil_go & beat_hit[s]),
+      .fail_grant     (fail_pick[s]),
       .block_grant    (block_grant[s]),
       .load_grant     (load_grant[s]),
       .node_grant     (node_grant[s]),
@@ -183,6 +210,8 @@ module tiller_dispatch
       .fetch_grant    ((fetch_stage | fetch_skip) & beat_hit[s]),
       .fetch_last     (beat_last),
       .hold_grant     (hold_go & beat_hit[s]),
+      .packet_grant   (packet_go & beat_hit[s]),
+      .packet_last    (beat_last),
       .left_ready     (sibling_bits[4*s]),
       .active         (slot_active[s]),
       .pending        (slot_pending[s]),
@@ -202,7 +231,13 @@ module tiller_dispatch
       .data_half_full (data_half_full[s]),
       .fetch_take     (fetch_take[s]),
       .fetch_drop     (fetch_drop[s]),
-      .done_ready     (done_ready[s])
+      .done_ready     (done_ready[s]),
+      .spoiled        (slot_spoiled[s]),
+      .failing        (slot_failing[s]),
+      .fail_ready     (fail_ready[s]),
+      .current_kind   (slot_kind[s]),
+      .waiting_full   (slot_waiting_full[s]),
+      .owes           (slot_owes_now[s])
     );
   end
 
@@ -297,6 +332,16 @@ module tiller_dispatch
   logic        sel_half_full;
   logic        sel_take;
   logic        sel_drop;
+  logic        sel_spoiled;
+  logic        sel_failing;
+  logic        sel_waiting_full;
+  logic        sel_fail_ready;               // the spoiled job's index is still the waiting one
+  logic        packet_beat;
+  logic        junk;
+  logic        refusable_ok;
+  logic        data_drop;
+  logic        data_skip;
+  logic [2:0]  refuse_guard;
   logic        owner_none;
   logic        owner_current;
   logic        beat_lane_open;
@@ -334,6 +379,10 @@ module tiller_dispatch
   assign sel_half_full = |(entry_half_full & beat_hit);
   assign sel_take = |(fetch_take & beat_hit);
   assign sel_drop = |(fetch_drop & beat_hit);
+  assign sel_spoiled = |(slot_spoiled & beat_hit);
+  assign sel_failing = |(slot_failing & beat_hit);
+  assign sel_waiting_full = |(slot_waiting_full & beat_hit);
+  assign sel_fail_ready = |(fail_ready & beat_hit);
 
   assign release_here = |(release_hit & beat_hit);
   assign slot_beat = beat_valid & ~release_here;
@@ -348,28 +397,47 @@ module tiller_dispatch
   // that was released before the header came in. A header for a busy slot
   // waits in the slot, once the slot's current job has been admitted.
   assign header_start = slot_beat & beat_header & owner_none & ~fifo_ready & message_free;
-  assign header_wait = slot_beat & beat_header & owner_current & sel_admitted;
+  assign header_wait = slot_beat & beat_header & owner_current & sel_admitted & ~sel_fail_ready;
+
+  // BREACHES OF THE SLOT RULES
+  // Before the release, a waiting job may have sent its header and first two
+  // chunks only. A beat beyond that spoils it: the beat and the rest of its
+  // packets are dropped, and it gets FAIL after the release. A header for a
+  // slot that holds two jobs is dropped with its packet and refused at once.
+  // Neither waits for another job, which may need beats behind this one.
+  assign packet_beat = beat_block | beat_left | beat_hold;
+  assign junk = (sel_failing & ~sel_pending) |
+                (sel_pending & (sel_spoiled | beat_left | beat_hold | (beat_block & sel_waiting_full)));
+  assign spoil_go = slot_beat & packet_beat & sel_pending & ~sel_spoiled &
+                    (beat_left | beat_hold | (beat_block & sel_waiting_full));
+  assign header_refuse = slot_beat & beat_header & sel_pending & refusable_ok;
 
   // A waiting job stages no more than its first two chunks before its
   // release, because they fill both data entries and are loaded only after
   // it. A beat claims its lane before it knows about room in the data entry,
   // and it yields to any valid request there, which is known early.
   assign block_owner = ~owner_none;
-  assign block_ok = slot_beat & beat_block & block_owner & (beat_half ? sel_half_full : sel_empty) & stage_room;
+  assign block_ok = slot_beat & beat_block & block_owner & ~junk & (beat_half ? sel_half_full : sel_empty) & stage_room;
   assign fetch_ok = slot_beat & beat_fetch & sel_take & ~beat_sibling[2] & stage_room;
-  assign left_ok = slot_beat & beat_left & owner_current & stage_room;
-  assign hold_ok = slot_beat & beat_hold & owner_current & beat_lane_open & ~|(beat_lane & lane_held_busy);
+  assign left_ok = slot_beat & beat_left & owner_current & ~junk & stage_room;
+  assign hold_ok = slot_beat & beat_hold & owner_current & ~junk & beat_lane_open & ~|(beat_lane & lane_held_busy);
   assign block_go = block_ok & ~beat_lane_asked;
   assign fetch_stage = fetch_ok & ~beat_lane_asked;
   assign left_go = left_ok & ~beat_lane_asked;
   assign hold_go = hold_ok & ~beat_lane_asked;
   assign beat_claims = slot_beat &
-                       (((beat_block & block_owner) | (beat_fetch & sel_take & ~beat_sibling[2]) |
-                         (beat_left & owner_current)) & stage_next |
-                        (beat_hold & owner_current & ~|(beat_lane & lane_held_busy)));
+                       (((beat_block & block_owner & ~junk) | (beat_fetch & sel_take & ~beat_sibling[2]) |
+                         (beat_left & owner_current & ~junk)) & stage_next |
+                        (beat_hold & owner_current & ~junk & ~|(beat_lane & lane_held_busy)));
   assign fetch_skip = slot_beat & beat_fetch & (sel_drop | (sel_take & beat_sibling[2]));
-  assign slot_drop = slot_beat & (beat_block | beat_left | beat_hold) & owner_none;
-  assign command_go = beat_valid & beat_command & ~fifo_ready & message_free;
+  assign slot_drop = slot_beat & packet_beat & (owner_none | junk);
+  assign packet_go = block_go | left_go | hold_go | slot_drop;
+
+  // A command, and a header that is refused, is taken only with the room for
+  // its refusal reserved and nothing else that may be refused on its way, so
+  // that one reserved word always answers it.
+  assign refusable_ok = refuse_idle & refuse_guard == 3'd0 & ~(message_valid & message_command);
+  assign command_go = beat_valid & beat_command & ~fifo_ready & message_free & refusable_ok;
 
   // The root leaves as a pass of job_data on the first quiet lane, in a
   // cycle without a request, so that only one result is placed a cycle. It
@@ -386,9 +454,40 @@ module tiller_dispatch
     end
   end
 
-  assign root_go = beat_valid & beat_root & ~request_valid & near_clear & |lane_quiet &
+  assign root_go = beat_valid & beat_root & ~data_drop & ~request_valid & near_clear & |lane_quiet &
                    ~(message_valid & message_command) & command_ready;
 
+  // The root or key beat of a refused configuration is dropped.
+  assign data_skip = beat_valid & (beat_root | beat_key) & data_drop;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      data_drop <= 1'b0;
+      refuse_guard <= '0;
+      refuse_valid <= 1'b0;
+      refuse_slot <= '0;
+      refuse_kind <= '0;
+      refuse_index <= '0;
+    end else begin
+      if (command_refused && refused_data) begin
+        data_drop <= 1'b1;
+      end else if (data_skip) begin
+        data_drop <= 1'b0;
+      end
+      if (command_go || header_refuse) begin
+        refuse_guard <= 3'd4;
+      end else if (refuse_guard != 3'd0) begin
+        refuse_guard <= refuse_guard - 3'd1;
+      end
+      refuse_valid <= header_refuse;
+      if (header_refuse) begin
+        refuse_slot <= beat_slot;
+        refuse_kind <= beat_kind[1:0];
+        refuse_index <= beat_index;
+      end
+    end
+  end
+
   // KEY REGISTER
   // A key beat is parked here once the controller has queued its key load,
   // as a root is, and it goes to no lane. The register holds one key, which
@@ -401,7 +500,7 @@ module tiller_dispatch
   logic         key_sent;                     // the key-load transfer is on the buses
   logic [255:0] lane_request_data;
 
-  assign key_go = beat_valid & beat_key & ~key_valid & ~(message_valid & message_command) & command_ready;
+  assign key_go = beat_valid & beat_key & ~data_drop & ~key_valid & ~(message_valid & message_command) & command_ready;
   assign key_take = request_take & request_key;
   assign key_parked = key_valid;
   assign lane_request_data = request_key ? key_data : request_data;
@@ -423,8 +522,8 @@ module tiller_dispatch
     end
   end
 
-  assign beat_ready = header_start | header_wait | block_go | fetch_stage | fetch_skip |
-                      left_go | hold_go | slot_drop | command_go | root_go | key_go;
+  assign beat_ready = header_start | header_wait | header_refuse | block_go | fetch_stage | fetch_skip |
+                      left_go | hold_go | slot_drop | command_go | root_go | key_go | data_skip;
 
   assign near_take = root_go | (request_take & (request_pass | (request_node & request_echo)));
   assign far_take = request_take & request_node;
@@ -541,7 +640,7 @@ module tiller_dispatch
   logic [1:0]             leaving_beats;
   logic [1:0]             left_beats;       // beats that left in the previous cycle
 
-  assign fifo_push = |(release_hit & slot_pending);
+  assign fifo_push = |(release_hit & slot_pending & ~slot_spoiled);
   assign fifo_ready = fifo_count != 5'd0 & head_wait <= left_beats;
   assign pipeline_beats = buffer_count + 2'(beat_valid);
   assign leaving_beats = 2'(beat_drop) + 2'(beat_valid & beat_ready);
@@ -734,6 +833,49 @@ module tiller_dispatch
 
   assign sibling_ready = {{4*(TABLE_ENTRIES-SLOTS){1'b0}}, sibling_shown};
 
+  // VERDICTS OF SPOILED JOBS
+  // One at a time, with a pause that covers the controller's registered
+  // idle flag.
+  logic [2:0] fail_guard;
+
+  always_comb begin
+    fail_pick = '0;
+    if (fail_idle && fail_guard == 3'd0) begin
+      for (int s = SLOTS - 1; s >= 0; s--) begin
+        if (fail_ready[s]) begin
+          fail_pick = '0;
+          fail_pick[s] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fail_guard <= '0;
+      fail_valid <= 1'b0;
+      fail_slot <= '0;
+      fail_kind <= '0;
+      fail_index <= '0;
+      slot_owes <= '0;
+    end else begin
+      fail_valid <= |fail_pick;
+      if (|fail_pick) begin
+        fail_guard <= 3'd6;
+      end else if (fail_guard != 3'd0) begin
+        fail_guard <= fail_guard - 3'd1;
+      end
+      for (int s = 0; s < SLOTS; s++) begin
+        if (fail_pick[s]) begin
+          fail_slot <= 5'(s);
+          fail_kind <= slot_kind[s];
+          fail_index <= slot_waiting_index[s];
+        end
+      end
+      slot_owes <= slot_owes_now;
+    end
+  end
+
   // CHECKS
   logic [SLOTS-1:0] slot_decoded;
   logic [LANES-1:0] lane_decoded;
diff --git a/rtl/top/tiller_dispatch_slot.sv b/rtl/top/tiller_dispatch_slot.sv
index fdc9cc2..e79c97d 100644
--- a/rtl/top/tiller_dispatch_slot.sv
+++ b/rtl/top/tiller_dispatch_slot.sv
@@ -8,12 +8,16 @@ module tiller_dispatch_slot
   // JOB CONTROL
   input  logic        header_start,      // a header takes the free slot
   input  logic        header_wait,       // a header waits for the current job's release
+  input  logic        header_refuse,     // a header for a slot that holds two jobs
+  input  logic        header_last,
   input  logic [1:0]  header_kind,
   input  logic [11:0] header_index,
   input  logic [3:0]  header_epoch,
   input  logic        release_job,
   input  logic        admit_done,
   input  logic        done_grant,
+  input  logic        spoil,             // a beat that the waiting job may not send yet
+  input  logic        fail_grant,        // the spoiled job's verdict is asked for
 
   // TRANSFERS
   input  logic        block_grant,
@@ -25,6 +29,8 @@ module tiller_dispatch_slot
   input  logic        fetch_grant,       // a node-fetch beat is consumed, staged or dropped
   input  logic        fetch_last,
   input  logic        hold_grant,
+  input  logic        packet_grant,      // a beat of the job packet is taken or dropped
+  input  logic        packet_last,
   input  logic        left_ready,        // sibling entry 0 may be read
 
   // STATE
@@ -46,7 +52,13 @@ module tiller_dispatch_slot
   output logic [1:0]  data_half_full,
   output logic        fetch_take,
   output logic        fetch_drop,
-  output logic        done_ready
+  output logic        done_ready,
+  output logic        spoiled,           // the waiting job, or the current one, gets FAIL
+  output logic        failing,           // the current job is spoiled and computes nothing
+  output logic        fail_ready,
+  output logic [1:0]  current_kind,
+  output logic        waiting_full,      // the waiting job has staged its first two chunks
+  output logic        owes               // the current job waits for beats of the stream
 );
 
   // JOB
@@ -54,10 +66,12 @@ module tiller_dispatch_slot
   logic       job_start;
   logic [1:0] start_kind;
   logic       leaf_job;
+  logic       fail_asked;
+  logic       waiting_fetch;     // a fetch comes for the waiting job
 
   assign job_start = header_start | (release_job & pending);
   assign start_kind = header_start ? header_kind : waiting_kind;
-  assign leaf_job = kind != KIND_PIN_FILL;
+  assign leaf_job = kind != KIND_PIN_FILL & ~failing;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -68,16 +82,25 @@ module tiller_dispatch_slot
       waiting_kind <= KIND_VERIFY;
       waiting_index <= '0;
       waiting_epoch <= '0;
+      spoiled <= 1'b0;
+      failing <= 1'b0;
+      fail_asked <= 1'b0;
     end else begin
       if (job_start) begin
         active <= 1'b1;
         kind <= start_kind;
-        admitted <= 1'b0;
+        admitted <= release_job & spoiled;
+        failing <= release_job & spoiled;
+        fail_asked <= 1'b0;
       end else if (release_job) begin
         active <= 1'b0;
+        failing <= 1'b0;
       end else if (admit_done) begin
         admitted <= 1'b1;
       end
+      if (fail_grant) begin
+        fail_asked <= 1'b1;
+      end
       if (header_wait) begin
         pending <= 1'b1;
         waiting_kind <= header_kind;
@@ -86,9 +109,17 @@ module tiller_dispatch_slot
       end else if (release_job) begin
         pending <= 1'b0;
       end
+      if (header_wait || release_job) begin
+        spoiled <= 1'b0;
+      end else if ((spoil || header_refuse || waiting_fetch) && pending) begin
+        spoiled <= 1'b1;
+      end
     end
   end
 
+  assign fail_ready = failing & ~fail_asked;
+  assign current_kind = kind;
+
   // LEAF PROGRESS
   // Chunk k sits in data entry k mod 2 and goes into the block buffer with
   // four loads after block k - 1 has started.
@@ -102,6 +133,9 @@ module tiller_dispatch_slot
   logic       done_sent;
   logic [7:0] busy;
   logic       last_quarter;
+  logic [2:0] waiting_beats;     // block beats staged by the waiting job
+  logic       packet_done;
+  logic       waiting_packet_done;
 
   assign last_quarter = load_grant & quarter == 2'd3;
 
@@ -115,8 +149,28 @@ module tiller_dispatch_slot
       entry_full <= '0;
       held <= 1'b0;
       done_sent <= 1'b0;
+      waiting_beats <= '0;
+      packet_done <= 1'b0;
+      waiting_packet_done <= 1'b0;
     end else begin
       settling <= last_quarter;
+      if (header_wait) begin
+        waiting_beats <= '0;
+      end else if (data_grant && pending) begin
+        waiting_beats <= waiting_beats + 3'd1;
+      end
+      if (header_start) begin
+        packet_done <= header_last;
+      end else if (release_job && pending) begin
+        packet_done <= waiting_packet_done | (packet_grant & packet_last);
+      end else if (packet_grant && packet_last && !pending) begin
+        packet_done <= 1'b1;
+      end
+      if (header_wait) begin
+        waiting_packet_done <= header_last;
+      end else if (packet_grant && packet_last && pending) begin
+        waiting_packet_done <= 1'b1;
+      end
       if (job_start) begin
         blocks <= '0;
         quarter <= '0;
@@ -143,7 +197,10 @@ module tiller_dispatch_slot
       // The data entries carry over into the next job, which may stage its
       // first two chunks before the release.
       for (int e = 0; e < 2; e++) begin
-        if (last_quarter && blocks[0] == e[0]) begin
+        if (release_job && pending && spoiled) begin
+          entry_low[e] <= 1'b0;
+          entry_full[e] <= 1'b0;
+        end else if (last_quarter && blocks[0] == e[0]) begin
           entry_low[e] <= 1'b0;
           entry_full[e] <= 1'b0;
         end else if (data_grant && data_entry == e[0]) begin
@@ -195,20 +252,36 @@ module tiller_dispatch_slot
     endcase
   end
 
-  assign done_ready = active & admitted & ~done_sent & busy[7:1] == 7'd0 & inputs_in;
+  assign done_ready = active & admitted & ~failing & ~done_sent & busy[7:1] == 7'd0 & inputs_in;
+  assign waiting_full = waiting_beats[2];
 
   // NODE FETCH OWNERSHIP
   // A job released before its node fetch began leaves that fetch owed to the
-  // slot, and it is dropped when it comes. A fetch for the waiting job stalls.
+  // slot, and it is dropped when it comes. So are the fetches of a spoiled
+  // job and of a refused one. A fetch that comes for the waiting job before
+  // the release spoils it. Fetches are matched to jobs in header order, so
+  // a refused job's fetch is dropped after those of the slot's two jobs.
   logic       fetch_needed;
   logic       fetch_open;
   logic       fetch_keep;
-  logic [1:0] stale;
+  logic [2:0] stale;
   logic       fetch_wanted;
+  logic       waiting_fetch_seen;
+  logic [1:0] refused_fetches;   // fetches of refused jobs, due after the waiting job's
+  logic [3:0] stale_added;
 
   assign fetch_wanted = active & fetch_needed;
-  assign fetch_take = fetch_open ? fetch_keep : stale == 2'd0 & fetch_wanted;
-  assign fetch_drop = fetch_open ? ~fetch_keep : stale != 2'd0 | (~fetch_wanted & ~pending);
+  assign fetch_take = fetch_open ? fetch_keep : stale == 3'd0 & fetch_wanted;
+  assign fetch_drop = fetch_open ? ~fetch_keep : stale != 3'd0 | ~fetch_wanted;
+  assign waiting_fetch = fetch_grant & ~fetch_open & stale == 3'd0 & ~fetch_wanted & pending & ~waiting_fetch_seen &
+                         waiting_kind != KIND_PIN_FILL;
+  assign owes = active & ~failing & (~packet_done | fetch_needed | (fetch_open & fetch_keep));
+
+  always_comb begin
+    stale_added = 4'(fetch_wanted) +
+                  4'({pending & spoiled & (waiting_kind != KIND_PIN_FILL) & ~waiting_fetch_seen}) +
+                  4'(refused_fetches);
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -216,26 +289,36 @@ module tiller_dispatch_slot
       fetch_open <= 1'b0;
       fetch_keep <= 1'b0;
       stale <= '0;
+      waiting_fetch_seen <= 1'b0;
+      refused_fetches <= '0;
     end else if (release_job) begin
-      fetch_needed <= job_start & waiting_kind != KIND_PIN_FILL;
+      fetch_needed <= job_start & waiting_kind != KIND_PIN_FILL & ~spoiled;
       fetch_keep <= 1'b0;
-      if (fetch_wanted && stale != 2'd3) begin
-        stale <= stale + 2'd1;
-      end
+      stale <= 4'(stale) + stale_added > 4'd7 ? 3'd7 : stale + stale_added[2:0];
+      refused_fetches <= '0;
     end else begin
       if (header_start) begin
         fetch_needed <= header_kind != KIND_PIN_FILL;
       end
+      if (header_wait) begin
+        waiting_fetch_seen <= 1'b0;
+      end else if (waiting_fetch) begin
+        waiting_fetch_seen <= 1'b1;
+      end
       if (fetch_grant) begin
         fetch_open <= ~fetch_last;
         if (!fetch_open) begin
           fetch_keep <= fetch_take;
-          if (stale != 2'd0) begin
-            stale <= stale - 2'd1;
+          if (stale != 3'd0) begin
+            stale <= stale - 3'd1;
           end else if (fetch_wanted) begin
             fetch_needed <= 1'b0;
+          end else if (!waiting_fetch && refused_fetches != 2'd0) begin
+            refused_fetches <= refused_fetches - 2'd1;
           end
         end
+      end else if (header_refuse && header_kind != KIND_PIN_FILL && refused_fetches != 2'd3) begin
+        refused_fetches <= refused_fetches + 2'd1;
       end
     end
   end
diff --git a/rtl/top/tiller_ingress.sv b/rtl/top/tiller_ingress.sv
index 1e2bceb..bafcc60 100644
--- a/rtl/top/tiller_ingress.sv
+++ b/rtl/top/tiller_ingress.sv
@@ -14,6 +14,7 @@ module tiller_ingress
   input  logic [2:0]       s_axis_tuser,
 
   input  logic             init_busy,
+  input  logic             config_refused,     // the staged configuration was refused
 
   // DECODED BEAT
   output logic             beat_valid,
@@ -126,6 +127,7 @@ module tiller_ingress
   logic                  config_key;     // the next configuration beat is a key
   logic                  command_open;
   logic [3:0]            depth;
+  logic [3:0]            depth_kept;     // depth before the last configuration header
 
   logic [SLOTS-1:0] slot_hit;
   logic             slot_ok;
@@ -230,7 +232,6 @@ module tiller_ingress
       config_root <= 1'b0;
       config_key <= 1'b0;
       command_open <= 1'b0;
-      depth <= 4'd12;
     end else if (pop) begin
       for (int s = 0; s < SLOTS; s++) begin
         if (slot_hit[s] && job_beat) begin
@@ -249,9 +250,6 @@ module tiller_ingress
         config_open <= ~head_last;
         config_root <= ~config_open & config_select;
         config_key <= ~config_open & key_select;
-        if (!config_open && config_select) begin
-          depth <= head_data[3:0];
-        end
       end
       if (command_beat) begin
         command_open <= ~head_last;
@@ -259,6 +257,24 @@ module tiller_ingress
     end
   end
 
+  // CONFIGURED DEPTH
+  // A refused configuration puts back the depth from before its header. Its
+  // root or key beat stays in the decoded beat register until the refusal,
+  // so no later header has been cut with the refused depth.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      depth <= 4'd12;
+      depth_kept <= 4'd12;
+    end else if (config_refused) begin
+      depth <= depth_kept;
+    end else if (pop && config_beat && !config_open && (config_select || key_select)) begin
+      depth_kept <= depth;
+      if (config_select) begin
+        depth <= head_data[3:0];
+      end
+    end
+  end
+
   // DECODED BEAT REGISTER
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -309,5 +325,7 @@ module tiller_ingress
                      3'(beat_hold) + 3'(beat_command) + 3'(beat_root) + 3'(beat_key);
 
   a_one_kind: assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || kinds_set == 3'd1);
+  a_refused_data_held: assert property (@(posedge clk) disable iff (!rst_n)
+    !config_refused || (beat_valid && (beat_root || beat_key)));
 
 endmodule
diff --git a/rtl/top/tiller_order.sv b/rtl/top/tiller_order.sv
index b82de21..c848269 100644
--- a/rtl/top/tiller_order.sv
+++ b/rtl/top/tiller_order.sv
@@ -22,6 +22,19 @@ module tiller_order
   input  logic                          inputs_done_valid,
   input  logic [4:0]                    inputs_done_slot,
   input  logic [4*TABLE_ENTRIES-1:0]    sibling_ready,
+  input  logic [SLOTS-1:0]              slot_owes,
+  input  logic                          refuse_valid,
+  input  logic [4:0]                    refuse_slot,
+  input  logic [1:0]                    refuse_kind,
+  input  logic [11:0]                   refuse_index,
+  input  logic                          fail_valid,
+  input  logic [4:0]                    fail_slot,
+  input  logic [1:0]                    fail_kind,
+  input  logic [11:0]                   fail_index,
+  output logic                          refuse_idle,
+  output logic                          fail_idle,
+  output logic                          command_refused,
+  output logic                          refused_data,
 
   // CONTROLLER TO DISPATCHER
   output logic                          request_valid,
@@ -115,7 +128,44 @@ module tiller_order
   logic         key_present;                  // key_parked, registered
 
   assign admit_ready = ports_open && !command_staged;
-  assign command_ready = ports_open && !command_staged;
+  assign command_ready = ports_open && refuse_idle;
+
+  // Refusals, spoiled jobs and the jobs' stream state come from the far side
+  // too.
+  logic [SLOTS-1:0] owes;
+  logic         refuse_request;
+  logic [4:0]   refuse_request_slot;
+  logic [1:0]   refuse_request_kind;
+  logic [11:0]  refuse_request_index;
+  logic         fail_request;
+  logic [4:0]   fail_request_slot;
+  logic [1:0]   fail_request_kind;
+  logic [11:0]  fail_request_index;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      owes <= '0;
+      refuse_request <= 1'b0;
+      fail_request <= 1'b0;
+    end else begin
+      owes <= slot_owes;
+      refuse_request <= refuse_valid;
+      fail_request <= fail_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (refuse_valid) begin
+      refuse_request_slot <= refuse_slot;
+      refuse_request_kind <= refuse_kind;
+      refuse_request_index <= refuse_index;
+    end
+    if (fail_valid) begin
+      fail_request_slot <= fail_slot;
+      fail_request_kind <= fail_kind;
+      fail_request_index <= fail_index;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -324,6 +374,8 @@ module tiller_order
   logic [1:0]   command_request_right;
   logic [2:0]   command_request_tag;
   logic         command_request_epoch;
+  logic         fail_release_valid;
+  logic [4:0]   fail_release_slot;
 
   tiller_order_command u_command (
     .clk              (clk),
@@ -336,6 +388,21 @@ module tiller_order
     .command_staged   (command_staged),
     .root_arrived     (root_arrived),
     .key_parked       (key_present),
+    .command_refused  (command_refused),
+    .refused_data     (refused_data),
+    .refuse_idle      (refuse_idle),
+    .entry_owes       (N'(owes)),
+    .refuse_valid     (refuse_request),
+    .refuse_slot      (refuse_request_slot),
+    .refuse_kind      (refuse_request_kind),
+    .refuse_index     (refuse_request_index),
+    .fail_valid       (fail_request),
+    .fail_slot        (fail_request_slot),
+    .fail_kind        (fail_request_kind),
+    .fail_index       (fail_request_index),
+    .fail_idle        (fail_idle),
+    .fail_release_valid(fail_release_valid),
+    .fail_release_slot(fail_release_slot),
     .entry_valid      (entry_valid),
     .free_enable      (free_enable),
     .free_slot        (free_slot),
@@ -368,6 +435,7 @@ module tiller_order
     .tag_write_data   (command_tag_write_data),
     .tag_read_state   (tag_read_data[9:0]),
     .room_available   (room_available),
+    .room_claimed     (issue_reserve_enable),
     .reserve_enable   (command_reserve_enable),
     .reserve_words    (command_reserve_words),
     .word_valid       (command_word_valid),
@@ -641,7 +709,7 @@ module tiller_order
       release_valid <= 1'b0;
     end else begin
       write_valid <= word_valid;
-      release_valid <= close_release_valid;
+      release_valid <= close_release_valid || fail_release_valid;
     end
   end
 
@@ -652,6 +720,8 @@ module tiller_order
     end
     if (close_release_valid) begin
       release_slot <= close_release_slot;
+    end else if (fail_release_valid) begin
+      release_slot <= fail_release_slot;
     end
   end
 
@@ -718,6 +788,8 @@ module tiller_order
     !(result_valid && (init_busy || command_busy)) || result_tag[2:0] == TAG_ROOT);
   a_one_entry_event: assert property (@(posedge clk) disable iff (!rst_n)
     !(update_enable && issue_enable && update_slot == issue_slot));
+  a_one_release: assert property (@(posedge clk) disable iff (!rst_n)
+    !(close_release_valid && fail_release_valid));
   a_one_requester: assert property (@(posedge clk) disable iff (!rst_n)
     !(issue_request_valid && command_request_valid));
 
diff --git a/rtl/top/tiller_order_command.sv b/rtl/top/tiller_order_command.sv
index 4ef72d1..60d509c 100644
--- a/rtl/top/tiller_order_command.sv
+++ b/rtl/top/tiller_order_command.sv
@@ -14,6 +14,23 @@ module tiller_order_command
   output logic                            command_staged,   // taken, not yet queued
   input  logic                            root_arrived,     // root digest written to pin_right[0]
   input  logic                            key_parked,       // registered, a cycle late
+  output logic                            command_refused,
+  output logic                            refused_data,     // the refused command has a root or key beat
+  output logic                            refuse_idle,
+  input  logic [TABLE_ENTRIES-1:0]        entry_owes,       // the entry's job waits for beats of the stream
+
+  // REFUSALS AND SPOILED JOBS
+  input  logic                            refuse_valid,
+  input  logic [4:0]                      refuse_slot,
+  input  logic [1:0]                      refuse_kind,
+  input  logic [11:0]                     refuse_index,
+  input  logic                            fail_valid,
+  input  logic [4:0]                      fail_slot,
+  input  logic [1:0]                      fail_kind,
+  input  logic [11:0]                     fail_index,
+  output logic                            fail_idle,
+  output logic                            fail_release_valid,
+  output logic [4:0]                      fail_release_slot,
 
   // ENTRIES
   input  logic [TABLE_ENTRIES-1:0]        entry_valid,
@@ -56,6 +73,7 @@ module tiller_order_command
 
   // EGRESS
   input  logic [6:0]                      room_available,
+  input  logic                            room_claimed,     // the step issue reserves this cycle
   output logic                            reserve_enable,
   output logic [2:0]                      reserve_words,
   output logic                            word_valid,
@@ -82,6 +100,7 @@ module tiller_order_command
   logic [3:0]         staged_depth;
   logic               staged_epoch;
   logic               root_queued;
+  logic               key_queued;
   logic               root_parked;
   logic               accept;
   logic               finish;
@@ -89,8 +108,11 @@ module tiller_order_command
 
   assign root_queued = (queue_valid[0] && queue_kind[0] == COMMAND_ROOT) ||
                        (queue_valid[1] && queue_kind[1] == COMMAND_ROOT);
+  assign key_queued = (queue_valid[0] && queue_kind[0] == COMMAND_KEY_LOAD) ||
+                      (queue_valid[1] && queue_kind[1] == COMMAND_KEY_LOAD);
   assign accept = command_staged && (!queue_valid[1] || finish) &&
-                  !(staged_kind == COMMAND_ROOT && root_queued);
+                  !(staged_kind == COMMAND_ROOT && root_queued) &&
+                  !(staged_kind == COMMAND_KEY_LOAD && key_queued);
   assign freed = free_enable ? N'(1) << free_slot : '0;
 
   always_ff @(posedge clk) begin
@@ -99,11 +121,51 @@ module tiller_order_command
     end else if (command_taken) begin
       command_staged <= command_kind == COMMAND_FLUSH || command_kind == COMMAND_ROOT ||
                         command_kind == COMMAND_KEY_LOAD || command_kind == COMMAND_EPOCH_SWAP;
-    end else if (accept) begin
+    end else if (accept || refuse) begin
       command_staged <= 1'b0;
     end
   end
 
+  // STAGED COMMAND THAT CAN'T BE QUEUED
+  // It waits only if the commands ahead of it that must finish first wait
+  // for jobs whose beats have all come, and hold their root or key unless
+  // already running, so that the wait ends without another beat. Otherwise it is refused. It is judged
+  // SETTLE cycles after it was staged, when the flags of the beats taken
+  // before it have come across.
+  localparam int SETTLE = 16;
+
+  logic [4:0]  staged_age;
+  logic [1:0]  must_finish;
+  logic [1:0]  ahead_blocked;
+  logic        queue_full;
+  logic        refuse;
+
+  assign queue_full = queue_valid[1] && !finish;
+  assign must_finish[0] = queue_full || (staged_kind == COMMAND_ROOT && root_queued) ||
+                          (staged_kind == COMMAND_KEY_LOAD && key_queued);
+  assign must_finish[1] = (staged_kind == COMMAND_ROOT && queue_valid[1] && queue_kind[1] == COMMAND_ROOT) ||
+                          (staged_kind == COMMAND_KEY_LOAD && queue_valid[1] && queue_kind[1] == COMMAND_KEY_LOAD);
+
+  always_comb begin
+    for (int i = 0; i < 2; i++) begin
+      ahead_blocked[i] = queue_valid[i] &&
+                         ((queue_earlier[i] & entry_owes) != '0 ||
+                          (!(i == 0 && state != IDLE) &&
+                           ((queue_kind[i] == COMMAND_ROOT && !root_parked) ||
+                            (queue_kind[i] == COMMAND_KEY_LOAD && !key_parked))));
+    end
+  end
+
+  assign refuse = command_staged && !accept && staged_age == 5'(SETTLE) && |(must_finish & ahead_blocked);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !command_staged || accept) begin
+      staged_age <= '0;
+    end else if (staged_age != 5'(SETTLE + 1)) begin
+      staged_age <= staged_age + 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (command_taken) begin
       staged_kind <= command_kind;
@@ -212,7 +274,7 @@ module tiller_order_command
   assign head_clear = queue_valid[0] && queue_earlier[0] == '0;
   assign epoch_swap = state == IDLE && head_clear && queue_kind[0] == COMMAND_EPOCH_SWAP;
   assign finish = (state == INIT && init_count == 8'd255 && init_config) ||
-                  (state == DONE && word_taken) ||
+                  (state == DONE && fsm_taken) ||
                   (state == KEY && request_ready) ||
                   epoch_swap;
   assign init_busy = state == INIT;
@@ -340,7 +402,7 @@ module tiller_order_command
         end
         NODE_WAIT: state <= WRITE_BACK;
         WRITE_BACK: begin
-          if (word_taken) begin
+          if (fsm_taken) begin
             beat <= beat + 3'd1;
             if (beat == 3'd4) begin
               dirty[node_pick] <= 1'b0;
@@ -371,7 +433,7 @@ module tiller_order_command
           if (!room_reserved && room_available >= 7'd1) begin
             room_reserved <= 1'b1;
           end
-          if (word_taken) begin
+          if (fsm_taken) begin
             room_reserved <= 1'b0;
             state <= IDLE;
           end
@@ -418,11 +480,15 @@ module tiller_order_command
   end
 
   // EGRESS
-  assign reserve_enable = (state == NODE && dirty != '0 && room_available >= 7'd5) ||
-                          (state == DONE && !room_reserved && room_available >= 7'd1);
-  assign reserve_words = state == DONE ? 3'd1 : 3'd5;
-  assign word_valid = state == WRITE_BACK || (state == DONE && room_reserved);
-  assign word_last = state == DONE || beat == 3'd4;
+  logic        fsm_reserve;
+  logic        fsm_word_valid;
+  logic [63:0] fsm_word_data;
+  logic        fsm_taken;
+
+  assign fsm_reserve = (state == NODE && dirty != '0 && room_available >= 7'd5) ||
+                       (state == DONE && !room_reserved && room_available >= 7'd1);
+  assign fsm_word_valid = state == WRITE_BACK || (state == DONE && room_reserved);
+  assign fsm_taken = word_taken && fsm_word_valid;
 
   // A dirty pinned node's epoch bit is word bit 6 + node_pick. The root's
   // is root_epoch.
@@ -431,18 +497,154 @@ module tiller_order_command
   assign flush_epoch = flush_pair == 8'd0 ? root_epoch : scan_word[6 + int'(node_pick)];
 
   always_comb begin
-    word_data = {MSG_FLUSH_DONE, 62'd0};
+    fsm_word_data = {MSG_FLUSH_DONE, 62'd0};
     if (state == WRITE_BACK) begin
       case (beat)
-        3'd0: word_data = {MSG_WRITE_BACK, 9'd0, flush_epoch, flush_level, 35'd0, flush_node};
-        3'd1: word_data = pin_read_data[255:192];
-        3'd2: word_data = pin_read_data[191:128];
-        3'd3: word_data = pin_read_data[127:64];
-        default: word_data = pin_read_data[63:0];
+        3'd0: fsm_word_data = {MSG_WRITE_BACK, 9'd0, flush_epoch, flush_level, 35'd0, flush_node};
+        3'd1: fsm_word_data = pin_read_data[255:192];
+        3'd2: fsm_word_data = pin_read_data[191:128];
+        3'd3: fsm_word_data = pin_read_data[127:64];
+        default: fsm_word_data = pin_read_data[63:0];
       endcase
     end
   end
 
+  // REFUSALS
+  // One egress word stays reserved for a refusal, so that a refused command
+  // or header is answered without waiting for room. A refusal is a verdict
+  // word with bit 53 set and no slot release after it.
+  logic        refusal_reserved;
+  logic        refusal_pending;
+  logic [63:0] refusal_word;
+  logic        refusal_taken;
+  logic [7:0]  staged_header;
+  logic        staged_config;
+
+  always_comb begin
+    staged_config = staged_kind == COMMAND_ROOT || staged_kind == COMMAND_KEY_LOAD;
+    case (staged_kind)
+      COMMAND_ROOT:     staged_header = {4'd0, staged_depth};
+      COMMAND_KEY_LOAD: staged_header = {staged_epoch ? 4'd2 : 4'd1, 4'd0};
+      COMMAND_FLUSH:    staged_header = 8'd1;
+      default:          staged_header = 8'd2;
+    endcase
+  end
+
+  assign refuse_idle = refusal_reserved && !refusal_pending && !command_staged;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refusal_pending <= 1'b0;
+      refusal_word <= '0;
+      command_refused <= 1'b0;
+      refused_data <= 1'b0;
+    end else begin
+      command_refused <= refuse;
+      refused_data <= refuse && staged_config;
+      if (refuse) begin
+        refusal_pending <= 1'b1;
+        refusal_word <= {MSG_VERDICT, 5'd0, 2'd3, 1'b0, 1'b1, 44'd0, staged_config, staged_header};
+      end else if (refuse_valid) begin
+        refusal_pending <= 1'b1;
+        refusal_word <= {MSG_VERDICT, refuse_slot, refuse_kind, 1'b0, 1'b1, 41'd0, refuse_index};
+      end else if (refusal_taken) begin
+        refusal_pending <= 1'b0;
+      end
+    end
+  end
+
+  // SPOILED JOBS
+  // A waiting job that broke the slot rules gets a FAIL verdict and a slot
+  // release, once its slot's current job has been released.
+  typedef enum logic [1:0] {
+    FAIL_IDLE,
+    FAIL_ROOM,
+    FAIL_VERDICT,
+    FAIL_RELEASE
+  } fail_state_t;
+
+  fail_state_t fail_state;
+  logic [4:0]  failed_slot;
+  logic [1:0]  failed_kind;
+  logic [11:0] failed_index;
+  logic        fail_reserve;
+  logic        fail_taken;
+  logic        standing_reserve;
+
+  assign fail_idle = fail_state == FAIL_IDLE;
+  assign fail_reserve = fail_state == FAIL_ROOM && room_available >= 7'd2 && !fsm_reserve && !room_claimed;
+  assign standing_reserve = !refusal_reserved && room_available >= 7'd1 && !fsm_reserve && !room_claimed &&
+                            !fail_reserve;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fail_state <= FAIL_IDLE;
+      failed_slot <= '0;
+      failed_kind <= '0;
+      failed_index <= '0;
+      refusal_reserved <= 1'b0;
+    end else begin
+      if (standing_reserve) begin
+        refusal_reserved <= 1'b1;
+      end else if (refusal_taken) begin
+        refusal_reserved <= 1'b0;
+      end
+      case (fail_state)
+        FAIL_IDLE: begin
+          if (fail_valid) begin
+            fail_state <= FAIL_ROOM;
+            failed_slot <= fail_slot;
+            failed_kind <= fail_kind;
+            failed_index <= fail_index;
+          end
+        end
+        FAIL_ROOM: begin
+          if (fail_reserve) begin
+            fail_state <= FAIL_VERDICT;
+          end
+        end
+        FAIL_VERDICT: begin
+          if (fail_taken) begin
+            fail_state <= FAIL_RELEASE;
+          end
+        end
+        default: begin
+          if (fail_taken) begin
+            fail_state <= FAIL_IDLE;
+          end
+        end
+      endcase
+    end
+  end
+
+  // EGRESS WORDS
+  // The flush's words go first, and a write-back's five words are never
+  // split.
+  logic fail_word;
+
+  assign fail_word = fail_state == FAIL_VERDICT || fail_state == FAIL_RELEASE;
+  assign reserve_enable = fsm_reserve || fail_reserve || standing_reserve;
+  assign reserve_words = fsm_reserve ? (state == DONE ? 3'd1 : 3'd5) : fail_reserve ? 3'd2 : 3'd1;
+  assign word_valid = fsm_word_valid || refusal_pending || fail_word;
+  assign word_last = fsm_word_valid ? (state == DONE || beat == 3'd4) : 1'b1;
+  assign refusal_taken = word_taken && !fsm_word_valid && refusal_pending;
+  assign fail_taken = word_taken && !fsm_word_valid && !refusal_pending && fail_word;
+  assign fail_release_valid = fail_taken && fail_state == FAIL_RELEASE;
+  assign fail_release_slot = failed_slot;
+
+  always_comb begin
+    word_data = fsm_word_data;
+    if (!fsm_word_valid) begin
+      if (refusal_pending) begin
+        word_data = refusal_word;
+      end else if (fail_state == FAIL_RELEASE) begin
+        word_data = {MSG_RELEASE, failed_slot, 57'd0};
+      end else begin
+        word_data = {MSG_VERDICT, failed_slot, failed_kind, 1'b0, 42'd0, failed_index};
+      end
+    end
+  end
+
   // REQUESTS
   // After rst_n the walk runs one node on every slot's engine, with zero
   // operands and slot 0, which is zero then. Its results carry TAG_ROOT as
diff --git a/rtl/top/tiller_top.sv b/rtl/top/tiller_top.sv
index be5ee65..bc4fcaa 100644
--- a/rtl/top/tiller_top.sv
+++ b/rtl/top/tiller_top.sv
@@ -89,6 +89,19 @@ module tiller_top
   logic                       key_parked;
   logic                       inputs_done_valid;
   logic [4:0]                 inputs_done_slot;
+  logic [SLOTS-1:0]           slot_owes;
+  logic                       refuse_valid;
+  logic [4:0]                 refuse_slot;
+  logic [1:0]                 refuse_kind;
+  logic [11:0]                refuse_index;
+  logic                       fail_valid;
+  logic [4:0]                 fail_slot;
+  logic [1:0]                 fail_kind;
+  logic [11:0]                fail_index;
+  logic                       refuse_idle;
+  logic                       fail_idle;
+  logic                       command_refused;
+  logic                       refused_data;
   logic [4*TABLE_ENTRIES-1:0] sibling_ready;
   logic                       request_valid;
   logic                       request_ready;
@@ -153,6 +166,7 @@ module tiller_top
     .s_axis_tid   (s_axis_tid),
     .s_axis_tuser (s_axis_tuser),
     .init_busy    (init_busy),
+    .config_refused(refused_data),
     .beat_valid   (beat_valid),
     .beat_ready   (beat_ready),
     .beat_header  (beat_header),
@@ -222,6 +236,19 @@ module tiller_top
     .inputs_done_valid(inputs_done_valid),
     .inputs_done_slot (inputs_done_slot),
     .sibling_ready    (sibling_ready),
+    .slot_owes        (slot_owes),
+    .refuse_valid     (refuse_valid),
+    .refuse_slot      (refuse_slot),
+    .refuse_kind      (refuse_kind),
+    .refuse_index     (refuse_index),
+    .fail_valid       (fail_valid),
+    .fail_slot        (fail_slot),
+    .fail_kind        (fail_kind),
+    .fail_index       (fail_index),
+    .refuse_idle      (refuse_idle),
+    .fail_idle        (fail_idle),
+    .command_refused  (command_refused),
+    .refused_data     (refused_data),
     .request_valid    (request_valid),
     .request_ready    (request_ready),
     .request_key      (request_key),
@@ -384,6 +411,19 @@ module tiller_top
     .inputs_done_valid(inputs_done_valid),
     .inputs_done_slot (inputs_done_slot),
     .sibling_ready    (sibling_ready),
+    .slot_owes        (slot_owes),
+    .refuse_valid     (refuse_valid),
+    .refuse_slot      (refuse_slot),
+    .refuse_kind      (refuse_kind),
+    .refuse_index     (refuse_index),
+    .fail_valid       (fail_valid),
+    .fail_slot        (fail_slot),
+    .fail_kind        (fail_kind),
+    .fail_index       (fail_index),
+    .refuse_idle      (refuse_idle),
+    .fail_idle        (fail_idle),
+    .command_refused  (command_refused),
+    .refused_data     (refused_data),
     .request_valid    (request_valid),
     .request_ready    (request_ready),
     .request_key      (request_key),
