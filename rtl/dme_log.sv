// -----------------------------------------------------------------------------
// dme_log.sv : ping-pong reply log and readout stream
// -----------------------------------------------------------------------------

module dme_log
  import dme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tick,

  // Records from the engine
  input  logic          log_rec_valid,
  input  logic [63:0]   log_rec,

  // Readout stream
  output logic          log_valid,
  output logic          log_last,
  output logic [63:0]   log_data,
  input  logic          log_ready,

  // Settings and status
  input  logic          log_enable,
  input  logic [15:0]   log_flush,
  input  logic          counter_clear,
  output logic          page_held,

  // Register bus
  input  logic          rbus_req,
  input  logic          rbus_write,
  input  logic [11:0]   rbus_addr,
  input  logic [31:0]   rbus_wdata,
  output logic          rbus_ack,
  output logic [31:0]   rbus_rdata
);

endmodule
