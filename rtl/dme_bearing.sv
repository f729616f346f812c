// -----------------------------------------------------------------------------
// dme_bearing.sv : TACAN bearing correlator of the selected station
// -----------------------------------------------------------------------------

module dme_bearing
  import dme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                tick,
  input  logic                sync,
  input  logic                counter_clear,

  // Events of the selected tile, from the ends of the event chains
  input  logic [1:0]          event_kind,
  input  logic [33:0]         event_data,

  // Selection, and the clear of the reference runs at a BEARING_CONFIG write
  output logic [3:0]          station,
  output logic                enable,
  output logic                select_write,

  // Held record
  output logic                record_valid,
  output logic [63:0]         record_data,
  input  logic                record_take,

  // Register bus
  input  logic                rbus_req,
  input  logic                rbus_write,
  input  logic [11:0]         rbus_addr,
  input  logic [31:0]         rbus_wdata,
  output logic                rbus_ack,
  output logic [31:0]         rbus_rdata
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  EVENT_PULSE = 2'd1;
  localparam logic [1:0]  EVENT_MAIN  = 2'd2;

  localparam logic [2:0]  TASK_IDLE      = 3'd0;
  localparam logic [2:0]  TASK_PULSE     = 3'd1;
  localparam logic [2:0]  TASK_REFERENCE = 3'd2;
  localparam logic [2:0]  TASK_SOLVE     = 3'd3;
  localparam logic [2:0]  TASK_CLEAR     = 3'd4;

  // Pulse steps
  localparam logic [7:0]  PULSE_AGE         = 8'd1;
  localparam logic [7:0]  PULSE_SHIFT       = 8'd2;
  localparam logic [7:0]  PULSE_WIDEN       = 8'd3;
  localparam logic [7:0]  PULSE_COMPARE     = 8'd4;
  localparam logic [7:0]  PULSE_DECIDE      = 8'd5;
  localparam logic [7:0]  PULSE_AMPLITUDE   = 8'd6;
  localparam logic [7:0]  PULSE_COUNT       = 8'd7;
  localparam logic [7:0]  PULSE_LOAD_15     = 8'd28;
  localparam logic [7:0]  PULSE_TURN_15     = 8'd29;
  localparam logic [7:0]  PULSE_ADD_15      = 8'd43;
  localparam logic [7:0]  PULSE_LAST_PHASE  = 8'd50;
  localparam logic [7:0]  PULSE_NINE        = 8'd51;
  localparam logic [7:0]  PULSE_LOAD_135    = 8'd52;
  localparam logic [7:0]  PULSE_TURN_135    = 8'd53;
  localparam logic [7:0]  PULSE_ADD_135     = 8'd67;
  localparam logic [7:0]  PULSE_LAST        = 8'd70;

  // Window-end steps; each pair of sums takes 73 steps from its first product
  localparam logic [7:0]  SOLVE_MEAN        = 8'd1;
  localparam logic [7:0]  SOLVE_COUNT       = 8'd2;
  localparam logic [7:0]  SOLVE_LAST_MEAN   = 8'd17;
  localparam logic [7:0]  SOLVE_FIRST_PAIR  = 8'd18;
  localparam logic [7:0]  PAIR_STEPS        = 8'd73;
  localparam logic [7:0]  SOLVE_SECTOR      = 8'd165;
  localparam logic [7:0]  SOLVE_LAST_DIVIDE = 8'd181;
  localparam logic [7:0]  SOLVE_PASS_SUM    = 8'd182;
  localparam logic [7:0]  SOLVE_RECORD      = 8'd183;
  localparam logic [7:0]  SOLVE_LAST        = 8'd191;
  localparam logic [7:0]  CLEAR_LAST        = 8'd10;

  // Steps within a pair, counted from the step before its first product
  localparam logic [6:0]  PAIR_COSINE_PASS  = 7'd17;
  localparam logic [6:0]  PAIR_COSINE       = 7'd18;
  localparam logic [6:0]  PAIR_SINE_PASS    = 7'd35;
  localparam logic [6:0]  PAIR_SINE         = 7'd36;
  localparam logic [6:0]  PAIR_LAST_SCALE   = 7'd57;
  localparam logic [6:0]  PAIR_VECTOR       = 7'd58;
  localparam logic [6:0]  PAIR_LAST_TURN    = 7'd72;

  // Group spans in bearing units
  localparam logic [9:0]  SPAN_MAIN_X = 10'd428;
  localparam logic [9:0]  SPAN_MAIN_Y = 10'd450;
  localparam logic [9:0]  SPAN_AUX_X  = 10'd165;
  localparam logic [9:0]  SPAN_AUX_Y  = 10'd225;

  // Register map
  localparam logic [6:0]  BEARING_PAGE   = REG_BEARING_BASE[11:5];
  localparam logic [2:0]  WORD_BEARING   = 3'd0;
  localparam logic [2:0]  WORD_CONFIG    = 3'd1;
  localparam logic [2:0]  WORD_RATE      = 3'd2;
  localparam logic [2:0]  WORD_INTERVAL  = 3'd3;
  localparam logic [2:0]  WORD_LOSS      = 3'd4;
  localparam logic [2:0]  WORD_DROPS     = 3'd5;

  localparam logic [23:0] RATE_RESET     = 24'd51540;
  localparam logic [13:0] INTERVAL_RESET = 14'd9259;
  localparam logic [15:0] LOSS_RESET     = 16'd150;

  localparam logic [5:0]  DISCARD_CYCLES = 6'd32;
  localparam logic [2:0]  BUFFER_EVENTS  = 3'd6;
  localparam logic [7:0]  BLANK_MARGIN   = 8'd40;

  // Addends of the ring
  localparam logic [2:0]  ADD_AMPLITUDE   = 3'd0;
  localparam logic [2:0]  ADD_ONE         = 3'd1;
  localparam logic [2:0]  ADD_UNIT_X      = 3'd2;
  localparam logic [2:0]  ADD_AMPLITUDE_X = 3'd3;
  localparam logic [2:0]  ADD_UNIT_Y      = 3'd4;
  localparam logic [2:0]  ADD_AMPLITUDE_Y = 3'd5;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  logic                gated_clk;
  logic                arrive_clk;
  logic                event_clk;
  logic                main_time_clk;
  logic                reference_time_clk;
  logic                angle_clk;
  logic                record_clk;
  logic                count_clk;
  logic                config_clk;
  logic                rate_clk;
  logic                interval_clk;
  logic                loss_clk;
  logic [5:0]          entry_clk;

  // Settings
  logic [2:0]          window;
  logic [23:0]         rate;
  logic [13:0]         interval;
  logic [15:0]         loss_limit;
  logic [31:0]         drops;
  logic [15:0]         bearing;
  logic                bearing_valid;

  // Register access
  logic                selected;
  logic                write;
  logic [2:0]          word;
  logic                write_config;
  logic                write_rate;
  logic                write_interval;
  logic                write_loss;
  logic                restart_request;
  logic                restart;
  logic [31:0]         read_value;
  logic [31:0]         read_q;

  // Input
  logic [1:0]          arrive_kind;
  logic [33:0]         arrive_data;
  logic [5:0]          discard;
  logic [5:0][35:0]    entry;
  logic [35:0]         oldest;
  logic [2:0]          write_index;
  logic [2:0]          read_index;
  logic [2:0]          count;
  logic                arrive;
  logic                full;
  logic                push;
  logic                drop;
  logic                pop;

  // Event in work
  logic [1:0]          work_kind;
  logic [21:0]         work_time;
  logic [11:0]         work_amplitude;

  // Sequencer
  logic [2:0]          task_state;
  logic [7:0]          step;
  logic                in_pulse;
  logic                in_solve;
  logic                in_clear;
  logic                pulse_end;
  logic                solve_end;

  // Window
  logic                window_open;
  logic [2:0]          rotations;
  logic [2:0]          window_length;
  logic [21:0]         main_time;
  logic [21:0]         reference_time;
  logic                latest_main;
  logic                latest_mode;
  logic [3:0]          groups;
  logic                apply;
  logic                apply_main;
  logic                apply_aux;
  logic                window_end;
  logic [15:0]         loss_count;
  logic [15:0]         loss_next;
  logic                loss;

  // Exclusion
  logic [7:0]          tolerance;
  logic [21:0]         since_reference;
  logic                age_clk;
  logic [21:0]         age;
  logic                in_latest;
  logic [9:0]          span_latest;
  logic [9:0]          span_next;
  logic                next_main;
  logic                in_next;
  logic                correlate_q;
  logic [19:0]         pulse_count;

  // Arithmetic
  typedef struct packed {
    logic        busy;
    logic        phase_load;
    logic        phase_reference;
    logic        phase_advance;
    logic        phase_nine;
    logic        rotation_load;
    logic        vector_load;
    logic        iterate;
    logic [3:0]  index;
    logic        ring_add;
    logic        ring_pass;
    logic        ring_zero;
    logic [2:0]  addend;
    logic        divide_load_mean;
    logic        divide_load_bearing;
    logic        divide_step;
    logic        divide_by_nine;
    logic        product_clear;
    logic        product_step;
    logic        take_cosine;
    logic        take_sine;
    logic        normalize;
    logic        angle_keep;
    logic        count_check;
    logic        record_load;
  } operation_t;

  operation_t          decoded;
  operation_t          operation;
  logic                operation_clk;
  logic [21:0]         phase_operand;
  logic [15:0]         phase;
  logic signed [17:0]  amplitude_x;
  logic signed [17:0]  amplitude_y;
  logic signed [15:0]  unit_x;
  logic signed [15:0]  unit_y;
  logic [15:0]         angle;
  logic [15:0]         angle_15;
  logic signed [17:0]  addend;
  logic signed [35:0]  head;
  logic [15:0]         quotient;
  logic [15:0]         cosine;
  logic [15:0]         sine;
  logic [20:0]         sector_sum;
  logic [3:0]          sector;
  logic                empty;
  logic                pair_active;
  logic [6:0]          pair_step;

  // Record
  logic                record_load;
  logic [3:0]          record_station;
  logic                record_loss;
  logic [19:0]         record_count;

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------
  assign selected       = rbus_req & (rbus_addr[11:5] == BEARING_PAGE) & (rbus_addr[4:2] <= WORD_DROPS);
  assign write          = selected & rbus_write;
  assign word           = rbus_addr[4:2];
  assign write_config   = write & (word == WORD_CONFIG);
  assign write_rate     = write & (word == WORD_RATE);
  assign write_interval = write & (word == WORD_INTERVAL);
  assign write_loss     = write & (word == WORD_LOSS);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  dme_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  dme_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (write_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  dme_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (write_interval),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  dme_clock_gate u_loss_gate (
    .clk         (clk),
    .enable      (write_loss),
    .test_enable (scan_en),
    .gated_clk   (loss_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      station <= '0;
      enable  <= 1'b0;
      window  <= '0;
    end else begin
      station <= rbus_wdata[3:0];
      enable  <= rbus_wdata[4];
      window  <= rbus_wdata[10:8];
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= RATE_RESET;
    end else begin
      rate <= rbus_wdata[23:0];
    end
  end

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= INTERVAL_RESET;
    end else begin
      interval <= rbus_wdata[13:0];
    end
  end

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_limit <= LOSS_RESET;
    end else begin
      loss_limit <= rbus_wdata[15:0];
    end
  end

  assign restart_request = sync | write_config | write_rate | write_interval;
  assign restart         = restart_request | loss;
  assign window_length   = (window < 3'd2) ? 3'd2 : window;

  // ---------------------------------------------------------------------------
  // Register answer
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (word)
      WORD_BEARING:  read_value = {15'd0, bearing_valid, bearing};
      WORD_CONFIG:   read_value = {21'd0, window, 3'd0, enable, station};
      WORD_RATE:     read_value = {8'd0, rate};
      WORD_INTERVAL: read_value = {18'd0, interval};
      WORD_LOSS:     read_value = {16'd0, loss_limit};
      WORD_DROPS:    read_value = drops;
      default:       read_value = '0;
    endcase
  end

  // The answer registers run on the free clock, because they must return to
  // zero in the cycle after every answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      read_q   <= '0;
    end else begin
      rbus_ack <= selected;
      read_q   <= (selected & ~rbus_write) ? read_value : '0;
    end
  end

  assign rbus_rdata = read_q;

  // ---------------------------------------------------------------------------
  // Spine register of the event chain
  // ---------------------------------------------------------------------------
  dme_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      ((event_kind != 2'd0) | (arrive_kind != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_kind <= '0;
    end else begin
      arrive_kind <= event_kind;
    end
  end

  always_ff @(posedge arrive_clk) begin
    arrive_data <= event_data;
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------
  // Events that arrive within 32 cycles of a restart may have left their
  // tile before it, so they are discarded without a count.
  assign arrive = (arrive_kind != 2'd0) & (discard == 6'd0) & ~restart;
  assign pop    = (task_state == TASK_IDLE) & (count != 3'd0) & ~restart;
  assign full   = (count == BUFFER_EVENTS) & ~pop;
  assign push   = arrive & ~full;
  assign drop   = arrive & full;

  for (genvar e = 0; e < 6; e++) begin : g_entry

    logic [35:0] value;

    dme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= {arrive_kind, arrive_data};
    end

    assign entry[e] = value;

  end

  // The read index never passes the last entry, and the read is defined
  // there too, so that no value is left open to synthesis.
  assign oldest = (read_index < BUFFER_EVENTS) ? entry[read_index] : '0;

  // ---------------------------------------------------------------------------
  // Event in work
  // ---------------------------------------------------------------------------
  dme_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    work_kind      <= oldest[35:34];
    work_time      <= oldest[33:12];
    work_amplitude <= oldest[11:0];
  end

  // ---------------------------------------------------------------------------
  // Reference events
  // ---------------------------------------------------------------------------
  assign apply      = (task_state == TASK_REFERENCE) & ~restart_request;
  assign apply_main = apply & (work_kind == EVENT_MAIN);
  assign apply_aux  = apply & (work_kind != EVENT_MAIN) & window_open;
  assign window_end = apply_main & window_open & ((rotations + 3'd1) >= window_length);

  dme_clock_gate u_main_time_gate (
    .clk         (clk),
    .enable      (apply_main),
    .test_enable (scan_en),
    .gated_clk   (main_time_clk)
  );

  dme_clock_gate u_reference_time_gate (
    .clk         (clk),
    .enable      (apply_main | apply_aux),
    .test_enable (scan_en),
    .gated_clk   (reference_time_clk)
  );

  always_ff @(posedge main_time_clk) begin
    main_time <= work_time;
  end

  always_ff @(posedge reference_time_clk) begin
    reference_time <= work_time;
    latest_main    <= apply_main;
    latest_mode    <= work_amplitude[0];
  end

  // ---------------------------------------------------------------------------
  // Exclusion of group pulses
  // ---------------------------------------------------------------------------
  // A pulse is left out when it lies in the latest group or in the one
  // predicted a group interval later, each widened by the tolerance. The age
  // of the pulse is moved to the predicted group in two steps, one adder
  // each, before the compare.
  assign tolerance       = {1'b0, interval[13:7]} + BLANK_MARGIN;
  assign next_main       = (groups == 4'd8);
  assign since_reference = work_time - reference_time;

  always_comb begin
    case ({latest_main, latest_mode})
      2'b00:   span_latest = SPAN_AUX_X;
      2'b01:   span_latest = SPAN_AUX_Y;
      2'b10:   span_latest = SPAN_MAIN_X;
      default: span_latest = SPAN_MAIN_Y;
    endcase
    case ({next_main, latest_mode})
      2'b00:   span_next = SPAN_AUX_X;
      2'b01:   span_next = SPAN_AUX_Y;
      2'b10:   span_next = SPAN_MAIN_X;
      default: span_next = SPAN_MAIN_Y;
    endcase
  end

  dme_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (in_pulse & (step < PULSE_DECIDE)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  assign in_next = (age < ({12'd0, span_next} + {13'd0, tolerance, 1'b0}));

  always_ff @(posedge age_clk) begin
    case (step)
      PULSE_AGE: begin
        age <= since_reference;
      end
      PULSE_SHIFT: begin
        age       <= age - {8'd0, interval};
        in_latest <= (age < ({12'd0, span_latest} + {14'd0, tolerance}));
      end
      PULSE_WIDEN: begin
        age <= age + {14'd0, tolerance};
      end
      PULSE_COMPARE: begin
        correlate_q <= window_open & ~in_latest & ~in_next & (pulse_count != '1);
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  assign in_pulse  = (task_state == TASK_PULSE);
  assign in_solve  = (task_state == TASK_SOLVE);
  assign in_clear  = (task_state == TASK_CLEAR);
  assign pulse_end = in_pulse & ((step == PULSE_DECIDE) ? ~correlate_q : (step == PULSE_LAST));
  assign solve_end = in_solve & (step == SOLVE_LAST);

  dme_clock_gate u_gate (
    .clk         (clk),
    .enable      ((arrive_kind != 2'd0) | (count != 3'd0) | (task_state != TASK_IDLE) | (discard != 6'd0) |
                  tick | write | record_valid | sync),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A core reset leaves the ring unknown, so the sequencer starts by clearing
  // it, as after every restart.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      task_state <= TASK_CLEAR;
      step       <= 8'd1;
    end else if (restart) begin
      task_state <= TASK_CLEAR;
      step       <= 8'd1;
    end else if (pop) begin
      task_state <= (oldest[35:34] == EVENT_PULSE) ? TASK_PULSE : TASK_REFERENCE;
      step       <= 8'd1;
    end else if (window_end) begin
      task_state <= TASK_SOLVE;
      step       <= 8'd1;
    end else if (apply || pulse_end || solve_end || (in_clear && (step == CLEAR_LAST))) begin
      task_state <= TASK_IDLE;
    end else begin
      step <= step + 8'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard     <= '0;
      count       <= '0;
      write_index <= '0;
      read_index  <= '0;
      window_open <= 1'b0;
      rotations   <= '0;
      groups      <= '0;
      empty       <= 1'b1;
    end else begin
      if (restart) begin
        discard     <= DISCARD_CYCLES;
        count       <= '0;
        write_index <= '0;
        read_index  <= '0;
        window_open <= 1'b0;
        rotations   <= '0;
        groups      <= '0;
      end else begin
        if (discard != 6'd0) begin
          discard <= discard - 6'd1;
        end
        count <= count + {2'd0, push} - {2'd0, pop};
        if (push) begin
          write_index <= (write_index == BUFFER_EVENTS - 3'd1) ? 3'd0 : write_index + 3'd1;
        end
        if (pop) begin
          read_index <= (read_index == BUFFER_EVENTS - 3'd1) ? 3'd0 : read_index + 3'd1;
        end
        if (apply_main) begin
          window_open <= 1'b1;
          rotations   <= (!window_open || window_end) ? 3'd0 : rotations + 3'd1;
          groups      <= '0;
        end else if (apply_aux && (groups != 4'd8)) begin
          groups <= groups + 4'd1;
        end
      end
      if (operation.count_check) begin
        empty <= (head[19:0] == 20'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Loss of the main group
  // ---------------------------------------------------------------------------
  // A main group in the same cycle as the tick counts first, so the tick
  // then counts one. The count saturates.
  assign loss_next = (apply_main ? 16'd0 : loss_count) + {15'd0, tick & (loss_count != '1)};
  assign loss      = tick & (window_open | apply_main) & (loss_limit != 16'd0) & (loss_next >= loss_limit);

  dme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tick | apply_main | restart | drop | counter_clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count <= '0;
      drops      <= '0;
    end else begin
      loss_count <= restart ? 16'd0 : loss_next;
      if (counter_clear) begin
        drops <= '0;
      end else if (drop) begin
        drops <= drops + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse and window-end steps
  // ---------------------------------------------------------------------------
  // The steps are decoded into an operation register, so that every unit
  // acts one cycle after its step and takes its controls from flops.
  assign pair_active = in_solve & (step >= SOLVE_FIRST_PAIR) & (step < SOLVE_SECTOR);
  assign pair_step   = (step >= (SOLVE_FIRST_PAIR + PAIR_STEPS)) ? 7'(step - SOLVE_FIRST_PAIR - PAIR_STEPS) :
                                                                   7'(step - SOLVE_FIRST_PAIR);

  always_comb begin
    decoded       = '0;
    decoded.busy  = (task_state != TASK_IDLE);
    decoded.index = 4'(step - PULSE_TURN_15);

    if (in_pulse) begin
      decoded.phase_load      = ((step == PULSE_DECIDE) & correlate_q) | (step == PULSE_LOAD_15);
      decoded.phase_reference = (step == PULSE_LOAD_15);
      decoded.phase_advance   = ((step > PULSE_DECIDE) & (step < PULSE_LOAD_15)) |
                                ((step > PULSE_LOAD_15) & (step <= PULSE_LAST_PHASE));
      decoded.phase_nine      = (step == PULSE_NINE);
      decoded.rotation_load   = (step == PULSE_LOAD_15) | (step == PULSE_LOAD_135);
      decoded.iterate         = ((step >= PULSE_TURN_15) & (step < PULSE_ADD_15)) |
                                ((step >= PULSE_TURN_135) & (step < PULSE_ADD_135));
      if (step >= PULSE_TURN_135) begin
        decoded.index = 4'(step - PULSE_TURN_135);
      end
      decoded.ring_add        = (step == PULSE_AMPLITUDE) | (step == PULSE_COUNT) |
                                ((step >= PULSE_ADD_15) & (step < PULSE_ADD_15 + 8'd4)) | (step >= PULSE_ADD_135);

      // The ring holds SA, N, then XU, XA, YU and YA for 15 Hz and for 135 Hz
      case (step[1:0])
        2'd3:    decoded.addend = (step == PULSE_COUNT) ? ADD_ONE : ADD_UNIT_X;
        2'd0:    decoded.addend = ADD_AMPLITUDE_X;
        2'd1:    decoded.addend = ADD_UNIT_Y;
        default: decoded.addend = (step == PULSE_AMPLITUDE) ? ADD_AMPLITUDE : ADD_AMPLITUDE_Y;
      endcase
    end

    if (in_solve) begin
      decoded.divide_load_mean    = (step == SOLVE_MEAN);
      decoded.count_check         = (step == SOLVE_COUNT);
      decoded.divide_step         = ((step >= SOLVE_COUNT) & (step <= SOLVE_LAST_MEAN)) |
                                    ((step > SOLVE_SECTOR) & (step <= SOLVE_LAST_DIVIDE));
      decoded.divide_by_nine      = (step > SOLVE_SECTOR);
      decoded.divide_load_bearing = (step == SOLVE_SECTOR);
      decoded.angle_keep          = (step == SOLVE_FIRST_PAIR + PAIR_STEPS);
      decoded.ring_zero           = (step == SOLVE_MEAN) | (step == SOLVE_RECORD);
      decoded.ring_pass           = (step == SOLVE_FIRST_PAIR) | (step == SOLVE_PASS_SUM) | (step > SOLVE_RECORD);
      decoded.record_load         = (step == SOLVE_RECORD);
      decoded.product_clear       = (step == SOLVE_FIRST_PAIR);
      if (pair_active) begin
        decoded.product_step  = ((pair_step >= 7'd1) & (pair_step < PAIR_COSINE_PASS)) |
                                ((pair_step > PAIR_COSINE) & (pair_step < PAIR_SINE_PASS));
        decoded.ring_zero     = (pair_step == PAIR_COSINE_PASS) | (pair_step == PAIR_COSINE) |
                                (pair_step == PAIR_SINE_PASS) | (pair_step == PAIR_SINE);
        decoded.take_cosine   = (pair_step == PAIR_COSINE);
        decoded.take_sine     = (pair_step == PAIR_SINE);
        decoded.normalize     = (pair_step > PAIR_SINE) & (pair_step <= PAIR_LAST_SCALE);
        decoded.vector_load   = (pair_step == PAIR_VECTOR);
        decoded.product_clear = (pair_step == PAIR_VECTOR) | (step == SOLVE_FIRST_PAIR);
        decoded.iterate       = (pair_step > PAIR_VECTOR) & (pair_step <= PAIR_LAST_TURN);
        decoded.index         = 4'(pair_step - PAIR_VECTOR - 7'd1);
      end
    end

    if (in_clear) begin
      decoded.ring_zero = 1'b1;
    end
  end

  dme_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (decoded.busy | operation.busy),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= '0;
    end else if (restart) begin
      operation <= '0;
    end else begin
      operation <= decoded;
    end
  end

  assign phase_operand = operation.phase_reference ? since_reference : (work_time - main_time);

  always_comb begin
    case (operation.addend)
      ADD_AMPLITUDE:   addend = {6'd0, work_amplitude};
      ADD_ONE:         addend = 18'sd1;
      ADD_UNIT_X:      addend = {{2{unit_x[15]}}, unit_x};
      ADD_AMPLITUDE_X: addend = amplitude_x;
      ADD_UNIT_Y:      addend = {{2{unit_y[15]}}, unit_y};
      default:         addend = amplitude_y;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Arithmetic units
  // ---------------------------------------------------------------------------
  dme_bearing_phase u_phase (
    .clk        (clk),
    .scan_en    (scan_en),
    .rate       (rate),
    .load       (operation.phase_load),
    .operand    (phase_operand),
    .advance    (operation.phase_advance),
    .times_nine (operation.phase_nine),
    .phase      (phase)
  );

  dme_bearing_cordic u_cordic (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_rotation (operation.rotation_load),
    .phase         (phase),
    .amplitude     (work_amplitude),
    .load_vector   (operation.vector_load),
    .vector_c      (cosine),
    .vector_s      (sine),
    .iterate       (operation.iterate),
    .index         (operation.index),
    .amplitude_x   (amplitude_x),
    .amplitude_y   (amplitude_y),
    .unit_x        (unit_x),
    .unit_y        (unit_y),
    .angle         (angle)
  );

  dme_bearing_sums u_sums (
    .clk                 (clk),
    .scan_en             (scan_en),
    .ring_add            (operation.ring_add),
    .ring_pass           (operation.ring_pass),
    .ring_zero           (operation.ring_zero),
    .addend              (addend),
    .head                (head),
    .count               (pulse_count),
    .divide_load_mean    (operation.divide_load_mean),
    .divide_load_bearing (operation.divide_load_bearing),
    .sector              (sector),
    .angle               (angle),
    .divide_step         (operation.divide_step),
    .divide_by_nine      (operation.divide_by_nine),
    .quotient            (quotient),
    .product_clear       (operation.product_clear),
    .product_step        (operation.product_step),
    .take_cosine         (operation.take_cosine),
    .take_sine           (operation.take_sine),
    .normalize           (operation.normalize),
    .cosine              (cosine),
    .sine                (sine)
  );

  // ---------------------------------------------------------------------------
  // Sector of the fine angle
  // ---------------------------------------------------------------------------
  // k = floor((9 q15 - q135 + 32768) / 65536) mod 9, where the quotient
  // before the modulo lies in -1 to 9.
  dme_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (operation.angle_keep),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle_15 <= angle;
  end

  assign sector_sum = {2'b00, angle_15, 3'b000} + {5'd0, angle_15} + 21'd32768 - {5'd0, angle};

  always_comb begin
    case (sector_sum[20:16])
      5'h1F:   sector = 4'd8;
      5'd9:    sector = 4'd0;
      default: sector = sector_sum[19:16];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bearing and held record
  // ---------------------------------------------------------------------------
  // The held record shows the bearing register, which changes only with a
  // new record, so the record keeps no copy of it.
  assign record_load  = operation.record_load & ~empty & ~restart;
  assign select_write = write_config;

  dme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | loss),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      bearing        <= '0;
      record_station <= '0;
      record_loss    <= 1'b0;
      record_count   <= '0;
    end else if (loss) begin
      record_station <= station;
      record_loss    <= 1'b1;
      record_count   <= '0;
    end else begin
      bearing        <= quotient;
      record_station <= station;
      record_loss    <= 1'b0;
      record_count   <= head[19:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid  <= 1'b0;
      bearing_valid <= 1'b0;
    end else begin
      record_valid <= loss | (~restart & (record_load | (record_valid & ~record_take)));
      if (restart) begin
        bearing_valid <= 1'b0;
      end else if (record_load) begin
        bearing_valid <= 1'b1;
      end
    end
  end

  assign record_data = {RECORD_BEARING, record_station, record_loss ? 16'd0 : bearing, record_loss, 19'd0,
                        record_count};

endmodule
