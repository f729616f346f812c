// -----------------------------------------------------------------------------
// dme_report_arb.sv : round-robin report stream
// -----------------------------------------------------------------------------

module dme_report_arb
  import dme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            report_valid,
  input  logic [LANES-1:0][63:0]      report_data,
  output logic [LANES-1:0]            report_take,

  // Bearing record, after station LANES - 1 in the round robin
  input  logic                        bearing_valid,
  input  logic [63:0]                 bearing_data,
  output logic                        bearing_take,

  output logic                        rpt_valid,
  output logic [63:0]                 rpt_data,
  input  logic                        rpt_ready
);

  localparam int unsigned REQUESTERS = TACAN ? LANES + 1 : LANES;

  logic         take_pending;
  logic         room;

  // ---------------------------------------------------------------------------
  // Round robin over the held reports
  // ---------------------------------------------------------------------------

  logic [REQUESTERS-1:0]  request_valid;
  logic [REQUESTERS-1:0]  above_last;
  logic [REQUESTERS-1:0]  eligible;
  logic [REQUESTERS-1:0]  eligible_above;
  logic [REQUESTERS-1:0]  below_above;
  logic [REQUESTERS-1:0]  below_all;
  logic                   any_above;
  logic [REQUESTERS-1:0]  grant;
  logic [REQUESTERS-1:0]  next_above;

  if (TACAN) begin : g_bearing
    assign request_valid = {bearing_valid, report_valid};
  end else begin : g_no_bearing
    assign request_valid = report_valid;
  end

  assign eligible       = request_valid;
  assign eligible_above = eligible & above_last;
  assign any_above      = |eligible_above;

  // Lowest eligible station by prefix OR, with no carry chain. The stations
  // above the grant are those with an eligible station below them.
  always_comb begin
    below_above[0] = 1'b0;
    below_all[0]   = 1'b0;
    for (int s = 1; s < REQUESTERS; s++) begin
      below_above[s] = below_above[s-1] | eligible_above[s-1];
      below_all[s]   = below_all[s-1] | eligible[s-1];
    end
  end

  assign grant      = any_above ? (eligible_above & ~below_above) : (eligible & ~below_all);
  assign next_above = any_above ? below_above : below_all;

  // A report is taken only into a free output register, so every report
  // that waits stays at its source, where a newer one replaces it and a
  // restart drops it.
  assign room = (rpt_ready | ~rpt_valid) & ~take_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_take  <= '0;
      take_pending <= 1'b0;
      above_last   <= '1;
    end else if (room & (|eligible)) begin
      report_take  <= grant[LANES-1:0];
      take_pending <= 1'b1;
      above_last   <= next_above;
    end else begin
      report_take  <= '0;
      take_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture of the taken report
  // ---------------------------------------------------------------------------

  // The record is captured at the edge that clears it in the tracker, so a
  // report that replaces the held one just before is the one sent.
  logic [63:0] take_data;

  always_comb begin
    take_data = '0;
    for (int s = 0; s < LANES; s++) begin
      take_data = take_data | (report_data[s] & {64{report_take[s]}});
    end
    if (TACAN) begin
      take_data = take_data | (bearing_data & {64{bearing_take}});
    end
  end

  // The bearing take follows the round robin like a station's
  if (TACAN) begin : g_bearing_take
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bearing_take <= 1'b0;
      end else begin
        bearing_take <= room & grant[LANES];
      end
    end
  end else begin : g_no_bearing_take
    assign bearing_take = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (take_pending) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      rpt_data <= take_data;
    end
  end

endmodule
