// Pixel input and framing

module pix_in
  import guimbard_drc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // pixel port
  input  logic [PIXELS_PER_BEAT-1:0] s_pix_tdata,
  input  logic                       s_pix_tvalid,
  input  logic                       s_pix_tuser,
  input  logic                       s_pix_tlast,

  // line bank read at t + 1
  output logic                       line_read,
  output logic [BEAT_BITS-1:0]       line_read_beat,

  // stage valids, beats and line flags
  output logic                       stage1_valid,
  output logic [1:0]                 stage1_bank,
  output logic [PIXELS_PER_BEAT-1:0] stage1_pixels,
  output logic                       stage2_valid,
  output logic [BEAT_BITS-1:0]       stage2_beat,
  output logic [DIST_BITS-1:0]       stage2_rows_below,
  output logic                       stage2_line_write,
  output logic                       stage3_valid,
  output logic [BEAT_BITS-1:0]       stage3_beat,
  output logic                       stage3_first_row,
  output logic                       stage4_valid,
  output logic [BEAT_BITS-1:0]       stage4_beat,
  output logic                       stage5_valid,
  output logic [1:0]                 stage5_bank,
  output logic                       stage6_valid,
  output logic [BEAT_BITS-1:0]       stage6_beat,
  output logic                       stage7_valid,
  output logic [BEAT_BITS-1:0]       stage7_beat,
  output logic                       stage7_state_write,
  output logic                       stage8_valid,
  output logic                       stage8_north_inside,
  output logic                       stage8_south_inside,
  output logic                       stage8_decided_north_inside,
  output logic                       stage8_decided_north_far_inside,
  output logic                       stage8_decided_south_inside,
  output logic                       stage8_decided_south_far_inside,
  output logic                       stage9_valid,
  output logic [BEAT_BITS-1:0]       stage9_beat,
  output logic                       stage9_first_beat,
  output logic                       stage9_ridge_write,
  output logic                       stage9_decided_north_inside,
  output logic                       stage9_decided_north_far_inside,
  output logic                       stage9_decided_south_inside,
  output logic                       stage9_decided_south_far_inside,
  output logic                       stage10_valid,
  output logic [BEAT_BITS-1:0]       stage10_beat,
  output logic                       stage10_record_ok,
  output logic                       stage10_parity,
  output logic [LINE_BITS-1:0]       stage10_line,

  // rule fetch and status
  output logic                       fetch_start,
  output logic                       apply,
  output logic                       framing_error
);

  localparam int STAGES = 10;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_LINE - 1);
  localparam logic [4:0] FIRST_ROW_LINE = 5'(MIN_SWATH_LINES - 1);
  localparam logic [4:0] RIDGE_ROW_LINE = 5'(MIN_SWATH_LINES);

  // The line count saturates one above 16 so that line 16 stays distinct
  localparam logic [4:0] LINE_LIMIT = 5'(MIN_SWATH_LINES + 1);

  // Lines since the last reset or framing error, saturating where the records start
  localparam logic [4:0] RIDGE_LINES = 5'(RIDGE_ROW_DELAY);
  localparam logic [4:0] RECORD_LINES = 5'(RECORD_ROW_DELAY);

  // Register the port
  logic                       in_valid;
  logic                       in_user;
  logic                       in_last;
  logic [PIXELS_PER_BEAT-1:0] in_data;
  logic                       in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (s_pix_tvalid | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_user <= s_pix_tuser;
    in_last <= s_pix_tlast;
    in_data <= s_pix_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_pix_tvalid;
    end
  end

  // Framing state
  logic                 running;
  logic                 parity;
  logic [BEAT_BITS-1:0] beat_count;
  logic [4:0]           line_count;
  logic [4:0]           history_lines;

  // A swath ends after 65,536 lines, the range of the record's line field.
  logic                 swath_full;

  // Check the beat against the framing rules
  logic line_start;
  logic line_end;
  logic in_line;
  logic accept;
  logic swath_start;
  logic error;

  assign line_start = (beat_count == '0);
  assign line_end = (beat_count == LAST_BEAT);
  assign in_line = running & !line_start;

  always_comb begin
    accept = 1'b0;
    swath_start = 1'b0;
    error = 1'b0;
    if (!in_valid) begin
      error = in_line;
    end else if (!running) begin
      if (in_user) begin
        error = in_last;
        accept = !in_last;
        swath_start = !in_last;
      end
    end else if (line_start) begin
      error = in_last | (in_user & (line_count < 5'(MIN_SWATH_LINES))) | (!in_user & swath_full);
      accept = !error;
      swath_start = in_user & !error;
    end else begin
      error = in_user | (in_last != line_end);
      accept = !error;
    end
  end

  // Count beats, lines and swaths
  // The parity resets to 1 because every accepted TUSER toggles it, and the first swath is 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      parity <= 1'b1;
      beat_count <= '0;
      line_count <= '0;
    end else if (error) begin
      running <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (accept) begin
      running <= 1'b1;
      beat_count <= beat_count + 1'b1;
      if (swath_start) begin
        parity <= !parity;
        line_count <= '0;
      end else if (line_end && line_count != LINE_LIMIT) begin
        line_count <= line_count + 1'b1;
      end
    end
  end

  // Count the lines of the swath
  logic                 lines_clk;
  logic [LINE_BITS-1:0] swath_lines;

  clock_gate u_lines_gate (
    .clk         (clk),
    .enable      ((accept & (swath_start | line_end)) | error | rst),
    .test_enable (scan_en),
    .gated_clk   (lines_clk)
  );

  always_ff @(posedge lines_clk) begin
    if (rst || error || swath_start) begin
      swath_lines <= '0;
      swath_full <= 1'b0;
    end else begin
      swath_lines <= swath_lines + 1'b1;
      swath_full <= (swath_lines == '1);
    end
  end

  assign line_read = accept;
  assign line_read_beat = beat_count;

  // Work out the line flags at beat 0
  // Rows of a new swath lie outside the old swath that its first lines drain, so the down
  // distance of those lines may look only at the rows still left of the old swath.
  logic [4:0]           line_index;
  logic                 swath_parity;
  logic [DIST_BITS-1:0] rows_below;

  assign line_index = swath_start ? '0 : line_count;
  assign swath_parity = swath_start ? !parity : parity;

  always_comb begin
    if (line_index >= FIRST_ROW_LINE) begin
      rows_below = DIST_BITS'(MIN_SWATH_LINES - 1);
    end else begin
      rows_below = DIST_BITS'(FIRST_ROW_LINE - 5'd1 - line_index);
    end
  end

  // Stage registers
  logic [STAGES:1]      valid_q;
  logic [9:1]           first_beat_q;
  logic [9:3]           write_ok_q;
  logic [STAGES:3]      record_ok_q;
  logic                 abort_q;
  logic                 cancel_last_q;
  logic                 cancel_second_q;
  logic [BEAT_BITS-1:0] beat_q [1:STAGES];
  logic [DIST_BITS-1:0] rows_below_q [1:2];
  logic                 first_row_q [1:3];
  logic                 north_inside_q [1:8];
  logic                 south_inside_q [1:8];
  logic                 report_q [1:5];
  logic                 record_q [1:STAGES];
  logic                 parity_q [1:STAGES];
  logic                 near_north_q [1:9];
  logic                 far_north_q [1:9];
  logic                 near_south_q [1:9];
  logic                 far_south_q [1:9];

  // Step the valids and the cancel bits
  // An abort cancels the bank writes of every beat still in flight, and the records of the
  // last two beats accepted in its line (beats e - 2 and e - 1), whose junction rings and east
  // neighbors never came. Beat e - 2 is spared when it ended the line before.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_beat_q <= '0;
      write_ok_q <= '0;
      record_ok_q <= '0;
      abort_q <= 1'b0;
      cancel_last_q <= 1'b0;
      cancel_second_q <= 1'b0;
      fetch_start <= 1'b0;
      apply <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], accept};
      first_beat_q <= {first_beat_q[8:1], accept & line_start};
      write_ok_q <= {write_ok_q[8:3] & {6{!abort_q}}, !abort_q};
      record_ok_q <= {record_ok_q[STAGES-1:4], record_ok_q[3] & !cancel_second_q, !cancel_last_q};
      abort_q <= error;
      cancel_last_q <= error & in_line;
      cancel_second_q <= error & in_line & (beat_count != BEAT_BITS'(1));
      fetch_start <= accept & swath_start;
      apply <= valid_q[5] & first_beat_q[5] & !north_inside_q[5] & report_q[5];
    end
  end

  // Count the lines since the last reset or framing error
  // The count steps a cycle after the line's first beat, away from the accept path. An error
  // in that cycle aborts the line and wins.
  always_ff @(posedge clk) begin
    if (rst || error) begin
      history_lines <= '0;
    end else if (valid_q[1] && first_beat_q[1] && history_lines != RECORD_LINES) begin
      history_lines <= history_lines + 1'b1;
    end
  end

  // Load stage 1
  logic                 stage1_clk;
  logic                 header_clk;
  logic [BEAT_BITS-1:0] stage1_beat_q;
  logic [DIST_BITS-1:0] line_rows_below_q;
  logic                 line_first_row_q;
  logic                 line_north_inside_q;
  logic                 line_south_inside_q;
  logic                 line_report_q;
  logic                 line_parity_q;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_beat_q <= beat_count;
    stage1_pixels <= in_data;
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((in_valid & line_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // Ridge row 0 is taken from the count before the update, so that a swath of exactly 16 lines
  // gets it in line 0 of the next swath.
  always_ff @(posedge header_clk) begin
    line_rows_below_q <= rows_below;
    line_first_row_q <= (line_index == FIRST_ROW_LINE);
    line_north_inside_q <= (line_count != RIDGE_ROW_LINE);
    line_south_inside_q <= (line_index != FIRST_ROW_LINE);
    line_report_q <= (history_lines >= RIDGE_LINES);
    line_parity_q <= swath_parity ^ (line_index < RIDGE_ROW_LINE);
  end

  // Keep the ridge row flags of the two lines before
  // The decided row is the ridge row of two lines back, and its swath may be the one before the
  // previous swath, so its flags are carried over rather than worked out from the line counts.
  logic previous_north_inside_q;
  logic previous_south_inside_q;
  logic previous_parity_q;
  logic older_north_inside_q;
  logic line_record_q;
  logic line_record_parity_q;
  logic line_near_north_q;
  logic line_far_north_q;
  logic line_near_south_q;
  logic line_far_south_q;

  always_ff @(posedge header_clk) begin
    previous_north_inside_q <= line_north_inside_q;
    previous_south_inside_q <= line_south_inside_q;
    previous_parity_q <= line_parity_q;
    older_north_inside_q <= previous_north_inside_q;
    line_record_q <= (history_lines == RECORD_LINES);
    line_record_parity_q <= previous_parity_q;
    line_near_north_q <= previous_north_inside_q;
    line_far_north_q <= previous_north_inside_q & older_north_inside_q;
    line_near_south_q <= previous_south_inside_q;
    line_far_south_q <= previous_south_inside_q & line_south_inside_q;
  end

  assign beat_q[1] = stage1_beat_q;
  assign rows_below_q[1] = line_rows_below_q;
  assign first_row_q[1] = line_first_row_q;
  assign north_inside_q[1] = line_north_inside_q;
  assign south_inside_q[1] = line_south_inside_q;
  assign report_q[1] = line_report_q;
  assign record_q[1] = line_record_q;
  assign parity_q[1] = line_record_parity_q;
  assign near_north_q[1] = line_near_north_q;
  assign far_north_q[1] = line_far_north_q;
  assign near_south_q[1] = line_near_south_q;
  assign far_south_q[1] = line_far_south_q;

  // Carry beat and line flags down the stages
  for (genvar k = 2; k <= STAGES; k++) begin : gen_stage
    logic                 stage_clk;
    logic [BEAT_BITS-1:0] stage_beat;
    logic                 stage_record;
    logic                 stage_parity;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid_q[k-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_beat <= beat_q[k-1];
      stage_record <= record_q[k-1];
      stage_parity <= parity_q[k-1];
    end

    assign beat_q[k] = stage_beat;
    assign record_q[k] = stage_record;
    assign parity_q[k] = stage_parity;

    if (k <= 9) begin : gen_decided_inside
      logic stage_near_north;
      logic stage_far_north;
      logic stage_near_south;
      logic stage_far_south;

      always_ff @(posedge stage_clk) begin
        stage_near_north <= near_north_q[k-1];
        stage_far_north <= far_north_q[k-1];
        stage_near_south <= near_south_q[k-1];
        stage_far_south <= far_south_q[k-1];
      end

      assign near_north_q[k] = stage_near_north;
      assign far_north_q[k] = stage_far_north;
      assign near_south_q[k] = stage_near_south;
      assign far_south_q[k] = stage_far_south;
    end

    if (k <= 2) begin : gen_rows_below
      logic [DIST_BITS-1:0] stage_rows_below;

      always_ff @(posedge stage_clk) begin
        stage_rows_below <= rows_below_q[k-1];
      end

      assign rows_below_q[k] = stage_rows_below;
    end

    if (k <= 3) begin : gen_first_row
      logic stage_first_row;

      always_ff @(posedge stage_clk) begin
        stage_first_row <= first_row_q[k-1];
      end

      assign first_row_q[k] = stage_first_row;
    end

    if (k <= 5) begin : gen_report
      logic stage_report;

      always_ff @(posedge stage_clk) begin
        stage_report <= report_q[k-1];
      end

      assign report_q[k] = stage_report;
    end

    if (k <= 8) begin : gen_inside
      logic stage_north_inside;
      logic stage_south_inside;

      always_ff @(posedge stage_clk) begin
        stage_north_inside <= north_inside_q[k-1];
        stage_south_inside <= south_inside_q[k-1];
      end

      assign north_inside_q[k] = stage_north_inside;
      assign south_inside_q[k] = stage_south_inside;
    end
  end

  // Number the decided rows at stage 10
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((valid_q[9] & first_beat_q[9]) | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (near_north_q[9]) begin
      stage10_line <= stage10_line + 1'b1;
    end else begin
      stage10_line <= '0;
    end
  end

  // Outputs
  assign stage1_valid = valid_q[1];
  assign stage1_bank = beat_q[1][1:0];
  assign stage2_valid = valid_q[2];
  assign stage2_beat = beat_q[2];
  assign stage2_rows_below = rows_below_q[2];
  assign stage2_line_write = valid_q[2] & !abort_q;
  assign stage3_valid = valid_q[3];
  assign stage3_beat = beat_q[3];
  assign stage3_first_row = first_row_q[3];
  assign stage4_valid = valid_q[4];
  assign stage4_beat = beat_q[4];
  assign stage5_valid = valid_q[5];
  assign stage5_bank = beat_q[5][1:0];
  assign stage6_valid = valid_q[6];
  assign stage6_beat = beat_q[6];
  assign stage7_valid = valid_q[7];
  assign stage7_beat = beat_q[7];
  assign stage7_state_write = valid_q[7] & write_ok_q[7] & !abort_q;
  assign stage8_valid = valid_q[8];
  assign stage8_north_inside = north_inside_q[8];
  assign stage8_south_inside = south_inside_q[8];
  assign stage8_decided_north_inside = near_north_q[8];
  assign stage8_decided_north_far_inside = far_north_q[8];
  assign stage8_decided_south_inside = near_south_q[8];
  assign stage8_decided_south_far_inside = far_south_q[8];
  assign stage9_valid = valid_q[9];
  assign stage9_beat = beat_q[9];
  assign stage9_first_beat = first_beat_q[9];
  assign stage9_ridge_write = valid_q[9] & write_ok_q[9] & !abort_q;
  assign stage9_decided_north_inside = near_north_q[9];
  assign stage9_decided_north_far_inside = far_north_q[9];
  assign stage9_decided_south_inside = near_south_q[9];
  assign stage9_decided_south_far_inside = far_south_q[9];
  assign stage10_valid = valid_q[10];
  assign stage10_beat = beat_q[10];
  assign stage10_record_ok = record_ok_q[10] & record_q[10];
  assign stage10_parity = parity_q[10];
  assign framing_error = abort_q;

endmodule
