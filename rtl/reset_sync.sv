// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  // Synchronize assertion and release alike
  // The port reaches no clear pin, so that every flop and clock gate of the
  // domain sees the reset change at one clock edge.
  logic rst_n_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // Bypass the synchronizer in scan mode
  // The bypass is a kit AO22 cell, so that synthesis cannot fold the port reset into a
  // consensus term that case analysis on scan_mode leaves open in the functional mode.
  logic rst_async;
  logic rst_sync;
  logic functional_mode;

  assign rst_async = !rst_n_async;
  assign rst_sync = !rst_n_sync;
  assign functional_mode = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async),
    .B1 (functional_mode),
    .B2 (rst_sync),
    .Y  (rst)
  );

endmodule
