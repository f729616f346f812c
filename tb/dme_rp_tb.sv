// -----------------------------------------------------------------------------
// dme_rp_tb.sv : self-checking testbench of the reply processor
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dme_rp_tb;

  // ---------------------------------------------------------------------------
  // Case file layout
  // ---------------------------------------------------------------------------
  localparam int CASE_WORDS   = 16384;
  localparam int SHAPE_UNITS  = 3584;
  localparam int ACTIVE_MAX   = 64;
  localparam int STATIONS     = 16;

  localparam int OP_WRITE         = 1;
  localparam int OP_READ          = 2;
  localparam int OP_EVENT         = 3;
  localparam int OP_SYNC          = 4;
  localparam int OP_CORE_RESET    = 5;
  localparam int OP_REG_RESET     = 6;
  localparam int OP_READY         = 7;
  localparam int OP_FIGURE_START  = 8;
  localparam int OP_FIGURE_END    = 9;
  localparam int OP_READ_TIME     = 10;
  localparam int OP_READ_EITHER   = 11;
  localparam int OP_CHECK_MATCHED = 12;
  localparam int OP_RESET_BEFORE  = 13;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_TIME          = 12'h00C;
  localparam logic [11:0] REG_PAIRS_MATCHED = 12'h024;
  localparam logic [11:0] REG_WAIT_CYCLES   = 12'h034;
  localparam logic [11:0] REG_WAIT_PAIRS    = 12'h038;

  // Register accesses must start and end within these cycles of their
  // schedule, because the expected results assume it.
  localparam longint ACCESS_LATE = 24;
  localparam longint ACCESS_LONG = 200;

  // The reports held across a stall must all leave within this many cycles
  // of rpt_ready returning, before the next report can be made.
  localparam longint DRAIN_CYCLES = 200;

  localparam int READY_HOLD = 3;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [4:0]  smp_channel = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        intg_valid = 1'b0;
  logic [3:0]  intg_station = '0;
  logic [31:0] intg_time = '0;
  logic        intg_ready;
  logic        intg_sync = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        log_valid;
  logic        log_last;
  logic [63:0] log_data;
  logic        log_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dme_rp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .smp_valid    (smp_valid),
    .smp_channel  (smp_channel),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .intg_valid   (intg_valid),
    .intg_station (intg_station),
    .intg_time    (intg_time),
    .intg_ready   (intg_ready),
    .intg_sync    (intg_sync),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .log_valid    (log_valid),
    .log_last     (log_last),
    .log_data     (log_data),
    .log_ready    (log_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real clk_period = 6.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts at an offset that no multiple of the core
  // period reaches, so the two clocks keep a non-integer phase relation.
  initial begin
    #3.71;
    forever #12.5 reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [127:0] case_mem [0:CASE_WORDS-1];
  logic [11:0]  shape [0:SHAPE_UNITS-1];
  string        test_name;
  string        revision;
  logic [23:0]  id_expected;

  int     n_setup;
  int     n_actions;
  int     n_pulses;
  int     n_log;
  int     n_reports;
  longint end_cycle;
  logic [31:0] noise_seed;
  int     noise_level;
  bit     last_known;
  logic [4:0] slot_channel [0:31];
  int     setup_base;
  int     action_base;
  int     pulse_base;
  int     log_base;
  int     report_base;

  function automatic longint action_time(int index);
    return longint'(case_mem[action_base + index][127:96]);
  endfunction

  function automatic int action_op(int index);
    return int'(case_mem[action_base + index][95:88]);
  endfunction

  // ---------------------------------------------------------------------------
  // State shared by the threads
  // ---------------------------------------------------------------------------
  longint edge_count = 0;
  longint sync_edge = 0;
  bit     synced = 1'b0;
  bit     start_sync = 1'b0;
  longint last_sync = 0;
  bit     time_known = 1'b0;
  longint s_now = 0;
  int     epoch = 0;
  bit     reg_done = 1'b0;
  bit     powered = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, s_now);
    $finish;
  endtask

  always @(negedge rst_n) begin
    if (powered) begin
      epoch = epoch + 1;
      time_known = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected records, per station and epoch
  // ---------------------------------------------------------------------------
  int log_next [0:STATIONS-1];
  int report_next [0:STATIONS-1];
  int bearing_next = 0;
  int log_received = 0;
  int log_received_epoch = 0;
  int log_epoch_seen = 0;
  int report_received = 0;
  int page_count = 0;
  int ordered_next = 0;
  int ordered_received = 0;
  int drain_target = 0;
  longint drain_deadline = 0;

  function automatic int next_for(input int base, input int count, input int from, input int station);
    for (int i = from; i < count; i++)
      if (int'(case_mem[base + i][59:56]) == station && case_mem[base + i][63:60] != 4'd3)
        return i;
    return count;
  endfunction

  // Records sent after a stall carry bit 118 and must arrive in the case's
  // order across stations and the correlator.
  function automatic int next_ordered(input int from);
    for (int i = from; i < n_reports; i++)
      if (case_mem[report_base + i][118] === 1'b1)
        return i;
    return n_reports;
  endfunction

  task automatic take_ordered(input int i, input logic [63:0] data);
    if (case_mem[report_base + i][118] !== 1'b1)
      return;
    while (ordered_next < n_reports && int'(case_mem[report_base + ordered_next][127:120]) < epoch)
      ordered_next = next_ordered(ordered_next + 1);
    if (i != ordered_next)
      fail($sformatf("report %016x leaves the stall out of order, expected %016x next", data,
                     case_mem[report_base + ordered_next][63:0]));
    ordered_next = next_ordered(i + 1);
    ordered_received++;
  endtask

  // Bearing records keep their own order, apart from the station records,
  // because the latency between the two kinds is free.
  function automatic int next_bearing(input int from);
    for (int i = from; i < n_reports; i++)
      if (case_mem[report_base + i][63:60] == 4'd3)
        return i;
    return n_reports;
  endfunction

  task automatic take_log(input logic [63:0] data, input logic last);
    int station;
    int i;
    station = int'(data[59:56]);
    i = log_next[station];
    while (i < n_log && int'(case_mem[log_base + i][127:120]) < epoch)
      i = next_for(log_base, n_log, i + 1, station);
    if (i >= n_log || int'(case_mem[log_base + i][127:120]) != epoch)
      fail($sformatf("unexpected log record %016x", data));
    if (case_mem[log_base + i][63:0] !== data)
      fail($sformatf("log record %0d of station %0d is %016x, expected %016x",
                     i, station, data, case_mem[log_base + i][63:0]));
    if (last_known && case_mem[log_base + i][118] !== last)
      fail($sformatf("log_last is %0b on record %016x, expected %0b", last, data,
                     case_mem[log_base + i][118]));
    log_next[station] = next_for(log_base, n_log, i + 1, station);
    log_received++;
    if (log_epoch_seen != epoch) begin
      log_epoch_seen = epoch;
      log_received_epoch = 0;
    end
    log_received_epoch++;
  endtask

  task automatic take_report(input logic [63:0] data);
    int station;
    int i;
    station = int'(data[59:56]);

    if (data[63:60] == 4'd3) begin
      i = bearing_next;
      while (i < n_reports && int'(case_mem[report_base + i][127:120]) < epoch)
        i = next_bearing(i + 1);
      if (i >= n_reports || int'(case_mem[report_base + i][127:120]) != epoch)
        fail($sformatf("unexpected bearing record %016x", data));
      if (case_mem[report_base + i][63:0] !== data)
        fail($sformatf("bearing record %0d is %016x, expected %016x", i, data, case_mem[report_base + i][63:0]));
      take_ordered(i, data);
      bearing_next = next_bearing(i + 1);
      report_received++;
      return;
    end

    i = report_next[station];
    while (i < n_reports && int'(case_mem[report_base + i][127:120]) < epoch)
      i = next_for(report_base, n_reports, i + 1, station);
    if (i >= n_reports || int'(case_mem[report_base + i][127:120]) != epoch)
      fail($sformatf("unexpected report %016x", data));
    if (case_mem[report_base + i][63:0] !== data)
      fail($sformatf("report %0d of station %0d is %016x, expected %016x",
                     i, station, data, case_mem[report_base + i][63:0]));
    take_ordered(i, data);
    report_next[station] = next_for(report_base, n_reports, i + 1, station);
    report_received++;
  endtask

  function automatic int missing_records();
    int missing = 0;
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = log_next[s]; i < n_log; i = next_for(log_base, n_log, i + 1, s))
        if (int'(case_mem[log_base + i][127:120]) == epoch)
          missing++;
      for (int i = report_next[s]; i < n_reports; i = next_for(report_base, n_reports, i + 1, s))
        if (int'(case_mem[report_base + i][127:120]) == epoch)
          missing++;
    end
    for (int i = bearing_next; i < n_reports; i = next_bearing(i + 1))
      if (int'(case_mem[report_base + i][127:120]) == epoch)
        missing++;
    return missing;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample synthesizer, events, sync and streams on clk
  // ---------------------------------------------------------------------------
  logic [31:0] lfsr = '0;
  int          active [0:ACTIVE_MAX-1];
  int          active_count = 0;
  int          next_pulse = 0;
  int          core_ptr = 0;
  int          event_queue [0:63];
  int          event_head = 0;
  int          event_tail = 0;
  int          rpt_mode = 0;
  int          log_mode = 0;
  int          pattern_step = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic        rpt_hold = 1'b0;
  logic [63:0] rpt_hold_data = '0;
  logic        log_hold = 1'b0;
  logic [63:0] log_hold_data = '0;
  logic        log_hold_last = 1'b0;
  bit          reset_since_hold = 1'b0;

  function automatic logic ready_value(input int mode, input int step, input logic random_bit);
    case (mode)
      0: return 1'b1;
      1: return (step != 2);
      2: return random_bit;
      default: return 1'b0;
    endcase
  endfunction

  task automatic synthesize(input longint s, input logic [4:0] channel,
                            output logic [11:0] sample_i, output logic [11:0] sample_q);
    longint units;
    int acc_i;
    int acc_q;
    int keep;
    units = 2 * s;
    acc_i = 0;
    acc_q = 0;

    // Pulses that have started
    while (next_pulse < n_pulses && longint'(case_mem[pulse_base + next_pulse][31:0]) <= units) begin
      if (active_count >= ACTIVE_MAX)
        fail("too many pulses at once in the case");
      active[active_count] = next_pulse;
      active_count++;
      next_pulse++;
    end

    // Sum of the pulses of this channel
    keep = 0;
    for (int k = 0; k < active_count; k++) begin
      logic [127:0] word;
      longint offset;
      word = case_mem[pulse_base + active[k]];
      offset = units - longint'(word[31:0]);
      if (offset < SHAPE_UNITS) begin
        active[keep] = active[k];
        keep++;
        if (word[36:32] == channel) begin
          acc_i += (int'($signed(word[51:40])) * int'(shape[offset])) >>> 11;
          acc_q += (int'($signed(word[63:52])) * int'(shape[offset])) >>> 11;
        end
      end
    end
    active_count = keep;

    // Noise
    if (noise_level != 0) begin
      acc_i += (int'($signed(lfsr[7:0])) * noise_level) >>> 7;
      acc_q += (int'($signed(lfsr[15:8])) * noise_level) >>> 7;
    end
    lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);

    if (acc_i > 2047) acc_i = 2047;
    if (acc_i < -2048) acc_i = -2048;
    if (acc_q > 2047) acc_q = 2047;
    if (acc_q < -2048) acc_q = -2048;
    sample_i = 12'(acc_i);
    sample_q = 12'(acc_q);
  endtask

  always @(posedge clk) begin
    longint s_next;
    logic [4:0] channel;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic random_bit;

    edge_count = edge_count + 1;
    s_now = synced ? edge_count - sync_edge : -1;

    // Outputs while the core is in reset
    if (powered && !rst_n) begin
      if (intg_ready !== 1'b0) fail("intg_ready is not 0 in core reset");
      if (rpt_valid !== 1'b0) fail("rpt_valid is not 0 in core reset");
      if (log_valid !== 1'b0) fail("log_valid is not 0 in core reset");
      reset_since_hold = 1'b1;
    end
    if (scan_out !== 8'h00 && edge_count > 4) fail("scan_out is not 0 in functional mode");

    // Streams
    if (powered && rst_n) begin
      if (rpt_hold && !reset_since_hold && (rpt_valid !== 1'b1 || rpt_data !== rpt_hold_data))
        fail("report withdrawn or changed before it was taken");
      if (log_hold && !reset_since_hold
          && (log_valid !== 1'b1 || log_data !== log_hold_data || log_last !== log_hold_last))
        fail("log record withdrawn or changed before it was taken");
      if (rpt_valid === 1'b1 && rpt_ready)
        take_report(rpt_data);
      if (log_valid === 1'b1 && log_ready) begin
        page_count++;
        if (page_count > 256) fail("log page longer than 256 records");
        take_log(log_data, log_last);
        if (log_last === 1'b1) page_count = 0;
      end
      rpt_hold = rpt_valid === 1'b1 && !rpt_ready;
      rpt_hold_data = rpt_data;
      log_hold = log_valid === 1'b1 && !log_ready;
      log_hold_data = log_data;
      log_hold_last = log_last;
      reset_since_hold = 1'b0;
    end else begin
      page_count = 0;
      rpt_hold = 1'b0;
      log_hold = 1'b0;
    end

    // Stall drained in time
    if (drain_deadline != 0 && edge_count >= drain_deadline) begin
      if (ordered_received < drain_target)
        fail($sformatf("%0d held reports still not sent %0d cycles after rpt_ready rose",
                       drain_target - ordered_received, DRAIN_CYCLES));
      drain_deadline = 0;
    end

    // Event taken
    if (intg_valid && intg_ready === 1'b1 && rst_n)
      event_head++;

    // Scheduled actions of the core side
    s_next = synced ? edge_count + 1 - sync_edge : -1;
    intg_sync <= 1'b0;
    if (!synced && start_sync && ((edge_count + 1) % 32) == 0) begin
      sync_edge = edge_count + 1;
      synced = 1'b1;
      last_sync = 0;
      time_known = 1'b1;
      lfsr = noise_seed;
      s_next = 0;
      intg_sync <= 1'b1;
    end
    if (synced) begin
      while (core_ptr < n_actions && action_time(core_ptr) <= s_next) begin
        int op;
        logic [127:0] word;
        word = case_mem[action_base + core_ptr];
        op = action_op(core_ptr);
        if (op == OP_EVENT) begin
          if (event_tail - event_head >= 64) fail("event queue of the testbench overflows");
          event_queue[event_tail % 64] = core_ptr;
          event_tail++;
        end else if (op == OP_SYNC) begin
          intg_sync <= 1'b1;
          last_sync = s_next;
          time_known = 1'b1;
        end else if (op == OP_READY) begin
          if (rpt_mode == READY_HOLD && int'(word[83:80]) != READY_HOLD) begin
            drain_target = ordered_received + int'(word[63:32]);
            drain_deadline = edge_count + DRAIN_CYCLES;
          end
          rpt_mode = int'(word[83:80]);
          log_mode = int'(word[87:84]);
        end
        core_ptr++;
      end
    end

    if (event_head < event_tail) begin
      logic [127:0] word;
      word = case_mem[action_base + event_queue[event_head % 64]];
      intg_valid <= 1'b1;
      intg_station <= word[83:80];
      intg_time <= word[63:32];
    end else begin
      intg_valid <= 1'b0;
    end

    // Ready patterns
    pattern_step = (pattern_step + 1) % 5;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    random_bit = ready_lfsr[0];
    rpt_ready <= ready_value(rpt_mode, pattern_step, random_bit);
    log_ready <= ready_value(log_mode, (pattern_step + 3) % 5, ready_lfsr[7]);

    // Sample for the next edge
    channel = slot_channel[(edge_count + 1) % 32];
    if (synced) begin
      synthesize(s_next, channel, sample_i, sample_q);
    end else begin
      sample_i = '0;
      sample_q = '0;
    end
    smp_valid <= 1'b1;
    smp_channel <= channel;
    smp_i <= sample_i;
    smp_q <= sample_q;
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;

  // The acknowledge may fall some cycles after the request; only its rise
  // must follow a request.
  always @(posedge reg_clk) begin
    if (powered && !reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not 0 in register-port reset");
    if (powered && reg_rst_n && reg_ack === 1'b1 && reg_ack_seen !== 1'b1 && !reg_req_seen)
      fail("reg_ack rose without a request");
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  end

  // Four-phase access; ends early, with `aborted`, when the register port is
  // reset under it.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int wait_cycles;
    aborted = 1'b0;
    rdata = '0;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 4000) fail($sformatf("no acknowledge for address %03x", addr));
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 4000) fail($sformatf("acknowledge stuck for address %03x", addr));
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_now(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1'b1, addr, data, unused, aborted);
  endtask

  task automatic reg_read_now(input logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, '0, data, aborted);
  endtask

  task automatic pulse_core_reset(input int offset, input int hold);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_read(input int index, input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] expect_value, input logic [31:0] mask);
    logic [31:0] expected;
    expected = expect_value;
    if (addr == REG_ID && value[31:8] !== id_expected)
      fail($sformatf("ID reads %08x in revision %s", value, revision));
    if (addr == REG_ID)
      expected[31:8] = id_expected;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03x (action %0d) gave %08x, expected %08x under mask %08x",
                     addr, index, value, expected, mask));
  endtask

  longint figure_cycles = 0;
  longint figure_pairs = 0;

  task automatic run_action(input int index, input bit immediate);
    logic [127:0] word;
    int op;
    int flags;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] aux;
    logic [31:0] value;
    logic [31:0] other;
    longint start;
    bit aborted;
    bit timed;

    word = case_mem[action_base + index];
    op = action_op(index);
    flags = int'(word[87:80]);
    addr = word[79:68];
    data = word[63:32];
    aux = word[31:0];

    // Start on schedule
    if (!immediate) begin
      while (s_now < action_time(index)) @(posedge clk);
      @(posedge reg_clk);
      if (time_known && s_now > action_time(index) + ACCESS_LATE)
        fail($sformatf("register action %0d started late", index));
    end else begin
      @(posedge reg_clk);
    end
    start = s_now;
    timed = time_known && !immediate;

    case (op)
      OP_WRITE: begin
        reg_write_now(addr, data);
      end
      OP_READ: begin
        reg_read_now(addr, value);
        check_read(index, addr, value, data, aux);
      end
      OP_READ_EITHER: begin
        reg_read_now(addr, value);
        if (value !== data && value !== aux)
          fail($sformatf("read of %03x after a register-port reset gave %08x, expected %08x or %08x",
                         addr, value, data, aux));
      end
      OP_READ_TIME: begin
        reg_read_now(addr, value);
        if (time_known && (longint'(value) < start - last_sync || longint'(value) > s_now - last_sync))
          fail($sformatf("TIME read %0d outside %0d to %0d", value, start - last_sync, s_now - last_sync));
      end
      OP_CORE_RESET: begin
        timed = 1'b0;
        if (flags[0] && !flags[1]) begin
          fork
            reg_access(flags[2], addr, data, value, aborted);
            pulse_core_reset(int'(aux[15:0]), int'(aux[31:16]));
          join
        end else begin
          pulse_core_reset(0, int'(aux[31:16]));
          if (flags[0]) begin
            @(posedge reg_clk);
            reg_access(flags[2], addr, data, value, aborted);
          end
        end
        // A read that the core performed before the reset may return the
        // value before it, given by the next action.
        if (flags[0] && !flags[2] && !flags[1] && action_op(index + 1) == OP_RESET_BEFORE
            && value === case_mem[action_base + index + 1][63:32])
          value = data;
        if (flags[0] && !flags[2])
          check_read(index, addr, value, data, 32'hFFFFFFFF);
      end
      OP_REG_RESET: begin
        timed = 1'b0;
        fork
          if (flags[0]) reg_access(flags[2], addr, data, value, aborted);
          begin
            repeat (int'(aux[15:0])) @(posedge reg_clk);
            #1.3;
            reg_rst_n = 1'b0;
            reg_req <= 1'b0;
            repeat (int'(aux[31:16])) @(posedge reg_clk);
            #1.3;
            reg_rst_n = 1'b1;
          end
        join
      end
      OP_FIGURE_START: begin
        reg_read_now(REG_WAIT_CYCLES, value);
        reg_read_now(REG_WAIT_PAIRS, other);
        figure_cycles = longint'(value);
        figure_pairs = longint'(other);
        timed = 1'b0;
      end
      OP_FIGURE_END: begin
        real ratio;
        reg_read_now(REG_WAIT_CYCLES, value);
        reg_read_now(REG_WAIT_PAIRS, other);
        if (longint'(other) - figure_pairs <= 0) fail("no pair waited in the burst phase");
        ratio = real'(longint'(value) - figure_cycles) / real'(longint'(other) - figure_pairs);
        $display("FIGURE assoc_cycles_per_pair %0.3f", ratio);
        $display("burst phase: %0d waiting cycles, %0d pairs", longint'(value) - figure_cycles,
                 longint'(other) - figure_pairs);
        if (ratio > 2.0) fail($sformatf("association takes %0.3f cycles a pair, above 2.0", ratio));
        timed = 1'b0;
      end
      OP_CHECK_MATCHED: begin
        int settle_cycles = 0;
        while (missing_records() != 0 && settle_cycles < 200000) begin
          @(posedge clk);
          settle_cycles++;
        end
        reg_read_now(REG_PAIRS_MATCHED, value);
        if (int'(value) != log_received_epoch + int'($signed(data)))
          fail($sformatf("PAIRS_MATCHED is %0d, but %0d log records arrived and %0d were not logged",
                         value, log_received_epoch, int'($signed(data))));
        timed = 1'b0;
      end
      default: ;
    endcase

    if (timed && s_now - start > ACCESS_LONG)
      fail($sformatf("register action %0d took %0d cycles", index, s_now - start));
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  longint watchdog_limit = 0;

  task automatic load_case(input string name);
    string case_file;
    logic [127:0] header;

    // A run without a DME/TACAN case of its own takes the DME case, which
    // holds for both revisions apart from the ID.
    test_name = name;
    case_file = $sformatf("tests/cases/%s.hex", test_name);
    if (revision == "tacan") begin
      int handle;
      handle = $fopen($sformatf("tests/cases/%s_tacan.hex", test_name), "r");
      if (handle != 0) begin
        $fclose(handle);
        case_file = $sformatf("tests/cases/%s_tacan.hex", test_name);
      end
    end
    for (int k = 0; k < CASE_WORDS; k++)
      case_mem[k] = '0;
    $readmemh(case_file, case_mem);

    header = case_mem[0];
    n_setup = int'(header[127:96]);
    n_actions = int'(header[95:64]);
    n_pulses = int'(header[63:32]);
    n_log = int'(header[31:0]);
    header = case_mem[1];
    n_reports = int'(header[127:96]);
    end_cycle = longint'(header[95:64]);
    noise_seed = header[63:32];
    noise_level = int'(header[31:16]);
    last_known = header[0];
    for (int k = 0; k < 16; k++) begin
      slot_channel[k] = case_mem[2][8 * k +: 5];
      slot_channel[16 + k] = case_mem[3][8 * k +: 5];
    end
    setup_base = 4;
    action_base = setup_base + n_setup;
    pulse_base = action_base + n_actions;
    log_base = pulse_base + n_pulses;
    report_base = log_base + n_log;
    if (n_actions == 0 || report_base + n_reports > CASE_WORDS)
      fail($sformatf("case file %s missing or too large", case_file));

    // Per-case state
    for (int s = 0; s < STATIONS; s++) begin
      log_next[s] = next_for(log_base, n_log, 0, s);
      report_next[s] = next_for(report_base, n_reports, 0, s);
    end
    bearing_next = next_bearing(0);
    ordered_next = next_ordered(0);
    ordered_received = 0;
    drain_target = 0;
    drain_deadline = 0;
    epoch = 0;
    log_received_epoch = 0;
    log_epoch_seen = 0;
    core_ptr = 0;
    next_pulse = 0;
    active_count = 0;
    event_head = 0;
    event_tail = 0;
    reg_done = 1'b0;
    $display("revision %s, case %s", revision, case_file);
    $display("test %s: %0d actions, %0d pulses, %0d log records, %0d reports, %0d cycles",
             test_name, n_actions, n_pulses, n_log, n_reports, end_cycle);
  endtask

  task automatic run_case(input string name);
    bit immediate;

    // Reset both domains. The resets start released and fall once both
    // clocks run, so every flop, including those behind a closed clock gate,
    // sees an edge of its asynchronous reset whatever its initial value. A
    // later case loads its file while both resets are asserted.
    watchdog_limit = edge_count + 1000000;
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk);
    load_case(name);
    powered = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge reg_clk);

    // Settings before the first sync
    for (int k = 0; k < n_setup; k++) begin
      logic [127:0] word;
      word = case_mem[setup_base + k];
      @(posedge reg_clk);
      reg_write_now(word[43:32], word[31:0]);
    end
    repeat (700) @(posedge clk);
    start_sync = 1'b1;
    wait (synced);
    watchdog_limit = edge_count + end_cycle + 1000000;

    // Register actions in order
    immediate = 1'b0;
    for (int k = 0; k < n_actions; k++) begin
      int op;
      op = action_op(k);
      if (op == OP_EVENT || op == OP_SYNC || op == OP_READY || op == OP_RESET_BEFORE)
        continue;
      run_action(k, immediate);
      immediate = (op == OP_REG_RESET) || (op == OP_CORE_RESET && !case_mem[action_base + k][80]);
    end
    reg_done = 1'b1;

    // Drain and finish
    while (s_now < end_cycle) @(posedge clk);
    begin
      int wait_cycles = 0;
      while (missing_records() != 0 && wait_cycles < 400000) begin
        @(posedge clk);
        wait_cycles++;
      end
    end
    if (missing_records() != 0)
      fail($sformatf("%0d expected records never arrived", missing_records()));
    if (event_head != event_tail)
      fail("interrogation events left untaken");

    // Revision
    begin
      logic [31:0] id_value;
      reg_read_now(REG_ID, id_value);
      check_read(-1, REG_ID, id_value, id_value, 32'hFFFFFFFF);
      if (id_value[7:0] == 8'd0 || id_value[7:0] > 8'(STATIONS))
        fail($sformatf("ID reads %08x, whose lane count is out of range", id_value));
    end
    $display("test %s: %0d log records and %0d reports checked", test_name, log_received, report_received);

    // Quiet the inputs for the next case
    powered = 1'b0;
    synced = 1'b0;
    start_sync = 1'b0;
    rpt_mode = 0;
    log_mode = 0;
    log_received = 0;
    report_received = 0;
  endtask

  // +test takes one case or several, separated by commas, which run one
  // after the other from their own resets.
  initial begin
    string tests;
    int from;

    for (int k = 0; k < ACTIVE_MAX; k++)
      active[k] = 0;
    for (int k = 0; k < 64; k++)
      event_queue[k] = 0;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("revision=%s", revision))
      revision = "dme";
    test_name = tests;
    if (revision == "dme")
      id_expected = 24'h444D01;
    else if (revision == "tacan")
      id_expected = 24'h444D02;
    else
      fail($sformatf("unknown revision %s", revision));
    $readmemh("tests/cases/pulse_shape.hex", shape);

    from = 0;
    for (int k = 0; k <= tests.len(); k++) begin
      if (k == tests.len() || tests[k] == ",") begin
        if (k == from)
          fail($sformatf("empty case name in %s", tests));
        run_case(tests.substr(from, k - 1));
        from = k + 1;
      end
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_limit != 0 && edge_count > watchdog_limit)
      fail("watchdog expired");
  end

endmodule
