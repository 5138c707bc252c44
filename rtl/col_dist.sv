// Down distance per column

module col_dist
  import guimbard_drc_pkg::*;
#(
  parameter int D = D_MAX
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 stage2_valid,
  input  logic [DIST_BITS-1:0]                 stage2_rows_below,
  input  logic [255:0]                         stage2_rows,
  output logic [PIXELS_PER_BEAT*DIST_BITS-1:0] stage3_down,
  output logic [PIXELS_PER_BEAT-1:0]           stage3_center,
  output logic [PIXELS_PER_BEAT-1:0]           stage3_above
);

  localparam int P = PIXELS_PER_BEAT;

  // Find the first row below of the other polarity
  // Rows up to D - 1 below are enough, because a first change at D gives D as no change does. The
  // row arriving now (15 below the center) is therefore not needed here.
  logic [P*DIST_BITS-1:0] down;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic center;
      center = stage2_rows[P + i];
      down[i*DIST_BITS +: DIST_BITS] = DIST_BITS'(D);
      for (int j = D - 1; j >= 1; j--) begin
        if (stage2_rows[(j + 1) * P + i] != center && DIST_BITS'(j) <= stage2_rows_below) begin
          down[i*DIST_BITS +: DIST_BITS] = DIST_BITS'(j);
        end
      end
    end
  end

  // Register the distances and polarities
  logic down_clk;

  clock_gate u_down_gate (
    .clk         (clk),
    .enable      (stage2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always_ff @(posedge down_clk) begin
    stage3_down <= down;
    stage3_center <= stage2_rows[2*P-1:P];
    stage3_above <= stage2_rows[P-1:0];
  end

endmodule
