// Ridge test and rule check

module ridge
  import guimbard_drc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // window rows at stage 7
  input  logic                                  stage7_valid,
  input  logic [BEAT_BITS-1:0]                  stage7_beat,
  input  logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_north_width,
  input  logic [PIXELS_PER_BEAT-1:0]            stage7_north_polarity,
  input  logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_middle_width,
  input  logic [PIXELS_PER_BEAT-1:0]            stage7_middle_polarity,
  input  logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_south_width,
  input  logic [PIXELS_PER_BEAT-1:0]            stage7_south_polarity,

  // ridge test
  input  logic                                  stage8_valid,
  input  logic                                  stage8_north_inside,
  input  logic                                  stage8_south_inside,

  // rule check
  input  logic                                  stage9_valid,
  input  logic [BEAT_BITS-1:0]                  stage9_beat,
  input  logic                                  stage9_record_ok,
  input  logic                                  stage9_parity,
  input  logic [LINE_BITS-1:0]                  stage9_line,
  input  logic [RULE_BITS-1:0]                  active_rules,

  // record fields at stage 10
  output logic                                  rec_valid,
  output logic [CLASSES*PIXELS_PER_BEAT-1:0]    rec_mask,
  output logic [BEAT_BITS-1:0]                  rec_beat,
  output logic [LINE_BITS-1:0]                  rec_line,
  output logic                                  rec_parity,
  output logic [1:0]                            rec_rule_set
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int W = WIDTH_BITS;
  localparam int ROWS = 3;
  localparam int NEIGHBORS = 8;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_LINE - 1);
  localparam int BAND_BITS = $clog2(BANDS);

  // Neighbors in ring order N, NE, E, SE, S, SW, W, NW
  localparam int NEIGHBOR_ROW [NEIGHBORS] = '{0, 0, 1, 2, 2, 2, 1, 0};
  localparam int NEIGHBOR_COLUMN [NEIGHBORS] = '{0, 1, 1, 1, 0, -1, -1, -1};

  // Window of beat c: rows 0 north, 1 middle, 2 south
  logic [W-1:0] window_width [ROWS][P];
  logic         window_polarity [ROWS][P];
  logic [W-1:0] west_width [ROWS];
  logic         west_polarity [ROWS];
  logic [W-1:0] east_width [ROWS];
  logic         east_polarity [ROWS];
  logic         west_inside;
  logic         east_inside;

  // Load beat c and keep the last column of beat c - 1
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage7_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < P; i++) begin
      window_width[0][i] <= stage7_north_width[i*W +: W];
      window_width[1][i] <= stage7_middle_width[i*W +: W];
      window_width[2][i] <= stage7_south_width[i*W +: W];
      window_polarity[0][i] <= stage7_north_polarity[i];
      window_polarity[1][i] <= stage7_middle_polarity[i];
      window_polarity[2][i] <= stage7_south_polarity[i];
    end
    for (int r = 0; r < ROWS; r++) begin
      west_width[r] <= window_width[r][P-1];
      west_polarity[r] <= window_polarity[r][P-1];
    end
    west_inside <= (stage7_beat != '0);
    east_inside <= (stage7_beat != LAST_BEAT);
  end

  // Take the first column of beat c + 1
  always_comb begin
    east_width[0] = stage7_north_width[W-1:0];
    east_width[1] = stage7_middle_width[W-1:0];
    east_width[2] = stage7_south_width[W-1:0];
    east_polarity[0] = stage7_north_polarity[0];
    east_polarity[1] = stage7_middle_polarity[0];
    east_polarity[2] = stage7_south_polarity[0];
  end

  // Test each pixel against its 3x3 window
  logic [P-1:0]   ridge;
  logic [P-1:0]   end_point;
  logic [P-1:0]   junction;
  logic           row_inside [ROWS];

  assign row_inside[0] = stage8_north_inside;
  assign row_inside[1] = 1'b1;
  assign row_inside[2] = stage8_south_inside;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [W-1:0]         width;
      logic                 polarity;
      logic [W-1:0]         neighbor_width [NEIGHBORS];
      logic                 neighbor_polarity [NEIGHBORS];
      logic                 neighbor_inside [NEIGHBORS];
      logic [NEIGHBORS-1:0] not_below;
      logic [NEIGHBORS-1:0] above;
      logic [NEIGHBORS-1:0] continues;
      logic [3:0]           count;
      logic [3:0]           crossings;

      width = window_width[1][i];
      polarity = window_polarity[1][i];

      // Pick the neighbors
      for (int n = 0; n < NEIGHBORS; n++) begin
        logic [1:0] row;
        int         column;
        row = 2'(NEIGHBOR_ROW[n]);
        column = NEIGHBOR_COLUMN[n];
        if (i + column < 0) begin
          neighbor_width[n] = west_width[row];
          neighbor_polarity[n] = west_polarity[row];
          neighbor_inside[n] = row_inside[row] & west_inside;
        end else if (i + column >= P) begin
          neighbor_width[n] = east_width[row];
          neighbor_polarity[n] = east_polarity[row];
          neighbor_inside[n] = row_inside[row] & east_inside;
        end else begin
          neighbor_width[n] = window_width[row][i + column];
          neighbor_polarity[n] = window_polarity[row][i + column];
          neighbor_inside[n] = row_inside[row];
        end
      end

      // Compare against the window widths
      // An outside neighbor repeats the center, so that the edges of the swath and of the line
      // make no ridge, end point or junction by themselves.
      for (int n = 0; n < NEIGHBORS; n++) begin
        if (!neighbor_inside[n]) begin
          not_below[n] = 1'b1;
          above[n] = 1'b0;
          continues[n] = 1'b1;
        end else if (neighbor_polarity[n] == polarity) begin
          not_below[n] = width >= neighbor_width[n];
          above[n] = width > neighbor_width[n];
          continues[n] = neighbor_width[n] >= width;
        end else begin
          not_below[n] = 1'b1;
          above[n] = 1'b1;
          continues[n] = 1'b0;
        end
      end

      // Look for a maximum across any of the four axes
      ridge[i] = (not_below[6] & not_below[2] & (above[6] | above[2]))
                 | (not_below[0] & not_below[4] & (above[0] | above[4]))
                 | (not_below[7] & not_below[3] & (above[7] | above[3]))
                 | (not_below[1] & not_below[5] & (above[1] | above[5]));

      // Count continuations and crossings round the ring
      count = '0;
      crossings = '0;
      for (int n = 0; n < NEIGHBORS; n++) begin
        count = count + 4'(continues[n]);
        crossings = crossings + 4'(!continues[n] & continues[(n + 1) % NEIGHBORS]);
      end
      end_point[i] = (count <= 4'd3) & (crossings <= 4'd1);
      junction[i] = crossings >= 4'd3;
    end
  end

  // Register the ridge flags
  logic [P*W-1:0] flag_width;
  logic [P-1:0]   flag_copper;
  logic [P-1:0]   flag_space;
  logic [P-1:0]   flag_end_point;
  logic [P-1:0]   flag_junction;
  logic           flag_clk;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (stage8_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int i = 0; i < P; i++) begin
      flag_width[i*W +: W] <= window_width[1][i];
      flag_copper[i] <= ridge[i] & window_polarity[1][i];
      flag_space[i] <= ridge[i] & !window_polarity[1][i];
      flag_end_point[i] <= ridge[i] & window_polarity[1][i] & end_point[i];
      flag_junction[i] <= ridge[i] & window_polarity[1][i] & junction[i];
    end
  end

  // Look up the rule set of the band
  logic [BAND_BITS-1:0]      band;
  logic [1:0]                rule_set;
  logic [RULE_SET_BITS-1:0]  limits;
  logic [W-1:0]              min_width;
  logic [W-1:0]              nominal;
  logic [W-1:0]              nick_tol;
  logic [W-1:0]              min_space;
  logic [CLASSES-1:0]        enables;

  assign band = BAND_BITS'(stage9_beat / BEAT_BITS'(BEATS_PER_BAND));
  assign rule_set = active_rules[BAND_MAP_LSB + 2 * band +: 2];
  assign limits = active_rules[RULE_SET_BITS * rule_set +: RULE_SET_BITS];
  assign min_width = limits[4:0];
  assign nominal = limits[9:5];
  assign nick_tol = limits[14:10];
  assign min_space = limits[19:15];
  assign enables = active_rules[ENABLE_LSB +: CLASSES];

  // Flag the classes
  logic [CLASSES*P-1:0] mask;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [W-1:0] width;
      width = flag_width[i*W +: W];
      mask[CLASS_MIN_WIDTH*P + i] = enables[CLASS_MIN_WIDTH] & flag_copper[i] & (width < min_width);
      mask[CLASS_NICK*P + i] = enables[CLASS_NICK] & flag_copper[i]
                               & (({1'b0, width} + {1'b0, nick_tol}) < {1'b0, nominal});
      mask[CLASS_MIN_SPACE*P + i] = enables[CLASS_MIN_SPACE] & flag_space[i] & (width < min_space);
      mask[CLASS_OPEN*P + i] = enables[CLASS_OPEN] & flag_end_point[i];
      mask[CLASS_SHORT*P + i] = enables[CLASS_SHORT] & flag_junction[i];
    end
  end

  // Register the record fields
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage9_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_mask <= mask;
    rec_beat <= stage9_beat;
    rec_line <= stage9_line;
    rec_parity <= stage9_parity;
    rec_rule_set <= rule_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= stage9_valid & stage9_record_ok;
    end
  end

endmodule
