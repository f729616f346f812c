// -----------------------------------------------------------------------------
// dme_log.sv : ping-pong reply log and readout stream
// -----------------------------------------------------------------------------

module dme_log
  import dme_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tick,

  // Records from the engine
  input  logic          log_rec_valid,
  input  logic [63:0]   log_rec,

  // Readout stream
  output logic          log_valid,
  output logic          log_last,
  output logic [63:0]   log_data,
  input  logic          log_ready,

  // Settings and status
  input  logic          log_enable,
  input  logic [15:0]   log_flush,
  input  logic          counter_clear,
  output logic          page_held,

  // Register bus
  input  logic          rbus_req,
  input  logic          rbus_write,
  input  logic [11:0]   rbus_addr,
  input  logic [31:0]   rbus_wdata,
  output logic          rbus_ack,
  output logic [31:0]   rbus_rdata
);

  localparam int unsigned QUEUE_DEPTH = 5;
  localparam logic [8:0]  PAGE_FULL   = 9'd256;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Filling page
  logic                 fill_page_q;
  logic [8:0]           fill_count_q;
  logic [15:0]          flush_ticks_q;
  logic                 flush_expired_q;
  logic                 handover;
  logic                 record_offered;
  logic                 record_accept;
  logic                 record_dropped;
  logic                 target_page;
  logic [7:0]           target_index;

  // SRAM port registers
  logic                 write_clk;
  logic [63:0]          write_data_q;
  logic [1:0]           write_enable_q;
  logic [1:0]           read_enable_q;
  logic [7:0]           page_addr_q [2];
  logic [31:0]          page_rdata_low [2];
  logic [31:0]          page_rdata_high [2];

  // Readout page
  logic                 held_q;
  logic                 read_page_q;
  logic [8:0]           read_count_q;
  logic [8:0]           issue_index_q;
  logic                 issue;
  logic                 issue_last;
  logic [1:0]           in_flight;
  logic                 read_last_q;
  logic                 arrive_valid_q;
  logic                 arrive_last_q;
  logic                 capture_valid_q;
  logic                 capture_last_q;
  logic [63:0]          capture_q [2];

  // Prefetch queue and output register
  logic [64:0]          queue_q [QUEUE_DEPTH];
  logic [2:0]           queue_head_q;
  logic [2:0]           queue_tail_q;
  logic [2:0]           queue_count_q;
  logic [64:0]          queue_head_entry;
  logic                 queue_nonempty;
  logic                 advance;
  logic                 pop;
  logic                 push;
  logic                 drained;
  logic                 log_valid_q;
  logic                 log_last_q;
  logic [63:0]          log_data_q;

  // Counter and register bus
  logic                 dropped_clk;
  logic [31:0]          dropped_q;
  logic                 own_register;
  logic                 rbus_ack_q;
  logic [31:0]          rbus_rdata_q;
  logic                 unused_bits;

  // ---------------------------------------------------------------------------
  // Hand-over
  // ---------------------------------------------------------------------------
  // A page goes to readout when full or when the flush timer expires, once the
  // other page is drained. A record that arrives in the cycle of a hand-over
  // opens the new page. The expiry is registered, so a flush hand-over comes
  // one cycle after the tick that expires the timer.
  assign handover = ~held_q & (fill_count_q != 9'd0) & ((fill_count_q == PAGE_FULL) | flush_expired_q);

  assign record_offered = log_rec_valid & log_enable;
  assign record_accept  = record_offered & (handover | (fill_count_q != PAGE_FULL));
  assign record_dropped = record_offered & ~record_accept;
  assign target_page    = handover ? ~fill_page_q : fill_page_q;
  assign target_index   = handover ? 8'd0 : fill_count_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_page_q     <= 1'b0;
      fill_count_q    <= '0;
      flush_ticks_q   <= '0;
      flush_expired_q <= 1'b0;
    end else begin
      flush_expired_q <= ~handover & (log_flush != 16'd0) & (flush_ticks_q >= log_flush);
      if (handover) begin
        fill_page_q <= ~fill_page_q;
      end
      if (handover) begin
        fill_count_q <= {8'd0, record_accept};
      end else if (record_accept) begin
        fill_count_q <= fill_count_q + 9'd1;
      end
      if (handover) begin
        flush_ticks_q <= '0;
      end else if (tick && (fill_count_q != 9'd0) && (flush_ticks_q != 16'hFFFF)) begin
        flush_ticks_q <= flush_ticks_q + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  // A page is either filling or in readout, so one address register serves
  // its writes and its reads.
  dme_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= log_rec;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= '0;
      read_enable_q  <= '0;
      page_addr_q    <= '{default: '0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        write_enable_q[p] <= record_accept & (target_page == 1'(p));
        read_enable_q[p]  <= issue & (read_page_q == 1'(p));
        if (record_accept && (target_page == 1'(p))) begin
          page_addr_q[p] <= target_index;
        end else if (issue && (read_page_q == 1'(p))) begin
          page_addr_q[p] <= issue_index_q[7:0];
        end
      end
    end
  end

  dme_sram_256x32 u_page0_low (
    .clk    (clk),
    .enable (write_enable_q[0] | read_enable_q[0]),
    .write  (write_enable_q[0]),
    .read   (read_enable_q[0]),
    .addr   (page_addr_q[0]),
    .wdata  (write_data_q[31:0]),
    .wmask  ('1),
    .rdata  (page_rdata_low[0])
  );

  dme_sram_256x32 u_page0_high (
    .clk    (clk),
    .enable (write_enable_q[0] | read_enable_q[0]),
    .write  (write_enable_q[0]),
    .read   (read_enable_q[0]),
    .addr   (page_addr_q[0]),
    .wdata  (write_data_q[63:32]),
    .wmask  ('1),
    .rdata  (page_rdata_high[0])
  );

  dme_sram_256x32 u_page1_low (
    .clk    (clk),
    .enable (write_enable_q[1] | read_enable_q[1]),
    .write  (write_enable_q[1]),
    .read   (read_enable_q[1]),
    .addr   (page_addr_q[1]),
    .wdata  (write_data_q[31:0]),
    .wmask  ('1),
    .rdata  (page_rdata_low[1])
  );

  dme_sram_256x32 u_page1_high (
    .clk    (clk),
    .enable (write_enable_q[1] | read_enable_q[1]),
    .write  (write_enable_q[1]),
    .read   (read_enable_q[1]),
    .addr   (page_addr_q[1]),
    .wdata  (write_data_q[63:32]),
    .wmask  ('1),
    .rdata  (page_rdata_high[1])
  );

  // ---------------------------------------------------------------------------
  // Readout reads
  // ---------------------------------------------------------------------------
  // A read is issued only while the queue has room for it and for every read
  // still on its way, so the capture registers never wait. The count uses
  // registered state alone, which keeps log_ready out of the SRAM inputs.
  assign in_flight  = 2'(|read_enable_q) + 2'(arrive_valid_q) + 2'(capture_valid_q);
  assign issue      = held_q & (issue_index_q != read_count_q) & ((4'(queue_count_q) + 4'(in_flight)) < 4'(QUEUE_DEPTH));
  assign issue_last = issue_index_q == (read_count_q - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q          <= 1'b0;
      read_page_q     <= 1'b0;
      read_count_q    <= '0;
      issue_index_q   <= '0;
      read_last_q     <= 1'b0;
      arrive_valid_q  <= 1'b0;
      arrive_last_q   <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_last_q  <= 1'b0;
    end else begin
      if (handover) begin
        held_q        <= 1'b1;
        read_page_q   <= fill_page_q;
        read_count_q  <= fill_count_q;
        issue_index_q <= '0;
      end else begin
        if (drained) begin
          held_q <= 1'b0;
        end
        if (issue) begin
          issue_index_q <= issue_index_q + 9'd1;
        end
      end
      read_last_q     <= issue_last;
      arrive_valid_q  <= |read_enable_q;
      arrive_last_q   <= read_last_q;
      capture_valid_q <= arrive_valid_q;
      capture_last_q  <= arrive_last_q;
    end
  end

  // Nothing may stand between a macro output and its capture register
  for (genvar p = 0; p < 2; p++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word_q;

    dme_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (arrive_valid_q && (read_page_q == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= {page_rdata_high[p], page_rdata_low[p]};
      end
    end

    assign capture_q[p] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue
  // ---------------------------------------------------------------------------
  assign push           = capture_valid_q;
  assign queue_nonempty = queue_count_q != 3'd0;

  queue_room: assert property (@(posedge clk) push |-> ((queue_count_q != 3'(QUEUE_DEPTH)) || pop));

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        queue_clk;
    logic [64:0] entry_q;

    dme_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push && (queue_tail_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {capture_last_q, capture_q[read_page_q]};
      end
    end

    assign queue_q[i] = entry_q;
  end

  always_comb begin
    queue_head_entry = queue_q[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head_q == 3'(i)) begin
        queue_head_entry = queue_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_tail_q <= (queue_tail_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail_q + 3'd1;
      end
      if (pop) begin
        queue_head_q <= (queue_head_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // log_ready selects hold or advance of this register in the same cycle. A
  // registered ready would lose or repeat records.
  assign advance = log_ready | ~log_valid_q;
  assign pop     = advance & queue_nonempty;
  assign drained = log_valid_q & log_last_q & log_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_last_q  <= 1'b0;
      log_data_q  <= '0;
    end else if (advance) begin
      log_valid_q <= queue_nonempty;
      if (queue_nonempty) begin
        log_last_q <= queue_head_entry[64];
        log_data_q <= queue_head_entry[63:0];
      end
    end
  end

  assign log_valid = log_valid_q;
  assign log_last  = log_last_q;
  assign log_data  = log_data_q;
  assign page_held = held_q;

  // ---------------------------------------------------------------------------
  // LOG_DROPPED and register bus
  // ---------------------------------------------------------------------------
  dme_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (record_dropped | counter_clear),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else if (counter_clear) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_q + 32'd1;
    end
  end

  assign own_register = rbus_req & (rbus_addr[11:2] == REG_LOG_DROPPED[11:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack_q   <= 1'b0;
      rbus_rdata_q <= '0;
    end else begin
      rbus_ack_q   <= own_register;
      rbus_rdata_q <= (own_register & ~rbus_write) ? dropped_q : 32'd0;
    end
  end

  // LOG_DROPPED is read-only
  assign unused_bits = ^{rbus_wdata, rbus_addr[1:0]};

  assign rbus_ack   = rbus_ack_q;
  assign rbus_rdata = rbus_rdata_q;

endmodule
