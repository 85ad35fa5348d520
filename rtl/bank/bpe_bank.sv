// The index bank keeps 512 buckets of four slots in eight bucket memories, an
// overflow stash and a 64-entry undo log. Operations run in order through a
// four-stage read-merge-write pipeline, one per cycle. A bucket that an older
// operation still holds in S3, S4 or the cycle after S4 is forwarded instead of
// read, so back-to-back updates to one bucket see each other. CLEAR and
// ROLLBACK wait for the pipeline to drain and hold the queue while they run.
module bpe_bank
  import bpe_pkg::*;
#(
  parameter int STASH_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        op_valid,
  input  logic [2:0]  op_code,
  input  logic [8:0]  op_bucket,
  input  logic [11:0] op_tag,
  input  logic [18:0] op_offset,
  input  logic [4:0]  op_id,

  output logic        res_credit,
  output logic        res_valid,
  output logic [4:0]  res_id,
  output logic        res_hit,
  output logic [18:0] res_offset,
  output logic        res_replaced,

  output logic        stat_busy,
  output logic [5:0]  stat_stash_used,
  output logic [15:0] stat_replacements
);

  typedef struct packed {
    logic [2:0]  code;
    logic [8:0]  bucket;
    logic [11:0] tag;
    logic [18:0] offset;
    logic [4:0]  id;
  } op_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_CLEAR,
    SEQ_ROLLBACK
  } seq_e;

  localparam int UNDO_DEPTH = 64;
  localparam int CREDIT_W   = $clog2(BANK_CREDITS + 1);

  // chains are stitched in the layout
  assign scan_out = '0;

  // partition reset
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // S0 edge register
  logic s0_valid;
  op_t  s0_op;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_op <= '{code: op_code, bucket: op_bucket, tag: op_tag, offset: op_offset, id: op_id};
  end

  // input queue and S1 load
  seq_e seq_state;
  logic seq_finish;
  logic queue_empty;
  op_t  queue_head;
  op_t  head_op;
  logic head_valid;
  logic head_blocks;
  logic seq_start;
  logic load;
  logic push;
  logic pop;

  assign head_op     = queue_empty ? s0_op : queue_head;
  assign head_valid  = queue_empty ? s0_valid : 1'b1;
  assign head_blocks = head_op.code == OP_ROLLBACK || head_op.code == OP_CLEAR;
  assign load        = seq_state == SEQ_IDLE && head_valid && !head_blocks;
  assign seq_start   = seq_state == SEQ_IDLE && !queue_empty && head_blocks;
  assign push        = s0_valid && !(queue_empty && load);
  assign pop         = !queue_empty && (load || seq_finish);

  bpe_bank_queue #(
    .WIDTH ($bits(op_t))
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (s0_op),
    .pop       (pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // pipeline registers
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  op_t  s1_op;
  op_t  s2_op;
  op_t  s3_op;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= load;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  bpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= head_op;
  end

  bpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
  end

  // bucket operations
  function automatic logic touches_bucket(input logic [2:0] code);
    return code == OP_UPDATE || code == OP_LOOKUP || code == OP_SCRUB;
  endfunction

  logic s1_bucket_op;
  logic s2_bucket_op;
  logic s3_bucket_op;
  logic s4_bucket_op;

  assign s1_bucket_op = s1_valid && touches_bucket(s1_op.code);
  assign s2_bucket_op = s2_valid && touches_bucket(s2_op.code);
  assign s3_bucket_op = s3_valid && touches_bucket(s3_op.code);

  // S1 bucket read
  logic [3:0]  read_enable;
  logic [63:0] read_data_low  [4];
  logic [63:0] read_data_high [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_enable[p] = s1_bucket_op && s1_op.bucket[8:7] == 2'(p);
    end
  end

  // S1 compare with the older operations in S2, S3 and S4
  logic [8:0] s4_bucket_id;
  logic       s2_forward_loop;
  logic       s2_forward_s4;
  logic       s2_forward_s5;
  logic       s3_forward_loop;

  always_ff @(posedge clk) begin
    s2_forward_loop <= s1_bucket_op && s2_bucket_op && s2_op.bucket == s1_op.bucket;
    s2_forward_s4   <= s1_bucket_op && s3_bucket_op && s3_op.bucket == s1_op.bucket;
    s2_forward_s5   <= s1_bucket_op && s4_bucket_op && s4_bucket_id == s1_op.bucket;
    s3_forward_loop <= s2_forward_loop;
  end

  // S2 read data or forwarded bucket
  logic [127:0] s3_bucket;
  logic [127:0] s4_bucket;
  logic [127:0] s5_bucket;
  logic [127:0] s2_read_bucket;
  logic [127:0] s2_bucket;

  assign s2_read_bucket = {read_data_high[s2_op.bucket[8:7]], read_data_low[s2_op.bucket[8:7]]};
  assign s2_bucket      = s2_forward_s4 ? s4_bucket
                        : s2_forward_s5 ? s5_bucket
                        : s2_read_bucket;

  bpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op     <= s2_op;
    s3_bucket <= s2_bucket;
  end

  // S3 merge, fed back from S4 when the operation ahead names the same bucket
  logic         s3_update;
  logic         s3_lookup;
  logic         s3_scrub;
  logic [127:0] s3_merge_in;
  logic [127:0] s3_merged;
  logic [3:0]   s3_changed;
  logic         stash_hit;
  logic         stash_full;
  logic [4:0]   stash_hit_index;
  logic [4:0]   stash_free_index;
  logic [31:0]  stash_hit_value;
  logic         stash_write_hit;
  logic         stash_write_free;
  logic         s3_undo_stash;
  logic [4:0]   s3_undo_index;
  logic [31:0]  s3_undo_value;
  logic         s3_replace;
  logic         s3_found;
  logic [18:0]  s3_found_offset;

  assign s3_update   = s3_valid && s3_op.code == OP_UPDATE;
  assign s3_lookup   = s3_valid && s3_op.code == OP_LOOKUP;
  assign s3_scrub    = s3_valid && s3_op.code == OP_SCRUB;
  assign s3_merge_in = s3_forward_loop ? s4_bucket : s3_bucket;

  bpe_bank_merge u_merge (
    .bucket           (s3_merge_in),
    .update           (s3_update),
    .lookup           (s3_lookup),
    .scrub            (s3_scrub),
    .tag              (s3_op.tag),
    .offset           (s3_op.offset),
    .stash_hit        (stash_hit),
    .stash_full       (stash_full),
    .stash_hit_index  (stash_hit_index),
    .stash_free_index (stash_free_index),
    .stash_hit_value  (stash_hit_value),
    .merged           (s3_merged),
    .changed          (s3_changed),
    .stash_write_hit  (stash_write_hit),
    .stash_write_free (stash_write_free),
    .undo_stash       (s3_undo_stash),
    .undo_index       (s3_undo_index),
    .undo_value       (s3_undo_value),
    .replace          (s3_replace),
    .found            (s3_found),
    .found_offset     (s3_found_offset)
  );

  // stash
  logic        clear_start;
  logic        restore;
  logic        restore_stash;
  logic [63:0] undo_read_data;
  logic [31:0] restore_value;
  logic [8:0]  restore_bucket;
  logic [4:0]  restore_index;

  bpe_bank_stash #(
    .ENTRIES (STASH_ENTRIES)
  ) u_stash (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .s2_bucket      (s2_op.bucket),
    .s2_tag         (s2_op.tag),
    .s3_bucket      (s3_op.bucket),
    .s3_tag         (s3_op.tag),
    .s3_offset      (s3_op.offset),
    .s3_scrub       (s3_scrub),
    .write_hit      (stash_write_hit),
    .write_free     (stash_write_free),
    .hit            (stash_hit),
    .full           (stash_full),
    .hit_index      (stash_hit_index),
    .free_index     (stash_free_index),
    .hit_value      (stash_hit_value),
    .restore        (restore_stash),
    .restore_index  (restore_index),
    .restore_bucket (restore_bucket),
    .restore_value  (restore_value),
    .clear          (clear_start),
    .used           (stat_stash_used)
  );

  // newest replaced offset and replacement count
  logic        replaced_valid;
  logic [18:0] replaced_offset;
  logic [18:0] replaced_next;
  logic        replaced_take;
  logic        replaced_newer;
  logic        replaced_clk;
  logic        s4_replacing;
  logic [18:0] s4_update_offset;
  logic [18:0] s4_replaced_offset;

  // S4 registers
  logic        s4_update;
  logic        s4_lookup;
  logic        s4_commit;
  logic [3:0]  s4_changed;
  logic [46:0] s4_undo;
  logic        s4_hit;
  logic [18:0] s4_offset;
  logic        s4_replaced;
  logic        s4_replace;
  logic [4:0]  s4_id;
  logic [2:0]  s4_code;

  bpe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_code      <= s3_op.code;
    s4_bucket_id <= s3_op.bucket;
    s4_bucket    <= s3_merged;
    s4_changed   <= s3_changed;
    s4_undo      <= {s3_undo_stash, s3_op.bucket, s3_undo_index, s3_undo_value};
    s4_hit       <= s3_found;
    s4_offset    <= s3_found ? s3_found_offset : replaced_next;
    s4_replaced  <= !s3_found && (replaced_valid || s4_replacing);
    s4_replace   <= s3_replace;
    s4_id        <= s3_op.id;
  end

  assign s4_update    = s4_valid && s4_code == OP_UPDATE;
  assign s4_lookup    = s4_valid && s4_code == OP_LOOKUP;
  assign s4_commit    = s4_valid && s4_code == OP_COMMIT;
  assign s4_bucket_op = s4_valid && touches_bucket(s4_code);

  // The newest replaced offset is kept in log order, by age against the
  // replacing update, so that an older entry replaced later never hides a
  // newer one. We compare in S4 on registered offsets to keep the S3 loop
  // short, and forward the S4 result to a lookup in S3. The undo entry holds
  // the replaced slot, and the S4 bucket holds the update in its place.
  assign s4_update_offset   = s4_bucket[32 * s4_undo[33:32] +: 19];
  assign s4_replaced_offset = s4_undo[18:0];
  assign s4_replacing       = s4_valid && s4_replace;
  assign replaced_newer     = 19'(s4_update_offset - s4_replaced_offset) < 19'(s4_update_offset - replaced_offset);
  assign replaced_take      = s4_replacing && (!replaced_valid || replaced_newer);
  assign replaced_next      = replaced_take ? s4_replaced_offset : replaced_offset;

  bpe_clock_gate u_replaced_gate (
    .clk         (clk),
    .enable      (s4_replacing || clear_start || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (replaced_clk)
  );

  always_ff @(posedge replaced_clk) begin
    if (!rst_q_n || clear_start) begin
      replaced_valid    <= 1'b0;
      replaced_offset   <= '0;
      stat_replacements <= '0;
    end else begin
      replaced_valid  <= 1'b1;
      replaced_offset <= replaced_next;
      if (stat_replacements != 16'hFFFF) begin
        stat_replacements <= stat_replacements + 16'd1;
      end
    end
  end

  // The bucket written in S4 is held one more cycle, because a read of the
  // same row on the write edge returns the old data.
  bpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_bucket <= s4_bucket;
  end

  // result
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s4_lookup;
    end
  end

  bpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s4_lookup),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_id       <= s4_id;
    res_hit      <= s4_hit;
    res_offset   <= s4_offset;
    res_replaced <= s4_replaced;
  end

  // undo log pointer
  logic [6:0] undo_count;
  logic       undo_write;

  assign undo_write = s4_update && undo_count != 7'(UNDO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_q_n || seq_finish || s4_commit) begin
      undo_count <= '0;
    end else if (undo_write) begin
      undo_count <= undo_count + 7'd1;
    end
  end

  // Zones scrubbed since the undo log was last emptied. A single zone is not
  // enough, because one batch can span the walks of two zones. A SCRUB sets its
  // bit in S3, after an older COMMIT in S4 has cleared the mask.
  logic [15:0] scrubbed_zones;
  logic [15:0] scrub_bit;

  always_comb begin
    scrub_bit = '0;
    scrub_bit[s3_op.offset[18:15]] = s3_scrub;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n || clear_start || seq_finish) begin
      scrubbed_zones <= '0;
    end else if (s4_commit) begin
      scrubbed_zones <= scrub_bit;
    end else begin
      scrubbed_zones <= scrubbed_zones | scrub_bit;
    end
  end

  // clear and rollback sequencer
  seq_e       seq_next;
  logic       seq_clear;
  logic       seq_after_reset;
  logic [6:0] clear_row;
  logic [6:0] rollback_remaining;
  logic       rollback_read;
  logic       rollback_data_valid;
  logic       pipeline_empty;
  logic [CREDIT_W-1:0] initial_credits;

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;
  assign clear_start    = seq_state == SEQ_DRAIN && pipeline_empty && seq_clear;
  assign rollback_read  = seq_state == SEQ_ROLLBACK && rollback_remaining != '0;

  always_comb begin
    seq_next   = seq_state;
    seq_finish = 1'b0;
    case (seq_state)
      SEQ_IDLE: begin
        if (seq_start) begin
          seq_next = SEQ_DRAIN;
        end
      end
      SEQ_DRAIN: begin
        if (pipeline_empty) begin
          seq_next = seq_clear ? SEQ_CLEAR : SEQ_ROLLBACK;
        end
      end
      SEQ_CLEAR: begin
        if (clear_row == 7'd127) begin
          seq_next   = SEQ_IDLE;
          seq_finish = !seq_after_reset;
        end
      end
      default: begin
        if (rollback_remaining == '0 && !rollback_data_valid) begin
          seq_next   = SEQ_IDLE;
          seq_finish = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      seq_state       <= SEQ_DRAIN;
      seq_clear       <= 1'b1;
      seq_after_reset <= 1'b1;
      stat_busy       <= 1'b1;
    end else begin
      seq_state <= seq_next;
      stat_busy <= seq_next != SEQ_IDLE;
      if (seq_start) begin
        seq_clear <= head_op.code == OP_CLEAR;
      end
      if (seq_state == SEQ_CLEAR && seq_next == SEQ_IDLE) begin
        seq_after_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_CLEAR) begin
      clear_row <= clear_row + 7'd1;
    end else begin
      clear_row <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rollback_remaining  <= '0;
      rollback_data_valid <= 1'b0;
    end else begin
      if (seq_state == SEQ_DRAIN && pipeline_empty) begin
        rollback_remaining <= seq_clear ? 7'd0 : undo_count;
      end else if (rollback_read) begin
        rollback_remaining <= rollback_remaining - 7'd1;
      end
      rollback_data_valid <= rollback_read;
    end
  end

  // Undo entries come back newest first. An entry whose offset lies in a
  // scrubbed zone is restored as empty, so a dropped entry never returns.
  logic zone_dropped;

  assign restore        = rollback_data_valid;
  assign restore_bucket = undo_read_data[45:37];
  assign restore_index  = undo_read_data[36:32];
  assign zone_dropped   = undo_read_data[31] && scrubbed_zones[undo_read_data[18:15]];
  assign restore_value  = zone_dropped ? 32'd0 : undo_read_data[31:0];
  assign restore_stash  = restore && undo_read_data[46];

  // one credit per queue slot after the reset clear, then one per operation taken
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      initial_credits <= '0;
      res_credit      <= 1'b0;
    end else begin
      res_credit <= load || seq_finish || initial_credits != '0;
      if (seq_state == SEQ_CLEAR && seq_next == SEQ_IDLE && seq_after_reset) begin
        initial_credits <= CREDIT_W'(BANK_CREDITS);
      end else if (initial_credits != '0 && !load && !seq_finish) begin
        initial_credits <= initial_credits - CREDIT_W'(1);
      end
    end
  end

  // bucket memory writes: clear rows, rollback slots, or the S4 bucket
  logic [3:0]  write_enable_low;
  logic [3:0]  write_enable_high;
  logic [6:0]  write_row;
  logic [63:0] write_data_low;
  logic [63:0] write_data_high;
  logic [63:0] write_mask_low;
  logic [63:0] write_mask_high;
  logic        restore_slot;
  logic [3:0]  restore_lane;

  assign restore_slot = restore && !undo_read_data[46];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      restore_lane[j] = restore_index[1:0] == 2'(j);
    end
  end

  always_comb begin
    if (seq_state == SEQ_CLEAR) begin
      write_enable_low  = 4'hF;
      write_enable_high = 4'hF;
      write_row         = clear_row;
      write_data_low    = '0;
      write_data_high   = '0;
      write_mask_low    = '1;
      write_mask_high   = '1;
    end else if (restore) begin
      write_row       = restore_bucket[6:0];
      write_data_low  = {restore_value, restore_value};
      write_data_high = {restore_value, restore_value};
      write_mask_low  = {{32{restore_lane[1]}}, {32{restore_lane[0]}}};
      write_mask_high = {{32{restore_lane[3]}}, {32{restore_lane[2]}}};
      for (int p = 0; p < 4; p++) begin
        write_enable_low[p]  = restore_slot && restore_bucket[8:7] == 2'(p) && !restore_index[1];
        write_enable_high[p] = restore_slot && restore_bucket[8:7] == 2'(p) && restore_index[1];
      end
    end else begin
      write_row       = s4_bucket_id[6:0];
      write_data_low  = s4_bucket[63:0];
      write_data_high = s4_bucket[127:64];
      write_mask_low  = {{32{s4_changed[1]}}, {32{s4_changed[0]}}};
      write_mask_high = {{32{s4_changed[3]}}, {32{s4_changed[2]}}};
      for (int p = 0; p < 4; p++) begin
        write_enable_low[p]  = s4_valid && s4_bucket_id[8:7] == 2'(p) && |s4_changed[1:0];
        write_enable_high[p] = s4_valid && s4_bucket_id[8:7] == 2'(p) && |s4_changed[3:2];
      end
    end
  end

  // bucket memories: bucket bits 8:7 select the pair, slots 0 and 1 in the low half
  for (genvar p = 0; p < 4; p++) begin : g_pair
    bpe_ram_128x64 u_ram_low (
      .clk           (clk),
      .read_enable   (read_enable[p]),
      .read_address  (s1_op.bucket[6:0]),
      .read_data     (read_data_low[p]),
      .write_enable  (write_enable_low[p]),
      .write_address (write_row),
      .write_data    (write_data_low),
      .write_mask    (write_mask_low)
    );

    bpe_ram_128x64 u_ram_high (
      .clk           (clk),
      .read_enable   (read_enable[p]),
      .read_address  (s1_op.bucket[6:0]),
      .read_data     (read_data_high[p]),
      .write_enable  (write_enable_high[p]),
      .write_address (write_row),
      .write_data    (write_data_high),
      .write_mask    (write_mask_high)
    );
  end

  // undo log: {stash, bucket, index, previous value}
  bpe_ram_64x64 u_undo_ram (
    .clk           (clk),
    .read_enable   (rollback_read),
    .read_address  (6'(rollback_remaining - 7'd1)),
    .read_data     (undo_read_data),
    .write_enable  (undo_write),
    .write_address (undo_count[5:0]),
    .write_data    ({17'd0, s4_undo}),
    .write_mask    ('1)
  );

endmodule
