// -----------------------------------------------------------------------------
// dme_envelope.sv : magnitude of the filtered I/Q
// -----------------------------------------------------------------------------

module dme_envelope
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Filter output
  input  logic                                in_valid,
  input  logic [FILTER_BITS-1:0]              in_i,
  input  logic [FILTER_BITS-1:0]              in_q,

  // Envelope
  output logic                                out_valid,
  output logic [ENVELOPE_BITS-1:0]            envelope
);

  // The filter output lies within -32,024 to 32,008, so magnitudes fit 15 bits.
  localparam int unsigned MAGNITUDE_BITS = FILTER_BITS - 1;

  logic                         gated_clk;
  logic                         magnitude_valid;
  logic [MAGNITUDE_BITS-1:0]    negated_i;
  logic [MAGNITUDE_BITS-1:0]    negated_q;
  logic [MAGNITUDE_BITS-1:0]    next_i;
  logic [MAGNITUDE_BITS-1:0]    next_q;
  logic                         i_larger;
  logic [MAGNITUDE_BITS-1:0]    magnitude_i;
  logic [MAGNITUDE_BITS-1:0]    magnitude_q;
  logic [MAGNITUDE_BITS-1:0]    larger;
  logic [MAGNITUDE_BITS-1:0]    smaller;
  logic [MAGNITUDE_BITS-3:0]    smaller_quarter;
  logic [MAGNITUDE_BITS-4:0]    smaller_eighth;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | magnitude_valid | out_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      out_valid       <= magnitude_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitudes
  // ---------------------------------------------------------------------------
  assign negated_i = -in_i[MAGNITUDE_BITS-1:0];
  assign negated_q = -in_q[MAGNITUDE_BITS-1:0];

  assign next_i = in_i[FILTER_BITS-1] ? negated_i : in_i[MAGNITUDE_BITS-1:0];
  assign next_q = in_q[FILTER_BITS-1] ? negated_q : in_q[MAGNITUDE_BITS-1:0];

  // The magnitudes are compared in the first stage, so that the second only
  // selects and adds. Each stage is read in the cycle after it loads, so no
  // load enables.
  always_ff @(posedge gated_clk) begin
    magnitude_i <= next_i;
    magnitude_q <= next_q;
    i_larger    <= (next_i >= next_q);
  end

  // ---------------------------------------------------------------------------
  // Max plus 3/8 of min
  // ---------------------------------------------------------------------------
  assign larger  = i_larger ? magnitude_i : magnitude_q;
  assign smaller = i_larger ? magnitude_q : magnitude_i;

  assign smaller_quarter = smaller[MAGNITUDE_BITS-1:2];
  assign smaller_eighth  = smaller[MAGNITUDE_BITS-1:3];

  always_ff @(posedge gated_clk) begin
    envelope <= {1'b0, larger} + {3'b000, smaller_quarter} + {4'b0000, smaller_eighth};
  end

endmodule
