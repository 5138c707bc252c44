// guimbard-drc shared constants

package guimbard_drc_pkg;

  // line geometry
  localparam int PIXELS_PER_BEAT = 16;
  localparam int BEATS_PER_LINE = 1024;
  localparam int BEAT_BITS = 10;
  localparam int LINE_BITS = 16;
  localparam int BANDS = 16;
  localparam int BEATS_PER_BAND = 64;

  // distance saturation and bank schedule
  localparam int D_MAX = 15;
  localparam int DIST_BITS = 4;
  localparam int WIDTH_BITS = 5;
  localparam int RUN_SKEW = 3;
  localparam int MIN_SWATH_LINES = 16;

  // rows between the input line and the ridge row, and the decided row
  localparam int RIDGE_ROW_DELAY = 16;
  localparam int RECORD_ROW_DELAY = 18;

  // record classes
  localparam int CLASSES = 5;
  localparam int CLASS_MIN_WIDTH = 0;
  localparam int CLASS_NICK = 1;
  localparam int CLASS_MIN_SPACE = 2;
  localparam int CLASS_OPEN = 3;
  localparam int CLASS_SHORT = 4;
  localparam int RECORD_BITS = 48;
  localparam int SEQ_BITS = 16;
  localparam int QUEUE_DEPTH = 16;

  // rule fields in the ring chain
  localparam int RULE_BITS = 117;
  localparam int RULE_SET_BITS = 20;
  localparam int ENABLE_LSB = 80;
  localparam int BAND_MAP_LSB = 85;
  localparam int COUNTER_BITS = 32;
  localparam int COUNTERS = 7;
  localparam int STATUS_BITS = COUNTERS * COUNTER_BITS;
  localparam int CHAIN_BITS = RULE_BITS + STATUS_BITS + 1;

  // Find at most three set bits of a ring of eight, all in one run
  // Each start of a run is tried in turn, which keeps the test a few gates deep.
  function automatic logic one_short_run(input logic [7:0] ring);
    logic found;
    found = (ring == '0);
    for (int n = 0; n < 8; n++) begin
      found = found | (!ring[(n + 7) % 8] & ring[n] & (ring[(n + 1) % 8] | !ring[(n + 2) % 8])
                       & !ring[(n + 3) % 8] & !ring[(n + 4) % 8] & !ring[(n + 5) % 8]
                       & !ring[(n + 6) % 8]);
    end
    return found;
  endfunction

endpackage
