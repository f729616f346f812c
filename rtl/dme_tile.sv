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
  output logic [31:0]             rbus_rdata
);

endmodule
