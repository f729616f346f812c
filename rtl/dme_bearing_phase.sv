// -----------------------------------------------------------------------------
// dme_bearing_phase.sv : serial phase multiplier of the correlator
// -----------------------------------------------------------------------------

module dme_bearing_phase (
  input  logic          clk,
  input  logic          scan_en,

  // Rotation per bearing unit
  input  logic [23:0]   rate,

  // Control
  input  logic          load,
  input  logic [21:0]   operand,
  input  logic          advance,
  input  logic          times_nine,

  // Bits 31:16 of the product
  output logic [15:0]   phase
);

  logic          gated_clk;
  logic [21:0]   multiplier;
  logic [31:0]   product;
  logic [31:0]   addend;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | advance | times_nine),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Shift and add, most significant bit first
  // ---------------------------------------------------------------------------
  // Only the product modulo 2^32 is needed, so the carries out of bit 31 are
  // dropped and the accumulator stays 32 bits wide.
  assign addend = times_nine ? {product[28:0], 3'b000} : (multiplier[21] ? {8'd0, rate} : 32'd0);

  always_ff @(posedge gated_clk) begin
    if (load) begin
      multiplier <= operand;
      product    <= '0;
    end else if (times_nine) begin
      product    <= product + addend;
    end else begin
      multiplier <= {multiplier[20:0], 1'b0};
      product    <= {product[30:0], 1'b0} + addend;
    end
  end

  assign phase = product[31:16];

endmodule
