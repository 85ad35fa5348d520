// Delay line between the front end and the aligner. Its two stages match the
// batch CRC's latency, so a COMMIT or ABORT record leaves with its CRC in
// place and is written once, in order. Words arrive right-aligned, the form
// that the CRC takes without a shift, and the aligner's plan for each
// operation is worked out in the second stage.
module bpe_packer_record_pipe (
  input  logic              clk,
  input  logic              rst_q_n,
  input  logic              scan_en,
  input  logic              crc_clear,

  input  logic              in_valid,
  input  logic [127:0]      in_words,
  input  logic [2:0]        in_count,
  input  logic [2:0]        in_crc_count,
  input  logic              in_crc_close,
  input  logic [9:0]        in_start,
  input  logic              in_crosses,
  input  logic              in_close,
  input  logic [1:0]        in_buffer_a,
  input  logic [1:0]        in_buffer_b,
  input  logic              in_end,
  input  logic [18:0]       in_end_offset,

  output logic              out_valid,
  output logic [127:0]      out_words,
  output logic [7:0]        out_beat,
  output logic [1:0]        out_buffer_a,
  output logic [1:0]        out_buffer_b,
  output logic [11:0][3:0]  out_select,
  output logic [3:0]        out_keep,
  output logic              out_write_a,
  output logic              out_write_b,
  output logic [1:0]        out_partial_from,
  output logic              out_done,
  output logic [7:0]        out_done_last_beat,
  output logic              out_end,
  output logic [18:0]       out_end_offset
);

  // stage 2: the operation as the front end placed it
  typedef struct packed {
    logic [127:0] words;
    logic [2:0]   count;
    logic [9:0]   start;
    logic         crosses;
    logic         close;
    logic [1:0]   buffer_a;
    logic [1:0]   buffer_b;
    logic         end_record;
    logic [18:0]  end_offset;
  } placed_t;

  // stage 3: the operation with its CRC and the aligner's plan
  typedef struct packed {
    logic [127:0]     words;
    logic [7:0]       beat;
    logic [1:0]       buffer_a;
    logic [1:0]       buffer_b;
    logic [11:0][3:0] select;
    logic [3:0]       keep;
    logic             write_a;
    logic             write_b;
    logic [1:0]       partial_from;
    logic             done;
    logic [7:0]       done_last_beat;
    logic             end_record;
    logic [18:0]      end_offset;
  } planned_t;

  placed_t      delayed;
  planned_t     planned;
  planned_t     outgoing;
  logic         delayed_valid;
  logic [31:0]  crc_value;
  logic [31:0]  unused_crc;
  logic         crc_out_valid;
  logic         crc_out_close;
  logic         delayed_clk;
  logic         outgoing_clk;

  bpe_packer_crc u_crc (
    .clk            (clk),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .clear          (crc_clear),
    .in_valid       (in_valid && ((in_crc_count != 3'd0) || in_crc_close)),
    .in_block       (in_words),
    .in_count       (in_crc_count),
    .in_close       (in_crc_close),
    .out_valid      (crc_out_valid),
    .out_close      (crc_out_close),
    .out_crc        (unused_crc),
    .out_crc_before (crc_value)
  );

  // stage 2
  bpe_clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed <= '{
      words:      in_words,
      count:      in_count,
      start:      in_start,
      crosses:    in_crosses,
      close:      in_close,
      buffer_a:   in_buffer_a,
      buffer_b:   in_buffer_b,
      end_record: in_end,
      end_offset: in_end_offset
    };
  end

  // aligner plan
  bpe_packer_align_plan u_plan (
    .start          (delayed.start),
    .count          (delayed.count),
    .crosses        (delayed.crosses),
    .close          (delayed.close),
    .select         (planned.select),
    .keep           (planned.keep),
    .write_a        (planned.write_a),
    .write_b        (planned.write_b),
    .partial_from   (planned.partial_from),
    .done           (planned.done),
    .done_last_beat (planned.done_last_beat)
  );

  // An END carries no PUT words, so its CRC is the state that all earlier
  // words have built, and the state advance stays out of this path. Its
  // CRC goes into word 0 of the record, which is word 2 when right-aligned.
  always_comb begin
    planned.words = delayed.words;
    if (delayed.end_record) begin
      planned.words[95:64] = crc_value;
    end
  end

  assign planned.beat       = delayed.start[9:2];
  assign planned.buffer_a   = delayed.buffer_a;
  assign planned.buffer_b   = delayed.buffer_b;
  assign planned.end_record = delayed.end_record;
  assign planned.end_offset = delayed.end_offset;

  // stage 3
  bpe_clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      (delayed_valid),
    .test_enable (scan_en),
    .gated_clk   (outgoing_clk)
  );

  always_ff @(posedge outgoing_clk) begin
    outgoing <= planned;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      delayed_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      delayed_valid <= in_valid;
      out_valid     <= delayed_valid;
    end
  end

  assign out_words          = outgoing.words;
  assign out_beat           = outgoing.beat;
  assign out_buffer_a       = outgoing.buffer_a;
  assign out_buffer_b       = outgoing.buffer_b;
  assign out_select         = outgoing.select;
  assign out_keep           = outgoing.keep;
  assign out_write_a        = outgoing.write_a;
  assign out_write_b        = outgoing.write_b;
  assign out_partial_from   = outgoing.partial_from;
  assign out_done           = outgoing.done;
  assign out_done_last_beat = outgoing.done_last_beat;
  assign out_end            = outgoing.end_record;
  assign out_end_offset     = outgoing.end_offset;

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

  // an END reaches stage 2 together with its closing CRC step
  always_ff @(posedge clk) begin
    if (rst_q_n && reset_edges == 3'd4 && delayed_valid && delayed.end_record) begin
      assert (crc_out_valid && crc_out_close);
    end
  end

endmodule
