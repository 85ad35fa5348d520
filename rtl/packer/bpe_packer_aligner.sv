// Packs each operation's 0 to 4 words into 128-bit beats of the unit
// buffers. Word positions come from the front end, so this stage only
// rotates and merges: the i-th word of an operation starting at word w lands
// in slot (w mod 4) + i of a three-beat window, two slots further on when it
// passes the end of the unit, because the next unit begins with its 2-word
// header. A full window beat is written; the last partial beat is kept.
// Only an operation that crosses into the next unit completes two beats in
// one cycle, and those go to two different buffers.
module bpe_packer_aligner (
  input  logic                clk,
  input  logic                rst_q_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [127:0]        in_words,
  input  logic [2:0]          in_count,
  input  logic [9:0]          in_start,
  input  logic                in_cross,
  input  logic                in_close,
  input  logic [1:0]          in_buffer_a,
  input  logic [1:0]          in_buffer_b,
  input  logic                in_end,
  input  logic [18:0]         in_end_offset,

  // buffer writes
  output logic                write_a_valid,
  output logic [1:0]          write_a_buffer,
  output logic [7:0]          write_a_address,
  output logic [127:0]        write_a_data,
  output logic                write_b_valid,
  output logic [1:0]          write_b_buffer,
  output logic [127:0]        write_b_data,

  // a unit is complete in its buffer
  output logic                unit_done,
  output logic [1:0]          unit_done_buffer,
  output logic [7:0]          unit_done_last_beat,

  // ports
  output logic                cmt_valid,
  output logic                cmt_abort,
  output logic [15:0]         cmt_batch_id,
  output logic [18:0]         cmt_end
);

  logic [1:0]        rotate;
  logic [7:0]        beat;
  logic              last_beat;
  logic [3:0]        present;
  logic [3:0][3:0]   slot;
  logic [3:0]        end_slot;
  logic [11:0][31:0] window;
  logic [3:0][31:0]  partial;
  logic [3:0][31:0]  partial_next;
  logic              partial_clk;

  assign rotate    = in_start[1:0];
  assign beat      = in_start[9:2];
  assign last_beat = (beat == 8'd255);

  // Slot of each word. Words are right-aligned, so word j of an operation
  // of n words is its word j + n - 4.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      present[index] = (3'(index) + in_count) >= 3'd4;
      slot[index]    = {2'd0, rotate} + {1'b0, in_count} + 4'(index) - 4'd4;
      if (last_beat && slot[index] >= 4'd4) begin
        slot[index] = slot[index] + 4'd2;
      end
    end
    if (in_close) begin
      end_slot = {2'd0, rotate};
    end else begin
      end_slot = {2'd0, rotate} + {1'b0, in_count} + (in_cross ? 4'd2 : 4'd0);
    end
  end

  // rotate and merge
  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      window[lane] = '0;
      if (lane < 4 && 2'(lane) < rotate) begin
        window[lane] = partial[lane];
      end
      for (int index = 0; index < 4; index++) begin
        if (present[index] && slot[index] == 4'(lane)) begin
          window[lane] = window[lane] | in_words[32*index +: 32];
        end
      end
    end
  end

  // beat writes
  assign write_a_valid   = in_valid && (in_close ? (rotate != 2'd0) : (end_slot >= 4'd4));
  assign write_a_buffer  = in_buffer_a;
  assign write_a_address = beat;
  assign write_a_data    = window[3:0];
  assign write_b_valid   = in_valid && !in_close && (end_slot >= 4'd8);
  assign write_b_buffer  = in_buffer_b;
  assign write_b_data    = window[7:4];

  always_comb begin
    if (end_slot >= 4'd8) begin
      partial_next = window[11:8];
    end else if (end_slot >= 4'd4) begin
      partial_next = window[7:4];
    end else begin
      partial_next = window[3:0];
    end
  end

  bpe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // unit completion: a write of beat 255, or a close
  always_comb begin
    unit_done           = 1'b0;
    unit_done_buffer    = in_buffer_a;
    unit_done_last_beat = 8'd255;
    if (in_valid && in_close) begin
      unit_done           = 1'b1;
      unit_done_last_beat = (rotate != 2'd0) ? beat : beat - 8'd1;
    end else if (write_a_valid && last_beat) begin
      unit_done = 1'b1;
    end
  end

  // commit decisions
  logic commit_clk;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cmt_valid <= 1'b0;
      cmt_abort <= 1'b0;
    end else begin
      cmt_valid <= in_valid && in_end;
      if (in_valid && in_end) begin
        cmt_abort <= (in_words[123:120] == bpe_pkg::RT_ABORT);
      end
    end
  end

  bpe_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (in_valid && in_end),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    cmt_batch_id <= in_words[111:96];
    cmt_end      <= in_end_offset;
  end

endmodule
