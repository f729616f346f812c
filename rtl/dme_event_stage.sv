// -----------------------------------------------------------------------------
// dme_event_stage.sv : one register of the bearing event chain
// -----------------------------------------------------------------------------

module dme_event_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   kind_in,
  input  logic [33:0]  data_in,
  input  logic [1:0]   tile_kind,
  input  logic [33:0]  tile_data,
  output logic [1:0]   kind_out,
  output logic [33:0]  data_out
);

  logic [1:0]   kind;
  logic [33:0]  data;
  logic         stage_clk;

  // An idle word is all zeros, so the words merge by OR and the stage loads
  // only while a word passes or is still held.
  assign kind = kind_in | tile_kind;
  assign data = data_in | tile_data;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      ((kind != 2'd0) | (kind_out != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_out <= '0;
      data_out <= '0;
    end else begin
      kind_out <= kind;
      data_out <= data;
    end
  end

endmodule
