// Rule fetch span

module fetch_span_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic s_pix_tlast = 1'b0;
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
    .m_rec_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sin(1'b0),
    .ring_sout(ring_sout),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // sweep point
  real core_period_ns = 1.0;
  real ring_phase_ns = 3.7;
  int start_gap = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("start_gap=%d", start_gap));
  end

  // clocks
  initial forever #(core_period_ns / 2.0) clk = ~clk;

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Time each shadow copy from the TUSER beat that asked for it
  realtime first_tuser = 0.0;
  realtime second_tuser = 0.0;
  int copies = 0;

  always @(posedge ring_clk) begin
    if (dut.u_ring_regs.fetch_req_sync && !dut.u_ring_regs.fetch_ack && ring_rst_n) begin
      copies++;
      if (copies == 1) $display("SPAN first %0.3f", $realtime - first_tuser);
      if (copies == 2) $display("SPAN second %0.3f", $realtime - second_tuser);
    end
  end

  task automatic drive_beat(input bit valid, input bit user);
    @(negedge clk);
    s_pix_tvalid = valid;
    s_pix_tuser = user;
    s_pix_tlast = 1'b0;
  endtask

  // Send a TUSER, and with a gap a line that breaks after beat 1 and a second TUSER
  initial begin
    #200.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #300.0;

    drive_beat(1'b1, 1'b1);
    @(posedge clk);
    first_tuser = $realtime;
    drive_beat(1'b1, 1'b0);

    if (start_gap > 2) begin
      repeat (start_gap - 2) drive_beat(1'b0, 1'b0);
      drive_beat(1'b1, 1'b1);
      @(posedge clk);
      second_tuser = $realtime;
      repeat (40) drive_beat(1'b1, 1'b0);
    end

    drive_beat(1'b0, 1'b0);
    #600.0;
    $display("SPAN copies %0d", copies);
    $finish;
  end

endmodule
