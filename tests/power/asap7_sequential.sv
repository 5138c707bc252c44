// ASAP7 sequential cells for two-state simulation

// Each register updates with a nonblocking assignment, so that a flop behind a clock gate
// samples its data before the flops on the ungated clock change it in the same time step.
// Latches use an event list instead of always_latch, which the two-state simulator fails to build with tracing.

`define FLOP(cell, vt, edge_name, out, value) \
module cell``_ASAP7_75t_``vt (output logic out, input logic D, input logic CLK); \
  always @(edge_name CLK) out <= value; \
endmodule

`define SCAN_FLOP(cell, vt, edge_name) \
module cell``_ASAP7_75t_``vt (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(edge_name CLK) QN <= ~(SE ? SI : D); \
endmodule

`define LATCH(cell, vt, level) \
module cell``_ASAP7_75t_``vt (output logic Q, input logic D, input logic CLK); \
  always @(CLK or D) if (CLK == level) Q <= D; \
endmodule

`define CLOCK_GATE(cell, vt) \
module cell``_ASAP7_75t_``vt (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latch; \
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

// SETN clears QN and wins over RESETN, as in the kit's table
`define SET_RESET_FLOP(cell, vt) \
module cell``_ASAP7_75t_``vt (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

`define SEQUENTIAL_CELLS(vt) \
  `SET_RESET_FLOP(DFFASRHQNx1, vt) \
  `FLOP(DFFHQNx1, vt, posedge, QN, ~D) \
  `FLOP(DFFHQNx2, vt, posedge, QN, ~D) \
  `FLOP(DFFHQNx3, vt, posedge, QN, ~D) \
  `FLOP(DFFHQx4, vt, posedge, Q, D) \
  `FLOP(DFFLQNx1, vt, negedge, QN, ~D) \
  `FLOP(DFFLQNx2, vt, negedge, QN, ~D) \
  `FLOP(DFFLQNx3, vt, negedge, QN, ~D) \
  `FLOP(DFFLQx4, vt, negedge, Q, D) \
  `SCAN_FLOP(SDFHx1, vt, posedge) \
  `SCAN_FLOP(SDFHx2, vt, posedge) \
  `SCAN_FLOP(SDFHx3, vt, posedge) \
  `SCAN_FLOP(SDFHx4, vt, posedge) \
  `SCAN_FLOP(SDFLx1, vt, negedge) \
  `SCAN_FLOP(SDFLx2, vt, negedge) \
  `SCAN_FLOP(SDFLx3, vt, negedge) \
  `SCAN_FLOP(SDFLx4, vt, negedge) \
  `LATCH(DHLx1, vt, 1'b1) \
  `LATCH(DHLx2, vt, 1'b1) \
  `LATCH(DHLx3, vt, 1'b1) \
  `LATCH(DLLx1, vt, 1'b0) \
  `LATCH(DLLx2, vt, 1'b0) \
  `LATCH(DLLx3, vt, 1'b0) \
  `CLOCK_GATE(ICGx1, vt) \
  `CLOCK_GATE(ICGx2, vt) \
  `CLOCK_GATE(ICGx2p67DC, vt) \
  `CLOCK_GATE(ICGx3, vt) \
  `CLOCK_GATE(ICGx4, vt) \
  `CLOCK_GATE(ICGx4DC, vt) \
  `CLOCK_GATE(ICGx5, vt) \
  `CLOCK_GATE(ICGx5p33DC, vt) \
  `CLOCK_GATE(ICGx6p67DC, vt) \
  `CLOCK_GATE(ICGx8DC, vt)

`SEQUENTIAL_CELLS(R)
`SEQUENTIAL_CELLS(L)
`SEQUENTIAL_CELLS(SL)
