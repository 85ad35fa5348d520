// Batch controller, recovery sequencer and scrub walker.
// Every HEAD and END that leaves the delay line, and every item that replay
// recovers, becomes one entry of the item queue in log order. A PUT entry is
// paired with the next offset that the packer returns and issued as UPDATE to
// the bank its hash selects. A COMMIT or ROLLBACK entry is issued to all four
// banks at once, so each bank sees it right behind the batch's updates. The
// same queue carries live traffic and replay, which never overlap.
module bpe_batch_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register file
  input  logic         open_log_request,
  input  logic         start_recovery_request,
  input  logic         timeout_written,
  input  logic [31:0]  first_sequence,
  input  logic [31:0]  idle_timeout,
  output logic [1:0]   engine_state,
  output logic         last_recovery_bad,
  output logic         recovery_started,
  output logic         replay_commit,
  output logic [15:0]  replay_batch_id,
  output logic         batch_committed,
  output logic         batch_aborted,

  // ports
  output logic         accept_batches,
  output logic         lookup_open,
  output logic         recovery_stream_open,
  input  logic         pins_closed,
  input  logic         parser_idle,
  input  logic         line_empty,
  input  logic         lookups_idle,

  // items from the delay line
  input  logic         item_valid,
  input  logic         item_end,
  input  logic         item_abort,
  input  logic [22:0]  item_hash,
  output logic         item_room,

  // packer commands
  output logic         command_valid,
  output logic [3:0]   command_code,
  output logic [31:0]  command_argument,
  input  logic         command_taken,

  // packer outputs, registered
  input  logic         ptr_valid,
  input  logic [18:0]  ptr_offset,
  input  logic         rrec_valid,
  input  logic [1:0]   rrec_kind,
  input  logic [22:0]  rrec_hash,
  input  logic [18:0]  rrec_offset,
  output logic         rrec_credit,

  // crossbar
  output logic         control_valid,
  output logic [3:0]   control_mask,
  output logic [2:0]   control_code,
  output logic [8:0]   control_bucket,
  output logic [11:0]  control_tag,
  output logic [18:0]  control_offset,
  output logic         control_hold,
  input  logic [3:0]   control_grant,
  output logic         scrub_valid,
  output logic [3:0]   scrub_mask,
  output logic [8:0]   scrub_bucket,
  output logic [3:0]   scrub_zone,
  input  logic [3:0]   scrub_grant,
  input  logic         banks_idle,

  // oldest lookup not yet granted
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_headers
);

  import bpe_pkg::*;

  typedef enum logic [3:0] {
    P_CLOSED,
    P_OPENING,
    P_OPEN,
    P_CLOSING,
    P_DRAIN,
    P_CLEAR,
    P_FENCE,
    P_START,
    P_REPLAY
  } phase_e;

  phase_e phase;
  logic   replaying;

  assign replaying = phase == P_REPLAY;

  // item queue, kinds as rrec_e
  logic        item_push;
  logic [24:0] item_in;
  logic [24:0] item_head;
  logic        item_ready;
  logic [4:0]  item_count;
  logic        item_pop;
  logic [1:0]  head_kind;
  logic [1:0]  head_bank;
  logic [8:0]  head_bucket;
  logic [11:0] head_tag;

  always_comb begin
    if (replaying) begin
      item_push = rrec_valid;
      item_in   = {rrec_kind, rrec_hash};
    end else begin
      item_push = item_valid;
      item_in   = {item_end ? (item_abort ? RREC_ROLLBACK : RREC_COMMIT) : RREC_RECORD, item_hash};
    end
  end

  bpe_stream_fifo #(
    .WIDTH (25),
    .DEPTH (16)
  ) u_item_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (item_push),
    .push_data (item_in),
    .pop       (item_pop),
    .head_data (item_head),
    .not_empty (item_ready),
    .count     (item_count)
  );

  assign item_room = item_count != 5'd16;
  assign {head_kind, head_tag, head_bucket, head_bank} = item_head;

  // offsets of PUT records, in order
  logic        offset_push;
  logic [18:0] offset_in;
  logic [18:0] offset_head;
  logic        offset_ready;
  logic        offset_pop;

  assign offset_push = replaying ? (rrec_valid && rrec_kind == RREC_RECORD) : ptr_valid;
  assign offset_in   = replaying ? rrec_offset : ptr_offset;

  // the queue's fill level is not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  bpe_stream_fifo #(
    .WIDTH (19),
    .DEPTH (16)
  ) u_offset_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (offset_push),
    .push_data (offset_in),
    .pop       (offset_pop),
    .head_data (offset_head),
    .not_empty (offset_ready),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // operation register
  logic [3:0]  control_left;
  logic        control_free;
  logic        load;
  logic [3:0]  load_mask;
  logic [2:0]  load_code;
  logic        issue_clear;
  logic        issue_fence;
  logic        drained;
  logic        control_gated_clk;

  assign control_left = control_valid ? (control_mask & ~control_grant) : 4'd0;
  assign control_free = control_left == 4'd0;
  // Lookups accepted before the port closed reach their banks ahead of the
  // CLEAR, so they are answered from the index as it stood.
  assign drained      = parser_idle && line_empty && lookups_idle && !item_ready && !offset_ready && !control_valid;
  assign issue_clear  = phase == P_DRAIN && drained;
  assign issue_fence  = phase == P_CLEAR && control_free;

  always_comb begin
    item_pop   = 1'b0;
    offset_pop = 1'b0;
    load       = 1'b0;
    load_mask  = 4'b1111;
    load_code  = OP_NONE;
    if (issue_clear) begin
      load      = 1'b1;
      load_code = OP_CLEAR;
    end else if (issue_fence) begin
      load      = 1'b1;
      load_code = OP_NONE;
    end else if (item_ready && control_free) begin
      unique case (head_kind)
        RREC_RECORD: begin
          if (offset_ready) begin
            item_pop   = 1'b1;
            offset_pop = 1'b1;
            load       = 1'b1;
            load_mask  = 4'b0001 << head_bank;
            load_code  = OP_UPDATE;
          end
        end
        RREC_COMMIT: begin
          item_pop  = 1'b1;
          load      = 1'b1;
          load_code = OP_COMMIT;
        end
        RREC_ROLLBACK: begin
          item_pop  = 1'b1;
          load      = 1'b1;
          load_code = OP_ROLLBACK;
        end
        default: begin
          // replay ends once every earlier operation has been handed over
          item_pop = !control_valid;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_mask  <= '0;
    end else if (load) begin
      control_valid <= 1'b1;
      control_mask  <= load_mask;
    end else begin
      control_valid <= !control_free;
      control_mask  <= control_left;
    end
  end

  bpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (control_gated_clk)
  );

  always_ff @(posedge control_gated_clk) begin
    control_code   <= load_code;
    control_bucket <= head_bucket;
    control_tag    <= head_tag;
    control_offset <= offset_head;
  end

  // A host batch counts once its COMMIT or ROLLBACK has been granted to the
  // last of the four banks. Replayed batches never count.
  logic batch_end_sent;

  assign batch_end_sent = control_valid && control_free && !replaying;

  // Lookup order against batches. Host batch n + 1 is held while the oldest
  // lookup still waiting was taken before the host port had taken n batch
  // headers. Both counts start at reset and count every host batch once, at
  // most 30 batches lie between the pins and this register, and the lookup
  // port is in order, so every lookup taken before a batch header is granted
  // ahead of the batch's operations in its bank and sees none of them.
  logic       host_end_sent;
  logic [5:0] batches_ended;
  logic       oldest_before_this;
  logic       oldest_before_next;

  assign host_end_sent      = batch_end_sent && (control_code == OP_COMMIT || control_code == OP_ROLLBACK);
  assign oldest_before_this = lookup_headers == batches_ended;
  assign oldest_before_next = lookup_headers == batches_ended + 6'd1;

  // The hold is formed from the lookups of the cycle before, so it may last
  // a cycle longer than needed. A lookup that has only just arrived can match
  // only a batch whose header the pins took in the same cycle or later, and
  // that batch's operations are still many cycles away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches_ended <= '0;
      control_hold  <= 1'b0;
    end else begin
      batches_ended <= batches_ended + 6'(host_end_sent);
      control_hold  <= lookup_valid && (host_end_sent ? oldest_before_next : oldest_before_this);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_committed <= 1'b0;
      batch_aborted   <= 1'b0;
    end else begin
      batch_committed <= batch_end_sent && control_code == OP_COMMIT;
      batch_aborted   <= batch_end_sent && control_code == OP_ROLLBACK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrec_credit <= 1'b0;
    end else begin
      rrec_credit <= replaying && item_pop;
    end
  end

  // phases and packer commands
  logic timeout_due;
  logic open_due;
  logic recover_due;
  logic done_popped;

  assign done_popped = item_pop && head_kind == RREC_DONE;

  always_comb begin
    command_valid    = timeout_due || open_due || recover_due;
    command_code     = CMD_RECOVER;
    command_argument = first_sequence;
    if (timeout_due) begin
      command_code     = CMD_SET_TIMEOUT;
      command_argument = idle_timeout;
    end else if (open_due) begin
      command_code = CMD_OPEN_LOG;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= P_CLOSED;
      timeout_due       <= 1'b0;
      open_due          <= 1'b0;
      recover_due       <= 1'b0;
      last_recovery_bad <= 1'b0;
    end else begin
      if (command_taken) begin
        if (timeout_due) begin
          timeout_due <= 1'b0;
        end else if (open_due) begin
          open_due <= 1'b0;
        end else begin
          recover_due <= 1'b0;
        end
      end
      if (timeout_written) begin
        timeout_due <= 1'b1;
      end
      if (recovery_started) begin
        last_recovery_bad <= 1'b0;
      end

      unique case (phase)
        // requests are ignored while the banks run their clear after reset
        P_CLOSED: begin
          if (banks_idle && start_recovery_request) begin
            phase <= P_DRAIN;
          end else if (banks_idle && open_log_request) begin
            timeout_due <= 1'b1;
            open_due    <= 1'b1;
            phase       <= P_OPENING;
          end
        end
        P_OPENING: begin
          if (command_taken && !timeout_due) begin
            phase <= P_OPEN;
          end
        end
        P_OPEN: begin
          if (start_recovery_request) begin
            phase <= P_CLOSING;
          end
        end
        // the batch open on the host stream ends first
        P_CLOSING: begin
          if (pins_closed) begin
            phase <= P_DRAIN;
          end
        end
        P_DRAIN: begin
          if (issue_clear) begin
            phase <= P_CLEAR;
          end
        end
        P_CLEAR: begin
          if (issue_fence) begin
            phase <= P_FENCE;
          end
        end
        P_FENCE: begin
          if (!control_valid && banks_idle) begin
            timeout_due <= 1'b1;
            recover_due <= 1'b1;
            phase       <= P_START;
          end
        end
        P_START: begin
          if (command_taken && !timeout_due) begin
            phase <= P_REPLAY;
          end
        end
        P_REPLAY: begin
          // bit 0 of a DONE item's hash says replay ended discarding or
          // inside a batch
          if (done_popped) begin
            last_recovery_bad <= item_head[0];
            phase             <= P_OPEN;
          end
        end
        default: begin
          phase <= P_CLOSED;
        end
      endcase
    end
  end

  always_comb begin
    unique case (phase)
      P_OPEN:                               engine_state = 2'd2;
      P_CLOSED:                             engine_state = banks_idle ? 2'd0 : 2'd1;
      P_CLOSING, P_DRAIN, P_CLEAR, P_FENCE: engine_state = 2'd1;
      P_START, P_REPLAY:                    engine_state = 2'd3;
      default:                              engine_state = 2'd0;
    endcase
  end

  assign accept_batches       = phase == P_OPEN;
  assign lookup_open          = phase == P_OPEN || phase == P_CLOSING;
  assign recovery_stream_open = phase == P_START || phase == P_REPLAY;
  assign recovery_started     = start_recovery_request && ((phase == P_CLOSED && banks_idle) || phase == P_OPEN);
  assign replay_commit        = replaying && rrec_valid && rrec_kind == RREC_COMMIT;
  assign replay_batch_id      = rrec_hash[15:0];

  // zone of the write position
  logic        observed_valid;
  logic [3:0]  observed_zone;
  logic        zone_known;
  logic [3:0]  current_zone;
  logic        zone_entered;

  // a cycle late, which a zone of 8,192 cycles or more allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observed_valid <= 1'b0;
    end else begin
      observed_valid <= offset_push || (replaying && rrec_valid && rrec_kind != RREC_ROLLBACK);
    end
  end

  always_ff @(posedge clk) begin
    observed_zone <= offset_in[18:15];
  end

  assign zone_entered = observed_valid && zone_known && observed_zone != current_zone;

  // scrub walker
  logic       walk_active;
  logic [3:0] walk_left;
  logic       walk_queued;
  logic [3:0] queued_zone;
  logic       bucket_done;
  logic       walk_done;

  assign walk_left   = scrub_mask & ~scrub_grant;
  assign bucket_done = walk_active && walk_left == 4'd0;
  assign walk_done   = bucket_done && scrub_bucket == 9'd511;

  always_ff @(posedge clk) begin
    if (!rst_n || issue_clear) begin
      zone_known   <= 1'b0;
      current_zone <= '0;
      walk_active  <= 1'b0;
      walk_queued  <= 1'b0;
      queued_zone  <= '0;
      scrub_mask   <= '0;
      scrub_bucket <= '0;
      scrub_zone   <= '0;
    end else begin
      // The index is empty when the first offset arrives, after a reset or
      // the clear of a recovery, so that offset only sets the zone.
      if (observed_valid) begin
        zone_known   <= 1'b1;
        current_zone <= observed_zone;
      end

      if (walk_active && !bucket_done) begin
        scrub_mask <= walk_left;
      end else if (bucket_done && !walk_done) begin
        scrub_mask   <= 4'b1111;
        scrub_bucket <= scrub_bucket + 9'd1;
      end else if ((!walk_active || walk_done) && (walk_queued || zone_entered)) begin
        walk_active  <= 1'b1;
        scrub_mask   <= 4'b1111;
        scrub_bucket <= '0;
        scrub_zone   <= walk_queued ? queued_zone : observed_zone + 4'd1;
      end else if (walk_done) begin
        walk_active <= 1'b0;
      end

      if (zone_entered && walk_active && !walk_done) begin
        walk_queued <= 1'b1;
        queued_zone <= observed_zone + 4'd1;
      end else if ((!walk_active || walk_done) && walk_queued) begin
        walk_queued <= zone_entered;
        queued_zone <= observed_zone + 4'd1;
      end
    end
  end

  assign scrub_valid = walk_active;

endmodule
