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
  output logic                       stage7_valid,
  output logic [BEAT_BITS-1:0]       stage7_beat,
  output logic                       stage7_state_write,
  output logic                       stage8_valid,
  output logic                       stage8_north_inside,
  output logic                       stage8_south_inside,
  output logic                       stage9_valid,
  output logic [BEAT_BITS-1:0]       stage9_beat,
  output logic                       stage9_record_ok,
  output logic                       stage9_parity,
  output logic [LINE_BITS-1:0]       stage9_line,

  // rule fetch and status
  output logic                       fetch_start,
  output logic                       apply,
  output logic                       framing_error
);

  localparam int STAGES = 9;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_LINE - 1);
  localparam logic [4:0] FIRST_ROW_LINE = 5'(MIN_SWATH_LINES - 1);
  localparam logic [4:0] RIDGE_ROW_LINE = 5'(MIN_SWATH_LINES);

  // The line count saturates one above 16 so that line 16 stays distinct
  localparam logic [4:0] LINE_LIMIT = 5'(MIN_SWATH_LINES + 1);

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
  logic                 previous_swath;
  logic                 parity;
  logic [BEAT_BITS-1:0] beat_count;
  logic [4:0]           line_count;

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
      previous_swath <= 1'b0;
      parity <= 1'b1;
      beat_count <= '0;
      line_count <= '0;
    end else if (error) begin
      running <= 1'b0;
      previous_swath <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (accept) begin
      running <= 1'b1;
      beat_count <= beat_count + 1'b1;
      if (swath_start) begin
        parity <= !parity;
        previous_swath <= running;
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
  logic                 has_previous;
  logic                 swath_parity;
  logic [DIST_BITS-1:0] rows_below;

  assign line_index = swath_start ? '0 : line_count;
  assign has_previous = swath_start ? running : previous_swath;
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
  logic [8:1]           first_beat_q;
  logic [7:3]           write_ok_q;
  logic [STAGES:3]      record_ok_q;
  logic                 abort_q;
  logic                 abort_in_line_q;
  logic [BEAT_BITS-1:0] beat_q [1:STAGES];
  logic [DIST_BITS-1:0] rows_below_q [1:2];
  logic                 first_row_q [1:3];
  logic                 north_inside_q [1:8];
  logic                 south_inside_q [1:8];
  logic                 report_q [1:STAGES];
  logic                 parity_q [1:STAGES];

  // Step the valids and the cancel bits
  // An abort cancels the bank writes of every beat still in flight, and the records of the
  // last beat accepted (beat e - 1), whose east neighbors never came.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_beat_q <= '0;
      write_ok_q <= '0;
      record_ok_q <= '0;
      abort_q <= 1'b0;
      abort_in_line_q <= 1'b0;
      fetch_start <= 1'b0;
      apply <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], accept};
      first_beat_q <= {first_beat_q[7:1], accept & line_start};
      write_ok_q <= {write_ok_q[6:3] & {4{!abort_q}}, !abort_q};
      record_ok_q <= {record_ok_q[STAGES-1:3], !(abort_q & abort_in_line_q)};
      abort_q <= error;
      abort_in_line_q <= error & in_line;
      fetch_start <= accept & swath_start;
      apply <= valid_q[7] & first_beat_q[7] & !north_inside_q[7] & report_q[7];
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
    line_report_q <= (line_index >= RIDGE_ROW_LINE) | has_previous;
    line_parity_q <= swath_parity ^ (line_index < RIDGE_ROW_LINE);
  end

  assign beat_q[1] = stage1_beat_q;
  assign rows_below_q[1] = line_rows_below_q;
  assign first_row_q[1] = line_first_row_q;
  assign north_inside_q[1] = line_north_inside_q;
  assign south_inside_q[1] = line_south_inside_q;
  assign report_q[1] = line_report_q;
  assign parity_q[1] = line_parity_q;

  // Carry beat and line flags down the stages
  for (genvar k = 2; k <= STAGES; k++) begin : gen_stage
    logic                 stage_clk;
    logic [BEAT_BITS-1:0] stage_beat;
    logic                 stage_report;
    logic                 stage_parity;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid_q[k-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_beat <= beat_q[k-1];
      stage_report <= report_q[k-1];
      stage_parity <= parity_q[k-1];
    end

    assign beat_q[k] = stage_beat;
    assign report_q[k] = stage_report;
    assign parity_q[k] = stage_parity;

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

  // Number the ridge rows at stage 9
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((valid_q[8] & first_beat_q[8]) | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (north_inside_q[8]) begin
      stage9_line <= stage9_line + 1'b1;
    end else begin
      stage9_line <= '0;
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
  assign stage7_valid = valid_q[7];
  assign stage7_beat = beat_q[7];
  assign stage7_state_write = valid_q[7] & write_ok_q[7] & !abort_q;
  assign stage8_valid = valid_q[8];
  assign stage8_north_inside = north_inside_q[8];
  assign stage8_south_inside = south_inside_q[8];
  assign stage9_valid = valid_q[9];
  assign stage9_beat = beat_q[9];
  assign stage9_record_ok = record_ok_q[9] & report_q[9];
  assign stage9_parity = parity_q[9];
  assign framing_error = abort_q;

endmodule
