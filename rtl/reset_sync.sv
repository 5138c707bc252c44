// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic rst_stage1_q;
  logic rst_stage2_q;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      rst_stage1_q <= 1'b1;
      rst_stage2_q <= 1'b1;
    end else begin
      rst_stage1_q <= 1'b0;
      rst_stage2_q <= rst_stage1_q;
    end
  end

  // Bypass the flops in scan mode
  // The bypass is a kit AO22 cell, so that synthesis cannot fold the port reset into a
  // consensus term that case analysis on scan_mode leaves open in the functional mode.
  logic rst_async;
  logic functional_mode;

  assign rst_async = !rst_n_async;
  assign functional_mode = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async),
    .B1 (functional_mode),
    .B2 (rst_stage2_q),
    .Y  (rst)
  );

endmodule
