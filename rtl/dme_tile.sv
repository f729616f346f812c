// -----------------------------------------------------------------------------
// dme_tile.sv : one station tile
// -----------------------------------------------------------------------------

module dme_tile
  import dme_pkg::*;
#(
  parameter int unsigned STATION = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tick,

  // Sample bus
  input  logic                    smp_bus_valid,
  input  logic [4:0]              smp_bus_channel,
  input  logic [11:0]             smp_bus_i,
  input  logic [11:0]             smp_bus_q,
  input  logic [31:0]             smp_bus_time,

  // Pair queue head
  output logic                    pair_valid,
  output logic [UNIT_BITS-1:0]    pair_time,
  output logic                    pair_mode,
  input  logic                    pair_take,

  // Replies from the histogram bank
  input  logic                    reply_valid,
  input  logic [DELAY_BITS-1:0]   reply_delay,
  input  logic [7:0]              reply_count,

  // Histogram clear
  output logic                    clear_request,
  input  logic                    clearing,

  // Held report
  output logic                    report_valid,
  output logic [63:0]             report_data,
  input  logic                    report_take,

  // Register bus
  input  logic                    rbus_req,
  input  logic                    rbus_write,
  input  logic [11:0]             rbus_addr,
  input  logic [31:0]             rbus_wdata,
  output logic                    rbus_ack,
  output logic [31:0]             rbus_rdata,

  // Bearing selection and events to the correlator
  input  logic                    run_clear,
  input  logic [3:0]              bearing_station,
  input  logic                    bearing_enable,
  output logic [1:0]              event_kind,
  output logic [33:0]             event_data
);


  logic                                 enable;
  logic                                 mode;
  logic [CHANNEL_BITS-1:0]              channel;
  logic [ENVELOPE_BITS-1:0]             threshold;
  logic [7:0]                           acq_count;
  logic [15:0]                          gate;
  logic [15:0]                          memory_ticks;
  logic [15:0]                          report_ticks;
  logic                                 clear_command;

  logic                                 take;
  logic                                 rotate;
  logic [10:0][SAMPLE_BITS-1:0]         near_i;
  logic [10:0][SAMPLE_BITS-1:0]         near_q;
  logic [SAMPLE_BITS-1:0]               far_i;
  logic [SAMPLE_BITS-1:0]               far_q;
  logic [4:0]                           window_fill;
  logic [TIME_BITS-1:0]                 sample_time;
  logic                                 sample_mode;
  logic                                 sample_first;

  logic                                 filter_valid;
  logic [FILTER_BITS-1:0]               filter_i;
  logic [FILTER_BITS-1:0]               filter_q;

  logic                                 envelope_valid;
  logic [ENVELOPE_BITS-1:0]             envelope;

  logic                                 pulse_valid;
  logic [UNIT_BITS-1:0]                 pulse_time;
  logic [15:0]                          pulse_distance;
  logic                                 pulse_near;
  logic                                 pulse_first;

  logic [1:0]                           track_state;
  logic [23:0]                          range_value;
  logic [15:0]                          rate_value;
  logic [15:0]                          pulse_count;
  logic [15:0]                          pair_count;
  logic [15:0]                          drop_count;
  logic [15:0]                          overrun_count;

  logic [11:0]                          pulse_peak;
  logic                                 bursts;
  logic                                 mode_change;
  logic                                 burst_clear;
  logic                                 reference_valid;
  logic                                 reference_main;
  logic [21:0]                          reference_time;

  // ---------------------------------------------------------------------------
  // Pulse path
  // ---------------------------------------------------------------------------
  dme_sample_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .mode            (mode),
    .channel         (channel),
    .smp_bus_valid   (smp_bus_valid),
    .smp_bus_channel (smp_bus_channel),
    .smp_bus_i       (smp_bus_i),
    .smp_bus_q       (smp_bus_q),
    .smp_bus_time    (smp_bus_time),
    .rotate          (rotate),
    .take            (take),
    .near_i          (near_i),
    .near_q          (near_q),
    .far_i           (far_i),
    .far_q           (far_q),
    .window_fill     (window_fill),
    .sample_time     (sample_time),
    .sample_mode     (sample_mode),
    .sample_first    (sample_first)
  );

  dme_matched_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (take),
    .near_i      (near_i),
    .near_q      (near_q),
    .far_i       (far_i),
    .far_q       (far_q),
    .window_fill (window_fill),
    .rotate      (rotate),
    .out_valid   (filter_valid),
    .out_i       (filter_i),
    .out_q       (filter_q)
  );

  dme_envelope u_envelope (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (filter_valid),
    .in_i      (filter_i),
    .in_q      (filter_q),
    .out_valid (envelope_valid),
    .envelope  (envelope)
  );

  dme_edge_timer u_edge_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .envelope_valid (envelope_valid),
    .envelope       (envelope),
    .sample_time    (sample_time),
    .sample_first   (sample_first),
    .pulse_valid    (pulse_valid),
    .pulse_time     (pulse_time),
    .pulse_distance (pulse_distance),
    .pulse_near     (pulse_near),
    .pulse_first    (pulse_first),
    .pulse_count    (pulse_count),
    .pulse_peak     (pulse_peak)
  );

  dme_pair_decoder u_pair_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mode            (sample_mode),
    .pulse_valid     (pulse_valid),
    .pulse_time      (pulse_time),
    .pulse_distance  (pulse_distance),
    .pulse_near      (pulse_near),
    .pulse_first     (pulse_first),
    .pair_valid      (pair_valid),
    .pair_time       (pair_time),
    .pair_mode       (pair_mode),
    .pair_take       (pair_take),
    .pair_count      (pair_count),
    .drop_count      (drop_count),
    .burst_active    (enable & bursts),
    .burst_mode      (mode),
    .burst_clear     (burst_clear),
    .reference_valid (reference_valid),
    .reference_main  (reference_main),
    .reference_time  (reference_time)
  );

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  dme_tracker #(
    .STATION (STATION)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .acq_count     (acq_count),
    .gate          (gate),
    .memory_ticks  (memory_ticks),
    .report_ticks  (report_ticks),
    .clear_command (clear_command),
    .reply_valid   (reply_valid),
    .reply_delay   (reply_delay),
    .reply_count   (reply_count),
    .clear_request (clear_request),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_take   (report_take),
    .track_state   (track_state),
    .range_value   (range_value),
    .rate_value    (rate_value),
    .overrun_count (overrun_count)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  dme_tile_regs #(
    .STATION (STATION)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rbus_req        (rbus_req),
    .rbus_write      (rbus_write),
    .rbus_addr       (rbus_addr),
    .rbus_wdata      (rbus_wdata),
    .rbus_ack        (rbus_ack),
    .rbus_rdata      (rbus_rdata),
    .enable          (enable),
    .mode            (mode),
    .channel         (channel),
    .threshold       (threshold),
    .acq_count       (acq_count),
    .gate            (gate),
    .memory_ticks    (memory_ticks),
    .report_ticks    (report_ticks),
    .clear_command   (clear_command),
    .track_state     (track_state),
    .clearing        (clearing),
    .pulse_count     (pulse_count),
    .pair_count      (pair_count),
    .drop_count      (drop_count),
    .overrun_count   (overrun_count),
    .range_value     (range_value),
    .rate_value      (rate_value),
    .bursts          (bursts),
    .mode_change     (mode_change),
    .reference_found (reference_valid)
  );

  // ---------------------------------------------------------------------------
  // Events to the bearing correlator
  // ---------------------------------------------------------------------------
  // Only the selected tile sends, and its word is ORed with the zeros of the
  // other tiles on the way to the spine. The pulse time, peak and group
  // start stay in their registers for at least 96 cycles, so the word is
  // gated from them behind the registered kind and needs no copy. A pulse
  // and the group that it completes leave in consecutive cycles.
  if (TACAN) begin : g_forward
    logic        clear_q;
    logic        selected;
    logic        send_pulse;
    logic        send_reference;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_q        <= 1'b0;
        selected       <= 1'b0;
        send_pulse     <= 1'b0;
        send_reference <= 1'b0;
      end else begin
        clear_q        <= run_clear;
        selected       <= bearing_enable & (bearing_station == 4'(STATION));
        send_pulse     <= selected & pulse_valid;
        send_reference <= selected & reference_valid;
      end
    end

    assign burst_clear = clear_q | mode_change;
    assign event_kind  = {send_reference, send_pulse | (send_reference & ~reference_main)};
    assign event_data  = ({34{send_pulse}} & {pulse_time[29:8], pulse_peak}) |
                         ({34{send_reference}} & {reference_time, 11'd0, mode});
  end else begin : g_no_forward
    assign burst_clear = 1'b0;
    assign event_kind  = '0;
    assign event_data  = '0;
  end

endmodule
