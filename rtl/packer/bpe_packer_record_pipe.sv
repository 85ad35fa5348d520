// Delay line between the front end and the aligner. Words arrive
// right-aligned, the form that the CRC takes without a shift. Its two stages match the
// batch CRC's latency, so a COMMIT or ABORT record leaves with its CRC in
// word 0 and is written once, in order.
module bpe_packer_record_pipe (
  input  logic         clk,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         crc_clear,

  input  logic         in_valid,
  input  logic [127:0] in_words,
  input  logic [2:0]   in_count,
  input  logic [2:0]   in_crc_count,
  input  logic         in_crc_close,
  input  logic [9:0]   in_start,
  input  logic         in_cross,
  input  logic         in_close,
  input  logic [1:0]   in_buffer_a,
  input  logic [1:0]   in_buffer_b,
  input  logic         in_end,
  input  logic [18:0]  in_end_offset,

  output logic         out_valid,
  output logic [127:0] out_words,
  output logic [2:0]   out_count,
  output logic [9:0]   out_start,
  output logic         out_cross,
  output logic         out_close,
  output logic [1:0]   out_buffer_a,
  output logic [1:0]   out_buffer_b,
  output logic         out_end,
  output logic [18:0]  out_end_offset
);

  // descriptor fields carried through both stages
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
  } descriptor_t;

  descriptor_t  incoming;
  descriptor_t  delayed;
  descriptor_t  outgoing;
  logic         second_valid;
  logic [31:0]  crc_value;
  logic [31:0]  unused_crc;
  logic         crc_out_valid;
  logic         crc_out_close;
  logic         second_clk;
  logic         third_clk;

  assign incoming = '{
    words:      in_words,
    count:      in_count,
    start:      in_start,
    crosses:      in_cross,
    close:      in_close,
    buffer_a:   in_buffer_a,
    buffer_b:   in_buffer_b,
    end_record: in_end,
    end_offset: in_end_offset
  };

  bpe_packer_crc u_crc (
    .clk       (clk),
    .rst_q_n   (rst_q_n),
    .scan_en   (scan_en),
    .clear     (crc_clear),
    .in_valid  (in_valid && ((in_crc_count != 3'd0) || in_crc_close)),
    .in_block  (in_words),
    .in_count  (in_crc_count),
    .in_close  (in_crc_close),
    .out_valid (crc_out_valid),
    .out_close (crc_out_close),
    .out_crc        (unused_crc),
    .out_crc_before (crc_value)
  );

  // stage 2
  bpe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    delayed <= incoming;
  end

  // Stage 3: the batch CRC goes into word 0 of the COMMIT or ABORT record.
  // An END carries no PUT words, so its CRC is the state that all earlier
  // words have built, and the state advance stays out of this path.
  bpe_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    outgoing <= delayed;
    if (delayed.end_record) begin
      outgoing.words[95:64] <= crc_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      second_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      second_valid <= in_valid;
      out_valid    <= second_valid;
    end
  end

  assign out_words      = outgoing.words;
  assign out_count      = outgoing.count;
  assign out_start      = outgoing.start;
  assign out_cross      = outgoing.crosses;
  assign out_close      = outgoing.close;
  assign out_buffer_a   = outgoing.buffer_a;
  assign out_buffer_b   = outgoing.buffer_b;
  assign out_end        = outgoing.end_record;
  assign out_end_offset = outgoing.end_offset;

  // an END reaches stage 2 together with its closing CRC step
  always_ff @(posedge clk) begin
    if (rst_q_n && second_valid && delayed.end_record) begin
      assert (crc_out_valid && crc_out_close);
    end
  end

endmodule
