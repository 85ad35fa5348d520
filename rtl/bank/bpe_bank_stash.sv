// Overflow stash of the index bank. The key compare for an operation runs in
// S2 against the stored entries and is corrected for the write or scrub that
// the operation in S3 makes on the same edge, so S3 only reads a registered
// match vector. Entries are written at the end of S3, or by a rollback.
module bpe_bank_stash #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // S2 key
  input  logic [8:0]  s2_bucket,
  input  logic [11:0] s2_tag,

  // S3 key and decision
  input  logic [8:0]  s3_bucket,
  input  logic [11:0] s3_tag,
  input  logic [18:0] s3_offset,
  input  logic        s3_scrub,
  input  logic        write_hit,
  input  logic        write_free,

  // S3 view of the stash
  output logic        hit,
  output logic        full,
  output logic [4:0]  hit_index,
  output logic [4:0]  free_index,
  output logic [31:0] hit_value,

  // rollback write-back
  input  logic        restore,
  input  logic [4:0]  restore_index,
  input  logic [8:0]  restore_bucket,
  input  logic [31:0] restore_value,

  input  logic        clear,
  output logic [5:0]  used
);

  localparam int ENTRY_W = 9 + 12 + 19;

  logic [ENTRIES-1:0] valid;
  logic [8:0]         entry_bucket [ENTRIES];
  logic [11:0]        entry_tag    [ENTRIES];
  logic [18:0]        entry_offset [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  logic [ENTRIES-1:0] key_match;
  logic [ENTRIES-1:0] bucket_match;
  logic [ENTRIES-1:0] key_match_next;
  logic [ENTRIES-1:0] bucket_match_next;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] drop;
  logic [ENTRY_W-1:0] write_entry;
  logic               write_valid;
  logic               same_bucket;
  logic               same_key;
  logic [5:0]         used_next;

  // first free entry
  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // writes and scrub drops
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write[i] = (write_hit && key_match[i])
              || (write_free && first_free[i])
              || (restore && restore_index == 5'(i));
      drop[i]  = s3_scrub && bucket_match[i]
              && entry_offset[i][18:15] == s3_offset[18:15];
    end
  end

  assign write_entry = restore ? {restore_bucket, restore_value[30:0]} : {s3_bucket, s3_tag, s3_offset};
  assign write_valid = restore ? restore_value[31] : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write[i]) begin
          valid[i] <= write_valid;
        end else if (drop[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_entry;
    end

    assign entry_bucket[i] = stored[39:31];
    assign entry_tag[i]    = stored[30:19];
    assign entry_offset[i] = stored[18:0];
  end

  // S2 compare, corrected for the S3 write
  assign same_bucket = s3_bucket == s2_bucket;
  assign same_key    = same_bucket && s3_tag == s2_tag;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      bucket_match_next[i] = valid[i] && entry_bucket[i] == s2_bucket;
      key_match_next[i]    = bucket_match_next[i] && entry_tag[i] == s2_tag;
      if (write[i]) begin
        bucket_match_next[i] = same_bucket;
        key_match_next[i]    = same_key;
      end else if (drop[i]) begin
        bucket_match_next[i] = 1'b0;
        key_match_next[i]    = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_match    <= key_match_next;
    bucket_match <= bucket_match_next;
  end

  // S3 view
  always_comb begin
    hit_index  = '0;
    free_index = '0;
    hit_value  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (key_match[i]) begin
        hit_index = hit_index | 5'(i);
        hit_value = hit_value | {1'b1, entry_tag[i], entry_offset[i]};
      end
      if (first_free[i]) begin
        free_index = free_index | 5'(i);
      end
    end
  end

  assign hit  = |key_match;
  assign full = &valid;

  // occupancy
  always_comb begin
    used_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      used_next = used_next + 6'(valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

endmodule
