--- a/rtl/tsa_pid_check.sv
+++ b/rtl/tsa_pid_check.sv
@@ -18,6 +18,7 @@
   input  logic [63:0] tod_time,
   input  logic        cfg_absence_scan,
   input  logic [23:0] cfg_pid_period,
+  input  logic        cfg_quiet_new_pid,
   input  logic [23:0] cfg_release_time,
   input  logic        place_valid,
   input  logic [9:0]  place_slot,
@@ -272,6 +273,7 @@
   logic [63:0] write_lo;
   logic [63:0] write_hi;
   logic        verdict_send;
+  logic        verdict_push;
   logic [42:0] verdict;
 
   function automatic logic [15:0] bump(input logic [15:0] value, input logic step);
@@ -286,6 +288,9 @@
 
   assign verdict_send = packet_q[8] & (has_slot ? (new_q | cc_error_q | held_tei | scrambled_psi_q | interval_error_q) : held_tei);
 
+  // a quiet new pid only loses its push, which leaves the record select, the notice slot and the buffer's data path as they were
+  assign verdict_push = verdict_send & ~(cfg_quiet_new_pid & new_q & ~(cc_error_q | held_tei | scrambled_psi_q | interval_error_q));
+
   // buffered record holds kind, tag, pid, flags, counters and slot
   assign verdict = {1'b0, held_tag, held_pid, new_q, cc_error_q, duplicate_q, held_tei, scrambled_psi_q, interval_error_q, refused_q, expected_cc_q, held_cc, has_slot ? slot_q : 10'd0};
 
@@ -500,7 +505,7 @@
   // a notice, like an absence record, goes only into an empty buffer so that the next verdict finds room
   assign notice_taken = notice_valid & buffer_empty & ~verdict_send & ~(|scan_q) & ~scan_start;
 
-  assign push = verdict_send | scan_push | notice_taken;
+  assign push = verdict_push | scan_push | notice_taken;
 
   always_comb begin
     if (verdict_send) begin
--- a/rtl/tsa_apb_regs.sv
+++ b/rtl/tsa_apb_regs.sv
@@ -18,6 +18,7 @@
   output logic              cfg_section_enable,
   output logic              cfg_pcr_enable,
   output logic              cfg_atsc_limit,
+  output logic              cfg_quiet_new_pid,
   output logic [23:0]       cfg_pid_period,
   output logic [15:0][31:0] cfg_filter_a,
   output logic [15:0][23:0] cfg_filter_b,
@@ -78,8 +79,8 @@
     STATE_CHECK
   } state_t;
 
-  // applied registers, with CTRL bit 4 held in ctrl_q[3]
-  logic [3:0]        ctrl_q;
+  // applied registers, with CTRL bits 5:4 held in ctrl_q[4:3]
+  logic [4:0]        ctrl_q;
   logic [23:0]       pid_period_q;
   logic [15:0][19:0] filter_a;
   logic [15:0][23:0] filter_b;
@@ -140,7 +141,7 @@
   logic              window_done;
   logic [63:0]       response_q;
   logic [15:0][31:0] register_view;
-  logic [3:0]        core_ctrl_q;
+  logic [4:0]        core_ctrl_q;
   logic [23:0]       core_pid_period_q;
   logic [15:0][19:0] core_filter_a_q;
   logic [15:0][23:0] core_filter_b_q;
@@ -227,7 +228,7 @@
           decode_data = {30'd0, request_q | ack_seen, ready_seen};
         end
         10'h002: begin
-          decode_data = {27'd0, ctrl_q[3], 1'b0, ctrl_q[2:0]};
+          decode_data = {26'd0, ctrl_q[4:3], 1'b0, ctrl_q[2:0]};
         end
         10'h003: begin
           decode_data = {8'd0, pid_period_q};
@@ -430,9 +431,9 @@
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
-      ctrl_q <= 4'b0111;
+      ctrl_q <= 5'b00111;
     end else if (write_done && word == 10'h002) begin
-      ctrl_q <= {apb_pwdata[4], apb_pwdata[2:0]};
+      ctrl_q <= {apb_pwdata[5:4], apb_pwdata[2:0]};
     end
   end
 
@@ -663,7 +664,7 @@
 
   always_ff @(posedge gclk_apply or negedge rst_n) begin
     if (!rst_n) begin
-      core_ctrl_q         <= 4'b0111;
+      core_ctrl_q         <= 5'b00111;
       core_pid_period_q   <= '0;
       core_filter_a_q     <= '0;
       core_filter_b_q     <= '0;
@@ -689,6 +690,8 @@
 
   assign cfg_atsc_limit = core_ctrl_q[3];
 
+  assign cfg_quiet_new_pid = core_ctrl_q[4];
+
   assign cfg_pid_period = core_pid_period_q;
 
   assign cfg_streams = core_streams_q;
--- a/rtl/tsa.sv
+++ b/rtl/tsa.sv
@@ -154,6 +154,7 @@
   logic             cfg_section_enable;
   logic             cfg_pcr_enable;
   logic             cfg_atsc_limit;
+  logic             cfg_quiet_new_pid;
   logic [23:0]      cfg_pid_period;
   logic [15:0][31:0] cfg_filter_a;
   logic [15:0][23:0] cfg_filter_b;
@@ -337,6 +338,7 @@
     .tod_time            (tod_time),
     .cfg_absence_scan    (cfg_absence_scan),
     .cfg_pid_period      (cfg_pid_period),
+    .cfg_quiet_new_pid   (cfg_quiet_new_pid),
     .cfg_release_time    (cfg_release_time),
     .place_valid         (place_valid),
     .place_slot          (place_slot),
@@ -508,6 +510,7 @@
     .cfg_section_enable  (cfg_section_enable),
     .cfg_pcr_enable      (cfg_pcr_enable),
     .cfg_atsc_limit      (cfg_atsc_limit),
+    .cfg_quiet_new_pid   (cfg_quiet_new_pid),
     .cfg_pid_period      (cfg_pid_period),
     .cfg_filter_a        (cfg_filter_a),
     .cfg_filter_b        (cfg_filter_b),
