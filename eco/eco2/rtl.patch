--- a/rtl/tsa_pcr_update.sv
+++ b/rtl/tsa_pcr_update.sv
@@ -7,6 +7,7 @@
   input  logic [41:0] sample_value,
   input  logic [47:0] sample_time,
   input  logic        sample_disc,
+  input  logic        atsc_limit,
   input  logic [41:0] last_value,
   input  logic [47:0] last_time,
   input  logic [31:0] frequency,
@@ -28,6 +29,7 @@
   localparam logic [41:0] PCR_MODULUS = 42'h258_0000_0000;
   localparam logic [21:0] NS_PER_TICK = 22'd2427259;
   localparam logic [47:0] REPETITION_LIMIT = 48'd40_000_000;
+  localparam logic [47:0] ATSC_REPETITION_LIMIT = 48'd100_000_000;
   localparam logic [47:0] DISCONTINUITY_LIMIT = 48'd100_000_000;
 
   // intervals
@@ -126,7 +128,7 @@
       step_sum_q     <= '0;
     end else begin
       out_of_range_q <= (|interval_q[47:30]) | (|value_step_q[41:32]);
-      repetition_q   <= interval_q > REPETITION_LIMIT;
+      repetition_q   <= atsc_limit ? interval_q > ATSC_REPETITION_LIMIT : interval_q > REPETITION_LIMIT;
       gap_q          <= interval_q > DISCONTINUITY_LIMIT;
       step_sum_q     <= multiply_step_q[0] ? {16'd0, step_product[37:16]} : step_product + step_sum_q;
     end
--- a/rtl/tsa_pcr.sv
+++ b/rtl/tsa_pcr.sv
@@ -23,6 +23,7 @@
   input  logic [63:0] tod_time,
   input  logic        cfg_pcr_enable,
   input  logic        cfg_absence_scan,
+  input  logic        cfg_atsc_limit,
   output logic        pcr_rec_valid,
   output logic [63:0] pcr_rec_data,
   input  logic        pcr_rec_ready,
@@ -316,6 +317,7 @@
     .sample_value        (sample_value_q),
     .sample_time         (sample_time_q),
     .sample_disc         (sample_disc_q),
+    .atsc_limit          (cfg_atsc_limit),
     .last_value          (last_value_q),
     .last_time           (last_time_q),
     .frequency           (frequency_q),
--- a/rtl/tsa_apb_regs.sv
+++ b/rtl/tsa_apb_regs.sv
@@ -17,6 +17,7 @@
   output logic              cfg_absence_scan,
   output logic              cfg_section_enable,
   output logic              cfg_pcr_enable,
+  output logic              cfg_atsc_limit,
   output logic [23:0]       cfg_pid_period,
   output logic [15:0][31:0] cfg_filter_a,
   output logic [15:0][23:0] cfg_filter_b,
@@ -77,8 +78,8 @@
     STATE_CHECK
   } state_t;
 
-  // applied registers
-  logic [2:0]        ctrl_q;
+  // applied registers, with CTRL bit 4 held in ctrl_q[3]
+  logic [3:0]        ctrl_q;
   logic [23:0]       pid_period_q;
   logic [15:0][19:0] filter_a;
   logic [15:0][23:0] filter_b;
@@ -139,7 +140,7 @@
   logic              window_done;
   logic [63:0]       response_q;
   logic [15:0][31:0] register_view;
-  logic [2:0]        core_ctrl_q;
+  logic [3:0]        core_ctrl_q;
   logic [23:0]       core_pid_period_q;
   logic [15:0][19:0] core_filter_a_q;
   logic [15:0][23:0] core_filter_b_q;
@@ -226,7 +227,7 @@
           decode_data = {30'd0, request_q | ack_seen, ready_seen};
         end
         10'h002: begin
-          decode_data = {29'd0, ctrl_q};
+          decode_data = {27'd0, ctrl_q[3], 1'b0, ctrl_q[2:0]};
         end
         10'h003: begin
           decode_data = {8'd0, pid_period_q};
@@ -429,9 +430,9 @@
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
-      ctrl_q <= 3'b111;
+      ctrl_q <= 4'b0111;
     end else if (write_done && word == 10'h002) begin
-      ctrl_q <= apb_pwdata[2:0];
+      ctrl_q <= {apb_pwdata[4], apb_pwdata[2:0]};
     end
   end
 
@@ -662,7 +663,7 @@
 
   always_ff @(posedge gclk_apply or negedge rst_n) begin
     if (!rst_n) begin
-      core_ctrl_q         <= 3'b111;
+      core_ctrl_q         <= 4'b0111;
       core_pid_period_q   <= '0;
       core_filter_a_q     <= '0;
       core_filter_b_q     <= '0;
@@ -686,6 +687,8 @@
 
   assign cfg_pcr_enable = core_ctrl_q[2];
 
+  assign cfg_atsc_limit = core_ctrl_q[3];
+
   assign cfg_pid_period = core_pid_period_q;
 
   assign cfg_streams = core_streams_q;
--- a/rtl/tsa.sv
+++ b/rtl/tsa.sv
@@ -153,6 +153,7 @@
   logic             cfg_absence_scan;
   logic             cfg_section_enable;
   logic             cfg_pcr_enable;
+  logic             cfg_atsc_limit;
   logic [23:0]      cfg_pid_period;
   logic [15:0][31:0] cfg_filter_a;
   logic [15:0][23:0] cfg_filter_b;
@@ -437,6 +438,7 @@
     .tod_time         (tod_time),
     .cfg_pcr_enable   (cfg_pcr_enable),
     .cfg_absence_scan (cfg_absence_scan),
+    .cfg_atsc_limit   (cfg_atsc_limit),
     .pcr_rec_valid    (rec_valid[4]),
     .pcr_rec_data     (rec_data[4]),
     .pcr_rec_ready    (rec_ready[4]),
@@ -505,6 +507,7 @@
     .cfg_absence_scan    (cfg_absence_scan),
     .cfg_section_enable  (cfg_section_enable),
     .cfg_pcr_enable      (cfg_pcr_enable),
+    .cfg_atsc_limit      (cfg_atsc_limit),
     .cfg_pid_period      (cfg_pid_period),
     .cfg_filter_a        (cfg_filter_a),
     .cfg_filter_b        (cfg_filter_b),
