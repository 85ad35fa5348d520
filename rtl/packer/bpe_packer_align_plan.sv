// Where the words of one operation go in the aligner's three-beat window.
// The i-th word of an operation starting at word w lands in slot (w mod 4) + i,
// two slots further on when it passes the end of the unit, because the next
// unit begins with its 2-word header. Words are right-aligned, so the i-th
// of n words is word i + 4 - n.
module bpe_packer_align_plan (
  input  logic [9:0]       start,
  input  logic [2:0]       count,
  input  logic             crosses,
  input  logic             close,
  output logic [11:0][3:0] select,
  output logic [3:0]       keep,
  output logic             write_a,
  output logic             write_b,
  output logic [1:0]       partial_from,
  output logic             done,
  output logic [7:0]       done_last_beat
);

  logic [1:0]      rotate;
  logic [7:0]      beat;
  logic            last_beat;
  logic [3:0]      present;
  logic [3:0][3:0] slot;
  logic [3:0]      end_slot;

  assign rotate    = start[1:0];
  assign beat      = start[9:2];
  assign last_beat = (beat == 8'd255);

  // slot of each word
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      present[index] = (3'(index) + count) >= 3'd4;
      slot[index]    = {2'd0, rotate} + {1'b0, count} + 4'(index) - 4'd4;
      if (last_beat && slot[index] >= 4'd4) begin
        slot[index] = slot[index] + 4'd2;
      end
    end
    if (close) begin
      end_slot = {2'd0, rotate};
    end else begin
      end_slot = {2'd0, rotate} + {1'b0, count} + (crosses ? 4'd2 : 4'd0);
    end
  end

  // lane selects
  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      for (int index = 0; index < 4; index++) begin
        select[lane][index] = present[index] && (slot[index] == 4'(lane));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = 2'(lane) < rotate;
    end
  end

  // Beats written. A close writes the partial beat, if it holds a word; only
  // an operation that crosses into the next unit completes two beats, and
  // the second goes to the next unit's buffer.
  assign write_a = close ? (rotate != 2'd0) : (end_slot >= 4'd4);
  assign write_b = !close && (end_slot >= 4'd8);

  always_comb begin
    if (end_slot >= 4'd8) begin
      partial_from = 2'd2;
    end else if (end_slot >= 4'd4) begin
      partial_from = 2'd1;
    end else begin
      partial_from = 2'd0;
    end
  end

  // unit completion: a write of beat 255, or a close
  assign done           = close || (write_a && last_beat);
  assign done_last_beat = (close && rotate == 2'd0) ? beat - 8'd1 : beat;

endmodule
