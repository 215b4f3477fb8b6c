module tsa #(
  parameter int EVQ_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         ts_valid,
  output logic         ts_ready,
  input  logic [63:0]  ts_data,
  input  logic [3:0]   ts_tag,
  input  logic         ts_sop,
  input  logic         ts_eop,

  input  logic [63:0]  tod_time,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  input  logic         pt_i_valid,
  input  logic [143:0] pt_i_data,
  output logic         pt_o_valid,
  output logic [143:0] pt_o_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_ready;
  logic        lookup_init_done;
  logic        pcr_init_done;

  // resets
  tsa_reset_sync #(.STAGES(2)) u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tsa_reset_sync #(.STAGES(3)) u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= lookup_init_done & pcr_init_done;
    end
  end

  // pass-through bus
  tsa_passthru u_passthru (
    .clk        (clk),
    .pt_i_valid (pt_i_valid),
    .pt_i_data  (pt_i_data),
    .pt_o_valid (pt_o_valid),
    .pt_o_data  (pt_o_data)
  );

  // header launch
  logic        hdr_valid;
  logic [3:0]  hdr_tag;
  logic [12:0] hdr_pid;
  logic        hdr_tei;
  logic        hdr_pusi;
  logic [1:0]  hdr_tsc;
  logic [1:0]  hdr_afc;
  logic [3:0]  hdr_cc;
  logic        hdr_disc;
  logic        hdr_pcr;
  logic [63:0] hdr_time;

  // pcr sample
  logic        pcr_valid;
  logic [41:0] pcr_value;
  logic [63:0] pcr_time;
  logic        pcr_disc;
  logic        pcr_drop;

  // payload
  logic        pay_valid;
  logic [63:0] pay_data;
  logic [4:0]  pay_beat;
  logic [7:0]  pay_start;
  logic        pay_end;
  logic        pay_abort;

  // lookup result
  logic        lk_valid;
  logic [9:0]  lk_slot;
  logic        lk_new;
  logic        lk_refused;
  logic        lk_prog_valid;
  logic [5:0]  lk_prog;
  logic        lk_prog_fresh;

  // creation, release and the scan's places
  logic        cfg_apply;
  logic        pid_release_valid;
  logic [16:0] pid_release_key;
  logic        pid_release_ack;
  logic        pid_release_error;
  logic        place_valid;
  logic [9:0]  place_slot;
  logic [3:0]  place_tag;
  logic [12:0] place_pid;
  logic        place_done;
  logic        scan_release;
  logic        scan_release_absent;
  logic        scan_release_done;
  logic        seq_busy;
  logic        create_valid;
  logic [9:0]  create_slot;
  logic        notice_valid;
  logic [9:0]  notice_slot;
  logic [3:0]  notice_tag;
  logic [12:0] notice_pid;
  logic        notice_absent;
  logic        notice_released;
  logic        notice_taken;
  logic        fresh_done;
  logic [5:0]  fresh_program;
  logic [5:0]  stale_program;
  logic        stale;

  // records
  logic [4:0]       rec_valid;
  logic [4:0]       rec_ready;
  logic [4:0][63:0] rec_data;

  // core copies of the applied registers
  logic             cfg_absence_scan;
  logic             cfg_section_enable;
  logic             cfg_pcr_enable;
  logic [23:0]      cfg_pid_period;
  logic [15:0][31:0] cfg_filter_a;
  logic [15:0][23:0] cfg_filter_b;
  logic [15:0]       cfg_streams;
  logic [23:0]       cfg_release_time;
  logic [7:0][17:0]  cfg_mandatory;

  // memory windows
  logic        win_valid;
  logic        win_write;
  logic [3:0]  win_mem;
  logic [8:0]  win_addr;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic [63:0] win_rdata;
  logic        lookup_win_valid;
  logic        check_win_valid;
  logic        section_win_valid;
  logic        pcr_win_valid;
  logic [1:0]  lookup_win_sel;
  logic [1:0]  check_win_sel;
  logic [1:0]  section_win_sel;
  logic [1:0]  pcr_win_sel;
  logic        lookup_win_ack;
  logic        check_win_ack;
  logic        section_win_ack;
  logic        pcr_win_ack;
  logic [63:0] lookup_win_rdata;
  logic [63:0] check_win_rdata;
  logic [63:0] section_win_rdata;
  logic [63:0] pcr_win_rdata;

  // section contexts
  logic        ctx_release_valid;
  logic [15:0] ctx_release;
  logic [15:0] ctx_held;

  // counters
  logic        cnt_clear;
  logic [31:0] cnt_packets;
  logic [31:0] cnt_sync_errors;
  logic [31:0] cnt_malformed;
  logic [31:0] cnt_discarded;
  logic [31:0] cnt_refused;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_cc_errors;
  logic [31:0] cnt_tei_packets;
  logic [31:0] cnt_pcr_samples;
  logic [31:0] cnt_pcr_errors;
  logic [31:0] cnt_crc_errors;
  logic [31:0] cnt_sections;
  logic [31:0] cnt_slots_used;
  logic [31:0] cnt_programs_used;
  logic [31:0] cnt_section_dropped;

  tsa_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .ts_valid        (ts_valid),
    .ts_data         (ts_data),
    .ts_tag          (ts_tag),
    .ts_sop          (ts_sop),
    .ts_eop          (ts_eop),
    .tod_time        (tod_time),
    .ts_ready        (ts_ready),
    .hdr_valid       (hdr_valid),
    .hdr_tag         (hdr_tag),
    .hdr_pid         (hdr_pid),
    .hdr_tei         (hdr_tei),
    .hdr_pusi        (hdr_pusi),
    .hdr_tsc         (hdr_tsc),
    .hdr_afc         (hdr_afc),
    .hdr_cc          (hdr_cc),
    .hdr_disc        (hdr_disc),
    .hdr_pcr         (hdr_pcr),
    .hdr_time        (hdr_time),
    .pcr_valid       (pcr_valid),
    .pcr_value       (pcr_value),
    .pcr_time        (pcr_time),
    .pcr_disc        (pcr_disc),
    .pcr_drop        (pcr_drop),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_beat        (pay_beat),
    .pay_start       (pay_start),
    .pay_end         (pay_end),
    .pay_abort       (pay_abort),
    .ing_rec_valid   (rec_valid[0]),
    .ing_rec_data    (rec_data[0]),
    .ing_rec_ready   (rec_ready[0]),
    .cnt_clear       (cnt_clear),
    .cnt_packets     (cnt_packets),
    .cnt_sync_errors (cnt_sync_errors),
    .cnt_malformed   (cnt_malformed),
    .cnt_discarded   (cnt_discarded)
  );

  tsa_pid_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_tag             (hdr_tag),
    .hdr_pid             (hdr_pid),
    .hdr_tei             (hdr_tei),
    .hdr_pcr             (hdr_pcr),
    .lk_valid            (lk_valid),
    .lk_slot             (lk_slot),
    .lk_new              (lk_new),
    .lk_refused          (lk_refused),
    .lk_prog_valid       (lk_prog_valid),
    .lk_prog             (lk_prog),
    .lk_prog_fresh       (lk_prog_fresh),
    .lk_rec_valid        (rec_valid[1]),
    .lk_rec_data         (rec_data[1]),
    .lk_rec_ready        (rec_ready[1]),
    .cfg_absence_scan    (cfg_absence_scan),
    .cfg_streams         (cfg_streams),
    .cfg_mandatory       (cfg_mandatory),
    .cfg_apply           (cfg_apply),
    .pid_release_valid   (pid_release_valid),
    .pid_release_key     (pid_release_key),
    .pid_release_ack     (pid_release_ack),
    .pid_release_error   (pid_release_error),
    .place_valid         (place_valid),
    .place_slot          (place_slot),
    .place_tag           (place_tag),
    .place_pid           (place_pid),
    .place_done          (place_done),
    .scan_release        (scan_release),
    .scan_release_absent (scan_release_absent),
    .scan_release_done   (scan_release_done),
    .seq_busy            (seq_busy),
    .create_valid        (create_valid),
    .create_slot         (create_slot),
    .notice_valid        (notice_valid),
    .notice_slot         (notice_slot),
    .notice_tag          (notice_tag),
    .notice_pid          (notice_pid),
    .notice_absent       (notice_absent),
    .notice_released     (notice_released),
    .notice_taken        (notice_taken),
    .fresh_done          (fresh_done),
    .fresh_program       (fresh_program),
    .stale_program       (stale_program),
    .stale               (stale),
    .win_valid           (lookup_win_valid),
    .win_write           (win_write),
    .win_sel             (lookup_win_sel),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (lookup_win_ack),
    .win_rdata           (lookup_win_rdata),
    .init_done           (lookup_init_done),
    .cnt_clear           (cnt_clear),
    .cnt_refused         (cnt_refused),
    .cnt_slots_used      (cnt_slots_used),
    .cnt_programs_used   (cnt_programs_used)
  );

  tsa_pid_check u_check (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_tag             (hdr_tag),
    .hdr_pid             (hdr_pid),
    .hdr_tei             (hdr_tei),
    .hdr_tsc             (hdr_tsc),
    .hdr_afc             (hdr_afc),
    .hdr_cc              (hdr_cc),
    .hdr_disc            (hdr_disc),
    .hdr_time            (hdr_time),
    .lk_valid            (lk_valid),
    .lk_slot             (lk_slot),
    .lk_new              (lk_new),
    .lk_refused          (lk_refused),
    .tod_time            (tod_time),
    .cfg_absence_scan    (cfg_absence_scan),
    .cfg_pid_period      (cfg_pid_period),
    .cfg_release_time    (cfg_release_time),
    .place_valid         (place_valid),
    .place_slot          (place_slot),
    .place_tag           (place_tag),
    .place_pid           (place_pid),
    .place_done          (place_done),
    .scan_release        (scan_release),
    .scan_release_absent (scan_release_absent),
    .scan_release_done   (scan_release_done),
    .seq_busy            (seq_busy),
    .create_valid        (create_valid),
    .create_slot         (create_slot),
    .notice_valid        (notice_valid),
    .notice_slot         (notice_slot),
    .notice_tag          (notice_tag),
    .notice_pid          (notice_pid),
    .notice_absent       (notice_absent),
    .notice_released     (notice_released),
    .notice_taken        (notice_taken),
    .chk_rec_valid       (rec_valid[2]),
    .chk_rec_data        (rec_data[2]),
    .chk_rec_ready       (rec_ready[2]),
    .win_valid           (check_win_valid),
    .win_write           (win_write),
    .win_sel             (check_win_sel),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (check_win_ack),
    .win_rdata           (check_win_rdata),
    .cnt_clear           (cnt_clear),
    .cnt_cc_errors       (cnt_cc_errors),
    .cnt_tei_packets     (cnt_tei_packets)
  );

  tsa_section u_section (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_tag             (hdr_tag),
    .hdr_pid             (hdr_pid),
    .hdr_tei             (hdr_tei),
    .hdr_pusi            (hdr_pusi),
    .hdr_tsc             (hdr_tsc),
    .hdr_afc             (hdr_afc),
    .hdr_cc              (hdr_cc),
    .hdr_disc            (hdr_disc),
    .pay_valid           (pay_valid),
    .pay_data            (pay_data),
    .pay_beat            (pay_beat),
    .pay_start           (pay_start),
    .pay_end             (pay_end),
    .pay_abort           (pay_abort),
    .cfg_section_enable  (cfg_section_enable),
    .cfg_filter_a        (cfg_filter_a),
    .cfg_filter_b        (cfg_filter_b),
    .ctx_release_valid   (ctx_release_valid),
    .ctx_release         (ctx_release),
    .ctx_held            (ctx_held),
    .sec_rec_valid       (rec_valid[3]),
    .sec_rec_data        (rec_data[3]),
    .sec_rec_ready       (rec_ready[3]),
    .win_valid           (section_win_valid),
    .win_write           (win_write),
    .win_sel             (section_win_sel),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (section_win_ack),
    .win_rdata           (section_win_rdata),
    .cnt_clear           (cnt_clear),
    .cnt_crc_errors      (cnt_crc_errors),
    .cnt_sections        (cnt_sections),
    .cnt_section_dropped (cnt_section_dropped)
  );

  tsa_pcr u_pcr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_pcr          (hdr_pcr),
    .hdr_tag          (hdr_tag),
    .hdr_pid          (hdr_pid),
    .lk_valid         (lk_valid),
    .lk_refused       (lk_refused),
    .lk_prog_valid    (lk_prog_valid),
    .lk_prog          (lk_prog),
    .lk_prog_fresh    (lk_prog_fresh),
    .fresh_done       (fresh_done),
    .fresh_program    (fresh_program),
    .stale_program    (stale_program),
    .stale            (stale),
    .pcr_valid        (pcr_valid),
    .pcr_value        (pcr_value),
    .pcr_time         (pcr_time),
    .pcr_disc         (pcr_disc),
    .pcr_drop         (pcr_drop),
    .tod_time         (tod_time),
    .cfg_pcr_enable   (cfg_pcr_enable),
    .cfg_absence_scan (cfg_absence_scan),
    .pcr_rec_valid    (rec_valid[4]),
    .pcr_rec_data     (rec_data[4]),
    .pcr_rec_ready    (rec_ready[4]),
    .win_valid        (pcr_win_valid),
    .win_write        (win_write),
    .win_sel          (pcr_win_sel),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_ack          (pcr_win_ack),
    .win_rdata        (pcr_win_rdata),
    .init_done        (pcr_init_done),
    .cnt_clear        (cnt_clear),
    .cnt_pcr_samples  (cnt_pcr_samples),
    .cnt_pcr_errors   (cnt_pcr_errors)
  );

  tsa_event_queue #(.EVQ_DEPTH(EVQ_DEPTH)) u_evq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .src_valid   (rec_valid),
    .src_data    (rec_data),
    .src_ready   (rec_ready),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .cnt_clear   (cnt_clear),
    .cnt_dropped (cnt_dropped)
  );

  // window decode by memory number
  assign lookup_win_valid  = win_valid & (win_mem <= 4'd1);
  assign check_win_valid   = win_valid & (win_mem >= 4'd2) & (win_mem <= 4'd5);
  assign section_win_valid = win_valid & (win_mem >= 4'd6) & (win_mem <= 4'd9);
  assign pcr_win_valid     = win_valid & (win_mem >= 4'd10) & (win_mem <= 4'd11);
  assign lookup_win_sel    = win_mem[1:0];
  assign check_win_sel     = 2'(win_mem - 4'd2);
  assign section_win_sel   = 2'(win_mem - 4'd6);
  assign pcr_win_sel       = 2'(win_mem - 4'd10);
  assign win_ack           = lookup_win_ack | check_win_ack | section_win_ack | pcr_win_ack;

  always_comb begin
    win_rdata = 64'd0;
    if (lookup_win_ack) win_rdata = lookup_win_rdata;
    if (check_win_ack) win_rdata = check_win_rdata;
    if (section_win_ack) win_rdata = section_win_rdata;
    if (pcr_win_ack) win_rdata = pcr_win_rdata;
  end

  tsa_apb_regs u_regs (
    .pclk                (pclk),
    .p_rst_n             (apb_rst_n),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .cfg_absence_scan    (cfg_absence_scan),
    .cfg_section_enable  (cfg_section_enable),
    .cfg_pcr_enable      (cfg_pcr_enable),
    .cfg_pid_period      (cfg_pid_period),
    .cfg_filter_a        (cfg_filter_a),
    .cfg_filter_b        (cfg_filter_b),
    .cfg_streams         (cfg_streams),
    .cfg_release_time    (cfg_release_time),
    .cfg_mandatory       (cfg_mandatory),
    .cfg_apply           (cfg_apply),
    .pid_release_valid   (pid_release_valid),
    .pid_release_key     (pid_release_key),
    .pid_release_ack     (pid_release_ack),
    .pid_release_error   (pid_release_error),
    .win_valid           (win_valid),
    .win_write           (win_write),
    .win_mem             (win_mem),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_ack             (win_ack),
    .win_rdata           (win_rdata),
    .ctx_release_valid   (ctx_release_valid),
    .ctx_release         (ctx_release),
    .ctx_held            (ctx_held),
    .cnt_clear           (cnt_clear),
    .cnt_packets         (cnt_packets),
    .cnt_sync_errors     (cnt_sync_errors),
    .cnt_malformed       (cnt_malformed),
    .cnt_discarded       (cnt_discarded),
    .cnt_refused         (cnt_refused),
    .cnt_dropped         (cnt_dropped),
    .cnt_cc_errors       (cnt_cc_errors),
    .cnt_tei_packets     (cnt_tei_packets),
    .cnt_pcr_samples     (cnt_pcr_samples),
    .cnt_pcr_errors      (cnt_pcr_errors),
    .cnt_crc_errors      (cnt_crc_errors),
    .cnt_sections        (cnt_sections),
    .cnt_slots_used      (cnt_slots_used),
    .cnt_programs_used   (cnt_programs_used),
    .cnt_section_dropped (cnt_section_dropped)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
