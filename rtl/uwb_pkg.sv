package uwb_pkg;

  // air frame
  localparam logic [30:0] PILOT_CODE      = 31'h2EC7CD21;
  localparam int          CODE_LENGTH     = 31;
  localparam int          SAMPLES         = 20;
  localparam int          MAX_PAYLOAD     = 1500;

  // symbol bus and history
  localparam int          SYMBOL_BITS     = 160;
  localparam int          HISTORY         = 60;
  localparam int          TAP_MAX         = 54;
  localparam int          FINGERS         = 8;

  // core timeline, in symbols
  localparam int          ACQ_INPUT       = 124;
  localparam int          ACQ_BLOCK       = 155;
  localparam int          DET_DELAY       = 8;
  localparam int          ALIGN_FIRST     = 64;
  localparam int          ALIGN_APPLY     = 20481;
  localparam int          ALIGN_SEARCH    = 20544;
  localparam int          EST_SYMBOLS     = 248;
  localparam int          TRAIN_OFFSET    = 279;
  localparam int          TRAIN_SYMBOLS   = 124;
  localparam int          BIAS_SYMBOLS    = 64;
  localparam int          SFD_TIMEOUT     = 1240;
  localparam int          SFD_MATCH_MIN   = 28;
  localparam int          UPDATE_LAG      = 12;
  localparam int          SEARCH_RESTART  = 32;
  localparam int          SEARCH_GATE     = 45;

  // running template and centroid test
  localparam int          RUNNING_BITS        = 19;
  localparam int          RUNNING_FRACTION    = 10;
  localparam int          RUNNING_SHIFT       = 7;
  localparam int          CENTROID_WINDOW     = 32;
  localparam int          CENTROID_LEAD       = 24;
  localparam int          CENTROID_FIRST      = 1;   // first window with a test
  localparam int          CENTROID_THRESHOLD  = 4;   // sixteenths of a sample
  localparam int          CENTROID_HYSTERESIS = 2;   // sixteenths of a sample
  localparam int          CENTROID_FLOOR      = 3;   // floor is finger 0's prompt energy >> this

  // receiver states
  localparam logic [2:0]  ST_ALIGN        = 3'd0;
  localparam logic [2:0]  ST_SEARCH       = 3'd1;
  localparam logic [2:0]  ST_ESTIMATE     = 3'd2;
  localparam logic [2:0]  ST_TRAIN        = 3'd3;
  localparam logic [2:0]  ST_HEADER       = 3'd4;
  localparam logic [2:0]  ST_PAYLOAD      = 3'd5;

  // core configuration bundle
  localparam int          CFG_CORE_BITS        = 64;
  localparam int          CFG_ACQ_FACTOR       = 0;   // 8 bits, units of 1/4
  localparam int          CFG_EL_THRESHOLD     = 8;   // 24 bits
  localparam int          CFG_CAPTURE_POST     = 32;  // 16 bits, symbols after trigger
  localparam int          CFG_CAPTURE_ON_ACQ   = 48;  // 1 bit
  localparam int          CFG_PATTERN_ENABLE   = 49;  // 1 bit
  localparam logic [7:0]  ACQ_FACTOR_RESET     = 8'd32;
  localparam logic [23:0] EL_THRESHOLD_RESET   = 24'h0A0000;

  // sclk configuration bundle, one per ADC
  localparam int          CFG_SCLK_BITS        = 160;
  localparam int          CFG_TRIM_MANUAL      = 0;   // 1 bit
  localparam int          CFG_TRIM_OFFSET      = 8;   // 8 bits signed
  localparam int          CFG_LANE_DELAY       = 16;  // 16 lanes x 7 bits, lane k at 16 + 7k
  localparam logic [6:0]  LANE_DELAY_RESET     = 7'd0;
  localparam int          CFG_LANE_PREVIOUS    = 128; // 16 bits, lane k at 128 + k
  localparam int          CFG_SCAN_TAP         = 144; // 7 bits
  localparam int          CFG_SCAN_SWEEP       = 151; // 1 bit
  localparam int          CFG_SCAN_LANE        = 152; // 4 bits
  localparam int          CFG_SCAN_TAG         = 156; // 4 bits

  // core status bundle
  localparam int          STATUS_CORE_BITS     = 128;
  localparam int          ST_STATE             = 0;   // 3 bits
  localparam int          ST_ALIGNED           = 3;   // 1 bit
  localparam int          ST_B_DELAY           = 4;   // 6 bits
  localparam int          ST_PATH_ERROR        = 10;  // 1 bit
  localparam int          ST_DETECTIONS        = 16;  // 16 bits
  localparam int          ST_FRAMES_GOOD       = 32;  // 16 bits
  localparam int          ST_HEADER_ERRORS     = 48;  // 16 bits
  localparam int          ST_CRC_ERRORS        = 64;  // 16 bits
  localparam int          ST_FRAMES_DROPPED    = 80;  // 16 bits
  localparam int          ST_PATTERN_BITS      = 96;  // 16 bits, bit errors of the test pattern
  localparam int          ST_PATTERN_FRAMES    = 112; // 16 bits, frames with a pattern error

endpackage
