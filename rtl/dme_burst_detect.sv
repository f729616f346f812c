// -----------------------------------------------------------------------------
// dme_burst_detect.sv : TACAN main and auxiliary reference runs
// -----------------------------------------------------------------------------

module dme_burst_detect
  import dme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Settings and clears
  input  logic                                active,
  input  logic                                mode,
  input  logic                                clear,

  // Timed pulses, held until the next pulse
  input  logic                                pulse_valid,
  input  logic [UNIT_BITS-1:0]                pulse_time,
  input  logic [15:0]                         pulse_distance,
  input  logic                                pulse_near,
  input  logic                                pulse_first,

  // Recognized group; its kind and time hold until the next pulse
  output logic                                reference_valid,
  output logic                                reference_main,
  output logic [21:0]                         reference_time
);

  // Spacings in time units
  localparam int unsigned SINGLE_X_SHORT = 3840;
  localparam int unsigned SINGLE_X_LONG  = 5760;
  localparam int unsigned SINGLE_Y_AUX   = 4800;
  localparam int unsigned DOUBLE_X_AUX   = 7680;
  localparam int unsigned SPACING_LONG   = 9600;
  localparam int unsigned DOUBLE_Y_MAIN  = 19200;

  // Recognize counts
  localparam logic [4:0] COUNT_MAIN_X = 5'd22;
  localparam logic [4:0] COUNT_MAIN_Y = 5'd11;
  localparam logic [4:0] COUNT_AUX_X  = 5'd10;
  localparam logic [4:0] COUNT_AUX_Y  = 5'd11;

  logic                gated_clk;
  logic                main_start_clk;
  logic                aux_start_clk;
  logic                cleared;
  logic                short_reach;
  logic [14:0]         interval;
  logic                near_3840;
  logic                near_4800;
  logic                near_5760;
  logic                near_7680;
  logic                near_9600;
  logic                near_19200;
  logic                restart;

  logic [4:0]          main_count;
  logic                main_double;
  logic                main_long;
  logic                main_single;
  logic                main_step_double;
  logic [4:0]          main_goal;
  logic [4:0]          main_next;
  logic                main_restart;
  logic                main_found;

  logic [4:0]          aux_count;
  logic                aux_double;
  logic                aux_single;
  logic                aux_step_double;
  logic [4:0]          aux_goal;
  logic [4:0]          aux_next;
  logic                aux_restart;
  logic                aux_found;

  logic [21:0]         main_start;
  logic [21:0]         aux_start;

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      (pulse_valid | reference_valid | ((clear | ~active) & ~cleared)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Interval windows
  // ---------------------------------------------------------------------------
  // The interval counts only below 2^15 units, so a negative or longer
  // distance restarts both runs.
  assign short_reach = pulse_near & ~pulse_distance[15];
  assign interval    = pulse_distance[14:0];
  assign restart     = cleared | pulse_first | ~short_reach;

  assign near_3840  = (interval >= 15'(SINGLE_X_SHORT - PAIR_TOLERANCE)) & (interval <= 15'(SINGLE_X_SHORT + PAIR_TOLERANCE));
  assign near_4800  = (interval >= 15'(SINGLE_Y_AUX - PAIR_TOLERANCE))   & (interval <= 15'(SINGLE_Y_AUX + PAIR_TOLERANCE));
  assign near_5760  = (interval >= 15'(SINGLE_X_LONG - PAIR_TOLERANCE))  & (interval <= 15'(SINGLE_X_LONG + PAIR_TOLERANCE));
  assign near_7680  = (interval >= 15'(DOUBLE_X_AUX - PAIR_TOLERANCE))   & (interval <= 15'(DOUBLE_X_AUX + PAIR_TOLERANCE));
  assign near_9600  = (interval >= 15'(SPACING_LONG - PAIR_TOLERANCE))   & (interval <= 15'(SPACING_LONG + PAIR_TOLERANCE));
  assign near_19200 = (interval >= 15'(DOUBLE_Y_MAIN - PAIR_TOLERANCE))  & (interval <= 15'(DOUBLE_Y_MAIN + PAIR_TOLERANCE));

  // ---------------------------------------------------------------------------
  // Main run
  // ---------------------------------------------------------------------------
  // In mode X the long flag names the single spacing expected next, and
  // both are taken at the start of a run.
  always_comb begin
    if (mode) begin
      main_single      = near_9600;
      main_step_double = near_19200 & ~main_double;
      main_goal        = COUNT_MAIN_Y;
    end else begin
      main_single      = (main_count == 5'd0) ? (near_3840 | near_5760) : (main_long ? near_5760 : near_3840);
      main_step_double = near_9600 & ~main_double;
      main_goal        = COUNT_MAIN_X;
    end
  end

  assign main_restart = restart | ~(main_single | main_step_double);
  assign main_next    = main_count + (main_single ? 5'd1 : 5'd2);
  assign main_found   = ~main_restart & (main_count < main_goal) & (main_next >= main_goal);

  // ---------------------------------------------------------------------------
  // Auxiliary run
  // ---------------------------------------------------------------------------
  always_comb begin
    if (mode) begin
      aux_single      = near_4800;
      aux_step_double = near_9600 & ~aux_double;
      aux_goal        = COUNT_AUX_Y;
    end else begin
      aux_single      = near_3840;
      aux_step_double = near_7680 & ~aux_double;
      aux_goal        = COUNT_AUX_X;
    end
  end

  assign aux_restart = restart | ~(aux_single | aux_step_double);
  assign aux_next    = aux_count + (aux_single ? 5'd1 : 5'd2);
  assign aux_found   = ~aux_restart & (aux_count < aux_goal) & (aux_next >= aux_goal);

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  // A count stops once it has reached its goal, so a recognized run stays
  // recognized until it restarts.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared         <= 1'b1;
      reference_valid <= 1'b0;
      reference_main  <= 1'b0;
      main_count      <= '0;
      main_double     <= 1'b0;
      main_long       <= 1'b0;
      aux_count       <= '0;
      aux_double      <= 1'b0;
    end else begin
      reference_valid <= pulse_valid & active & (main_found | aux_found);
      if (pulse_valid && active) begin
        cleared        <= 1'b0;
        reference_main <= main_found;
        if (main_restart) begin
          main_count  <= '0;
          main_double <= 1'b0;
          main_long   <= 1'b0;
        end else begin
          if (main_count < main_goal) begin
            main_count <= main_next;
          end
          if (main_single) begin
            main_long <= ~near_5760;
          end else begin
            main_double <= 1'b1;
          end
        end
        if (aux_restart) begin
          aux_count  <= '0;
          aux_double <= 1'b0;
        end else begin
          if (aux_count < aux_goal) begin
            aux_count <= aux_next;
          end
          if (!aux_single) begin
            aux_double <= 1'b1;
          end
        end
      end
      if (clear || !active) begin
        cleared <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start times
  // ---------------------------------------------------------------------------
  dme_clock_gate u_main_start_gate (
    .clk         (clk),
    .enable      (pulse_valid & main_restart),
    .test_enable (scan_en),
    .gated_clk   (main_start_clk)
  );

  dme_clock_gate u_aux_start_gate (
    .clk         (clk),
    .enable      (pulse_valid & aux_restart),
    .test_enable (scan_en),
    .gated_clk   (aux_start_clk)
  );

  always_ff @(posedge main_start_clk) begin
    main_start <= pulse_time[29:8];
  end

  always_ff @(posedge aux_start_clk) begin
    aux_start <= pulse_time[29:8];
  end

  assign reference_time = reference_main ? main_start : aux_start;

endmodule
