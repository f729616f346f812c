// -----------------------------------------------------------------------------
// dme_rp.sv : DME reply processor, top level
// -----------------------------------------------------------------------------

module dme_rp
  import dme_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Sample ingress
  input  logic        smp_valid,
  input  logic [4:0]  smp_channel,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // Interrogation events
  input  logic        intg_valid,
  input  logic [3:0]  intg_station,
  input  logic [31:0] intg_time,
  output logic        intg_ready,
  input  logic        intg_sync,

  // Reports
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  // Log readout
  output logic        log_valid,
  output logic        log_last,
  output logic [63:0] log_data,
  input  logic        log_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
