// Register FIFO with one clock gate per entry.
module bpe_packer_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_q_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_ready,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entries [DEPTH];
  logic                 pop;

  assign read_valid = (count != '0);
  assign pop        = read_ready && read_valid;
  assign read_data  = entries[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_q_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, write_valid} - {{POINTER_W{1'b0}}, pop};
    end
  end

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_pointer == POINTER_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[index] = value;
  end

endmodule
