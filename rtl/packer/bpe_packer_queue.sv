// Record-stream input queue and its credit return.
module bpe_packer_queue (
  input  logic         clk,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  input  logic [2:0]   in_words,
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [127:0] head_data,
  output logic [2:0]   head_words,
  output logic         rec_credit
);

  localparam int DEPTH = bpe_pkg::REC_CREDITS;

  logic [3:0]   owed;
  logic         credit_send;
  logic [3:0]   unused_count;
  logic         fifo_valid;
  logic [132:0] fifo_head;
  logic         advance;
  logic [132:0] head;
  logic         head_clk;

  bpe_packer_fifo #(
    .WIDTH (133),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .clear       (1'b0),
    .write_valid (in_valid),
    .write_data  ({in_kind, in_words, in_data}),
    .read_ready  (advance),
    .read_valid  (fifo_valid),
    .read_data   (fifo_head),
    .count       (unused_count)
  );

  // Head register, so that the front end decodes from flops and not from
  // the FIFO's read mux. A slot is free again once its beat moves here.
  assign advance = fifo_valid && (!head_valid || pop);

  bpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  assign head_kind  = head[132:131];
  assign head_words = head[130:128];
  assign head_data  = head[127:0];

  // credits: every slot is owed once after reset, then once per move
  assign credit_send = (owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      owed       <= 4'(DEPTH);
      rec_credit <= 1'b0;
    end else begin
      owed       <= owed + {3'd0, advance} - {3'd0, credit_send};
      rec_credit <= credit_send;
    end
  end

endmodule
