// -----------------------------------------------------------------------------
// dme_sample_window.sv : channel match and 21-sample I/Q window
// -----------------------------------------------------------------------------

module dme_sample_window
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Settings
  input  logic                                enable,
  input  logic [CHANNEL_BITS-1:0]             channel,

  // Sample bus
  input  logic                                smp_bus_valid,
  input  logic [CHANNEL_BITS-1:0]             smp_bus_channel,
  input  logic [SAMPLE_BITS-1:0]              smp_bus_i,
  input  logic [SAMPLE_BITS-1:0]              smp_bus_q,
  input  logic [TIME_BITS-1:0]                smp_bus_time,

  // Window
  output logic                                take,
  output logic [20:0][SAMPLE_BITS-1:0]        window_i,
  output logic [20:0][SAMPLE_BITS-1:0]        window_q,
  output logic [4:0]                          window_fill,
  output logic [TIME_BITS-1:0]                sample_time,
  output logic                                sample_first
);

  localparam logic [4:0] WINDOW_LENGTH = 5'd21;

  logic sample_clk;
  logic control_clk;
  logic restart;

  // ---------------------------------------------------------------------------
  // Channel match and clock gates
  // ---------------------------------------------------------------------------
  assign take = smp_bus_valid & enable & (smp_bus_channel == channel);

  dme_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  dme_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (take | (~enable & ~restart)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Fill count and restart
  // ---------------------------------------------------------------------------
  // Samples older than the fill count read as zero in the filter, so a
  // disable only marks the window for restart instead of clearing 504 flops.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart      <= 1'b1;
      window_fill  <= '0;
      sample_first <= 1'b0;
    end else if (take) begin
      restart      <= 1'b0;
      sample_first <= restart;
      if (restart) begin
        window_fill <= 5'd1;
      end else if (window_fill != WINDOW_LENGTH) begin
        window_fill <= window_fill + 5'd1;
      end
    end else if (!enable) begin
      restart <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample shift register
  // ---------------------------------------------------------------------------
  always_ff @(posedge sample_clk) begin
    window_i    <= {window_i[19:0], smp_bus_i};
    window_q    <= {window_q[19:0], smp_bus_q};
    sample_time <= smp_bus_time;
  end

endmodule
