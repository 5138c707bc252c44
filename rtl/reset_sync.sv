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
  assign rst = scan_mode ? !rst_n_async : rst_stage2_q;

endmodule
