diff -ruN a/rtl/olm_pkg.sv b/rtl/olm_pkg.sv
--- a/rtl/olm_pkg.sv
+++ b/rtl/olm_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] REG_REVISION      = 8'h08;
 
   // Release number that REVISION reads: {major, minor}
-  localparam logic [15:0] REVISION = 16'h0300;
+  localparam logic [15:0] REVISION = 16'h0301;
 
   localparam int BANKS = 8;
   localparam int PORTS = 4;
diff -ruN a/tb/olm_tb.sv b/tb/olm_tb.sv
--- a/tb/olm_tb.sv
+++ b/tb/olm_tb.sv
@@ -3192,10 +3192,10 @@
     int first_checked;
     max_cycles = cycle + 30000;
 
-    progress("revision: 0x0300 after reset");
+    progress("revision: 0x0301 after reset");
     revision_read(1);
 
-    progress("revision: 0x0300 with the seed, its staged half and every counter all ones");
+    progress("revision: 0x0301 with the seed, its staged half and every counter all ones");
     config_access(OP_CFG_WRITE, 2, REG_SEED_LO, 16'hFFFF, config_of(2, 16'hFFFF));
     config_access(OP_CFG_WRITE, 3, REG_SEED_HI, 16'hFFFF, config_of(3, 16'hFFFF));
     config_access(OP_CFG_READ, 4, REG_SEED_LO, 16'h0, config_of(4, 16'hFFFF));
@@ -3206,7 +3206,7 @@
     end
     revision_read(11);
 
-    progress("revision: 0x0300 after an enable write with its clear, and after the counters are cleared");
+    progress("revision: 0x0301 after an enable write with its clear, and after the counters are cleared");
     config_access(OP_CFG_WRITE, 12, REG_BANK_ENABLE, 16'hFFA5, config_of(12, 16'hFFA5));
     config_access(OP_CFG_READ, 13, REG_BANK_ENABLE, 16'h0, config_of(13, 16'h00A5));
     revision_read(14);
@@ -3285,14 +3285,14 @@
       end
     end
     drain();
-    progress($sformatf("revision: %0d reads and %0d SEED_LO writes sent during traffic, %0d reads answered 0x0300", reads, writes, revision_reads_checked - first_checked));
+    progress($sformatf("revision: %0d reads and %0d SEED_LO writes sent during traffic, %0d reads answered 0x0301", reads, writes, revision_reads_checked - first_checked));
     if (revision_reads_checked - first_checked != reads) begin
-      mismatch($sformatf("%0d REVISION reads were sent during traffic, but %0d were answered with 0x0300", reads, revision_reads_checked - first_checked));
+      mismatch($sformatf("%0d REVISION reads were sent during traffic, but %0d were answered with 0x0301", reads, revision_reads_checked - first_checked));
     end
     revision_read(48);
     config_access(OP_CFG_READ, 49, REG_SEED_LO, 16'h0, config_of(49, 16'hFFFF));
 
-    progress("revision: a read sent in the first cycle after reset ends waits for ready and reads 0x0300");
+    progress("revision: a read sent in the first cycle after reset ends waits for ready and reads 0x0301");
     read_after_reset(50, REVISION_REGISTER, REVISION_VALUE);
     config_access(OP_CFG_READ, 51, REG_SEED_LO, 16'h0, config_of(51, 16'h0000));
     config_access(OP_CFG_READ, 52, REG_SEED_HI, 16'h0, config_of(52, 16'h0000));
diff -ruN a/tb/olm_tb_pkg.sv b/tb/olm_tb_pkg.sv
--- a/tb/olm_tb_pkg.sv
+++ b/tb/olm_tb_pkg.sv
@@ -24,7 +24,7 @@
 
   // REVISION, from release 2.2, numbered here so that the bench also builds on release 2.1
   localparam logic [7:0] REVISION_REGISTER = 8'h08;
-  localparam logic [15:0] REVISION_VALUE = 16'h0300;
+  localparam logic [15:0] REVISION_VALUE = 16'h0301;
 
   // Quiet time of the slice at its default depth
   // The bench can neither set nor read QUEUE_DEPTH, so it assumes the default of 8.
@@ -921,17 +921,17 @@
       serial = open_status_read(9, 102, 1'b1);
       confirm(close_status_read(serial, 16'h4000) == "", 43);
 
-      // REVISION reads 0x0300 whatever the seed, its staged half and the counters hold
+      // REVISION reads 0x0301 whatever the seed, its staged half and the counters hold
       reset();
       outcome = config_op(OP_CFG_READ, 7'd11, 12'd1, {8'h00, REVISION_REGISTER, 16'hFFFF});
-      confirm(outcome.word == config_reply(7'd11, 16'h0300) && counters[COUNT_PROTOCOL] == 0, 44);
+      confirm(outcome.word == config_reply(7'd11, 16'h0301) && counters[COUNT_PROTOCOL] == 0, 44);
       outcome = config_op(OP_CFG_WRITE, 7'd11, 12'd2, {8'h00, REG_SEED_LO, 16'hFFFF});
       outcome = config_op(OP_CFG_WRITE, 7'd11, 12'd3, {8'h00, REG_SEED_HI, 16'hFFFF});
       outcome = config_op(OP_CFG_WRITE, 7'd11, 12'd4, {8'h00, REG_SEED_LO, 16'hFFFF});
       outcome = config_op(OP_CFG_WRITE, 7'd11, 12'd5, {8'h00, REG_RETRY_COUNT, 16'hFFFF});
       confirm(seed == 32'hFFFF_FFFF && seed_staged == 16'hFFFF && counters[COUNT_RETRY] == 16'hFFFF, 45);
       outcome = config_op(OP_CFG_READ, 7'd12, 12'd6, {8'h00, REVISION_REGISTER, 16'h0000});
-      confirm(outcome.word == config_reply(7'd12, 16'h0300), 46);
+      confirm(outcome.word == config_reply(7'd12, 16'h0301), 46);
 
       // A write to REVISION is refused and changes no register and no staged half
       outcome = config_op(OP_CFG_WRITE, 7'd13, 12'd7, {8'h00, REG_SEED_LO, 16'h3C5A});
@@ -945,11 +945,11 @@
       confirm(outcome.word == lock_reply(KIND_ERROR, 7'd14, 12'd11) && counters[COUNT_PROTOCOL] == 3, 50);
 
       // The REVISION check refuses ERROR, the seed, a value with the seed mixed in and another thread
-      confirm(revision_problem(7'd15, config_reply(7'd15, 16'h0300)) == "", 51);
+      confirm(revision_problem(7'd15, config_reply(7'd15, 16'h0301)) == "", 51);
       confirm(revision_problem(7'd15, lock_reply(KIND_ERROR, 7'd15, 12'd45)) != "", 52);
       confirm(revision_problem(7'd15, config_reply(7'd15, 16'hFFFF)) != "", 53);
       confirm(revision_problem(7'd15, config_reply(7'd15, 16'h0203)) != "", 54);
-      confirm(revision_problem(7'd15, config_reply(7'd16, 16'h0300)) != "", 55);
+      confirm(revision_problem(7'd15, config_reply(7'd16, 16'h0301)) != "", 55);
 
       reset();
       return self_test_failures;
