// -----------------------------------------------------------------------------
// dme_pair_decoder.sv : X and Y pair decoding and pair queue
// -----------------------------------------------------------------------------

module dme_pair_decoder
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Settings
  input  logic                                mode,

  // Timed pulses
  input  logic                                pulse_valid,
  input  logic [UNIT_BITS-1:0]                pulse_time,
  input  logic                                pulse_first,

  // Pair queue head
  output logic                                pair_valid,
  output logic [UNIT_BITS-1:0]                pair_time,
  output logic                                pair_mode,
  input  logic                                pair_take,

  // Counters
  output logic [15:0]                         pair_count,
  output logic [15:0]                         drop_count
);

  localparam int unsigned LIST_LENGTH = 4;

  localparam logic [UNIT_BITS-1:0] LATEST_X   = UNIT_BITS'(SPACING_X + PAIR_TOLERANCE);
  localparam logic [UNIT_BITS-1:0] EARLIEST_X = UNIT_BITS'(SPACING_X - PAIR_TOLERANCE);
  localparam logic [UNIT_BITS-1:0] LATEST_Y   = UNIT_BITS'(SPACING_Y + PAIR_TOLERANCE);
  localparam logic [UNIT_BITS-1:0] EARLIEST_Y = UNIT_BITS'(SPACING_Y - PAIR_TOLERANCE);

  logic                                       gated_clk;
  logic                                       list_clk;
  logic [LIST_LENGTH-1:0]                     entry_valid;
  logic [LIST_LENGTH-1:0][UNIT_BITS-1:0]      entry_time;
  logic [LIST_LENGTH-1:0][UNIT_BITS-1:0]      age;
  logic [UNIT_BITS-1:0]                       latest;
  logic [UNIT_BITS-1:0]                       earliest;
  logic [LIST_LENGTH-1:0]                     keep;
  logic [LIST_LENGTH-1:0]                     match;
  logic                                       decide;
  logic [LIST_LENGTH-1:0]                     keep_q;
  logic [LIST_LENGTH-1:0]                     match_q;
  logic                                       mode_q;
  logic [LIST_LENGTH-1:0]                     newest;
  logic                                       paired;
  logic [LIST_LENGTH:0]                       survive;
  logic [LIST_LENGTH:0][UNIT_BITS-1:0]        candidate_time;
  logic [LIST_LENGTH:0][2:0]                  rank;
  logic [2:0]                                 survivors;
  logic [LIST_LENGTH-1:0]                     next_valid;
  logic [LIST_LENGTH-1:0][UNIT_BITS-1:0]      next_time;
  logic [UNIT_BITS-1:0]                       found_time;
  logic                                       tail_valid;
  logic [UNIT_BITS-1:0]                       tail_time;
  logic                                       tail_mode;
  logic                                       pop;
  logic                                       head_free;
  logic                                       tail_free;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (pulse_valid | decide | pair_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  dme_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: age of every entry
  // ---------------------------------------------------------------------------
  assign latest   = mode ? LATEST_Y : LATEST_X;
  assign earliest = mode ? EARLIEST_Y : EARLIEST_X;

  // The first pulse after a restart sees an empty list.
  always_comb begin
    for (int k = 0; k < LIST_LENGTH; k++) begin
      age[k]   = pulse_time - entry_time[k];
      keep[k]  = entry_valid[k] && !pulse_first && (age[k] <= latest);
      match[k] = keep[k] && (age[k] >= earliest);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= pulse_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pulse_valid) begin
      keep_q  <= keep;
      match_q <= match;
      mode_q  <= mode;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: pair or store, then compact the list
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < LIST_LENGTH; k++) begin
      newest[k] = match_q[k];
      for (int n = 0; n < k; n++) begin
        newest[k] = newest[k] && !match_q[n];
      end
    end
  end

  assign paired = |match_q;
  assign survive = paired ? {keep_q & ~newest, 1'b0} : {keep_q, 1'b1};

  always_comb begin
    candidate_time[0] = pulse_time;
    for (int k = 0; k < LIST_LENGTH; k++) begin
      candidate_time[k + 1] = entry_time[k];
    end
  end

  always_comb begin
    for (int k = 0; k <= LIST_LENGTH; k++) begin
      rank[k] = '0;
      for (int n = 0; n < k; n++) begin
        rank[k] = rank[k] + {2'b00, survive[n]};
      end
    end
  end

  assign survivors = rank[LIST_LENGTH] + {2'b00, survive[LIST_LENGTH]};

  // A survivor of rank four or more is the oldest and falls off the list.
  always_comb begin
    for (int slot = 0; slot < LIST_LENGTH; slot++) begin
      next_valid[slot] = (survivors > 3'(slot));
      next_time[slot]  = '0;
      for (int k = 0; k <= LIST_LENGTH; k++) begin
        if (survive[k] && (rank[k] == 3'(slot))) begin
          next_time[slot] = next_time[slot] | candidate_time[k];
        end
      end
    end
  end

  always_comb begin
    found_time = '0;
    for (int k = 0; k < LIST_LENGTH; k++) begin
      if (newest[k]) begin
        found_time = found_time | entry_time[k];
      end
    end
  end

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge list_clk) begin
    entry_time <= next_time;
  end

  // ---------------------------------------------------------------------------
  // Pair queue
  // ---------------------------------------------------------------------------
  // A take in the same cycle frees the head before a new pair is placed.
  assign pop       = pair_take & pair_valid;
  assign head_free = ~pair_valid | (pop & ~tail_valid);
  assign tail_free = ~tail_valid | pop;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_time  <= '0;
      pair_mode  <= 1'b0;
      tail_valid <= 1'b0;
      tail_time  <= '0;
      tail_mode  <= 1'b0;
      pair_count <= '0;
      drop_count <= '0;
    end else begin
      if (pop) begin
        pair_valid <= tail_valid;
        pair_time  <= tail_time;
        pair_mode  <= tail_mode;
        tail_valid <= 1'b0;
      end
      if (decide && paired) begin
        pair_count <= pair_count + 16'd1;
        if (head_free) begin
          pair_valid <= 1'b1;
          pair_time  <= found_time;
          pair_mode  <= mode_q;
        end else if (tail_free) begin
          tail_valid <= 1'b1;
          tail_time  <= found_time;
          tail_mode  <= mode_q;
        end else begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

endmodule
