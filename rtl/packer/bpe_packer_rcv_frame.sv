// Recovery stream input: pin registers, a 4-entry FIFO, and a decode stage
// that checks each unit's framing and decodes every word of a beat as if it
// were word 1 of a record header, so the parser only selects.
module bpe_packer_rcv_frame (
  input  logic                  clk,
  input  logic                  rst_q_n,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic                  flush,

  input  logic                  rcv_tvalid,
  output logic                  rcv_tready,
  input  logic [127:0]          rcv_tdata,
  input  logic                  rcv_tlast,

  input  logic                  restart_expected_valid,
  input  logic [18:0]           restart_expected_end,

  input  logic                  beat_pop,
  output logic                  beat_valid,
  output logic [127:0]          beat_data,
  output logic                  beat_last,
  output logic [7:0]            beat_index,
  output logic                  beat_first,
  output logic                  beat_header_ok,
  output logic                  beat_cut,
  output logic [9:0]            beat_first_position,
  output logic                  beat_first_none,
  output logic [3:0][3:0]       lane_type,
  output logic [3:0]            lane_legal,
  output logic [3:0][10:0]      lane_rel,
  output logic [3:0]            lane_same_beat,
  output logic [3:0]            lane_restart_match
);

  import bpe_pkg::*;

  // pin registers
  logic         pin_valid;
  logic [127:0] pin_data;
  logic         pin_last;
  logic         ready_shown;
  logic         accepted;

  always_ff @(posedge clk) begin
    pin_valid <= rcv_tvalid;
    pin_data  <= rcv_tdata;
    pin_last  <= rcv_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= rcv_tready;
    end
  end

  assign accepted = pin_valid && ready_shown;

  // FIFO
  logic         fifo_valid;
  logic [128:0] fifo_head;
  logic [2:0]   fifo_count;
  logic         load;

  assign load = fifo_valid && (!beat_valid || beat_pop);

  bpe_packer_fifo #(
    .WIDTH (129),
    .DEPTH (4)
  ) u_fifo (
    .clk         (clk),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .clear       (flush),
    .write_valid (accepted && active),
    .write_data  ({pin_last, pin_data}),
    .read_ready  (load),
    .read_valid  (fifo_valid),
    .read_data   (fifo_head),
    .count       (fifo_count)
  );

  // Ready for the next edge if the FIFO can take the beat in the pin register,
  // one that may arrive now and one more, with no pops.
  always_ff @(posedge clk) begin
    if (!rst_q_n || flush) begin
      rcv_tready <= 1'b0;
    end else begin
      rcv_tready <= active && (({1'b0, fifo_count} + {3'd0, accepted} + {3'd0, rcv_tready} - {3'd0, load}) <= 4'd3);
    end
  end

  // unit framing
  // A unit ends at an early rcv_tlast or after beat 255, where the index wraps
  // whether or not rcv_tlast is high. A beat that cuts its unit short is still
  // data, and the parser acts on the cut after its words.
  logic [127:0] head_data;
  logic         head_last;
  logic [7:0]   next_index;
  logic [31:0]  expected_sequence;
  logic         unit_seen;
  logic         head_first;
  logic [15:0]  head_position;
  logic         position_ok;
  logic         header_ok;

  assign head_data     = fifo_head[127:0];
  assign head_last     = fifo_head[128];
  assign head_first    = (next_index == 8'd0);
  assign head_position = head_data[47:32];
  assign position_ok   = (head_position == NO_RECORD) || ((head_position[15:10] == 6'd0) && (head_position[9:1] != 9'd0));
  assign header_ok     = (head_data[63:48] == UNIT_MAGIC) && position_ok && (!unit_seen || (head_data[31:0] == expected_sequence));

  always_ff @(posedge clk) begin
    if (!rst_q_n || flush) begin
      next_index <= '0;
      unit_seen  <= 1'b0;
    end else if (load) begin
      next_index <= head_last ? 8'd0 : next_index + 8'd1;
      if (head_first) begin
        unit_seen <= 1'b1;
      end
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (32)
  ) u_expected_sequence (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load && head_first),
    .d       (head_data[31:0] + 32'd1),
    .q       (expected_sequence)
  );

  // decode each word as a header word 1
  logic [3:0][3:0]  type_next;
  logic [3:0]       legal_next;
  logic [3:0][10:0] rel_next;
  logic [3:0]       same_next;
  logic [3:0]       match_next;
  logic [3:0][9:0]  body;

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    logic [3:0]  record_type;
    logic [6:0]  key_length;
    logic [11:0] value_length;
    logic        restart_flag;
    logic [18:0] restart_offset;
    logic [9:0]  put_body;

    // reserved header bits are ignored
    assign record_type    = head_data[32*lane+24 +: 4];
    assign key_length     = head_data[32*lane +: 7];
    assign value_length   = head_data[32*lane+8 +: 12];
    assign restart_flag   = head_data[32*lane+31];
    assign restart_offset = head_data[32*lane +: 19];
    assign put_body     = 10'(({3'd0, key_length} + 10'd3) >> 2) + 10'(({1'b0, value_length} + 13'd3) >> 2);

    always_comb begin
      type_next[lane] = record_type;
      case (record_type)
        RT_PUT: begin
          body[lane]       = put_body;
          legal_next[lane] = (key_length != 7'd0) && (key_length <= 7'(MAX_KEY)) && (value_length <= 12'(MAX_VALUE));
        end
        RT_RESTART: begin
          body[lane]       = 10'd1;
          legal_next[lane] = 1'b1;
        end
        RT_COMMIT, RT_ABORT, RT_PAD: begin
          body[lane]       = 10'd0;
          legal_next[lane] = 1'b1;
        end
        default: begin
          body[lane]       = 10'd0;
          legal_next[lane] = 1'b0;
        end
      endcase
    end

    assign rel_next[lane]   = 11'(lane + 1) + {1'b0, body[lane]};
    assign same_next[lane]  = legal_next[lane] && (record_type != RT_PAD) && (rel_next[lane] < 11'd4);
    assign match_next[lane] = (restart_flag == restart_expected_valid) && (restart_offset == restart_expected_end);
  end

  // decoded beat register
  logic beat_clk;

  bpe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q_n || flush) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (beat_pop) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data           <= head_data;
    beat_last           <= head_last;
    beat_index          <= next_index;
    beat_first          <= head_first;
    beat_header_ok      <= header_ok;
    beat_cut            <= head_last && (next_index != 8'd255);
    beat_first_position <= head_position[9:0];
    beat_first_none     <= (head_position == NO_RECORD);
    lane_type           <= type_next;
    lane_legal          <= legal_next;
    lane_rel            <= rel_next;
    lane_same_beat      <= same_next;
    lane_restart_match  <= match_next;
  end

endmodule
