// -----------------------------------------------------------------------------
// dme_edge_timer.sv : pulse detection and half-amplitude timing
// -----------------------------------------------------------------------------

module dme_edge_timer
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Settings
  input  logic [ENVELOPE_BITS-1:0]            threshold,

  // Envelope and the time of its sample at the pins
  input  logic                                envelope_valid,
  input  logic [ENVELOPE_BITS-1:0]            envelope,
  input  logic [TIME_BITS-1:0]                sample_time,
  input  logic [TIME_BITS-1:0]                base_offset,
  input  logic                                sample_first,

  // Timed pulse, held until the next pulse
  output logic                                pulse_valid,
  output logic [UNIT_BITS-1:0]                pulse_time,
  output logic [15:0]                         pulse_distance,
  output logic                                pulse_near,
  output logic                                pulse_first,
  output logic [15:0]                         pulse_count,

  // Bits 15:4 of the peak, for the bearing correlator
  output logic [11:0]                         pulse_peak
);

  localparam int unsigned HISTORY_LENGTH = CROSSING_WINDOW + 1;
  localparam int unsigned FRACTION_BITS  = 6;
  localparam int unsigned HALF_BITS      = ENVELOPE_BITS - 1;

  localparam logic [1:0] DETECT_ARMED   = 2'd0;
  localparam logic [1:0] DETECT_PULSE   = 2'd1;
  localparam logic [1:0] DETECT_WAITING = 2'd2;

  // Steps 1 to 16 read the history from the oldest entry to the peak, step 17
  // forms the divide operands, steps 18 to 23 give one fraction bit each and
  // step 24 folds the crossing into a time offset.
  localparam logic [4:0] STEP_IDLE      = 5'd0;
  localparam logic [4:0] STEP_LAST_READ = 5'd16;
  localparam logic [4:0] STEP_PREPARE   = 5'd17;
  localparam logic [4:0] STEP_FINISH    = 5'd24;

  // Sample j is 1 + back samples before the current one, and the pulse
  // offset is subtracted with the first of those 64 units.
  localparam logic [ENVELOPE_BITS-1:0] TIME_BIAS = ENVELOPE_BITS'(TIME_OFFSET + 2 * SAMPLE_CYCLES);

  logic                                         gated_clk;
  logic                                         history_clk;
  logic                                         time_clk;
  logic                                         timed;
  logic [1:0]                                   detect_state;
  logic [1:0]                                   current_state;
  logic [1:0]                                   next_state;
  logic [HISTORY_LENGTH-1:0][ENVELOPE_BITS-1:0] history;
  logic [4:0]                                   history_fill;
  logic [ENVELOPE_BITS-1:0]                     peak;
  logic                                         pulse_end;
  logic [4:0]                                   step;
  logic                                         searching;
  logic [3:0]                                   back;
  logic [3:0]                                   back_q;
  logic [ENVELOPE_BITS-1:0]                     oldest;
  logic                                         beyond_fill;
  logic                                         hit;
  logic                                         hit_q;
  logic                                         found;
  logic [ENVELOPE_BITS-1:0]                     low;
  logic [ENVELOPE_BITS-1:0]                     high;
  logic [HALF_BITS-1:0]                         half;
  logic [ENVELOPE_BITS:0]                       shifted;
  logic [ENVELOPE_BITS+1:0]                     difference;
  logic                                         fits;
  logic [ENVELOPE_BITS-1:0]                     crossing_offset;
  logic [UNIT_BITS-1:0]                         offset_extended;
  logic                                         before_zero;
  logic                                         old_base;
  logic [ENVELOPE_BITS-1:0]                     zero_offset;
  logic [TIME_BITS-1:0]                         time_origin;
  logic [UNIT_BITS-1:0]                         next_time;
  logic [UNIT_BITS-1:0]                         next_distance;
  logic                                         list_stale;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (envelope_valid | (step != STEP_IDLE) | pulse_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  dme_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (timed),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  dme_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (envelope_valid | searching),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // ---------------------------------------------------------------------------
  // Detector
  // ---------------------------------------------------------------------------
  // A pulse only grows while it lasts, so its peak is always the previous
  // envelope sample. The crossing for that peak is searched in the slot after
  // the sample arrives, so it is ready when the next sample ends the pulse.
  assign current_state = sample_first ? DETECT_ARMED : detect_state;
  assign peak          = history[0];
  assign pulse_end     = (current_state == DETECT_PULSE) && (envelope < peak);
  assign timed         = envelope_valid && pulse_end && found;

  always_comb begin
    next_state = current_state;
    case (current_state)
      DETECT_ARMED: begin
        if (envelope >= threshold) begin
          next_state = DETECT_PULSE;
        end
      end
      DETECT_PULSE: begin
        if (envelope < peak) begin
          next_state = DETECT_WAITING;
        end
      end
      default: begin
        if (envelope < threshold) begin
          next_state = DETECT_ARMED;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_state <= DETECT_ARMED;
      history_fill <= '0;
    end else if (envelope_valid) begin
      detect_state <= next_state;
      if (sample_first) begin
        history_fill <= 5'd1;
      end else if (history_fill != 5'(HISTORY_LENGTH)) begin
        history_fill <= history_fill + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History ring
  // ---------------------------------------------------------------------------
  // Each search turns the ring once, so the entries pass the read position
  // oldest first and stand in place again before the next sample. Entries
  // beyond the fill count stand for the zeros before the first sample.
  always_ff @(posedge history_clk) begin
    if (envelope_valid) begin
      history <= {history[HISTORY_LENGTH-2:0], envelope};
    end else begin
      history <= {history[HISTORY_LENGTH-2:0], history[HISTORY_LENGTH-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing search
  // ---------------------------------------------------------------------------
  // The last entry at or below half the peak is the nearest to it. Its
  // successor passes the read position one step later.
  assign searching   = (step != STEP_IDLE) && (step <= STEP_LAST_READ);
  assign back        = 4'(STEP_LAST_READ - step);
  assign oldest      = history[HISTORY_LENGTH-1];
  assign beyond_fill = (history_fill <= {1'b0, back});
  assign hit         = (step < STEP_LAST_READ) && (beyond_fill || (oldest <= {1'b0, half}));

  // ---------------------------------------------------------------------------
  // Fraction
  // ---------------------------------------------------------------------------
  assign shifted    = {low, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, high};
  assign fits       = ~difference[ENVELOPE_BITS+1];

  // The pulse time is the current sample's time plus the fraction, less 64
  // units for each of the 1 + back samples and the timestamp constant.
  assign crossing_offset = {{(ENVELOPE_BITS - 10){1'b1}}, -back_q, half[FRACTION_BITS-1:0]} - TIME_BIAS;

  // Sample j is on the old base when the time base passed zero after it,
  // that is when the time of the sample that ends the pulse is below
  // 32 * (1 + back). The pulse is then timed from the old base's time at that
  // zero, and the offset takes the ending sample's time. The filter and the
  // envelope take longer than the 8 cycles by which a slot outlasts the
  // search, so the ending sample is taken before the last step and
  // sample_time already holds its time.
  assign before_zero = (sample_time[TIME_BITS-1:9] == '0) && (sample_time[8:5] <= back_q);
  assign zero_offset = before_zero ? ENVELOPE_BITS'({sample_time[8:0], 1'b0}) : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (envelope_valid) begin
      step <= (next_state == DETECT_PULSE) ? 5'd1 : STEP_IDLE;
    end else if (step == STEP_FINISH) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 5'd1;
    end
  end

  // The low register holds the entry below the crossing, then the divide
  // remainder, then the time offset of the pulse.
  always_ff @(posedge gated_clk) begin
    if (envelope_valid) begin
      half  <= envelope[ENVELOPE_BITS-1:1];
      found <= 1'b0;
      hit_q <= 1'b0;
    end else if (searching) begin
      hit_q <= hit;
      if (hit) begin
        found  <= 1'b1;
        back_q <= back;
        low    <= beyond_fill ? '0 : oldest;
      end
      if (hit_q) begin
        high <= oldest;
      end
    end else if (step == STEP_PREPARE) begin
      low  <= {1'b0, half} - low;
      high <= high - low;
    end else if (step == STEP_FINISH) begin
      low      <= crossing_offset + zero_offset;
      old_base <= before_zero;
    end else if (step != STEP_IDLE) begin
      low  <= fits ? difference[ENVELOPE_BITS-1:0] : shifted[ENVELOPE_BITS-1:0];
      half <= {half[HALF_BITS-2:0], fits};
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse time
  // ---------------------------------------------------------------------------
  // The pair decoder keeps its entries as distances from the last pulse, so
  // the distance between consecutive pulse times is formed here with the time.
  assign offset_extended = {{(UNIT_BITS - ENVELOPE_BITS){low[ENVELOPE_BITS-1]}}, low};
  assign time_origin     = old_base ? base_offset : sample_time;
  assign next_time       = {time_origin, 1'b0} + offset_extended;
  assign next_distance   = next_time - pulse_time;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      pulse_count <= '0;
      list_stale  <= 1'b0;
    end else begin
      pulse_valid <= timed;
      if (timed) begin
        pulse_count <= pulse_count + 16'd1;
      end
      if (envelope_valid && sample_first) begin
        list_stale <= 1'b1;
      end else if (pulse_valid) begin
        list_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge time_clk) begin
    pulse_time     <= next_time;
    pulse_distance <= next_distance[15:0];
    pulse_near     <= (next_distance[UNIT_BITS-1:15] == '0) || (next_distance[UNIT_BITS-1:15] == '1);
  end

  assign pulse_first = list_stale;

  // ---------------------------------------------------------------------------
  // Peak
  // ---------------------------------------------------------------------------
  if (TACAN) begin : g_peak
    always_ff @(posedge time_clk) begin
      pulse_peak <= peak[ENVELOPE_BITS-1:4];
    end
  end else begin : g_no_peak
    assign pulse_peak = '0;
  end

endmodule
