// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan chain flush through the gate netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN     = 64;
  localparam int CAPTURES   = 3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        reg_clk      = 1'b0;
  logic        rst_n        = 1'b1;
  logic        reg_rst_n    = 1'b1;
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
  logic        test_mode    = 1'b1;
  logic        scan_en      = 1'b1;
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
  // Lengths accepted
  // ---------------------------------------------------------------------------

  // +scan_lengths=A,B,... lists the lengths a chain may have. With one value
  // for each chain, chain c must have the c-th.
  int allowed[$];

  function automatic void read_lengths();
    string text;
    int    value;
    bit    digits;

    if (!$value$plusargs("scan_lengths=%s", text)) text = "3211,3212";
    value  = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value  = value * 10 + (text[i] - "0");
        digits = 1;
      end else if (digits) begin
        allowed.push_back(value);
        value  = 0;
        digits = 0;
      end
    end
  endfunction

  function automatic bit length_accepted(int chain, int length);
    if (allowed.size() == CHAINS) return length == allowed[chain];
    foreach (allowed[i]) if (length == allowed[i]) return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // One Galois LFSR a chain (mask 0x80200003), each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h80200003 : 32'h0);
    return out;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift record
  // ---------------------------------------------------------------------------

  // Bits entered at each shift edge, and the shift count at the last capture.
  // A tail bit is known once it entered after that capture.
  logic entered [CHAINS][$];
  int   shifts;
  int   captured_at;

  int   length     [CHAINS];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns   [CHAINS];
  int   first_bad  [CHAINS];
  int   captured   [CHAINS];

  task automatic edge_cycle(bit shift);
    // drive
    #5;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = next_bit(c);
    scan_en = shift;

    // observe before the edge
    #10;
    for (int c = 0; c < CHAINS; c++) observe(c);

    // both clocks rise together, as the tester drives them in shift
    #5;
    clk     = 1'b1;
    reg_clk = 1'b1;
    if (shift) begin
      for (int c = 0; c < CHAINS; c++) entered[c].push_back(scan_in[c]);
      shifts++;
    end else begin
      captured_at = shifts;
    end
    #20;
    clk     = 1'b0;
    reg_clk = 1'b0;
  endtask

  function automatic void observe(int chain);
    logic out;
    int   index;

    out = scan_out[chain];

    // the first pattern bit out gives the length
    if (length[chain] < 0) begin
      if ($isunknown(out) || shifts == 0) return;
      length[chain] = shifts;
    end

    // captured bits are only counted where they differ from a plain shift
    index = shifts - length[chain];
    if (index < captured_at) begin
      if (shifts > captured_at && out !== entered[chain][index]) captured[chain]++;
      return;
    end

    compared[chain]++;
    if ($isunknown(out)) unknowns[chain]++;
    else if (out !== entered[chain][index]) mismatches[chain]++;
    if (out !== entered[chain][index] && first_bad[chain] < 0) first_bad[chain] = shifts;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int longest;
    int seed;
    int failures;

    read_lengths();
    longest = 0;
    foreach (allowed[i]) if (allowed[i] > longest) longest = allowed[i];
    if (longest == 0 || longest > MAX_LENGTH) $fatal(1, "scan lengths out of range: %p", allowed);

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]       = 32'h1357_9BDF ^ (32'h9E37_79B9 * (seed * CHAINS + c + 1));
      if (lfsr[c] == 0) lfsr[c] = 32'h1;
      length[c]     = -1;
      compared[c]   = 0;
      mismatches[c] = 0;
      unknowns[c]   = 0;
      first_bad[c]  = -1;
      captured[c]   = 0;
    end
    shifts      = 0;
    captured_at = 0;

    // flush from the unknown state, then shift a whole chain of known bits out
    repeat (2 * longest + MARGIN) edge_cycle(1);

    // capture, then shift the captured bits out and the pattern through again
    repeat (CAPTURES) edge_cycle(0);
    repeat (longest + MARGIN) edge_cycle(1);

    // results
    failures = 0;
    $display("chain  length  compared  mismatches  unknown  first bad shift  captured");
    for (int c = 0; c < CHAINS; c++) begin
      bit bad;
      bad = length[c] < 0 || !length_accepted(c, length[c]) || mismatches[c] != 0 ||
            unknowns[c] != 0 || compared[c] < 2 * MARGIN || captured[c] == 0;
      $display("%5d  %6d  %8d  %10d  %7d  %15d  %8d%s", c, length[c], compared[c], mismatches[c],
               unknowns[c], first_bad[c], captured[c], bad ? "  FAIL" : "");
      if (bad) failures++;
    end

    if (failures != 0) $error("scan shift: %0d of %0d chains fail", failures, CHAINS);
    else $display("scan shift: %0d chains pass, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
