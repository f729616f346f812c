// -----------------------------------------------------------------------------
// dme_pkg.sv : shared constants, record layouts and register map
// -----------------------------------------------------------------------------

package dme_pkg;

  // ---------------------------------------------------------------------------
  // Revision
  // ---------------------------------------------------------------------------
  localparam int unsigned LANES    = dme_rev_pkg::LANES;
  localparam bit          TACAN    = dme_rev_pkg::TACAN;
  localparam logic [7:0]  REVISION = dme_rev_pkg::REVISION;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int unsigned STATION_BITS = 4;
  localparam int unsigned CHANNEL_BITS = 5;
  localparam int unsigned SAMPLE_BITS  = 12;
  localparam int unsigned TIME_BITS    = 32;     // time base, core cycles
  localparam int unsigned UNIT_BITS    = 33;     // pulse and pair times, half cycles
  localparam int unsigned DELAY_BITS   = 21;     // reply delay after the fixed reply delay
  localparam int unsigned BIN_BITS     = 10;
  localparam int unsigned ENVELOPE_BITS = 16;
  localparam int unsigned FILTER_BITS  = 16;

  // ---------------------------------------------------------------------------
  // Timing constants (half-cycle units unless named in cycles)
  // ---------------------------------------------------------------------------
  localparam int unsigned SAMPLE_CYCLES    = 32;
  localparam int unsigned TIME_OFFSET      = 493;
  localparam int unsigned SPACING_X        = 3840;     // 12 us
  localparam int unsigned SPACING_Y        = 9600;     // 30 us
  localparam int unsigned PAIR_TOLERANCE   = 160;      // 0.5 us
  localparam int unsigned REPLY_DELAY_X    = 16000;    // 50 us
  localparam int unsigned REPLY_DELAY_Y    = 17920;    // 56 us
  localparam int unsigned BIN_UNITS        = 1280;     // 4 us
  localparam int unsigned RANGE_UNITS      = 1310720;  // 4,096 us
  localparam int unsigned INTG_MAX_AGE     = 672000;   // 4,200 us in cycles
  localparam int unsigned TICK_CYCLES      = 160000;   // 1 ms
  localparam int unsigned MEMORY_START     = 100;      // ticks without a reply before memory
  localparam int unsigned CROSSING_WINDOW  = 15;       // samples searched back from the peak

  // ---------------------------------------------------------------------------
  // Matched filter, taps 0 to 10 (tap 20 - k equals tap k)
  // ---------------------------------------------------------------------------
  localparam logic [7:0] FILTER_TAP [0:10] = '{
    8'd103, 8'd122, 8'd143, 8'd164, 8'd184, 8'd203,
    8'd221, 8'd235, 8'd246, 8'd253, 8'd255
  };
  localparam int unsigned FILTER_SHIFT = 8;

  // ---------------------------------------------------------------------------
  // Record types, bits 63:60 of report and log records
  // ---------------------------------------------------------------------------
  localparam logic [3:0] RECORD_RANGE   = 4'd1;
  localparam logic [3:0] RECORD_LOST    = 4'd2;
  localparam logic [3:0] RECORD_BEARING = 4'd3;
  localparam logic [3:0] RECORD_REPLY   = 4'd1;

  // Tracker states
  localparam logic [1:0] TRACK_SEARCH = 2'd0;
  localparam logic [1:0] TRACK_LOCKED = 2'd1;
  localparam logic [1:0] TRACK_MEMORY = 2'd2;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_LOG_FLUSH     = 12'h008;
  localparam logic [11:0] REG_TIME          = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_HIST_STATION  = 12'h014;
  localparam logic [11:0] REG_TICK_PERIOD   = 12'h018;
  localparam logic [11:0] REG_PAIRS_TAKEN   = 12'h020;
  localparam logic [11:0] REG_PAIRS_MATCHED = 12'h024;
  localparam logic [11:0] REG_UNMATCHED     = 12'h028;
  localparam logic [11:0] REG_AMBIGUOUS     = 12'h02C;
  localparam logic [11:0] REG_NOT_COUNTED   = 12'h030;
  localparam logic [11:0] REG_WAIT_CYCLES   = 12'h034;
  localparam logic [11:0] REG_WAIT_PAIRS    = 12'h038;
  localparam logic [11:0] REG_LOG_DROPPED   = 12'h03C;
  localparam logic [11:0] REG_INTG_DROPPED  = 12'h040;
  localparam logic [11:0] REG_TILE_BASE     = 12'h100;   // + 0x40 per station
  localparam logic [11:0] REG_HIST_BASE     = 12'h800;   // 256 words of HIST_STATION
  localparam logic [11:0] REG_BEARING_BASE  = 12'hC00;   // reserved for DME/TACAN

  // Tile register offsets
  localparam logic [5:0] TILE_CONFIG        = 6'h00;
  localparam logic [5:0] TILE_THRESHOLD     = 6'h04;
  localparam logic [5:0] TILE_ACQ_COUNT     = 6'h08;
  localparam logic [5:0] TILE_GATE          = 6'h0C;
  localparam logic [5:0] TILE_MEMORY_TICKS  = 6'h10;
  localparam logic [5:0] TILE_REPORT_TICKS  = 6'h14;
  localparam logic [5:0] TILE_COMMAND       = 6'h18;
  localparam logic [5:0] TILE_STATUS        = 6'h1C;
  localparam logic [5:0] TILE_PULSES        = 6'h20;
  localparam logic [5:0] TILE_PAIRS         = 6'h24;
  localparam logic [5:0] TILE_QUEUE_DROPS   = 6'h28;
  localparam logic [5:0] TILE_OVERRUNS      = 6'h2C;
  localparam logic [5:0] TILE_RANGE         = 6'h30;
  localparam logic [5:0] TILE_RATE          = 6'h34;

endpackage
