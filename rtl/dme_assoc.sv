// -----------------------------------------------------------------------------
// dme_assoc.sv : association engine
// -----------------------------------------------------------------------------

module dme_assoc
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [31:0]                         time_pin,
  input  logic                                phase,

  // Interrogation events
  input  logic                                event_valid,
  input  logic [3:0]                          event_station,
  input  logic [31:0]                         event_time,
  input  logic                                event_sync,

  // Pair queues
  input  logic [LANES-1:0]                    pair_valid,
  input  logic [LANES-1:0][UNIT_BITS-1:0]     pair_time,
  input  logic [LANES-1:0]                    pair_mode,
  output logic [LANES-1:0]                    pair_take,

  // Histogram commands
  output logic                                hist_cmd_valid,
  output logic [3:0]                          hist_cmd_station,
  output logic                                hist_cmd_read,
  output logic [7:0]                          hist_cmd_word,
  output logic [1:0]                          hist_cmd_byte,
  output logic [DELAY_BITS-1:0]               hist_cmd_delay,

  // Histogram return, ORed over the banks
  input  logic                                hist_ret_valid,
  input  logic [31:0]                         hist_ret_data,
  input  logic                                hist_ret_not_counted,

  // Log records
  output logic                                log_rec_valid,
  output logic [63:0]                         log_rec,

  // Settings from the global registers
  input  logic [3:0]                          hist_station,
  input  logic                                counter_clear,

  // Register bus
  input  logic                                rbus_req,
  input  logic                                rbus_write,
  input  logic [11:0]                         rbus_addr,
  input  logic [31:0]                         rbus_wdata,
  output logic                                rbus_ack,
  output logic [31:0]                         rbus_rdata
);

endmodule
