// -----------------------------------------------------------------------------
// dme_ingress.sv : pin registers, sample spine and event buffer
// -----------------------------------------------------------------------------

module dme_ingress
  import dme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Pins
  input  logic          smp_valid,
  input  logic [4:0]    smp_channel,
  input  logic [11:0]   smp_i,
  input  logic [11:0]   smp_q,
  input  logic          intg_valid,
  input  logic [3:0]    intg_station,
  input  logic [31:0]   intg_time,
  output logic          intg_ready,
  input  logic          intg_sync,

  // Time of the pin registers' contents
  input  logic [31:0]   time_pin,
  output logic          sync_pin,

  // Sample bus to the tiles
  output logic          smp_bus_valid,
  output logic [4:0]    smp_bus_channel,
  output logic [11:0]   smp_bus_i,
  output logic [11:0]   smp_bus_q,
  output logic [31:0]   smp_bus_time,

  // Events to the engine
  output logic          event_valid,
  output logic [3:0]    event_station,
  output logic [31:0]   event_time,
  output logic          event_sync
);

endmodule
