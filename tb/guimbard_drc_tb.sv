// guimbard-drc testbench

module guimbard_drc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import guimbard_drc_pkg::*;

  // case limits
  localparam int MAX_CORE_CYCLES = 1 << 18;
  localparam int MAX_RING_CYCLES = 1 << 16;
  localparam int MAX_RECORDS = 1 << 18;
  localparam int STATUS_LINES = 16;
  localparam int MAX_STATUS_READS = 256;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int WATCHDOG_CYCLES = 2000;

  // ring clock
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FIRST_EDGE_NS = 3.7;
  localparam real RING_DRIVE_NS = 1.0;
  localparam real RING_SAMPLE_NS = 0.5;

  // core clock fractions of the period
  localparam real CORE_DRIVE = 0.1;
  localparam real CORE_SAMPLE = 0.1;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic s_pix_tlast = 1'b0;
  logic m_rec_tready = 1'b0;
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

  // Each memory is wider than its data. The last expected line and the one
  // after it are preset to all ones before loading, so a short file leaves
  // spare bits set and a long one overwrites the line after.
  logic [35:0] count_memory [0:3];
  logic [31:0] core_memory [0:MAX_CORE_CYCLES-1];
  logic [7:0] ring_memory [0:MAX_RING_CYCLES-1];
  logic [67:0] record_memory [0:MAX_RECORDS-1];
  logic [119:0] status_memory [0:MAX_STATUS_READS*STATUS_LINES-1];

  // case
  localparam string CASE_FILES [5] = '{"count.hex", "core.hex", "ring.hex", "records.hex", "status.hex"};
  string test_name = "";
  string case_dir = "";
  real period_ns = 1.0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int record_count = 0;
  int status_count = 0;
  bit failed = 1'b0;

  // record checks
  int records_checked = 0;
  int class_records [CLASSES];
  bit core_reset_seen = 1'b0;
  logic [2:0] rst_n_history = 3'b111;
  logic scan_mode_last = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  // row arrivals
  bit row_open = 1'b0;
  logic [16:0] row_key = '0;
  int rows_seen = 0;
  longint rows_spanned = 0;
  longint first_row_start = 0;
  longint last_row_start = 0;

  // status reads
  bit ring_reset_seen = 1'b0;
  logic [2:0] ring_rst_n_history = 3'b111;
  logic ring_scan_mode_last = 1'b0;
  bit ring_shifted = 1'b0;
  logic [CHAIN_BITS-1:0] chain_bits = '0;
  int chain_bits_read = 0;
  int status_checked = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // A reset acts at the edge two after one that sees it low, because the synchronizer
  // delays assertion as well as release. In scan_mode the synchronizer is bypassed and
  // the reset acts at every edge that sees it low. Bit 0 is the newest edge.
  function automatic bit reset_acts(input logic [2:0] history, input logic scan);
    return scan ? !history[0] : !history[2];
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the case
  task automatic load_case(output bit ok);
    string path;
    ok = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no case given, run with +test=NAME");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns <= 0.0) begin
      fail($sformatf("core period %f ns is not positive", period_ns));
      return;
    end
    case_dir = {"tests/cases/", test_name, "/"};

    // check that every file is there
    foreach (CASE_FILES[index]) begin
      path = {case_dir, CASE_FILES[index]};
      if (!file_exists(path)) begin
        fail($sformatf("%s is missing", path));
        return;
      end
    end

    // read the sizes
    path = {case_dir, "count.hex"};
    count_memory[3] = '1;
    $readmemh(path, count_memory);
    if (count_memory[3][35:32] != 4'h0) begin
      fail($sformatf("%s holds fewer than four numbers", path));
      return;
    end
    core_cycles = int'(count_memory[0][31:0]);
    ring_cycles = int'(count_memory[1][31:0]);
    record_count = int'(count_memory[2][31:0]);
    status_count = int'(count_memory[3][31:0]);
    if (core_cycles < 1 || core_cycles > MAX_CORE_CYCLES || ring_cycles < 1 || ring_cycles > MAX_RING_CYCLES
        || record_count < 0 || record_count > MAX_RECORDS || status_count < 0 || status_count > MAX_STATUS_READS) begin
      fail($sformatf("%s sizes %0d %0d %0d %0d are outside what the bench holds", path,
                     core_cycles, ring_cycles, record_count, status_count));
      return;
    end

    // read the core and ring stimulus
    path = {case_dir, "core.hex"};
    core_memory[core_cycles-1] = '1;
    if (core_cycles < MAX_CORE_CYCLES) core_memory[core_cycles] = '1;
    $readmemh(path, core_memory, 0, core_cycles - 1);
    if (core_memory[core_cycles-1][31] != 1'b0 || (core_cycles < MAX_CORE_CYCLES && core_memory[core_cycles] != '1)) begin
      fail($sformatf("%s does not hold exactly %0d lines", path, core_cycles));
      return;
    end

    path = {case_dir, "ring.hex"};
    ring_memory[ring_cycles-1] = '1;
    if (ring_cycles < MAX_RING_CYCLES) ring_memory[ring_cycles] = '1;
    $readmemh(path, ring_memory, 0, ring_cycles - 1);
    if (ring_memory[ring_cycles-1][7:6] != 2'b00 || (ring_cycles < MAX_RING_CYCLES && ring_memory[ring_cycles] != '1)) begin
      fail($sformatf("%s does not hold exactly %0d lines", path, ring_cycles));
      return;
    end

    // read the expected records and status reads
    if (record_count > 0) begin
      path = {case_dir, "records.hex"};
      record_memory[record_count-1] = '1;
      if (record_count < MAX_RECORDS) record_memory[record_count] = '1;
      $readmemh(path, record_memory, 0, record_count - 1);
      if (record_memory[record_count-1][67:64] != 4'h0 || (record_count < MAX_RECORDS && record_memory[record_count] != '1)) begin
        fail($sformatf("%s does not hold exactly %0d records", path, record_count));
        return;
      end
    end

    if (status_count > 0) begin
      path = {case_dir, "status.hex"};
      status_memory[status_count*STATUS_LINES-1] = '1;
      if (status_count < MAX_STATUS_READS) status_memory[status_count*STATUS_LINES] = '1;
      $readmemh(path, status_memory, 0, status_count * STATUS_LINES - 1);
      if (status_memory[status_count*STATUS_LINES-1][119:117] != 3'b000
          || (status_count < MAX_STATUS_READS && status_memory[status_count*STATUS_LINES] != '1)) begin
        fail($sformatf("%s does not hold exactly %0d reads", path, status_count));
        return;
      end
    end

    ok = 1'b1;
  endtask

  // Core clock, edge i at (i + 0.5) P
  task automatic run_core_clock();
    longint edge_index = 0;
    forever begin
      wait_until((edge_index + 0.5) * period_ns);
      clk = 1'b1;
      wait_until((edge_index + 1.0) * period_ns);
      clk = 1'b0;
      edge_index++;
    end
  endtask

  // Ring clock, edge j at 10 j + 3.7 ns
  task automatic run_ring_clock();
    longint edge_index = 0;
    forever begin
      wait_until(edge_index * RING_PERIOD_NS + RING_FIRST_EDGE_NS);
      ring_clk = 1'b1;
      wait_until(edge_index * RING_PERIOD_NS + RING_FIRST_EDGE_NS + RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      edge_index++;
    end
  endtask

  // Note where each row starts on the record port. The first record of a row
  // is taken back by its beat index to the cycle of beat 0, so that the figure
  // does not depend on where the first violation of a row lies.
  function automatic void note_row(input logic [63:0] record, input int cycle);
    logic [16:0] key;
    logic [15:0] line_step;
    key = {record[47], record[41:26]};
    if (row_open && key == row_key) return;

    line_step = key[15:0] - row_key[15:0];
    if (!row_open) first_row_start = longint'(cycle) - longint'(record[25:16]);
    else if (key[16] == row_key[16]) rows_spanned += longint'(line_step);
    else rows_spanned++;
    last_row_start = longint'(cycle) - longint'(record[25:16]);
    row_open = 1'b1;
    row_key = key;
    rows_seen++;
  endfunction

  // Check the record port just before core edge i
  task automatic check_core_edge(input int cycle);
    logic valid;
    logic ready;
    logic [63:0] data;
    logic [63:0] expected;
    bit reset_before;
    bit reset_now;
    logic shift;

    valid = m_rec_tvalid;
    shift = scan_en;
    ready = m_rec_tready;
    data = m_rec_tdata;

    // Find whether the reset acted at the edge before and acts at this one
    reset_before = reset_acts(rst_n_history, scan_mode_last);
    rst_n_history = {rst_n_history[1:0], rst_n};
    scan_mode_last = scan_mode;
    reset_now = reset_acts(rst_n_history, scan_mode_last);

    // Outputs are judged only once a reset has acted, because the design
    // starts from arbitrary state, and a scan shift leaves it so again.
    if (core_reset_seen) begin
      if ($isunknown(valid)) begin
        fail($sformatf("m_rec_tvalid is unknown at cycle %0d", cycle));
        return;
      end
      if (reset_before && valid !== 1'b0) begin
        fail($sformatf("m_rec_tvalid is high at cycle %0d after the reset acted", cycle));
        return;
      end
      if (valid === 1'b1 && $isunknown(data)) begin
        fail($sformatf("m_rec_tdata is unknown at cycle %0d while m_rec_tvalid is high, %h", cycle, data));
        return;
      end
      if (stalled) begin
        if (valid !== 1'b1) begin
          fail($sformatf("m_rec_tvalid fell at cycle %0d without a transfer", cycle));
          return;
        end
        if (data !== stalled_data) begin
          fail($sformatf("m_rec_tdata changed at cycle %0d without a transfer, %h became %h", cycle, stalled_data, data));
          return;
        end
      end

      // A record on the port at the edge where the reset acts still leaves, because
      // TVALID falls only after that edge. The records queued behind it are lost.
      if (valid === 1'b1 && ready === 1'b1) begin
        if (reset_now) $display("record %h leaves at cycle %0d as the reset acts", data, cycle);
        if (records_checked >= record_count) begin
          fail($sformatf("extra record %h at cycle %0d after all %0d expected records", data, cycle, record_count));
          return;
        end
        expected = record_memory[records_checked][63:0];
        if (data !== expected) begin
          fail($sformatf("record %0d at cycle %0d is %h, expected %h (seq %0d, parity %0d, class %0d, line %0d, beat %0d)",
                         records_checked, cycle, data, expected, expected[63:48], expected[47], expected[44:42],
                         expected[41:26], expected[25:16]));
          return;
        end
        note_row(data, cycle);
        if (int'(data[44:42]) < CLASSES) class_records[data[44:42]]++;
        records_checked++;
      end
    end

    // The synchronizer flops start unknown, so with rst_n low from time 0 the
    // reset is known to act first at the third edge. A shift edge leaves the
    // state arbitrary, and a reset counts only at an edge that does not shift.
    if (shift !== 1'b0) begin
      if (core_reset_seen) $display("scan shift at cycle %0d, record port unchecked until a reset acts", cycle);
      core_reset_seen = 1'b0;
    end else if (!core_reset_seen && reset_now) begin
      core_reset_seen = 1'b1;
      $display("core reset acts at cycle %0d, record port checked from here", cycle);
    end

    // A record still waiting when the reset acts is lost, so it leaves no stall behind
    stalled = core_reset_seen && !reset_now && valid === 1'b1 && ready !== 1'b1;
    stalled_data = data;
  endtask

  // Drive the core inputs and check every core edge
  task automatic run_core();
    logic [31:0] line;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      wait_until((cycle - 0.5 + CORE_DRIVE) * period_ns);
      line = core_memory[cycle];
      s_pix_tdata = line[15:0];
      s_pix_tvalid = line[16];
      s_pix_tuser = line[17];
      s_pix_tlast = line[18];
      m_rec_tready = line[19];
      rst_n = line[20];
      if (line[21] !== scan_mode) $display("scan_mode goes %b at cycle %0d", line[21], cycle);
      scan_mode = line[21];
      scan_en = line[22];
      scan_in = line[30:23];

      wait_until((cycle + 0.5 - CORE_SAMPLE) * period_ns);
      check_core_edge(cycle);
      if (failed) return;
      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1)
        $display("cycle %0d of %0d: %0d of %0d records checked", cycle + 1, core_cycles, records_checked, record_count);
    end
  endtask

  // Compare one assembled chain with its entry in status.hex
  task automatic check_status(input int ring_cycle);
    int base;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    string name;

    base = status_checked * STATUS_LINES;

    // fresh bit
    if (chain_bits[CHAIN_BITS-1] !== status_memory[base][0]) begin
      fail($sformatf("status read %0d ending at ring cycle %0d: fresh bit is %b, expected %b", status_checked, ring_cycle,
                     chain_bits[CHAIN_BITS-1], status_memory[base][0]));
      return;
    end

    // class counts, then the overflow and framing error counts
    for (int counter = 0; counter < COUNTERS; counter++) begin
      value = chain_bits[RULE_BITS + COUNTER_BITS * counter +: COUNTER_BITS];
      if (counter < CLASSES) name = $sformatf("class %0d count", counter);
      else if (counter == CLASSES) name = "overflow count";
      else name = "framing error count";
      low = status_memory[base + 1 + 2 * counter][31:0];
      high = status_memory[base + 2 + 2 * counter][31:0];
      if ($isunknown(value) || value < low || value > high) begin
        fail($sformatf("status read %0d ending at ring cycle %0d: %s is %0d, expected %0d to %0d", status_checked,
                       ring_cycle, name, value, low, high));
        return;
      end
    end

    // rule fields
    if (chain_bits[RULE_BITS-1:0] !== status_memory[base + STATUS_LINES - 1][RULE_BITS-1:0]) begin
      fail($sformatf("status read %0d ending at ring cycle %0d: rule fields are %h, expected %h", status_checked, ring_cycle,
                     chain_bits[RULE_BITS-1:0], status_memory[base + STATUS_LINES - 1][RULE_BITS-1:0]));
      return;
    end

    $display("status read %0d of %0d matches at ring cycle %0d", status_checked + 1, status_count, ring_cycle);
    status_checked++;
  endtask

  // Note a ring edge that shifts, which leaves the ring side's state arbitrary
  always @(posedge ring_clk) begin
    if (scan_en !== 1'b0) ring_shifted = 1'b1;
  end

  // Check ring_sout just before ring edge j
  task automatic check_ring_edge(input int ring_cycle, input bit read);
    logic out;
    out = ring_sout;

    // After a ring edge that shifted, ring_sout is judged again only once a
    // ring reset has acted
    if (ring_shifted) begin
      if (ring_reset_seen) $display("scan shift before ring cycle %0d, ring_sout unchecked until a ring reset acts", ring_cycle);
      ring_reset_seen = 1'b0;
      ring_shifted = 1'b0;
    end

    if (ring_reset_seen) begin
      if ($isunknown(out)) begin
        fail($sformatf("ring_sout is unknown at ring cycle %0d", ring_cycle));
        return;
      end
      if (reset_acts(ring_rst_n_history, ring_scan_mode_last) && out !== 1'b0) begin
        fail($sformatf("ring_sout is high at ring cycle %0d after the ring reset acted", ring_cycle));
        return;
      end
    end

    if (read) begin
      if (status_checked >= status_count) begin
        fail($sformatf("ring.hex reads more than the %0d status entries", status_count));
        return;
      end
      chain_bits = {chain_bits[CHAIN_BITS-2:0], out};
      chain_bits_read++;
      if (chain_bits_read == CHAIN_BITS) begin
        chain_bits_read = 0;
        check_status(ring_cycle);
        if (failed) return;
      end
    end else if (chain_bits_read != 0) begin
      fail($sformatf("status read %0d stops after %0d bits at ring cycle %0d", status_checked, chain_bits_read, ring_cycle));
      return;
    end

    ring_rst_n_history = {ring_rst_n_history[1:0], ring_rst_n};
    ring_scan_mode_last = scan_mode;
    if (!ring_reset_seen && reset_acts(ring_rst_n_history, ring_scan_mode_last)) begin
      ring_reset_seen = 1'b1;
      $display("ring reset acts at ring cycle %0d, ring_sout checked from here", ring_cycle);
    end
  endtask

  // Drive the ring inputs and read the chain
  task automatic run_ring();
    logic [7:0] line;
    for (int ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      wait_until((ring_cycle - 1) * RING_PERIOD_NS + RING_FIRST_EDGE_NS + RING_DRIVE_NS);
      line = ring_memory[ring_cycle];
      ring_sin = line[0];
      ring_shift = line[1];
      ring_capture = line[2];
      ring_update = line[3];
      ring_rst_n = line[4];

      wait_until(ring_cycle * RING_PERIOD_NS + RING_FIRST_EDGE_NS - RING_SAMPLE_NS);
      check_ring_edge(ring_cycle, line[5]);
      if (failed) return;
    end
  endtask

  // End a run that overstays its case
  task automatic run_watchdog();
    real limit_ns;
    limit_ns = (core_cycles + WATCHDOG_CYCLES) * period_ns;
    if (limit_ns < ring_cycles * RING_PERIOD_NS + WATCHDOG_CYCLES * period_ns)
      limit_ns = ring_cycles * RING_PERIOD_NS + WATCHDOG_CYCLES * period_ns;
    wait_until(limit_ns);
    fail($sformatf("watchdog at %0.1f ns, the case ends after %0d core and %0d ring cycles", limit_ns, core_cycles,
                   ring_cycles));
  endtask

  // Final checks and the throughput figure
  task automatic finish_case();
    longint line_cycles;

    if (records_checked != record_count) begin
      fail($sformatf("%0d of %0d records arrived by the end of the case", records_checked, record_count));
      return;
    end
    if (status_checked != status_count) begin
      fail($sformatf("%0d of %0d status reads were made by the end of the case", status_checked, status_count));
      return;
    end
    $display("%0d records and %0d status reads checked", records_checked, status_checked);
    $display("records by class: %0d below minimum width, %0d nicks, %0d below minimum space, %0d end points, %0d junctions",
             class_records[0], class_records[1], class_records[2], class_records[3], class_records[4]);

    if (test_name == "workload") begin
      if (rows_spanned < 1) begin
        fail($sformatf("line_cycles needs records of two rows or more, %0d seen", rows_seen));
        return;
      end
      line_cycles = (last_row_start - first_row_start + rows_spanned - 1) / rows_spanned;
      $display("%0d rows over %0d line intervals, first row at cycle %0d, last at cycle %0d", rows_seen, rows_spanned,
               first_row_start, last_row_start);
      $display("FIGURE line_cycles %0d", line_cycles);
    end

    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    bit ok;
    load_case(ok);
    if (ok) begin
      $display("case %s: %0d core cycles, %0d ring cycles, %0d records, %0d status reads, core period %0.3f ns",
               test_name, core_cycles, ring_cycles, record_count, status_count, period_ns);
      fork
        run_core_clock();
        run_ring_clock();
        run_watchdog();
      join_none
      fork
        run_core();
        run_ring();
      join
      if (!failed) finish_case();
    end
  end

endmodule
