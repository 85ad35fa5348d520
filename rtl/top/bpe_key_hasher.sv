// CRC-32C key hasher, 16 key bytes a cycle.
// A key that does not fill its last beat is shifted so that it ends on a
// beat boundary, with the missing bytes in front of its first beat; the start
// value is chosen so that those leading zero bytes bring the state to
// 0xFFFFFFFF. Only full beats then reach the state loop. The data term of a
// beat is computed a cycle ahead, so the loop holds just the 32-bit state
// term and one XOR.
module bpe_key_hasher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic         key_first,
  input  logic         key_last,
  input  logic [3:0]   key_front_pad,
  input  logic [127:0] key_data,
  output logic         hash_valid,
  output logic [31:0]  hash
);

  import bpe_pkg::*;

  // state after 128 message bits, reflected
  function automatic logic [31:0] crc_beat(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] crc;
    crc = state;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[bit_index]) ? CRC32C_POLY : 32'h0);
    end
    return crc;
  endfunction

  // state that zero bits turn into the given one
  function automatic logic [31:0] crc_unwind(input logic [31:0] state, input int bits);
    logic [31:0] crc;
    logic        low;
    crc = state;
    for (int step = 0; step < bits; step++) begin
      low = crc[31];
      crc = ((crc ^ (low ? CRC32C_POLY : 32'h0)) << 1) | {31'b0, low};
    end
    return crc;
  endfunction

  // Both terms are written as one XOR of selected bits per output bit, from
  // masks worked out at elaboration. Written as the bit-serial loop, synthesis
  // kept a chain about 50 gates deep.
  function automatic logic [127:0] data_mask(input logic [4:0] output_bit);
    logic [127:0] mask;
    for (int input_bit = 0; input_bit < 128; input_bit++) begin
      mask[input_bit] = crc_beat(32'h0, 128'd1 << input_bit)[output_bit];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] output_bit);
    logic [31:0] mask;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      mask[input_bit] = crc_beat(32'd1 << input_bit, 128'd0)[output_bit];
    end
    return mask;
  endfunction

  // start values by leading zero bytes
  logic [31:0] start_table [16];

  for (genvar pad = 0; pad < 16; pad++) begin : g_start
    localparam logic [31:0] START_VALUE = crc_unwind(CRC32C_INIT, 8 * pad);
    assign start_table[pad] = START_VALUE;
  end

  // align the key to its last byte
  logic [127:0] previous_data;
  logic [255:0] joined;
  logic [127:0] aligned;
  logic         previous_gated_clk;

  bpe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_gated_clk)
  );

  always_ff @(posedge previous_gated_clk) begin
    previous_data <= key_data;
  end

  assign joined  = {key_data, key_first ? 128'd0 : previous_data};
  assign aligned = joined[8'd255 - {key_front_pad, 3'b000} -: 128];

  // data term stage
  logic [31:0] data_term;

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_data_term
    localparam logic [127:0] MASK = data_mask(5'(output_bit));
    assign data_term[output_bit] = ^(aligned & MASK);
  end

  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] term_data;
  logic [31:0] term_start;
  logic        term_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= key_valid;
    end
  end

  bpe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (term_gated_clk)
  );

  always_ff @(posedge term_gated_clk) begin
    term_first <= key_first;
    term_last  <= key_last;
    term_data  <= data_term;
    term_start <= start_table[key_front_pad];
  end

  // state loop
  logic [31:0] state;
  logic [31:0] state_next;
  logic        state_gated_clk;

  logic [31:0] state_in;

  assign state_in = term_first ? term_start : state;

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_state_term
    localparam logic [31:0] MASK = state_mask(5'(output_bit));
    assign state_next[output_bit] = ^(state_in & MASK) ^ term_data[output_bit];
  end

  bpe_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (state_gated_clk)
  );

  always_ff @(posedge state_gated_clk) begin
    state <= state_next;
  end

  assign hash_valid = term_valid && term_last;
  assign hash       = ~state_next;

endmodule
