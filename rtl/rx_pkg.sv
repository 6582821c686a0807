package rx_pkg;

  // sizing
  localparam int DILATIONS = 12;
  localparam int CODES = 4;
  localparam int CHANNELS = 4;
  localparam int LANES = CODES * DILATIONS;
  localparam int REPLICA_MACROS = (DILATIONS + 7) / 8;
  localparam int REPLICA_ROWS = 256;
  localparam int ROW_BITS = 2 * LANES;
  localparam int ROW_WORDS = (ROW_BITS + 31) / 32;
  localparam int DIL_BITS = 5;
  localparam int CHIPS = 127;
  localparam int RAW_DEPTH = 1024;
  localparam int RAW_MACROS = 2 * CHANNELS;

  // datapath widths
  localparam int ACC_BITS = 17;
  localparam int MAG_BITS = 18;
  localparam int REPORT_BITS = 128;

  // detection
  localparam int HOLD_STEPS = 127;
  localparam int QUEUE_DEPTH = 8;
  localparam int REPORT_DEPTH = 8;

  // latencies from a request in cycle t to data in cycle t + latency
  localparam int RAW_READ_LATENCY = 3;
  localparam int REPLICA_READ_LATENCY = 2;

  // refinement limits
  localparam int LOOP_CYCLES = 24;
  localparam int STALE_LIMIT = 980;

  // shift groups: which group clock drives each unit in scan modes
  // balanced on the flop counts of the synthesized die at 12 dilations
  localparam int SAMPLE_GROUP = 0;
  localparam int RING_GROUP = 1;
  localparam int TEST_GROUP = 0;
  localparam int CAPTURE_GROUP = 0;
  localparam int RAW_GROUP = 0;
  localparam int MBIST_GROUP = 0;
  localparam int SEQUENCER_GROUP = 0;
  localparam int REPLICA_GROUP = 0;
  localparam int CONTROL_GROUP = 1;
  localparam int REFINE_GROUP = 2;
  localparam int PEAK_GROUP = 3;

  // lanes below LANE_SPLIT_1 go to group 0, and so on
  localparam int LANE_SPLIT_1 = LANES / 6;
  localparam int LANE_SPLIT_2 = LANES / 2 + 1;
  localparam int LANE_SPLIT_3 = 6 * LANES / 7;

  function automatic int lane_group(input int lane);
    if (lane < LANE_SPLIT_1) return 0;
    if (lane < LANE_SPLIT_2) return 1;
    if (lane < LANE_SPLIT_3) return 2;
    return 3;
  endfunction

  // initial rate of dilation d in units of 2^-16 raw samples per output sample:
  // 1 + (d - (D-1)/2) * 1.2% / (D-1), rounded half away from zero
  function automatic logic [16:0] initial_rate(input int d);
    int numerator;
    int denominator;
    int step;
    numerator = (2 * d - (DILATIONS - 1)) * 393216;
    denominator = 1000 * (DILATIONS - 1);
    if (numerator >= 0) step = (numerator + denominator / 2) / denominator;
    else step = -((-numerator + denominator / 2) / denominator);
    return 17'(65536 + step);
  endfunction

  // ring address map (32-bit word addresses)
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_RESET = 14'h0001;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0002;
  localparam logic [13:0] ADDR_RING_STATUS = 14'h0003;
  localparam logic [13:0] ADDR_REPORT0 = 14'h0004;
  localparam logic [13:0] ADDR_CONTROL = 14'h0010;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0011;
  localparam logic [13:0] ADDR_DIL_MASK = 14'h0012;
  localparam logic [13:0] ADDR_SET_COUNT = 14'h0013;
  localparam logic [13:0] ADDR_COUNTERS = 14'h0014;
  localparam logic [13:0] ADDR_FRAME_ERRORS = 14'h0015;
  localparam logic [13:0] ADDR_HYPOTHESES = 14'h0016;
  localparam logic [13:0] ADDR_HYPOTHESIS_TIME = 14'h0017;
  localparam logic [13:0] ADDR_CODE_BASE = 14'h0800;
  localparam logic [13:0] ADDR_REPLICA_BASE = 14'h1000;

  // ring response status
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_MALFORMED = 2'b11;

  localparam logic [7:0] DEVICE_VERSION = 8'h01;

endpackage
