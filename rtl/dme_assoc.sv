// -----------------------------------------------------------------------------
// dme_assoc.sv : association engine
// -----------------------------------------------------------------------------

module dme_assoc
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [31:0]                         time_pin,
  input  logic                                phase,

  // Interrogation events
  input  logic                                event_valid,
  input  logic [3:0]                          event_station,
  input  logic [31:0]                         event_time,
  input  logic                                event_sync,

  // Pair queues
  input  logic [LANES-1:0]                    pair_valid,
  input  logic [LANES-1:0][UNIT_BITS-1:0]     pair_time,
  input  logic [LANES-1:0]                    pair_mode,
  output logic [LANES-1:0]                    pair_take,

  // Histogram commands
  output logic                                hist_cmd_valid,
  output logic [3:0]                          hist_cmd_station,
  output logic                                hist_cmd_read,
  output logic [7:0]                          hist_cmd_word,
  output logic [1:0]                          hist_cmd_byte,
  output logic [DELAY_BITS-1:0]               hist_cmd_delay,

  // Histogram return, ORed over the banks
  input  logic                                hist_ret_valid,
  input  logic [31:0]                         hist_ret_data,
  input  logic                                hist_ret_not_counted,

  // Log records
  output logic                                log_rec_valid,
  output logic [63:0]                         log_rec,

  // Settings from the global registers
  input  logic [3:0]                          hist_station,
  input  logic                                counter_clear,

  // Register bus
  input  logic                                rbus_req,
  input  logic                                rbus_write,
  input  logic [11:0]                         rbus_addr,
  input  logic [31:0]                         rbus_wdata,
  output logic                                rbus_ack,
  output logic [31:0]                         rbus_rdata
);

  localparam int unsigned TIME_FIELD_BITS = UNIT_BITS - 8;
  localparam int unsigned ENTRY_BITS      = 1 + 4 + DELAY_BITS + 1 + TIME_FIELD_BITS;
  localparam int unsigned FLIGHT_DEPTH    = 3;
  localparam int unsigned COUNTERS        = 8;

  localparam logic [UNIT_BITS-1:0] RANGE_LIMIT  = UNIT_BITS'(RANGE_UNITS);
  localparam logic [UNIT_BITS-1:0] DELAY_X      = UNIT_BITS'(REPLY_DELAY_X);
  localparam logic [UNIT_BITS-1:0] DELAY_Y      = UNIT_BITS'(REPLY_DELAY_Y);
  localparam logic [31:0]          AGE_LIMIT    = 32'(INTG_MAX_AGE);
  localparam logic [3:0]           LAST_STATION = 4'(LANES - 1);

  // Counter numbers, in register order from PAIRS_TAKEN
  localparam int unsigned CNT_TAKEN        = 0;
  localparam int unsigned CNT_MATCHED      = 1;
  localparam int unsigned CNT_UNMATCHED    = 2;
  localparam int unsigned CNT_AMBIGUOUS    = 3;
  localparam int unsigned CNT_NOT_COUNTED  = 4;
  localparam int unsigned CNT_WAIT_CYCLES  = 5;
  localparam int unsigned CNT_WAIT_PAIRS   = 6;
  localparam int unsigned CNT_INTG_DROPPED = 7;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Interrogation table
  logic [31:0]              entry_time_q [LANES][2];
  logic [1:0]               entry_valid_q [LANES];
  logic [LANES-1:0]         entry_newer_q;
  logic                     event_accept;
  logic                     event_dropped;
  logic [LANES-1:0]         row_write;
  logic [LANES-1:0]         slot_second;
  logic [1:0]               entry_write [LANES];
  logic [LANES-1:0]         sweep_q;
  logic [31:0]              sweep_time [2];
  logic [31:0]              sweep_age [2];
  logic [1:0]               sweep_expired;

  // Arbiter
  logic [LANES-1:0]         take_q;
  logic [LANES-1:0]         after_last_q;
  logic [LANES-1:0]         request_after;
  logic [LANES-1:0]         pick_after;
  logic [LANES-1:0]         pick_first;
  logic [LANES-1:0]         pick;
  logic                     take;
  logic                     took_q;
  logic                     took_pair_q;
  logic                     waiting;

  // Histogram register read
  logic                     read_start;
  logic                     read_pending_q;
  logic                     read_issue;
  logic                     read_issue_q;
  logic [7:0]               read_word_q;
  logic [3:0]               read_station_q;

  // Stage 1, pair and table rows
  logic                     select_clk;
  logic [UNIT_BITS-1:0]     pair_time_selected;
  logic                     pair_mode_selected;
  logic [3:0]               station_selected;
  logic [31:0]              entry_time_selected [2];
  logic [1:0]               entry_valid_selected;
  logic                     entry_newer_selected;
  logic                     s1_valid_q;
  logic                     s1_read_q;
  logic [3:0]               s1_station_q;
  logic                     s1_mode_q;
  logic [UNIT_BITS-1:0]     s1_time_q;
  logic [31:0]              s1_entry_time_q [2];
  logic [1:0]               s1_entry_valid_q;
  logic                     s1_newer_q;

  // Stage 2, delays and matches
  logic                     match_clk;
  logic [UNIT_BITS-1:0]     reply_units;
  logic [UNIT_BITS-1:0]     difference [2];
  logic [1:0]               in_range;
  logic                     s2_valid_q;
  logic                     s2_read_q;
  logic [3:0]               s2_station_q;
  logic [1:0]               s2_match_q;
  logic [DELAY_BITS-1:0]    s2_delay_q [2];
  logic                     s2_newer_q;
  logic [TIME_FIELD_BITS-1:0] s2_time_q;

  // Stage 3, choice and bin
  logic                     choice_clk;
  logic                     pair_s2;
  logic                     matched;
  logic                     ambiguous;
  logic                     use_second;
  logic [DELAY_BITS-1:0]    delay_chosen;
  logic [12:0]              quotient;
  logic                     s3_load;
  logic                     s3_valid_q;
  logic                     s3_read_q;
  logic [3:0]               s3_station_q;
  logic [DELAY_BITS-1:0]    s3_delay_q;
  logic                     s3_ambiguous_q;
  logic [TIME_FIELD_BITS-1:0] s3_time_q;
  logic [13:0]              s3_triple_q;
  logic [23:0]              bin_product;
  logic [BIN_BITS-1:0]      bin;

  // Command issue
  logic                     issue;
  logic                     command_clk;
  logic                     cmd_valid_q;
  logic [3:0]               cmd_station_q;
  logic                     cmd_read_q;
  logic [7:0]               cmd_word_q;
  logic [1:0]               cmd_byte_q;
  logic [DELAY_BITS-1:0]    cmd_delay_q;

  // Commands in flight
  logic [ENTRY_BITS-1:0]    flight_q [FLIGHT_DEPTH];
  logic [1:0]               flight_write_q;
  logic [1:0]               flight_read_q;
  logic [ENTRY_BITS-1:0]    flight_head;
  logic                     head_read;
  logic [3:0]               head_station;
  logic [DELAY_BITS-1:0]    head_delay;
  logic                     head_ambiguous;
  logic [TIME_FIELD_BITS-1:0] head_time;

  // Return and log record
  logic                     ret_valid_q;
  logic [31:0]              ret_data_q;
  logic                     ret_not_counted_q;
  logic                     record_ready;
  logic                     record_clk;
  logic                     log_rec_valid_q;
  logic [63:0]              log_rec_q;

  // Counters and register bus
  logic [COUNTERS-1:0]      count_step;
  logic [31:0]              counter_q [COUNTERS];
  logic [9:0]               bus_word;
  logic                     own_counter;
  logic                     own_histogram;
  logic [2:0]               counter_index;
  logic                     read_answer;
  logic                     direct_answer;
  logic [31:0]              direct_data;
  logic                     rbus_ack_q;
  logic [31:0]              rbus_rdata_q;
  logic                     unused_bits;

  // ---------------------------------------------------------------------------
  // Interrogation table
  // ---------------------------------------------------------------------------
  assign event_accept  = event_valid & (event_station <= LAST_STATION);
  assign event_dropped = event_valid & (event_station > LAST_STATION);

  // A sync clears the table first, so an event in the same cycle takes entry 0.
  // Otherwise an event takes an invalid entry, or else the older one.
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      row_write[s]      = event_accept & (event_station == 4'(s));
      slot_second[s]    = ~event_sync & entry_valid_q[s][0] & (~entry_valid_q[s][1] | ~entry_newer_q[s]);
      entry_write[s][0] = row_write[s] & ~slot_second[s];
      entry_write[s][1] = row_write[s] & slot_second[s];
    end
  end

  // Background sweep, one station a cycle, so that an entry expires long
  // before the 32-bit time wraps
  always_comb begin
    sweep_time[0] = '0;
    sweep_time[1] = '0;
    for (int s = 0; s < LANES; s++) begin
      sweep_time[0] = sweep_time[0] | (entry_time_q[s][0] & {32{sweep_q[s]}});
      sweep_time[1] = sweep_time[1] | (entry_time_q[s][1] & {32{sweep_q[s]}});
    end
    for (int k = 0; k < 2; k++) begin
      sweep_age[k]     = time_pin - sweep_time[k];
      sweep_expired[k] = ~sweep_age[k][31] & (sweep_age[k] > AGE_LIMIT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= LANES'(1);
    end else begin
      sweep_q <= {sweep_q[LANES-2:0], sweep_q[LANES-1]};
    end
  end

  for (genvar s = 0; s < LANES; s++) begin : g_row

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[s] <= '0;
        entry_newer_q[s] <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (entry_write[s][k]) begin
            entry_valid_q[s][k] <= 1'b1;
          end else if (event_sync || (sweep_q[s] && sweep_expired[k])) begin
            entry_valid_q[s][k] <= 1'b0;
          end
        end
        if (row_write[s]) begin
          entry_newer_q[s] <= slot_second[s];
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic        entry_clk;
      logic [31:0] time_q;

      dme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[s][k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          time_q <= '0;
        end else begin
          time_q <= event_time;
        end
      end

      assign entry_time_q[s][k] = time_q;
    end

  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // A take is registered and pops the queue one cycle later, which the rule of
  // one take every two cycles covers. A histogram register read takes the
  // place of a pair and counts as a take.
  assign request_after = pair_valid & after_last_q;
  assign pick_after    = request_after & (~request_after + LANES'(1));
  assign pick_first    = pair_valid & (~pair_valid + LANES'(1));
  assign pick          = (|request_after) ? pick_after : pick_first;
  assign read_issue    = read_pending_q & ~took_q;
  assign take          = (|pair_valid) & ~took_q & ~read_pending_q;

  // The pair under a take is still at its queue head, but no longer waits
  assign waiting = |(pair_valid & ~take_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q       <= '0;
      after_last_q <= '1;
      took_q       <= 1'b0;
      took_pair_q  <= 1'b0;
      read_issue_q <= 1'b0;
    end else begin
      take_q       <= take ? pick : '0;
      took_q       <= take | read_issue;
      took_pair_q  <= take;
      read_issue_q <= read_issue;
      if (take) begin
        after_last_q <= ~(pick | (pick - LANES'(1)));
      end
    end
  end

  assign pair_take = take_q;

  // ---------------------------------------------------------------------------
  // Stage 1: taken pair and its table row
  // ---------------------------------------------------------------------------
  always_comb begin
    pair_time_selected      = '0;
    pair_mode_selected      = 1'b0;
    station_selected        = '0;
    entry_time_selected[0]  = '0;
    entry_time_selected[1]  = '0;
    entry_valid_selected    = '0;
    entry_newer_selected    = 1'b0;
    for (int s = 0; s < LANES; s++) begin
      pair_time_selected     = pair_time_selected | (pair_time[s] & {UNIT_BITS{take_q[s]}});
      pair_mode_selected     = pair_mode_selected | (pair_mode[s] & take_q[s]);
      station_selected       = station_selected | (4'(s) & {4{take_q[s]}});
      entry_time_selected[0] = entry_time_selected[0] | (entry_time_q[s][0] & {32{take_q[s]}});
      entry_time_selected[1] = entry_time_selected[1] | (entry_time_q[s][1] & {32{take_q[s]}});
      entry_valid_selected   = entry_valid_selected | (entry_valid_q[s] & {2{take_q[s]}});
      entry_newer_selected   = entry_newer_selected | (entry_newer_q[s] & take_q[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_read_q  <= 1'b0;
    end else begin
      s1_valid_q <= took_pair_q | read_issue_q;
      s1_read_q  <= read_issue_q;
    end
  end

  dme_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (took_pair_q | read_issue_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_station_q     <= '0;
      s1_mode_q        <= 1'b0;
      s1_time_q        <= '0;
      s1_entry_time_q  <= '{default: '0};
      s1_entry_valid_q <= '0;
      s1_newer_q       <= 1'b0;
    end else begin
      s1_station_q     <= read_issue_q ? read_station_q : station_selected;
      s1_mode_q        <= pair_mode_selected;
      s1_time_q        <= pair_time_selected;
      s1_entry_time_q  <= entry_time_selected;
      s1_entry_valid_q <= entry_valid_selected;
      s1_newer_q       <= entry_newer_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: delay against each entry
  // ---------------------------------------------------------------------------
  assign reply_units = s1_mode_q ? DELAY_Y : DELAY_X;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      difference[k] = s1_time_q - {s1_entry_time_q[k], 1'b0} - reply_units;
      in_range[k]   = s1_entry_valid_q[k] & (difference[k] < RANGE_LIMIT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_read_q  <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_read_q  <= s1_read_q;
    end
  end

  dme_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_station_q <= '0;
      s2_match_q   <= '0;
      s2_delay_q   <= '{default: '0};
      s2_newer_q   <= 1'b0;
      s2_time_q    <= '0;
    end else begin
      s2_station_q  <= s1_station_q;
      s2_match_q    <= in_range;
      s2_delay_q[0] <= difference[0][DELAY_BITS-1:0];
      s2_delay_q[1] <= difference[1][DELAY_BITS-1:0];
      s2_newer_q    <= s1_newer_q;
      s2_time_q     <= s1_time_q[UNIT_BITS-1:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: entry choice, counts and first half of the bin
  // ---------------------------------------------------------------------------
  // bin = floor(d / 1280) = floor(q / 5) with q = floor(d / 256) below 5,120.
  // floor(q / 5) = floor(q * 6554 / 2^15) holds exactly in that range, and
  // q * 6554 / 2 = 3q * 1092 + q, so 3q is formed here and the rest below.
  assign pair_s2      = s2_valid_q & ~s2_read_q;
  assign matched      = |s2_match_q;
  assign ambiguous    = &s2_match_q;
  assign use_second   = ambiguous ? s2_newer_q : s2_match_q[1];
  assign delay_chosen = use_second ? s2_delay_q[1] : s2_delay_q[0];
  assign quotient     = delay_chosen[DELAY_BITS-1:8];
  assign s3_load      = s2_valid_q & (s2_read_q | matched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s3_load | (s3_valid_q & ~issue);
    end
  end

  // Pairs are two cycles apart, so stage 3 has issued before it loads again
  stage3_free: assert property (@(posedge clk) s3_load |-> (!s3_valid_q || issue));

  dme_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_read_q      <= 1'b0;
      s3_station_q   <= '0;
      s3_delay_q     <= '0;
      s3_ambiguous_q <= 1'b0;
      s3_time_q      <= '0;
      s3_triple_q    <= '0;
    end else begin
      s3_read_q      <= s2_read_q;
      s3_station_q   <= s2_station_q;
      s3_delay_q     <= delay_chosen;
      s3_ambiguous_q <= ambiguous;
      s3_time_q      <= s2_time_q;
      s3_triple_q    <= {quotient, 1'b0} + {1'b0, quotient};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: bin and command issue
  // ---------------------------------------------------------------------------
  // Commands leave in read slots and reach the banks in write slots. Stage 3
  // waits one cycle when it fills in the wrong slot.
  assign bin_product = {s3_triple_q, 10'd0} + {4'd0, s3_triple_q, 6'd0} + {8'd0, s3_triple_q, 2'd0} + {11'd0, s3_delay_q[DELAY_BITS-1:8]};
  assign bin         = bin_product[23:14];
  assign issue       = s3_valid_q & phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= issue;
    end
  end

  dme_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_station_q <= '0;
      cmd_read_q    <= 1'b0;
      cmd_word_q    <= '0;
      cmd_byte_q    <= '0;
      cmd_delay_q   <= '0;
    end else begin
      cmd_station_q <= s3_station_q;
      cmd_read_q    <= s3_read_q;
      cmd_word_q    <= s3_read_q ? read_word_q : bin[BIN_BITS-1:2];
      cmd_byte_q    <= bin[1:0];
      cmd_delay_q   <= s3_delay_q;
    end
  end

  assign hist_cmd_valid   = cmd_valid_q;
  assign hist_cmd_station = cmd_station_q;
  assign hist_cmd_read    = cmd_read_q;
  assign hist_cmd_word    = cmd_word_q;
  assign hist_cmd_byte    = cmd_byte_q;
  assign hist_cmd_delay   = cmd_delay_q;

  // ---------------------------------------------------------------------------
  // Commands in flight
  // ---------------------------------------------------------------------------
  // The bank return comes back six edges after the issue and commands are two
  // cycles apart, so three entries cover the round trip.
  for (genvar i = 0; i < FLIGHT_DEPTH; i++) begin : g_flight
    logic                  flight_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    dme_clock_gate u_flight_gate (
      .clk         (clk),
      .enable      (issue && (flight_write_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (flight_clk)
    );

    always_ff @(posedge flight_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {s3_read_q, s3_station_q, s3_delay_q, s3_ambiguous_q, s3_time_q};
      end
    end

    assign flight_q[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write_q <= '0;
      flight_read_q  <= '0;
    end else begin
      if (issue) begin
        flight_write_q <= (flight_write_q == 2'(FLIGHT_DEPTH - 1)) ? 2'd0 : flight_write_q + 2'd1;
      end
      if (ret_valid_q) begin
        flight_read_q <= (flight_read_q == 2'(FLIGHT_DEPTH - 1)) ? 2'd0 : flight_read_q + 2'd1;
      end
    end
  end

  always_comb begin
    flight_head = flight_q[0];
    for (int i = 1; i < FLIGHT_DEPTH; i++) begin
      if (flight_read_q == 2'(i)) begin
        flight_head = flight_q[i];
      end
    end
  end

  assign {head_read, head_station, head_delay, head_ambiguous, head_time} = flight_head;

  // ---------------------------------------------------------------------------
  // Return and log record
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q       <= 1'b0;
      ret_data_q        <= '0;
      ret_not_counted_q <= 1'b0;
    end else begin
      ret_valid_q       <= hist_ret_valid;
      ret_data_q        <= hist_ret_data;
      ret_not_counted_q <= hist_ret_not_counted;
    end
  end

  assign record_ready = ret_valid_q & ~head_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_rec_valid_q <= 1'b0;
    end else begin
      log_rec_valid_q <= record_ready;
    end
  end

  dme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_ready),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // The bank returns count 0 for an increment that a clear dropped
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_rec_q <= '0;
    end else begin
      log_rec_q <= {RECORD_REPLY, head_station, head_delay, ret_data_q[7:0], head_ambiguous, ret_not_counted_q, head_time};
    end
  end

  assign log_rec_valid = log_rec_valid_q;
  assign log_rec       = log_rec_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A take always falls in a waiting cycle, so WAIT_PAIRS steps with it
  assign count_step[CNT_TAKEN]        = take;
  assign count_step[CNT_MATCHED]      = pair_s2 & matched;
  assign count_step[CNT_UNMATCHED]    = pair_s2 & ~matched;
  assign count_step[CNT_AMBIGUOUS]    = pair_s2 & ambiguous;
  assign count_step[CNT_NOT_COUNTED]  = ret_valid_q & ret_not_counted_q;
  assign count_step[CNT_WAIT_CYCLES]  = waiting;
  assign count_step[CNT_WAIT_PAIRS]   = take & waiting;
  assign count_step[CNT_INTG_DROPPED] = event_dropped;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    dme_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (count_step[c] | counter_clear),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (counter_clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter_q[c] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  // Counters at 0x020 to 0x038 and 0x040, histogram window at 0x800 to 0xBFC.
  // A window read of a station at or above LANES reads 0 without a command.
  assign bus_word      = rbus_addr[11:2];
  assign own_counter   = ((bus_word >= REG_PAIRS_TAKEN[11:2]) & (bus_word <= REG_WAIT_PAIRS[11:2])) | (bus_word == REG_INTG_DROPPED[11:2]);
  assign own_histogram = rbus_addr[11:10] == REG_HIST_BASE[11:10];
  assign counter_index = (bus_word == REG_INTG_DROPPED[11:2]) ? 3'(CNT_INTG_DROPPED) : bus_word[2:0];
  assign read_start    = rbus_req & ~rbus_write & own_histogram & (hist_station <= LAST_STATION);
  assign direct_answer = rbus_req & (own_counter | own_histogram) & ~read_start;
  assign direct_data   = (~rbus_write & own_counter) ? counter_q[counter_index] : 32'd0;
  assign read_answer   = ret_valid_q & head_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_word_q    <= '0;
      read_station_q <= '0;
    end else begin
      if (read_start) begin
        read_pending_q <= 1'b1;
        read_word_q    <= rbus_addr[9:2];
        read_station_q <= hist_station;
      end else if (read_issue) begin
        read_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack_q   <= 1'b0;
      rbus_rdata_q <= '0;
    end else begin
      rbus_ack_q <= direct_answer | read_answer;
      if (direct_answer) begin
        rbus_rdata_q <= direct_data;
      end else if (read_answer) begin
        rbus_rdata_q <= ret_data_q;
      end else begin
        rbus_rdata_q <= '0;
      end
    end
  end

  // No register of the engine is writable, and the bin drops the low bits
  assign unused_bits = ^{rbus_wdata, rbus_addr[1:0], bin_product[13:0]};

  assign rbus_ack   = rbus_ack_q;
  assign rbus_rdata = rbus_rdata_q;

endmodule
