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

  // Timed pulse, the time held until the next envelope sample
  output logic                                pulse_valid,
  output logic [UNIT_BITS-1:0]                pulse_time,
  output logic                                pulse_first,
  output logic [15:0]                         pulse_count
);

  localparam int unsigned HISTORY_LENGTH = CROSSING_WINDOW + 1;
  localparam int unsigned FRACTION_BITS  = 6;
  localparam int unsigned HALF_BITS      = ENVELOPE_BITS - 1;

  localparam logic [1:0] DETECT_ARMED   = 2'd0;
  localparam logic [1:0] DETECT_PULSE   = 2'd1;
  localparam logic [1:0] DETECT_WAITING = 2'd2;

  // Step 1 forms the divide operands, steps 2 to 7 give one fraction bit
  // each, step 8 adds the fraction to the time.
  localparam logic [3:0] STEP_IDLE    = 4'd0;
  localparam logic [3:0] STEP_PREPARE = 4'd1;
  localparam logic [3:0] STEP_FINISH  = 4'd8;

  // Sample j is 1 + back samples before the current one, and the pulse
  // offset is subtracted with the first of those 64 units.
  localparam logic [UNIT_BITS-1:0] TIME_BIAS = UNIT_BITS'(TIME_OFFSET + 2 * SAMPLE_CYCLES);

  logic                                       gated_clk;
  logic                                       history_clk;
  logic [1:0]                                 detect_state;
  logic [1:0]                                 current_state;
  logic [HISTORY_LENGTH-1:0][ENVELOPE_BITS-1:0] history;
  logic [4:0]                                 history_fill;
  logic [ENVELOPE_BITS-1:0]                   peak;
  logic [HALF_BITS-1:0]                       half;
  logic                                       pulse_end;
  logic [CROSSING_WINDOW:1]                   below;
  logic                                       found;
  logic [3:0]                                 back;
  logic [ENVELOPE_BITS-1:0]                   low_value;
  logic [ENVELOPE_BITS-1:0]                   high_value;
  logic [3:0]                                 step;
  logic [ENVELOPE_BITS-1:0]                   remainder;
  logic [ENVELOPE_BITS-1:0]                   divisor;
  logic [HALF_BITS-1:0]                       half_quotient;
  logic [3:0]                                 back_q;
  logic [ENVELOPE_BITS:0]                     shifted;
  logic [ENVELOPE_BITS+1:0]                   difference;
  logic                                       fits;
  logic                                       list_stale;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (envelope_valid | (step != STEP_IDLE) | pulse_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  dme_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (envelope_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // ---------------------------------------------------------------------------
  // Detector
  // ---------------------------------------------------------------------------
  // A pulse only grows while it lasts, so its peak is always the previous
  // envelope sample and the crossing search starts one sample before it.
  assign current_state = sample_first ? DETECT_ARMED : detect_state;
  assign peak          = history[0];
  assign half          = peak[ENVELOPE_BITS-1:1];
  assign pulse_end     = (current_state == DETECT_PULSE) && (envelope < peak);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_state <= DETECT_ARMED;
      history_fill <= '0;
    end else if (envelope_valid) begin
      case (current_state)
        DETECT_ARMED: begin
          if (envelope >= threshold) begin
            detect_state <= DETECT_PULSE;
          end else begin
            detect_state <= DETECT_ARMED;
          end
        end
        DETECT_PULSE: begin
          if (envelope < peak) begin
            detect_state <= DETECT_WAITING;
          end
        end
        default: begin
          if (envelope < threshold) begin
            detect_state <= DETECT_ARMED;
          end
        end
      endcase
      if (sample_first) begin
        history_fill <= 5'd1;
      end else if (history_fill != 5'(HISTORY_LENGTH)) begin
        history_fill <= history_fill + 5'd1;
      end
    end
  end

  // Entries beyond the fill count stand for the zeros before the first sample.
  always_ff @(posedge history_clk) begin
    history <= {history[HISTORY_LENGTH-2:0], envelope};
  end

  // ---------------------------------------------------------------------------
  // Crossing search
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 1; k <= CROSSING_WINDOW; k++) begin
      below[k] = (history_fill <= 5'(k)) || (history[k] <= {1'b0, half});
    end
  end

  assign found = |below;

  always_comb begin
    back       = '0;
    low_value  = '0;
    high_value = '0;
    for (int k = CROSSING_WINDOW; k >= 1; k--) begin
      if (below[k]) begin
        back       = 4'(k);
        low_value  = (history_fill > 5'(k)) ? history[k] : '0;
        high_value = history[k - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fraction and pulse time
  // ---------------------------------------------------------------------------
  assign shifted    = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign fits       = ~difference[ENVELOPE_BITS+1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= STEP_IDLE;
      pulse_valid <= 1'b0;
      pulse_count <= '0;
      list_stale  <= 1'b0;
    end else begin
      pulse_valid <= 1'b0;
      if (envelope_valid) begin
        if (pulse_end && found) begin
          step <= STEP_PREPARE;
        end
        if (sample_first) begin
          list_stale <= 1'b1;
        end
      end else if (step == STEP_FINISH) begin
        step        <= STEP_IDLE;
        pulse_valid <= 1'b1;
        pulse_count <= pulse_count + 16'd1;
      end else if (step != STEP_IDLE) begin
        step <= step + 4'd1;
      end
      if (pulse_valid) begin
        list_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (envelope_valid) begin
      remainder     <= low_value;
      divisor       <= high_value;
      half_quotient <= half;
      back_q        <= back;
      pulse_time    <= {sample_time, 1'b0} - TIME_BIAS;
    end else if (step == STEP_PREPARE) begin
      remainder     <= {1'b0, half_quotient} - remainder;
      divisor       <= divisor - remainder;
      pulse_time    <= pulse_time - {23'd0, back_q, 6'd0};
    end else if (step == STEP_FINISH) begin
      pulse_time    <= pulse_time + {27'd0, half_quotient[FRACTION_BITS-1:0]};
    end else if (step != STEP_IDLE) begin
      remainder     <= fits ? difference[ENVELOPE_BITS-1:0] : shifted[ENVELOPE_BITS-1:0];
      half_quotient <= {half_quotient[HALF_BITS-2:0], fits};
    end
  end

  assign pulse_first = list_stale;

endmodule
