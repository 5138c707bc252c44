// Ridge row tests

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
  input  logic [RULE_BITS-1:0]                  active_rules,

  // row flags and the state of row T - 1 at stage 8
  input  logic                                  stage8_north_inside,
  input  logic                                  stage8_south_inside,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_sized,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_pending,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_candidate_a,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_candidate_b,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_north_narrow,

  // new state of rows T - 1, T and T + 1
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_copper_ridge,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_level,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_tip,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_sized,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_pending,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_candidate_a,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_candidate_b,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_final_a,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_final_b,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_new_north_narrow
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
  localparam int NORTH = 0;
  localparam int EAST = 2;
  localparam int SOUTH = 4;
  localparam int WEST = 6;

  // Look up the limits of the band
  logic [BAND_BITS-1:0]     band;
  logic [1:0]               rule_set;
  logic [RULE_SET_BITS-1:0] limits;
  logic [CLASSES-1:0]       enables;

  assign band = BAND_BITS'(stage7_beat / BEAT_BITS'(BEATS_PER_BAND));
  assign rule_set = active_rules[BAND_MAP_LSB + 2 * band +: 2];
  assign limits = active_rules[RULE_SET_BITS * rule_set +: RULE_SET_BITS];
  assign enables = active_rules[ENABLE_LSB +: CLASSES];

  // Window of beat c: rows 0 north, 1 middle, 2 south
  logic [W-1:0] window_width [ROWS][P];
  logic         window_polarity [ROWS][P];
  logic [W-1:0] west_width [ROWS];
  logic         west_polarity [ROWS];
  logic [W-1:0] east_width [ROWS];
  logic         east_polarity [ROWS];
  logic [W-1:0] west_far_width;
  logic         west_far_polarity;
  logic [W-1:0] east_far_width;
  logic         east_far_polarity;
  logic         west_inside;
  logic         east_inside;
  logic [W-1:0] min_width;
  logic [W-1:0] nominal;
  logic [W-1:0] nick_tol;
  logic [W-1:0] min_space;
  logic         min_width_on;
  logic         nick_on;
  logic         min_space_on;

  // Load beat c, its limits and the last two columns of beat c - 1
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
    west_far_width <= window_width[1][P-2];
    west_far_polarity <= window_polarity[1][P-2];
    west_inside <= (stage7_beat != '0);
    east_inside <= (stage7_beat != LAST_BEAT);
    min_width <= limits[4:0];
    nominal <= limits[9:5];
    nick_tol <= limits[14:10];
    min_space <= limits[19:15];
    min_width_on <= enables[CLASS_MIN_WIDTH];
    nick_on <= enables[CLASS_NICK];
    min_space_on <= enables[CLASS_MIN_SPACE];
  end

  // Take the first two columns of beat c + 1
  always_comb begin
    east_width[0] = stage7_north_width[W-1:0];
    east_width[1] = stage7_middle_width[W-1:0];
    east_width[2] = stage7_south_width[W-1:0];
    east_polarity[0] = stage7_north_polarity[0];
    east_polarity[1] = stage7_middle_polarity[0];
    east_polarity[2] = stage7_south_polarity[0];
    east_far_width = stage7_middle_width[2*W-1:W];
    east_far_polarity = stage7_middle_polarity[1];
  end

  // Test each pixel against its window
  logic row_inside [ROWS];
  logic both_inside;

  assign row_inside[0] = stage8_north_inside;
  assign row_inside[1] = 1'b1;
  assign row_inside[2] = stage8_south_inside;
  assign both_inside = stage8_north_inside & stage8_south_inside;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [W-1:0]         width;
      logic                 polarity;
      logic [W-1:0]         neighbor_width [NEIGHBORS];
      logic                 neighbor_polarity [NEIGHBORS];
      logic                 neighbor_inside [NEIGHBORS];
      logic                 row_edge [NEIGHBORS];
      logic                 column_edge [NEIGHBORS];
      logic [NEIGHBORS-1:0] not_below;
      logic [NEIGHBORS-1:0] above;
      logic [NEIGHBORS-1:0] equal;
      logic [NEIGHBORS-1:0] wider;
      logic [NEIGHBORS-1:0] falls_across;
      logic [NEIGHBORS-1:0] falls_along_row;
      logic [NEIGHBORS-1:0] falls_along_column;
      logic [W-1:0]         far_width [2];
      logic                 far_polarity [2];
      logic                 far_inside [2];
      logic                 far_narrower [2];
      logic                 ridge;
      logic                 slope;
      logic                 across;
      logic                 waits_south;
      logic [W:0]           nick_sum;
      logic [W-1:0]         north_width;
      logic [W-1:0]         south_width;
      logic                 polarity_change;
      logic                 south_narrow;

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
          row_edge[n] = !row_inside[row] & west_inside;
          column_edge[n] = row_inside[row] & !west_inside;
        end else if (i + column >= P) begin
          neighbor_width[n] = east_width[row];
          neighbor_polarity[n] = east_polarity[row];
          neighbor_inside[n] = row_inside[row] & east_inside;
          row_edge[n] = !row_inside[row] & east_inside;
          column_edge[n] = row_inside[row] & !east_inside;
        end else begin
          neighbor_width[n] = window_width[row][i + column];
          neighbor_polarity[n] = window_polarity[row][i + column];
          neighbor_inside[n] = row_inside[row];
          row_edge[n] = !row_inside[row];
          column_edge[n] = 1'b0;
        end
      end

      // Compare against the window widths
      // An outside neighbor repeats the center, so that the edges of the swath and of the line
      // make no ridge by themselves.
      for (int n = 0; n < NEIGHBORS; n++) begin
        if (!neighbor_inside[n]) begin
          not_below[n] = 1'b1;
          above[n] = 1'b0;
        end else if (neighbor_polarity[n] == polarity) begin
          not_below[n] = width >= neighbor_width[n];
          above[n] = width > neighbor_width[n];
        end else begin
          not_below[n] = 1'b1;
          above[n] = 1'b1;
        end
        equal[n] = not_below[n] & !above[n];
      end

      // Look for a maximum across any of the four axes
      ridge = (not_below[6] & not_below[2] & (above[6] | above[2]))
              | (not_below[0] & not_below[4] & (above[0] | above[4]))
              | (not_below[7] & not_below[3] & (above[7] | above[3]))
              | (not_below[1] & not_below[5] & (above[1] | above[5]));

      // Find a ridge that falls toward a corner or a line end
      // An outside neighbor falls only for a wider neighbor that runs along its edge, east or
      // west of a row outside the swath, north or south of a column outside the line.
      for (int n = 0; n < NEIGHBORS; n++) begin
        wider[n] = !not_below[n];
        falls_across[n] = above[n];
        falls_along_row[n] = above[n] | row_edge[n];
        falls_along_column[n] = above[n] | column_edge[n];
      end
      slope = 1'b0;
      for (int n = 0; n < NEIGHBORS; n++) begin
        logic [NEIGHBORS-1:0] falls;
        if (n == 2 || n == 6) begin
          falls = falls_along_row;
        end else if (n == 0 || n == 4) begin
          falls = falls_along_column;
        end else begin
          falls = falls_across;
        end
        slope = slope | (wider[n] & falls[(n + 3) % NEIGHBORS] & falls[(n + 4) % NEIGHBORS]
                         & falls[(n + 5) % NEIGHBORS]);
      end

      // Look for a tip, whose neighbors that are not narrower lie in one short run
      stage8_new_tip[i] = one_short_run(~above);

      // Pick the pixels two columns west and east
      if (i >= 2) begin
        far_width[0] = window_width[1][i-2];
        far_polarity[0] = window_polarity[1][i-2];
        far_inside[0] = 1'b1;
      end else begin
        far_width[0] = (i == 1) ? west_width[1] : west_far_width;
        far_polarity[0] = (i == 1) ? west_polarity[1] : west_far_polarity;
        far_inside[0] = west_inside;
      end
      if (i < P - 2) begin
        far_width[1] = window_width[1][i+2];
        far_polarity[1] = window_polarity[1][i+2];
        far_inside[1] = 1'b1;
      end else begin
        far_width[1] = (i == P - 2) ? east_width[1] : east_far_width;
        far_polarity[1] = (i == P - 2) ? east_polarity[1] : east_far_polarity;
        far_inside[1] = east_inside;
      end
      for (int side = 0; side < 2; side++) begin
        far_narrower[side] = far_inside[side]
                             & ((far_polarity[side] != polarity) | (far_width[side] < width));
      end

      // Look for a narrow span across the row or the column
      // A narrower pixel two rows south is not known yet, so that case waits for the next row.
      across = (above[WEST] & above[EAST])
               | (above[WEST] & equal[EAST] & far_narrower[1])
               | (above[EAST] & equal[WEST] & far_narrower[0])
               | (above[NORTH] & above[SOUTH])
               | (above[SOUTH] & equal[NORTH] & stage8_north_narrow[i]);
      waits_south = above[NORTH] & equal[SOUTH];

      stage8_new_copper_ridge[i] = ridge & polarity;
      stage8_new_level[i] = ridge & polarity & !slope;
      stage8_new_sized[i] = ridge & (!slope | across);
      stage8_new_pending[i] = ridge & slope & !across & waits_south;

      // Compare the width with the limits of the band
      nick_sum = {1'b0, width} + {1'b0, nick_tol};
      if (polarity) begin
        stage8_new_candidate_a[i] = min_width_on & (width < min_width);
      end else begin
        stage8_new_candidate_a[i] = min_space_on & (width < min_space);
      end
      stage8_new_candidate_b[i] = polarity & nick_on & (nick_sum < {1'b0, nominal});

      // Compare the pixels two rows apart, rows T - 1 and T + 1
      north_width = window_width[0][i];
      south_width = window_width[2][i];
      polarity_change = window_polarity[0][i] != window_polarity[2][i];
      stage8_new_north_narrow[i] = both_inside & (polarity_change | (north_width < south_width));
      south_narrow = both_inside & (polarity_change | (south_width < north_width));

      // Settle the width calls of row T - 1
      stage8_new_final_a[i] = (stage8_sized[i] | (stage8_pending[i] & south_narrow)) & stage8_candidate_a[i];
      stage8_new_final_b[i] = (stage8_sized[i] | (stage8_pending[i] & south_narrow)) & stage8_candidate_b[i];
    end
  end

endmodule
