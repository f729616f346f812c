// -----------------------------------------------------------------------------
// dme_bearing_sums.sv : correlation sums and window-end arithmetic
// -----------------------------------------------------------------------------

module dme_bearing_sums (
  input  logic                 clk,
  input  logic                 scan_en,

  // Ring of sums, turned one word a step
  input  logic                 ring_add,
  input  logic                 ring_pass,
  input  logic                 ring_zero,
  input  logic signed [17:0]   addend,
  output logic signed [35:0]   head,
  output logic [19:0]          count,

  // Divider
  input  logic                 divide_load_mean,
  input  logic                 divide_load_bearing,
  input  logic [3:0]           sector,
  input  logic [15:0]          angle,
  input  logic                 divide_step,
  input  logic                 divide_by_nine,
  output logic [15:0]          quotient,

  // Mean removal and scaling
  input  logic                 product_clear,
  input  logic                 product_step,
  input  logic                 take_cosine,
  input  logic                 take_sine,
  input  logic                 normalize,
  output logic [15:0]          cosine,
  output logic [15:0]          sine
);

  localparam int unsigned WORDS = 10;

  logic                        ring_clk;
  logic                        divide_clk;
  logic                        product_clk;
  logic [WORDS-1:0][35:0]      ring;
  logic [35:0]                 tail;
  logic [19:0]                 remainder;
  logic [19:0]                 divisor;
  logic [20:0]                 shifted;
  logic [21:0]                 difference;
  logic                        fits_divisor;
  logic signed [36:0]          product;
  logic signed [36:0]          partial;
  logic signed [36:0]          cosine_sum;
  logic                        cosine_wide;
  logic                        sine_wide;

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  // The head word leaves the ring at every step and re-enters at the tail,
  // with the addend, unchanged or cleared. Ten steps bring it back in place.
  dme_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_add | ring_pass | ring_zero),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // The ring stands with SA at the head and N behind it between events
  assign head  = ring[0];
  assign count = ring[1][19:0];

  always_comb begin
    if (ring_zero) begin
      tail = '0;
    end else if (ring_add) begin
      tail = head + {{18{addend[17]}}, addend};
    end else begin
      tail = head;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring <= {tail, ring[WORDS-1:1]};
  end

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------
  // Restoring division with the quotient shifted in below the dividend. The
  // mean divides 16 SA by N, whose quotient fits 16 bits, and the bearing
  // divides q135 + 65536 k by 9.
  dme_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load_mean | divide_load_bearing | divide_step | product_step),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  assign divisor      = divide_by_nine ? 20'd9 : head[19:0];
  assign shifted      = {remainder, quotient[15]};
  assign difference   = {1'b0, shifted} - {2'b00, divisor};
  assign fits_divisor = ~difference[21];

  // The product steps turn the quotient once, so the mean stays in place for
  // the next product.
  always_ff @(posedge divide_clk) begin
    if (divide_load_mean) begin
      remainder <= head[31:12];
      quotient  <= {head[11:0], 4'd0};
    end else if (divide_load_bearing) begin
      remainder <= {16'd0, sector};
      quotient  <= angle;
    end else if (divide_step) begin
      remainder <= fits_divisor ? difference[19:0] : shifted[19:0];
      quotient  <= {quotient[14:0], fits_divisor};
    end else begin
      quotient  <= {quotient[0], quotient[15:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Mean removal
  // ---------------------------------------------------------------------------
  // The product of the mean and a unit sum is built least significant bit
  // first and halved at each step, which leaves floor(m U / 65536).
  dme_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_clear | product_step | take_cosine | take_sine | normalize),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  assign partial     = product + (quotient[0] ? {head[35], head} : 37'sd0);
  assign cosine_wide = (cosine_sum[36:15] != '0) && (cosine_sum[36:15] != '1);
  assign sine_wide   = (product[36:15] != '0) && (product[36:15] != '1);

  always_ff @(posedge product_clk) begin
    if (product_clear) begin
      product <= '0;
    end else if (product_step) begin
      product <= partial >>> 1;
    end else if (take_cosine) begin
      cosine_sum <= {head[35], head} - product;
      product    <= '0;
    end else if (take_sine) begin
      product <= {head[35], head} - product;
    end else if (cosine_wide || sine_wide) begin
      cosine_sum <= cosine_sum >>> 1;
      product    <= product >>> 1;
    end
  end

  assign cosine = cosine_sum[15:0];
  assign sine   = product[15:0];

endmodule
