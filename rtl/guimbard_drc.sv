// guimbard-drc top

module guimbard_drc
  import guimbard_drc_pkg::*;
#(
  parameter int D = D_MAX
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [PIXELS_PER_BEAT-1:0] s_pix_tdata,
  input  logic                       s_pix_tvalid,
  input  logic                       s_pix_tuser,
  input  logic                       s_pix_tlast,

  output logic [SEQ_BITS+RECORD_BITS-1:0] m_rec_tdata,
  output logic                       m_rec_tvalid,
  input  logic                       m_rec_tready,

  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_sin,
  output logic                       ring_sout,
  input  logic                       ring_shift,
  input  logic                       ring_capture,
  input  logic                       ring_update,

  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  localparam int P = PIXELS_PER_BEAT;

  // Chains are stitched after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Resets
  logic rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst         (ring_rst)
  );

  // Pixel input and stage control
  logic                    line_read;
  logic [BEAT_BITS-1:0]    line_read_beat;
  logic                    stage1_valid;
  logic [1:0]              stage1_bank;
  logic [P-1:0]            stage1_pixels;
  logic                    stage2_valid;
  logic [BEAT_BITS-1:0]    stage2_beat;
  logic [DIST_BITS-1:0]    stage2_rows_below;
  logic                    stage2_line_write;
  logic                    stage3_valid;
  logic [BEAT_BITS-1:0]    stage3_beat;
  logic                    stage3_first_row;
  logic                    stage4_valid;
  logic [BEAT_BITS-1:0]    stage4_beat;
  logic                    stage5_valid;
  logic [1:0]              stage5_bank;
  logic                    stage6_valid;
  logic [BEAT_BITS-1:0]    stage6_beat;
  logic                    stage7_valid;
  logic [BEAT_BITS-1:0]    stage7_beat;
  logic                    stage7_state_write;
  logic                    stage8_valid;
  logic                    stage8_north_inside;
  logic                    stage8_south_inside;
  logic                    stage8_decided_north_inside;
  logic                    stage8_decided_north_far_inside;
  logic                    stage8_decided_south_inside;
  logic                    stage8_decided_south_far_inside;
  logic                    stage9_valid;
  logic [BEAT_BITS-1:0]    stage9_beat;
  logic                    stage9_first_beat;
  logic                    stage9_ridge_write;
  logic                    stage9_decided_north_inside;
  logic                    stage9_decided_north_far_inside;
  logic                    stage9_decided_south_inside;
  logic                    stage9_decided_south_far_inside;
  logic                    stage10_valid;
  logic [BEAT_BITS-1:0]    stage10_beat;
  logic                    stage10_record_ok;
  logic                    stage10_parity;
  logic [LINE_BITS-1:0]    stage10_line;
  logic                    fetch_start;
  logic                    apply;
  logic                    framing_error;

  pix_in u_pix_in (
    .clk                             (clk),
    .rst                             (rst),
    .scan_en                         (scan_en),
    .s_pix_tdata                     (s_pix_tdata),
    .s_pix_tvalid                    (s_pix_tvalid),
    .s_pix_tuser                     (s_pix_tuser),
    .s_pix_tlast                     (s_pix_tlast),
    .line_read                       (line_read),
    .line_read_beat                  (line_read_beat),
    .stage1_valid                    (stage1_valid),
    .stage1_bank                     (stage1_bank),
    .stage1_pixels                   (stage1_pixels),
    .stage2_valid                    (stage2_valid),
    .stage2_beat                     (stage2_beat),
    .stage2_rows_below               (stage2_rows_below),
    .stage2_line_write               (stage2_line_write),
    .stage3_valid                    (stage3_valid),
    .stage3_beat                     (stage3_beat),
    .stage3_first_row                (stage3_first_row),
    .stage4_valid                    (stage4_valid),
    .stage4_beat                     (stage4_beat),
    .stage5_valid                    (stage5_valid),
    .stage5_bank                     (stage5_bank),
    .stage6_valid                    (stage6_valid),
    .stage6_beat                     (stage6_beat),
    .stage7_valid                    (stage7_valid),
    .stage7_beat                     (stage7_beat),
    .stage7_state_write              (stage7_state_write),
    .stage8_valid                    (stage8_valid),
    .stage8_north_inside             (stage8_north_inside),
    .stage8_south_inside             (stage8_south_inside),
    .stage8_decided_north_inside     (stage8_decided_north_inside),
    .stage8_decided_north_far_inside (stage8_decided_north_far_inside),
    .stage8_decided_south_inside     (stage8_decided_south_inside),
    .stage8_decided_south_far_inside (stage8_decided_south_far_inside),
    .stage9_valid                    (stage9_valid),
    .stage9_beat                     (stage9_beat),
    .stage9_first_beat               (stage9_first_beat),
    .stage9_ridge_write              (stage9_ridge_write),
    .stage9_decided_north_inside     (stage9_decided_north_inside),
    .stage9_decided_north_far_inside (stage9_decided_north_far_inside),
    .stage9_decided_south_inside     (stage9_decided_south_inside),
    .stage9_decided_south_far_inside (stage9_decided_south_far_inside),
    .stage10_valid                   (stage10_valid),
    .stage10_beat                    (stage10_beat),
    .stage10_record_ok               (stage10_record_ok),
    .stage10_parity                  (stage10_parity),
    .stage10_line                    (stage10_line),
    .fetch_start                     (fetch_start),
    .apply                           (apply),
    .framing_error                   (framing_error)
  );

  // Line banks
  logic [255:0] stage2_rows;

  line_store u_line_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .line_read         (line_read),
    .line_read_beat    (line_read_beat),
    .stage1_valid      (stage1_valid),
    .stage1_bank       (stage1_bank),
    .stage1_pixels     (stage1_pixels),
    .stage2_beat       (stage2_beat),
    .stage2_line_write (stage2_line_write),
    .stage2_rows       (stage2_rows)
  );

  // Down distance
  logic [P*DIST_BITS-1:0] stage3_down;
  logic [P-1:0]           stage3_center;
  logic [P-1:0]           stage3_above;

  col_dist #(
    .D (D)
  ) u_col_dist (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stage2_valid      (stage2_valid),
    .stage2_rows_below (stage2_rows_below),
    .stage2_rows       (stage2_rows),
    .stage3_down       (stage3_down),
    .stage3_center     (stage3_center),
    .stage3_above      (stage3_above)
  );

  // Run state and vertical distance
  logic [P*DIST_BITS-1:0] run_previous;
  logic [P*DIST_BITS-1:0] run_next;
  logic [P*DIST_BITS-1:0] stage4_vertical;
  logic [P-1:0]           stage4_polarity;

  run_state #(
    .D (D)
  ) u_run_state (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stage3_valid     (stage3_valid),
    .stage3_first_row (stage3_first_row),
    .stage3_down      (stage3_down),
    .stage3_center    (stage3_center),
    .stage3_above     (stage3_above),
    .run_previous     (run_previous),
    .run_next         (run_next),
    .stage4_vertical  (stage4_vertical),
    .stage4_polarity  (stage4_polarity)
  );

  // City-block and chessboard combine
  logic [P*WIDTH_BITS-1:0] stage6_width;
  logic [P-1:0]            stage6_polarity;

  row_combine #(
    .D (D)
  ) u_row_combine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stage4_valid    (stage4_valid),
    .stage4_beat     (stage4_beat),
    .stage4_vertical (stage4_vertical),
    .stage4_polarity (stage4_polarity),
    .stage5_valid    (stage5_valid),
    .stage6_width    (stage6_width),
    .stage6_polarity (stage6_polarity)
  );

  // State banks
  logic [P*WIDTH_BITS-1:0] stage7_north_width;
  logic [P-1:0]            stage7_north_polarity;
  logic [P*WIDTH_BITS-1:0] stage7_middle_width;
  logic [P-1:0]            stage7_middle_polarity;
  logic [P*WIDTH_BITS-1:0] stage7_south_width;
  logic [P-1:0]            stage7_south_polarity;

  state_store u_state_store (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .stage3_valid           (stage3_valid),
    .stage3_beat            (stage3_beat),
    .run_previous           (run_previous),
    .run_next               (run_next),
    .stage4_valid           (stage4_valid),
    .stage4_beat            (stage4_beat),
    .stage5_valid           (stage5_valid),
    .stage5_bank            (stage5_bank),
    .stage6_valid           (stage6_valid),
    .stage6_width           (stage6_width),
    .stage6_polarity        (stage6_polarity),
    .stage7_beat            (stage7_beat),
    .stage7_state_write     (stage7_state_write),
    .stage7_north_width     (stage7_north_width),
    .stage7_north_polarity  (stage7_north_polarity),
    .stage7_middle_width    (stage7_middle_width),
    .stage7_middle_polarity (stage7_middle_polarity),
    .stage7_south_width     (stage7_south_width),
    .stage7_south_polarity  (stage7_south_polarity)
  );

  // Ridge banks
  logic [P-1:0]      stage8_oldest_copper_ridge;
  logic [P-1:0]      stage8_oldest_level;
  logic [P-1:0]      stage8_oldest_tip;
  logic [4:1][1:0]   stage8_lead_level;
  logic [3:1]        stage8_lead_copper_ridge;
  logic [P-1:0]      stage8_sized;
  logic [P-1:0]      stage8_pending;
  logic [P-1:0]      stage8_candidate_a;
  logic [P-1:0]      stage8_candidate_b;
  logic [P-1:0]      stage8_final_a;
  logic [P-1:0]      stage8_final_b;
  logic [P-1:0]      stage8_north_narrow;
  logic [P-1:0]      stage8_new_copper_ridge;
  logic [P-1:0]      stage8_new_level;
  logic [P-1:0]      stage8_new_tip;
  logic [P-1:0]      stage8_new_sized;
  logic [P-1:0]      stage8_new_pending;
  logic [P-1:0]      stage8_new_candidate_a;
  logic [P-1:0]      stage8_new_candidate_b;
  logic [P-1:0]      stage8_new_final_a;
  logic [P-1:0]      stage8_new_final_b;
  logic [P-1:0]      stage8_new_north_narrow;
  logic [2:1][P-1:0] stage9_copper_ridge;
  logic [3:0][P-1:0] stage9_level;

  ridge_store u_ridge_store (
    .clk                        (clk),
    .rst                        (rst),
    .scan_en                    (scan_en),
    .stage6_valid               (stage6_valid),
    .stage6_beat                (stage6_beat),
    .stage7_valid               (stage7_valid),
    .stage7_bank                (stage7_beat[1:0]),
    .stage8_oldest_copper_ridge (stage8_oldest_copper_ridge),
    .stage8_oldest_level        (stage8_oldest_level),
    .stage8_oldest_tip          (stage8_oldest_tip),
    .stage8_lead_level          (stage8_lead_level),
    .stage8_lead_copper_ridge   (stage8_lead_copper_ridge),
    .stage8_sized               (stage8_sized),
    .stage8_pending             (stage8_pending),
    .stage8_candidate_a         (stage8_candidate_a),
    .stage8_candidate_b         (stage8_candidate_b),
    .stage8_final_a             (stage8_final_a),
    .stage8_final_b             (stage8_final_b),
    .stage8_north_narrow        (stage8_north_narrow),
    .stage8_valid               (stage8_valid),
    .stage8_new_copper_ridge    (stage8_new_copper_ridge),
    .stage8_new_level           (stage8_new_level),
    .stage8_new_tip             (stage8_new_tip),
    .stage8_new_sized           (stage8_new_sized),
    .stage8_new_pending         (stage8_new_pending),
    .stage8_new_candidate_a     (stage8_new_candidate_a),
    .stage8_new_candidate_b     (stage8_new_candidate_b),
    .stage8_new_final_a         (stage8_new_final_a),
    .stage8_new_final_b         (stage8_new_final_b),
    .stage8_new_north_narrow    (stage8_new_north_narrow),
    .stage9_beat                (stage9_beat),
    .stage9_ridge_write         (stage9_ridge_write),
    .stage9_copper_ridge        (stage9_copper_ridge),
    .stage9_level               (stage9_level)
  );

  // Ridge row tests
  logic [RULE_BITS-1:0] active_rules;

  ridge u_ridge (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .stage7_valid            (stage7_valid),
    .stage7_beat             (stage7_beat),
    .stage7_north_width      (stage7_north_width),
    .stage7_north_polarity   (stage7_north_polarity),
    .stage7_middle_width     (stage7_middle_width),
    .stage7_middle_polarity  (stage7_middle_polarity),
    .stage7_south_width      (stage7_south_width),
    .stage7_south_polarity   (stage7_south_polarity),
    .active_rules            (active_rules),
    .stage8_north_inside     (stage8_north_inside),
    .stage8_south_inside     (stage8_south_inside),
    .stage8_sized            (stage8_sized),
    .stage8_pending          (stage8_pending),
    .stage8_candidate_a      (stage8_candidate_a),
    .stage8_candidate_b      (stage8_candidate_b),
    .stage8_north_narrow     (stage8_north_narrow),
    .stage8_new_copper_ridge (stage8_new_copper_ridge),
    .stage8_new_level        (stage8_new_level),
    .stage8_new_tip          (stage8_new_tip),
    .stage8_new_sized        (stage8_new_sized),
    .stage8_new_pending      (stage8_new_pending),
    .stage8_new_candidate_a  (stage8_new_candidate_a),
    .stage8_new_candidate_b  (stage8_new_candidate_b),
    .stage8_new_final_a      (stage8_new_final_a),
    .stage8_new_final_b      (stage8_new_final_b),
    .stage8_new_north_narrow (stage8_new_north_narrow)
  );

  // Decided row classes
  logic                 rec_valid;
  logic [CLASSES*P-1:0] rec_mask;
  logic [BEAT_BITS-1:0] rec_beat;
  logic [LINE_BITS-1:0] rec_line;
  logic                 rec_parity;
  logic [1:0]           rec_rule_set;

  ridge_decide u_ridge_decide (
    .clk                             (clk),
    .rst                             (rst),
    .scan_en                         (scan_en),
    .stage8_valid                    (stage8_valid),
    .stage8_oldest_level             (stage8_oldest_level),
    .stage8_oldest_copper_ridge      (stage8_oldest_copper_ridge),
    .stage8_oldest_tip               (stage8_oldest_tip),
    .stage8_lead_level               (stage8_lead_level),
    .stage8_lead_copper_ridge        (stage8_lead_copper_ridge),
    .stage8_lead_new_level           (stage8_new_level[1:0]),
    .stage8_decided_north_inside     (stage8_decided_north_inside),
    .stage8_decided_north_far_inside (stage8_decided_north_far_inside),
    .stage8_decided_south_inside     (stage8_decided_south_inside),
    .stage8_decided_south_far_inside (stage8_decided_south_far_inside),
    .stage8_final_a                  (stage8_final_a),
    .stage8_final_b                  (stage8_final_b),
    .stage9_valid                    (stage9_valid),
    .stage9_beat                     (stage9_beat),
    .stage9_first_beat               (stage9_first_beat),
    .stage9_decided_north_inside     (stage9_decided_north_inside),
    .stage9_decided_north_far_inside (stage9_decided_north_far_inside),
    .stage9_decided_south_inside     (stage9_decided_south_inside),
    .stage9_decided_south_far_inside (stage9_decided_south_far_inside),
    .stage9_copper_ridge             (stage9_copper_ridge),
    .stage9_level                    (stage9_level),
    .active_rules                    (active_rules),
    .stage10_valid                   (stage10_valid),
    .stage10_beat                    (stage10_beat),
    .stage10_record_ok               (stage10_record_ok),
    .stage10_parity                  (stage10_parity),
    .stage10_line                    (stage10_line),
    .rec_valid                       (rec_valid),
    .rec_mask                        (rec_mask),
    .rec_beat                        (rec_beat),
    .rec_line                        (rec_line),
    .rec_parity                      (rec_parity),
    .rec_rule_set                    (rec_rule_set)
  );

  // Rule fetch, core side
  logic                 fetch_req;
  logic                 fetch_ack;
  logic [RULE_BITS-1:0] hold_rules;

  rule_fetch u_rule_fetch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fetch_start  (fetch_start),
    .apply        (apply),
    .fetch_req    (fetch_req),
    .fetch_ack    (fetch_ack),
    .hold_rules   (hold_rules),
    .active_rules (active_rules)
  );

  // Records, queue and counters
  logic                   snap_req;
  logic                   snap_ack;
  logic [STATUS_BITS-1:0] snapshot;

  rec_build u_rec_build (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_mask      (rec_mask),
    .rec_beat      (rec_beat),
    .rec_line      (rec_line),
    .rec_parity    (rec_parity),
    .rec_rule_set  (rec_rule_set),
    .framing_error (framing_error),
    .m_rec_tdata   (m_rec_tdata),
    .m_rec_tvalid  (m_rec_tvalid),
    .m_rec_tready  (m_rec_tready),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snapshot      (snapshot)
  );

  // Ring domain
  ring_regs u_ring_regs (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .scan_en      (scan_en),
    .ring_sin     (ring_sin),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sout    (ring_sout),
    .fetch_req    (fetch_req),
    .fetch_ack    (fetch_ack),
    .hold_rules   (hold_rules),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot)
  );

endmodule
