// Stream register slice with flops on both sides and a registered ready.
// The input side captures valid and data without logic, so two beats can
// still arrive after in_ready falls; the two-entry queue takes them. The
// output side is a plain stream source: out_ready steers the output hold.
module bpe_stream_slice #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic             ready_during_capture;
  logic             beat;
  logic             queue_push;
  logic             queue_pop;
  logic [WIDTH-1:0] queue_head;
  logic             queue_not_empty;
  logic [1:0]       queue_count;
  logic             out_free;
  logic             out_load;
  logic             out_valid_next;
  logic [2:0]       held_next;
  logic             out_gated_clk;

  // input capture
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      in_valid_q           <= 1'b0;
      ready_during_capture <= 1'b0;
    end else begin
      in_valid_q           <= in_valid;
      ready_during_capture <= in_ready;
    end
  end

  assign beat = in_valid_q && ready_during_capture;

  // skid queue
  assign out_free   = !out_valid || out_ready;
  assign out_load   = out_free && (queue_not_empty || beat);
  assign queue_pop  = out_free && queue_not_empty;
  assign queue_push = beat && !(out_free && !queue_not_empty);

  bpe_stream_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n && enable),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (in_data_q),
    .pop       (queue_pop),
    .head_data (queue_head),
    .not_empty (queue_not_empty),
    .count     (queue_count)
  );

  // output register
  assign out_valid_next = out_load || (out_valid && !out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  bpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_data <= queue_not_empty ? queue_head : in_data_q;
  end

  // Ready counts the beat that may be on the wire now as already held, so
  // three places (queue and output) cover the two-cycle ready loop.
  assign held_next = {1'b0, queue_count} + {2'b0, queue_push} - {2'b0, queue_pop} + {2'b0, out_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= held_next + {2'b0, in_ready} <= 3'd2;
    end
  end

  // nothing captured, queued or shown
  assign empty = !in_valid_q && !queue_not_empty && !out_valid;

endmodule
