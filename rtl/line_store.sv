// Line banks

module line_store
  import guimbard_drc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       line_read,
  input  logic [BEAT_BITS-1:0]       line_read_beat,
  input  logic                       stage1_valid,
  input  logic [1:0]                 stage1_bank,
  input  logic [PIXELS_PER_BEAT-1:0] stage1_pixels,
  input  logic [BEAT_BITS-1:0]       stage2_beat,
  input  logic                       stage2_line_write,
  output logic [255:0]               stage2_rows
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int BANKS = 4;

  logic [255:0] read_data [BANKS];
  logic [255:0] write_word;
  logic [P-1:0] stage2_pixels;

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sram_256x256 u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read_en    (line_read && line_read_beat[1:0] == 2'(b)),
      .write_en   (stage2_line_write && stage2_beat[1:0] == 2'(b)),
      .read_addr  (line_read_beat[BEAT_BITS-1:2]),
      .write_addr (stage2_beat[BEAT_BITS-1:2]),
      .write_data (write_word),
      .read_data  (read_data[b])
    );
  end

  // Capture the word read and the new row
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    stage2_rows <= read_data[stage1_bank];
    stage2_pixels <= stage1_pixels;
  end

  // Drop the oldest row and append the new one
  assign write_word = {stage2_pixels, stage2_rows[255:P]};

endmodule
