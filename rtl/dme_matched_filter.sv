// -----------------------------------------------------------------------------
// dme_matched_filter.sv : folded 21-tap matched filter on I and Q
// -----------------------------------------------------------------------------

module dme_matched_filter
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Window
  input  logic                                start,
  input  logic [10:0][SAMPLE_BITS-1:0]        near_i,
  input  logic [10:0][SAMPLE_BITS-1:0]        near_q,
  input  logic [SAMPLE_BITS-1:0]              far_i,
  input  logic [SAMPLE_BITS-1:0]              far_q,
  input  logic [4:0]                          window_fill,
  output logic                                rotate,

  // Filter output, held from the last cycle of the slot
  output logic                                out_valid,
  output logic [FILTER_BITS-1:0]              out_i,
  output logic [FILTER_BITS-1:0]              out_q
);

  localparam int unsigned PRE_BITS     = SAMPLE_BITS + 1;
  localparam int unsigned PRODUCT_BITS = PRE_BITS + 8;
  localparam int unsigned SUM_BITS     = FILTER_BITS + FILTER_SHIFT;

  // Slot cycles: products of I in 0 to 10 and of Q in 11 to 21 enter the
  // pre-add register, each sum is complete two cycles after its last product.
  localparam logic [4:0] FIRST_Q      = 5'd11;
  localparam logic [4:0] FIRST_SUM_I  = 5'd2;
  localparam logic [4:0] FIRST_SUM_Q  = 5'd13;
  localparam logic [4:0] LAST_CYCLE   = 5'd24;

  logic                        gated_clk;
  logic                        busy;
  logic [4:0]                  cycle;
  logic                        quadrature;
  logic [4:0]                  tap_index;
  logic [20:0]                 present;
  logic                        far_present;
  logic [SAMPLE_BITS-1:0]      near_sample;
  logic [SAMPLE_BITS-1:0]      far_sample;
  logic [PRE_BITS-1:0]         pre_sum;
  logic [PRE_BITS-1:0]         pre_q;
  logic [7:0]                  tap;
  logic [7:0]                  tap_q;
  logic [PRODUCT_BITS-1:0]     product_q;
  logic [SUM_BITS-1:0]         product_extended;
  logic [SUM_BITS-1:0]         sum_q;

  // ---------------------------------------------------------------------------
  // Slot sequencer
  // ---------------------------------------------------------------------------
  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      cycle <= '0;
    end else if (cycle == LAST_CYCLE) begin
      busy  <= 1'b0;
    end else begin
      cycle <= cycle + 5'd1;
    end
  end

  assign out_valid = busy & (cycle == LAST_CYCLE);

  // ---------------------------------------------------------------------------
  // Symmetric pre-add
  // ---------------------------------------------------------------------------
  assign quadrature = (cycle >= FIRST_Q);
  assign tap_index  = quadrature ? (cycle - FIRST_Q) : cycle;

  always_comb begin
    for (int k = 0; k <= 20; k++) begin
      present[k] = (window_fill > 5'(k));
    end
  end

  // Beyond the last product no tap index matches and both operands are zero.
  // The far sample of tap k is the head of the far half after k turns.
  always_comb begin
    near_sample = '0;
    far_present = 1'b0;
    for (int k = 0; k <= 10; k++) begin
      if ((tap_index == 5'(k)) && present[k]) begin
        near_sample = quadrature ? near_q[k] : near_i[k];
      end
    end
    for (int k = 0; k <= 9; k++) begin
      if ((tap_index == 5'(k)) && present[20 - k]) begin
        far_present = 1'b1;
      end
    end
  end

  assign far_sample = far_present ? (quadrature ? far_q : far_i) : '0;
  assign rotate     = busy && (cycle <= 5'd20) && (tap_index != 5'd10);

  assign pre_sum = {near_sample[SAMPLE_BITS-1], near_sample} + {far_sample[SAMPLE_BITS-1], far_sample};

  always_comb begin
    tap = '0;
    for (int k = 0; k <= 10; k++) begin
      if (tap_index == 5'(k)) begin
        tap = FILTER_TAP[k];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    pre_q <= pre_sum;
    tap_q <= tap;
  end

  // ---------------------------------------------------------------------------
  // Multiply and accumulate
  // ---------------------------------------------------------------------------
  // The tap is unsigned, so the product is formed at full width in modular
  // arithmetic from the sign-extended pre-add.
  always_ff @(posedge gated_clk) begin
    product_q <= {{8{pre_q[PRE_BITS-1]}}, pre_q} * {{PRE_BITS{1'b0}}, tap_q};
  end

  assign product_extended = {{(SUM_BITS - PRODUCT_BITS){product_q[PRODUCT_BITS-1]}}, product_q};

  always_ff @(posedge gated_clk) begin
    if ((cycle == FIRST_SUM_I) || (cycle == FIRST_SUM_Q)) begin
      sum_q <= product_extended;
    end else begin
      sum_q <= sum_q + product_extended;
    end
    if (cycle == FIRST_SUM_Q) begin
      out_i <= sum_q[SUM_BITS-1:FILTER_SHIFT];
    end
  end

  assign out_q = sum_q[SUM_BITS-1:FILTER_SHIFT];

endmodule
