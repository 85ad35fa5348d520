// Packer front end: takes one record-stream beat or command a cycle, keeps
// the log state and the write position, and turns each beat into an
// operation of 0 to 4 record words with its place in the log. Unit buffers
// are allocated here, when an operation's first word reaches a new unit, so
// the pipeline behind this stage never stalls. It also injects the PAD
// record and unit close of an idle flush, and the RESTART record that opens
// the log after a recovery.
module bpe_packer_front (
  input  logic               clk,
  input  logic               rst_q_n,
  input  logic               scan_en,

  // queue head
  input  logic               head_valid,
  input  logic [1:0]         head_kind,
  input  logic [127:0]       head_data,
  input  logic [2:0]         head_words,
  output logic               head_pop,

  // buffer release
  input  logic               unit_sent,

  // recovery
  output logic               recovery_start,
  input  logic               recovery_done,
  input  logic [31:0]        recovery_sequence,
  input  logic [31:0]        restart_crc,
  input  logic [15:0]        restart_batch_id,
  input  logic [18:0]        restart_end,
  input  logic               restart_valid,
  input  logic [18:0]        recovery_durable,
  input  logic               recovery_durable_valid,

  // sender set-up and per-buffer facts
  output logic               sequence_load,
  output logic [31:0]        sequence_value,
  output logic               durable_load,
  output logic               durable_load_valid,
  output logic [18:0]        durable_load_value,
  output logic [3:0][15:0]   first_position,
  output logic [3:0][18:0]   commit_end,
  output logic [3:0]         commit_valid,

  // operation to the record pipeline
  output logic               op_valid,
  output logic [127:0]       op_words,
  output logic [2:0]         op_count,
  output logic [2:0]         op_crc_count,
  output logic               op_crc_close,
  output logic [9:0]         op_start,
  output logic               op_crosses,
  output logic               op_close,
  output logic [1:0]         op_buffer_a,
  output logic [1:0]         op_buffer_b,
  output logic               op_end,
  output logic [18:0]        op_end_offset,
  output logic               crc_clear,

  // ports
  output logic               ptr_valid,
  output logic [18:0]        ptr_offset,
  output logic [1:0]         stat_state,
  output logic [18:0]        stat_write_offset,
  output logic [31:0]        stat_next_sequence,
  output logic [31:0]        current_sequence
);

  import bpe_pkg::*;

  localparam logic [15:0] NO_POSITION = bpe_pkg::NO_RECORD;
  localparam logic [9:0]  FIRST_WORD  = 10'd2;

  typedef enum logic [1:0] {
    FLUSH_NONE  = 2'd0,
    FLUSH_PAD   = 2'd1,
    FLUSH_CLOSE = 2'd2
  } flush_e;

  // log state
  log_state_e  state;
  logic [31:0] sequence_number;
  logic [9:0]  word;
  logic        unit_open;
  logic        in_batch;
  flush_e      flush_step;
  logic [31:0] idle_count;
  logic [31:0] idle_timeout;
  logic        restart_pending;
  logic [31:0] restart_crc_held;
  logic [15:0] restart_id_held;
  logic [18:0] restart_end_held;
  logic        restart_valid_held;

  // buffer ring
  logic [1:0]  allocate_pointer;
  logic [1:0]  fill_buffer;
  logic [2:0]  used;

  // decoded command
  logic [3:0]  command;
  logic [31:0] argument;

  // candidate operation
  logic         candidate;
  logic         candidate_from_head;
  logic [127:0] candidate_words;
  logic [2:0]   candidate_count;
  logic [2:0]   candidate_crc_count;
  logic         candidate_crc_close;
  logic         candidate_record_start;
  logic         candidate_close;
  logic         candidate_end;
  logic         candidate_head;
  logic         candidate_body;

  // placement of the candidate
  logic [10:0]  word_sum;
  logic         allocate_first;
  logic         crosses;
  logic         exact;
  logic [1:0]   allocations;
  logic         fits;
  logic [1:0]   buffer_a;
  logic [1:0]   buffer_b;
  logic [31:0]  sequence_after;
  logic [9:0]   word_after;
  logic         unit_open_after;
  logic [18:0]  end_offset;

  logic         issue;
  logic         drop_head;
  logic         open_log;
  logic         start_recovery;
  logic         start_drain_flush;
  logic         set_timeout;
  logic         drained;
  logic         idle_counting;
  logic         record_beat_waiting;
  logic [2:0]   body_words;
  logic [127:0] body_block;

  assign command  = head_data[3:0];
  assign argument = head_data[63:32];
  assign drained  = !unit_open && (used == 3'd0) && (flush_step == FLUSH_NONE) && !restart_pending;
  assign body_words = (head_words > 3'd4) ? 3'd4 : head_words;

  // Operation words are right-aligned (the last word in word 3), which is
  // the form the CRC's data term needs.
  always_comb begin
    case (body_words)
      3'd1:    body_block = {head_data[31:0], 96'd0};
      3'd2:    body_block = {head_data[63:0], 64'd0};
      3'd3:    body_block = {head_data[95:0], 32'd0};
      default: body_block = head_data;
    endcase
  end
  assign record_beat_waiting = head_valid && (head_kind != REC_CMD);

  // choose this cycle's operation
  always_comb begin
    candidate              = 1'b0;
    candidate_from_head    = 1'b0;
    candidate_words        = '0;
    candidate_count        = 3'd0;
    candidate_crc_count    = 3'd0;
    candidate_crc_close    = 1'b0;
    candidate_record_start = 1'b0;
    candidate_close        = 1'b0;
    candidate_end          = 1'b0;
    candidate_head         = 1'b0;
    candidate_body         = 1'b0;
    drop_head              = 1'b0;
    open_log               = 1'b0;
    start_recovery         = 1'b0;
    start_drain_flush      = 1'b0;
    set_timeout            = 1'b0;

    if (restart_pending) begin
      candidate              = 1'b1;
      candidate_words        = {restart_valid_held, 12'd0, restart_end_held, 4'd0, RT_RESTART, 8'd0, restart_id_held, restart_crc_held, 32'd0};
      candidate_count        = 3'd3;
      candidate_record_start = 1'b1;
    end else if (flush_step == FLUSH_PAD) begin
      // With only word 1023 free the flush writes it as zero, which closes
      // the unit, because a PAD record there would open a unit of nothing.
      candidate              = 1'b1;
      candidate_count        = (word == 10'd1023) ? 3'd1 : 3'd2;
      candidate_record_start = word != 10'd1023;
    end else if (flush_step == FLUSH_CLOSE) begin
      candidate       = unit_open;
      candidate_close = 1'b1;
    end else if (head_valid) begin
      if (head_kind == REC_CMD) begin
        case (command)
          CMD_OPEN_LOG: begin
            open_log  = (state == LOG_CLOSED);
            drop_head = 1'b1;
          end
          CMD_RECOVER: begin
            if (state == LOG_OPEN) begin
              start_recovery    = drained;
              start_drain_flush = unit_open;
              drop_head         = drained;
            end else begin
              start_recovery = (state == LOG_CLOSED);
              drop_head      = 1'b1;
            end
          end
          CMD_SET_TIMEOUT: begin
            set_timeout = 1'b1;
            drop_head   = 1'b1;
          end
          default: begin
            drop_head = 1'b1;
          end
        endcase
      end else if (state != LOG_OPEN) begin
        drop_head = 1'b1;
      end else begin
        candidate_from_head = 1'b1;
        case (head_kind)
          REC_HEAD: begin
            candidate              = 1'b1;
            candidate_head         = 1'b1;
            candidate_words        = {head_data[63:0], 64'd0};
            candidate_count        = 3'd2;
            candidate_crc_count    = 3'd2;
            candidate_record_start = 1'b1;
          end
          REC_BODY: begin
            candidate           = (body_words != 3'd0);
            candidate_body      = 1'b1;
            candidate_words     = body_block;
            candidate_count     = body_words;
            candidate_crc_count = body_words;
            drop_head           = (body_words == 3'd0);
          end
          default: begin
            candidate              = 1'b1;
            candidate_end          = 1'b1;
            candidate_words        = {4'd0, head_data[24] ? RT_ABORT : RT_COMMIT, head_data[23:0], 96'd0};
            candidate_count        = 3'd2;
            candidate_crc_close    = 1'b1;
            candidate_record_start = 1'b1;
          end
        endcase
      end
    end
  end

  // place the candidate in the log
  always_comb begin
    word_sum       = {1'b0, word} + {8'd0, candidate_count};
    allocate_first = !unit_open && !candidate_close;
    crosses          = word_sum > 11'd1024;
    exact          = word_sum == 11'd1024;
    allocations    = {1'b0, allocate_first} + {1'b0, crosses};
    fits           = ({1'b0, used} + {2'd0, allocations}) <= 4'd4;
    buffer_a       = unit_open ? fill_buffer : allocate_pointer;
    buffer_b       = allocate_pointer;

    if (candidate_close || exact) begin
      sequence_after  = sequence_number + 32'd1;
      word_after      = FIRST_WORD;
      unit_open_after = 1'b0;
    end else if (crosses) begin
      sequence_after  = sequence_number + 32'd1;
      word_after      = 10'(word_sum - 11'd1022);
      unit_open_after = 1'b1;
    end else begin
      sequence_after  = sequence_number;
      word_after      = word_sum[9:0];
      unit_open_after = 1'b1;
    end
    end_offset = {sequence_after[8:0], word_after};
  end

  assign issue    = candidate && fits;
  assign head_pop = (candidate_from_head && issue) || drop_head;

  // log state and position
  assign idle_counting = (state == LOG_OPEN) && !in_batch && unit_open && (flush_step == FLUSH_NONE) && !restart_pending;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state            <= LOG_CLOSED;
      sequence_number  <= '0;
      word             <= FIRST_WORD;
      unit_open        <= 1'b0;
      in_batch         <= 1'b0;
      flush_step       <= FLUSH_NONE;
      idle_count       <= '0;
      idle_timeout     <= IDLE_TIMEOUT_RESET;
      restart_pending  <= 1'b0;
      allocate_pointer <= '0;
      fill_buffer      <= '0;
      used             <= '0;
    end else begin
      used <= used + {1'b0, issue ? allocations : 2'd0} - {2'd0, unit_sent};

      if (issue) begin
        sequence_number <= sequence_after;
        word            <= word_after;
        unit_open       <= unit_open_after;
        if (!candidate_close) begin
          allocate_pointer <= allocate_pointer + allocations;
          fill_buffer      <= crosses ? buffer_b : buffer_a;
        end
      end

      // batch and flush sequencing
      if (issue && (candidate_head || candidate_body)) begin
        in_batch <= 1'b1;
      end
      if (issue && candidate_end) begin
        in_batch <= 1'b0;
      end
      if (restart_pending && issue) begin
        restart_pending <= 1'b0;
      end
      if (flush_step == FLUSH_PAD && !restart_pending && issue) begin
        flush_step <= FLUSH_CLOSE;
      end
      if (flush_step == FLUSH_CLOSE && !restart_pending && (issue || !unit_open)) begin
        flush_step <= FLUSH_NONE;
      end

      // idle timer
      if (idle_counting && !record_beat_waiting) begin
        idle_count <= idle_count + 32'd1;
      end else begin
        idle_count <= '0;
      end
      if (idle_counting && !record_beat_waiting && (idle_count >= idle_timeout)) begin
        flush_step <= FLUSH_PAD;
      end
      if (start_drain_flush && flush_step == FLUSH_NONE && !restart_pending) begin
        flush_step <= FLUSH_PAD;
      end

      // commands
      if (set_timeout) begin
        idle_timeout <= argument;
      end
      if (open_log) begin
        state           <= LOG_OPEN;
        sequence_number <= argument;
        word            <= FIRST_WORD;
        unit_open       <= 1'b0;
        in_batch        <= 1'b0;
      end
      if (start_recovery) begin
        state <= LOG_RECOVERING;
      end
      if (recovery_done) begin
        state           <= LOG_OPEN;
        sequence_number <= recovery_sequence;
        word            <= FIRST_WORD;
        unit_open       <= 1'b0;
        in_batch        <= 1'b0;
        restart_pending <= 1'b1;
      end
    end
  end

  // restart record, held until it is written
  bpe_packer_enable_reg #(
    .WIDTH (68)
  ) u_restart_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (recovery_done),
    .d       ({restart_crc, restart_batch_id, restart_end, restart_valid}),
    .q       ({restart_crc_held, restart_id_held, restart_end_held, restart_valid_held})
  );

  // per-buffer unit facts
  logic [1:0] commit_buffer;

  assign commit_buffer = crosses ? buffer_b : buffer_a;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      commit_valid <= '0;
    end else if (issue && !candidate_close) begin
      if (allocate_first) begin
        commit_valid[buffer_a] <= 1'b0;
      end
      if (crosses) begin
        commit_valid[buffer_b] <= 1'b0;
      end
      if (candidate_end) begin
        commit_valid[commit_buffer] <= 1'b1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_unit
    logic placed;
    logic allocated_here;
    logic started_here;
    logic crossed_here;

    // A unit's first record position is set when the unit is allocated or
    // by the first record header that starts in it.
    assign placed         = issue && !candidate_close;
    assign allocated_here = placed && allocate_first && (buffer_a == 2'(index));
    assign started_here   = placed && !allocate_first && candidate_record_start && (buffer_a == 2'(index)) && (first_position[index] == NO_POSITION);
    assign crossed_here   = placed && crosses && (buffer_b == 2'(index));

    bpe_packer_enable_reg #(
      .WIDTH (16)
    ) u_first_position (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocated_here || started_here || crossed_here),
      .d       ((crossed_here || (allocated_here && !candidate_record_start)) ? NO_POSITION : {6'd0, word}),
      .q       (first_position[index])
    );

    bpe_packer_enable_reg #(
      .WIDTH (19)
    ) u_commit_end (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (placed && candidate_end && (commit_buffer == 2'(index))),
      .d       (end_offset),
      .q       (commit_end[index])
    );
  end

  // operation register
  logic op_clk;

  bpe_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge op_clk) begin
    op_words      <= candidate_words;
    op_count      <= candidate_count;
    op_crc_count  <= candidate_crc_count;
    op_crc_close  <= candidate_crc_close;
    op_start      <= word;
    op_crosses    <= crosses && !candidate_close;
    op_close      <= candidate_close;
    op_buffer_a   <= buffer_a;
    op_buffer_b   <= buffer_b;
    op_end        <= candidate_end;
    op_end_offset <= end_offset;
  end

  // sender set-up
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sequence_load      <= 1'b0;
      durable_load       <= 1'b0;
      durable_load_valid <= 1'b0;
      crc_clear          <= 1'b0;
      recovery_start     <= 1'b0;
    end else begin
      sequence_load      <= open_log || recovery_done;
      durable_load       <= open_log || recovery_done;
      durable_load_valid <= recovery_done && recovery_durable_valid;
      crc_clear          <= open_log || recovery_done;
      recovery_start     <= start_recovery;
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (51)
  ) u_load_values (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (open_log || recovery_done),
    .d       ({recovery_done ? recovery_sequence : argument, recovery_durable}),
    .q       ({sequence_value, durable_load_value})
  );

  // ports
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ptr_valid <= 1'b0;
    end else begin
      ptr_valid <= issue && candidate_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      stat_state <= LOG_CLOSED;
    end else begin
      stat_state <= state;
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (19)
  ) u_ptr_offset (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue && candidate_head),
    .d       ({sequence_number[8:0], word}),
    .q       (ptr_offset)
  );

  always_ff @(posedge clk) begin
    stat_write_offset  <= {sequence_number[8:0], word};
    stat_next_sequence <= sequence_number;
  end

  assign current_sequence = sequence_number;

  // Checks wait for four reset edges in a row. Every flop powers up random,
  // the reset pipeline included, so nothing before that is judged.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_edges = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst_q_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  // the top never sends a record beat to a log that is not open
  always_ff @(posedge clk) begin
    if (rst_q_n && reset_edges == 3'd4 && record_beat_waiting) begin
      assert (state == LOG_OPEN);
    end
  end

endmodule
