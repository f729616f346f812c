// -----------------------------------------------------------------------------
// dme_reg_port.sv : register port front end and clock crossing
// -----------------------------------------------------------------------------

module dme_reg_port (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          clk,
  input  logic          rst_n,

  // Pins
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Core side, one access at a time
  output logic          bus_req,
  output logic          bus_write,
  output logic [11:0]   bus_addr,
  output logic [31:0]   bus_wdata,
  input  logic          bus_ack,
  input  logic [31:0]   bus_rdata
);

  // ===========================================================================
  // Front end, reg_clk
  // ===========================================================================

  logic          req_pin;
  logic          request;
  logic          ack_seen;
  logic [1:0]    settle;
  logic          raise;
  logic          request_write;
  logic [11:0]   request_addr;
  logic [31:0]   request_wdata;
  logic [31:0]   read_hold;
  logic          acknowledge;

  // ---------------------------------------------------------------------------
  // Acknowledge from the core
  // ---------------------------------------------------------------------------

  dme_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (acknowledge),
    .data_out (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A request is raised only once the acknowledge synchronizer holds values
  // sampled after the request last fell (or after the reset), and the
  // acknowledge is low. A stale acknowledge is thereby never taken for the
  // next access, and the request stays low for at least three cycles, long
  // enough for the core to see every fall.
  assign raise = req_pin & ~request & ~reg_ack & settle[1] & ~ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
      settle  <= '0;
    end else begin
      req_pin <= reg_req;
      if (raise) begin
        request <= 1'b1;
      end else if (request & ~reg_ack & ack_seen) begin
        reg_ack <= 1'b1;
      end else if (reg_ack & ~req_pin) begin
        request <= 1'b0;
        reg_ack <= 1'b0;
      end
      if (request) begin
        settle <= '0;
      end else begin
        settle <= {settle[0], 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request bundle and read data
  // ---------------------------------------------------------------------------

  // These registers have no reset, so a reset of either side cannot change an
  // access that the other side is still working on.
  always_ff @(posedge reg_clk) begin
    if (raise) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request & ~reg_ack & ack_seen) begin
      reg_rdata <= read_hold;
    end
  end

  // ===========================================================================
  // Core side, clk
  // ===========================================================================

  logic          core_request;
  logic          busy;
  logic          abandoned;

  // ---------------------------------------------------------------------------
  // Request from the front end
  // ---------------------------------------------------------------------------

  dme_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (core_request)
  );

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // An access whose request falls at any point is ended without an
  // acknowledge, even if the request has risen again for the next access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req     <= 1'b0;
      busy        <= 1'b0;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      bus_req <= core_request & ~busy & ~acknowledge;
      if (core_request & ~busy & ~acknowledge) begin
        busy      <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy & bus_ack) begin
        busy        <= 1'b0;
        acknowledge <= core_request & ~abandoned;
      end else if (busy & ~core_request) begin
        abandoned <= 1'b1;
      end else if (acknowledge & ~core_request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core copies of the bundle and the read data
  // ---------------------------------------------------------------------------

  // The bundle is taken under the synchronized request, and the read data are
  // held under the acknowledge. Neither has a reset, for the same reason as
  // the front end's bundle.
  always_ff @(posedge clk) begin
    if (core_request & ~busy & ~acknowledge) begin
      bus_write <= request_write;
      bus_addr  <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & bus_ack & core_request & ~abandoned) begin
      read_hold <= bus_rdata;
    end
  end

endmodule
