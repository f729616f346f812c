// -----------------------------------------------------------------------------
// dme_tile_regs.sv : station settings and register bus answer
// -----------------------------------------------------------------------------

module dme_tile_regs
  import dme_pkg::*;
#(
  parameter int unsigned STATION = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Register bus
  input  logic                                rbus_req,
  input  logic                                rbus_write,
  input  logic [11:0]                         rbus_addr,
  input  logic [31:0]                         rbus_wdata,
  output logic                                rbus_ack,
  output logic [31:0]                         rbus_rdata,

  // Settings
  output logic                                enable,
  output logic                                mode,
  output logic [CHANNEL_BITS-1:0]             channel,
  output logic [15:0]                         threshold,
  output logic [7:0]                          acq_count,
  output logic [15:0]                         gate,
  output logic [15:0]                         memory_ticks,
  output logic [15:0]                         report_ticks,
  output logic                                clear_command,
  output logic                                bursts,
  output logic                                mode_change,

  // Status and counters
  input  logic [1:0]                          track_state,
  input  logic                                clearing,
  input  logic [15:0]                         pulse_count,
  input  logic [15:0]                         pair_count,
  input  logic [15:0]                         drop_count,
  input  logic [15:0]                         overrun_count,
  input  logic [23:0]                         range_value,
  input  logic [15:0]                         rate_value,
  input  logic                                reference_found
);

  localparam logic [5:0]  TILE_PAGE = REG_TILE_BASE[11:6] + 6'(STATION);

  localparam logic [15:0] THRESHOLD_RESET    = 16'd1024;
  localparam logic [7:0]  ACQ_COUNT_RESET    = 8'd4;
  localparam logic [15:0] GATE_RESET         = 16'd320;
  localparam logic [15:0] MEMORY_TICKS_RESET = 16'd4000;
  localparam logic [15:0] REPORT_TICKS_RESET = 16'd100;

  localparam logic [5:0]  TILE_REFERENCES    = 6'h38;

  // No tile register is wider than 24 bits.
  localparam int unsigned READ_BITS = 24;

  logic                    write_config;
  logic                    write_threshold;
  logic                    write_acq_count;
  logic                    write_gate;
  logic                    write_memory;
  logic                    write_report;
  logic                    config_clk;
  logic                    threshold_clk;
  logic                    acq_count_clk;
  logic                    gate_setting_clk;
  logic                    memory_clk;
  logic                    report_clk;
  logic                    selected;
  logic                    write;
  logic [5:0]              offset;
  logic [READ_BITS-1:0]    read_value;
  logic [READ_BITS-1:0]    read_q;
  logic [15:0]             reference_count;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign selected      = rbus_req & (rbus_addr[11:6] == TILE_PAGE);
  assign write         = selected & rbus_write;
  assign offset        = {rbus_addr[5:2], 2'b00};
  assign clear_command = write & (offset == TILE_COMMAND) & rbus_wdata[0];

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // Each setting has its own clock gate, which takes the place of a load
  // enable on every bit.
  assign write_config    = write & (offset == TILE_CONFIG);
  assign write_threshold = write & (offset == TILE_THRESHOLD);
  assign write_acq_count = write & (offset == TILE_ACQ_COUNT);
  assign write_gate      = write & (offset == TILE_GATE);
  assign write_memory    = write & (offset == TILE_MEMORY_TICKS);
  assign write_report    = write & (offset == TILE_REPORT_TICKS);

  dme_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  dme_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  dme_clock_gate u_acq_count_gate (
    .clk         (clk),
    .enable      (write_acq_count),
    .test_enable (scan_en),
    .gated_clk   (acq_count_clk)
  );

  dme_clock_gate u_gate_setting_gate (
    .clk         (clk),
    .enable      (write_gate),
    .test_enable (scan_en),
    .gated_clk   (gate_setting_clk)
  );

  dme_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_memory),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  dme_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (write_report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      mode    <= 1'b0;
      channel <= '0;
    end else begin
      enable  <= rbus_wdata[0];
      mode    <= rbus_wdata[1];
      channel <= rbus_wdata[12:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Reference groups
  // ---------------------------------------------------------------------------
  if (TACAN) begin : g_references
    logic references_clk;

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        bursts <= 1'b0;
      end else begin
        bursts <= rbus_wdata[16];
      end
    end

    dme_clock_gate u_references_gate (
      .clk         (clk),
      .enable      (reference_found),
      .test_enable (scan_en),
      .gated_clk   (references_clk)
    );

    always_ff @(posedge references_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_count <= '0;
      end else begin
        reference_count <= reference_count + 16'd1;
      end
    end

    assign mode_change = write_config & (rbus_wdata[1] ^ mode);
  end else begin : g_no_references
    assign bursts          = 1'b0;
    assign mode_change     = 1'b0;
    assign reference_count = '0;
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= rbus_wdata[15:0];
    end
  end

  always_ff @(posedge acq_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_count <= ACQ_COUNT_RESET;
    end else begin
      acq_count <= rbus_wdata[7:0];
    end
  end

  always_ff @(posedge gate_setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= GATE_RESET;
    end else begin
      gate <= rbus_wdata[15:0];
    end
  end

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_ticks <= MEMORY_TICKS_RESET;
    end else begin
      memory_ticks <= rbus_wdata[15:0];
    end
  end

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_ticks <= REPORT_TICKS_RESET;
    end else begin
      report_ticks <= rbus_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (offset)
      TILE_CONFIG:       read_value = {7'd0, bursts, 3'd0, channel, 6'd0, mode, enable};
      TILE_THRESHOLD:    read_value = {8'd0, threshold};
      TILE_ACQ_COUNT:    read_value = {16'd0, acq_count};
      TILE_GATE:         read_value = {8'd0, gate};
      TILE_MEMORY_TICKS: read_value = {8'd0, memory_ticks};
      TILE_REPORT_TICKS: read_value = {8'd0, report_ticks};
      TILE_STATUS:       read_value = {21'd0, clearing, track_state};
      TILE_PULSES:       read_value = {8'd0, pulse_count};
      TILE_PAIRS:        read_value = {8'd0, pair_count};
      TILE_QUEUE_DROPS:  read_value = {8'd0, drop_count};
      TILE_OVERRUNS:     read_value = {8'd0, overrun_count};
      TILE_RANGE:        read_value = range_value;
      TILE_RATE:         read_value = {8'd0, rate_value};
      TILE_REFERENCES:   read_value = {8'd0, reference_count};
      default:           read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  // The answer registers run on the free clock, because they must return to
  // zero in the cycle after every answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      read_q   <= '0;
    end else begin
      rbus_ack <= selected;
      read_q   <= (selected & ~rbus_write) ? read_value : '0;
    end
  end

  assign rbus_rdata = {{(32 - READ_BITS){1'b0}}, read_q};

endmodule
