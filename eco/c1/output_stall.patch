diff -ru a/rtl/ciu_address_generator.sv b/rtl/ciu_address_generator.sv
--- a/rtl/ciu_address_generator.sv
+++ b/rtl/ciu_address_generator.sv
@@ -33,6 +33,7 @@
   output logic              plane_start,
   input  logic              room_for_cell,
   output logic              cell_start,
+  output logic              cell_held,
   input  logic              capture_pending,
 
   // bank and table reads
@@ -91,6 +92,7 @@
 
   // start decision
   logic       want_start;
+  logic       start_due;
   logic       start_pending;
   logic       start_hypothesis;
   logic       start_plane;
@@ -106,11 +108,13 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      start_due <= 1'b0;
       start_pending <= 1'b0;
       start_hypothesis <= 1'b0;
       start_plane <= 1'b0;
       start_range_cell <= 6'd0;
     end else begin
+      start_due <= decide & want_start;
       start_pending <= decide & want_start & room_for_cell;
       if (decide) begin
         start_hypothesis <= more_in_plane & (range_cell == 6'd63);
@@ -125,6 +129,7 @@
   end
 
   assign cell_start = frame_end & start_pending;
+  assign cell_held = start_due & ~start_pending;
   assign plane_start = cell_start & start_plane;
   assign boundary = issuing & frame_end & last_cell_of_plane;
   assign idle_apply_allowed = ~plane_open & ~(start_pending & start_plane);
diff -ru a/rtl/ciu_config.sv b/rtl/ciu_config.sv
--- a/rtl/ciu_config.sv
+++ b/rtl/ciu_config.sv
@@ -19,6 +19,7 @@
   // status sources
   input  logic        stopped,
   input  logic        framing_error,
+  input  logic        cell_held,
   input  logic        reading,
   input  logic        write_full,
 
@@ -288,6 +289,7 @@
   // control and sticky status
   logic framing_error_seen;
   logic table_refused_seen;
+  logic output_stall_seen;
   logic commit_status;
 
   assign commit_status = commit_pending | commit_again;
@@ -297,6 +299,7 @@
       run <= 1'b0;
       framing_error_seen <= 1'b0;
       table_refused_seen <= 1'b0;
+      output_stall_seen <= 1'b0;
     end else begin
       if (write_now && is_control) begin
         run <= reg_write_data[0];
@@ -311,6 +314,11 @@
       end else if (write_now && is_status && reg_write_data[3]) begin
         table_refused_seen <= 1'b0;
       end
+      if (cell_held) begin
+        output_stall_seen <= 1'b1;
+      end else if (write_now && is_status && reg_write_data[6]) begin
+        output_stall_seen <= 1'b0;
+      end
     end
   end
 
@@ -323,8 +331,8 @@
       register_value = {30'd0, commit_status, run};
     end
     if (is_status) begin
-      register_value = {26'd0, write_full, reading, table_refused_seen, framing_error_seen,
-                        commit_status, table_allowed};
+      register_value = {25'd0, output_stall_seen, write_full, reading, table_refused_seen,
+                        framing_error_seen, commit_status, table_allowed};
     end
     if (is_hypotheses) begin
       register_value = {27'd0, staged_hypotheses};
diff -ru a/rtl/neckar_ciu.sv b/rtl/neckar_ciu.sv
--- a/rtl/neckar_ciu.sv
+++ b/rtl/neckar_ciu.sv
@@ -76,6 +76,7 @@
   // configuration
   logic        stopped;
   logic        framing_error;
+  logic        cell_held;
   logic        reading;
   logic        write_full;
   logic        decision;
@@ -114,6 +115,7 @@
     .reg_code           (reg_code),
     .stopped            (stopped),
     .framing_error      (framing_error),
+    .cell_held          (cell_held),
     .reading            (reading),
     .write_full         (write_full),
     .decision           (decision),
@@ -236,6 +238,7 @@
     .read_next_set      (read_next_set),
     .plane_start        (plane_start),
     .room_for_cell      (room_for_cell),
+    .cell_held          (cell_held),
     .cell_start         (cell_start),
     .capture_pending    (capture_pending),
     .read_select_a      (read_select_a),
