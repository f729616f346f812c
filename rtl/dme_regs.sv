// -----------------------------------------------------------------------------
// dme_regs.sv : global registers and register bus
// -----------------------------------------------------------------------------

module dme_regs
  import dme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Access from the register port
  input  logic                bus_req,
  input  logic                bus_write,
  input  logic [11:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata,

  // Register bus to the units
  output logic                rbus_req,
  output logic                rbus_write,
  output logic [11:0]         rbus_addr,
  output logic [31:0]         rbus_wdata,
  input  logic                rbus_ack,
  input  logic [31:0]         rbus_rdata,

  // Global settings and status
  input  logic [31:0]         time_pin,
  input  logic [LANES-1:0]    clearing,
  input  logic                page_held,
  output logic                log_enable,
  output logic [15:0]         log_flush,
  output logic [3:0]          hist_station,
  output logic [19:0]         tick_period,
  output logic                tick_restart,
  output logic                counter_clear
);

endmodule
