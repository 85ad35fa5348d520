// Register ring node, on ring_clk.
// A frame is stored whole, then forwarded: with its hop count lowered, as it
// came when it is already answered, or, when it is addressed here, after the
// access with the done or error code in byte 0. The access crosses to the
// core by a toggle handshake; the request bytes stay in the frame buffer
// until the core answers. While the core is in reset an access ends at once
// with the error code, and one that a core reset interrupts ends the same way.
module bpe_ring_node (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         core_ready,

  // ring pins
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // handshake, ring half
  output logic         request_toggle,
  output logic         request_write,
  output logic [6:0]   request_address,
  output logic [31:0]  request_data,
  input  logic         acknowledge_toggle,
  input  logic         response_error,
  input  logic [31:0]  response_data
);

  typedef enum logic [1:0] {
    N_RECEIVE,
    N_DECIDE,
    N_ACCESS,
    N_SEND
  } node_e;

  localparam logic [7:0] HOP_DONE  = 8'h80;
  localparam logic [7:0] HOP_ERROR = 8'hC0;

  logic       in_valid_q;
  logic [7:0] in_data_q;

  // pin registers
  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  // frame
  node_e      state;
  logic [2:0] byte_index;
  logic [7:0] frame [6];
  logic       acknowledge_sync;
  logic       answered;

  bpe_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n && core_ready),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  assign answered = state == N_ACCESS && acknowledge_sync == request_toggle;

  // byte_index stays below 6, so the last arm only keeps the read defined
  logic [7:0] send_byte;

  always_comb begin
    unique case (byte_index)
      3'd0:    send_byte = frame[0];
      3'd1:    send_byte = frame[1];
      3'd2:    send_byte = frame[2];
      3'd3:    send_byte = frame[3];
      3'd4:    send_byte = frame[4];
      default: send_byte = frame[5];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state          <= N_RECEIVE;
      byte_index     <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      unique case (state)
        N_RECEIVE: begin
          if (in_valid_q) begin
            frame[byte_index] <= in_data_q;
            if (byte_index == 3'd5) begin
              byte_index <= '0;
              state      <= N_DECIDE;
            end else begin
              byte_index <= byte_index + 3'd1;
            end
          end else begin
            // a frame is six consecutive bytes; a gap drops the part received
            byte_index <= '0;
          end
        end

        N_DECIDE: begin
          if (frame[0] == 8'd0) begin
            if (core_ready) begin
              state <= N_ACCESS;
            end else begin
              frame[0] <= HOP_ERROR;
              state    <= N_SEND;
            end
          end else begin
            if (!frame[0][7]) begin
              frame[0] <= frame[0] - 8'd1;
            end
            state <= N_SEND;
          end
        end

        N_ACCESS: begin
          if (!core_ready) begin
            frame[0] <= HOP_ERROR;
            state    <= N_SEND;
          end else if (answered) begin
            frame[0] <= response_error ? HOP_ERROR : HOP_DONE;
            if (!request_write && !response_error) begin
              {frame[5], frame[4], frame[3], frame[2]} <= response_data;
            end
            state <= N_SEND;
          end
        end

        N_SEND: begin
          ring_out_valid <= 1'b1;
          ring_out_data  <= send_byte;
          if (byte_index == 3'd5) begin
            byte_index <= '0;
            state      <= N_RECEIVE;
          end else begin
            byte_index <= byte_index + 3'd1;
          end
        end

        default: begin
          state <= N_RECEIVE;
        end
      endcase
    end
  end

  // handshake, ring half
  always_ff @(posedge ring_clk) begin
    if (!rst_n || !core_ready) begin
      request_toggle <= 1'b0;
    end else if (state == N_DECIDE && frame[0] == 8'd0) begin
      request_toggle <= !request_toggle;
    end
  end

  assign request_write   = frame[1][7];
  assign request_address = frame[1][6:0];
  assign request_data    = {frame[5], frame[4], frame[3], frame[2]};

endmodule
