// -----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset, gate netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD     = 6.25ns;
  localparam realtime REG_CLK_PERIOD = 25ns;
  localparam int      RESET_CYCLES   = 40;
  localparam int      RUN_CYCLES     = 1200;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        reg_clk      = 1'b0;
  logic        rst_n        = 1'b0;
  logic        reg_rst_n    = 1'b0;
  logic        smp_valid    = 1'b0;
  logic [4:0]  smp_channel  = '0;
  logic [11:0] smp_i        = '0;
  logic [11:0] smp_q        = '0;
  logic        intg_valid   = 1'b0;
  logic [3:0]  intg_station = '0;
  logic [31:0] intg_time    = '0;
  logic        intg_sync    = 1'b0;
  logic        rpt_ready    = 1'b0;
  logic        log_ready    = 1'b0;
  logic        reg_req      = 1'b0;
  logic        reg_write    = 1'b0;
  logic [11:0] reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;

  wire         intg_ready;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire         log_valid;
  wire         log_last;
  wire  [63:0] log_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  dme_rp dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // reg_clk starts off the core clock's edges, since the two are asynchronous
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3ns;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Control outputs are the stream and handshake flags and the scan outputs.
  // rpt_data, log_data and reg_rdata are left out, because they are defined
  // only while rpt_valid, log_valid or reg_ack is 1.
  wire [12:0] control = {intg_ready, rpt_valid, log_valid, log_last, reg_ack, scan_out};

  string control_names [13] = '{"intg_ready", "rpt_valid", "log_valid", "log_last", "reg_ack",
                                "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  int unknown_samples = 0;
  bit checking        = 1'b0;

  // Sampled at both clocks' falling edges, away from their rising ones
  task automatic sample(string clock);
    if (!checking || !$isunknown(control)) return;
    unknown_samples++;
    if (unknown_samples <= 10) begin
      for (int i = 0; i < 13; i++) begin
        if ($isunknown(control[12 - i])) begin
          $display("%t %s: %s is %b", $realtime, clock, control_names[i], control[12 - i]);
        end
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge reg_clk) sample("reg_clk");

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 2, " ns", 12);

    // both resets held from time 0, checked from the first core edge on
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // releases between edges, the register port's a little later
    #(CLK_PERIOD / 3) rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #(CLK_PERIOD / 3) reg_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("after %0d cycles: intg_ready %b rpt_valid %b log_valid %b log_last %b reg_ack %b scan_out %b",
             RUN_CYCLES, intg_ready, rpt_valid, log_valid, log_last, reg_ack, scan_out);
    if (unknown_samples != 0) begin
      $error("reset: %0d samples with an unknown control output", unknown_samples);
    end else if (intg_ready !== 1'b1) begin
      $error("reset: intg_ready is not 1, so the core has not left reset");
    end else begin
      $display("reset: no control output unknown from the first edge in reset to the end");
    end
    $finish;
  end

endmodule
