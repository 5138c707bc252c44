// Row distance combine

module row_combine
  import guimbard_drc_pkg::*;
#(
  parameter int D = D_MAX
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 stage4_valid,
  input  logic [BEAT_BITS-1:0]                 stage4_beat,
  input  logic [PIXELS_PER_BEAT*DIST_BITS-1:0] stage4_vertical,
  input  logic [PIXELS_PER_BEAT-1:0]           stage4_polarity,
  input  logic                                 stage5_valid,
  output logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage6_width,
  output logic [PIXELS_PER_BEAT-1:0]           stage6_polarity
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int REACH = D - 1;
  localparam int SPAN = P + 2 * REACH;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_LINE - 1);

  // Count a thermometer code whose set bits run from 1 upwards
  function automatic logic [DIST_BITS-1:0] thermometer_count(input logic [D+1:1] at_least);
    logic [DIST_BITS-1:0] count;
    count = '0;
    for (int k = 1; k <= D; k++) begin
      if (at_least[k] && !at_least[k+1]) begin
        count = count | DIST_BITS'(k);
      end
    end
    return count;
  endfunction

  // Shift the window by one beat
  logic [P*DIST_BITS-1:0]     vertical_mid;
  logic [REACH*DIST_BITS-1:0] vertical_west;
  logic [P-1:0]               polarity_mid;
  logic [REACH-1:0]           polarity_west;
  logic                       west_inside;
  logic                       east_inside;
  logic                       shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (stage4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    vertical_mid <= stage4_vertical;
    vertical_west <= vertical_mid[P*DIST_BITS-1 -: REACH*DIST_BITS];
    polarity_mid <= stage4_polarity;
    polarity_west <= polarity_mid[P-1 -: REACH];
    west_inside <= (stage4_beat != '0);
    east_inside <= (stage4_beat != LAST_BEAT);
  end

  // Lay out the columns around the beat
  logic [DIST_BITS-1:0] column_vertical [SPAN];
  logic                 column_polarity [SPAN];
  logic                 column_inside [SPAN];

  always_comb begin
    for (int j = 0; j < REACH; j++) begin
      column_vertical[j] = vertical_west[j*DIST_BITS +: DIST_BITS];
      column_polarity[j] = polarity_west[j];
      column_inside[j] = west_inside;
    end
    for (int j = 0; j < P; j++) begin
      column_vertical[REACH+j] = vertical_mid[j*DIST_BITS +: DIST_BITS];
      column_polarity[REACH+j] = polarity_mid[j];
      column_inside[REACH+j] = 1'b1;
    end
    for (int j = 0; j < REACH; j++) begin
      column_vertical[REACH+P+j] = stage4_vertical[j*DIST_BITS +: DIST_BITS];
      column_polarity[REACH+P+j] = stage4_polarity[j];
      column_inside[REACH+P+j] = east_inside;
    end
  end

  // Mark polarity changes between adjacent columns inside the line
  logic [SPAN-2:0] change;

  always_comb begin
    for (int j = 0; j < SPAN - 1; j++) begin
      change[j] = column_inside[j] & column_inside[j+1] & (column_polarity[j] != column_polarity[j+1]);
    end
  end

  // Test every distance threshold as a wide OR
  // Threshold k looks for a polarity change within k - 1 columns instead of comparing each column
  // with the pixel, which keeps the polarity fan-out low. A column of the other polarity lies that
  // close exactly when such a change does.
  logic [P*DIST_BITS-1:0] city;
  logic [P*DIST_BITS-1:0] chess;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [D+1:1] city_short;
      logic [D+1:1] chess_short;
      city_short = '1;
      chess_short = '1;
      for (int k = 1; k <= D; k++) begin
        logic opposite;
        logic city_hit;
        logic chess_hit;
        opposite = 1'b0;
        for (int m = 0; m <= k - 2; m++) begin
          opposite = opposite | change[REACH+i+m] | change[REACH+i-m-1];
        end
        city_hit = opposite;
        chess_hit = opposite;
        for (int dx = 1 - k; dx <= k - 1; dx++) begin
          int offset;
          offset = (dx < 0) ? -dx : dx;
          city_hit = city_hit
                     | (column_inside[REACH+i+dx]
                        & (column_vertical[REACH+i+dx] < DIST_BITS'(k - offset)));
          chess_hit = chess_hit
                      | (column_inside[REACH+i+dx]
                         & (column_vertical[REACH+i+dx] < DIST_BITS'(k)));
        end
        city_short[k] = city_hit;
        chess_short[k] = chess_hit;
      end
      city[i*DIST_BITS +: DIST_BITS] = thermometer_count(~city_short);
      chess[i*DIST_BITS +: DIST_BITS] = thermometer_count(~chess_short);
    end
  end

  // Register the combine
  logic [P*DIST_BITS-1:0] city_q;
  logic [P*DIST_BITS-1:0] chess_q;
  logic                   combine_clk;

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (stage5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    city_q <= city;
    chess_q <= chess;
    stage6_polarity <= polarity_mid;
  end

  // Add the two distances
  always_comb begin
    for (int i = 0; i < P; i++) begin
      stage6_width[i*WIDTH_BITS +: WIDTH_BITS] =
          WIDTH_BITS'(city_q[i*DIST_BITS +: DIST_BITS])
          + WIDTH_BITS'(chess_q[i*DIST_BITS +: DIST_BITS]);
    end
  end

endmodule
