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
  input  logic                                mode,
  input  logic [CHANNEL_BITS-1:0]             channel,

  // Sample bus
  input  logic                                smp_bus_valid,
  input  logic [CHANNEL_BITS-1:0]             smp_bus_channel,
  input  logic [SAMPLE_BITS-1:0]              smp_bus_i,
  input  logic [SAMPLE_BITS-1:0]              smp_bus_q,
  input  logic [TIME_BITS-1:0]                smp_bus_time,

  // Window, the far half turned by the filter
  input  logic                                rotate,
  output logic                                take,
  output logic [10:0][SAMPLE_BITS-1:0]        near_i,
  output logic [10:0][SAMPLE_BITS-1:0]        near_q,
  output logic [SAMPLE_BITS-1:0]              far_i,
  output logic [SAMPLE_BITS-1:0]              far_q,
  output logic [4:0]                          window_fill,
  output logic [TIME_BITS-1:0]                sample_time,
  output logic                                sample_mode,
  output logic                                sample_first
);

  localparam logic [4:0] WINDOW_LENGTH = 5'd21;

  logic                           sample_clk;
  logic                           far_clk;
  logic                           control_clk;
  logic                           restart;
  logic [20:11][SAMPLE_BITS-1:0]  far_window_i;
  logic [20:11][SAMPLE_BITS-1:0]  far_window_q;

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

  dme_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (take | rotate),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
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
  // Samples 0 to 10 are read through a select and samples 11 to 20 at the far
  // end, which turns once for I and once for Q in every slot and stands in
  // place again before the next sample.
  always_ff @(posedge sample_clk) begin
    near_i      <= {near_i[9:0], smp_bus_i};
    near_q      <= {near_q[9:0], smp_bus_q};
    sample_time <= smp_bus_time;
    sample_mode <= mode;
  end

  always_ff @(posedge far_clk) begin
    if (take) begin
      far_window_i <= {far_window_i[19:11], near_i[10]};
      far_window_q <= {far_window_q[19:11], near_q[10]};
    end else begin
      far_window_i <= {far_window_i[19:11], far_window_i[20]};
      far_window_q <= {far_window_q[19:11], far_window_q[20]};
    end
  end

  assign far_i = far_window_i[20];
  assign far_q = far_window_q[20];

endmodule
