// Delay line of record beats toward the packer.
// Six elastic stages follow the parser's output register, enough for a
// put's HEAD to wait for the hash of a 64-byte key without stopping the host
// stream. A beat leaves only with a packer credit, a HEAD only with its hash,
// and a HEAD or END only when the batch controller has room for its item.
// Packer commands take the next free slot ahead of the line.
module bpe_record_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // parser output register
  input  logic         first_valid,
  input  logic [1:0]   first_kind,
  input  logic [2:0]   first_words,
  input  logic [127:0] first_data,
  output logic         first_ready,

  // hasher
  input  logic         hash_valid,
  input  logic [31:0]  hash,

  // packer commands
  input  logic         command_valid,
  input  logic [3:0]   command_code,
  input  logic [31:0]  command_argument,
  output logic         command_taken,

  // items for the batch controller
  input  logic         item_room,
  output logic         item_valid,
  output logic         item_end,
  output logic         item_abort,
  output logic [22:0]  item_hash,

  // packer record port
  output logic         rec_valid,
  output logic [1:0]   rec_kind,
  output logic [127:0] rec_data,
  output logic [2:0]   rec_words,
  input  logic         rec_credit,

  output logic         line_empty
);

  import bpe_pkg::*;

  localparam int STAGES = 6;

  logic [STAGES:1]   stage_valid;
  logic [132:0]      stage_beat [STAGES+1];
  logic [STAGES+1:1] stage_ready;
  logic              take;

  assign stage_beat[0] = {first_kind, first_words, first_data};

  // stages
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic         previous_valid;
    logic         gated_clk;
    logic [132:0] value;

    if (stage == 1) begin : g_head
      assign previous_valid = first_valid;
    end else begin : g_body
      assign previous_valid = stage_valid[stage-1];
    end

    assign stage_ready[stage] = !stage_valid[stage] || stage_ready[stage+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else if (stage_ready[stage]) begin
        stage_valid[stage] <= previous_valid;
      end
    end

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_ready[stage] && previous_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= stage_beat[stage-1];
    end

    assign stage_beat[stage] = value;
  end

  assign first_ready = stage_ready[1];

  // hashes waiting for their HEAD
  logic        hash_ready;
  logic [31:0] hash_head;
  logic        hash_pop;

  // the queue's fill level is not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  bpe_stream_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_hash_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hash_valid),
    .push_data (hash),
    .pop       (hash_pop),
    .head_data (hash_head),
    .not_empty (hash_ready),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // leaving the line
  logic [1:0]   tail_kind;
  logic [2:0]   tail_words;
  logic [127:0] tail_data;
  logic         tail_item;
  logic [3:0]   credits;
  logic         credit_q;
  logic         credit_available;
  logic         send;
  logic         output_gated_clk;

  assign {tail_kind, tail_words, tail_data} = stage_beat[STAGES];
  assign tail_item        = tail_kind == REC_HEAD || tail_kind == REC_END;
  assign credit_available = credits != 4'd0;

  assign command_taken = command_valid && credit_available;
  assign take = stage_valid[STAGES] && credit_available && !command_valid
                && (tail_kind != REC_HEAD || hash_ready)
                && (!tail_item || item_room);
  assign stage_ready[STAGES+1] = take;
  assign send = take || command_taken;

  assign hash_pop   = take && tail_kind == REC_HEAD;
  assign item_valid = take && tail_item;
  assign item_end   = tail_kind == REC_END;
  assign item_abort = tail_data[24];
  assign item_hash  = hash_head[22:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      credit_q  <= 1'b0;
      credits   <= '0;
    end else begin
      rec_valid <= send;
      credit_q  <= rec_credit;
      credits   <= credits - {3'b0, send} + {3'b0, credit_q};
    end
  end

  bpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (command_valid) begin
      rec_kind  <= REC_CMD;
      rec_words <= 3'd0;
      rec_data  <= {64'd0, command_argument, 28'd0, command_code};
    end else begin
      rec_kind  <= tail_kind;
      rec_words <= tail_words;
      rec_data  <= (tail_kind == REC_HEAD) ? {tail_data[127:32], hash_head} : tail_data;
    end
  end

  assign line_empty = !first_valid && stage_valid == '0;

  // Checks wait for four reset edges in a row. Every flop powers up random,
  // the reset pipeline included, so nothing before that is judged.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_edges = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  // the packer grants at most its eight slots, and a HEAD never leaves
  // without a hash in the queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd4) begin
      assert (!(credits == 4'(REC_CREDITS) && credit_q && !send));
      assert (!(hash_pop && !hash_ready));
    end
  end

endmodule
