diff -ruN a/tb/olm_tb.sv b/tb/olm_tb.sv
--- a/tb/olm_tb.sv
+++ b/tb/olm_tb.sv
@@ -87,6 +87,19 @@
   // Replies owed by the slice
   expected_reply_t owed [$];
 
+  // Last lock reply and its cycle for each thread, whatever the model expected
+  bit [31:0] thread_reply [128];
+  int thread_reply_cycle [128];
+
+  // Requests held back for an exact edge
+  typedef struct {
+    int port;
+    int due;
+    request_t request;
+  } timed_request_t;
+
+  timed_request_t timed_requests [$];
+
   // BANK_STATUS reads and the last cycle with a transfer or a reply
   int last_activity = 0;
   int status_reads_checked = 0;
@@ -140,6 +153,7 @@
     int port;
     request_t request;
     bit [1:0] epoch;
+    int epoch_offset;
   } burst_op_t;
 
   typedef struct {
@@ -209,10 +223,21 @@
     return 2'((elapsed / EPOCH_CYCLES) % 4);
   endfunction
 
+  function automatic int epoch_offset();
+    return (cycle - release_edge) % EPOCH_CYCLES;
+  endfunction
+
   // Quiet band before each epoch boundary, so that no operation straddles one
+  // From epoch 2 an idle entry can be two epochs old, and the same band then
+  // also goes ahead of the take-over margin of every epoch.
   function automatic bit epoch_guard();
+    int elapsed;
     int phase;
-    phase = (cycle + 1 - release_edge) % EPOCH_CYCLES;
+    elapsed = cycle + 1 - release_edge;
+    phase = elapsed % EPOCH_CYCLES;
+    if (elapsed >= 2 * EPOCH_CYCLES && phase >= TAKEOVER_MARGIN - 700 && phase < TAKEOVER_MARGIN) begin
+      return 1'b1;
+    end
     return phase > EPOCH_CYCLES - 700;
   endfunction
 
@@ -310,6 +335,7 @@
     request.checked = checked;
     request.expectation = expectation;
     request.second_expectation = second_expectation;
+    request.timed = 1'b0;
     port_queue[port].push_back(request);
   endfunction
 
@@ -404,7 +430,7 @@
   endfunction
 
   // Apply an accepted lock request to the model
-  function automatic void apply_lock(int port, request_t request, bit [1:0] epoch);
+  function automatic void apply_lock(int port, request_t request, bit [1:0] epoch, int offset);
     outcome_t outcome;
     bit [63:0] word;
     int target;
@@ -414,7 +440,7 @@
     word = request.word;
     live_before = model.live;
     poisoned_before = model.poisoned;
-    outcome = model.lock_op(word[63:61], word[60], word[59], word[50:44], word[43:32], word[31:0], epoch);
+    outcome = model.lock_op(word[63:61], word[60], word[59], word[50:44], word[43:32], word[31:0], epoch, offset);
     model.note_change(outcome.bank, live_before[outcome.bank], poisoned_before[outcome.bank], port, cycle);
     check_expectation(port, request, outcome);
     if (word[63:61] == OP_PASS) begin
@@ -462,13 +488,13 @@
     end
     if (opcode == OP_ACQUIRE || opcode == OP_RELEASE || opcode == OP_PASS) begin
       if (burst_mode) begin
-        burst_ops.push_back('{port: port, request: request, epoch: current_epoch()});
+        burst_ops.push_back('{port: port, request: request, epoch: current_epoch(), epoch_offset: epoch_offset()});
         if (request.packet >= 0) begin
           packets[request.packet].state = PACKET_WAITING;
         end
       end
       else begin
-        apply_lock(port, request, current_epoch());
+        apply_lock(port, request, current_epoch(), epoch_offset());
       end
     end
     else if (port == 0 && (opcode == OP_CFG_READ || opcode == OP_CFG_WRITE)) begin
@@ -554,6 +580,10 @@
   function automatic void observe(int port, bit [31:0] word);
     reply_count++;
     last_activity = cycle;
+    if (word[31:29] != KIND_CONFIG) begin
+      thread_reply[word[28:22]] = word;
+      thread_reply_cycle[word[28:22]] = cycle;
+    end
     if (trace_from >= 0 && cycle >= trace_from) begin
       $display("[%0d] grant port %0d sends %s", cycle, port, reply_text(word));
     end
@@ -848,9 +878,12 @@
       end
       rst_n = 1'b1;
     end
+    if (timed_requests.size() > 0) begin
+      release_timed();
+    end
     hold = epoch_guard();
     for (int port = 0; port < 4; port++) begin
-      if (!hold && port_queue[port].size() > 0) begin
+      if (port_queue[port].size() > 0 && (!hold || port_queue[port][0].timed)) begin
         driven[port] = port_queue[port][0];
         driven_valid[port] = 1'b1;
         request_valid[port] = 1'b1;
@@ -864,6 +897,20 @@
     end
   endfunction
 
+  // Queue the timed requests due at the next edge
+  function automatic void release_timed();
+    timed_request_t kept [$];
+    foreach (timed_requests[k]) begin
+      if (timed_requests[k].due == cycle + 1) begin
+        port_queue[timed_requests[k].port].push_back(timed_requests[k].request);
+      end
+      else begin
+        kept.push_back(timed_requests[k]);
+      end
+    end
+    timed_requests = kept;
+  endfunction
+
   // Reset of the logic, one edge after rst_n is first sampled low
   function automatic void logic_reset();
     judging = 1'b1;
@@ -1016,6 +1063,8 @@
     end
     for (int thread = 0; thread < 128; thread++) begin
       thread_packet[thread] = -1;
+      thread_reply[thread] = 32'd0;
+      thread_reply_cycle[thread] = -1;
     end
   end
 
@@ -1366,7 +1415,8 @@
       predicted.delete();
       foreach (order[k]) begin
         item = burst_ops[order[k]];
-        outcome = model.lock_op(item.request.word[63:61], item.request.word[60], item.request.word[59], item.request.word[50:44], item.request.word[43:32], item.request.word[31:0], item.epoch);
+        outcome = model.lock_op(item.request.word[63:61], item.request.word[60], item.request.word[59], item.request.word[50:44], item.request.word[43:32], item.request.word[31:0], item.epoch,
+                                item.epoch_offset);
         if (outcome.reply) begin
           predicted.push_back({longint'(outcome.grant_port), outcome.word});
         end
@@ -1418,7 +1468,7 @@
     foreach (chosen[k]) begin
       item = burst_ops[chosen[k]];
       order_text = {order_text, $sformatf(" %0d", chosen[k])};
-      apply_lock(item.port, item.request, item.epoch);
+      apply_lock(item.port, item.request, item.epoch, item.epoch_offset);
     end
     if (burst_orders.exists(order_text)) begin
       burst_orders[order_text]++;
@@ -3169,6 +3219,7 @@
     request.checked = 1'b1;
     request.expectation = config_of(thread, expected);
     request.second_expectation = NO_REPLY;
+    request.timed = 1'b0;
     wait_quiet();
     reset_end_requests.push_back(request);
     config_accept_cycle = 0;
@@ -3316,7 +3367,9 @@
     string names;
     string problem;
     int most_epochs;
+    int last_epoch;
     int boundary;
+    int start;
     max_cycles = 40000;
     foreach (case_files[k]) begin
       problem = read_cases(case_files[k], file_cases);
@@ -3333,7 +3386,8 @@
         most_epochs = cases[k].epochs();
       end
     end
-    max_cycles = 30000 + cases.size() * 4000 + most_epochs * EPOCH_CYCLES;
+    last_epoch = (most_epochs > 2) ? most_epochs : 2;
+    max_cycles = 30000 + cases.size() * 4000 + last_epoch * EPOCH_CYCLES + TAKEOVER_MARGIN;
 
     // Cases without epochs, each from its own reset
     foreach (cases[k]) begin
@@ -3347,22 +3401,36 @@
       replay_segment('{cases[k]}, 0, -1);
       case_verdict(cases[k].name);
     end
-    if (timed.size() == 0) begin
-      return;
-    end
 
     // Run the cases with epochs side by side after one reset, each on an entry of its own, so that every epoch is waited for once
+    // The take-over margin cases need the boundaries themselves, so they run ahead of each wait for the margin.
     reset_slice(3);
     foreach (timed[k]) begin
       place_locks(timed[k], k, 64 + k);
       progress($sformatf("model case %s: %0d steps over %0d epochs, run alongside the other cases with epochs", timed[k].name, timed[k].steps.size(), timed[k].epochs()));
     end
-    for (int epoch = 0; epoch <= most_epochs; epoch++) begin
-      boundary = -1;
+    margin_prepare();
+    early_takeover_prepare();
+    if (last_epoch >= 3) begin
+      age_three_prepare();
+    end
+    for (int epoch = 0; epoch <= last_epoch; epoch++) begin
+      start = -1;
       if (epoch > 0) begin
         boundary = release_edge + epoch * EPOCH_CYCLES;
-        progress($sformatf("model cases: waiting for epoch %0d", epoch));
-        step(boundary + 16 - cycle);
+        if (epoch == 1) begin
+          margin_first_boundary();
+        end
+        if (epoch == 2) begin
+          margin_second_boundary();
+          early_takeover_refused();
+        end
+        if (epoch == 3) begin
+          age_three_takeover();
+        end
+        start = boundary + TAKEOVER_MARGIN;
+        progress($sformatf("model cases: waiting for the take-over margin of epoch %0d", epoch));
+        step(start + 16 - cycle);
       end
       running.delete();
       names = "";
@@ -3372,7 +3440,7 @@
           names = {names, (names == "") ? "" : ", ", timed[k].name};
         end
       end
-      replay_segment(running, epoch, boundary);
+      replay_segment(running, epoch, start);
       foreach (running[k]) begin
         if (epoch == running[k].epochs()) begin
           case_verdict(running[k].name);
@@ -3398,10 +3466,10 @@
     end
   endfunction
 
-  // Steps of one epoch of some cases, with a boundary of -1 at their start
+  // Steps of one epoch of some cases, from the end of the epoch's take-over margin, or -1 at their start
   // The cases take turns a step at a time, so that each one sends its first
   // step early in the epoch. A step sent on the next cycle goes with the one before.
-  task automatic replay_segment(model_case items [$], int segment, int boundary);
+  task automatic replay_segment(model_case items [$], int segment, int start);
     int position [$];
     int first_id [$];
     int first_cycle [$];
@@ -3480,9 +3548,9 @@
       if (first_id[c] >= 0) begin
         first_cycle[c] = packets[first_id[c]].accept_cycle;
       end
-      if (boundary >= 0 && first_cycle[c] >= 0) begin
-        if (first_cycle[c] - boundary >= 1000 || first_cycle[c] < boundary) begin
-          mismatch($sformatf("model case %s: first step of epoch %0d sent %0d cycles after its start", items[c].name, segment, first_cycle[c] - boundary));
+      if (start >= 0 && first_cycle[c] >= 0) begin
+        if (first_cycle[c] - start >= 1000 || first_cycle[c] < start) begin
+          mismatch($sformatf("model case %s: first step of epoch %0d sent %0d cycles after its take-over margin", items[c].name, segment, first_cycle[c] - start));
         end
       end
     end
@@ -3554,6 +3622,389 @@
     end
   endfunction
 
+  // Take-over margin cases
+  localparam int FLOOD_LEAD = 80;
+  localparam int FLOOD_REQUESTS = 60;
+  localparam bit [11:0] B_SEQUENCE = 12'd3;
+
+  margin_case margin_cases [$];
+
+  task automatic test_takeover_margin();
+    max_cycles = 2 * EPOCH_CYCLES + 30000;
+    margin_prepare();
+    early_takeover_prepare();
+    margin_first_boundary();
+    margin_second_boundary();
+    early_takeover_refused();
+  endtask
+
+  // Place each case on an entry of its own and leave flow A holding it or idle
+  task automatic margin_prepare();
+    margin_case item;
+    bit [20:0] tag_high;
+    margin_cases.delete();
+    item = new("takeover_margin_pass", 1'b0, 1, 5, 80, -4, -1, 1'b0, 12'd4094);
+    margin_cases.push_back(item);
+    item = new("takeover_margin_pass_early", 1'b0, 2, 6, 81, -7, -3, 1'b0, 12'd700);
+    margin_cases.push_back(item);
+    item = new("takeover_margin_full_queue", 1'b1, 3, 7, 82, -5, -8, 1'b1, 12'd2047);
+    margin_cases.push_back(item);
+    foreach (margin_cases[k]) begin
+      item = margin_cases[k];
+      tag_high = 21'(rng.next());
+      item.lock_a = model.address_at(item.bank, item.index, tag_high);
+      item.lock_b = model.address_at(item.bank, item.index, tag_high ^ 21'(rng.range(1, 21'h1F_FFFF)));
+      progress($sformatf("model case %s: flow A 0x%08h and flow B 0x%08h on bank %0d index %0d, P0 at cycle %0d from the first boundary, B at cycle %0d from the second",
+                         item.name, item.lock_a, item.lock_b, item.bank, item.index, item.idle_offset, item.takeover_offset));
+      void'(margin_request(item, "A's first packet", OP_ACQUIRE, 1'b1, item.thread_base, item.start, item.lock_a, reply_of(KIND_GRANT, item.thread_base, item.start)));
+      wait_quiet();
+
+      // Release without LAST, because P0 is already dispatched, and leave the entry idle
+      if (!item.by_release) begin
+        void'(margin_request(item, "A's first packet releases", OP_RELEASE, 1'b0, item.thread_base, item.start, item.lock_a, NO_REPLY));
+        wait_quiet();
+      end
+    end
+  endtask
+
+  // P0 leaves the entry idle in the last cycles of epoch 0
+  task automatic margin_first_boundary();
+    margin_case item;
+    int boundary;
+    bit [11:0] sequence_number;
+    boundary = release_edge + EPOCH_CYCLES;
+    progress($sformatf("model cases: take-over margin cases around the start of epoch 1 at cycle %0d", boundary));
+    step(boundary - 120 - cycle);
+    foreach (margin_cases[k]) begin
+      item = margin_cases[k];
+      if (item.by_release) begin
+        // Dispatch P1 one cycle ahead of P0's RELEASE, leaving two packets unfinished
+        item.deadline = boundary + item.idle_offset - 1 + EPOCH_CYCLES;
+        item.idle_step = margin_request(item, "P0 releases without LAST", OP_RELEASE, 1'b0, item.thread_base, item.start, item.lock_a, NO_REPLY, 1'b0,
+                                        boundary + item.idle_offset);
+      end
+      else begin
+        sequence_number = item.start + 12'd1;
+        item.idle_step = margin_request(item, "P0 passes", OP_PASS, 1'b0, item.thread_base + 1, sequence_number, item.lock_a,
+                                        reply_of(KIND_DONE, item.thread_base + 1, sequence_number), 1'b0, boundary + item.idle_offset);
+      end
+    end
+    step(boundary + 20 - cycle);
+    wait_quiet();
+    foreach (margin_cases[k]) begin
+      item = margin_cases[k];
+      margin_accepted(item, "P0", item.idle_step, boundary + item.idle_offset);
+
+      // Take P1's deadline from the DONE's cycle, because P1 goes out while the DONE is on its way
+      if (!item.by_release) begin
+        item.deadline = thread_reply_cycle[item.thread_base + 1] + EPOCH_CYCLES;
+        progress($sformatf("model case %s: DONE to P0 at cycle %0d, %0d cycles from the boundary, P1 due by cycle %0d", item.name,
+                           thread_reply_cycle[item.thread_base + 1], thread_reply_cycle[item.thread_base + 1] - boundary, item.deadline));
+      end
+      else begin
+        progress($sformatf("model case %s: P1 dispatched at cycle %0d, due by cycle %0d", item.name, item.deadline - EPOCH_CYCLES, item.deadline));
+      end
+    end
+  endtask
+
+  // B's FIRST ACQUIRE meets the idle entry in the last cycles of epoch 1, with A's P1 right behind it
+  task automatic margin_second_boundary();
+    margin_case item;
+    int boundary;
+    int threads [$];
+    int id;
+    int earlier;
+    string failed;
+    bit [31:0] address;
+    bit [20:0] tag_high;
+    boundary = release_edge + 2 * EPOCH_CYCLES;
+    progress($sformatf("model cases: take-over margin cases around the start of epoch 2 at cycle %0d", boundary));
+    step(boundary - FLOOD_LEAD - 40 - cycle);
+    foreach (margin_cases[k]) begin
+      item = margin_cases[k];
+      if (item.flood) begin
+        flood_threads(threads);
+        for (int n = 0; n < FLOOD_REQUESTS; n++) begin
+          tag_high = 21'(rng.next());
+          address = model.address_at(item.bank, 128 + n, tag_high);
+          id = new_packet(threads[n], address, -1, 12'(n), 1'b1, OP_ACQUIRE);
+          send_at(0, id, reply_of(KIND_GRANT, threads[n], n), boundary - FLOOD_LEAD);
+          item.flood_packets.push_back(id);
+        end
+        progress($sformatf("model case %s: %0d FIRST ACQUIREs of other flows on bank %0d, on port 0 from cycle %0d", item.name, FLOOD_REQUESTS, item.bank,
+                           boundary - FLOOD_LEAD));
+      end
+      item.takeover = margin_request(item, "B's FIRST ACQUIRE", OP_ACQUIRE, 1'b1, item.b_thread(), B_SEQUENCE, item.lock_b,
+                                     reply_of(KIND_RETRY, item.b_thread(), B_SEQUENCE), 1'b0, boundary + item.takeover_offset);
+      item.next_packet = new_packet(item.thread_base + 2, item.lock_a, -1, item.next_sequence(), 1'b0, OP_ACQUIRE);
+      margin_send(item, "P1", item.next_packet, reply_of(KIND_GRANT, item.thread_base + 2, item.next_sequence()), boundary + item.takeover_offset + 1);
+    end
+
+    // Wait out the bench's 200-cycle reply bound rather than for a quiet slice, which a wrong reply would never leave
+    step(boundary + 300 - cycle);
+    failed = "";
+    foreach (margin_cases[k]) begin
+      earlier = mismatches;
+      margin_outcome(margin_cases[k], boundary);
+      if (mismatches > earlier) begin
+        progress($sformatf("model case %s FAILED", margin_cases[k].name));
+        if (failed != "") begin
+          failed = {failed, ","};
+        end
+        failed = {failed, " ", margin_cases[k].name};
+      end
+    end
+    if (mismatches > 0 && failed == "") begin
+      progress("model cases: take-over margin cases stopped in epoch 2 by a mismatch outside their own checks");
+    end
+    else if (mismatches > 0) begin
+      progress({"model cases: take-over margin cases stopped in epoch 2, failed:", failed});
+    end
+    if (mismatches > 0) begin
+      abort_run = 1'b1;
+      return;
+    end
+    wait_quiet();
+    foreach (margin_cases[k]) begin
+      margin_finish(margin_cases[k]);
+    end
+  endtask
+
+  // Pick the flood's threads on grant ports 0 and 3 first, clear of every case's own
+  function automatic void flood_threads(ref int threads [$]);
+    int order [$];
+    threads.delete();
+    order = '{0, 3, 1, 2};
+    foreach (order[k]) begin
+      for (int thread = 32 * order[k]; thread < 32 * order[k] + 32; thread++) begin
+        if (thread_packet[thread] < 0 && !margin_thread(thread)) begin
+          threads.push_back(thread);
+        end
+      end
+    end
+    if (threads.size() < FLOOD_REQUESTS) begin
+      mismatch($sformatf("only %0d threads are free for the flood", threads.size()));
+    end
+  endfunction
+
+  function automatic bit margin_thread(int thread);
+    foreach (margin_cases[k]) begin
+      if (thread >= margin_cases[k].thread_base && thread <= margin_cases[k].b_thread()) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Check the timing and the replies at the second boundary
+  function automatic void margin_outcome(margin_case item, int boundary);
+    int thread_b;
+    int thread_p1;
+    int p1;
+    int last_flood;
+    thread_b = item.b_thread();
+    thread_p1 = item.thread_base + 2;
+    p1 = item.next_packet;
+    margin_accepted(item, "B's FIRST ACQUIRE", item.takeover, boundary + item.takeover_offset);
+    margin_accepted(item, "P1", p1, boundary + item.takeover_offset + 1);
+    if (packets[p1].accept_cycle > item.deadline) begin
+      mismatch($sformatf("model case %s: P1 was accepted at cycle %0d, after its deadline at cycle %0d", item.name, packets[p1].accept_cycle, item.deadline));
+    end
+
+    // Require B's reply two cycles or more after the boundary, the earliest reply to a modification in epoch 2
+    if (thread_reply_cycle[thread_b] < boundary + 2) begin
+      mismatch($sformatf("model case %s: B's reply came at cycle %0d, too soon for B to use epoch 2", item.name, thread_reply_cycle[thread_b]));
+    end
+    if (item.flood) begin
+      last_flood = item.flood_packets[$];
+      margin_accepted(item, "the flood's first request", item.flood_packets[0], boundary - FLOOD_LEAD);
+      if (packets[last_flood].accept_cycle <= packets[p1].accept_cycle) begin
+        mismatch($sformatf("model case %s: the flood ended at cycle %0d, before P1 was accepted", item.name, packets[last_flood].accept_cycle));
+      end
+    end
+    progress($sformatf("model case %s: B got %s at cycle %0d, P1 got %s at cycle %0d", item.name, reply_text(thread_reply[thread_b]), thread_reply_cycle[thread_b],
+                       reply_text(thread_reply[thread_p1]), thread_reply_cycle[thread_p1]));
+
+    // Replies
+    if (thread_reply_cycle[thread_b] < 0) begin
+      mismatch($sformatf("model case %s: B (thread %0d) got no reply, RETRY expected", item.name, thread_b));
+    end
+    else if (thread_reply[thread_b] == lock_reply(KIND_GRANT, 7'(thread_b), B_SEQUENCE)) begin
+      mismatch($sformatf("model case %s: B (thread %0d) was granted at cycle %0d and took flow A's entry over, RETRY expected", item.name, thread_b,
+                         thread_reply_cycle[thread_b]));
+    end
+    else if (thread_reply[thread_b] != lock_reply(KIND_RETRY, 7'(thread_b), B_SEQUENCE)) begin
+      mismatch($sformatf("model case %s: B (thread %0d) got %s, RETRY expected", item.name, thread_b, reply_text(thread_reply[thread_b])));
+    end
+    if (thread_reply_cycle[thread_p1] < 0) begin
+      mismatch($sformatf("model case %s: P1 (thread %0d) got no reply, GRANT expected", item.name, thread_p1));
+    end
+    else if (thread_reply[thread_p1] == lock_reply(KIND_RETRY, 7'(thread_p1), item.next_sequence())) begin
+      mismatch($sformatf("model case %s: P1 (thread %0d seq %0d) got RETRY at cycle %0d, though accepted at cycle %0d within its deadline at cycle %0d, GRANT expected",
+                         item.name, thread_p1, item.next_sequence(), thread_reply_cycle[thread_p1], packets[p1].accept_cycle, item.deadline));
+    end
+    else if (thread_reply[thread_p1] != lock_reply(KIND_GRANT, 7'(thread_p1), item.next_sequence())) begin
+      mismatch($sformatf("model case %s: P1 (thread %0d) got %s, GRANT expected", item.name, thread_p1, reply_text(thread_reply[thread_p1])));
+    end
+  endfunction
+
+  // Let A free its entry with LAST, then B allocate it and free it too
+  task automatic margin_finish(margin_case item);
+    packet flooded;
+    void'(margin_request(item, "P1 releases with LAST", OP_RELEASE, 1'b0, item.thread_base + 2, item.next_sequence(), item.lock_a, NO_REPLY, 1'b1));
+    wait_quiet();
+    void'(margin_request(item, "B's FIRST ACQUIRE again", OP_ACQUIRE, 1'b1, item.b_thread(), B_SEQUENCE, item.lock_b,
+                         reply_of(KIND_GRANT, item.b_thread(), B_SEQUENCE)));
+    wait_quiet();
+    void'(margin_request(item, "B releases with LAST", OP_RELEASE, 1'b0, item.b_thread(), B_SEQUENCE, item.lock_b, NO_REPLY, 1'b1));
+    wait_quiet();
+    if (item.flood) begin
+      foreach (item.flood_packets[k]) begin
+        flooded = packets[item.flood_packets[k]];
+        void'(send_lock(0, OP_RELEASE, 1'b0, flooded.thread, int'(flooded.sequence_number), flooded.address, NO_REPLY, NO_REPLY, 1'b1));
+      end
+      wait_quiet();
+    end
+    if (model.entry_of(item.lock_a).valid || model.entry_of(item.lock_b).valid) begin
+      mismatch($sformatf("model case %s: the entry is still allocated after both flows finished", item.name));
+    end
+    case_verdict(item.name);
+  endtask
+
+  function automatic void margin_accepted(margin_case item, string what, int id, int due);
+    if (packets[id].accepts == 0) begin
+      mismatch($sformatf("model case %s: %s was never accepted, due at cycle %0d", item.name, what, due));
+    end
+    else if (packets[id].accepts != 1 || packets[id].accept_cycle != due) begin
+      mismatch($sformatf("model case %s: %s was accepted at cycle %0d, not at cycle %0d as the case needs", item.name, what, packets[id].accept_cycle, due));
+    end
+  endfunction
+
+  // An entry left idle in epoch 0, which another flow's FIRST request must not
+  // take over in epoch 2 ahead of the margin. The margin cases meet the entry in
+  // the first cycles of epoch 2 only, so this one holds the margin's lower end.
+  bit [31:0] early_lock_a;
+  bit [31:0] early_lock_b;
+
+  task automatic early_takeover_prepare();
+    bit [20:0] tag_high;
+    tag_high = 21'(rng.next());
+    early_lock_a = model.address_at(4, 84, tag_high);
+    early_lock_b = model.address_at(4, 84, tag_high ^ 21'd1);
+    progress($sformatf("model case takeover_margin_early: flow A 0x%08h ends with a FIRST PASS, port 0 PASS thread 22 seq 900 FIRST, expects DONE thread 22 seq 900", early_lock_a));
+    void'(send_lock(0, OP_PASS, 1'b1, 22, 900, early_lock_a, reply_of(KIND_DONE, 22, 900)));
+    wait_quiet();
+  endtask
+
+  task automatic early_takeover_refused();
+    int boundary;
+    int id;
+    boundary = release_edge + 2 * EPOCH_CYCLES;
+    if (cycle > boundary + 3000) begin
+      mismatch($sformatf("model case takeover_margin_early: epoch 2 is %0d cycles old before the case starts", cycle - boundary));
+    end
+    step(boundary + 3000 - cycle);
+    progress($sformatf("model case takeover_margin_early: flow B 0x%08h, port 0 ACQUIRE thread 23 seq 3 FIRST, expects RETRY thread 23 seq 3", early_lock_b));
+    thread_reply_cycle[23] = -1;
+    id = send_lock(0, OP_ACQUIRE, 1'b1, 23, 3, early_lock_b, reply_of(KIND_RETRY, 23, 3));
+    wait_quiet();
+    if (packets[id].accept_cycle - boundary >= TAKEOVER_MARGIN - 700) begin
+      mismatch($sformatf("model case takeover_margin_early: B was accepted %0d cycles into epoch 2, too late to test the margin", packets[id].accept_cycle - boundary));
+    end
+    if (thread_reply_cycle[23] < 0 || thread_reply[23] != lock_reply(KIND_RETRY, 7'd23, 12'd3)) begin
+      mismatch($sformatf("model case takeover_margin_early: B got %s at cycle %0d, %0d cycles into epoch 2, RETRY expected at age 2 ahead of the margin",
+                         reply_text(thread_reply[23]), thread_reply_cycle[23], thread_reply_cycle[23] - boundary));
+    end
+    case_verdict("takeover_margin_early");
+  endtask
+
+  // An entry left idle by a flow that ends with a PASS, taken over at age 3 ahead of the margin
+  bit [31:0] aged_lock_a;
+  bit [31:0] aged_lock_b;
+
+  task automatic age_three_prepare();
+    bit [20:0] tag_high;
+    tag_high = 21'(rng.next());
+    aged_lock_a = model.address_at(4, 83, tag_high);
+    aged_lock_b = model.address_at(4, 83, tag_high ^ 21'd1);
+    progress($sformatf("model case takeover_age_3: flow A 0x%08h ends with a FIRST PASS, port 0 PASS thread 20 seq 900 FIRST, expects DONE thread 20 seq 900", aged_lock_a));
+    void'(send_lock(0, OP_PASS, 1'b1, 20, 900, aged_lock_a, reply_of(KIND_DONE, 20, 900)));
+    wait_quiet();
+  endtask
+
+  task automatic age_three_takeover();
+    int boundary;
+    int id;
+    boundary = release_edge + 3 * EPOCH_CYCLES;
+    step(boundary + 14 - cycle);
+    progress($sformatf("model case takeover_age_3: flow B 0x%08h, port 0 ACQUIRE thread 21 seq 3 FIRST, expects GRANT thread 21 seq 3", aged_lock_b));
+    thread_reply_cycle[21] = -1;
+    id = send_lock(0, OP_ACQUIRE, 1'b1, 21, 3, aged_lock_b, reply_of(KIND_GRANT, 21, 3));
+    wait_quiet();
+    if (packets[id].accept_cycle - boundary >= TAKEOVER_MARGIN - 700) begin
+      mismatch($sformatf("model case takeover_age_3: B was accepted %0d cycles into epoch 3, too late to test the take-over ahead of the margin", packets[id].accept_cycle - boundary));
+    end
+    if (thread_reply_cycle[21] < 0 || thread_reply[21] != lock_reply(KIND_GRANT, 7'd21, 12'd3)) begin
+      mismatch($sformatf("model case takeover_age_3: B got %s at cycle %0d, GRANT expected at age 3", reply_text(thread_reply[21]), thread_reply_cycle[21]));
+    end
+    progress("model case takeover_age_3: port 0 RELEASE thread 21 seq 3 LAST, expects no reply");
+    void'(send_lock(0, OP_RELEASE, 1'b0, 21, 3, aged_lock_b, NO_REPLY, NO_REPLY, 1'b1));
+    wait_quiet();
+    case_verdict("takeover_age_3");
+  endtask
+
+  // Send one request of a case on its own port, now or to be accepted at the due edge
+  function automatic int margin_request(margin_case item, string what, bit [2:0] opcode, bit first, int thread, bit [11:0] sequence_number, bit [31:0] address,
+                                        bit [32:0] expectation, bit last = 1'b0, int due = -1);
+    int id;
+    id = new_packet(thread, address, -1, sequence_number, first, opcode);
+    packets[id].last = last;
+    margin_send(item, what, id, expectation, due);
+    return id;
+  endfunction
+
+  function automatic void margin_send(margin_case item, string what, int id, bit [32:0] expectation, int due);
+    packet sent;
+    string text;
+    sent = packets[id];
+    text = $sformatf("model case %s: %s, port %0d %s thread %0d seq %0d", item.name, what, item.port, opcode_name(sent.opcode), sent.thread, sent.sequence_number);
+    if (sent.first) begin
+      text = {text, " FIRST"};
+    end
+    if (sent.last) begin
+      text = {text, " LAST"};
+    end
+    if (due >= 0) begin
+      text = {text, $sformatf(" at cycle %0d", due)};
+    end
+    if (expectation[32]) begin
+      text = {text, ", expects ", reply_text(expectation[31:0])};
+    end
+    else begin
+      text = {text, ", expects no reply"};
+    end
+    progress(text);
+    thread_reply_cycle[sent.thread] = -1;
+    if (due >= 0) begin
+      send_at(item.port, id, expectation, due);
+    end
+    else begin
+      queue_request(item.port, packet_word(sent), id, 1'b1, expectation);
+    end
+  endfunction
+
+  // Hold a packet's request for the edge at which it must be accepted
+  function automatic void send_at(int port, int id, bit [32:0] expectation, int due);
+    request_t request;
+    request.word = packet_word(packets[id]);
+    request.packet = id;
+    request.checked = 1'b1;
+    request.expectation = expectation;
+    request.second_expectation = NO_REPLY;
+    request.timed = 1'b1;
+    timed_requests.push_back('{port: port, due: due, request: request});
+  endfunction
+
   // Run selection
   initial begin : run
     void'($value$plusargs("test=%s", test_name));
@@ -3589,6 +4040,7 @@
       "reset": test_reset();
       "random": test_random();
       "model_cases": test_model_cases();
+      "takeover_margin": test_takeover_margin();
       "bank_status": test_bank_status();
       "revision": test_revision();
       default: mismatch($sformatf("unknown test %s", test_name));
diff -ruN a/tb/olm_tb_pkg.sv b/tb/olm_tb_pkg.sv
--- a/tb/olm_tb_pkg.sv
+++ b/tb/olm_tb_pkg.sv
@@ -19,6 +19,9 @@
 
   localparam int EPOCH_CYCLES = 65536;
 
+  // From release 3.1 a take-over at age 2 waits until this many cycles of the epoch have passed
+  localparam int TAKEOVER_MARGIN = 4096;
+
   // BANK_STATUS, from release 1.1, numbered here so that the bench also builds on release 1.0
   localparam logic [7:0] BANK_STATUS_REGISTER = 8'h03;
 
@@ -68,12 +71,14 @@
   } outcome_t;
 
   // Request word with what the bench knows about it
+  // A timed request is sent at an exact edge, through the epoch guard.
   typedef struct {
     bit [63:0] word;
     int packet;
     bit checked;
     bit [32:0] expectation;
     bit [32:0] second_expectation;
+    bit timed;
   } request_t;
 
   localparam bit [32:0] NO_REPLY = 33'd0;
@@ -556,8 +561,15 @@
       return int'(difference);
     endfunction
 
+    // An idle entry can be taken over at age 3, or at age 2 once the take-over margin of the epoch has passed
+    static function bit aged(bit [1:0] epoch, int epoch_offset, bit [1:0] stamp);
+      return age(epoch, stamp) == 3 || (age(epoch, stamp) == 2 && epoch_offset >= TAKEOVER_MARGIN);
+    endfunction
+
     // Lock operation, applied in full
-    function outcome_t lock_op(bit [2:0] opcode, bit first, bit last, bit [6:0] thread, bit [11:0] sequence_number, bit [31:0] address, bit [1:0] epoch);
+    // The epoch offset counts the cycles since the start of the epoch.
+    function outcome_t lock_op(bit [2:0] opcode, bit first, bit last, bit [6:0] thread, bit [11:0] sequence_number, bit [31:0] address, bit [1:0] epoch,
+                               int epoch_offset = 0);
       outcome_t outcome;
       model_entry_t old_entry;
       model_entry_t entry;
@@ -607,7 +619,7 @@
           count(COUNT_PROTOCOL);
           return outcome;
         end
-        if (!(first && (!entry.valid || (is_idle(entry) && age(epoch, entry.stamp) >= 2)))) begin
+        if (!(first && (!entry.valid || (is_idle(entry) && aged(epoch, epoch_offset, entry.stamp))))) begin
           set_reply(outcome, KIND_RETRY, thread, sequence_number, 1'b1);
           outcome.miss = 1'b1;
           outcome.event_kind = COUNT_RETRY;
@@ -848,13 +860,15 @@
       confirm(!outcome.reply && live[1] == 0 && is_idle(entries[1][0]) && entries[1][0].stamp == 2'd1, 17);
       confirm(counters[COUNT_RETRY] == 2 && counters[COUNT_LATE] == 1 && counters[COUNT_PROTOCOL] == 2, 18);
 
-      // Take-over of the idle entry by another tag after two epochs
+      // Take-over of the idle entry by another tag, two epochs on and past the margin
       address = 32'h250A_BF6F;
       locate(address, bank, index, tag);
       confirm(bank == 1 && index == 0 && tag == 24'h7CD251, 19);
-      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd50, address, 2'd2);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd50, address, 2'd2, EPOCH_CYCLES - 1);
       confirm(outcome.word == lock_reply(KIND_RETRY, 7'd9, 12'd50), 20);
-      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd50, address, 2'd3);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd50, address, 2'd3, TAKEOVER_MARGIN - 1);
+      confirm(outcome.word == lock_reply(KIND_RETRY, 7'd9, 12'd50) && entries[1][0].tag != tag, 56);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd50, address, 2'd3, TAKEOVER_MARGIN);
       confirm(outcome.word == lock_reply(KIND_GRANT, 7'd9, 12'd50), 21);
 
       // Seed and enable writes, with a LAST release that frees the entry before them
@@ -921,6 +935,15 @@
       serial = open_status_read(9, 102, 1'b1);
       confirm(close_status_read(serial, 16'h4000) == "", 43);
 
+      // A take-over at age 2 waits for the margin, one at age 3 does not
+      address = address_at(4, 11, 21'h0_0131);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd8, 12'd90, address, 2'd0);
+      outcome = lock_op(OP_RELEASE, 1'b0, 1'b0, 7'd8, 12'd90, address, 2'd0, EPOCH_CYCLES - 1);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd7, address_at(4, 11, 21'h0_0132), 2'd2, TAKEOVER_MARGIN - 1);
+      confirm(outcome.word == lock_reply(KIND_RETRY, 7'd9, 12'd7) && entries[4][11].now_serving == 12'd91, 57);
+      outcome = lock_op(OP_ACQUIRE, 1'b1, 1'b0, 7'd9, 12'd7, address_at(4, 11, 21'h0_0132), 2'd3, 0);
+      confirm(outcome.word == lock_reply(KIND_GRANT, 7'd9, 12'd7) && outcome.allocated && entries[4][11].now_serving == 12'd7, 58);
+
       // REVISION reads 0x0301 whatever the seed, its staged half and the counters hold
       reset();
       outcome = config_op(OP_CFG_READ, 7'd11, 12'd1, {8'h00, REVISION_REGISTER, 16'hFFFF});
@@ -1112,6 +1135,59 @@
     endfunction
   endclass
 
+  // Take-over margin case
+  // Flow A's entry goes idle by a PASS or a RELEASE just before the first
+  // epoch boundary, and flow B's FIRST ACQUIRE meets it just before the
+  // second, one cycle ahead of A's next packet. A flood on port 0 can keep the
+  // bank's queue full, so that B waits across the boundary.
+  class margin_case;
+    string name;
+    bit by_release;
+    int port;
+    int bank;
+    int index;
+    int idle_offset;
+    int takeover_offset;
+    bit flood;
+    bit [31:0] lock_a;
+    bit [31:0] lock_b;
+    bit [11:0] start;
+    int thread_base;
+    int idle_step;
+    int next_packet;
+    int takeover;
+    int flood_packets [$];
+    int deadline;
+
+    function new(string case_name, bit release_ends, int request_port, int bank_number, int index_number, int idle_at, int takeover_at, bit full_queue,
+                 bit [11:0] sequence_number);
+      name = case_name;
+      by_release = release_ends;
+      port = request_port;
+      bank = bank_number;
+      index = index_number;
+      idle_offset = idle_at;
+      takeover_offset = takeover_at;
+      flood = full_queue;
+      start = sequence_number;
+      thread_base = 32 * request_port;
+      idle_step = -1;
+      next_packet = -1;
+      takeover = -1;
+      deadline = 0;
+    endfunction
+
+    // Threads from the base up go to A's packets, then B, all on the case's own grant port
+    function int b_thread();
+      return thread_base + 3;
+    endfunction
+
+    // Sequence that P1 asks for
+    function bit [11:0] next_sequence();
+      return by_release ? start + 12'd1 : start + 12'd2;
+    endfunction
+  endclass
+
   function automatic void split_words(string line, ref string words [$]);
     int start;
     bit blank;
