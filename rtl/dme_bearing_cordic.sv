// -----------------------------------------------------------------------------
// dme_bearing_cordic.sv : rotation and vectoring CORDIC, one step a cycle
// -----------------------------------------------------------------------------

module dme_bearing_cordic (
  input  logic                 clk,
  input  logic                 scan_en,

  // Rotation of (4a, 0) and (16384, 0) by a phase
  input  logic                 load_rotation,
  input  logic [15:0]          phase,
  input  logic [11:0]          amplitude,

  // Angle of (c, s)
  input  logic                 load_vector,
  input  logic [15:0]          vector_c,
  input  logic [15:0]          vector_s,

  // One step of index i
  input  logic                 iterate,
  input  logic [3:0]           index,

  output logic signed [17:0]   amplitude_x,
  output logic signed [17:0]   amplitude_y,
  output logic signed [15:0]   unit_x,
  output logic signed [15:0]   unit_y,
  output logic [15:0]          angle
);

  localparam logic signed [17:0] UNIT_LENGTH = 18'sd16384;

  logic                  gated_clk;
  logic                  vectoring;
  logic                  rotation_turn;
  logic                  vector_turn;
  logic signed [17:0]    scaled;
  logic signed [17:0]    vector_x;
  logic signed [17:0]    vector_y;
  logic                  counterclockwise;
  logic [13:0]           step_angle;
  logic signed [17:0]    amplitude_x_shifted;
  logic signed [17:0]    amplitude_y_shifted;
  logic signed [15:0]    unit_x_shifted;
  logic signed [15:0]    unit_y_shifted;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_rotation | load_vector | iterate),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Angle table, round(atan(2^-i) * 65536 / 2 pi)
  // ---------------------------------------------------------------------------
  always_comb begin
    case (index)
      4'd0:    step_angle = 14'd8192;
      4'd1:    step_angle = 14'd4836;
      4'd2:    step_angle = 14'd2555;
      4'd3:    step_angle = 14'd1297;
      4'd4:    step_angle = 14'd651;
      4'd5:    step_angle = 14'd326;
      4'd6:    step_angle = 14'd163;
      4'd7:    step_angle = 14'd81;
      4'd8:    step_angle = 14'd41;
      4'd9:    step_angle = 14'd20;
      4'd10:   step_angle = 14'd10;
      4'd11:   step_angle = 14'd5;
      4'd12:   step_angle = 14'd3;
      default: step_angle = 14'd1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Start values
  // ---------------------------------------------------------------------------
  // Phases in the second and third quadrants start from the negated vector
  // and half a turn less.
  assign rotation_turn = phase[15] ^ phase[14];
  assign scaled        = {4'd0, amplitude, 2'b00};
  assign vector_turn   = vector_c[15];
  assign vector_x      = {{2{vector_c[15]}}, vector_c};
  assign vector_y      = {{2{vector_s[15]}}, vector_s};

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  // Rotation turns toward z = 0 and vectoring toward y = 0; both subtract the
  // step angle from z when they turn counterclockwise.
  assign counterclockwise    = vectoring ? amplitude_y[17] : ~angle[15];
  assign amplitude_x_shifted = amplitude_x >>> index;
  assign amplitude_y_shifted = amplitude_y >>> index;
  assign unit_x_shifted      = unit_x >>> index;
  assign unit_y_shifted      = unit_y >>> index;

  always_ff @(posedge gated_clk) begin
    if (load_rotation) begin
      vectoring   <= 1'b0;
      amplitude_x <= rotation_turn ? -scaled : scaled;
      amplitude_y <= '0;
      unit_x      <= rotation_turn ? -UNIT_LENGTH[15:0] : UNIT_LENGTH[15:0];
      unit_y      <= '0;
      angle       <= {phase[15] ^ rotation_turn, phase[14:0]};
    end else if (load_vector) begin
      vectoring   <= 1'b1;
      amplitude_x <= vector_turn ? -vector_x : vector_x;
      amplitude_y <= vector_turn ? -vector_y : vector_y;
      angle       <= {vector_turn, 15'd0};
    end else if (counterclockwise) begin
      amplitude_x <= amplitude_x - amplitude_y_shifted;
      amplitude_y <= amplitude_y + amplitude_x_shifted;
      unit_x      <= unit_x - unit_y_shifted;
      unit_y      <= unit_y + unit_x_shifted;
      angle       <= angle - {2'b00, step_angle};
    end else begin
      amplitude_x <= amplitude_x + amplitude_y_shifted;
      amplitude_y <= amplitude_y - amplitude_x_shifted;
      unit_x      <= unit_x + unit_y_shifted;
      unit_y      <= unit_y - unit_x_shifted;
      angle       <= angle + {2'b00, step_angle};
    end
  end

endmodule
