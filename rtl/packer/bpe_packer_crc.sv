// Batch CRC-32C at up to four words a cycle. The first stage reduces each
// word of a right-aligned run to its 32-bit term; the second stage advances
// the state by the run's length and adds the terms, so only a 32-bit
// advance and a five-input XOR sit in the state loop.
module bpe_packer_crc (
  input  logic         clk,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_block,
  input  logic [2:0]   in_count,
  input  logic         in_close,
  output logic         out_valid,
  output logic         out_close,
  output logic [31:0]  out_crc,
  output logic [31:0]  out_crc_before
);

  localparam logic [31:0] POLY = bpe_pkg::CRC32C_POLY;
  localparam logic [31:0] INIT = bpe_pkg::CRC32C_INIT;

  // bit-serial reflected CRC, used only to build the constant matrices
  function automatic logic [31:0] shift_bits(input logic [31:0] state, input logic [127:0] data, input int bits);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (bit_index < bits) begin
        feedback = value[0] ^ data[bit_index];
        value    = value >> 1;
        if (feedback) begin
          value = value ^ POLY;
        end
      end
    end
    return value;
  endfunction

  // row masks of the data term: bit i of the term is ^(block & DATA_MASKS[i])
  function automatic logic [31:0][127:0] data_masks();
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    masks = '0;
    for (int input_bit = 0; input_bit < 128; input_bit++) begin
      column = shift_bits(32'd0, 128'd1 << input_bit, 128);
      for (int row = 0; row < 32; row++) begin
        masks[row][input_bit] = column[row];
      end
    end
    return masks;
  endfunction

  // row masks of the state advance over 1 to 4 zero words
  function automatic logic [4:1][31:0][31:0] state_masks();
    logic [4:1][31:0][31:0] masks;
    logic [31:0]            column;
    masks = '0;
    for (int words = 1; words <= 4; words++) begin
      for (int state_bit = 0; state_bit < 32; state_bit++) begin
        column = shift_bits(32'd1 << state_bit, 128'd0, 32 * words);
        for (int row = 0; row < 32; row++) begin
          masks[words][row][state_bit] = column[row];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][127:0]     DATA_MASKS  = data_masks();
  localparam logic [4:1][31:0][31:0] STATE_MASKS = state_masks();

  logic [3:0][31:0] term_next;
  logic [3:0][31:0] term;
  logic [2:0]       count;
  logic [31:0]      state;
  logic [31:0]      advanced;
  logic [31:0]      sum;
  logic             term_clk;

  // stage 1: per-word data terms
  for (genvar word = 0; word < 4; word++) begin : g_term
    for (genvar row = 0; row < 32; row++) begin : g_row
      assign term_next[word][row] = ^(in_block[32*word +: 32] & DATA_MASKS[row][32*word +: 32]);
    end
  end

  bpe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term  <= term_next;
    count <= in_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n || clear) begin
      out_valid <= 1'b0;
      out_close <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_close <= in_valid && in_close;
    end
  end

  // stage 2: state loop
  always_comb begin
    advanced = state;
    for (int row = 0; row < 32; row++) begin
      case (count)
        3'd1:    advanced[row] = ^(state & STATE_MASKS[1][row]);
        3'd2:    advanced[row] = ^(state & STATE_MASKS[2][row]);
        3'd3:    advanced[row] = ^(state & STATE_MASKS[3][row]);
        3'd4:    advanced[row] = ^(state & STATE_MASKS[4][row]);
        default: advanced[row] = state[row];
      endcase
    end
  end

  assign sum     = advanced ^ term[0] ^ term[1] ^ term[2] ^ term[3];
  assign out_crc        = ~sum;
  assign out_crc_before = ~state;

  always_ff @(posedge clk) begin
    if (!rst_q_n || clear) begin
      state <= INIT;
    end else if (out_valid) begin
      state <= out_close ? INIT : sum;
    end
  end

endmodule
