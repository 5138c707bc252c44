// Decided row classes

module ridge_decide
  import guimbard_drc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // rows read back at stage 8, row T - 4 to row T - 2
  input  logic                               stage8_valid,
  input  logic [PIXELS_PER_BEAT-1:0]         stage8_oldest_level,
  input  logic [PIXELS_PER_BEAT-1:0]         stage8_oldest_copper_ridge,
  input  logic [PIXELS_PER_BEAT-1:0]         stage8_oldest_tip,
  input  logic [4:1][1:0]                    stage8_lead_level,
  input  logic [3:1]                         stage8_lead_copper_ridge,
  input  logic [1:0]                         stage8_lead_new_level,
  input  logic                               stage8_decided_north_inside,
  input  logic                               stage8_decided_north_far_inside,
  input  logic                               stage8_decided_south_inside,
  input  logic                               stage8_decided_south_far_inside,
  input  logic [PIXELS_PER_BEAT-1:0]         stage8_final_a,
  input  logic [PIXELS_PER_BEAT-1:0]         stage8_final_b,

  // rows written back at stage 9, row T - k at index k
  input  logic                               stage9_valid,
  input  logic [BEAT_BITS-1:0]               stage9_beat,
  input  logic                               stage9_first_beat,
  input  logic                               stage9_decided_north_inside,
  input  logic                               stage9_decided_north_far_inside,
  input  logic                               stage9_decided_south_inside,
  input  logic                               stage9_decided_south_far_inside,
  input  logic [2:1][PIXELS_PER_BEAT-1:0]    stage9_copper_ridge,
  input  logic [3:0][PIXELS_PER_BEAT-1:0]    stage9_level,
  input  logic [RULE_BITS-1:0]               active_rules,

  // decided row D = T - 2 at stage 10
  input  logic                               stage10_valid,
  input  logic [BEAT_BITS-1:0]               stage10_beat,
  input  logic                               stage10_record_ok,
  input  logic                               stage10_parity,
  input  logic [LINE_BITS-1:0]               stage10_line,

  // record fields at stage 11
  output logic                               rec_valid,
  output logic [CLASSES*PIXELS_PER_BEAT-1:0] rec_mask,
  output logic [BEAT_BITS-1:0]               rec_beat,
  output logic [LINE_BITS-1:0]               rec_line,
  output logic                               rec_parity,
  output logic [1:0]                         rec_rule_set
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int RING_ROWS = 5;
  localparam int SPAN = P + 4;
  localparam int OUTER = 16;
  localparam int NEIGHBORS = 8;
  localparam int BAND_BITS = $clog2(BANDS);
  localparam int MAP_BITS = 2 * BANDS;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_LINE - 1);

  // Rings round the center, clockwise: radius 2 from the north-west corner, radius 1 from north
  localparam int OUTER_ROW [OUTER] = '{-2, -2, -2, -2, -2, -1, 0, 1, 2, 2, 2, 2, 2, 1, 0, -1};
  localparam int OUTER_COLUMN [OUTER] = '{-2, -1, 0, 1, 2, 2, 2, 2, 2, 1, 0, -1, -2, -2, -2, -2};
  localparam int INNER_ROW [NEIGHBORS] = '{-1, -1, 0, 1, 1, 1, 0, -1};
  localparam int INNER_COLUMN [NEIGHBORS] = '{0, 1, 1, 1, 0, -1, -1, -1};

  // Hold the rows of beat c + 1 that the write word no longer carries
  logic [P-1:0] next_oldest_level;
  logic [P-1:0] next_oldest_copper_ridge;
  logic [P-1:0] next_tip;
  logic [P-1:0] next_final_a;
  logic [P-1:0] next_final_b;
  logic         extra_clk;

  clock_gate u_extra_gate (
    .clk         (clk),
    .enable      (stage8_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    next_oldest_level <= stage8_oldest_level;
    next_oldest_copper_ridge <= stage8_oldest_copper_ridge;
    next_tip <= stage8_oldest_tip;
    next_final_a <= stage8_final_a;
    next_final_b <= stage8_final_b;
  end

  // Clamp the first columns of beat c + 1 for the east side of beat c
  // These are clamped a stage early, so that the decision only picks the columns.
  logic [1:0] lead_level [RING_ROWS];
  logic [1:0] east_level [RING_ROWS];
  logic       east_copper_ridge [3];

  assign lead_level[0] = stage8_lead_level[4];
  assign lead_level[1] = stage8_lead_level[3];
  assign lead_level[2] = stage8_lead_level[2];
  assign lead_level[3] = stage8_lead_level[1];
  assign lead_level[4] = stage8_lead_new_level;

  always_ff @(posedge extra_clk) begin
    east_level[2] <= lead_level[2];
    east_level[1] <= stage8_decided_north_inside ? lead_level[1] : lead_level[2];
    if (stage8_decided_north_far_inside) begin
      east_level[0] <= lead_level[0];
    end else begin
      east_level[0] <= stage8_decided_north_inside ? lead_level[1] : lead_level[2];
    end
    east_level[3] <= stage8_decided_south_inside ? lead_level[3] : lead_level[2];
    if (stage8_decided_south_far_inside) begin
      east_level[4] <= lead_level[4];
    end else begin
      east_level[4] <= stage8_decided_south_inside ? lead_level[3] : lead_level[2];
    end
    east_copper_ridge[0] <= stage8_lead_copper_ridge[3] | !stage8_decided_north_inside;
    east_copper_ridge[1] <= stage8_lead_copper_ridge[2];
    east_copper_ridge[2] <= stage8_lead_copper_ridge[1] | !stage8_decided_south_inside;
  end

  // Line up the rows of beat c + 1: level rows D - 2 to D + 2, copper ridge rows D - 1 to D + 1
  logic [P-1:0] next_level [RING_ROWS];
  logic [P-1:0] next_copper_ridge [3];

  assign next_level[0] = next_oldest_level;
  assign next_level[1] = stage9_level[3];
  assign next_level[2] = stage9_level[2];
  assign next_level[3] = stage9_level[1];
  assign next_level[4] = stage9_level[0];
  assign next_copper_ridge[0] = next_oldest_copper_ridge;
  assign next_copper_ridge[1] = stage9_copper_ridge[2];
  assign next_copper_ridge[2] = stage9_copper_ridge[1];

  // Clamp the rows to the swath
  // An outside row takes the nearest inside row of its column on the level ring, and counts as
  // copper ridge on the inner ring.
  logic [P-1:0] next_ring_level [RING_ROWS];
  logic [P-1:0] next_ring_copper [3];

  always_comb begin
    next_ring_level[2] = next_level[2];
    next_ring_level[1] = stage9_decided_north_inside ? next_level[1] : next_level[2];
    next_ring_level[0] = stage9_decided_north_far_inside ? next_level[0] : next_ring_level[1];
    next_ring_level[3] = stage9_decided_south_inside ? next_level[3] : next_level[2];
    next_ring_level[4] = stage9_decided_south_far_inside ? next_level[4] : next_ring_level[3];
    next_ring_copper[0] = next_copper_ridge[0] | {P{!stage9_decided_north_inside}};
    next_ring_copper[1] = next_copper_ridge[1];
    next_ring_copper[2] = next_copper_ridge[2] | {P{!stage9_decided_south_inside}};
  end

  // Step beat c + 1 into beat c, and keep the last two columns of beat c - 1
  logic [P-1:0] level [RING_ROWS];
  logic [P-1:0] copper_ridge [3];
  logic [P-1:0] tip;
  logic [P-1:0] final_a;
  logic [P-1:0] final_b;
  logic [1:0]   west_level [RING_ROWS];
  logic         west_copper_ridge [3];
  logic         west_inside;
  logic         east_inside;
  logic         shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (stage9_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int r = 0; r < RING_ROWS; r++) begin
      level[r] <= next_ring_level[r];
      west_level[r] <= level[r][P-1:P-2];
    end
    for (int r = 0; r < 3; r++) begin
      copper_ridge[r] <= next_ring_copper[r];
      west_copper_ridge[r] <= copper_ridge[r][P-1];
    end
    tip <= next_tip;
    final_a <= next_final_a;
    final_b <= next_final_b;
    west_inside <= (stage9_beat != '0);
    east_inside <= (stage9_beat != LAST_BEAT);
  end

  // Keep the band map and the skeleton enables in three line registers, for rows T - 1, T - 2
  // and D
  // The fields of a row are those of its ridge test, two lines before its decision, while the
  // active set may switch in between at a swath's ridge row 0. The third register is needed
  // because the active set can change a few cycles before the last beats of the row before
  // it are decided.
  logic [MAP_BITS+1:0] newer_fields;
  logic [MAP_BITS+1:0] older_fields;
  logic [MAP_BITS+1:0] decided_fields;
  logic                fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      ((stage9_valid & stage9_first_beat) | rst),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    newer_fields <= {active_rules[ENABLE_LSB + CLASS_SHORT], active_rules[ENABLE_LSB + CLASS_OPEN],
                     active_rules[BAND_MAP_LSB +: MAP_BITS]};
    older_fields <= newer_fields;
    decided_fields <= older_fields;
  end

  // Clamp the columns to the line
  logic [SPAN-1:0] ring_level [RING_ROWS];
  logic [P+1:0]    ring_copper [3];

  always_comb begin
    for (int r = 0; r < RING_ROWS; r++) begin
      ring_level[r][1:0] = west_inside ? west_level[r] : {2{level[r][0]}};
      ring_level[r][P+1:2] = level[r];
      ring_level[r][P+3:P+2] = east_inside ? east_level[r] : {2{level[r][P-1]}};
    end
    for (int r = 0; r < 3; r++) begin
      ring_copper[r] = {!east_inside | east_copper_ridge[r], copper_ridge[r],
                        !west_inside | west_copper_ridge[r]};
    end
  end

  // Decide end points and junctions
  // A junction needs three runs on the outer ring once its single gaps are closed, that is
  // three rises. Two rises are never adjacent, so a group of four positions holds at most two,
  // and three rises need three groups with one, or two groups with one where a group has two.
  logic [P-1:0] end_point;
  logic [P-1:0] junction;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [OUTER-1:0]     outer;
      logic [OUTER-1:0]     closed;
      logic [OUTER-1:0]     rise;
      logic [3:0]           group_one;
      logic [3:0]           group_two;
      logic                 three_groups;
      logic                 two_groups;
      logic [NEIGHBORS-1:0] inner;

      for (int k = 0; k < OUTER; k++) begin
        outer[k] = ring_level[2 + OUTER_ROW[k]][i + 2 + OUTER_COLUMN[k]];
      end
      for (int k = 0; k < OUTER; k++) begin
        closed[k] = outer[k] | (outer[(k + OUTER - 1) % OUTER] & outer[(k + 1) % OUTER]);
      end
      for (int k = 0; k < OUTER; k++) begin
        rise[k] = !closed[k] & closed[(k + 1) % OUTER];
      end
      for (int g = 0; g < 4; g++) begin
        group_one[g] = |rise[4*g +: 4];
        group_two[g] = (rise[4*g] & (rise[4*g+2] | rise[4*g+3])) | (rise[4*g+1] & rise[4*g+3]);
      end
      three_groups = (group_one[0] & group_one[1] & (group_one[2] | group_one[3]))
                     | (group_one[2] & group_one[3] & (group_one[0] | group_one[1]));
      two_groups = ((group_one[0] | group_one[1]) & (group_one[2] | group_one[3]))
                   | (group_one[0] & group_one[1]) | (group_one[2] & group_one[3]);
      junction[i] = copper_ridge[1][i] & (three_groups | ((|group_two) & two_groups));

      for (int n = 0; n < NEIGHBORS; n++) begin
        inner[n] = ring_copper[1 + INNER_ROW[n]][i + 1 + INNER_COLUMN[n]];
      end
      end_point[i] = copper_ridge[1][i] & tip[i] & one_short_run(inner);
    end
  end

  // Flag the classes
  logic [BAND_BITS-1:0] band;
  logic [CLASSES*P-1:0] mask;

  assign band = BAND_BITS'(stage10_beat / BEAT_BITS'(BEATS_PER_BAND));

  always_comb begin
    for (int i = 0; i < P; i++) begin
      mask[CLASS_MIN_WIDTH*P + i] = final_a[i] & copper_ridge[1][i];
      mask[CLASS_NICK*P + i] = final_b[i];
      mask[CLASS_MIN_SPACE*P + i] = final_a[i] & !copper_ridge[1][i];
      mask[CLASS_OPEN*P + i] = decided_fields[MAP_BITS] & end_point[i];
      mask[CLASS_SHORT*P + i] = decided_fields[MAP_BITS+1] & junction[i];
    end
  end

  // Register the record fields
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage10_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_mask <= mask;
    rec_beat <= stage10_beat;
    rec_line <= stage10_line;
    rec_parity <= stage10_parity;
    rec_rule_set <= decided_fields[2 * band +: 2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= stage10_valid & stage10_record_ok;
    end
  end

endmodule
