// -----------------------------------------------------------------------------
// dme_sync.sv : two-stage synchronizer
// -----------------------------------------------------------------------------

module dme_sync (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  data_in,
  output logic  data_out
);

endmodule
