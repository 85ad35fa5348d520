// Host stream parser.
// Beats from the host port wait in a four-entry queue; the parser takes one a
// cycle, checks the batch format, and turns it into one record beat for the
// delay line (HEAD for a put header, BODY for key and value beats, END for a
// batch) and, for key beats, one beat for the hasher. A batch header gives no
// record beat, so the previous batch's END goes out in its cycle. A put that
// tlast cuts short is padded with zero beats to its declared length while the
// queue waits. The batch boundary is also followed at the pins, ahead of the
// queue, to close the port between batches and to count batch headers.
module bpe_host_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // host port
  input  logic         host_tvalid,
  output logic         host_tready,
  input  logic [127:0] host_tdata,
  input  logic         host_tlast,
  input  logic         host_tuser,

  // batch controller and lookup port
  input  logic         accept_batches,
  output logic         pins_closed,
  output logic         parser_idle,
  output logic [5:0]   headers_taken,

  // first stage of the delay line
  input  logic         line_ready,
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [2:0]   beat_words,
  output logic [127:0] beat_data,

  // key beats to the hasher, data in beat_data
  output logic         key_valid,
  output logic         key_first,
  output logic         key_last,
  output logic [3:0]   key_front_pad
);

  import bpe_pkg::*;

  typedef enum logic [2:0] {
    S_BATCH,
    S_PUT,
    S_KEY,
    S_VALUE,
    S_DISCARD,
    S_PAD
  } parse_e;

  // port registers
  logic         pin_valid;
  logic [129:0] pin_beat;
  logic         ready_during_capture;
  logic         port_beat;

  always_ff @(posedge clk) begin
    pin_beat <= {host_tuser, host_tlast, host_tdata};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid            <= 1'b0;
      ready_during_capture <= 1'b0;
    end else begin
      pin_valid            <= host_tvalid;
      ready_during_capture <= host_tready;
    end
  end

  assign port_beat = pin_valid && ready_during_capture;

  // batch boundary at the pins
  logic batch_open;
  logic open_after_beat;

  assign open_after_beat = port_beat ? !pin_beat[128] : batch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open    <= 1'b0;
      headers_taken <= '0;
    end else begin
      batch_open <= open_after_beat;
      if (port_beat && !batch_open) begin
        headers_taken <= headers_taken + 6'd1;
      end
    end
  end

  // input queue
  logic         consume;
  logic [129:0] head;
  logic         have_beat;
  logic [2:0]   queue_count;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;

  bpe_stream_fifo #(
    .WIDTH (130),
    .DEPTH (4)
  ) u_input_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (port_beat),
    .push_data (pin_beat),
    .pop       (consume),
    .head_data (head),
    .not_empty (have_beat),
    .count     (queue_count)
  );

  assign head_data = head[127:0];
  assign head_last = head[128];
  assign head_user = head[129];

  // parse state
  parse_e      state;
  logic        end_pending;
  logic        batch_abort;
  logic [15:0] batch_id;
  logic [6:0]  records;
  logic [6:0]  puts_left;
  logic [6:0]  key_left;
  logic [11:0] value_left;
  logic        first_key_beat;
  logic [3:0]  front_pad;

  parse_e      state_next;
  logic        end_pending_next;
  logic        batch_abort_next;
  logic [15:0] batch_id_next;
  logic [6:0]  records_next;
  logic [6:0]  puts_left_next;
  logic [6:0]  key_left_next;
  logic [11:0] value_left_next;
  logic        first_key_beat_next;
  logic [3:0]  front_pad_next;

  logic         stage_ready;
  logic         emit;
  logic [1:0]   emit_kind;
  logic [2:0]   emit_words;
  logic [127:0] emit_data;
  logic         key_emit;
  logic         key_emit_last;

  // length of this beat's part of the key or value
  logic         in_key;
  logic [4:0]   part_bytes;
  logic [15:0]  part_mask;
  logic [127:0] part_data;
  logic         part_last;

  assign in_key     = key_left != 7'd0;
  assign part_bytes = in_key ? ((key_left > 7'd16) ? 5'd16 : key_left[4:0])
                             : ((value_left > 12'd16) ? 5'd16 : value_left[4:0]);
  assign part_last  = in_key ? (key_left <= 7'd16) : (value_left <= 12'd16);

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      part_mask[byte_index] = 5'(byte_index) < part_bytes;
    end
  end

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_mask
    assign part_data[8*byte_index +: 8] = (state == S_PAD || !part_mask[byte_index]) ? 8'd0
                                          : head_data[8*byte_index +: 8];
  end

  assign stage_ready = !beat_valid || line_ready;

  // header fields
  logic [6:0]  put_count;
  logic        put_count_bad;
  logic [6:0]  key_length;
  logic [11:0] value_length;
  logic        put_header_bad;
  logic [31:0] put_word;

  assign put_count      = head_data[22:16];
  assign put_count_bad  = put_count == 7'd0 || put_count > 7'(MAX_PUTS);
  assign key_length     = head_data[6:0];
  assign value_length   = head_data[27:16];
  assign put_header_bad = key_length == 7'd0 || key_length > 7'(MAX_KEY) || value_length > 12'(MAX_VALUE);
  assign put_word       = {4'd0, RT_PUT, 4'd0, value_length, 1'b0, key_length};

  always_comb begin
    state_next          = state;
    end_pending_next    = end_pending;
    batch_abort_next    = batch_abort;
    batch_id_next       = batch_id;
    records_next        = records;
    puts_left_next      = puts_left;
    key_left_next       = key_left;
    value_left_next     = value_left;
    first_key_beat_next = first_key_beat;
    front_pad_next      = front_pad;
    consume             = 1'b0;
    emit                = 1'b0;
    emit_kind           = REC_BODY;
    emit_words          = 3'd0;
    emit_data           = '0;
    key_emit            = 1'b0;
    key_emit_last       = 1'b0;

    if (stage_ready) begin
      unique case (state)
        S_BATCH: begin
          if (end_pending) begin
            emit             = 1'b1;
            emit_kind        = REC_END;
            emit_data[24:0]  = {batch_abort, 1'b0, records, batch_id};
            end_pending_next = 1'b0;
          end
          if (have_beat) begin
            consume          = 1'b1;
            batch_id_next    = head_data[15:0];
            records_next     = 7'd0;
            puts_left_next   = put_count;
            batch_abort_next = head_last || put_count_bad;
            if (head_last) begin
              end_pending_next = 1'b1;
            end else if (put_count_bad) begin
              state_next = S_DISCARD;
            end else begin
              state_next = S_PUT;
            end
          end
        end

        S_PUT: begin
          if (have_beat) begin
            consume = 1'b1;
            if (put_header_bad) begin
              batch_abort_next = 1'b1;
              if (head_last) begin
                end_pending_next = 1'b1;
                state_next       = S_BATCH;
              end else begin
                state_next = S_DISCARD;
              end
            end else begin
              emit                = 1'b1;
              emit_kind           = REC_HEAD;
              emit_data[63:32]    = put_word;
              records_next        = records + 7'd1;
              key_left_next       = key_length;
              value_left_next     = value_length;
              first_key_beat_next = 1'b1;
              front_pad_next      = 4'd0 - key_length[3:0];
              if (head_last) begin
                batch_abort_next = 1'b1;
                state_next       = S_PAD;
              end else begin
                state_next = S_KEY;
              end
            end
          end
        end

        S_KEY, S_VALUE, S_PAD: begin
          if (have_beat || state == S_PAD) begin
            consume    = state != S_PAD;
            emit       = 1'b1;
            emit_kind  = REC_BODY;
            emit_words = 3'((part_bytes + 5'd3) >> 2);
            emit_data  = part_data;
            if (in_key) begin
              key_emit            = 1'b1;
              key_emit_last       = part_last;
              first_key_beat_next = 1'b0;
              key_left_next       = part_last ? 7'd0 : key_left - 7'd16;
            end else begin
              value_left_next = part_last ? 12'd0 : value_left - 12'd16;
            end

            if (part_last && (!in_key || value_left == 12'd0)) begin
              // last beat of the put
              puts_left_next = puts_left - 7'd1;
              if (state == S_PAD) begin
                end_pending_next = 1'b1;
                state_next       = S_BATCH;
              end else if (head_last) begin
                end_pending_next = 1'b1;
                batch_abort_next = batch_abort || puts_left != 7'd1 || head_user;
                state_next       = S_BATCH;
              end else if (puts_left == 7'd1) begin
                batch_abort_next = 1'b1;
                state_next       = S_DISCARD;
              end else begin
                state_next = S_PUT;
              end
            end else if (state == S_PAD) begin
              state_next = S_PAD;
            end else if (head_last) begin
              batch_abort_next = 1'b1;
              state_next       = S_PAD;
            end else if (in_key && part_last) begin
              state_next = S_VALUE;
            end
          end
        end

        S_DISCARD: begin
          if (have_beat) begin
            consume = 1'b1;
            if (head_last) begin
              end_pending_next = 1'b1;
              state_next       = S_BATCH;
            end
          end
        end

        default: begin
          state_next = S_BATCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_BATCH;
      end_pending    <= 1'b0;
      batch_abort    <= 1'b0;
      records        <= '0;
      puts_left      <= '0;
      key_left       <= '0;
      value_left     <= '0;
      first_key_beat <= 1'b0;
      front_pad      <= '0;
    end else begin
      state          <= state_next;
      end_pending    <= end_pending_next;
      batch_abort    <= batch_abort_next;
      records        <= records_next;
      puts_left      <= puts_left_next;
      key_left       <= key_left_next;
      value_left     <= value_left_next;
      first_key_beat <= first_key_beat_next;
      front_pad      <= front_pad_next;
    end
  end

  always_ff @(posedge clk) begin
    batch_id <= batch_id_next;
  end

  assign parser_idle = state == S_BATCH && !end_pending && !have_beat && !port_beat;

  // first delay line stage
  logic data_gated_clk;

  bpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    beat_kind  <= emit_kind;
    beat_words <= emit_words;
    beat_data  <= emit_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      key_valid  <= 1'b0;
    end else begin
      if (stage_ready) begin
        beat_valid <= emit;
      end
      key_valid <= key_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (key_emit) begin
      key_first     <= first_key_beat;
      key_last      <= key_emit_last;
      key_front_pad <= front_pad;
    end
  end

  // Ready counts the beat that may be on the wire now as already queued,
  // because the port registers give a two-cycle ready loop. Once batches are
  // no longer accepted, ready is raised only every other cycle and only while
  // a batch is open at the pins, so the beat after its tlast is never taken.
  logic room;

  assign room = ({1'b0, queue_count} + {3'b0, port_beat} + {3'b0, host_tready}) <= 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tready <= 1'b0;
    end else begin
      host_tready <= room && (accept_batches || (open_after_beat && !host_tready));
    end
  end

  assign pins_closed = !host_tready && !open_after_beat;

endmodule
