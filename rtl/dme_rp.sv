// -----------------------------------------------------------------------------
// dme_rp.sv : DME reply processor, top level
// -----------------------------------------------------------------------------

module dme_rp
  import dme_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Sample ingress
  input  logic        smp_valid,
  input  logic [4:0]  smp_channel,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // Interrogation events
  input  logic        intg_valid,
  input  logic [3:0]  intg_station,
  input  logic [31:0] intg_time,
  output logic        intg_ready,
  input  logic        intg_sync,

  // Reports
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  // Log readout
  output logic        log_valid,
  output logic        log_last,
  output logic [63:0] log_data,
  input  logic        log_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;

  dme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dme_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Regional core resets
  // Each region releases its own reset two edges after the core reset, so
  // that no release has to cross the die within one cycle. Every region has
  // the same depth, so all core flops still leave reset at one edge.
  logic                 south_rst_n;
  logic                 engine_rst_n;
  logic                 north_rst_n;
  logic [LANES-1:0]     lane_rst_n;

  dme_reset_sync u_south_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (south_rst_n)
  );

  dme_reset_sync u_engine_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (engine_rst_n)
  );

  dme_reset_sync u_north_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (north_rst_n)
  );

  for (genvar s = 0; s < LANES; s++) begin : g_lane_reset
    dme_reset_sync u_lane_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // Time base
  logic [31:0]                        time_pin;
  logic                               sync_pin;
  logic                               tick;
  logic                               phase;

  // Sample bus
  logic                               smp_bus_valid;
  logic [4:0]                         smp_bus_channel;
  logic [11:0]                        smp_bus_i;
  logic [11:0]                        smp_bus_q;
  logic [31:0]                        smp_bus_time;

  // Events
  logic                               event_valid;
  logic [3:0]                         event_station;
  logic [31:0]                        event_time;
  logic                               event_sync;

  // Pairs
  logic [LANES-1:0]                   pair_valid;
  logic [LANES-1:0][UNIT_BITS-1:0]    pair_time;
  logic [LANES-1:0]                   pair_mode;
  logic [LANES-1:0]                   pair_take;

  // Histogram commands and returns
  logic                               hist_cmd_valid;
  logic [3:0]                         hist_cmd_station;
  logic                               hist_cmd_read;
  logic [7:0]                         hist_cmd_word;
  logic [1:0]                         hist_cmd_byte;
  logic [DELAY_BITS-1:0]              hist_cmd_delay;
  logic [LANES-1:0]                   bank_ret_valid;
  logic [LANES-1:0][31:0]             bank_ret_data;
  logic [LANES-1:0]                   bank_ret_not_counted;
  logic                               hist_ret_valid;
  logic [31:0]                        hist_ret_data;
  logic                               hist_ret_not_counted;

  // Bank to tile
  logic [LANES-1:0]                   reply_valid;
  logic [LANES-1:0][DELAY_BITS-1:0]   reply_delay;
  logic [LANES-1:0][7:0]              reply_count;
  logic [LANES-1:0]                   clear_request;
  logic [LANES-1:0]                   clearing;

  // Reports
  logic [LANES-1:0]                   report_valid;
  logic [LANES-1:0][63:0]             report_data;
  logic [LANES-1:0]                   report_take;

  // Bearing
  logic                               run_clear;
  logic [3:0]                         bearing_station;
  logic                               bearing_enable;
  logic                               bearing_select_write;
  logic [LANES-1:0][1:0]              tile_event_kind;
  logic [LANES-1:0][33:0]             tile_event_data;
  logic                               bearing_valid;
  logic [63:0]                        bearing_data;
  logic                               bearing_take;
  logic                               bearing_rbus_ack;
  logic [31:0]                        bearing_rbus_rdata;

  // Log records
  logic                               log_rec_valid;
  logic [63:0]                        log_rec;

  // Register access
  logic                               bus_req;
  logic                               bus_write;
  logic [11:0]                        bus_addr;
  logic [31:0]                        bus_wdata;
  logic                               bus_ack;
  logic [31:0]                        bus_rdata;
  logic                               rbus_req;
  logic                               rbus_write;
  logic [11:0]                        rbus_addr;
  logic [31:0]                        rbus_wdata;
  logic                               rbus_ack;
  logic [31:0]                        rbus_rdata;
  logic [LANES-1:0]                   tile_rbus_ack;
  logic [LANES-1:0][31:0]             tile_rbus_rdata;
  logic                               assoc_rbus_ack;
  logic [31:0]                        assoc_rbus_rdata;
  logic                               log_rbus_ack;
  logic [31:0]                        log_rbus_rdata;

  // Global settings
  logic                               log_enable;
  logic [15:0]                        log_flush;
  logic [3:0]                         hist_station;
  logic [19:0]                        tick_period;
  logic                               tick_restart;
  logic                               counter_clear;
  logic                               page_held;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  dme_timebase u_timebase (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .sync_pin     (sync_pin),
    .tick_period  (tick_period),
    .tick_restart (tick_restart),
    .time_pin     (time_pin),
    .tick         (tick),
    .phase        (phase)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  dme_ingress u_ingress (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .smp_valid       (smp_valid),
    .smp_channel     (smp_channel),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .intg_valid      (intg_valid),
    .intg_station    (intg_station),
    .intg_time       (intg_time),
    .intg_ready      (intg_ready),
    .intg_sync       (intg_sync),
    .time_pin        (time_pin),
    .sync_pin        (sync_pin),
    .smp_bus_valid   (smp_bus_valid),
    .smp_bus_channel (smp_bus_channel),
    .smp_bus_i       (smp_bus_i),
    .smp_bus_q       (smp_bus_q),
    .smp_bus_time    (smp_bus_time),
    .event_valid     (event_valid),
    .event_station   (event_station),
    .event_time      (event_time),
    .event_sync      (event_sync)
  );

  // ---------------------------------------------------------------------------
  // Station lanes
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < LANES; s++) begin : g_lane

    dme_tile #(
      .STATION (s)
    ) u_tile (
      .clk             (clk),
      .rst_n           (lane_rst_n[s]),
      .scan_en         (scan_en),
      .tick            (tick),
      .smp_bus_valid   (smp_bus_valid),
      .smp_bus_channel (smp_bus_channel),
      .smp_bus_i       (smp_bus_i),
      .smp_bus_q       (smp_bus_q),
      .smp_bus_time    (smp_bus_time),
      .pair_valid      (pair_valid[s]),
      .pair_time       (pair_time[s]),
      .pair_mode       (pair_mode[s]),
      .pair_take       (pair_take[s]),
      .reply_valid     (reply_valid[s]),
      .reply_delay     (reply_delay[s]),
      .reply_count     (reply_count[s]),
      .clear_request   (clear_request[s]),
      .clearing        (clearing[s]),
      .report_valid    (report_valid[s]),
      .report_data     (report_data[s]),
      .report_take     (report_take[s]),
      .rbus_req        (rbus_req),
      .rbus_write      (rbus_write),
      .rbus_addr       (rbus_addr),
      .rbus_wdata      (rbus_wdata),
      .rbus_ack        (tile_rbus_ack[s]),
      .rbus_rdata      (tile_rbus_rdata[s]),
      .run_clear       (run_clear),
      .bearing_station (bearing_station),
      .bearing_enable  (bearing_enable),
      .event_kind      (tile_event_kind[s]),
      .event_data      (tile_event_data[s])
    );

    dme_hist_bank #(
      .STATION (s)
    ) u_bank (
      .clk             (clk),
      .rst_n           (lane_rst_n[s]),
      .scan_en         (scan_en),
      .phase           (phase),
      .cmd_valid       (hist_cmd_valid),
      .cmd_station     (hist_cmd_station),
      .cmd_read        (hist_cmd_read),
      .cmd_word        (hist_cmd_word),
      .cmd_byte        (hist_cmd_byte),
      .cmd_delay       (hist_cmd_delay),
      .ret_valid       (bank_ret_valid[s]),
      .ret_data        (bank_ret_data[s]),
      .ret_not_counted (bank_ret_not_counted[s]),
      .reply_valid     (reply_valid[s]),
      .reply_delay     (reply_delay[s]),
      .reply_count     (reply_count[s]),
      .clear_request   (clear_request[s]),
      .clearing        (clearing[s])
    );

  end

  // ---------------------------------------------------------------------------
  // Returns
  // ---------------------------------------------------------------------------

  // Every bank and unit returns zero when idle, so the returns are ORed
  always_comb begin
    hist_ret_valid       = 1'b0;
    hist_ret_data        = '0;
    hist_ret_not_counted = 1'b0;
    rbus_ack             = assoc_rbus_ack | log_rbus_ack | bearing_rbus_ack;
    rbus_rdata           = assoc_rbus_rdata | log_rbus_rdata | bearing_rbus_rdata;
    for (int s = 0; s < LANES; s++) begin
      hist_ret_valid       = hist_ret_valid | bank_ret_valid[s];
      hist_ret_data        = hist_ret_data | bank_ret_data[s];
      hist_ret_not_counted = hist_ret_not_counted | bank_ret_not_counted[s];
      rbus_ack             = rbus_ack | tile_rbus_ack[s];
      rbus_rdata           = rbus_rdata | tile_rbus_rdata[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Association engine
  // ---------------------------------------------------------------------------

  dme_assoc u_assoc (
    .clk                  (clk),
    .rst_n                (engine_rst_n),
    .scan_en              (scan_en),
    .time_pin             (time_pin),
    .phase                (phase),
    .event_valid          (event_valid),
    .event_station        (event_station),
    .event_time           (event_time),
    .event_sync           (event_sync),
    .pair_valid           (pair_valid),
    .pair_time            (pair_time),
    .pair_mode            (pair_mode),
    .pair_take            (pair_take),
    .hist_cmd_valid       (hist_cmd_valid),
    .hist_cmd_station     (hist_cmd_station),
    .hist_cmd_read        (hist_cmd_read),
    .hist_cmd_word        (hist_cmd_word),
    .hist_cmd_byte        (hist_cmd_byte),
    .hist_cmd_delay       (hist_cmd_delay),
    .hist_ret_valid       (hist_ret_valid),
    .hist_ret_data        (hist_ret_data),
    .hist_ret_not_counted (hist_ret_not_counted),
    .log_rec_valid        (log_rec_valid),
    .log_rec              (log_rec),
    .hist_station         (hist_station),
    .counter_clear        (counter_clear),
    .rbus_req             (rbus_req),
    .rbus_write           (rbus_write),
    .rbus_addr            (rbus_addr),
    .rbus_wdata           (rbus_wdata),
    .rbus_ack             (assoc_rbus_ack),
    .rbus_rdata           (assoc_rbus_rdata)
  );

  // ---------------------------------------------------------------------------
  // Log
  // ---------------------------------------------------------------------------

  dme_log u_log (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .log_rec_valid (log_rec_valid),
    .log_rec       (log_rec),
    .log_valid     (log_valid),
    .log_last      (log_last),
    .log_data      (log_data),
    .log_ready     (log_ready),
    .log_enable    (log_enable),
    .log_flush     (log_flush),
    .counter_clear (counter_clear),
    .page_held     (page_held),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (log_rbus_ack),
    .rbus_rdata    (log_rbus_rdata)
  );

  // ---------------------------------------------------------------------------
  // Report stream
  // ---------------------------------------------------------------------------

  dme_report_arb u_report_arb (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_take   (report_take),
    .bearing_valid (bearing_valid),
    .bearing_data  (bearing_data),
    .bearing_take  (bearing_take),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

  // ---------------------------------------------------------------------------
  // Bearing correlator
  // ---------------------------------------------------------------------------

  if (TACAN) begin : g_bearing

    logic              sync_spine;
    logic              clear_spine;
    logic [1:0]        event_kind;
    logic [33:0]       event_data;

    // The sync and the clear of the reference runs are registered once in
    // the spine and once in each tile
    always_ff @(posedge clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        sync_spine  <= 1'b0;
        clear_spine <= 1'b0;
      end else begin
        sync_spine  <= event_sync;
        clear_spine <= event_sync | bearing_select_write;
      end
    end

    assign run_clear = clear_spine;

    // Event chains
    // The tiles of each macro column pass their words north along their
    // stripes, one register a tile, as the floorplan stacks them. The west
    // chain ends at the far side of the spine from the correlator over the
    // east column, so it crosses the north spine through one more register.
    localparam int unsigned WEST_LANES = (LANES + 1) / 2;

    logic [LANES-1:0][1:0]  chain_kind;
    logic [LANES-1:0][33:0] chain_data;
    logic [1:0]             hop_kind;
    logic [33:0]            hop_data;

    for (genvar s = 0; s < LANES; s++) begin : g_chain
      logic [1:0]  kind_in;
      logic [33:0] data_in;

      if (s == 0 || s == WEST_LANES) begin : g_head
        assign kind_in = '0;
        assign data_in = '0;
      end else begin : g_link
        assign kind_in = chain_kind[s-1];
        assign data_in = chain_data[s-1];
      end

      dme_event_stage u_stage (
        .clk       (clk),
        .rst_n     (lane_rst_n[s]),
        .scan_en   (scan_en),
        .kind_in   (kind_in),
        .data_in   (data_in),
        .tile_kind (tile_event_kind[s]),
        .tile_data (tile_event_data[s]),
        .kind_out  (chain_kind[s]),
        .data_out  (chain_data[s])
      );
    end

    dme_event_stage u_hop (
      .clk       (clk),
      .rst_n     (north_rst_n),
      .scan_en   (scan_en),
      .kind_in   (chain_kind[WEST_LANES-1]),
      .data_in   (chain_data[WEST_LANES-1]),
      .tile_kind ('0),
      .tile_data ('0),
      .kind_out  (hop_kind),
      .data_out  (hop_data)
    );

    assign event_kind = hop_kind | chain_kind[LANES-1];
    assign event_data = hop_data | chain_data[LANES-1];

    dme_bearing u_bearing (
      .clk           (clk),
      .rst_n         (engine_rst_n),
      .scan_en       (scan_en),
      .tick          (tick),
      .sync          (sync_spine),
      .counter_clear (counter_clear),
      .event_kind    (event_kind),
      .event_data    (event_data),
      .station       (bearing_station),
      .enable        (bearing_enable),
      .select_write  (bearing_select_write),
      .record_valid  (bearing_valid),
      .record_data   (bearing_data),
      .record_take   (bearing_take),
      .rbus_req      (rbus_req),
      .rbus_write    (rbus_write),
      .rbus_addr     (rbus_addr),
      .rbus_wdata    (rbus_wdata),
      .rbus_ack      (bearing_rbus_ack),
      .rbus_rdata    (bearing_rbus_rdata)
    );

  end else begin : g_no_bearing

    assign run_clear            = 1'b0;
    assign bearing_station      = '0;
    assign bearing_enable       = 1'b0;
    assign bearing_select_write = 1'b0;
    assign bearing_valid        = 1'b0;
    assign bearing_data         = '0;
    assign bearing_rbus_ack     = 1'b0;
    assign bearing_rbus_rdata   = '0;

  end

  // ---------------------------------------------------------------------------
  // Register port and global registers
  // ---------------------------------------------------------------------------

  dme_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (port_rst_n),
    .clk       (clk),
    .rst_n     (north_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata)
  );

  dme_regs u_regs (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (rbus_ack),
    .rbus_rdata    (rbus_rdata),
    .time_pin      (time_pin),
    .clearing      (clearing),
    .page_held     (page_held),
    .log_enable    (log_enable),
    .log_flush     (log_flush),
    .hist_station  (hist_station),
    .tick_period   (tick_period),
    .tick_restart  (tick_restart),
    .counter_clear (counter_clear)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // Each output is its chain's tail gated by test_mode. Until the chains are
  // stitched after placement, pin A carries the chain's own scan input, and
  // stitching moves it to the last flop of the chain.
  for (genvar c = 0; c < 8; c++) begin : g_scan

    sg13g2_and2_1 u_scan_out_gate (
      .A (scan_in[c]),
      .B (test_mode),
      .X (scan_out[c])
    );

  end

endmodule
