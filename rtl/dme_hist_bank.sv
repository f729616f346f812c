// -----------------------------------------------------------------------------
// dme_hist_bank.sv : reply histogram of one station
// -----------------------------------------------------------------------------

module dme_hist_bank
  import dme_pkg::*;
#(
  parameter int unsigned STATION = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase,

  // Commands from the engine
  input  logic                    cmd_valid,
  input  logic [3:0]              cmd_station,
  input  logic                    cmd_read,
  input  logic [7:0]              cmd_word,
  input  logic [1:0]              cmd_byte,
  input  logic [DELAY_BITS-1:0]   cmd_delay,

  // Return to the engine, zero when idle
  output logic                    ret_valid,
  output logic [31:0]             ret_data,
  output logic                    ret_not_counted,

  // Reply to the station's tracker
  output logic                    reply_valid,
  output logic [DELAY_BITS-1:0]   reply_delay,
  output logic [7:0]              reply_count,

  // Clear
  input  logic                    clear_request,
  output logic                    clearing
);

endmodule
