// Record builder and queue

module rec_build
  import guimbard_drc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 rec_valid,
  input  logic [CLASSES*PIXELS_PER_BEAT-1:0]   rec_mask,
  input  logic [BEAT_BITS-1:0]                 rec_beat,
  input  logic [LINE_BITS-1:0]                 rec_line,
  input  logic                                 rec_parity,
  input  logic [1:0]                           rec_rule_set,
  input  logic                                 framing_error,
  output logic [SEQ_BITS+RECORD_BITS-1:0]      m_rec_tdata,
  output logic                                 m_rec_tvalid,
  input  logic                                 m_rec_tready,
  input  logic                                 snap_req,
  output logic                                 snap_ack,
  output logic [STATUS_BITS-1:0]               snapshot
);

  localparam int ENTRY_BITS = SEQ_BITS + RECORD_BITS;
  localparam int SLOTS = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RECORD_COUNT_BITS = $clog2(CLASSES + 1);

  // Queue state
  logic                         out_valid_q;
  logic [ENTRY_BITS-1:0]        out_entry_q;
  logic [POINTER_BITS-1:0]      head_q;
  logic [POINTER_BITS-1:0]      tail_q;
  logic [POINTER_BITS-1:0]      stored_q;
  logic [ENTRY_BITS-1:0]        slot_entry [SLOTS];

  // Sequence number and counters
  logic [SEQ_BITS-1:0]          seq_q;
  logic [COUNTER_BITS-1:0]      class_count_q [CLASSES];
  logic [COUNTER_BITS-1:0]      overflow_count_q;
  logic [COUNTER_BITS-1:0]      framing_count_q;

  // Step a pointer round the slots
  function automatic logic [POINTER_BITS-1:0] slot_add(
    input logic [POINTER_BITS-1:0]      base,
    input logic [RECORD_COUNT_BITS-1:0] step
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, base} + (POINTER_BITS+1)'(step);
    if (sum >= (POINTER_BITS+1)'(SLOTS)) begin
      sum = sum - (POINTER_BITS+1)'(SLOTS);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // Flag the classes of this beat
  logic [CLASSES-1:0] class_hit;

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      class_hit[k] = rec_valid & (|rec_mask[k*PIXELS_PER_BEAT +: PIXELS_PER_BEAT]);
    end
  end

  // Rank each hit among the lower classes
  logic [RECORD_COUNT_BITS-1:0] hit_rank [CLASSES];
  logic [RECORD_COUNT_BITS-1:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int k = 0; k < CLASSES; k++) begin
      hit_rank[k] = hit_count;
      hit_count = hit_count + RECORD_COUNT_BITS'(class_hit[k]);
    end
  end

  // Pack the records in class order
  logic [ENTRY_BITS-1:0] record_entry [CLASSES];

  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      logic [2:0]                 record_class;
      logic [PIXELS_PER_BEAT-1:0] record_mask;
      record_class = '0;
      record_mask = '0;
      for (int k = i; k < CLASSES; k++) begin
        if (class_hit[k] && hit_rank[k] == RECORD_COUNT_BITS'(i)) begin
          record_class = record_class | 3'(k);
          record_mask = record_mask | rec_mask[k*PIXELS_PER_BEAT +: PIXELS_PER_BEAT];
        end
      end
      record_entry[i] = {seq_q + SEQ_BITS'(i), rec_parity, rec_rule_set, record_class,
                         rec_line, rec_beat, record_mask};
    end
  end

  // Accept what fits in the room before this edge
  logic [COUNT_BITS-1:0]        free_count;
  logic [RECORD_COUNT_BITS-1:0] accept_count;
  logic [RECORD_COUNT_BITS-1:0] drop_count;
  logic [CLASSES-1:0]           accept;

  assign free_count = COUNT_BITS'(QUEUE_DEPTH) - COUNT_BITS'(out_valid_q) - COUNT_BITS'(stored_q);

  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      accept[i] = (hit_count > RECORD_COUNT_BITS'(i)) && (free_count > COUNT_BITS'(i));
    end
  end

  assign accept_count = (free_count < COUNT_BITS'(hit_count)) ? free_count[RECORD_COUNT_BITS-1:0] : hit_count;
  assign drop_count = hit_count - accept_count;

  // Place accepted records from the tail on
  logic [SLOTS-1:0]      slot_write;
  logic [ENTRY_BITS-1:0] slot_next [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [POINTER_BITS-1:0] offset;
      if (POINTER_BITS'(j) >= tail_q) begin
        offset = POINTER_BITS'(j) - tail_q;
      end else begin
        offset = POINTER_BITS'(j) + POINTER_BITS'(SLOTS) - tail_q;
      end
      slot_write[j] = 1'b0;
      slot_next[j] = record_entry[0];
      for (int i = 0; i < CLASSES; i++) begin
        if (offset == POINTER_BITS'(i)) begin
          slot_write[j] = accept[i];
          slot_next[j] = record_entry[i];
        end
      end
    end
  end

  // Store the slots
  for (genvar j = 0; j < SLOTS; j++) begin : gen_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[j] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= slot_next[j];
    end

    assign slot_entry[j] = entry_q;
  end

  // Read the head slot
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = slot_entry[0];
    for (int j = 1; j < SLOTS; j++) begin
      if (head_q == POINTER_BITS'(j)) begin
        head_entry = slot_entry[j];
      end
    end
  end

  // Refill the output register when it empties or pops
  logic out_free;
  logic stored_any;
  logic out_load;

  assign out_free = !out_valid_q || m_rec_tready;
  assign stored_any = (stored_q != '0);
  assign out_load = out_free && (stored_any || accept[0]);

  // Write the first record through its slot when nothing waits, so that
  // the slot writes never depend on the late TREADY.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      head_q <= '0;
      tail_q <= '0;
      stored_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= stored_any || accept[0];
      end
      if (out_load) begin
        head_q <= slot_add(head_q, RECORD_COUNT_BITS'(1));
      end
      tail_q <= slot_add(tail_q, accept_count);
      stored_q <= stored_q + POINTER_BITS'(accept_count) - POINTER_BITS'(out_load);
    end
  end

  // Drive the output register
  // The gate opens whenever a record waits, and TREADY only selects the load
  // at the flops, because a gate's enable must settle before the early clock
  // at the gate. The next entry is kept as a net, so that TREADY meets it in
  // the last gate before the flops.
  logic                           out_waiting;
  (* keep *) logic [ENTRY_BITS-1:0] out_next;
  logic                           out_clk;

  assign out_waiting = stored_any || accept[0];
  assign out_next = stored_any ? head_entry : record_entry[0];

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_waiting | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_entry_q <= '0;
    end else if (out_free) begin
      out_entry_q <= out_next;
    end
  end

  assign m_rec_tdata = out_entry_q;
  assign m_rec_tvalid = out_valid_q;

  // Count records per beat
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rec_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      seq_q <= '0;
      overflow_count_q <= '0;
      for (int k = 0; k < CLASSES; k++) begin
        class_count_q[k] <= '0;
      end
    end else begin
      seq_q <= seq_q + SEQ_BITS'(hit_count);
      overflow_count_q <= overflow_count_q + COUNTER_BITS'(drop_count);
      for (int k = 0; k < CLASSES; k++) begin
        class_count_q[k] <= class_count_q[k] + COUNTER_BITS'(class_hit[k]);
      end
    end
  end

  // Count framing errors
  logic framing_clk;

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (framing_error | rst),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      framing_count_q <= '0;
    end else begin
      framing_count_q <= framing_count_q + COUNTER_BITS'(1);
    end
  end

  // Answer the snapshot request
  logic snap_req_sync;
  logic snap_load;
  logic snapshot_clk;

  sync_2ff #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // The ring side loads the snapshot register while it sees the
  // acknowledge, which reaches it two ring edges late. A core reset
  // therefore neither reloads the register nor raises the acknowledge; the
  // acknowledge only falls with the request, so that a core leaving reset
  // does not answer the request that it has already answered.
  assign snap_load = snap_req_sync && !snap_ack && !rst;

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync && (snap_ack || !rst);
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {framing_count_q, overflow_count_q, class_count_q[4], class_count_q[3],
                 class_count_q[2], class_count_q[1], class_count_q[0]};
  end

  // Check the four-phase answer
  // The ring side loads the snapshot register while its request is up and it
  // sees the acknowledge. The register must therefore change only in the
  // cycle in which the acknowledge rises, which happens only outside reset
  // to a raised request, and the acknowledge must fall only after the
  // request. Each check judges the change made at the edge before. It skips
  // the first cycle, which has no past, a change made at an edge with scan_en
  // high, where the gate's test enable clocks the register whatever the
  // handshake, and in four-state simulation the unknown start that the other
  // side's reset resolves.
  assert property (@(posedge clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({snapshot, snap_ack})) && !$stable(snapshot)) |-> $rose(snap_ack))
    else $error("rec_build: snapshot register changed without answering a request");
  assert property (@(posedge clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({snap_ack, snap_req_sync, rst})) && $rose(snap_ack)) |-> ($past(snap_req_sync) && !$past(rst)))
    else $error("rec_build: snapshot acknowledge rose without a request or in reset");
  assert property (@(posedge clk)
      ($past(1'b1) && !$past(scan_en) && !$isunknown($past({snap_ack, snap_req_sync})) && $fell(snap_ack)) |-> !$past(snap_req_sync))
    else $error("rec_build: snapshot acknowledge fell while the request was up");

endmodule
