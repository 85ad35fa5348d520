// Recovery parser. It walks the records of the units that arrive on rcv_*,
// following each header's length across beats and units, hands PUT records,
// commits and rollbacks to the top as rrec items, and checks each batch's
// CRC. It handles one record header a cycle, so a beat with more than one
// header start and a header split across beats each hold the stream for a
// cycle, and the CRC check of a COMMIT record for three. A unit cut short by
// rcv_tlast is parsed up to its last beat, and a cycle later replay drops
// the open record and batch and discards up to the next unit's first record.
module bpe_packer_parser (
  input  logic              clk,
  input  logic              rst_q_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [31:0]       current_sequence,

  // ports
  input  logic              rcv_tvalid,
  output logic              rcv_tready,
  input  logic [127:0]      rcv_tdata,
  input  logic              rcv_tlast,
  output logic              rrec_valid,
  output logic [1:0]        rrec_kind,
  output logic [31:0]       rrec_hash,
  output logic [18:0]       rrec_offset,
  input  logic              rrec_credit,

  // end of replay
  output logic              done,
  output logic [31:0]       done_sequence,
  output logic [31:0]       restart_crc,
  output logic [15:0]       restart_batch_id,
  output logic [18:0]       restart_end,
  output logic              restart_valid,
  output logic [18:0]       durable_end,
  output logic              durable_valid
);

  import bpe_pkg::*;

  typedef enum logic [2:0] {
    PARSE_IDLE    = 3'd0,
    PARSE_RUN     = 3'd1,
    PARSE_DISCARD = 3'd2,
    PARSE_DRAIN   = 3'd3,
    PARSE_FINISH  = 3'd4
  } parse_e;

  parse_e mode;

  // decoded beat
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic              beat_last;
  logic [7:0]        beat_index;
  logic              beat_first;
  logic              beat_header_ok;
  logic              beat_cut;
  logic [9:0]        beat_first_position;
  logic              beat_first_none;
  logic [3:0][3:0]   lane_type;
  logic [3:0]        lane_legal;
  logic [3:0][10:0]  lane_rel;
  logic [3:0]        lane_same_beat;
  logic [3:0]        lane_restart_match;
  logic              beat_pop;

  bpe_packer_rcv_frame u_frame (
    .clk                    (clk),
    .rst_q_n                (rst_q_n),
    .scan_en                (scan_en),
    .active                 ((mode == PARSE_RUN) || (mode == PARSE_DISCARD) || (mode == PARSE_DRAIN)),
    .flush                  (mode == PARSE_IDLE),
    .rcv_tvalid             (rcv_tvalid),
    .rcv_tready             (rcv_tready),
    .rcv_tdata              (rcv_tdata),
    .rcv_tlast              (rcv_tlast),
    .restart_expected_valid (restart_valid),
    .restart_expected_end   (restart_end),
    .beat_pop               (beat_pop),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_last              (beat_last),
    .beat_index             (beat_index),
    .beat_first             (beat_first),
    .beat_header_ok         (beat_header_ok),
    .beat_cut               (beat_cut),
    .beat_first_position    (beat_first_position),
    .beat_first_none        (beat_first_none),
    .lane_type              (lane_type),
    .lane_legal             (lane_legal),
    .lane_rel               (lane_rel),
    .lane_same_beat         (lane_same_beat),
    .lane_restart_match     (lane_restart_match)
  );

  // parse state
  logic        resync;
  logic [1:0]  lane;
  logic        entered;
  logic [9:0]  header_word;
  logic        header_next_unit;
  logic        split_hold;
  logic [31:0] split_word;
  logic [16:0] split_place;
  logic        body_is_put;
  logic        restart_body;
  logic        batch_open;
  logic [6:0]  put_count;
  logic [31:0] unit_sequence;
  logic        last_good_valid;
  logic        rollback_pending;
  logic        ended_bad;
  logic [3:0]  credits;
  logic        crc_wait;
  logic        crc_wait_next;
  logic        cut_pending;
  logic        cut_pending_next;
  logic        cut_act;
  logic        hold;
  logic [18:0] commit_end_pending;
  logic [15:0] commit_id_pending;
  logic [7:0]  commit_count_pending;
  logic [31:0] commit_crc_pending;
  logic        result_valid;
  logic        result_ok;
  logic        rrec_credit_seen;
  logic        credit_available;
  logic [3:0]  credits_next;

  // per-cycle decisions
  logic        working;
  logic        entering;
  logic [1:0]  start_lane;
  logic [8:0]  sequence_here;
  logic        header_here;
  logic        cut_here;
  logic [1:0]  header_lane;
  logic        stream_end;
  logic        unit_entry;
  logic        record_cut;
  logic        process_header;
  logic [1:0]  word1_lane;
  logic [31:0] header_word0;
  logic [31:0] header_word1;
  logic [18:0] header_offset;
  logic [3:0]  header_type;
  logic        header_legal;
  logic [10:0] next_header;
  logic [18:0] record_end;
  logic        restart_check;
  logic        restart_match;
  logic        pop;
  logic        split_start;
  logic [1:0]  lane_next;
  logic        body_words;
  logic [1:0]  body_last;

  // items
  logic        emit;
  logic [1:0]  emit_kind;
  logic [31:0] emit_hash;
  logic [18:0] emit_offset;

  // CRC requests
  logic        crc_request;
  logic [1:0]  crc_first;
  logic [1:0]  crc_last;
  logic        crc_words;
  logic        crc_split_pair;
  logic        crc_close;
  logic        crc_check;

  logic [31:0] beat_word [4];

  for (genvar index = 0; index < 4; index++) begin : g_word
    assign beat_word[index] = beat_data[32*index +: 32];
  end

  assign entering      = beat_first && !entered;
  assign start_lane    = (beat_first && lane < 2'd2) ? 2'd2 : lane;
  assign sequence_here = entering ? beat_word[0][8:0] : unit_sequence[8:0];
  assign header_lane   = header_word[1:0];
  assign header_here   = !split_hold && !resync && (!header_next_unit || entering) && (header_word[9:2] == beat_index);
  // A unit that starts a record at word 2 while one is still open was
  // written after a restart of the log, so the open record was cut there.
  // The one-word filler at word 1023 is caught here as a split header.
  assign cut_here      = !beat_first_none && (beat_first_position == 10'd2) && (split_hold || (header_word != 10'd2));
  assign working       = beat_valid && !hold && ((mode == PARSE_DISCARD) || ((mode == PARSE_RUN) && credit_available));

  always_comb begin
    stream_end     = 1'b0;
    unit_entry     = 1'b0;
    record_cut     = 1'b0;
    process_header = 1'b0;
    word1_lane     = 2'd0;
    header_word0   = beat_word[0];
    header_offset  = '0;
    restart_check  = 1'b0;
    restart_match  = 1'b0;
    pop            = 1'b0;
    split_start    = 1'b0;
    lane_next      = lane;
    body_words     = 1'b0;
    body_last      = 2'd3;

    if (working) begin
      if (entering && !beat_header_ok) begin
        stream_end = 1'b1;
      end else if (entering && resync) begin
        unit_entry = 1'b1;
      end else if (entering && cut_here) begin
        // The beat stays for a cycle, and the header at word 2 is then
        // taken as usual.
        record_cut = 1'b1;
      end else if (split_hold) begin
        // header word 1 opens this beat
        process_header = 1'b1;
        word1_lane     = start_lane;
        header_word0   = split_word;
        header_offset  = {split_place, 2'd3};
        lane_next      = start_lane + 2'd1;
      end else if (header_here) begin
        // body words ahead of the header
        if (start_lane < header_lane) begin
          body_words    = body_is_put;
          body_last     = header_lane - 2'd1;
          restart_check = restart_body;
          restart_match = lane_restart_match[start_lane];
        end
        if (restart_body && (start_lane < header_lane)) begin
          // a matching RESTART ends the discard state, so the header after
          // its body word waits a cycle for the new mode
          lane_next = header_lane;
        end else if (header_lane == 2'd3) begin
          split_start = 1'b1;
          pop         = 1'b1;
        end else begin
          process_header = 1'b1;
          word1_lane     = header_lane + 2'd1;
          header_word0   = beat_word[header_lane];
          header_offset  = {sequence_here, beat_index, header_lane};
          pop            = !lane_same_beat[header_lane + 2'd1];
          lane_next      = header_lane + 2'd2;
        end
      end else begin
        body_words    = body_is_put;
        restart_check = restart_body;
        restart_match = lane_restart_match[start_lane];
        pop           = 1'b1;
      end
    end
  end

  // the header being processed
  assign header_word1 = beat_word[word1_lane];
  assign header_type  = lane_type[word1_lane];
  assign header_legal = lane_legal[word1_lane];
  assign next_header  = {1'b0, beat_index, 2'b00} + lane_rel[word1_lane];

  always_comb begin
    if ({beat_index, word1_lane} == 10'd1023) begin
      record_end = {sequence_here + 9'd1, 10'd2};
    end else begin
      record_end = {sequence_here, {beat_index, word1_lane} + 10'd1};
    end
  end

  // record actions
  logic        is_put;
  logic        is_commit;
  logic        is_abort;
  logic        is_restart;
  logic        is_pad;
  logic        too_many;
  logic        enter_discard;
  logic        leave_discard;
  logic        restart_body_here;

  assign is_put     = header_legal && (header_type == RT_PUT);
  assign is_commit  = header_legal && (header_type == RT_COMMIT);
  assign is_abort   = header_legal && (header_type == RT_ABORT);
  assign is_restart = header_legal && (header_type == RT_RESTART);
  assign is_pad     = header_legal && (header_type == RT_PAD);
  assign too_many   = is_put && (put_count == 7'(MAX_PUTS));

  // a RESTART body word that sits in the same beat as its header
  assign restart_body_here = process_header && is_restart && pop && (word1_lane != 2'd3);

  always_comb begin
    emit          = 1'b0;
    emit_kind     = RREC_ROLLBACK;
    emit_hash     = header_word0;
    emit_offset   = '0;
    enter_discard = 1'b0;
    leave_discard = 1'b0;

    if (crc_wait && result_valid) begin
      emit          = 1'b1;
      emit_kind     = result_ok ? RREC_COMMIT : RREC_ROLLBACK;
      emit_hash     = {8'd0, commit_count_pending, commit_id_pending};
      emit_offset   = result_ok ? commit_end_pending : '0;
      enter_discard = !result_ok;
    end else if (mode == PARSE_FINISH) begin
      emit        = credit_available;
      emit_kind   = rollback_pending ? RREC_ROLLBACK : RREC_DONE;
      emit_hash   = {31'd0, ended_bad};
      emit_offset = rollback_pending ? 19'd0 : {done_sequence[8:0], 10'd2};
    end else if (process_header && (mode == PARSE_RUN)) begin
      if (!header_legal || too_many) begin
        emit          = 1'b1;
        enter_discard = 1'b1;
      end else if (is_put) begin
        emit        = 1'b1;
        emit_kind   = RREC_RECORD;
        emit_offset = header_offset;
      end else if (is_abort) begin
        emit = 1'b1;
      end else if (is_restart) begin
        emit = batch_open;
      end
    end else if (record_cut) begin
      emit = batch_open;
    end else if (cut_act) begin
      emit          = batch_open && (mode == PARSE_RUN);
      enter_discard = 1'b1;
    end

    if (mode == PARSE_DISCARD) begin
      leave_discard = (restart_check && restart_match) || (restart_body_here && lane_restart_match[word1_lane + 2'd1]);
    end
  end

  // CRC requests
  always_comb begin
    crc_request    = 1'b0;
    crc_first      = start_lane;
    crc_last       = body_last;
    crc_words      = body_words && (mode == PARSE_RUN);
    crc_split_pair = 1'b0;
    crc_close      = 1'b0;
    crc_check      = 1'b0;
    if (process_header && (mode == PARSE_RUN)) begin
      if (is_put && !too_many) begin
        crc_request    = 1'b1;
        crc_split_pair = split_hold;
        crc_first      = body_words ? start_lane : header_lane;
        crc_last       = pop ? 2'd3 : word1_lane;
        crc_words      = !split_hold;
      end else if (is_pad) begin
        // A PAD leaves the batch open, so only the body words ahead of it go in.
        crc_request = crc_words;
      end else begin
        crc_request = 1'b1;
        crc_close   = 1'b1;
        crc_check   = is_commit;
        crc_words   = body_words && is_commit;
      end
    end else if (leave_discard || record_cut || cut_act) begin
      crc_request = 1'b1;
      crc_close   = 1'b1;
      crc_words   = 1'b0;
    end else begin
      crc_request = crc_words;
    end
  end

  logic [127:0] crc_block;
  logic [2:0]   crc_count;
  logic [31:0]  crc_value;
  logic [31:0]  unused_crc_before;
  logic         crc_out_valid;
  logic         crc_out_close;
  logic         check_stage;
  logic [31:0]  expected_stage;

  // right-align the words crc_first..crc_last
  always_comb begin
    crc_block = '0;
    crc_count = 3'd0;
    if (crc_split_pair) begin
      crc_block = {header_word1, split_word, 64'd0};
      crc_count = 3'd2;
    end else if (crc_words) begin
      crc_count = 3'({1'b0, crc_last} - {1'b0, crc_first}) + 3'd1;
      for (int slot = 0; slot < 4; slot++) begin
        for (int source = 0; source < 4; source++) begin
          if (source >= int'(crc_first) && source <= int'(crc_last) && (3 - slot) == (int'(crc_last) - source)) begin
            crc_block[32*slot +: 32] = beat_word[source];
          end
        end
      end
    end
  end

  // CRC request register
  logic         request_valid;
  logic [127:0] request_block;
  logic [2:0]   request_count;
  logic         request_close;
  logic         request_check;
  logic [31:0]  request_expected;
  logic         request_clk;

  always_ff @(posedge clk) begin
    if (!rst_q_n || mode == PARSE_IDLE) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= crc_request;
    end
  end

  bpe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (crc_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_block    <= crc_block;
    request_count    <= crc_count;
    request_close    <= crc_close;
    request_check    <= crc_check;
    request_expected <= header_word0;
  end

  bpe_packer_crc u_crc (
    .clk            (clk),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .clear          (mode == PARSE_IDLE),
    .in_valid       (request_valid),
    .in_block       (request_block),
    .in_count       (request_count),
    .in_close       (request_close),
    .out_valid      (crc_out_valid),
    .out_close      (crc_out_close),
    .out_crc        (crc_value),
    .out_crc_before (unused_crc_before)
  );

  // COMMIT check: the expected value follows the CRC's first stage, and the
  // compare gets a cycle of its own after the state loop
  logic [31:0] checked_crc;
  logic [31:0] checked_expected;
  logic        checked_valid;

  logic        check_clk;
  logic        checked_clk;

  bpe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_stage    <= request_check;
    expected_stage <= request_expected;
  end

  bpe_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (crc_out_valid && crc_out_close && check_stage),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_crc      <= crc_value;
    checked_expected <= expected_stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n || mode == PARSE_IDLE) begin
      checked_valid <= 1'b0;
      result_valid  <= 1'b0;
      result_ok     <= 1'b0;
    end else begin
      checked_valid <= crc_out_valid && crc_out_close && check_stage;
      result_valid  <= checked_valid;
      result_ok     <= checked_crc == checked_expected;
    end
  end

  // held words and positions
  logic commit_passed;
  logic abort_here;
  logic entry_recorded;
  logic ordinary_entry;

  assign commit_passed  = crc_wait && result_valid && result_ok;
  assign abort_here     = process_header && (mode == PARSE_RUN) && is_abort;
  assign ordinary_entry = working && entering && !unit_entry && !stream_end;
  assign entry_recorded = ordinary_entry || unit_entry;

  bpe_packer_enable_reg #(
    .WIDTH (49)
  ) u_split (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (split_start),
    .d       ({beat_word[3], sequence_here, beat_index}),
    .q       ({split_word, split_place})
  );

  bpe_packer_enable_reg #(
    .WIDTH (75)
  ) u_commit_pending (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (process_header && (mode == PARSE_RUN) && is_commit),
    .d       ({record_end, header_word1[23:0], header_word0}),
    .q       ({commit_end_pending, commit_count_pending, commit_id_pending, commit_crc_pending})
  );

  bpe_packer_enable_reg #(
    .WIDTH (67)
  ) u_restart (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (((mode == PARSE_IDLE) && start) || commit_passed),
    .d       ((mode == PARSE_IDLE) ? 67'd0 : {commit_crc_pending, commit_id_pending, commit_end_pending}),
    .q       ({restart_crc, restart_batch_id, restart_end})
  );

  bpe_packer_enable_reg #(
    .WIDTH (19)
  ) u_durable (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (commit_passed || abort_here),
    .d       (commit_passed ? commit_end_pending : record_end),
    .q       (durable_end)
  );

  bpe_packer_enable_reg #(
    .WIDTH (32)
  ) u_unit_sequence (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (entry_recorded),
    .d       (beat_word[0]),
    .q       (unit_sequence)
  );

  // beat consumption
  assign beat_pop = pop || stream_end || (beat_valid && (mode == PARSE_DRAIN));

  // unit cut short
  // The cut is taken from the beat's pop and acts a cycle later, after any
  // COMMIT check of that beat. The stall is kept in a register of its own,
  // so the cut adds nothing to the parse decisions.
  assign cut_act          = cut_pending && !crc_wait && credit_available;
  assign cut_pending_next = (pop && beat_cut) || (cut_pending && !cut_act);
  assign crc_wait_next    = (process_header && (mode == PARSE_RUN) && is_commit) || (crc_wait && !result_valid);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cut_pending <= 1'b0;
      hold        <= 1'b0;
    end else begin
      cut_pending <= cut_pending_next;
      hold        <= crc_wait_next || cut_pending_next;
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      mode               <= PARSE_IDLE;
      credits            <= 4'(RREC_CREDITS);
      credit_available   <= 1'b1;
      resync             <= 1'b0;
      lane               <= '0;
      entered            <= 1'b0;
      header_next_unit   <= 1'b0;
      split_hold         <= 1'b0;
      body_is_put        <= 1'b0;
      restart_body       <= 1'b0;
      batch_open         <= 1'b0;
      put_count          <= '0;
      last_good_valid    <= 1'b0;
      rollback_pending   <= 1'b0;
      ended_bad          <= 1'b0;
      crc_wait           <= 1'b0;
      restart_valid      <= 1'b0;
      durable_valid      <= 1'b0;
      done               <= 1'b0;
    end else begin
      credits          <= credits_next;
      credit_available <= credits_next != 4'd0;
      done             <= 1'b0;

      // beat position
      if (beat_pop) begin
        lane    <= '0;
        entered <= 1'b0;
      end else if (working) begin
        lane    <= lane_next;
        entered <= entered || beat_first;
      end
      if (working && entering && !unit_entry) begin
        header_next_unit <= 1'b0;
      end

      case (mode)
        PARSE_IDLE: begin
          if (start) begin
            mode              <= PARSE_RUN;
            lane              <= '0;
            entered           <= 1'b0;
            resync            <= 1'b1;
            header_next_unit  <= 1'b1;
            split_hold        <= 1'b0;
            body_is_put       <= 1'b0;
            restart_body      <= 1'b0;
            batch_open        <= 1'b0;
            put_count         <= '0;
            last_good_valid   <= 1'b0;
            rollback_pending  <= 1'b0;
            ended_bad         <= 1'b0;
            crc_wait          <= 1'b0;
            durable_valid     <= 1'b0;
            restart_valid     <= 1'b0;
          end
        end

        PARSE_DRAIN: begin
          if (beat_valid && beat_last) begin
            mode <= PARSE_FINISH;
          end
        end

        PARSE_FINISH: begin
          if (emit && rollback_pending) begin
            rollback_pending <= 1'b0;
          end else if (emit) begin
            mode <= PARSE_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          // COMMIT result
          if (crc_wait && result_valid) begin
            crc_wait    <= 1'b0;
            batch_open  <= 1'b0;
            put_count   <= '0;
            if (result_ok) begin
              restart_valid <= 1'b1;
              durable_valid <= 1'b1;
            end
          end

          // end of the stream or of the discard window
          if (stream_end) begin
            rollback_pending <= (mode == PARSE_RUN) && batch_open;
            ended_bad        <= (mode == PARSE_DISCARD) || batch_open;
            mode             <= beat_last ? PARSE_FINISH : PARSE_DRAIN;
            split_hold       <= 1'b0;
          end

          // unit entry while resynchronizing
          if (unit_entry) begin
            split_hold   <= 1'b0;
            body_is_put  <= 1'b0;
            restart_body <= 1'b0;
            last_good_valid <= 1'b1;
            if (beat_first_none) begin
              header_next_unit <= 1'b1;
            end else begin
              resync           <= 1'b0;
              header_word      <= beat_first_position;
              header_next_unit <= 1'b0;
            end
          end

          // ordinary unit entry
          if (ordinary_entry) begin
            last_good_valid <= 1'b1;
          end
          if (record_cut) begin
            header_word  <= 10'd2;
            split_hold   <= 1'b0;
            body_is_put  <= 1'b0;
            restart_body <= 1'b0;
            batch_open   <= 1'b0;
            put_count    <= '0;
          end
          if (cut_act) begin
            resync           <= 1'b1;
            header_next_unit <= 1'b1;
            split_hold       <= 1'b0;
            restart_body     <= 1'b0;
          end

          // split header
          if (split_start) begin
            split_hold <= 1'b1;
          end
          if (process_header) begin
            split_hold <= 1'b0;
          end

          // body words consumed
          if (restart_check) begin
            restart_body <= 1'b0;
          end

          // header
          if (process_header) begin
            if (!header_legal || is_pad) begin
              header_word      <= 10'd2;
              header_next_unit <= 1'b1;
            end else if (next_header >= 11'd1024) begin
              header_word      <= 10'(next_header - 11'd1022);
              header_next_unit <= 1'b1;
            end else begin
              header_word      <= next_header[9:0];
              header_next_unit <= 1'b0;
            end
            if (!header_legal) begin
              resync <= 1'b1;
            end
            body_is_put  <= is_put && (mode == PARSE_RUN) && !too_many;
            restart_body <= is_restart && (mode == PARSE_DISCARD) && !restart_body_here;

            if (mode == PARSE_RUN) begin
              if (is_put && !too_many) begin
                put_count  <= put_count + 7'd1;
                batch_open <= 1'b1;
              end
              if (is_commit) begin
                crc_wait <= 1'b1;
              end
              if (is_abort) begin
                durable_valid <= 1'b1;
              end
              if (is_abort || is_restart || !header_legal || too_many) begin
                batch_open <= 1'b0;
                put_count  <= '0;
              end
            end
          end

          if (enter_discard) begin
            mode              <= PARSE_DISCARD;
            batch_open        <= 1'b0;
            put_count         <= '0;
            body_is_put       <= 1'b0;
          end
          if (leave_discard) begin
            mode              <= PARSE_RUN;
            restart_body      <= 1'b0;
            last_good_valid   <= 1'b1;
          end
        end
      endcase
    end
  end

  // credits and items
  assign credits_next = credits + {3'd0, rrec_credit_seen} - {3'd0, emit};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rrec_credit_seen <= 1'b0;
      rrec_valid       <= 1'b0;
    end else begin
      rrec_credit_seen <= rrec_credit;
      rrec_valid       <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rrec_kind <= RREC_RECORD;
    end else if (emit) begin
      rrec_kind <= emit_kind;
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (51)
  ) u_item (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (emit),
    .d       ({(emit_kind != RREC_ROLLBACK) ? emit_hash : 32'd0, emit_offset}),
    .q       ({rrec_hash, rrec_offset})
  );

  // next sequence once replay ends
  assign done_sequence = last_good_valid ? unit_sequence + 32'd1 : current_sequence;

endmodule
