// -----------------------------------------------------------------------------
// dme_reg_port.sv : register port front end and clock crossing
// -----------------------------------------------------------------------------

module dme_reg_port (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          clk,
  input  logic          rst_n,

  // Pins
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Core side, one access at a time
  output logic          bus_req,
  output logic          bus_write,
  output logic [11:0]   bus_addr,
  output logic [31:0]   bus_wdata,
  input  logic          bus_ack,
  input  logic [31:0]   bus_rdata
);

endmodule
