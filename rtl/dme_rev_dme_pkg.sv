// -----------------------------------------------------------------------------
// dme_rev_dme_pkg.sv : revision constants of the DME part
// -----------------------------------------------------------------------------

package dme_rev_pkg;

  localparam int unsigned LANES    = 13;
  localparam bit          TACAN    = 1'b0;
  localparam logic [7:0]  REVISION = 8'h01;

endpackage
