// Packs each operation's words into 128-bit beats of the unit buffers, by
// the plan that the delay line computed a stage earlier: every lane of a
// three-beat window takes one of the operation's words or the kept partial
// beat. Full window beats are written and the last partial beat is kept.
module bpe_packer_aligner (
  input  logic              clk,
  input  logic              rst_q_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [127:0]      in_words,
  input  logic [7:0]        in_beat,
  input  logic [1:0]        in_buffer_a,
  input  logic [1:0]        in_buffer_b,
  input  logic [11:0][3:0]  in_select,
  input  logic [3:0]        in_keep,
  input  logic              in_write_a,
  input  logic              in_write_b,
  input  logic [1:0]        in_partial_from,
  input  logic              in_done,
  input  logic [7:0]        in_done_last_beat,
  input  logic              in_end,
  input  logic [18:0]       in_end_offset,

  // buffer writes
  output logic              write_a_valid,
  output logic [1:0]        write_a_buffer,
  output logic [7:0]        write_a_address,
  output logic [127:0]      write_a_data,
  output logic              write_b_valid,
  output logic [1:0]        write_b_buffer,
  output logic [127:0]      write_b_data,

  // a unit is complete in its buffer
  output logic              unit_done,
  output logic [1:0]        unit_done_buffer,
  output logic [7:0]        unit_done_last_beat,

  // ports
  output logic              cmt_valid,
  output logic              cmt_abort,
  output logic [15:0]       cmt_batch_id,
  output logic [18:0]       cmt_end
);

  logic [11:0][31:0] window;
  logic [3:0][31:0]  partial;
  logic              partial_clk;

  // rotate and merge
  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      window[lane] = '0;
      if (lane < 4 && in_keep[lane]) begin
        window[lane] = partial[lane];
      end
      for (int index = 0; index < 4; index++) begin
        if (in_select[lane][index]) begin
          window[lane] = window[lane] | in_words[32*index +: 32];
        end
      end
    end
  end

  // beat writes
  assign write_a_valid   = in_valid && in_write_a;
  assign write_a_buffer  = in_buffer_a;
  assign write_a_address = in_beat;
  assign write_a_data    = window[3:0];
  assign write_b_valid   = in_valid && in_write_b;
  assign write_b_buffer  = in_buffer_b;
  assign write_b_data    = window[7:4];

  // partial beat
  bpe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    case (in_partial_from)
      2'd2:    partial <= window[11:8];
      2'd1:    partial <= window[7:4];
      default: partial <= window[3:0];
    endcase
  end

  assign unit_done           = in_valid && in_done;
  assign unit_done_buffer    = in_buffer_a;
  assign unit_done_last_beat = in_done_last_beat;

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
