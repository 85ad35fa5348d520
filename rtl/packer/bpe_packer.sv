// Packer partition: packs the record stream into 4 KiB log units, appends
// each batch's COMMIT or ABORT record with its CRC-32C, sends full units on
// flash_* and parses the log read back on rcv_* during a recovery. Every
// port is registered at the partition edge.
module bpe_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [127:0] rec_data,
  input  logic [2:0]   rec_words,
  output logic         rec_credit,

  output logic         ptr_valid,
  output logic [18:0]  ptr_offset,

  output logic         cmt_valid,
  output logic         cmt_abort,
  output logic [15:0]  cmt_batch_id,
  output logic [18:0]  cmt_end,

  output logic         rrec_valid,
  output logic [1:0]   rrec_kind,
  output logic [31:0]  rrec_hash,
  output logic [18:0]  rrec_offset,
  input  logic         rrec_credit,

  output logic         flash_tvalid,
  input  logic         flash_tready,
  output logic [127:0] flash_tdata,
  output logic         flash_tlast,

  input  logic         rcv_tvalid,
  output logic         rcv_tready,
  input  logic [127:0] rcv_tdata,
  input  logic         rcv_tlast,

  output logic [1:0]   stat_state,
  output logic [18:0]  stat_durable,
  output logic         stat_durable_valid,
  output logic [18:0]  stat_write_offset,
  output logic [31:0]  stat_next_sequence,
  output logic [15:0]  stat_units_sent
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset, registered once at the edge
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // record stream pin registers
  logic         rec_valid_q;
  logic [1:0]   rec_kind_q;
  logic [127:0] rec_data_q;
  logic [2:0]   rec_words_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_kind_q  <= rec_kind;
    rec_data_q  <= rec_data;
    rec_words_q <= rec_words;
  end

  // input queue
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [127:0] head_data;
  logic [2:0]   head_words;
  logic         head_pop;

  bpe_packer_queue u_queue (
    .clk        (clk),
    .rst_q_n    (rst_q_n),
    .scan_en    (scan_en),
    .in_valid   (rec_valid_q),
    .in_kind    (rec_kind_q),
    .in_data    (rec_data_q),
    .in_words   (rec_words_q),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_data  (head_data),
    .head_words (head_words),
    .rec_credit (rec_credit)
  );

  // front end
  logic              unit_sent;
  logic              recovery_start;
  logic              recovery_done;
  logic [31:0]       recovery_sequence;
  logic [31:0]       restart_crc;
  logic [15:0]       restart_batch_id;
  logic [18:0]       restart_end;
  logic              restart_valid;
  logic [18:0]       recovery_durable;
  logic              recovery_durable_valid;
  logic              sequence_load;
  logic [31:0]       sequence_value;
  logic              durable_load;
  logic              durable_load_valid;
  logic [18:0]       durable_load_value;
  logic [3:0][15:0]  first_position;
  logic [3:0][18:0]  commit_end;
  logic [3:0]        commit_valid;
  logic [31:0]       current_sequence;

  logic              op_valid;
  logic [127:0]      op_words;
  logic [2:0]        op_count;
  logic [2:0]        op_crc_count;
  logic              op_crc_close;
  logic [9:0]        op_start;
  logic              op_crosses;
  logic              op_close;
  logic [1:0]        op_buffer_a;
  logic [1:0]        op_buffer_b;
  logic              op_end;
  logic [18:0]       op_end_offset;
  logic              crc_clear;

  bpe_packer_front u_front (
    .clk                    (clk),
    .rst_q_n                (rst_q_n),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_kind              (head_kind),
    .head_data              (head_data),
    .head_words             (head_words),
    .head_pop               (head_pop),
    .unit_sent              (unit_sent),
    .recovery_start         (recovery_start),
    .recovery_done          (recovery_done),
    .recovery_sequence      (recovery_sequence),
    .restart_crc            (restart_crc),
    .restart_batch_id       (restart_batch_id),
    .restart_end            (restart_end),
    .restart_valid          (restart_valid),
    .recovery_durable       (recovery_durable),
    .recovery_durable_valid (recovery_durable_valid),
    .sequence_load          (sequence_load),
    .sequence_value         (sequence_value),
    .durable_load           (durable_load),
    .durable_load_valid     (durable_load_valid),
    .durable_load_value     (durable_load_value),
    .first_position         (first_position),
    .commit_end             (commit_end),
    .commit_valid           (commit_valid),
    .op_valid               (op_valid),
    .op_words               (op_words),
    .op_count               (op_count),
    .op_crc_count           (op_crc_count),
    .op_crc_close           (op_crc_close),
    .op_start               (op_start),
    .op_crosses             (op_crosses),
    .op_close               (op_close),
    .op_buffer_a            (op_buffer_a),
    .op_buffer_b            (op_buffer_b),
    .op_end                 (op_end),
    .op_end_offset          (op_end_offset),
    .crc_clear              (crc_clear),
    .ptr_valid              (ptr_valid),
    .ptr_offset             (ptr_offset),
    .stat_state             (stat_state),
    .stat_write_offset      (stat_write_offset),
    .stat_next_sequence     (stat_next_sequence),
    .current_sequence       (current_sequence)
  );

  // delay line with the batch CRC
  logic              aligned_valid;
  logic [127:0]      aligned_words;
  logic [7:0]        aligned_beat;
  logic [1:0]        aligned_buffer_a;
  logic [1:0]        aligned_buffer_b;
  logic [11:0][3:0]  aligned_select;
  logic [3:0]        aligned_keep;
  logic              aligned_write_a;
  logic              aligned_write_b;
  logic [1:0]        aligned_partial_from;
  logic              aligned_done;
  logic [7:0]        aligned_done_last_beat;
  logic              aligned_end;
  logic [18:0]       aligned_end_offset;

  bpe_packer_record_pipe u_record_pipe (
    .clk                (clk),
    .rst_q_n            (rst_q_n),
    .scan_en            (scan_en),
    .crc_clear          (crc_clear),
    .in_valid           (op_valid),
    .in_words           (op_words),
    .in_count           (op_count),
    .in_crc_count       (op_crc_count),
    .in_crc_close       (op_crc_close),
    .in_start           (op_start),
    .in_crosses         (op_crosses),
    .in_close           (op_close),
    .in_buffer_a        (op_buffer_a),
    .in_buffer_b        (op_buffer_b),
    .in_end             (op_end),
    .in_end_offset      (op_end_offset),
    .out_valid          (aligned_valid),
    .out_words          (aligned_words),
    .out_beat           (aligned_beat),
    .out_buffer_a       (aligned_buffer_a),
    .out_buffer_b       (aligned_buffer_b),
    .out_select         (aligned_select),
    .out_keep           (aligned_keep),
    .out_write_a        (aligned_write_a),
    .out_write_b        (aligned_write_b),
    .out_partial_from   (aligned_partial_from),
    .out_done           (aligned_done),
    .out_done_last_beat (aligned_done_last_beat),
    .out_end            (aligned_end),
    .out_end_offset     (aligned_end_offset)
  );

  // aligner
  logic         write_a_valid;
  logic [1:0]   write_a_buffer;
  logic [7:0]   write_a_address;
  logic [127:0] write_a_data;
  logic         write_b_valid;
  logic [1:0]   write_b_buffer;
  logic [127:0] write_b_data;
  logic         unit_done;
  logic [1:0]   unit_done_buffer;
  logic [7:0]   unit_done_last_beat;

  bpe_packer_aligner u_aligner (
    .clk                 (clk),
    .rst_q_n             (rst_q_n),
    .scan_en             (scan_en),
    .in_valid            (aligned_valid),
    .in_words            (aligned_words),
    .in_beat             (aligned_beat),
    .in_buffer_a         (aligned_buffer_a),
    .in_buffer_b         (aligned_buffer_b),
    .in_select           (aligned_select),
    .in_keep             (aligned_keep),
    .in_write_a          (aligned_write_a),
    .in_write_b          (aligned_write_b),
    .in_partial_from     (aligned_partial_from),
    .in_done             (aligned_done),
    .in_done_last_beat   (aligned_done_last_beat),
    .in_end              (aligned_end),
    .in_end_offset       (aligned_end_offset),
    .write_a_valid       (write_a_valid),
    .write_a_buffer      (write_a_buffer),
    .write_a_address     (write_a_address),
    .write_a_data        (write_a_data),
    .write_b_valid       (write_b_valid),
    .write_b_buffer      (write_b_buffer),
    .write_b_data        (write_b_data),
    .unit_done           (unit_done),
    .unit_done_buffer    (unit_done_buffer),
    .unit_done_last_beat (unit_done_last_beat),
    .cmt_valid           (cmt_valid),
    .cmt_abort           (cmt_abort),
    .cmt_batch_id        (cmt_batch_id),
    .cmt_end             (cmt_end)
  );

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

  // unit buffers: the front end never allocates a buffer that is still
  // being sent, so a buffer is written or read in a cycle, never both
  logic              read_valid;
  logic [1:0]        read_buffer;
  logic [7:0]        read_address;
  logic [3:0][127:0] read_data;

  for (genvar index = 0; index < 4; index++) begin : g_buffer
    logic         hit_a;
    logic         hit_b;
    logic         hit_read;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign hit_a    = write_a_valid && (write_a_buffer == 2'(index));
    assign hit_b    = write_b_valid && (write_b_buffer == 2'(index));
    assign hit_read = read_valid && (read_buffer == 2'(index));

    always_comb begin
      if (hit_a) begin
        address    = write_a_address;
        write_data = write_a_data;
      end else if (hit_b) begin
        address    = 8'd0;
        write_data = write_b_data;
      end else begin
        address    = read_address;
        write_data = write_a_data;
      end
    end

    bpe_ram_256x128 u_ram (
      .clk          (clk),
      .enable       (hit_a || hit_b || hit_read),
      .write_enable (hit_a || hit_b),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[index])
    );

    always_ff @(posedge clk) begin
      if (rst_q_n && reset_edges == 3'd4) begin
        assert (!((hit_a || hit_b) && hit_read));
        assert (!(hit_a && hit_b));
      end
    end
  end

  // sender
  bpe_packer_sender u_sender (
    .clk                 (clk),
    .rst_q_n             (rst_q_n),
    .scan_en             (scan_en),
    .unit_done           (unit_done),
    .unit_done_buffer    (unit_done_buffer),
    .unit_done_last_beat (unit_done_last_beat),
    .first_position      (first_position),
    .commit_end          (commit_end),
    .commit_valid        (commit_valid),
    .sequence_load       (sequence_load),
    .sequence_value      (sequence_value),
    .durable_load        (durable_load),
    .durable_load_valid  (durable_load_valid),
    .durable_load_value  (durable_load_value),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_address        (read_address),
    .read_data           (read_data),
    .flash_tvalid        (flash_tvalid),
    .flash_tready        (flash_tready),
    .flash_tdata         (flash_tdata),
    .flash_tlast         (flash_tlast),
    .unit_sent           (unit_sent),
    .stat_durable        (stat_durable),
    .stat_durable_valid  (stat_durable_valid),
    .stat_units_sent     (stat_units_sent)
  );

  // recovery parser
  bpe_packer_parser u_parser (
    .clk               (clk),
    .rst_q_n           (rst_q_n),
    .scan_en           (scan_en),
    .start             (recovery_start),
    .current_sequence  (current_sequence),
    .rcv_tvalid        (rcv_tvalid),
    .rcv_tready        (rcv_tready),
    .rcv_tdata         (rcv_tdata),
    .rcv_tlast         (rcv_tlast),
    .rrec_valid        (rrec_valid),
    .rrec_kind         (rrec_kind),
    .rrec_hash         (rrec_hash),
    .rrec_offset       (rrec_offset),
    .rrec_credit       (rrec_credit),
    .done              (recovery_done),
    .done_sequence     (recovery_sequence),
    .restart_crc       (restart_crc),
    .restart_batch_id  (restart_batch_id),
    .restart_end       (restart_end),
    .restart_valid     (restart_valid),
    .durable_end       (recovery_durable),
    .durable_valid     (recovery_durable_valid)
  );

endmodule
