// -----------------------------------------------------------------------------
// dme_tracker.sv : range tracker and held report
// -----------------------------------------------------------------------------

module dme_tracker
  import dme_pkg::*;
#(
  parameter int unsigned STATION = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                tick,

  // Settings
  input  logic [7:0]                          acq_count,
  input  logic [15:0]                         gate,
  input  logic [15:0]                         memory_ticks,
  input  logic [15:0]                         report_ticks,
  input  logic                                clear_command,

  // Replies from the histogram bank
  input  logic                                reply_valid,
  input  logic [DELAY_BITS-1:0]               reply_delay,
  input  logic [7:0]                          reply_count,

  // Histogram clear
  output logic                                clear_request,

  // Held report
  output logic                                report_valid,
  output logic [63:0]                         report_data,
  input  logic                                report_take,

  // Status
  output logic [1:0]                          track_state,
  output logic [23:0]                         range_value,
  output logic [15:0]                         rate_value,
  output logic [15:0]                         overrun_count
);

  localparam int unsigned RANGE_BITS = 29;
  localparam int unsigned RATE_BITS  = 24;
  localparam int unsigned ERROR_BITS = DELAY_BITS + 1;

  localparam logic [10:0] REPLIES_FULL = 11'h7FF;
  localparam logic [15:0] SILENCE_FULL = 16'hFFFF;

  logic                                       gated_clk;
  logic                                       report_clk;
  logic [RANGE_BITS-1:0]                      range_q;
  logic [RATE_BITS-1:0]                       rate_q;
  logic [15:0]                                silence;
  logic [15:0]                                report_timer;
  logic [10:0]                                replies;
  logic                                       tick_pending;
  logic                                       tick_apply;

  logic [ERROR_BITS:0]                        track_delay;
  logic [ERROR_BITS:0]                        above_low;
  logic [ERROR_BITS:0]                        below_high;
  logic                                       in_gate;
  logic [RANGE_BITS-1:0]                      follow_range;
  logic [RATE_BITS-1:0]                       follow_rate;
  logic                                       acquire;
  logic                                       follow;

  logic                                       tracking;
  logic [RANGE_BITS-1:0]                      advanced_range;
  logic [15:0]                                next_silence;
  logic [15:0]                                next_timer;
  logic                                       lost;
  logic                                       enter_memory;
  logic                                       report_due;
  logic [1:0]                                 tick_state;
  logic                                       rate_fits;
  logic [15:0]                                rate_saturated;

  logic                                       new_report;
  logic                                       new_lost;
  logic [1:0]                                 new_state;
  logic [23:0]                                new_range;
  logic [15:0]                                new_rate;
  logic [10:0]                                new_replies;

  logic                                       held_lost;
  logic [1:0]                                 held_state;
  logic [23:0]                                held_range;
  logic [15:0]                                held_rate;
  logic [10:0]                                held_replies;

  // ---------------------------------------------------------------------------
  // Event order
  // ---------------------------------------------------------------------------
  // A tick that meets a reply waits one cycle, so the reply is applied first.
  // Replies of one station are at least two cycles apart.
  assign tick_apply = (tick | tick_pending) & ~reply_valid;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (reply_valid | tick | tick_pending | report_take | clear_command | clear_request),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Reply
  // ---------------------------------------------------------------------------
  // The gate test and both updates are written as three-input sums of the
  // delay and the tracked delay. Forming the error first puts two carry
  // chains in series, which does not fit the cycle.
  assign track_delay  = {2'b00, range_q[RANGE_BITS-1:8]};
  assign above_low    = {2'b00, reply_delay} - track_delay + {7'd0, gate};
  assign below_high   = {7'd0, gate} - {2'b00, reply_delay} + track_delay;
  assign in_gate      = ~above_low[ERROR_BITS] & ~below_high[ERROR_BITS];
  assign follow_range = range_q + {2'b00, reply_delay, 6'd0} - {2'b00, range_q[RANGE_BITS-1:8], 6'd0};
  assign follow_rate  = rate_q + {3'b000, reply_delay} - {3'b000, range_q[RANGE_BITS-1:8]};

  assign acquire = reply_valid & (track_state == TRACK_SEARCH) & (reply_count >= acq_count);
  assign follow  = reply_valid & (track_state != TRACK_SEARCH) & in_gate;

  // ---------------------------------------------------------------------------
  // Tick
  // ---------------------------------------------------------------------------
  assign tracking       = tick_apply & (track_state != TRACK_SEARCH);
  assign advanced_range = range_q + {{(RANGE_BITS - RATE_BITS){rate_q[RATE_BITS-1]}}, rate_q};
  assign next_silence   = (silence == SILENCE_FULL) ? silence : (silence + 16'd1);
  assign next_timer     = report_timer + 16'd1;
  assign lost           = next_silence >= memory_ticks;
  assign enter_memory   = (track_state == TRACK_LOCKED) && (next_silence >= 16'(MEMORY_START));
  assign report_due     = next_timer >= report_ticks;
  assign tick_state     = enter_memory ? TRACK_MEMORY : track_state;

  // ---------------------------------------------------------------------------
  // Track state
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_state  <= TRACK_SEARCH;
      range_q      <= '0;
      rate_q       <= '0;
      silence      <= '0;
      report_timer <= '0;
      replies      <= '0;
      tick_pending <= 1'b0;
    end else begin
      tick_pending <= (tick | tick_pending) & reply_valid;
      if (acquire) begin
        track_state  <= TRACK_LOCKED;
        range_q      <= {reply_delay, 8'd0};
        rate_q       <= '0;
        silence      <= '0;
        report_timer <= '0;
        replies      <= 11'd1;
      end else if (follow) begin
        track_state  <= TRACK_LOCKED;
        range_q      <= follow_range;
        rate_q       <= follow_rate;
        silence      <= '0;
        if (replies != REPLIES_FULL) begin
          replies <= replies + 11'd1;
        end
      end else if (tracking) begin
        range_q      <= advanced_range;
        silence      <= next_silence;
        report_timer <= next_timer;
        if (lost) begin
          track_state <= TRACK_SEARCH;
        end else begin
          track_state <= tick_state;
          if (report_due) begin
            report_timer <= '0;
            replies      <= '0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------
  assign rate_fits      = (rate_q[RATE_BITS-1:15] == '0) || (rate_q[RATE_BITS-1:15] == '1);
  assign rate_saturated = rate_fits ? rate_q[15:0] : {rate_q[RATE_BITS-1], {15{~rate_q[RATE_BITS-1]}}};

  assign new_report  = acquire | (tracking & (lost | report_due));
  assign new_lost    = ~acquire & lost;
  assign new_state   = acquire ? TRACK_LOCKED : (lost ? TRACK_SEARCH : tick_state);
  assign new_range   = acquire ? {reply_delay, 3'd0} : advanced_range[RANGE_BITS-1:5];
  assign new_rate    = acquire ? 16'd0 : rate_saturated;
  assign new_replies = acquire ? 11'd1 : replies;

  dme_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (new_report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid  <= 1'b0;
      overrun_count <= '0;
      clear_request <= 1'b0;
    end else begin
      report_valid  <= new_report | (report_valid & ~report_take);
      clear_request <= (tracking & lost) | clear_command;
      if (new_report && report_valid && !report_take) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lost    <= 1'b0;
      held_state   <= TRACK_SEARCH;
      held_range   <= '0;
      held_rate    <= '0;
      held_replies <= '0;
    end else begin
      held_lost    <= new_lost;
      held_state   <= new_state;
      held_range   <= new_range;
      held_rate    <= new_rate;
      held_replies <= new_replies;
    end
  end

  assign report_data = {held_lost ? RECORD_LOST : RECORD_RANGE, 4'(STATION), held_state, 3'b000,
                        held_range, held_rate, held_replies};

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign range_value = range_q[RANGE_BITS-1:5];
  assign rate_value  = rate_saturated;

endmodule
