// State banks and edge registers

module state_store
  import guimbard_drc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // run state, beat c + 3
  input  logic                                  stage3_valid,
  input  logic [BEAT_BITS-1:0]                  stage3_beat,
  output logic [PIXELS_PER_BEAT*DIST_BITS-1:0]  run_previous,
  input  logic [PIXELS_PER_BEAT*DIST_BITS-1:0]  run_next,

  // bank read and capture
  input  logic                                  stage4_valid,
  input  logic [BEAT_BITS-1:0]                  stage4_beat,
  input  logic                                  stage5_valid,
  input  logic [1:0]                            stage5_bank,

  // new history
  input  logic                                  stage6_valid,
  input  logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage6_width,
  input  logic [PIXELS_PER_BEAT-1:0]            stage6_polarity,

  // write-back
  input  logic [BEAT_BITS-1:0]                  stage7_beat,
  input  logic                                  stage7_state_write,

  // window rows for the ridge unit
  output logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_north_width,
  output logic [PIXELS_PER_BEAT-1:0]            stage7_north_polarity,
  output logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_middle_width,
  output logic [PIXELS_PER_BEAT-1:0]            stage7_middle_polarity,
  output logic [PIXELS_PER_BEAT*WIDTH_BITS-1:0] stage7_south_width,
  output logic [PIXELS_PER_BEAT-1:0]            stage7_south_polarity
);

  localparam int P = PIXELS_PER_BEAT;
  localparam int BANKS = 4;
  localparam int FIELD = 16;

  // Pixel fields of word c: the history of beat c (rows r - 1 and r - 2 as read, rows r and
  // r - 1 as written) and the run state of beat c + 3
  localparam int NEWER_WIDTH = 0;
  localparam int NEWER_POLARITY = 5;
  localparam int OLDER_WIDTH = 6;
  localparam int OLDER_POLARITY = 11;
  localparam int RUN = 12;

  logic [255:0] read_data [BANKS];
  logic [255:0] captured;
  logic [255:0] write_word;

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sram_256x256 u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read_en    (stage4_valid && stage4_beat[1:0] == 2'(b)),
      .write_en   (stage7_state_write && stage7_beat[1:0] == 2'(b)),
      .read_addr  (stage4_beat[BEAT_BITS-1:2]),
      .write_addr (stage7_beat[BEAT_BITS-1:2]),
      .write_data (write_word),
      .read_data  (read_data[b])
    );
  end

  // Capture the word read
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_data[stage5_bank];
  end

  // Hold the run state of beats 0 to 2, which no word carries
  logic [P*DIST_BITS-1:0] edge_run [RUN_SKEW];

  for (genvar s = 0; s < RUN_SKEW; s++) begin : gen_edge
    logic                   edge_clk;
    logic [P*DIST_BITS-1:0] run;

    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      ((stage3_valid && stage3_beat == BEAT_BITS'(s)) | rst),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      run <= run_next;
    end

    assign edge_run[s] = run;
  end

  // Pick the previous run state
  always_comb begin
    if (stage3_beat < BEAT_BITS'(RUN_SKEW)) begin
      run_previous = edge_run[stage3_beat[1:0]];
    end else begin
      for (int i = 0; i < P; i++) begin
        run_previous[i*DIST_BITS +: DIST_BITS] = captured[i*FIELD + RUN +: DIST_BITS];
      end
    end
  end

  // Load the write word and the oldest row
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage6_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < P; i++) begin
      write_word[i*FIELD + NEWER_WIDTH +: WIDTH_BITS] <= stage6_width[i*WIDTH_BITS +: WIDTH_BITS];
      write_word[i*FIELD + NEWER_POLARITY] <= stage6_polarity[i];
      write_word[i*FIELD + OLDER_WIDTH +: WIDTH_BITS] <= captured[i*FIELD + NEWER_WIDTH +: WIDTH_BITS];
      write_word[i*FIELD + OLDER_POLARITY] <= captured[i*FIELD + NEWER_POLARITY];
      write_word[i*FIELD + RUN +: DIST_BITS] <= run_next[i*DIST_BITS +: DIST_BITS];
      stage7_north_width[i*WIDTH_BITS +: WIDTH_BITS] <= captured[i*FIELD + OLDER_WIDTH +: WIDTH_BITS];
      stage7_north_polarity[i] <= captured[i*FIELD + OLDER_POLARITY];
    end
  end

  // Unpack the write word for the window
  always_comb begin
    for (int i = 0; i < P; i++) begin
      stage7_south_width[i*WIDTH_BITS +: WIDTH_BITS] = write_word[i*FIELD + NEWER_WIDTH +: WIDTH_BITS];
      stage7_south_polarity[i] = write_word[i*FIELD + NEWER_POLARITY];
      stage7_middle_width[i*WIDTH_BITS +: WIDTH_BITS] = write_word[i*FIELD + OLDER_WIDTH +: WIDTH_BITS];
      stage7_middle_polarity[i] = write_word[i*FIELD + OLDER_POLARITY];
    end
  end

endmodule
