// Batch-put engine, top level: host and lookup ports, key hasher, batch
// controller, bank crossbar, recovery, the register ring node, and the four
// index banks and the packer.
module bpe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         host_tvalid,
  output logic         host_tready,
  input  logic [127:0] host_tdata,
  input  logic [15:0]  host_tkeep,
  input  logic         host_tlast,
  input  logic         host_tuser,

  input  logic         lkup_req_valid,
  output logic         lkup_req_ready,
  input  logic [31:0]  lkup_req_hash,
  output logic         lkup_rsp_valid,
  input  logic         lkup_rsp_ready,
  output logic         lkup_rsp_hit,
  output logic         lkup_rsp_pending,
  output logic [18:0]  lkup_rsp_offset,

  output logic         flash_tvalid,
  input  logic         flash_tready,
  output logic [127:0] flash_tdata,
  output logic         flash_tlast,

  input  logic         rcv_tvalid,
  output logic         rcv_tready,
  input  logic [127:0] rcv_tdata,
  input  logic         rcv_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // resets
  logic core_reset_sync_n;
  logic core_rst_n;
  logic ring_reset_sync_n;
  logic ring_reset_n;
  logic core_reset_in_ring_n;
  logic ring_reset_in_core_n;
  logic handshake_rst_n;

  bpe_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  bpe_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  bpe_sync u_core_reset_to_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_reset_in_ring_n)
  );

  bpe_sync u_ring_reset_to_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_in_core_n)
  );

  assign handshake_rst_n = core_rst_n && ring_reset_in_core_n;

  // scan chains are stitched in the layout
  assign scan_out[23:20] = 4'd0;

  // bank ports
  logic [3:0]        op_valid;
  logic [3:0][2:0]   op_code;
  logic [3:0][8:0]   op_bucket;
  logic [3:0][11:0]  op_tag;
  logic [3:0][18:0]  op_offset;
  logic [3:0][4:0]   op_id;
  logic [3:0]        res_credit;
  logic [3:0]        res_valid;
  logic [3:0][4:0]   res_id;
  logic [3:0]        res_hit;
  logic [3:0][18:0]  res_offset;
  logic [3:0]        res_replaced;
  logic [3:0]        stat_busy;
  logic [3:0][5:0]   stat_stash_used;
  logic [3:0][15:0]  stat_replacements;

  bpe_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .op_valid          (op_valid[0]),
    .op_code           (op_code[0]),
    .op_bucket         (op_bucket[0]),
    .op_tag            (op_tag[0]),
    .op_offset         (op_offset[0]),
    .op_id             (op_id[0]),
    .res_credit        (res_credit[0]),
    .res_valid         (res_valid[0]),
    .res_id            (res_id[0]),
    .res_hit           (res_hit[0]),
    .res_offset        (res_offset[0]),
    .res_replaced      (res_replaced[0]),
    .stat_busy         (stat_busy[0]),
    .stat_stash_used   (stat_stash_used[0]),
    .stat_replacements (stat_replacements[0])
  );

  bpe_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .op_valid          (op_valid[1]),
    .op_code           (op_code[1]),
    .op_bucket         (op_bucket[1]),
    .op_tag            (op_tag[1]),
    .op_offset         (op_offset[1]),
    .op_id             (op_id[1]),
    .res_credit        (res_credit[1]),
    .res_valid         (res_valid[1]),
    .res_id            (res_id[1]),
    .res_hit           (res_hit[1]),
    .res_offset        (res_offset[1]),
    .res_replaced      (res_replaced[1]),
    .stat_busy         (stat_busy[1]),
    .stat_stash_used   (stat_stash_used[1]),
    .stat_replacements (stat_replacements[1])
  );

  bpe_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .op_valid          (op_valid[2]),
    .op_code           (op_code[2]),
    .op_bucket         (op_bucket[2]),
    .op_tag            (op_tag[2]),
    .op_offset         (op_offset[2]),
    .op_id             (op_id[2]),
    .res_credit        (res_credit[2]),
    .res_valid         (res_valid[2]),
    .res_id            (res_id[2]),
    .res_hit           (res_hit[2]),
    .res_offset        (res_offset[2]),
    .res_replaced      (res_replaced[2]),
    .stat_busy         (stat_busy[2]),
    .stat_stash_used   (stat_stash_used[2]),
    .stat_replacements (stat_replacements[2])
  );

  bpe_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .op_valid          (op_valid[3]),
    .op_code           (op_code[3]),
    .op_bucket         (op_bucket[3]),
    .op_tag            (op_tag[3]),
    .op_offset         (op_offset[3]),
    .op_id             (op_id[3]),
    .res_credit        (res_credit[3]),
    .res_valid         (res_valid[3]),
    .res_id            (res_id[3]),
    .res_hit           (res_hit[3]),
    .res_offset        (res_offset[3]),
    .res_replaced      (res_replaced[3]),
    .stat_busy         (stat_busy[3]),
    .stat_stash_used   (stat_stash_used[3]),
    .stat_replacements (stat_replacements[3])
  );

  // packer ports
  logic         rec_valid;
  logic [1:0]   rec_kind;
  logic [127:0] rec_data;
  logic [2:0]   rec_words;
  logic         rec_credit;
  logic         ptr_valid;
  logic [18:0]  ptr_offset;
  logic         cmt_valid;
  logic         cmt_abort;
  logic [15:0]  cmt_batch_id;
  logic [18:0]  cmt_end;
  logic         rrec_valid;
  logic [1:0]   rrec_kind;
  logic [31:0]  rrec_hash;
  logic [18:0]  rrec_offset;
  logic         rrec_credit;
  logic         packer_flash_tvalid;
  logic         packer_flash_tready;
  logic [127:0] packer_flash_tdata;
  logic         packer_flash_tlast;
  logic         packer_rcv_tvalid;
  logic         packer_rcv_tready;
  logic [127:0] packer_rcv_tdata;
  logic         packer_rcv_tlast;
  logic [1:0]   stat_state;
  logic [18:0]  stat_durable;
  logic         stat_durable_valid;
  logic [18:0]  stat_write_offset;
  logic [31:0]  stat_next_sequence;
  logic [15:0]  stat_units_sent;

  bpe_packer u_packer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .rec_valid          (rec_valid),
    .rec_kind           (rec_kind),
    .rec_data           (rec_data),
    .rec_words          (rec_words),
    .rec_credit         (rec_credit),
    .ptr_valid          (ptr_valid),
    .ptr_offset         (ptr_offset),
    .cmt_valid          (cmt_valid),
    .cmt_abort          (cmt_abort),
    .cmt_batch_id       (cmt_batch_id),
    .cmt_end            (cmt_end),
    .rrec_valid         (rrec_valid),
    .rrec_kind          (rrec_kind),
    .rrec_hash          (rrec_hash),
    .rrec_offset        (rrec_offset),
    .rrec_credit        (rrec_credit),
    .flash_tvalid       (packer_flash_tvalid),
    .flash_tready       (packer_flash_tready),
    .flash_tdata        (packer_flash_tdata),
    .flash_tlast        (packer_flash_tlast),
    .rcv_tvalid         (packer_rcv_tvalid),
    .rcv_tready         (packer_rcv_tready),
    .rcv_tdata          (packer_rcv_tdata),
    .rcv_tlast          (packer_rcv_tlast),
    .stat_state         (stat_state),
    .stat_durable       (stat_durable),
    .stat_durable_valid (stat_durable_valid),
    .stat_write_offset  (stat_write_offset),
    .stat_next_sequence (stat_next_sequence),
    .stat_units_sent    (stat_units_sent)
  );

  // packer outputs, registered beside its pins
  logic         ptr_valid_q;
  logic [18:0]  ptr_offset_q;
  logic         cmt_valid_q;
  logic         cmt_abort_q;
  logic [15:0]  cmt_batch_id_q;
  logic         rrec_valid_q;
  logic [1:0]   rrec_kind_q;
  logic [22:0]  rrec_hash_q;
  logic [18:0]  rrec_offset_q;
  logic [18:0]  durable_offset_q;
  logic         durable_valid_q;
  logic [18:0]  write_offset_q;
  logic [31:0]  next_sequence_q;

  always_ff @(posedge clk) begin
    ptr_offset_q     <= ptr_offset;
    cmt_abort_q      <= cmt_abort;
    cmt_batch_id_q   <= cmt_batch_id;
    rrec_kind_q      <= rrec_kind;
    rrec_hash_q      <= rrec_hash[22:0];
    rrec_offset_q    <= rrec_offset;
    write_offset_q   <= stat_write_offset;
    next_sequence_q  <= stat_next_sequence;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ptr_valid_q     <= 1'b0;
      cmt_valid_q     <= 1'b0;
      rrec_valid_q    <= 1'b0;
    end else begin
      ptr_valid_q     <= ptr_valid;
      cmt_valid_q     <= cmt_valid;
      rrec_valid_q    <= rrec_valid;
    end
  end

  // The packer moves D when the flash slice takes a unit's beat 255, and the
  // slice can hold that beat for as long as flash_tready stays low. D is
  // therefore held here until the beat has been taken at the pins.
  logic flash_last_entered;
  logic flash_last_left;
  logic flash_last_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flash_last_entered <= 1'b0;
      flash_last_left    <= 1'b0;
      flash_last_held    <= 1'b0;
    end else begin
      flash_last_entered <= packer_flash_tvalid && packer_flash_tready && packer_flash_tlast;
      flash_last_left    <= flash_tvalid && flash_tready && flash_tlast;
      flash_last_held    <= flash_last_entered || (flash_last_held && !flash_last_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      durable_valid_q <= 1'b0;
    end else if (!flash_last_held) begin
      durable_valid_q <= stat_durable_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!flash_last_held) begin
      durable_offset_q <= stat_durable;
    end
  end

  // The lookup port judges pending from D, W and this flag in one cycle, so
  // the flag is taken from the values that D and W are about to hold. A flag
  // formed from the registered pair would lag them by a cycle as either wraps.
  logic [18:0] durable_offset_next;
  logic        durable_wrapped_q;

  assign durable_offset_next = flash_last_held ? durable_offset_q : stat_durable;

  always_ff @(posedge clk) begin
    durable_wrapped_q <= durable_offset_next > stat_write_offset;
  end

  // host stream, hasher and delay line
  logic         accept_batches;
  logic         pins_closed;
  logic         parser_idle;
  logic [5:0]   headers_taken;
  logic         first_ready;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [2:0]   beat_words;
  logic [127:0] beat_data;
  logic         key_valid;
  logic         key_first;
  logic         key_last;
  logic [3:0]   key_front_pad;
  logic         hash_valid;
  logic [31:0]  hash;

  bpe_host_parser u_host_parser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready),
    .host_tdata     (host_tdata),
    .host_tlast     (host_tlast),
    .host_tuser     (host_tuser),
    .accept_batches (accept_batches),
    .pins_closed    (pins_closed),
    .parser_idle    (parser_idle),
    .headers_taken  (headers_taken),
    .line_ready     (first_ready),
    .beat_valid     (beat_valid),
    .beat_kind      (beat_kind),
    .beat_words     (beat_words),
    .beat_data      (beat_data),
    .key_valid      (key_valid),
    .key_first      (key_first),
    .key_last       (key_last),
    .key_front_pad  (key_front_pad)
  );

  bpe_key_hasher u_key_hasher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .key_valid     (key_valid),
    .key_first     (key_first),
    .key_last      (key_last),
    .key_front_pad (key_front_pad),
    .key_data      (beat_data),
    .hash_valid    (hash_valid),
    .hash          (hash)
  );

  logic         command_valid;
  logic [3:0]   command_code;
  logic [31:0]  command_argument;
  logic         command_taken;
  logic         item_room;
  logic         item_valid;
  logic         item_end;
  logic         item_abort;
  logic [22:0]  item_hash;
  logic         line_empty;

  bpe_record_line u_record_line (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .first_valid      (beat_valid),
    .first_kind       (beat_kind),
    .first_words      (beat_words),
    .first_data       (beat_data),
    .first_ready      (first_ready),
    .hash_valid       (hash_valid),
    .hash             (hash),
    .command_valid    (command_valid),
    .command_code     (command_code),
    .command_argument (command_argument),
    .command_taken    (command_taken),
    .item_room        (item_room),
    .item_valid       (item_valid),
    .item_end         (item_end),
    .item_abort       (item_abort),
    .item_hash        (item_hash),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_data         (rec_data),
    .rec_words        (rec_words),
    .rec_credit       (rec_credit),
    .line_empty       (line_empty)
  );

  // batch controller and recovery
  logic         open_log_request;
  logic         start_recovery_request;
  logic         timeout_written;
  logic [31:0]  first_sequence;
  logic [31:0]  idle_timeout;
  logic [1:0]   engine_state;
  logic         last_recovery_bad;
  logic         recovery_started;
  logic         replay_commit;
  logic [15:0]  replay_batch_id;
  logic         batch_committed;
  logic         batch_aborted;
  logic         lookup_open;
  logic         recovery_stream_open;
  logic         control_valid;
  logic [3:0]   control_mask;
  logic [2:0]   control_code;
  logic [8:0]   control_bucket;
  logic [11:0]  control_tag;
  logic [18:0]  control_offset;
  logic         control_hold;
  logic [3:0]   control_grant;
  logic         scrub_valid;
  logic [3:0]   scrub_mask;
  logic [8:0]   scrub_bucket;
  logic [3:0]   scrub_zone;
  logic [3:0]   scrub_grant;
  logic         banks_idle;
  logic         lookups_idle;
  logic         lookup_valid;
  logic [5:0]   lookup_headers;

  bpe_batch_control u_batch_control (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .open_log_request       (open_log_request),
    .start_recovery_request (start_recovery_request),
    .timeout_written        (timeout_written),
    .first_sequence         (first_sequence),
    .idle_timeout           (idle_timeout),
    .engine_state           (engine_state),
    .last_recovery_bad      (last_recovery_bad),
    .recovery_started       (recovery_started),
    .replay_commit          (replay_commit),
    .replay_batch_id        (replay_batch_id),
    .batch_committed        (batch_committed),
    .batch_aborted          (batch_aborted),
    .accept_batches         (accept_batches),
    .lookup_open            (lookup_open),
    .recovery_stream_open   (recovery_stream_open),
    .pins_closed            (pins_closed),
    .parser_idle            (parser_idle),
    .line_empty             (line_empty),
    .lookups_idle           (lookups_idle),
    .item_valid             (item_valid),
    .item_end               (item_end),
    .item_abort             (item_abort),
    .item_hash              (item_hash),
    .item_room              (item_room),
    .command_valid          (command_valid),
    .command_code           (command_code),
    .command_argument       (command_argument),
    .command_taken          (command_taken),
    .ptr_valid              (ptr_valid_q),
    .ptr_offset             (ptr_offset_q),
    .rrec_valid             (rrec_valid_q),
    .rrec_kind              (rrec_kind_q),
    .rrec_hash              (rrec_hash_q),
    .rrec_offset            (rrec_offset_q),
    .rrec_credit            (rrec_credit),
    .control_valid          (control_valid),
    .control_mask           (control_mask),
    .control_code           (control_code),
    .control_bucket         (control_bucket),
    .control_tag            (control_tag),
    .control_offset         (control_offset),
    .control_hold           (control_hold),
    .control_grant          (control_grant),
    .scrub_valid            (scrub_valid),
    .scrub_mask             (scrub_mask),
    .scrub_bucket           (scrub_bucket),
    .scrub_zone             (scrub_zone),
    .scrub_grant            (scrub_grant),
    .banks_idle             (banks_idle),
    .lookup_valid           (lookup_valid),
    .lookup_headers         (lookup_headers)
  );

  // lookups and crossbar
  logic [1:0]        lookup_bank;
  logic [8:0]        lookup_bucket;
  logic [11:0]       lookup_tag;
  logic [4:0]        lookup_id;
  logic              lookup_grant;
  logic [3:0]        return_valid;
  logic [3:0][4:0]   return_id;
  logic [3:0]        return_hit;
  logic [3:0][18:0]  return_offset;
  logic [3:0]        return_replaced;
  logic [3:0]        bank_busy;

  bpe_lookup_port u_lookup_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .port_open        (lookup_open),
    .headers_taken    (headers_taken),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_ready   (lkup_req_ready),
    .lkup_req_hash    (lkup_req_hash[22:0]),
    .lkup_rsp_valid   (lkup_rsp_valid),
    .lkup_rsp_ready   (lkup_rsp_ready),
    .lkup_rsp_hit     (lkup_rsp_hit),
    .lkup_rsp_pending (lkup_rsp_pending),
    .lkup_rsp_offset  (lkup_rsp_offset),
    .lookup_valid     (lookup_valid),
    .lookup_bank      (lookup_bank),
    .lookup_bucket    (lookup_bucket),
    .lookup_tag       (lookup_tag),
    .lookup_id        (lookup_id),
    .lookup_headers   (lookup_headers),
    .lookup_grant     (lookup_grant),
    .return_valid     (return_valid),
    .return_id        (return_id),
    .return_hit       (return_hit),
    .return_offset    (return_offset),
    .return_replaced  (return_replaced),
    .durable_valid    (durable_valid_q),
    .durable_offset   (durable_offset_q),
    .durable_wrapped  (durable_wrapped_q),
    .write_offset     (write_offset_q)
  );

  assign lookups_idle = !lkup_req_ready && !lookup_valid;

  bpe_bank_crossbar u_bank_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_bank     (lookup_bank),
    .lookup_bucket   (lookup_bucket),
    .lookup_tag      (lookup_tag),
    .lookup_id       (lookup_id),
    .lookup_grant    (lookup_grant),
    .control_valid   (control_valid),
    .control_mask    (control_mask),
    .control_code    (control_code),
    .control_bucket  (control_bucket),
    .control_tag     (control_tag),
    .control_offset  (control_offset),
    .control_hold    (control_hold),
    .control_grant   (control_grant),
    .scrub_valid     (scrub_valid),
    .scrub_mask      (scrub_mask),
    .scrub_bucket    (scrub_bucket),
    .scrub_zone      (scrub_zone),
    .scrub_grant     (scrub_grant),
    .op_valid        (op_valid),
    .op_code         (op_code),
    .op_bucket       (op_bucket),
    .op_tag          (op_tag),
    .op_offset       (op_offset),
    .op_id           (op_id),
    .res_credit      (res_credit),
    .res_valid       (res_valid),
    .res_id          (res_id),
    .res_hit         (res_hit),
    .res_offset      (res_offset),
    .res_replaced    (res_replaced),
    .stat_busy       (stat_busy),
    .return_valid    (return_valid),
    .return_id       (return_id),
    .return_hit      (return_hit),
    .return_offset   (return_offset),
    .return_replaced (return_replaced),
    .bank_busy       (bank_busy),
    .banks_idle      (banks_idle)
  );

  // flash and recovery streams
  logic flash_slice_empty;
  logic recovery_slice_open;

  // The recovery slice opens only once the packer shows rcv_tready, which it
  // does after it has sent every unit it held, and the flash slice has shown
  // the last of those beats on the pins. rcv_tready therefore rises only
  // after every held unit has been taken on flash_*.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !recovery_stream_open) begin
      recovery_slice_open <= 1'b0;
    end else if (packer_rcv_tready && flash_slice_empty) begin
      recovery_slice_open <= 1'b1;
    end
  end

  bpe_stream_slice #(
    .WIDTH (129)
  ) u_flash_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (packer_flash_tvalid),
    .in_data   ({packer_flash_tlast, packer_flash_tdata}),
    .in_ready  (packer_flash_tready),
    .out_valid (flash_tvalid),
    .out_data  ({flash_tlast, flash_tdata}),
    .out_ready (flash_tready),
    .empty     (flash_slice_empty)
  );

  bpe_stream_slice #(
    .WIDTH (129)
  ) u_recovery_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (recovery_stream_open && recovery_slice_open),
    .in_valid  (rcv_tvalid),
    .in_data   ({rcv_tlast, rcv_tdata}),
    .in_ready  (rcv_tready),
    .out_valid (packer_rcv_tvalid),
    .out_data  ({packer_rcv_tlast, packer_rcv_tdata}),
    .out_ready (packer_rcv_tready),
    .empty     ()
  );

  // register ring
  logic         request_toggle;
  logic         request_write;
  logic [6:0]   request_address;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic         response_error;
  logic [31:0]  response_data;

  bpe_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .core_ready         (core_reset_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  bpe_register_file u_register_file (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .handshake_rst_n        (handshake_rst_n),
    .scan_en                (scan_en),
    .request_toggle         (request_toggle),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge_toggle     (acknowledge_toggle),
    .response_error         (response_error),
    .response_data          (response_data),
    .open_log_request       (open_log_request),
    .start_recovery_request (start_recovery_request),
    .timeout_written        (timeout_written),
    .first_sequence         (first_sequence),
    .idle_timeout           (idle_timeout),
    .engine_state           (engine_state),
    .last_recovery_bad      (last_recovery_bad),
    .bank_busy              (|bank_busy),
    .durable_valid          (durable_valid_q),
    .next_sequence          (next_sequence_q),
    .write_offset           (write_offset_q),
    .durable_offset         (durable_offset_q),
    .bank_replacements      (stat_replacements),
    .batch_committed        (batch_committed),
    .batch_aborted          (batch_aborted),
    .commit_written         (cmt_valid_q),
    .commit_aborted         (cmt_abort_q),
    .commit_batch_id        (cmt_batch_id_q),
    .recovery_started       (recovery_started),
    .replay_commit          (replay_commit),
    .replay_batch_id        (replay_batch_id)
  );

  // Left unread: the top's own scan inputs (stitched in the layout), tkeep
  // (lengths come from the headers), hash bits above the tag, and partition
  // status that no register shows.
  logic unused;

  assign unused = ^{scan_in[23:20], host_tkeep, lkup_req_hash[31:23], rrec_hash[31:23], cmt_end,
                    stat_state, stat_units_sent, stat_stash_used};

endmodule
