// Ridge banks

module ridge_store
  import guimbard_drc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // bank read and capture
  input  logic                                  stage6_valid,
  input  logic [BEAT_BITS-1:0]                  stage6_beat,
  input  logic                                  stage7_valid,
  input  logic [1:0]                            stage7_bank,

  // fields read back at ridge row T
  output logic [PIXELS_PER_BEAT-1:0]            stage8_oldest_copper_ridge,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_oldest_level,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_oldest_tip,
  output logic [4:1][1:0]                       stage8_lead_level,
  output logic [3:1]                            stage8_lead_copper_ridge,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_sized,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_pending,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_candidate_a,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_candidate_b,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_final_a,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_final_b,
  output logic [PIXELS_PER_BEAT-1:0]            stage8_north_narrow,

  // new state from the ridge test
  input  logic                                  stage8_valid,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_copper_ridge,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_level,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_tip,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_sized,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_pending,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_candidate_a,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_candidate_b,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_final_a,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_final_b,
  input  logic [PIXELS_PER_BEAT-1:0]            stage8_new_north_narrow,

  // write-back, and the rows written for the decision, row T - k at index k
  input  logic [BEAT_BITS-1:0]                  stage9_beat,
  input  logic                                  stage9_ridge_write,
  output logic [2:1][PIXELS_PER_BEAT-1:0]       stage9_copper_ridge,
  output logic [3:0][PIXELS_PER_BEAT-1:0]       stage9_level
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int BANKS = 4;
  localparam int FIELD = 16;

  // Pixel fields of word c as read at ridge row T: the copper ridge and level bits of row T - k
  // at 2k - 2 and 2k - 1 for k up to 3, then the level bit of row T - 4, the width state of
  // row T - 1, the settled width calls of row T - 2, the north-north flag of row T and the tip
  // flags of rows T - 1 and T - 2.
  localparam int OLDEST_LEVEL = 6;
  localparam int SIZED = 7;
  localparam int PENDING = 8;
  localparam int CANDIDATE_A = 9;
  localparam int CANDIDATE_B = 10;
  localparam int FINAL_A = 11;
  localparam int FINAL_B = 12;
  localparam int NORTH_NARROW = 13;
  localparam int NEWER_TIP = 14;
  localparam int OLDER_TIP = 15;

  logic [255:0]     read_data [BANKS];
  logic [255:0]     write_data;
  logic [FIELD-1:0] captured [P];
  logic [FIELD-1:0] written [P];

  // Banks
  // A word is read at stage 6 and written back at stage 9, one cycle before its bank is read
  // again for beat c + 4. A framing error cancels the writes still in flight, because the first
  // beats after it may read the same banks in those cycles.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sram_256x256 u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read_en    (stage6_valid && stage6_beat[1:0] == 2'(b)),
      .write_en   (stage9_ridge_write && stage9_beat[1:0] == 2'(b)),
      .read_addr  (stage6_beat[BEAT_BITS-1:2]),
      .write_addr (stage9_beat[BEAT_BITS-1:2]),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

  // Capture the word read
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage7_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < P; i++) begin
      captured[i] <= read_data[stage7_bank][i*FIELD +: FIELD];
    end
  end

  // Unpack the fields for the ridge test and the decision
  // The decision takes the rows of the first two columns apart.
  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      stage8_lead_copper_ridge[k] = captured[0][2*k-2];
      for (int i = 0; i < 2; i++) begin
        stage8_lead_level[k][i] = captured[i][2*k-1];
      end
    end
    for (int i = 0; i < 2; i++) begin
      stage8_lead_level[4][i] = captured[i][OLDEST_LEVEL];
    end
    for (int i = 0; i < P; i++) begin
      stage8_oldest_copper_ridge[i] = captured[i][4];
      stage8_oldest_level[i] = captured[i][OLDEST_LEVEL];
      stage8_oldest_tip[i] = captured[i][OLDER_TIP];
      stage8_sized[i] = captured[i][SIZED];
      stage8_pending[i] = captured[i][PENDING];
      stage8_candidate_a[i] = captured[i][CANDIDATE_A];
      stage8_candidate_b[i] = captured[i][CANDIDATE_B];
      stage8_final_a[i] = captured[i][FINAL_A];
      stage8_final_b[i] = captured[i][FINAL_B];
      stage8_north_narrow[i] = captured[i][NORTH_NARROW];
    end
  end

  // Load the write word, each row one row older
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage8_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < P; i++) begin
      written[i][0] <= stage8_new_copper_ridge[i];
      written[i][1] <= stage8_new_level[i];
      written[i][5:2] <= captured[i][3:0];
      written[i][OLDEST_LEVEL] <= captured[i][5];
      written[i][SIZED] <= stage8_new_sized[i];
      written[i][PENDING] <= stage8_new_pending[i];
      written[i][CANDIDATE_A] <= stage8_new_candidate_a[i];
      written[i][CANDIDATE_B] <= stage8_new_candidate_b[i];
      written[i][FINAL_A] <= stage8_new_final_a[i];
      written[i][FINAL_B] <= stage8_new_final_b[i];
      written[i][NORTH_NARROW] <= stage8_new_north_narrow[i];
      written[i][NEWER_TIP] <= stage8_new_tip[i];
      written[i][OLDER_TIP] <= captured[i][NEWER_TIP];
    end
  end

  // Unpack the rows written
  always_comb begin
    for (int i = 0; i < P; i++) begin
      write_data[i*FIELD +: FIELD] = written[i];
      for (int k = 0; k <= 2; k++) begin
        stage9_level[k][i] = written[i][2*k+1];
      end
      for (int k = 1; k <= 2; k++) begin
        stage9_copper_ridge[k][i] = written[i][2*k];
      end
      stage9_level[3][i] = written[i][OLDEST_LEVEL];
    end
  end

endmodule
