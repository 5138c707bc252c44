"""Block constants"""

# line geometry
PIXELS_PER_BEAT = 16
BEATS_PER_LINE = 1024
LINE_PIXELS = PIXELS_PER_BEAT * BEATS_PER_LINE
BANDS = 16
BEATS_PER_BAND = 64
LINE_MASK = 0xFFFF

# distances and swath framing
DEPTH = 15
MIN_SWATH_LINES = 16
MAX_SWATH_LINES = 1 << 16
RECORD_LATENCY = 12

# rows between the input line and the ridge test's row, and the records' row
RIDGE_ROW_DELAY = 16
RECORD_ROW_DELAY = 18

# reports held until the beat two beats later, whose columns their tests read
HELD_REPORTS = 2

# records and queue
CLASSES = 5
SEQ_MASK = 0xFFFF
QUEUE_DEPTH = 16

# ring chain
RULE_BITS = 117
RULE_SET_BITS = 20
ENABLE_LSB = 80
BAND_MAP_LSB = 85
COUNTER_MASK = (1 << 32) - 1
COUNTERS = 7
FRESH_BIT = 341
CHAIN_BITS = 342
CHAIN_MASK = (1 << CHAIN_BITS) - 1

# counter order in the model and in a status read
OVERFLOW = 5
FRAMING = 6
COUNTER_LSB = (117, 149, 181, 213, 245, 277, 309)
