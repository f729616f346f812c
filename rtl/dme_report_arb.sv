// -----------------------------------------------------------------------------
// dme_report_arb.sv : round-robin report stream
// -----------------------------------------------------------------------------

module dme_report_arb
  import dme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            report_valid,
  input  logic [LANES-1:0][63:0]      report_data,
  output logic [LANES-1:0]            report_take,

  output logic                        rpt_valid,
  output logic [63:0]                 rpt_data,
  input  logic                        rpt_ready
);

endmodule
