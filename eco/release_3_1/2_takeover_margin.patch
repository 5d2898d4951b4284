diff -ruN a/rtl/olm_bank.sv b/rtl/olm_bank.sv
--- a/rtl/olm_bank.sv
+++ b/rtl/olm_bank.sv
@@ -14,6 +14,7 @@
   input  logic        bank_enabled,
   input  logic        clear_start,
   input  logic [1:0]  epoch,
+  input  logic        takeover_open,
   input  logic        bank_request,
   input  logic        enqueue_valid,
   input  lock_op_t    enqueue_op,
@@ -247,6 +248,7 @@
     .entry         (current_entry),
     .op            (modify_op),
     .epoch         (epoch),
+    .takeover_open (takeover_open),
     .new_entry     (modified_entry),
     .reply_valid   (modify_reply_valid),
     .reply_word    (modify_reply_word),
diff -ruN a/rtl/olm_config.sv b/rtl/olm_config.sv
--- a/rtl/olm_config.sv
+++ b/rtl/olm_config.sv
@@ -24,6 +24,7 @@
   output logic             accept_requests,
   output logic             clear_start,
   output logic [1:0]       epoch,
+  output logic             takeover_open,
 
   input  logic [PORTS-1:0] port_busy,
   input  logic [PORTS-1:0] port_protocol_event,
@@ -380,6 +381,10 @@
   end
 
   assign epoch = cycle_count[17:16];
+
+  // High once the take-over margin of the current epoch has passed
+  assign takeover_open = cycle_count[15:TAKEOVER_MARGIN_BITS] != '0;
+
   assign seed = seed_q;
   assign bank_enable = enable_q;
   assign accept_requests = accept_q;
diff -ruN a/rtl/olm_modify.sv b/rtl/olm_modify.sv
--- a/rtl/olm_modify.sv
+++ b/rtl/olm_modify.sv
@@ -8,6 +8,7 @@
   input  lock_op_t    op,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0]  epoch,
+  input  logic        takeover_open,
   output lock_entry_t new_entry,
   output logic        reply_valid,
   output logic [31:0] reply_word,
@@ -75,9 +76,7 @@
   logic owner_match;
   logic live_old;
   logic idle_old;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [1:0] age;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic takeover_allowed;
 
   assign open_entry = !(entry.valid & entry.poisoned);
@@ -88,7 +87,11 @@
   assign live_old = entry.held | !all_empty;
   assign idle_old = !entry.held & all_empty;
   assign age = epoch - entry.stamp;
-  assign takeover_allowed = !entry.valid | (idle_old & age[1]);
+  // An idle entry can be taken over at age 3, or at age 2 once the take-over
+  // margin of the epoch has passed. The margin lets every request that keeps
+  // the engines' deadlines take effect first, though they count from a reply
+  // that comes after the stamp and the take-over is decided after acceptance.
+  assign takeover_allowed = !entry.valid | (idle_old & age[1] & (age[0] | takeover_open));
 
   // Sequence distance
   // The window test is carry-free. With seq - ns - 1 = seq + ~ns, bits
diff -ruN a/rtl/olm_pkg.sv b/rtl/olm_pkg.sv
--- a/rtl/olm_pkg.sv
+++ b/rtl/olm_pkg.sv
@@ -36,6 +36,11 @@
   // Release number that REVISION reads: {major, minor}
   localparam logic [15:0] REVISION = 16'h0301;
 
+  // A take-over at age 2 waits this many cycles after the start of the epoch:
+  // 2**TAKEOVER_MARGIN_BITS, far above the longest time from an operation's
+  // acceptance to its modification plus that from a modification to its reply
+  localparam int TAKEOVER_MARGIN_BITS = 12;
+
   localparam int BANKS = 8;
   localparam int PORTS = 4;
   localparam int ENTRIES = 256;
diff -ruN a/rtl/olm_slice.sv b/rtl/olm_slice.sv
--- a/rtl/olm_slice.sv
+++ b/rtl/olm_slice.sv
@@ -78,6 +78,7 @@
   logic             accept_requests;
   logic             clear_start;
   logic [1:0]       epoch;
+  logic             takeover_open;
 
   // Port outputs
   logic [PORTS-1:0][1:0]  head_opcode_low;
@@ -199,6 +200,7 @@
       .bank_enabled   (bank_enable[b]),
       .clear_start    (clear_start),
       .epoch          (epoch),
+      .takeover_open  (takeover_open),
       .bank_request   (bank_request[b]),
       .enqueue_valid  (enqueue_valid[b]),
       .enqueue_op     (enqueue_op[b]),
@@ -251,6 +253,7 @@
     .accept_requests     (accept_requests),
     .clear_start         (clear_start),
     .epoch               (epoch),
+    .takeover_open       (takeover_open),
     .port_busy           (port_busy),
     .port_protocol_event (port_protocol_event),
     .hash_valid          (hash_valid),
