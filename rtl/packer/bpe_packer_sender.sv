// Sends complete units on flash_* in ring order, 256 beats each. Beat 0
// gets the unit header, and beats after a closed unit's last written beat go
// out as zeros, so a flushed unit needs no padding writes. Reads run ahead
// into a 4-entry FIFO that keeps the stream at one beat a cycle.
module bpe_packer_sender (
  input  logic              clk,
  input  logic              rst_q_n,
  input  logic              scan_en,

  input  logic              unit_done,
  input  logic [1:0]        unit_done_buffer,
  input  logic [7:0]        unit_done_last_beat,
  input  logic [3:0][15:0]  first_position,
  input  logic [3:0][18:0]  commit_end,
  input  logic [3:0]        commit_valid,
  input  logic              sequence_load,
  input  logic [31:0]       sequence_value,
  input  logic              durable_load,
  input  logic              durable_load_valid,
  input  logic [18:0]       durable_load_value,

  // buffer reads
  output logic              read_valid,
  output logic [1:0]        read_buffer,
  output logic [7:0]        read_address,
  input  logic [3:0][127:0] read_data,

  // ports
  output logic              flash_tvalid,
  input  logic              flash_tready,
  output logic [127:0]      flash_tdata,
  output logic              flash_tlast,
  output logic              unit_sent,
  output logic [18:0]       stat_durable,
  output logic              stat_durable_valid,
  output logic [15:0]       stat_units_sent
);

  localparam int FIFO_DEPTH = 4;

  logic [2:0]       ready_units;
  logic             sending;
  logic [1:0]       send_buffer;
  logic [7:0]       beat;
  logic [3:0][7:0]  last_beat;
  logic [31:0]      send_sequence;
  logic             start;
  logic             issue;
  logic             zero_beat;

  logic             tag_valid;
  logic             tag_zero;
  logic             tag_first;
  logic             tag_last;
  logic [1:0]       tag_buffer;
  logic [127:0]     beat_data;

  logic             fifo_valid;
  logic [128:0]     fifo_head;
  logic [2:0]       fifo_count;
  logic             load_output;
  logic             output_clk;
  logic             take;
  logic             skid_valid;
  logic [128:0]     skid;
  logic             skid_clk;
  logic [128:0]     next_beat;

  logic             ready_seen;
  logic             last_shown;
  logic [1:0]       done_buffer;

  // unit bookkeeping
  assign start = !sending && (ready_units != 3'd0);

  always_ff @(posedge clk) begin
    if (unit_done) begin
      last_beat[unit_done_buffer] <= unit_done_last_beat;
    end
  end

  // read issue
  assign issue     = sending && (({1'b0, fifo_count} + {3'd0, tag_valid}) < 4'(FIFO_DEPTH));
  assign zero_beat = beat > last_beat[send_buffer];

  assign read_valid   = issue && !zero_beat;
  assign read_buffer  = send_buffer;
  assign read_address = beat;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ready_units <= '0;
      sending     <= 1'b0;
      send_buffer <= '0;
      beat        <= '0;
      tag_valid   <= 1'b0;
    end else begin
      ready_units <= ready_units + {2'd0, unit_done} - {2'd0, start};
      if (start) begin
        sending <= 1'b1;
        beat    <= '0;
      end
      if (issue) begin
        beat <= beat + 8'd1;
        if (beat == 8'd255) begin
          sending     <= 1'b0;
          send_buffer <= send_buffer + 2'd1;
        end
      end
      tag_valid <= issue;
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (32)
  ) u_send_sequence (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sequence_load || (issue && beat == 8'd255)),
    .d       (sequence_load ? sequence_value : send_sequence + 32'd1),
    .q       (send_sequence)
  );

  always_ff @(posedge clk) begin
    tag_zero   <= zero_beat;
    tag_first  <= (beat == 8'd0);
    tag_last   <= (beat == 8'd255);
    tag_buffer <= send_buffer;
  end

  // read data, unit header on beat 0
  always_comb begin
    beat_data = tag_zero ? 128'd0 : read_data[tag_buffer];
    if (tag_first) begin
      beat_data[63:0] = {bpe_pkg::UNIT_MAGIC, first_position[tag_buffer], send_sequence};
    end
  end

  bpe_packer_fifo #(
    .WIDTH (129),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_q_n     (rst_q_n),
    .scan_en     (scan_en),
    .clear       (1'b0),
    .write_valid (tag_valid),
    .write_data  ({tag_last, beat_data}),
    .read_ready  (!skid_valid),
    .read_valid  (fifo_valid),
    .read_data   (fifo_head),
    .count       (fifo_count)
  );

  // Output register with a skid register behind it. flash_tready only
  // enables these two; the FIFO sees the skid register's state, a flop, and
  // every other use of flash_tready goes through ready_seen.
  assign load_output = !flash_tvalid || flash_tready;
  assign take        = fifo_valid && !skid_valid;
  assign next_beat   = skid_valid ? skid : fifo_head;

  bpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output && (skid_valid || fifo_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  bpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!load_output && take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    flash_tdata <= next_beat[127:0];
  end

  always_ff @(posedge skid_clk) begin
    skid <= fifo_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      flash_tvalid <= 1'b0;
      flash_tlast  <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (load_output) begin
        flash_tvalid <= skid_valid || fifo_valid;
        flash_tlast  <= (skid_valid || fifo_valid) && next_beat[128];
        skid_valid   <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // a unit is sent when its last beat has been taken
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ready_seen <= 1'b0;
      last_shown <= 1'b0;
    end else begin
      ready_seen <= flash_tready;
      last_shown <= flash_tvalid && flash_tlast;
    end
  end

  assign unit_sent = ready_seen && last_shown;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      done_buffer        <= '0;
      stat_durable_valid <= 1'b0;
      stat_units_sent    <= '0;
    end else begin
      if (unit_sent) begin
        done_buffer <= done_buffer + 2'd1;
        if (stat_units_sent != 16'hFFFF) begin
          stat_units_sent <= stat_units_sent + 16'd1;
        end
        if (commit_valid[done_buffer]) begin
          stat_durable_valid <= 1'b1;
        end
      end
      if (durable_load) begin
        stat_durable_valid <= durable_load_valid;
      end
    end
  end

  bpe_packer_enable_reg #(
    .WIDTH (19)
  ) u_durable (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (durable_load || (unit_sent && commit_valid[done_buffer])),
    .d       (durable_load ? durable_load_value : commit_end[done_buffer]),
    .q       (stat_durable)
  );

endmodule
