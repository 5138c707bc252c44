// Run state and vertical distance

module run_state
  import guimbard_drc_pkg::*;
#(
  parameter int D = D_MAX
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 stage3_valid,
  input  logic                                 stage3_first_row,
  input  logic [PIXELS_PER_BEAT*DIST_BITS-1:0] stage3_down,
  input  logic [PIXELS_PER_BEAT-1:0]           stage3_center,
  input  logic [PIXELS_PER_BEAT-1:0]           stage3_above,
  input  logic [PIXELS_PER_BEAT*DIST_BITS-1:0] run_previous,
  output logic [PIXELS_PER_BEAT*DIST_BITS-1:0] run_next,
  output logic [PIXELS_PER_BEAT*DIST_BITS-1:0] stage4_vertical,
  output logic [PIXELS_PER_BEAT-1:0]           stage4_polarity
);

  localparam int P = PIXELS_PER_BEAT;

  // Step the up distance and take the nearer side
  logic [P*DIST_BITS-1:0] vertical;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [DIST_BITS:0]   longer;
      logic [DIST_BITS-1:0] up;
      logic [DIST_BITS-1:0] down;
      longer = {1'b0, run_previous[i*DIST_BITS +: DIST_BITS]} + 1'b1;
      if (stage3_first_row) begin
        up = DIST_BITS'(D);
      end else if (stage3_above[i] != stage3_center[i]) begin
        up = 1;
      end else if (longer >= (DIST_BITS+1)'(D)) begin
        up = DIST_BITS'(D);
      end else begin
        up = longer[DIST_BITS-1:0];
      end
      down = stage3_down[i*DIST_BITS +: DIST_BITS];
      run_next[i*DIST_BITS +: DIST_BITS] = up;
      vertical[i*DIST_BITS +: DIST_BITS] = (down < up) ? down : up;
    end
  end

  // Register the vertical distance
  logic vertical_clk;

  clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (stage3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    stage4_vertical <= vertical;
    stage4_polarity <= stage3_center;
  end

endmodule
