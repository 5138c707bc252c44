// Ring chain and rule registers

module ring_regs
  import guimbard_drc_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   scan_en,
  input  logic                   ring_sin,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_sout,
  input  logic                   fetch_req,
  output logic                   fetch_ack,
  output logic [RULE_BITS-1:0]   hold_rules,
  output logic                   snap_req,
  input  logic                   snap_ack,
  input  logic [STATUS_BITS-1:0] snapshot
);

  logic [RULE_BITS-1:0]   chain_rules_q;
  logic [STATUS_BITS-1:0] chain_status_q;
  logic                   chain_fresh_q;
  logic [RULE_BITS-1:0]   shadow_q;

  assign ring_sout = chain_fresh_q;

  // Synchronize the core side
  logic fetch_req_sync;
  logic snap_ack_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_fetch_req_sync (
    .clk (ring_clk),
    .d   (fetch_req),
    .q   (fetch_req_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // Run the snapshot handshake
  logic snap_idle;
  logic snap_armed_q;
  logic snap_done;
  logic status_load;

  assign snap_idle = !snap_req && !snap_ack_sync;
  assign snap_done = snap_req && snap_ack_sync;
  assign status_load = snap_done && snap_armed_q && !ring_shift;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
      snap_armed_q <= 1'b0;
    end else begin
      if (ring_capture && snap_idle) begin
        snap_req <= 1'b1;
      end else if (snap_done) begin
        snap_req <= 1'b0;
      end
      if (ring_capture && snap_idle) begin
        snap_armed_q <= !ring_shift;
      end else if (ring_shift || snap_done) begin
        snap_armed_q <= 1'b0;
      end
    end
  end

  // Shift the rule fields
  logic rules_clk;

  clock_gate u_rules_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (rules_clk)
  );

  always_ff @(posedge rules_clk) begin
    if (ring_rst) begin
      chain_rules_q <= '0;
    end else begin
      chain_rules_q <= {chain_rules_q[RULE_BITS-2:0], ring_sin};
    end
  end

  // Shift or load the status fields
  logic status_clk;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | status_load | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst) begin
      chain_status_q <= '0;
    end else if (status_load) begin
      chain_status_q <= snapshot;
    end else begin
      chain_status_q <= {chain_status_q[STATUS_BITS-2:0], chain_rules_q[RULE_BITS-1]};
    end
  end

  // Keep the fresh bit
  logic fresh_clk;

  clock_gate u_fresh_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_capture | status_load | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  // A capture in a shift cycle acts on the bit that is shifted out, so the
  // shift decides the new bit.
  always_ff @(posedge fresh_clk) begin
    if (ring_rst) begin
      chain_fresh_q <= 1'b0;
    end else if (status_load) begin
      chain_fresh_q <= 1'b1;
    end else if (ring_shift) begin
      chain_fresh_q <= chain_status_q[STATUS_BITS-1];
    end else begin
      chain_fresh_q <= 1'b0;
    end
  end

  // Commit the rule fields
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (ring_update | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= chain_rules_q;
    end
  end

  // Answer the rule fetch from the shadow
  // The core loads the hold register while it sees the acknowledge, which
  // reaches it two core edges late. A ring reset therefore neither clears
  // the hold register nor raises the acknowledge; the acknowledge only
  // falls with the request. The hold register changes only when it answers
  // a request outside reset, while the acknowledge is low.
  logic hold_load;
  logic hold_clk;

  assign hold_load = fetch_req_sync && !fetch_ack && !ring_rst;

  always_ff @(posedge ring_clk) begin
    fetch_ack <= fetch_req_sync && (fetch_ack || !ring_rst);
  end

  clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_rules <= shadow_q;
  end

  // Check the four-phase answer
  // The core loads the hold register while its request is up and it sees the
  // acknowledge. The register must therefore change only in the cycle in
  // which the acknowledge rises, which happens only outside reset to a
  // raised request, and the acknowledge must fall only after the request.
  // Each check judges the change made at the edge before. It skips the first
  // cycle, which has no past, a change made at an edge with scan_en high,
  // where the gate's test enable clocks the register whatever the handshake,
  // and in four-state simulation the unknown start that the other side's
  // reset resolves.
  assert property (@(posedge ring_clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({hold_rules, fetch_ack})) && !$stable(hold_rules)) |-> $rose(fetch_ack))
    else $error("ring_regs: hold register changed without answering a request");
  assert property (@(posedge ring_clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({fetch_ack, fetch_req_sync, ring_rst})) && $rose(fetch_ack)) |-> ($past(fetch_req_sync) && !$past(ring_rst)))
    else $error("ring_regs: fetch acknowledge rose without a request or in reset");
  assert property (@(posedge ring_clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({fetch_ack, fetch_req_sync})) && $fell(fetch_ack)) |-> !$past(fetch_req_sync))
    else $error("ring_regs: fetch acknowledge fell while the request was up");

endmodule
