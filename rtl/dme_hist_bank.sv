// -----------------------------------------------------------------------------
// dme_hist_bank.sv : reply histogram of one station
// -----------------------------------------------------------------------------

module dme_hist_bank
  import dme_pkg::*;
#(
  parameter int unsigned STATION = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase,

  // Commands from the engine
  input  logic                    cmd_valid,
  input  logic [3:0]              cmd_station,
  input  logic                    cmd_read,
  input  logic [7:0]              cmd_word,
  input  logic [1:0]              cmd_byte,
  input  logic [DELAY_BITS-1:0]   cmd_delay,

  // Return to the engine, zero when idle
  output logic                    ret_valid,
  output logic [31:0]             ret_data,
  output logic                    ret_not_counted,

  // Reply to the station's tracker
  output logic                    reply_valid,
  output logic [DELAY_BITS-1:0]   reply_delay,
  output logic [7:0]              reply_count,

  // Clear
  input  logic                    clear_request,
  output logic                    clearing
);

  localparam logic [3:0] STATION_ID = 4'(STATION);
  localparam logic [8:0] CLEAR_LAST = 9'd511;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                   command_hit;
  logic                   command_clk;
  logic                   command_valid_q;
  logic                   command_read_q;
  logic [7:0]             command_word_q;
  logic [1:0]             command_byte_q;
  logic [DELAY_BITS-1:0]  command_delay_q;
  logic                   command_clearing_q;

  logic                   stage_load;
  logic                   stage_clk;
  logic                   capture_clk;
  logic [31:0]            capture_q;
  logic [31:0]            sram_rdata;
  logic [3:0]             forward_d;
  logic                   same_word;

  logic                   modify_valid_q;
  logic                   modify_read_q;
  logic [7:0]             modify_word_q;
  logic [1:0]             modify_byte_q;
  logic [DELAY_BITS-1:0]  modify_delay_q;
  logic                   modify_clearing_q;
  logic [3:0]             modify_forward_q;

  logic                   modify;
  logic                   during_clear;
  logic                   update_counted;
  logic [31:0]            merged_word;
  logic [7:0]             operand;
  logic [7:0]             incremented;
  logic                   update_clk;
  logic [7:0]             update_q;
  logic                   update_valid_q;

  logic                   return_clk;
  logic                   ret_valid_q;
  logic [31:0]            ret_data_q;
  logic                   ret_not_counted_q;
  logic                   reply_valid_q;

  logic                   clearing_q;
  logic                   clearing_d;
  logic                   clear_clk;
  logic [8:0]             clear_count_q;

  logic                   sram_write_d;
  logic                   sram_load;
  logic                   sram_clk;
  logic                   sram_read_q;
  logic                   sram_write_q;
  logic [7:0]             sram_addr_q;
  logic [3:0]             sram_mask_q;

  // ---------------------------------------------------------------------------
  // Command stage
  // ---------------------------------------------------------------------------
  // The engine drives a command in a write slot (phase 0), so it is registered
  // at the edge into the read slot in which its word is read.
  assign command_hit = cmd_valid & ~phase & (cmd_station == STATION_ID);

`ifndef SYNTHESIS
  // The slot rule holds once a reset has acted. Before the first one the
  // registers keep their power-up values, and the reset synchronizers can
  // hold a bank low for up to four edges of their own, so a reset counts
  // once it has lasted eight.
  int unsigned reset_edges = 0;
  bit          reset_seen  = 1'b0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 8) reset_seen = 1'b1;
  end

  command_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cmd_valid |-> !phase);
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else if (!phase) begin
      command_valid_q <= command_hit;
    end
  end

  dme_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_hit),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read_q     <= 1'b0;
      command_word_q     <= '0;
      command_byte_q     <= '0;
      command_delay_q    <= '0;
      command_clearing_q <= 1'b0;
    end else begin
      command_read_q     <= cmd_read;
      command_word_q     <= cmd_word;
      command_byte_q     <= cmd_byte;
      command_delay_q    <= cmd_delay;
      command_clearing_q <= clearing_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture and modify stage registers
  // ---------------------------------------------------------------------------
  // Both load at the end of the write slot that follows the read.
  assign stage_load = ~phase & command_valid_q;

  dme_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Nothing may stand between the macro output and this register
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_rdata;
    end
  end

  // Forwarding of the word and byte that the previous update writes in the
  // slot after this read
  assign same_word = update_valid_q & (command_word_q == modify_word_q);

  always_comb begin
    forward_d = '0;
    forward_d[modify_byte_q] = same_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid_q <= 1'b0;
    end else if (!phase) begin
      modify_valid_q <= command_valid_q;
    end
  end

  dme_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_read_q     <= 1'b0;
      modify_word_q     <= '0;
      modify_byte_q     <= '0;
      modify_delay_q    <= '0;
      modify_clearing_q <= 1'b0;
      modify_forward_q  <= '0;
    end else begin
      modify_read_q     <= command_read_q;
      modify_word_q     <= command_word_q;
      modify_byte_q     <= command_byte_q;
      modify_delay_q    <= command_delay_q;
      modify_clearing_q <= command_clearing_q;
      modify_forward_q  <= forward_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Modify stage
  // ---------------------------------------------------------------------------
  // A command meets a clear when the clear runs in its read slot or in its
  // modify slot, or is requested in the modify slot.
  assign modify         = phase & modify_valid_q;
  assign during_clear   = modify_clearing_q | clearing_q | clear_request;
  assign update_counted = modify & ~modify_read_q & ~during_clear;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_word[8*lane +: 8] = modify_forward_q[lane] ? update_q : capture_q[8*lane +: 8];
    end
  end

  assign operand     = merged_word[8*modify_byte_q +: 8];
  assign incremented = (operand == 8'hFF) ? 8'hFF : operand + 8'd1;

  // Update register, which is also the write data. A clear sets it to 0, and
  // no increment is counted until the clear ends, so it then also gives the
  // count 0 of a dropped increment.
  dme_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_counted | clear_request),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= '0;
    end else if (clear_request) begin
      update_q <= '0;
    end else begin
      update_q <= incremented;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else if (clear_request) begin
      update_valid_q <= 1'b0;
    end else if (modify) begin
      update_valid_q <= update_counted;
    end
  end

  // ---------------------------------------------------------------------------
  // Return and reply
  // ---------------------------------------------------------------------------
  dme_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (modify | ret_valid_q),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q       <= 1'b0;
      ret_data_q        <= '0;
      ret_not_counted_q <= 1'b0;
    end else begin
      ret_valid_q       <= modify;
      ret_not_counted_q <= modify & ~modify_read_q & during_clear;
      if (!modify || during_clear) begin
        ret_data_q <= '0;
      end else if (modify_read_q) begin
        ret_data_q <= merged_word;
      end else begin
        ret_data_q <= {24'd0, incremented};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
    end else begin
      reply_valid_q <= modify & ~modify_read_q;
    end
  end

  assign ret_valid       = ret_valid_q;
  assign ret_data        = ret_data_q;
  assign ret_not_counted = ret_not_counted_q;
  assign reply_valid     = reply_valid_q;
  assign reply_delay     = modify_delay_q;
  assign reply_count     = update_q;

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------
  // 512 cycles hold 256 write slots whatever the starting slot, and bits 8:1
  // of the count step through the words once in those slots.
  assign clearing_d = clear_request | (clearing_q & (clear_count_q != CLEAR_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
    end else begin
      clearing_q <= clearing_d;
    end
  end

  dme_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing_q | clear_request),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count_q <= '0;
    end else if (clear_request) begin
      clear_count_q <= '0;
    end else begin
      clear_count_q <= clear_count_q + 9'd1;
    end
  end

  assign clearing = clearing_q;

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  // Every macro input comes from a register loaded one cycle ahead: the read
  // of a new command before a read slot, the clear or update write before a
  // write slot.
  assign sram_write_d = phase & (clearing_q | update_counted);
  assign sram_load    = command_hit | sram_write_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_q  <= 1'b0;
      sram_write_q <= 1'b0;
    end else begin
      sram_read_q  <= command_hit;
      sram_write_q <= sram_write_d;
    end
  end

  dme_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_load),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr_q <= '0;
      sram_mask_q <= '0;
    end else if (!phase) begin
      sram_addr_q <= cmd_word;
    end else if (clearing_q) begin
      sram_addr_q <= clear_count_q[8:1];
      sram_mask_q <= 4'hF;
    end else begin
      sram_addr_q <= modify_word_q;
      sram_mask_q <= 4'b0001 << modify_byte_q;
    end
  end

  dme_sram_256x32 u_sram (
    .clk    (clk),
    .enable (sram_read_q | sram_write_q),
    .write  (sram_write_q),
    .read   (sram_read_q),
    .addr   (sram_addr_q),
    .wdata  ({4{update_q}}),
    .wmask  ({{8{sram_mask_q[3]}}, {8{sram_mask_q[2]}}, {8{sram_mask_q[1]}}, {8{sram_mask_q[0]}}}),
    .rdata  (sram_rdata)
  );

endmodule
