// Core side of the ring access: the register file and its half of the
// toggle handshake. A new request toggle captures the ring node's held
// request, the access runs in the next cycle, and the answer is held while
// the acknowledge toggle travels back. The handshake half is cleared by
// either reset; the registers only by the core reset.
module bpe_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,

  // ring node, held while the toggles differ
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [6:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge_toggle,
  output logic         response_error,
  output logic [31:0]  response_data,

  // controls
  output logic         open_log_request,
  output logic         start_recovery_request,
  output logic         timeout_written,
  output logic [31:0]  first_sequence,
  output logic [31:0]  idle_timeout,

  // status
  input  logic [1:0]   engine_state,
  input  logic         last_recovery_bad,
  input  logic         bank_busy,
  input  logic         durable_valid,
  input  logic [31:0]  next_sequence,
  input  logic [18:0]  write_offset,
  input  logic [18:0]  durable_offset,
  input  logic [3:0][15:0] bank_replacements,

  // events
  input  logic         batch_committed,
  input  logic         batch_aborted,
  input  logic         commit_written,
  input  logic         commit_aborted,
  input  logic [15:0]  commit_batch_id,
  input  logic         recovery_started,
  input  logic         replay_commit,
  input  logic [15:0]  replay_batch_id
);

  import bpe_pkg::*;

  // handshake, core half
  logic        request_sync;
  logic        request_seen;
  logic        access_due;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic        capture;
  logic        capture_gated_clk;

  bpe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign capture = request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen       <= 1'b0;
      access_due         <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_due   <= capture;
      if (access_due) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  // the request is stable from the toggle until the acknowledge returns
  bpe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    access_write   <= request_write;
    access_address <= request_address;
    access_data    <= request_data;
  end

  // registers
  logic [31:0] batches_committed;
  logic [31:0] batches_aborted;
  logic [31:0] recovered_batches;
  logic        last_commit_valid;
  logic [15:0] last_commit_id;
  logic        write_access;

  assign write_access = access_due && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_sequence    <= '0;
      idle_timeout      <= IDLE_TIMEOUT_RESET;
      batches_committed <= '0;
      batches_aborted   <= '0;
      recovered_batches <= '0;
      last_commit_valid <= 1'b0;
      last_commit_id    <= '0;
    end else begin
      if (write_access && access_address == REG_FIRST_SEQUENCE) begin
        first_sequence <= access_data;
      end
      if (write_access && access_address == REG_IDLE_TIMEOUT) begin
        idle_timeout <= access_data;
      end
      if (batch_committed) begin
        batches_committed <= batches_committed + 32'd1;
      end
      if (batch_aborted) begin
        batches_aborted <= batches_aborted + 32'd1;
      end
      if (recovery_started) begin
        recovered_batches <= '0;
      end else if (replay_commit) begin
        recovered_batches <= recovered_batches + 32'd1;
      end
      if (replay_commit) begin
        last_commit_valid <= 1'b1;
        last_commit_id    <= replay_batch_id;
      end else if (commit_written && !commit_aborted) begin
        last_commit_valid <= 1'b1;
        last_commit_id    <= commit_batch_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_log_request       <= 1'b0;
      start_recovery_request <= 1'b0;
      timeout_written        <= 1'b0;
    end else begin
      open_log_request       <= write_access && access_address == REG_CONTROL && access_data[0];
      start_recovery_request <= write_access && access_address == REG_CONTROL && access_data[1];
      timeout_written        <= write_access && access_address == REG_IDLE_TIMEOUT;
    end
  end

  // read and answer
  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic        answer_gated_clk;

  always_comb begin
    read_value = '0;
    read_only  = 1'b1;
    mapped     = 1'b1;
    unique case (access_address)
      REG_ID:                read_value = ENGINE_ID;
      REG_CONTROL:           read_only  = 1'b0;
      REG_FIRST_SEQUENCE: begin
        read_value = first_sequence;
        read_only  = 1'b0;
      end
      REG_IDLE_TIMEOUT: begin
        read_value = idle_timeout;
        read_only  = 1'b0;
      end
      REG_STATUS:            read_value = {27'd0, durable_valid, bank_busy, last_recovery_bad, engine_state};
      REG_NEXT_SEQUENCE:     read_value = next_sequence;
      REG_WRITE_OFFSET:      read_value = {13'd0, write_offset};
      REG_DURABLE_OFFSET:    read_value = {13'd0, durable_offset};
      REG_BATCHES_COMMITTED: read_value = batches_committed;
      REG_BATCHES_ABORTED:   read_value = batches_aborted;
      REG_RECOVERED_BATCHES: read_value = recovered_batches;
      REG_LAST_COMMIT:       read_value = {last_commit_valid, 15'd0, last_commit_id};
      REG_REPLACEMENTS_LOW:  read_value = {bank_replacements[1], bank_replacements[0]};
      REG_REPLACEMENTS_HIGH: read_value = {bank_replacements[3], bank_replacements[2]};
      default:               mapped     = 1'b0;
    endcase
  end

  bpe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access_due),
    .test_enable (scan_en),
    .gated_clk   (answer_gated_clk)
  );

  always_ff @(posedge answer_gated_clk) begin
    response_error <= !mapped || (access_write && read_only);
    response_data  <= read_value;
  end

endmodule
