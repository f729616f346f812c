// -----------------------------------------------------------------------------
// dme_pair_decoder.sv : X and Y pair decoding and pair queue
// -----------------------------------------------------------------------------

module dme_pair_decoder
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Mode of the sample that ends each pulse
  input  logic                                mode,

  // Timed pulses, held until the next pulse
  input  logic                                pulse_valid,
  input  logic [UNIT_BITS-1:0]                pulse_time,
  input  logic [15:0]                         pulse_distance,
  input  logic                                pulse_near,
  input  logic                                pulse_first,

  // Pair queue head
  output logic                                pair_valid,
  output logic [UNIT_BITS-1:0]                pair_time,
  output logic                                pair_mode,
  input  logic                                pair_take,

  // Counters
  output logic [15:0]                         pair_count,
  output logic [15:0]                         drop_count,

  // TACAN reference groups
  input  logic                                burst_active,
  input  logic                                burst_mode,
  input  logic                                burst_clear,
  output logic                                reference_valid,
  output logic                                reference_main,
  output logic [21:0]                         reference_time
);

  localparam int unsigned LIST_LENGTH = 4;

  // An entry is at most S + 160 units older than the last pulse, so the list
  // holds ages from that pulse in 14 bits.
  localparam int unsigned AGE_BITS = 14;

  localparam logic [AGE_BITS-1:0] LATEST_X   = AGE_BITS'(SPACING_X + PAIR_TOLERANCE);
  localparam logic [AGE_BITS-1:0] EARLIEST_X = AGE_BITS'(SPACING_X - PAIR_TOLERANCE);
  localparam logic [AGE_BITS-1:0] LATEST_Y   = AGE_BITS'(SPACING_Y + PAIR_TOLERANCE);
  localparam logic [AGE_BITS-1:0] EARLIEST_Y = AGE_BITS'(SPACING_Y - PAIR_TOLERANCE);

  // Steps 1 to 4 age the list and look for a pair, steps 5 to 8 remove the
  // paired entry or store the new pulse, step 9 enters the pair.
  localparam logic [3:0] STEP_IDLE        = 4'd0;
  localparam logic [3:0] STEP_LAST_AGE    = 4'd4;
  localparam logic [3:0] STEP_FIRST_STORE = 4'd5;
  localparam logic [3:0] STEP_ENTER       = 4'd9;

  logic                                       gated_clk;
  logic                                       list_clk;
  logic                                       head_clk;
  logic                                       tail_clk;
  logic                                       to_head;
  logic                                       to_tail;
  logic [3:0]                                 step;
  logic                                       aging;
  logic                                       storing;
  logic                                       first_q;
  logic                                       mode_q;
  logic [AGE_BITS-1:0]                        latest;
  logic [AGE_BITS-1:0]                        earliest;
  logic [LIST_LENGTH-1:0]                     entry_valid;
  logic [LIST_LENGTH-1:0][AGE_BITS-1:0]       entry_age;
  logic [16:0]                                distance;
  logic [16:0]                                age;
  logic                                       keep;
  logic                                       match;
  logic                                       remove;
  logic                                       paired;
  logic                                       removed;
  logic [AGE_BITS-1:0]                        pair_age;
  logic                                       spare_valid;
  logic [AGE_BITS-1:0]                        spare_age;
  logic                                       out_valid;
  logic [AGE_BITS-1:0]                        out_age;
  logic [UNIT_BITS-1:0]                       found_time;
  logic                                       enter;
  logic                                       tail_valid;
  logic [UNIT_BITS-1:0]                       tail_time;
  logic                                       tail_mode;
  logic                                       pop;
  logic                                       head_free;
  logic                                       tail_free;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (pulse_valid | (step != STEP_IDLE) | pair_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  dme_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (aging | storing),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // The sequence has a fixed length, so the latency from sample to pair stays
  // the same for every pulse.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (pulse_valid) begin
      step <= 4'd1;
    end else if (step == STEP_ENTER) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 4'd1;
    end
  end

  assign aging   = (step != STEP_IDLE) && (step <= STEP_LAST_AGE);
  assign storing = (step >= STEP_FIRST_STORE) && (step < STEP_ENTER);
  assign enter   = (step == STEP_ENTER);

  // ---------------------------------------------------------------------------
  // Entry ages
  // ---------------------------------------------------------------------------
  // The list turns once in each pass, newest entry first, so the first match
  // is the newest one. The first pass ages every entry and drops those out of
  // reach, the second drops the paired entry or puts the new pulse in front.
  // A pulse after a restart sees an empty list.
  assign latest   = mode_q ? LATEST_Y : LATEST_X;
  assign earliest = mode_q ? EARLIEST_Y : EARLIEST_X;
  assign distance = aging ? {pulse_distance[15], pulse_distance} : '0;
  assign age      = distance + {3'b000, entry_age[0]};
  assign keep     = entry_valid[0] && (storing || (!first_q && pulse_near)) && (age[16:AGE_BITS] == '0) &&
                    (age[AGE_BITS-1:0] <= latest);
  assign match    = keep && (age[AGE_BITS-1:0] >= earliest);
  assign remove   = storing && match && !removed;

  // The spare register delays the rest of the list by one entry behind the
  // new pulse, and the oldest entry falls off if all four were kept.
  assign out_valid = (storing && spare_valid) ? 1'b1 : (keep && !remove);
  assign out_age   = (storing && spare_valid) ? spare_age : age[AGE_BITS-1:0];

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {out_valid, entry_valid[LIST_LENGTH-1:1]};
    end
  end

  always_ff @(posedge list_clk) begin
    entry_age <= {out_age, entry_age[LIST_LENGTH-1:1]};
  end

  always_ff @(posedge gated_clk) begin
    if (pulse_valid) begin
      first_q <= pulse_first;
      mode_q  <= mode;
      paired  <= 1'b0;
    end else if (aging && match && !paired) begin
      paired   <= 1'b1;
      pair_age <= age[AGE_BITS-1:0];
    end
    if (step == STEP_LAST_AGE) begin
      removed     <= 1'b0;
      spare_valid <= !(paired || match);
      spare_age   <= '0;
    end else if (storing) begin
      removed <= removed | match;
      if (spare_valid) begin
        spare_valid <= keep && !remove;
        spare_age   <= age[AGE_BITS-1:0];
      end
    end
  end

  assign found_time = pulse_time - {{(UNIT_BITS - AGE_BITS){1'b0}}, pair_age};

  // ---------------------------------------------------------------------------
  // Pair queue
  // ---------------------------------------------------------------------------
  // A take in the same cycle frees the head before a new pair is placed.
  assign pop       = pair_take & pair_valid;
  assign head_free = ~pair_valid | (pop & ~tail_valid);
  assign tail_free = ~tail_valid | pop;
  assign to_head   = enter & paired & head_free;
  assign to_tail   = enter & paired & ~head_free & tail_free;

  dme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop | to_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dme_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (to_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      tail_valid <= 1'b0;
      pair_count <= '0;
      drop_count <= '0;
    end else begin
      if (pop) begin
        pair_valid <= tail_valid;
        tail_valid <= 1'b0;
      end
      if (to_head) begin
        pair_valid <= 1'b1;
      end
      if (to_tail) begin
        tail_valid <= 1'b1;
      end
      if (enter && paired) begin
        pair_count <= pair_count + 16'd1;
        if (!head_free && !tail_free) begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_time <= '0;
      pair_mode <= 1'b0;
    end else if (to_head) begin
      pair_time <= found_time;
      pair_mode <= mode_q;
    end else begin
      pair_time <= tail_time;
      pair_mode <= tail_mode;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_time <= '0;
      tail_mode <= 1'b0;
    end else begin
      tail_time <= found_time;
      tail_mode <= mode_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference groups
  // ---------------------------------------------------------------------------
  if (TACAN) begin : g_bursts
    dme_burst_detect u_burst_detect (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .active          (burst_active),
      .mode            (burst_mode),
      .clear           (burst_clear),
      .pulse_valid     (pulse_valid),
      .pulse_time      (pulse_time),
      .pulse_distance  (pulse_distance),
      .pulse_near      (pulse_near),
      .pulse_first     (pulse_first),
      .reference_valid (reference_valid),
      .reference_main  (reference_main),
      .reference_time  (reference_time)
    );
  end else begin : g_no_bursts
    assign reference_valid = 1'b0;
    assign reference_main  = 1'b0;
    assign reference_time  = '0;
  end

endmodule
