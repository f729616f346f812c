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

  localparam logic [ENVELOPE_BITS-1:0] TIME_BIAS   = ENVELOPE_BITS'(TIME_OFFSET);
  localparam logic [TIME_BITS-1:0]     FILL_SPAN   = TIME_BITS'((HISTORY_LENGTH - 1) * SAMPLE_CYCLES);
  localparam logic [TIME_BITS-1:0]     SAMPLE_STEP = TIME_BITS'(SAMPLE_CYCLES);

  logic                                         gated_clk;
  logic                                         history_clk;
  logic                                         time_clk;
  logic                                         timed;
  logic [1:0]                                   detect_state;
  logic [1:0]                                   current_state;
  logic [1:0]                                   next_state;
  logic [HISTORY_LENGTH-1:0][ENVELOPE_BITS-1:0] history;
  logic [HISTORY_LENGTH-1:0][5:0]               history_time;
  logic [TIME_BITS-1:0]                         oldest_time;
  logic                                         after_zero;
  logic                                         newer_zero;
  logic [4:0]                                   history_fill;
  logic [ENVELOPE_BITS-1:0]                     peak;
  logic                                         pulse_end;
  logic [4:0]                                   step;
  logic                                         searching;
  logic [3:0]                                   back;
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
  logic                                         entry_zero;
  logic                                         chain_zero;
  logic [4:0]                                   chain_low;
  logic [3:0]                                   chain_count;
  logic                                         walk_zero;
  logic [4:0]                                   walk_low;
  logic [3:0]                                   walk_count;
  logic                                         crossing_zero;
  logic [4:0]                                   crossing_low;
  logic [3:0]                                   crossing_count;
  logic [ENVELOPE_BITS-1:0]                     crossing_offset;
  logic [UNIT_BITS-1:0]                         offset_extended;
  logic                                         on_oldest;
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
  // Sample times
  // ---------------------------------------------------------------------------
  // A sample's time is the previous sample's time plus 32 unless T passed
  // zero between them, and then it is below 32. Each entry keeps that flag
  // and the time's low bits, and the oldest entry's whole time is kept, so
  // every entry's time on its own base follows however many zeros lie in
  // the history.
  assign after_zero = (sample_time[TIME_BITS-1:5] == '0);

  always_ff @(posedge history_clk) begin
    if (envelope_valid) begin
      history_time <= {history_time[HISTORY_LENGTH-2:0], {after_zero, sample_time[4:0]}};
    end else begin
      history_time <= {history_time[HISTORY_LENGTH-2:0], history_time[HISTORY_LENGTH-1]};
    end
  end

  always_comb begin
    newer_zero = after_zero;
    for (int k = 0; k < HISTORY_LENGTH - 2; k++) begin
      newer_zero |= history_time[k][5] && (history_fill > 5'(k));
    end
  end

  // The oldest time is taken back from the new sample's while no zero lies
  // between them, which also sets it right again after a change of channel.
  // The envelope follows its sample within the slot, so sample_time still
  // holds that sample's time here.
  always_ff @(posedge gated_clk) begin
    if (envelope_valid) begin
      if (sample_first || !newer_zero) begin
        oldest_time <= sample_time - FILL_SPAN;
      end else if ((history_fill >= 5'(HISTORY_LENGTH - 1)) && history_time[HISTORY_LENGTH-2][5]) begin
        oldest_time <= {{(TIME_BITS - 5){1'b0}}, history_time[HISTORY_LENGTH-2][4:0]};
      end else begin
        oldest_time <= oldest_time + SAMPLE_STEP;
      end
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

  // The walk counts samples from the oldest entry, or from the last entry
  // that follows a zero of T, whose time is then its low bits.
  assign entry_zero  = history_time[HISTORY_LENGTH-1][5] && !beyond_fill && (step != 5'd1);
  assign chain_zero  = entry_zero || ((step != 5'd1) && walk_zero);
  assign chain_low   = entry_zero ? history_time[HISTORY_LENGTH-1][4:0] : walk_low;
  assign chain_count = (entry_zero || (step == 5'd1)) ? 4'd0 : (walk_count + 4'd1);

  // ---------------------------------------------------------------------------
  // Fraction
  // ---------------------------------------------------------------------------
  assign shifted    = {low, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, high};
  assign fits       = ~difference[ENVELOPE_BITS+1];

  // Sample j lies crossing_count samples after the start of its walk, so the
  // offset takes 64 units for each of them, and the low bits of a zero's
  // entry where the walk starts there.
  assign crossing_offset = {{(ENVELOPE_BITS - 10){1'b0}}, crossing_count, half[FRACTION_BITS-1:0]}
                         + (crossing_zero ? ENVELOPE_BITS'({crossing_low, 1'b0}) : '0)
                         - TIME_BIAS;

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
      hit_q      <= hit;
      walk_zero  <= chain_zero;
      walk_low   <= chain_low;
      walk_count <= chain_count;
      if (hit) begin
        found          <= 1'b1;
        crossing_zero  <= chain_zero;
        crossing_low   <= chain_low;
        crossing_count <= chain_count;
        low            <= beyond_fill ? '0 : oldest;
      end
      if (hit_q) begin
        high <= oldest;
      end
    end else if (step == STEP_PREPARE) begin
      low  <= {1'b0, half} - low;
      high <= high - low;
    end else if (step == STEP_FINISH) begin
      low       <= crossing_offset;
      on_oldest <= ~crossing_zero;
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
  assign time_origin     = on_oldest ? oldest_time : '0;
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
