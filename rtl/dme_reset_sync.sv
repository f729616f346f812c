// -----------------------------------------------------------------------------
// dme_reset_sync.sv : reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module dme_reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,
  output logic  rst_n_out
);

endmodule
