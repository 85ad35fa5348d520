// Lookup port of the read path with its reorder buffer.
// Each accepted request gets the next of 16 buffer entries as its id and the
// count of batch headers that the host port had taken before it, and goes to
// its bank in request order. Results come back per bank, are judged pending
// against the durable position, and leave in request order. A result that is
// next in order goes straight to the port register, which gives the 10-cycle
// idle latency; later ones wait in their entry.
module bpe_lookup_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_open,
  input  logic [5:0]        headers_taken,

  // read path
  input  logic              lkup_req_valid,
  output logic              lkup_req_ready,
  input  logic [22:0]       lkup_req_hash,
  output logic              lkup_rsp_valid,
  input  logic              lkup_rsp_ready,
  output logic              lkup_rsp_hit,
  output logic              lkup_rsp_pending,
  output logic [18:0]       lkup_rsp_offset,

  // toward the crossbar
  output logic              lookup_valid,
  output logic [1:0]        lookup_bank,
  output logic [8:0]        lookup_bucket,
  output logic [11:0]       lookup_tag,
  output logic [4:0]        lookup_id,
  output logic [5:0]        lookup_headers,
  input  logic              lookup_grant,

  // results, one register per bank
  input  logic [3:0]        return_valid,
  input  logic [3:0][4:0]   return_id,
  input  logic [3:0]        return_hit,
  input  logic [3:0][18:0]  return_offset,
  input  logic [3:0]        return_replaced,

  // log positions
  input  logic              durable_valid,
  input  logic [18:0]       durable_offset,
  input  logic              durable_wrapped,
  input  logic [18:0]       write_offset
);

  localparam int ENTRIES = 16;

  logic              request_valid_q;
  logic [22:0]       request_hash_q;
  logic              ready_during_capture;
  logic              request_beat;
  logic [3:0]        allocate_pointer;
  logic [3:0]        head_pointer;
  logic [4:0]        outstanding;

  // port registers
  always_ff @(posedge clk) begin
    request_hash_q <= lkup_req_hash;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q      <= 1'b0;
      ready_during_capture <= 1'b0;
    end else begin
      request_valid_q      <= lkup_req_valid;
      ready_during_capture <= lkup_req_ready;
    end
  end

  assign request_beat = request_valid_q && ready_during_capture;

  // request queue, bypassed when empty
  logic [32:0] queue_in;
  logic [32:0] queue_head;
  logic        queue_not_empty;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [32:0] pending_request;

  assign queue_in = {headers_taken, allocate_pointer, request_hash_q};
  assign pending_request = queue_not_empty ? queue_head : queue_in;

  assign lookup_valid   = queue_not_empty || request_beat;
  assign lookup_bank    = pending_request[1:0];
  assign lookup_bucket  = pending_request[10:2];
  assign lookup_tag     = pending_request[22:11];
  assign lookup_id      = {1'b0, pending_request[26:23]};
  assign lookup_headers = pending_request[32:27];

  assign queue_pop  = lookup_grant && queue_not_empty;
  assign queue_push = request_beat && !(lookup_grant && !queue_not_empty);

  bpe_stream_fifo #(
    .WIDTH (33),
    .DEPTH (4)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_in),
    .pop       (queue_pop),
    .head_data (queue_head),
    .not_empty (queue_not_empty),
    .count     (queue_count)
  );

  // Pending rule per returning bank. An offset is at or after the durable
  // position D when it lies in the circular interval from D to the write
  // offset W; two plain compares replace the subtractions of the rule.
  // durable_wrapped (D above W) is registered in step with D and W.
  logic [3:0]       return_pending;
  logic [3:0][18:0] return_value;

  for (genvar bank = 0; bank < 4; bank++) begin : g_judge
    logic from_durable;
    logic to_write;
    logic in_window;

    assign from_durable = return_offset[bank] >= durable_offset;
    assign to_write     = return_offset[bank] <= write_offset;
    assign in_window    = durable_wrapped ? (from_durable || to_write) : (from_durable && to_write);
    assign return_pending[bank] = (return_hit[bank] || return_replaced[bank]) && (!durable_valid || in_window);
    assign return_value[bank]   = return_hit[bank] ? return_offset[bank] : 19'd0;
  end

  // reorder buffer entries
  logic [ENTRIES-1:0]       entry_filled;
  logic [ENTRIES-1:0]       entry_hit;
  logic [ENTRIES-1:0]       entry_pending;
  logic [18:0]              entry_offset [ENTRIES];
  logic [ENTRIES-1:0]       entry_write;
  logic                     response_load;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [3:0]  select;
    logic        write_hit;
    logic        write_pending;
    logic [18:0] write_offset_value;
    logic        gated_clk;
    logic        stored_hit;
    logic        stored_pending;
    logic [18:0] stored_offset;

    for (genvar bank = 0; bank < 4; bank++) begin : g_select
      assign select[bank] = return_valid[bank] && return_id[bank][3:0] == 4'(index);
    end

    assign entry_write[index] = |select;

    always_comb begin
      write_hit          = 1'b0;
      write_pending      = 1'b0;
      write_offset_value = '0;
      for (int bank = 0; bank < 4; bank++) begin
        write_hit          = write_hit | (select[bank] & return_hit[bank]);
        write_pending      = write_pending | (select[bank] & return_pending[bank]);
        write_offset_value = write_offset_value | ({19{select[bank]}} & return_value[bank]);
      end
    end

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_hit     <= write_hit;
      stored_pending <= write_pending;
      stored_offset  <= write_offset_value;
    end

    assign entry_hit[index]     = stored_hit;
    assign entry_pending[index] = stored_pending;
    assign entry_offset[index]  = stored_offset;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_filled[index] <= 1'b0;
      end else if (response_load && head_pointer == 4'(index)) begin
        entry_filled[index] <= 1'b0;
      end else if (entry_write[index]) begin
        entry_filled[index] <= 1'b1;
      end
    end
  end

  // next response in order, from a returning bank or from its entry
  logic [3:0]  head_bypass;
  logic        head_available;
  logic        next_hit;
  logic        next_pending;
  logic [18:0] next_offset;
  logic        response_gated_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bypass
    assign head_bypass[bank] = return_valid[bank] && return_id[bank][3:0] == head_pointer;
  end

  always_comb begin
    next_hit     = entry_hit[head_pointer];
    next_pending = entry_pending[head_pointer];
    next_offset  = entry_offset[head_pointer];
    for (int bank = 0; bank < 4; bank++) begin
      if (head_bypass[bank]) begin
        next_hit     = return_hit[bank];
        next_pending = return_pending[bank];
        next_offset  = return_value[bank];
      end
    end
  end

  assign head_available = entry_filled[head_pointer] || |head_bypass;
  assign response_load  = (!lkup_rsp_valid || lkup_rsp_ready) && head_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkup_rsp_valid <= 1'b0;
    end else begin
      lkup_rsp_valid <= response_load || (lkup_rsp_valid && !lkup_rsp_ready);
    end
  end

  bpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    lkup_rsp_hit     <= next_hit;
    lkup_rsp_pending <= next_pending;
    lkup_rsp_offset  <= next_offset;
  end

  // ids and ready
  // A response waiting in the port register still counts as outstanding,
  // so at most 16 lookups are accepted and not yet taken.
  logic response_held;

  assign response_held = lkup_rsp_valid && !lkup_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      head_pointer     <= '0;
      outstanding      <= '0;
      lkup_req_ready   <= 1'b0;
    end else begin
      if (request_beat) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (response_load) begin
        head_pointer <= head_pointer + 1'b1;
      end
      outstanding    <= outstanding + {4'b0, request_beat} - {4'b0, response_load};
      lkup_req_ready <= port_open
                        && ({1'b0, outstanding} + {5'b0, request_beat} + {5'b0, lkup_req_ready} + {5'b0, response_held}) <= 6'd15
                        && ({1'b0, queue_count} + {3'b0, request_beat} + {3'b0, lkup_req_ready}) <= 4'd3;
    end
  end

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

  // every result belongs to an open entry
  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd4) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (return_valid[bank]) begin
          assert (!entry_filled[return_id[bank][3:0]]);
        end
      end
    end
  end

endmodule
