// Small queue with one clock-gated register per entry.
module bpe_stream_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic                   not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entries [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entries[index] = value;
  end

  assign head_data = entries[read_pointer];
  assign not_empty = count != '0;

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

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd4) begin
      assert (!(push && !pop && count == ($clog2(DEPTH) + 1)'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
