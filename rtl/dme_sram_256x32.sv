// -----------------------------------------------------------------------------
// dme_sram_256x32.sv : single-port 256x32 SRAM wrapper
// -----------------------------------------------------------------------------

module dme_sram_256x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic          read,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  input  logic [31:0]   wmask,
  output logic [31:0]   rdata
);

endmodule
