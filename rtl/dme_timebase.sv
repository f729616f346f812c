// -----------------------------------------------------------------------------
// dme_timebase.sv : time base, tick and slot phase
// -----------------------------------------------------------------------------

module dme_timebase
  import dme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          sync_pin,
  input  logic [19:0]   tick_period,
  input  logic          tick_restart,

  output logic [31:0]   time_pin,
  output logic          tick,
  output logic          phase
);

  localparam logic [19:0] TICK_MINIMUM = 20'd64;
  localparam logic [19:0] TICK_RESET   = 20'(TICK_CYCLES - 1);

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  logic [31:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sync_pin) begin
      count <= 32'd1;
    end else begin
      count <= count + 32'd1;
    end
  end

  // The sync sits in the pin registers during the cycle that carries T = 0,
  // so it forces that cycle's time here rather than one cycle late.
  assign time_pin = sync_pin ? 32'd0 : count;

  // ---------------------------------------------------------------------------
  // Tick
  // ---------------------------------------------------------------------------

  logic [19:0] tick_reload;
  logic [19:0] tick_remaining;

  assign tick_reload = (tick_period < TICK_MINIMUM) ? (TICK_MINIMUM - 20'd1) : (tick_period - 20'd1);

  // The restart cycle counts as the first of the new period, as the first
  // cycle after the reset does, so the count starts one lower there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_remaining <= TICK_RESET;
      tick           <= 1'b0;
    end else if (tick_restart) begin
      tick_remaining <= tick_reload - 20'd1;
      tick           <= 1'b0;
    end else if (tick_remaining == 20'd0) begin
      tick_remaining <= tick_reload;
      tick           <= 1'b1;
    end else begin
      tick_remaining <= tick_remaining - 20'd1;
      tick           <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Histogram slot phase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

endmodule
