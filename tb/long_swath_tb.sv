// Long swath testbench

module long_swath_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import guimbard_drc_pkg::*;

  // swath sizes
  localparam int MAX_SWATH_LINES = 1 << LINE_BITS;
  localparam int DRAIN_LINES = MIN_SWATH_LINES;
  localparam int PROGRESS_LINES = 4096;
  localparam int SETTLE_CYCLES = 200;

  // trace of two copper columns, 16 * TRACE_BEAT + 6 and + 7
  localparam int TRACE_BEAT = 700;
  localparam logic [15:0] TRACE_MASK = 16'h00c0;
  localparam int NEAR_START [4] = '{2, 3, 4, 5};
  localparam int NEAR_END [4] = '{65530, 65531, 65532, 65533};

  // Rule set 0 flags copper narrower than 4 pixels. Every band takes set 0 and only
  // class 0 is enabled, so only the trace, of width 2, is reported.
  localparam int MIN_WIDTH = 4;

  // ring
  localparam int SNAPSHOT_WAIT = 10;
  localparam int FRAMING_LSB = RULE_BITS + COUNTER_BITS * (COUNTERS - 1);
  localparam int OVERFLOW_LSB = RULE_BITS + COUNTER_BITS * CLASSES;
  localparam int CLASS_COUNT_LSB = RULE_BITS;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic s_pix_tlast = 1'b0;
  logic m_rec_tready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sin = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [63:0] m_rec_tdata;
  wire m_rec_tvalid;
  wire ring_sout;
  wire [7:0] scan_out;

  guimbard_drc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .m_rec_tdata(m_rec_tdata),
    .m_rec_tvalid(m_rec_tvalid),
    .m_rec_tready(m_rec_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sin(ring_sin),
    .ring_sout(ring_sout),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core edge i at i + 0.5 ns, ring edge j at 10 j + 3.7 ns
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // scenario
  string scenario = "";
  int swath_lines[$];
  int total_lines = 0;
  int failures = 0;

  // records
  typedef struct {
    logic parity;
    int line;
  } expected_t;

  expected_t expected[$];
  int records_seen = 0;
  int lines_sent = 0;
  bit checking = 1'b0;
  bit big_swath_done = 1'b0;

  // Show the first few record failures and all others
  int record_failures = 0;

  task automatic fail(input string reason, input bit of_record = 1'b0);
    failures++;
    if (of_record) record_failures++;
    if (!of_record || record_failures <= 8) $display("LONG SWATH FAIL %s: %s", scenario, reason);
    if (of_record && record_failures == 8) $display("further record failures are counted, not shown");
  endtask

  // Plan the scenario
  // Every swath but the last is drained by the next one. The big swath of the over
  // scenario has one line too many, so it is aborted and its drain never comes.
  function automatic bit plan();
    if (!$value$plusargs("scenario=%s", scenario)) return 1'b0;
    if (scenario == "limit") begin
      swath_lines = '{MAX_SWATH_LINES, DRAIN_LINES};
      foreach (NEAR_START[index]) expected.push_back(expected_t'{1'b0, NEAR_START[index]});
      foreach (NEAR_END[index]) expected.push_back(expected_t'{1'b0, NEAR_END[index]});
    end else if (scenario == "over") begin
      swath_lines = '{MAX_SWATH_LINES + 1, DRAIN_LINES, DRAIN_LINES};
      foreach (NEAR_START[index]) expected.push_back(expected_t'{1'b0, NEAR_START[index]});
      foreach (NEAR_START[index]) expected.push_back(expected_t'{1'b1, NEAR_START[index]});
    end else begin
      return 1'b0;
    end
    foreach (swath_lines[index]) total_lines += swath_lines[index];
    return 1'b1;
  endfunction

  // Find the rows that carry the trace
  // In the over scenario the trace runs on to the extra line, so that a design that
  // wraps the line number would report line 0. The swath after the aborted one carries
  // the trace near its start and is drained by the last.
  function automatic bit trace_row(input int swath, input int row);
    bit near_start;
    bit near_end;
    near_start = row >= NEAR_START[0] && row <= NEAR_START[$size(NEAR_START)-1];
    near_end = row >= NEAR_END[0] && row <= NEAR_END[$size(NEAR_END)-1];
    if (scenario == "over") return swath == 0 ? near_start || row >= NEAR_END[0] : swath == 1 && near_start;
    return swath == 0 && (near_start || near_end);
  endfunction

  // Check each record as it leaves
  // TREADY stays high and no reset comes after the first, so a record that is valid at
  // the falling edge leaves at the next rising edge.
  task automatic check_record(input logic [63:0] data);
    logic [15:0] seq;
    logic parity;
    logic [1:0] rule_set;
    logic [2:0] record_class;
    int line;
    int beat;
    logic [15:0] mask;

    seq = data[63:48];
    parity = data[47];
    rule_set = data[46:45];
    record_class = data[44:42];
    line = int'(data[41:26]);
    beat = int'(data[25:16]);
    mask = data[15:0];
    $display("record %0d: seq %0d, parity %0d, line %0d, beat %0d, mask %h after %0d lines", records_seen, seq,
             parity, line, beat, mask, lines_sent);

    if ($isunknown(data)) begin
      fail($sformatf("record %0d is unknown, %h", records_seen, data), 1'b1);
    end else if (scenario == "over" && parity == 1'b0 && line >= MAX_SWATH_LINES - DRAIN_LINES) begin
      fail($sformatf("record %h reports row %0d of the aborted swath, whose drain must be lost", data, line),
           1'b1);
    end else if (scenario == "over" && big_swath_done && parity == 1'b0) begin
      fail($sformatf("record %h carries line %0d with the aborted swath's parity, a wrapped line number", data,
                     line), 1'b1);
    end else if (records_seen >= expected.size()) begin
      fail($sformatf("extra record %h, parity %0d, line %0d, beat %0d", data, parity, line, beat), 1'b1);
    end else if (seq != 16'(records_seen) || parity != expected[records_seen].parity || rule_set != 2'd0
                 || record_class != 3'(CLASS_MIN_WIDTH) || line != expected[records_seen].line || beat != TRACE_BEAT
                 || mask != TRACE_MASK) begin
      fail($sformatf("record %0d is %h, expected seq %0d, parity %0d, set 0, class %0d, line %0d, beat %0d, mask %h",
                     records_seen, data, records_seen, expected[records_seen].parity, CLASS_MIN_WIDTH,
                     expected[records_seen].line, TRACE_BEAT, TRACE_MASK), 1'b1);
    end
    records_seen++;
  endtask

  always @(negedge clk) begin
    if (checking && m_rec_tvalid !== 1'b0) begin
      if (m_rec_tvalid !== 1'b1) fail($sformatf("m_rec_tvalid is unknown after %0d lines", lines_sent), 1'b1);
      else check_record(m_rec_tdata);
    end
  end

  // Send one line
  task automatic send_line(input int swath, input int row);
    logic [15:0] trace;
    trace = trace_row(swath, row) ? TRACE_MASK : '0;
    for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
      @(negedge clk);
      s_pix_tvalid = 1'b1;
      s_pix_tuser = (row == 0 && beat == 0);
      s_pix_tlast = (beat == BEATS_PER_LINE - 1);
      s_pix_tdata = (beat == TRACE_BEAT) ? trace : '0;
    end
    lines_sent++;
    if (lines_sent % PROGRESS_LINES == 0) begin
      $display("%0d of %0d lines sent, %0d records, at %0.3f ms", lines_sent, total_lines, records_seen,
               $realtime / 1.0e6);
      $fflush();
    end
  endtask

  // Shift a vector through the chain and read the old contents
  task automatic shift_chain(input logic [CHAIN_BITS-1:0] vector, output logic [CHAIN_BITS-1:0] read_back);
    for (int index = CHAIN_BITS - 1; index >= 0; index--) begin
      @(negedge ring_clk);
      read_back[index] = ring_sout;
      ring_sin = vector[index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sin = 1'b0;
  endtask

  // Read the counters and check them
  task automatic check_counters(input logic [CHAIN_BITS-1:0] rules, input int framing_errors);
    logic [CHAIN_BITS-1:0] chain;
    logic [31:0] framing_count;
    logic [31:0] overflow_count;
    logic [31:0] class_count;

    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    shift_chain(rules, chain);

    framing_count = chain[FRAMING_LSB +: COUNTER_BITS];
    overflow_count = chain[OVERFLOW_LSB +: COUNTER_BITS];
    class_count = chain[CLASS_COUNT_LSB +: COUNTER_BITS];
    $display("counters: fresh %b, framing errors %0d, overflow %0d, class 0 count %0d", chain[CHAIN_BITS-1],
             framing_count, overflow_count, class_count);
    if (chain[CHAIN_BITS-1] !== 1'b1) fail("the snapshot was not loaded, the fresh bit is clear");
    if (framing_count !== 32'(framing_errors))
      fail($sformatf("framing error count is %0d, expected %0d", framing_count, framing_errors));
    if (overflow_count !== '0) fail($sformatf("overflow count is %0d, expected 0", overflow_count));
    if (class_count !== 32'(expected.size()))
      fail($sformatf("class 0 count is %0d, expected %0d", class_count, expected.size()));
  endtask

  initial begin
    logic [CHAIN_BITS-1:0] rules;
    logic [CHAIN_BITS-1:0] unused_chain;

    if (!plan()) begin
      $display("LONG SWATH FAIL: run with +scenario=limit or +scenario=over");
      $error("no scenario");
      $finish;
    end
    $display("scenario %s: a swath of %0d lines, %0d lines in all, %0d records expected", scenario, swath_lines[0],
             total_lines, expected.size());

    // Reset both sides for 6 ring cycles
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Load the rule fields and commit them
    rules = '0;
    rules[0 +: 5] = 5'(MIN_WIDTH);
    rules[ENABLE_LSB + CLASS_MIN_WIDTH] = 1'b1;
    shift_chain(rules, unused_chain);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (3) @(negedge ring_clk);
    $display("rule fields loaded, min_width %0d, class %0d enabled", MIN_WIDTH, CLASS_MIN_WIDTH);

    // Send the swaths
    foreach (swath_lines[swath]) begin
      for (int row = 0; row < swath_lines[swath]; row++) begin
        send_line(swath, row);
      end
      if (swath == 0) big_swath_done = 1'b1;
    end
    @(negedge clk);
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
    s_pix_tdata = '0;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Judge the records and the counters
    check_counters(rules, scenario == "over" ? 1 : 0);
    if (records_seen < expected.size())
      fail($sformatf("%0d of %0d records arrived", records_seen, expected.size()));
    if (failures == 0) begin
      $display("%0d records and the counters checked", records_seen);
      $display("LONG SWATH PASS %s", scenario);
    end else begin
      $display("LONG SWATH FAIL %s: %0d failures", scenario, failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
