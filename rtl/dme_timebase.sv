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

endmodule
