// Rule fetch, core side

module rule_fetch
  import guimbard_drc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 fetch_start,
  input  logic                 apply,
  output logic                 fetch_req,
  input  logic                 fetch_ack,
  input  logic [RULE_BITS-1:0] hold_rules,
  output logic [RULE_BITS-1:0] active_rules
);

  // A swath of exactly 16 lines starts the next one a few cycles before its
  // own apply. An apply within this many cycles of a start therefore belongs
  // to the swath before that start.
  localparam int APPLY_WINDOW = 31;
  localparam int WINDOW_BITS = $clog2(APPLY_WINDOW + 1);

  logic [RULE_BITS-1:0]   pending_q;
  logic                   own_fetch_q;
  logic                   start_waiting_q;
  logic                   current_ready_q;
  logic                   previous_ready_q;
  logic [WINDOW_BITS-1:0] window_q;

  // Synchronize the ring side
  logic fetch_ack_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_fetch_ack_sync (
    .clk (clk),
    .d   (fetch_ack),
    .q   (fetch_ack_sync)
  );

  // Decode the handshake and the apply
  logic window_open;
  logic fetch_done;
  logic apply_ready;
  logic apply_load;

  assign window_open = (window_q != '0);

  // Hold off a completion until the previous swath has had its apply, so
  // that pending never loses a set that is still owed.
  assign fetch_done = fetch_req && fetch_ack_sync && !fetch_start && !window_open;

  // An apply inside the window belongs to the swath before the start that
  // opened it, even in the cycle of a later start.
  assign apply_ready = window_open ? previous_ready_q : current_ready_q;
  assign apply_load = apply && apply_ready;

  // Track the request and its owner. Every swath start gets a fetch of its
  // own. A start that finds a fetch running, or the acknowledge of an
  // earlier handshake still high, waits until both have ended, so that a
  // swath started during a running fetch or just after a core reset still
  // fetches. The running fetch then belongs to no swath. A start inside the
  // window of an earlier one leaves the apply owed before it alone.
  logic fetch_idle;

  assign fetch_idle = !fetch_req && !fetch_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_req <= 1'b0;
      own_fetch_q <= 1'b0;
      start_waiting_q <= 1'b0;
      current_ready_q <= 1'b0;
      previous_ready_q <= 1'b0;
      window_q <= '0;
    end else if (fetch_start) begin
      if (fetch_idle) begin
        fetch_req <= 1'b1;
      end
      start_waiting_q <= !fetch_idle;
      own_fetch_q <= fetch_idle;
      current_ready_q <= 1'b0;
      if (window_open) begin
        previous_ready_q <= previous_ready_q && !apply;
      end else begin
        previous_ready_q <= current_ready_q && !apply;
      end
      window_q <= WINDOW_BITS'(APPLY_WINDOW);
    end else begin
      if (start_waiting_q && fetch_idle) begin
        fetch_req <= 1'b1;
        start_waiting_q <= 1'b0;
        own_fetch_q <= 1'b1;
      end
      if (fetch_done) begin
        fetch_req <= 1'b0;
      end
      if (fetch_done && own_fetch_q) begin
        current_ready_q <= 1'b1;
      end
      if (apply && !window_open) begin
        current_ready_q <= 1'b0;
      end
      if (apply && window_open) begin
        previous_ready_q <= 1'b0;
      end
      if (window_open) begin
        window_q <= window_q - WINDOW_BITS'(1);
      end
    end
  end

  // Copy the hold register into pending
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (fetch_done | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      pending_q <= hold_rules;
    end
  end

  // Move pending into the active set
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply_load | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_rules <= '0;
    end else begin
      active_rules <= pending_q;
    end
  end

endmodule
