// -----------------------------------------------------------------------------
// dme_rev_tacan_pkg.sv : revision constants of the DME/TACAN part
// -----------------------------------------------------------------------------

package dme_rev_pkg;

  localparam int unsigned LANES    = 13;
  localparam bit          TACAN    = 1'b1;
  localparam logic [7:0]  REVISION = 8'h02;

endpackage
