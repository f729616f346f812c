// -----------------------------------------------------------------------------
// dme_ingress.sv : pin registers, sample spine and event buffer
// -----------------------------------------------------------------------------

module dme_ingress
  import dme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Pins
  input  logic          smp_valid,
  input  logic [4:0]    smp_channel,
  input  logic [11:0]   smp_i,
  input  logic [11:0]   smp_q,
  input  logic          intg_valid,
  input  logic [3:0]    intg_station,
  input  logic [31:0]   intg_time,
  output logic          intg_ready,
  input  logic          intg_sync,

  // Time of the pin registers' contents
  input  logic [31:0]   time_pin,
  output logic          sync_pin,

  // Sample bus to the tiles
  output logic          smp_bus_valid,
  output logic [4:0]    smp_bus_channel,
  output logic [11:0]   smp_bus_i,
  output logic [11:0]   smp_bus_q,
  output logic [31:0]   smp_bus_time,

  // Events to the engine
  output logic          event_valid,
  output logic [3:0]    event_station,
  output logic [31:0]   event_time,
  output logic          event_sync
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic          smp_valid_pin;
  logic [4:0]    smp_channel_pin;
  logic [11:0]   smp_i_pin;
  logic [11:0]   smp_q_pin;
  logic          intg_taken_pin;
  logic [3:0]    intg_station_pin;
  logic [31:0]   intg_time_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_pin  <= 1'b0;
      intg_taken_pin <= 1'b0;
      sync_pin       <= 1'b0;
    end else begin
      smp_valid_pin  <= smp_valid;
      intg_taken_pin <= intg_valid & intg_ready;
      sync_pin       <= intg_sync;
    end
  end

  always_ff @(posedge clk) begin
    smp_channel_pin  <= smp_channel;
    smp_i_pin        <= smp_i;
    smp_q_pin        <= smp_q;
    intg_station_pin <= intg_station;
    intg_time_pin    <= intg_time;
  end

  // ---------------------------------------------------------------------------
  // Event ready
  // ---------------------------------------------------------------------------

  // The engine never refuses an event, so the pin register and the event
  // register, the two entries of the buffer, drain every cycle and the buffer
  // cannot fill. Ready therefore only falls with the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intg_ready <= 1'b0;
    end else begin
      intg_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Events to the engine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_sync  <= 1'b0;
    end else begin
      event_valid <= intg_taken_pin;
      event_sync  <= sync_pin;
    end
  end

  always_ff @(posedge clk) begin
    event_station <= intg_station_pin;
    event_time    <= intg_time_pin;
  end

  // ---------------------------------------------------------------------------
  // Sample spine
  // ---------------------------------------------------------------------------

  logic          spine_valid;
  logic [4:0]    spine_channel;
  logic [11:0]   spine_i;
  logic [11:0]   spine_q;
  logic [31:0]   spine_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid   <= 1'b0;
      smp_bus_valid <= 1'b0;
    end else begin
      spine_valid   <= smp_valid_pin;
      smp_bus_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_channel   <= smp_channel_pin;
    spine_i         <= smp_i_pin;
    spine_q         <= smp_q_pin;
    spine_time      <= time_pin;
    smp_bus_channel <= spine_channel;
    smp_bus_i       <= spine_i;
    smp_bus_q       <= spine_q;
    smp_bus_time    <= spine_time;
  end

endmodule
