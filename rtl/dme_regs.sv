// -----------------------------------------------------------------------------
// dme_regs.sv : global registers and register bus
// -----------------------------------------------------------------------------

module dme_regs
  import dme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Access from the register port
  input  logic                bus_req,
  input  logic                bus_write,
  input  logic [11:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata,

  // Register bus to the units
  output logic                rbus_req,
  output logic                rbus_write,
  output logic [11:0]         rbus_addr,
  output logic [31:0]         rbus_wdata,
  input  logic                rbus_ack,
  input  logic [31:0]         rbus_rdata,

  // Global settings and status
  input  logic [31:0]         time_pin,
  input  logic [LANES-1:0]    clearing,
  input  logic                page_held,
  output logic                log_enable,
  output logic [15:0]         log_flush,
  output logic [3:0]          hist_station,
  output logic [19:0]         tick_period,
  output logic                tick_restart,
  output logic                counter_clear
);

  localparam logic [31:0] ID_VALUE        = {16'h444D, REVISION, 8'(LANES)};
  localparam logic [15:0] LOG_FLUSH_RESET = 16'd100;
  localparam logic [19:0] TICK_RESET      = 20'(TICK_CYCLES);
  localparam logic [9:0]  ENGINE_LAST     = REG_WAIT_PAIRS[11:2];
  localparam logic [5:0]  TILE_FIRST      = REG_TILE_BASE[11:6];
  localparam logic [5:0]  TILE_END        = 6'(REG_TILE_BASE[11:6] + LANES);
  localparam logic [11:0] BEARING_LAST    = REG_BEARING_BASE + 12'h014;

  // ---------------------------------------------------------------------------
  // Register bus request
  // ---------------------------------------------------------------------------

  logic [9:0] word;
  logic       unit_owned;
  logic       local_access;

  assign word = bus_addr[11:2];

  // Addresses that a unit answers: the engine, the log and the present tiles
  assign unit_owned = ((word >= REG_PAIRS_TAKEN[11:2]) & (word <= ENGINE_LAST))
                    | (word == REG_INTG_DROPPED[11:2])
                    | (word == REG_LOG_DROPPED[11:2])
                    | ((bus_addr[11:6] >= TILE_FIRST) & (bus_addr[11:6] < TILE_END))
                    | ((bus_addr >= REG_HIST_BASE) & (bus_addr < REG_BEARING_BASE))
                    | (TACAN & (bus_addr[11:2] >= REG_BEARING_BASE[11:2]) & (bus_addr[11:2] <= BEARING_LAST[11:2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_req     <= 1'b0;
      local_access <= 1'b0;
    end else begin
      rbus_req     <= bus_req;
      local_access <= bus_req & ~unit_owned;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      rbus_write <= bus_write;
      rbus_addr  <= bus_addr;
      rbus_wdata <= bus_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  logic       local_write;

  assign local_write = local_access & rbus_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_enable    <= 1'b1;
      log_flush     <= LOG_FLUSH_RESET;
      hist_station  <= '0;
      tick_period   <= TICK_RESET;
      tick_restart  <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      tick_restart  <= 1'b0;
      counter_clear <= 1'b0;
      if (local_write) begin
        case (rbus_addr[11:2])
          REG_CONTROL[11:2]: begin
            log_enable    <= rbus_wdata[0];
            counter_clear <= rbus_wdata[1];
          end
          REG_LOG_FLUSH[11:2]: begin
            log_flush <= rbus_wdata[15:0];
          end
          REG_HIST_STATION[11:2]: begin
            hist_station <= rbus_wdata[3:0];
          end
          REG_TICK_PERIOD[11:2]: begin
            tick_period  <= rbus_wdata[19:0];
            tick_restart <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Local read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        local_ack;
  logic [31:0] local_rdata;

  always_comb begin
    read_value = '0;
    case (rbus_addr[11:2])
      REG_ID[11:2]: begin
        read_value = ID_VALUE;
      end
      REG_CONTROL[11:2]: begin
        read_value[0] = log_enable;
      end
      REG_LOG_FLUSH[11:2]: begin
        read_value[15:0] = log_flush;
      end
      REG_TIME[11:2]: begin
        read_value = time_pin;
      end
      REG_STATUS[11:2]: begin
        read_value[LANES-1:0] = clearing;
        read_value[16]        = page_held;
      end
      REG_HIST_STATION[11:2]: begin
        read_value[3:0] = hist_station;
      end
      REG_TICK_PERIOD[11:2]: begin
        read_value[19:0] = tick_period;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_ack   <= 1'b0;
      local_rdata <= '0;
    end else begin
      local_ack   <= local_access;
      local_rdata <= (local_access & ~rbus_write) ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Return to the register port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= rbus_ack | local_ack;
    end
  end

  always_ff @(posedge clk) begin
    bus_rdata <= rbus_rdata | local_rdata;
  end

endmodule
