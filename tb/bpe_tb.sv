`timescale 1ns/1ps
// Top-level self-checking testbench of the batch-put engine.
module bpe_tb;
  import bpe_model_pkg::*;

  // clocks and resets
  real  core_period_ns;
  real  ring_period_ns;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // ports
  logic          scan_en = 0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;
  logic          host_tvalid = 0;
  logic          host_tready;
  logic [127:0]  host_tdata = '0;
  logic [15:0]   host_tkeep = '0;
  logic          host_tlast = 0;
  logic          host_tuser = 0;
  logic          lkup_req_valid = 0;
  logic          lkup_req_ready;
  logic [31:0]   lkup_req_hash = '0;
  logic          lkup_rsp_valid;
  logic          lkup_rsp_ready = 0;
  logic          lkup_rsp_hit;
  logic          lkup_rsp_pending;
  logic [18:0]   lkup_rsp_offset;
  logic          flash_tvalid;
  logic          flash_tready = 0;
  logic [127:0]  flash_tdata;
  logic          flash_tlast;
  logic          rcv_tvalid = 0;
  logic          rcv_tready;
  logic [127:0]  rcv_tdata = '0;
  logic          rcv_tlast = 0;
  logic          ring_in_valid = 0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;

  bpe_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_tvalid      (host_tvalid),
    .host_tready      (host_tready),
    .host_tdata       (host_tdata),
    .host_tkeep       (host_tkeep),
    .host_tlast       (host_tlast),
    .host_tuser       (host_tuser),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_ready   (lkup_req_ready),
    .lkup_req_hash    (lkup_req_hash),
    .lkup_rsp_valid   (lkup_rsp_valid),
    .lkup_rsp_ready   (lkup_rsp_ready),
    .lkup_rsp_hit     (lkup_rsp_hit),
    .lkup_rsp_pending (lkup_rsp_pending),
    .lkup_rsp_offset  (lkup_rsp_offset),
    .flash_tvalid     (flash_tvalid),
    .flash_tready     (flash_tready),
    .flash_tdata      (flash_tdata),
    .flash_tlast      (flash_tlast),
    .rcv_tvalid       (rcv_tvalid),
    .rcv_tready       (rcv_tready),
    .rcv_tdata        (rcv_tdata),
    .rcv_tlast        (rcv_tlast),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Inputs change INPUT_DELAY_NS after the edge that samples them, as a real
  // driver's would. Changed at the edge itself, they can be taken a cycle
  // early by zero-delay netlist flops on a buffered or gated clock.
  localparam real INPUT_DELAY_NS = 0.1;

  // the bucket that the capacity run fills past its slots and the stash
  localparam int FULL_BUCKET = 400;

  // minimum reset lengths: 8 core_clk and 4 ring_clk cycles each
  localparam real RESET_MIN_RING_CYCLES = 4.0;
  localparam real RESET_MIN_CORE_CYCLES = 8.0;

  // ABORT-only batches aimed at an idle flush. Each beat is taken this many
  // cycles from where the flushed unit's first beat shows when the batch
  // before it is alone, which brings it to the packer from five cycles
  // before to five after the flush closes the unit.
  localparam int AIM_IDLE_TIMEOUT = 100;
  localparam int AIM_FIRST = -29;
  localparam int AIM_LAST  = -19;

  // rounds of the lookup-order case and batches of the scrub-rate case
  localparam int LOOKUP_ORDER_ROUNDS = 40;
  localparam int SCRUB_RATE_BATCHES = 8000;

  // Rounds of the lookup-clear case. After the first four it goes on until
  // a round has taken a lookup at the close of the port.
  localparam int LOOKUP_CLEAR_ROUNDS = 4;
  localparam int LOOKUP_CLEAR_ROUNDS_MAX = 12;

  // lookup share of a bank during a walk
  localparam int SCRUB_SHARE_LEAD = 128;
  localparam int SCRUB_SHARE_SETTLE = 32;
  localparam int SCRUB_SHARE_WINDOW = 768;
  localparam int SCRUB_SHARE_ALLOWANCE = 6;

  string     test_name;
  int        seed;
  scoreboard sb;
  int        cycle = 0;
  int        ring_cycle = 0;

  // Every process that draws at a clock edge has a random source of its own,
  // so that the order in which the simulator runs the processes of one time
  // step never changes what each of them draws.
  random_source host_rng;
  random_source flash_rng;
  random_source lookup_rng;
  random_source rcv_rng;
  random_source traffic_rng;
  random_source ring_reset_rng;
  random_source split_rng;

  task automatic fail(string message);
    sb.fail(message);
  endtask

  // The test and traffic threads act INPUT_DELAY_NS after an edge, once
  // every process of the edge has run, and read the outputs that it left.
  task automatic tick();
    @(posedge clk);
    #(INPUT_DELAY_NS);
  endtask

  //--------------------------------------------------------------------------
  // clocks
  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    sb = new(test_name, seed);
    host_rng = new(seed + 32'h1000);
    flash_rng = new(seed + 32'h2000);
    lookup_rng = new(seed + 32'h3000);
    rcv_rng = new(seed + 32'h4000);
    traffic_rng = new(seed + 32'h5000);
    ring_reset_rng = new(seed + 32'h6000);
    split_rng = new(seed + 32'h7000);
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.1494;
    if (INPUT_DELAY_NS >= core_period_ns / 2.0)
      fail($sformatf("a core period of %0.4f ns leaves no room for the input delay", core_period_ns));
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a seed-dependent phase, so that runs cross the
  // clock boundary at different points. The seed is read here again, since
  // the order of the initial blocks at time 0 is free.
  initial begin
    int ring_seed;
    if (!$value$plusargs("seed=%d", ring_seed)) ring_seed = 1;
    ring_period_ns = 10.0;
    #(0.1 + (ring_seed % 97) * 0.097);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // The scoreboard's count moves between edges, so that every process of
  // an edge reads the same value as the bench's own count.
  always @(posedge clk) cycle <= cycle + 1;
  always @(negedge clk) if (sb != null) sb.cycle = cycle;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  //--------------------------------------------------------------------------
  // reset tracking
  //--------------------------------------------------------------------------

  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit core_reset_held;
  bit ring_reset_held;

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end
  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges <= ring_reset_edges + 1;
    else ring_reset_edges <= 0;
  end

  // Outputs are judged, at the next edge, on the value that each reset edge
  // from the fourth on left. That edge comes after the release when a reset
  // has its minimum length, so these flags do not look at the reset pins.
  assign core_reset_held = core_reset_edges >= 4;
  assign ring_reset_held = ring_reset_edges >= 4;

  // port rules
  bit ports_closed = 1;
  bit recovery_window = 0;

  // After START_RECOVERY the host port closes at the last beat of the batch
  // in progress (serial recovery_close_serial), and the host goes on
  // offering beats until the recovery has ended.
  int recovery_close_serial = -1;
  bit host_closed = 0;

  //--------------------------------------------------------------------------
  // host stream driver
  //--------------------------------------------------------------------------

  bit host_probe = 0;
  int beats_accepted = 0;
  int valid_cycles = 0;
  bit measure_throughput = 0;

  always @(posedge clk) begin
    // beats offered by the probe are judged by the port rules below
    if (host_tvalid && host_tready) begin
      if (!host_probe && sb.host_queue.size() > 0) begin
        host_beat_t beat;
        beat = sb.host_queue.pop_front();
        beats_accepted++;
        sb.last_host_beat = cycle;
        if (beat.header) sb.batch_header_cycle[beat.serial] = cycle;
        if (beat.last) sb.batch_end_cycle[beat.serial] = cycle;
        if (beat.last && beat.serial == recovery_close_serial) begin
          recovery_close_serial = -1;
          host_probe = 1;
          host_closed <= 1;
        end
      end
    end
    if (measure_throughput && host_tvalid) valid_cycles++;

    if (host_probe) begin
      host_tvalid <= #(INPUT_DELAY_NS) 1;
      host_tdata <= #(INPUT_DELAY_NS) random_beat(host_rng);
      host_tlast <= #(INPUT_DELAY_NS) 1;
      host_tuser <= #(INPUT_DELAY_NS) 0;
    end else if (host_tvalid && !host_tready) begin
      // hold the beat
    end else if (sb.host_queue.size() > 0 && sb.host_queue[0].gap > 0) begin
      sb.host_queue[0].gap--;
      host_tvalid <= #(INPUT_DELAY_NS) 0;
    end else if (sb.host_queue.size() > 0) begin
      host_tvalid <= #(INPUT_DELAY_NS) 1;
      host_tdata <= #(INPUT_DELAY_NS) sb.host_queue[0].data;
      host_tlast <= #(INPUT_DELAY_NS) sb.host_queue[0].last;
      host_tuser <= #(INPUT_DELAY_NS) sb.host_queue[0].user;
      host_tkeep <= #(INPUT_DELAY_NS) 16'(host_rng.next());
    end else begin
      host_tvalid <= #(INPUT_DELAY_NS) 0;
    end
  end

  //--------------------------------------------------------------------------
  // flash back end and unit capture
  //--------------------------------------------------------------------------

  int        flash_stall_percent = 0;
  int        flash_units_allowed = -1;
  int        flash_stall_left = 0;
  bit [31:0] unit_words [UNIT_WORDS];
  int        unit_beat = 0;
  int        unit_first_valid = -1;
  bit        flash_was_stalled = 0;
  bit        held_at_recovery = 0;
  logic [127:0] flash_held_data;
  logic      flash_held_last;

  always @(posedge clk) begin
    bit allow;
    allow = (flash_units_allowed < 0) || (sb.units_seen < flash_units_allowed);
    if (flash_stall_left > 0) begin
      flash_stall_left--;
      allow = 0;
    end else if (flash_stall_percent > 0 && flash_rng.chance(flash_stall_percent)) begin
      flash_stall_left = flash_rng.range(0, 12);
      allow = 0;
    end
    flash_tready <= #(INPUT_DELAY_NS) allow;
  end

  always @(posedge clk) begin
    if (core_reset_held && flash_tvalid)
      fail($sformatf("flash_tvalid high on the value left by core edge %0d after rst_n fell", core_reset_edges));
    if (!rst_n) begin
      // a unit cut by the reset is dropped by the back end
      unit_beat = 0;
      unit_first_valid = -1;
      flash_was_stalled = 0;
    end else begin
      // judged before this edge's beat, so rcv_tready may rise only after
      // the last held unit has been taken
      held_at_recovery = sb.recovery_flush && sb.units_held();
      if (recovery_window && rcv_tready) begin
        if (held_at_recovery)
          fail($sformatf("rcv_tready high while %0d units held at START_RECOVERY are not sent",
                         sb.log.finished.size() + (sb.log.current.last_batch >= 0)));
        sb.recovery_flush = 0;
      end

      if (flash_was_stalled) begin
        if (!flash_tvalid) fail("flash_tvalid fell before its beat was taken");
        else if (flash_tdata !== flash_held_data || flash_tlast !== flash_held_last)
          fail("flash_tdata changed while the beat waited for flash_tready");
      end
      if (flash_tvalid && unit_first_valid < 0) unit_first_valid = cycle;
      if (flash_tvalid && flash_tready) begin
        if (flash_tlast !== (unit_beat == 255))
          fail($sformatf("flash_tlast is %b on beat %0d of a unit", flash_tlast, unit_beat));
        for (int w = 0; w < 4; w++) unit_words[4*unit_beat + w] = flash_tdata[32*w +: 32];
        unit_beat++;
        if (unit_beat == 256) begin
          sb.check_unit(unit_words, unit_first_valid);
          unit_beat = 0;
          unit_first_valid = -1;
        end
      end
      flash_was_stalled = flash_tvalid && !flash_tready;
      flash_held_data = flash_tdata;
      flash_held_last = flash_tlast;
    end
  end

  //--------------------------------------------------------------------------
  // lookup port
  //--------------------------------------------------------------------------

  bit [31:0] lookup_queue [$];
  bit        lookup_probe = 0;
  int        lookups_accepted = 0;
  int        lookup_random_percent = 0;
  int        rsp_ready_percent = 100;
  bit        rsp_was_stalled = 0;
  logic [20:0] rsp_held;

  // random lookups draw from lookup_focus instead of every known key while
  // it holds any
  bit [31:0] lookup_focus [$];

  // keys whose last answer a test follows, by group
  int        watched_lookups [bit [31:0]];
  bit        watched_missed [2];
  int        watched_hits [2];

  function automatic bit [31:0] random_lookup_hash(random_source source);
    if (lookup_focus.size() > 0 && source.chance(75))
      return lookup_focus[source.range(0, lookup_focus.size() - 1)];
    if (sb.known_hashes.size() > 0 && source.chance(75))
      return sb.known_hashes[source.range(0, sb.known_hashes.size() - 1)];
    return source.next();
  endfunction

  function automatic logic [127:0] random_beat(random_source source);
    logic [127:0] data;
    for (int i = 0; i < 4; i++) data[32*i +: 32] = source.next();
    return data;
  endfunction

  always @(posedge clk) begin
    if (lkup_req_valid && lkup_req_ready) begin
      if (!lookup_probe && lookup_queue.size() > 0) begin
        lookup_t entry;
        entry.hash = lookup_queue.pop_front();
        entry.accept_cycle = cycle;
        entry.first_valid = -1;
        sb.lookup_outstanding.push_back(entry);
        lookups_accepted++;
      end
    end

    if (lookup_probe) begin
      lkup_req_valid <= #(INPUT_DELAY_NS) 1;
      lkup_req_hash <= #(INPUT_DELAY_NS) lookup_rng.next();
    end else if (lkup_req_valid && !lkup_req_ready) begin
      // hold the request
    end else begin
      if (lookup_queue.size() == 0 && lookup_random_percent > 0 && lookup_rng.chance(lookup_random_percent))
        lookup_queue.push_back(random_lookup_hash(lookup_rng));
      if (lookup_queue.size() > 0) begin
        lkup_req_valid <= #(INPUT_DELAY_NS) 1;
        lkup_req_hash <= #(INPUT_DELAY_NS) lookup_queue[0];
      end else begin
        lkup_req_valid <= #(INPUT_DELAY_NS) 0;
      end
    end
    lkup_rsp_ready <= #(INPUT_DELAY_NS) lookup_rng.chance(rsp_ready_percent);
  end

  // counted between edges, once both the acceptance and the response of an
  // edge are in
  always @(negedge clk) begin
    if (sb.lookup_outstanding.size() > LOOKUPS_OUTSTANDING)
      fail($sformatf("%0d lookups outstanding, at most %0d allowed", sb.lookup_outstanding.size(), LOOKUPS_OUTSTANDING));
  end

  always @(posedge clk) begin
    if (core_reset_held && lkup_rsp_valid)
      fail($sformatf("lkup_rsp_valid high on the value left by core edge %0d after rst_n fell", core_reset_edges));
    if (!rst_n) begin
      // responses on the reset's first three edges are not judged
      if (core_reset_held) sb.lookup_outstanding.delete();
      rsp_was_stalled = 0;
    end else begin
      if (rsp_was_stalled) begin
        if (!lkup_rsp_valid) fail("lkup_rsp_valid fell before the response was taken");
        else if ({lkup_rsp_hit, lkup_rsp_pending, lkup_rsp_offset} !== rsp_held)
          fail("lookup response changed while it waited for lkup_rsp_ready");
      end
      if (lkup_rsp_valid) begin
        if (sb.lookup_outstanding.size() == 0) fail("lookup response without an outstanding lookup");
        else if (sb.lookup_outstanding[0].first_valid < 0) sb.lookup_outstanding[0].first_valid = cycle;
      end
      if (lkup_rsp_valid && lkup_rsp_ready && sb.lookup_outstanding.size() > 0) begin
        lookup_t answered;
        answered = sb.lookup_outstanding.pop_front();
        if (watched_lookups.exists(answered.hash)) begin
          watched_missed[watched_lookups[answered.hash]] = !lkup_rsp_hit;
          if (lkup_rsp_hit) watched_hits[watched_lookups[answered.hash]]++;
        end
        sb.check_lookup(answered, lkup_rsp_hit, lkup_rsp_pending, lkup_rsp_offset);
      end
      rsp_was_stalled = lkup_rsp_valid && !lkup_rsp_ready;
      rsp_held = {lkup_rsp_hit, lkup_rsp_pending, lkup_rsp_offset};
    end
  end

  // lookups taken at the last edge that sampled lkup_req_ready high, and at
  // the edge before it
  int        ready_last_cycle = -1;
  bit        ready_last_taken = 0;
  bit        ready_last_taken_before = 0;
  bit [31:0] ready_last_hash;
  bit        lookup_taken_previous = 0;

  always @(posedge clk) begin
    if (lkup_req_ready) begin
      ready_last_cycle = cycle;
      ready_last_taken = lkup_req_valid && !lookup_probe;
      ready_last_taken_before = lookup_taken_previous;
      ready_last_hash = lkup_req_hash;
    end
    lookup_taken_previous = lkup_req_valid && lkup_req_ready && !lookup_probe;
  end

  //--------------------------------------------------------------------------
  // recovery stream
  //--------------------------------------------------------------------------

  bit rcv_probe = 0;

  always @(posedge clk) begin
    if (rcv_tvalid && rcv_tready && !rcv_probe && sb.rcv_queue.size() > 0) begin
      void'(sb.rcv_queue.pop_front());
      sb.last_rcv_beat = cycle;
    end
    if (rcv_probe) begin
      rcv_tvalid <= #(INPUT_DELAY_NS) 1;
      rcv_tdata <= #(INPUT_DELAY_NS) random_beat(rcv_rng);
      rcv_tlast <= #(INPUT_DELAY_NS) rcv_rng.next() % 2 == 1;
    end else if (rcv_tvalid && !rcv_tready) begin
      // hold
    end else if (sb.rcv_queue.size() > 0) begin
      rcv_tvalid <= #(INPUT_DELAY_NS) 1;
      rcv_tdata <= #(INPUT_DELAY_NS) sb.rcv_queue[0].data;
      rcv_tlast <= #(INPUT_DELAY_NS) sb.rcv_queue[0].last;
    end else begin
      rcv_tvalid <= #(INPUT_DELAY_NS) 0;
    end
  end

  //--------------------------------------------------------------------------
  // port rules checked in every cycle
  //--------------------------------------------------------------------------

  always @(posedge clk) begin
    if (core_reset_held) begin
      if (host_tready) fail($sformatf("host_tready high on the value left by core edge %0d after rst_n fell", core_reset_edges));
      if (lkup_req_ready) fail($sformatf("lkup_req_ready high on the value left by core edge %0d after rst_n fell", core_reset_edges));
      if (rcv_tready) fail($sformatf("rcv_tready high on the value left by core edge %0d after rst_n fell", core_reset_edges));
    end
    if (rst_n && ports_closed) begin
      if (host_tready)
        fail($sformatf("host_tready high while the log is closed or recovering, %0d recovery beats not taken",
                       sb.rcv_queue.size()));
      if (lkup_req_ready)
        fail($sformatf("lkup_req_ready high while the log is closed or recovering, %0d recovery beats not taken",
                       sb.rcv_queue.size()));
    end
    if (rst_n && !recovery_window && rcv_tready) fail("rcv_tready high outside recovery");
    if (rst_n && host_closed && host_tready)
      fail($sformatf("host_tready high after the batch that START_RECOVERY let end, %0d recovery beats not taken",
                     sb.rcv_queue.size()));
  end

  //--------------------------------------------------------------------------
  // register ring master
  //--------------------------------------------------------------------------

  bit [7:0] ring_out_bytes [$];
  int       ring_frames_seen = 0;
  bit [7:0] ring_frame_seen [6];
  bit       ring_expect = 0;
  bit       ring_busy = 0;
  bit       ring_request = 0;
  bit       ring_done = 0;
  bit [7:0] ring_request_frame [6];
  bit [7:0] ring_answer [6];
  bit       ring_answer_lost;

  always @(posedge ring_clk) begin
    if (ring_reset_held && ring_out_valid)
      fail($sformatf("ring_out_valid high on the value left by ring edge %0d after ring_rst_n fell", ring_reset_edges));
    if (!ring_rst_n || ring_reset_held) begin
      ring_out_bytes.delete();
    end else if (ring_out_valid) begin
      ring_out_bytes.push_back(ring_out_data);
      if (ring_out_bytes.size() == 6) begin
        foreach (ring_frame_seen[i]) ring_frame_seen[i] = ring_out_bytes[i];
        if (!ring_expect)
          fail($sformatf("ring frame %02h %02h left the node when none was expected",
                         ring_frame_seen[0], ring_frame_seen[1]));
        ring_frames_seen++;
        ring_out_bytes.delete();
      end
    end else if (ring_out_bytes.size() > 0) begin
      fail("ring frame bytes left on cycles that were not consecutive");
    end
  end

  bit [7:0]  access_status;
  bit [31:0] access_value;
  bit        access_lost;
  bit        request_raw;
  bit        request_write;
  bit [6:0]  request_address;
  bit [31:0] request_data;

  // One process makes every ring access, so that its code is built once. A
  // frame is lost when nothing comes back within 64 ring cycles of its last
  // byte. A raw request sends ring_request_frame as it is and leaves the
  // answer in ring_answer unchecked.
  initial begin
    forever begin
      int waited;
      int seen_before;
      wait (ring_request && !ring_done);
      if (!request_raw) begin
        ring_request_frame[0] = 8'h00;
        ring_request_frame[1] = {request_write, request_address};
        for (int i = 0; i < 4; i++) ring_request_frame[2+i] = request_data[8*i +: 8];
      end
      seen_before = ring_frames_seen;
      ring_expect = 1;
      for (int i = 0; i < 6; i++) begin
        @(posedge ring_clk);
        ring_in_valid <= #(INPUT_DELAY_NS) 1;
        ring_in_data <= #(INPUT_DELAY_NS) ring_request_frame[i];
      end
      @(posedge ring_clk);
      ring_in_valid <= #(INPUT_DELAY_NS) 0;
      ring_in_data <= #(INPUT_DELAY_NS) 0;
      waited = 0;
      while (ring_frames_seen == seen_before && waited < 65) begin
        @(posedge ring_clk);
        #(INPUT_DELAY_NS);
        waited++;
      end
      ring_answer_lost = (ring_frames_seen == seen_before);
      ring_answer = ring_frame_seen;
      ring_expect = 0;
      access_lost = ring_answer_lost;
      access_status = ring_answer[0];
      for (int i = 0; i < 4; i++) access_value[8*i +: 8] = ring_answer[2+i];
      if (!request_raw && !access_lost) begin
        if (ring_answer[1] != ring_request_frame[1])
          fail($sformatf("ring frame byte 1 came back as %02h, sent %02h", ring_answer[1], ring_request_frame[1]));
        if (access_status != 8'h80 && access_status != 8'hC0)
          fail($sformatf("ring frame came back with byte 0 %02h", access_status));
        if ((request_write || access_status == 8'hC0) && access_value != request_data)
          fail($sformatf("ring frame data came back as %08h, sent %08h", access_value, request_data));
      end
      ring_done = 1;
      wait (!ring_request);
      ring_done = 0;
    end
  end

  task automatic ring_post(bit raw, bit write, bit [6:0] address, bit [31:0] data);
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    request_raw = raw;
    request_write = write;
    request_address = address;
    request_data = data;
    ring_request = 1;
    wait (ring_done);
    ring_request = 0;
    wait (!ring_done);
    ring_busy = 0;
  endtask

  task automatic ring_frame(input bit [7:0] frame_in [6], output bit [7:0] frame_out [6], output bit lost);
    while (ring_busy) @(posedge ring_clk);
    ring_request_frame = frame_in;
    ring_post(1, 0, 0, 0);
    frame_out = ring_answer;
    lost = ring_answer_lost;
  endtask

  // one register access; the answer is left in access_*
  task automatic ring_access(input bit write, input bit [6:0] address, input bit [31:0] data);
    ring_post(0, write, address, data);
  endtask

  // an access that must succeed
  task automatic reg_access(input bit write, input bit [6:0] address, input bit [31:0] data);
    ring_access(write, address, data);
    if (access_lost) fail($sformatf("no ring answer to an access of register %02h", address));
    if (access_status != 8'h80)
      fail($sformatf("access of register %02h (write %0d) answered with status %02h", address, write, access_status));
  endtask

  task automatic reg_write(input bit [6:0] address, input bit [31:0] value);
    reg_access(1, address, value);
  endtask

  task automatic reg_expect(input bit [6:0] address, input bit [31:0] expected, input bit [31:0] mask);
    reg_access(0, address, sb.rng.next());
    if ((access_value & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, access_value, expected, mask));
  endtask

  task automatic reg_expect_error(input bit write, input bit [6:0] address);
    ring_access(write, address, sb.rng.next());
    if (access_lost || access_status != 8'hC0)
      fail($sformatf("access to register %02h (write %0d) did not give error status", address, write));
  endtask

  // frames for other nodes pass through with their hop count lowered
  task automatic forward_frames();
    bit [7:0] frame_in [6];
    bit [7:0] frame_out [6];
    bit [7:0] hops [5];
    bit lost;
    hops = '{8'd1, 8'd3, 8'd127, 8'h80, 8'hC0};
    foreach (hops[h]) begin
      frame_in[0] = hops[h];
      frame_in[1] = {1'b1, 7'h02};
      for (int i = 2; i < 6; i++) frame_in[i] = 8'(sb.rng.next());
      ring_frame(frame_in, frame_out, lost);
      if (lost) fail($sformatf("frame with byte 0 %02h was not forwarded", hops[h]));
      for (int i = 0; i < 6; i++) begin
        bit [7:0] expected;
        expected = (i == 0 && hops[h] < 8'h80) ? hops[h] - 8'd1 : frame_in[i];
        if (frame_out[i] != expected)
          fail($sformatf("forwarded frame byte %0d is %02h, expected %02h", i, frame_out[i], expected));
      end
    end
  endtask

  task automatic check_forwarding();
    forward_frames();
    // none of them wrote FIRST_SEQUENCE
    reg_expect(7'h02, sb.reg_first_sequence, '1);
  endtask

  // Reads both batch counters. Lookups accepted after the reads see every
  // batch that they count.
  task automatic sync_counters();
    bit [31:0] committed;
    reg_access(0, 7'h08, 0);
    committed = access_value;
    reg_access(0, 7'h09, 0);
    sb.add_sync(committed, access_value, cycle);
  endtask

  bit poll_enable = 0;

  // stops the counter poller and waits for its access to end
  task automatic stop_polling();
    poll_enable = 0;
    @(posedge ring_clk);
    while (ring_busy) @(posedge ring_clk);
  endtask

  // The poller pauses after each read, so that an access waiting on
  // ring_busy at a ring edge gets the ring. Without the pause it took the
  // ring again in the same time step and could hold it for good.
  initial begin
    forever begin
      if (poll_enable && rst_n && ring_rst_n) begin
        sync_counters();
        repeat (4) @(posedge ring_clk);
      end else begin
        @(posedge ring_clk);
      end
    end
  end

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  function automatic real reset_min_ns();
    real by_core;
    real by_ring;
    by_core = RESET_MIN_CORE_CYCLES * core_period_ns;
    by_ring = RESET_MIN_RING_CYCLES * ring_period_ns;
    return (by_core > by_ring) ? by_core : by_ring;
  endfunction

  // asserted and released at a random point within a core cycle
  task automatic core_reset_assert();
    #(sb.rng.range(1, 997) * 0.001);
    rst_n = 0;
    sb.forget_core_state();
    recovery_close_serial = -1;
    host_closed = 0;
    lookup_queue.delete();
    ports_closed = 1;
    recovery_window = 0;
    probe_ports(1);
  endtask

  task automatic core_reset_release();
    #(sb.rng.range(1, 997) * 0.001);
    rst_n = 1;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    #(reset_min_ns());
    core_reset_release();
  endtask

  // A long core reset. Frames for other nodes pass as usual, and frames for
  // this node are answered with error status or performed, so a read gives
  // a register's reset value.
  task automatic core_reset_with_frames();
    core_reset_assert();
    #(reset_min_ns());
    forward_frames();
    ring_access(0, 7'h04, 0);
    if (access_lost) fail("no ring answer to a STATUS read during a core reset");
    if (access_status == 8'h80 && (access_value & 32'hFFFF_FFF7) != 32'h1)
      fail($sformatf("STATUS read %08h during a core reset, its reset value is 1", access_value));
    ring_access(0, 7'h00, 0);
    if (access_lost) fail("no ring answer to an ID read during a core reset");
    if (access_status == 8'h80 && access_value != 32'h42504531)
      fail($sformatf("ID read %08h during a core reset", access_value));
    ring_access(0, 7'h08, 0);
    if (access_lost) fail("no ring answer to a counter read during a core reset");
    if (access_status == 8'h80 && access_value != 0)
      fail($sformatf("BATCHES_COMMITTED read %08h during a core reset", access_value));
    forward_frames();
    #(reset_min_ns());
    core_reset_release();
  endtask

  task automatic ring_reset_pulse();
    #(ring_reset_rng.range(1, 997) * 0.001);
    ring_rst_n = 0;
    #(reset_min_ns());
    ring_rst_n = 1;
  endtask

  // offers a beat, a lookup and a recovery beat until the ports may open
  task automatic probe_ports(bit on);
    host_probe = on;
    lookup_probe = on;
    rcv_probe = on;
    if (!on) begin
      tick();
      host_tvalid <= #(INPUT_DELAY_NS) 0;
      lkup_req_valid <= #(INPUT_DELAY_NS) 0;
      rcv_tvalid <= #(INPUT_DELAY_NS) 0;
      tick();
    end
  endtask

  task automatic wait_state(input bit [1:0] state, input int limit_cycles);
    int start;
    start = cycle;
    forever begin
      reg_access(0, 7'h04, 0);
      if (access_value[1:0] == state) break;
      if (cycle - start > limit_cycles)
        fail($sformatf("STATUS state stayed %0d, expected %0d within %0d cycles", access_value[1:0], state, limit_cycles));
    end
  endtask

  task automatic set_idle_timeout(int timeout);
    reg_write(7'h03, timeout);
    sb.reg_idle_timeout = timeout;
    sb.idle_timeout = timeout;
  endtask

  task automatic open_log(bit [31:0] first_sequence, int timeout);
    wait_state(2'd0, 4000);
    reg_expect(7'h04, 0, 32'h1F);
    if (timeout != sb.reg_idle_timeout) set_idle_timeout(timeout);
    reg_expect(7'h03, sb.reg_idle_timeout, '1);
    reg_write(7'h02, first_sequence);
    sb.reg_first_sequence = first_sequence;
    reg_expect(7'h02, first_sequence, '1);
    probe_ports(0);
    sb.open_log(first_sequence);
    ports_closed = 0;
    reg_write(7'h01, 32'h1);
    wait_state(2'd2, 2000);
  endtask

  //--------------------------------------------------------------------------
  // waiting for traffic to settle
  //--------------------------------------------------------------------------

  task automatic wait_host_idle(int limit);
    int start;
    start = cycle;
    while (sb.host_queue.size() > 0 || (host_tvalid && !host_probe)) begin
      tick();
      if (cycle - start > limit) fail($sformatf("host stream still has %0d beats after %0d cycles", sb.host_queue.size(), limit));
    end
  endtask

  task automatic wait_batch_header(int serial, int limit);
    int start;
    start = cycle;
    while (sb.batch_header_cycle[serial] < 0) begin
      tick();
      if (cycle - start > limit) fail($sformatf("the header of batch %0d was not taken in %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_lookups_done(int limit);
    int start;
    start = cycle;
    while (lookup_queue.size() > 0 || sb.lookup_outstanding.size() > 0 || lkup_req_valid) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("%0d lookups still waiting after %0d cycles", lookup_queue.size() + sb.lookup_outstanding.size(), limit));
    end
  endtask

  // Lets the idle flush run and waits until every expected unit has been
  // sent. The model flushes at once; the unit check judges the timing.
  task automatic wait_log_out(int limit);
    int start;
    wait_host_idle(limit);
    sb.flush_after_batch();
    start = cycle;
    while (sb.log.finished.size() > 0) begin
      tick();
      if (cycle - start > limit) fail($sformatf("%0d expected units not sent after %0d cycles", sb.log.finished.size(), limit));
    end
  endtask

  // host stream idle, all units out, lookups answered and a counter read
  // that covers every batch
  task automatic settle(int limit);
    int start;
    wait_log_out(limit);
    lookup_random_percent = 0;
    wait_lookups_done(limit);
    start = cycle;
    do begin
      sync_counters();
      if (cycle - start > limit) fail("the batch counters do not count every batch sent");
    end while (!sb.synced() && sb.batch_serial > 0);
  endtask

  task automatic check_counters();
    reg_expect(7'h08, sb.committed_serials.size(), '1);
    reg_expect(7'h09, sb.aborted_serials.size(), '1);
  endtask

  // REPLACEMENTS_LOW and REPLACEMENTS_HIGH, where the model knows them
  task automatic check_replacement_counts();
    if (!sb.replacements_known()) return;
    reg_access(0, 7'h0C, 0);
    sb.check_replacements(0, access_value);
    reg_access(0, 7'h0D, 0);
    sb.check_replacements(1, access_value);
  endtask

  // registers that follow the log, checked while nothing moves
  task automatic check_log_registers();
    reg_access(0, 7'h04, 0);
    if (access_value[1:0] != 2'd2) fail($sformatf("STATUS state %0d while the log is open", access_value[1:0]));
    if (access_value[4] != sb.durable_valid)
      fail($sformatf("STATUS D valid is %0d, expected %0d", access_value[4], sb.durable_valid));
    reg_expect(7'h05, sb.log.next_sequence(), '1);
    reg_expect(7'h06, {13'd0, sb.log.offset()}, 32'h7FFFF);
    if (sb.durable_valid) begin
      reg_access(0, 7'h07, 0);
      if (access_value[18:0] != sb.durable && access_value[18:0] != sb.durable_alt)
        fail($sformatf("DURABLE_OFFSET reads %05h, expected %05h", access_value[18:0], sb.durable));
    end
    reg_expect(7'h0B, {sb.last_commit_valid, 15'd0, sb.last_commit_id}, 32'h8000FFFF);
    reg_expect(7'h01, 0, '1);
    check_replacement_counts();
  endtask

  // looks up every given hash in turn
  task automatic check_hashes(bit [31:0] hashes [$]);
    foreach (hashes[i]) lookup_queue.push_back(hashes[i]);
    wait_lookups_done(20000 + 40 * hashes.size());
  endtask

  task automatic check_known();
    check_hashes(sb.known_hashes);
  endtask

  //--------------------------------------------------------------------------
  // recovery
  //--------------------------------------------------------------------------

  log_unit recovery_units [$];
  int      recovery_beats [$];

  // a unit sent up to the given beat, which carries rcv_tlast
  task automatic recovery_add(log_unit unit, int last_beat);
    recovery_units.push_back(unit);
    recovery_beats.push_back(last_beat);
  endtask

  task automatic recovery_add_captured(int first, int last);
    for (int i = first; i <= last; i++) recovery_add(sb.captured[i], 255);
  endtask

  // Lookups that run into a recovery are answered from the index before the
  // clear. The model changes only once the ports open again.
  bit lookups_into_recovery = 0;
  int host_beats_at_recovery;

  // Set by a test whose batch is surely still on the host stream when
  // START_RECOVERY takes effect. The host then offers beats from the
  // batch's last beat on, and none may be taken.
  bit hold_host_after = 0;

  // Writes START_RECOVERY and waits until the ports have closed, the lookups
  // taken before have been answered and every unit has been sent, the
  // flushed partial one included. A batch in progress on the host stream is
  // let end first.
  task automatic start_recovery();
    int start;
    recovery_window = 1;
    sb.recovery_flush = sb.log.open;
    if (hold_host_after && sb.host_queue.size() > 0) begin
      if (sb.host_queue[0].serial != sb.host_queue[$].serial) fail("more than one batch queued at START_RECOVERY");
      recovery_close_serial = sb.host_queue[$].serial;
    end
    reg_write(7'h01, 32'h2);
    host_beats_at_recovery = sb.host_queue.size();
    wait_host_idle(20000);
    repeat (host_beats_at_recovery > 0 ? 3 : 4) tick();
    ports_closed = 1;
    lookup_random_percent = 0;
    start = cycle;
    while (sb.lookup_outstanding.size() > 0) begin
      tick();
      if (cycle - start > 20000) fail("lookups accepted before the recovery were not answered");
    end
    if (sb.recovery_flush && sb.log.current.last_batch >= 0) sb.flush_for_recovery();
    start = cycle;
    while (sb.log.finished.size() > 0) begin
      tick();
      if (cycle - start > 20000)
        fail($sformatf("%0d units not sent after START_RECOVERY", sb.log.finished.size()));
    end
  endtask

  // Replays recovery_units on rcv_*, ending with an erased unit when asked,
  // and checks the rebuilt index and log position against the model.
  replay_result last_replay;

  // When set, a batch is queued as soon as the ports open, so that its
  // records share the unit of the RESTART record instead of following an
  // idle flush of it.
  bit batch_after_replay = 0;

  task automatic replay_recovery(bit end_with_erased);
    replay_result result;
    int start;

    result = replay_model::run(recovery_units, recovery_beats);
    last_replay = result;
    $display("%0d: recovery of %0d units starts", cycle, recovery_units.size());

    // the engine stops taking beats where reading ends
    foreach (recovery_units[u]) begin
      if (u < result.units_taken) sb.queue_rcv_unit(recovery_units[u], recovery_beats[u]);
    end
    if (end_with_erased && !result.stream_ended) begin
      log_unit erased;
      erased = new(0);
      sb.queue_rcv_unit(erased, 255);
    end

    start = cycle;
    while (sb.rcv_queue.size() > 0 || rcv_tvalid) begin
      tick();
      if (cycle - start > 40000 + 600 * recovery_units.size()) fail("the recovery stream was not taken");
    end

    // the ports open once the replay is done
    if (host_closed) begin
      host_probe = 0;
      tick();
      host_tvalid <= #(INPUT_DELAY_NS) 0;
      host_closed = 0;
    end
    ports_closed = 0;
    start = cycle;
    while (!host_tready) begin
      tick();
      if (cycle - start > 20000) fail("ports did not open after the recovery stream ended");
    end
    tick();
    recovery_window = 0;
    sb.apply_replay(result);
    // a unit that holds only the RESTART record may or may not be flushed
    sb.optional_flush = 1;
    if (batch_after_replay) sb.queue_mixed_batch(0);

    reg_access(0, 7'h04, 0);
    if (access_value[1:0] != 2'd2) fail($sformatf("STATUS state %0d after recovery", access_value[1:0]));
    if (!result.tail_partial && access_value[2] != result.ended_bad)
      fail($sformatf("STATUS bad-batch bit is %0d after recovery, expected %0d", access_value[2], result.ended_bad));
    if (access_value[4] != result.durable_valid)
      fail($sformatf("STATUS D valid is %0d after recovery, expected %0d", access_value[4], result.durable_valid));
    if (result.durable_valid) begin
      reg_access(0, 7'h07, 0);
      if (access_value[18:0] != result.durable_end && access_value[18:0] != result.durable_end_alt)
        fail($sformatf("DURABLE_OFFSET reads %05h after recovery, expected %05h", access_value[18:0], result.durable_end));
    end
    reg_expect(7'h0A, result.commits, '1);
    if (result.commit_valid && !batch_after_replay) reg_expect(7'h0B, {1'b1, 15'd0, result.commit_id}, 32'h8000FFFF);

    repeat (sb.idle_timeout + FLUSH_MARGIN) tick();
    sb.optional_flush = 0;
    check_replacement_counts();
    // the batch behind the RESTART may be in a flushed unit still on its way
    if (result.any_good && !batch_after_replay) begin
      reg_expect(7'h05, sb.log.next_sequence(), '1);
      reg_expect(7'h06, {13'd0, sb.log.offset()}, 32'h7FFFF);
    end
    $display("%0d: recovery read %0d units, %0d operations, %0d batches committed, bad end %0d",
             cycle, result.units_read, result.ops.size(), result.commits, result.ended_bad);
    recovery_units.delete();
    recovery_beats.delete();
  endtask

  task automatic recover(bit end_with_erased);
    if (!lookups_into_recovery) wait_lookups_done(20000);
    wait_host_idle(20000);
    start_recovery();
    replay_recovery(end_with_erased);
  endtask

  //--------------------------------------------------------------------------
  // traffic
  //--------------------------------------------------------------------------

  bit traffic_stop = 0;
  bit traffic_running = 0;
  int traffic_batches = 0;
  int traffic_abort_percent = 0;
  int traffic_max_queue = 2000;

  // a background process keeps the host queue topped up while asked
  initial begin
    forever begin
      wait (traffic_batches > 0);
      traffic_running = 1;
      while (traffic_batches > 0 && !traffic_stop) begin
        if (sb.host_queue.size() > traffic_max_queue) begin
          tick();
        end else begin
          random_source test_rng;
          test_rng = sb.rng;
          sb.rng = traffic_rng;
          sb.queue_mixed_batch(traffic_abort_percent);
          sb.rng = test_rng;
          traffic_batches--;
        end
      end
      traffic_batches = 0;
      traffic_running = 0;
      wait (!traffic_stop);
    end
  end

  task automatic start_traffic(int batches, int abort_percent, int max_queue);
    traffic_abort_percent = abort_percent;
    traffic_max_queue = max_queue;
    traffic_batches = batches;
    #0;
  endtask

  task automatic wait_traffic();
    while (traffic_batches > 0 || traffic_running) tick();
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) tick();
    traffic_stop = 0;
  endtask

  //--------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int start_cycle;
    real rate;
    put_t puts [$];

    // The throughput is promised while flash_tready stays high, so the
    // flash stream stalls only after the measurement.
    open_log(32'h0000_0100 + sb.rng.range(0, 255), 1024);
    lookup_random_percent = 30;
    rsp_ready_percent = 95;
    poll_enable = 1;

    // the engine takes beats before the measurement starts
    sb.queue_puts('{sb.random_put(4, 4)}, 0, 0);
    wait_host_idle(2000);
    measure_throughput = 1;
    beats_accepted = 0;
    valid_cycles = 0;
    start_cycle = cycle;

    // one-put batches, 64-put batches, the largest put, and a mix
    for (int i = 0; i < 200; i++) sb.queue_puts('{sb.sized_put(1, 16, 0, 16)}, 0, 0);
    for (int i = 0; i < 6; i++) begin
      puts.delete();
      for (int p = 0; p < 64; p++) puts.push_back(sb.sized_put(1, 16, 0, 32));
      sb.queue_puts(puts, 0, 0);
    end
    for (int i = 0; i < 30; i++) sb.queue_puts('{sb.random_put(64, 2048)}, 0, 0);
    start_traffic(150, 3, 3000);
    wait_traffic();
    wait_host_idle(200000);
    measure_throughput = 0;
    rate = real'(beats_accepted) / real'(valid_cycles);
    $display("workload: %0d beats in %0d cycles with host_tvalid high, %0d cycles in all",
             beats_accepted, valid_cycles, cycle - start_cycle);
    if (rate < MIN_BEATS_PER_CYCLE)
      fail($sformatf("the host stream took %0.4f beats per cycle with flash_tready high", rate));

    flash_stall_percent = 3;
    start_traffic(40, 5, 3000);
    wait_traffic();
    poll_enable = 0;
    flash_stall_percent = 0;
    settle(200000);
    check_hashes(sb.known_hashes[0:(sb.known_hashes.size() > 400 ? 399 : sb.known_hashes.size() - 1)]);
    check_counters();
    check_log_registers();
    $display("FIGURE beats_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_lookup_idle();
    bit [31:0] hashes [$];
    put_t puts [$];

    check_forwarding();
    reg_expect(7'h00, 32'h42504531, '1);
    reg_expect_error(1, 7'h00);
    reg_expect_error(0, 7'h0E);
    reg_expect_error(1, 7'h7F);
    reg_expect_error(1, 7'h04);
    reg_expect_error(1, 7'h0C);
    reg_expect_error(1, 7'h0D);
    reg_expect(7'h0C, 0, '1);
    reg_expect(7'h0D, 0, '1);
    open_log(32'h0000_0040, 1024);

    // two keys a bucket in every bank, six in one bucket so that two are in
    // the stash, and thirty-six in another of bank 2, so that its slots and
    // the stash fill and the oldest slot is replaced
    for (int b = 0; b < 4; b++) begin
      puts.delete();
      for (int i = 0; i < 2; i++) puts.push_back(sb.targeted_put(b, 10 + b, 8));
      for (int i = 0; i < 6; i++) puts.push_back(sb.targeted_put(b, 100 + b, 8));
      sb.queue_puts(puts, 0, 0);
    end
    puts.delete();
    for (int i = 0; i < 4 + STASH_ENTRIES; i++) puts.push_back(sb.targeted_put(2, 300, 4));
    sb.queue_puts(puts, 0, 0);
    settle(100000);
    $display("lookup_idle: bank 2 replaced %0d entries", sb.final_bank(2).replacements);
    if (sb.final_bank(2).replacements == 0) fail("the bench's batches replace no entry in bank 2");
    check_replacement_counts();

    // nothing else runs while these are measured
    repeat (3000) tick();
    sb.measure_latency = 1;
    hashes = sb.known_hashes;
    for (int i = 0; i < 12; i++) hashes.push_back(sb.rng.next());
    foreach (hashes[i]) begin
      lookup_queue.push_back(hashes[i]);
      wait_lookups_done(200);
      repeat (sb.rng.range(2, 6)) tick();
    end
    sb.measure_latency = 0;
    $display("FIGURE idle_lookup_cycles %0d", sb.max_idle_latency);

    // back to back, in order, and at most 16 outstanding
    rsp_ready_percent = 0;
    repeat (2) tick();
    for (int i = 0; i < 40; i++) lookup_queue.push_back(sb.known_hashes[i % sb.known_hashes.size()]);
    repeat (200) tick();
    if (sb.lookup_outstanding.size() != LOOKUPS_OUTSTANDING)
      fail($sformatf("%0d lookups outstanding with lkup_rsp_ready low, %0d expected",
                     sb.lookup_outstanding.size(), LOOKUPS_OUTSTANDING));
    rsp_ready_percent = 60;
    wait_lookups_done(2000);
    rsp_ready_percent = 100;
    for (int i = 0; i < 200; i++) lookup_queue.push_back(random_lookup_hash(sb.rng));
    wait_lookups_done(4000);
    check_log_registers();

    // OPEN_LOG is ignored while the log is open
    reg_write(7'h02, 32'h0000_0777);
    sb.reg_first_sequence = 32'h0000_0777;
    reg_write(7'h01, 32'h1);
    sb.queue_puts('{sb.random_put(5, 3)}, 0, 0);
    settle(20000);
    check_known();
    check_log_registers();

    // Over 65,535 replacements in one bucket of bank 0, whose count must
    // stop at 0xFFFF. The slots and the stash are filled first, then new
    // tags take turns, so that every update replaces the oldest slot.
    begin
      int fill;
      int sent;
      fill = SLOTS + STASH_ENTRIES - sb.final_bank(0).stash_used();
      sent = 0;
      while (sent < fill + 16'hFFFF + 8) begin
        puts.delete();
        for (int i = 0; i < 64; i++) begin
          bit [11:0] tag;
          tag = (sent < fill) ? 12'(sent + 1) : 12'(1000 + (sent - fill) % 100);
          puts.push_back(sb.put_with_hash({9'd0, tag, 9'd200, 2'd0}));
          sent++;
        end
        sb.queue_puts(puts, 0, 0);
        while (sb.host_queue.size() > 3000) tick();
      end
    end
    settle(400000);
    if (sb.final_bank(0).replacements <= 16'hFFFF)
      fail($sformatf("the bench's batches replace only %0d entries in bank 0", sb.final_bank(0).replacements));
    check_log_registers();
    case_pending_replaced();
  endtask

  // a put with a 4-byte key and no value whose key selects the given bank
  function automatic put_t bank_put(int bank);
    put_t put;
    repeat (1000) begin
      put = sb.random_put(4, 0);
      if (sb.key_hash(put.key, 4) % 4 == bank) return put;
    end
    sb.fail($sformatf("no key found for bank %0d", bank));
    return put;
  endfunction

  // a put of 2 to 6 beats whose key selects the given bank and bucket
  function automatic put_t spaced_put(int bank, int bucket);
    put_t put;
    bit [31:0] hash;
    int klen;
    int vlen;
    klen = sb.rng.range(4, 48);
    vlen = sb.rng.chance(50) ? 0 : sb.rng.range(1, 32);
    repeat (1000000) begin
      put = sb.random_put(klen, vlen);
      hash = sb.key_hash(put.key, klen);
      if (hash[1:0] == bank[1:0] && hash[10:2] == bucket[8:0]) return put;
    end
    sb.fail($sformatf("no key found for bank %0d bucket %0d", bank, bucket));
    return put;
  endfunction

  task automatic test_bucket_spacing();
    put_t other [$];
    bit [31:0] same_hashes [$];
    // The log opens in the last unit of zone 0, so that it enters zone 1
    // while the walk that scrubs zone 1 may still run. Entries written in
    // zone 1 must stay.
    open_log(32'h0001_001F, 1024);
    for (int i = 0; i < 16; i++) other.push_back(spaced_put(i % 4 == 1 ? 2 : i % 4, 200 + i));

    // Each round brings eight new keys into one of four buckets of a bank,
    // with 0 to 4 other puts of 2 to 6 beats between them, while a lookup of
    // one of those keys goes in every cycle. New keys take free slots, so an
    // update that reads the bucket before an older one's write loses that
    // key. The slots, then the stash, fill, and replacement follows. An abort
    // holds the banks for its rollback, so the next batch's updates leave
    // their queues back to back.
    for (int round = 0; round < 16; round++) begin
      put_t fresh [$];
      bit [31:0] fresh_hashes [$];
      put_t puts [$];
      for (int i = 0; i < 8; i++) begin
        fresh.push_back(spaced_put(1, 77 + round % 4));
        fresh_hashes.push_back(sb.key_hash(fresh[i].key, fresh[i].klen));
        same_hashes.push_back(fresh_hashes[i]);
      end
      foreach (fresh[i]) begin
        int spacing;
        puts.push_back(fresh[i]);
        if (sb.rng.chance(30)) puts.push_back(fresh[sb.rng.range(0, i)]);
        spacing = sb.rng.range(0, 4);
        for (int s = 0; s < spacing; s++) puts.push_back(other[sb.rng.range(0, 15)]);
      end
      if (round % 3 == 2) begin
        put_t undone [$];
        for (int i = 0; i < 40; i++) undone.push_back(other[sb.rng.range(0, 15)]);
        sb.queue_puts(undone, 1, 0);
      end
      sb.queue_puts(puts, round % 5 == 4, 0);
      while (sb.host_queue.size() > 0) begin
        lookup_queue.push_back(fresh_hashes[sb.rng.range(0, 7)]);
        tick();
      end
    end
    settle(100000);
    check_hashes(same_hashes);
    check_known();
    check_counters();
    check_log_registers();
    case_scrub_rate(SCRUB_RATE_BATCHES);
  endtask

  task automatic test_abort();
    put_t keys [$];
    put_t puts [$];
    bit [31:0] hashes [$];
    open_log(32'h0000_0200, 1024);
    sb.beat_gap_percent = 5;

    // An aborted batch takes all stash entries of bank 0, so the rollback
    // must free each one by the index in its undo entry.
    puts.delete();
    for (int i = 0; i < 4 + STASH_ENTRIES; i++) puts.push_back(sb.targeted_put(0, 60, 4));
    foreach (puts[i]) hashes.push_back(sb.key_hash(puts[i].key, puts[i].klen));
    sb.queue_puts(puts[0:3], 0, 0);
    sb.queue_puts(puts[4:puts.size()-1], 1, 0);
    settle(50000);
    check_hashes(hashes);
    hashes.delete();
    for (int i = 0; i < 24; i++) keys.push_back(sb.sized_put(1, 40, 0, 40));
    // a bucket filled past its slots and the stash, so that a rollback
    // restores stash entries and replaced slots
    for (int i = 0; i < 4 + STASH_ENTRIES + 2; i++) keys.push_back(sb.targeted_put(3, 5, 4));
    foreach (keys[i]) hashes.push_back(sb.key_hash(keys[i].key, keys[i].klen));
    sb.queue_puts(keys[0:39], 0, 0);
    sb.queue_puts(keys[40:keys.size()-1], 0, 0);
    settle(50000);
    check_hashes(hashes);

    // Buckets with full slots in every bank, so that the updates of aborted
    // batches take free stash entries, which the rollbacks must free again.
    // Bank 3's stash is already full.
    puts.delete();
    for (int b = 0; b < 4; b++) for (int i = 0; i < 4; i++) puts.push_back(sb.targeted_put(b, 40 + b, 4));
    sb.queue_puts(puts, 0, 0);
    for (int round = 0; round < 3; round++) begin
      puts.delete();
      for (int b = 0; b < 4; b++) for (int i = 0; i < 3; i++) puts.push_back(sb.targeted_put(b, 40 + b, 4));
      sb.queue_puts(puts, round != 1, 0);
    end
    settle(50000);
    check_known();

    // lookups in every cycle around an abort
    for (int round = 0; round < 4; round++) begin
      puts.delete();
      for (int i = 0; i < 30; i++) puts.push_back(keys[sb.rng.range(0, keys.size() - 1)]);
      sb.queue_puts(puts, 1, 0);
      repeat (400) begin
        lookup_queue.push_back(hashes[sb.rng.range(0, hashes.size() - 1)]);
        tick();
      end
      wait_lookups_done(4000);
    end
    settle(50000);
    check_hashes(hashes);

    // an abort followed at once by a batch with the same keys
    for (int round = 0; round < 3; round++) begin
      puts.delete();
      for (int i = 0; i < 64; i++) puts.push_back(keys[i % keys.size()]);
      sb.queue_puts(puts, 1, 0);
      sb.queue_puts(puts, 0, 0);
      repeat (600) begin
        lookup_queue.push_back(hashes[sb.rng.range(0, hashes.size() - 1)]);
        tick();
      end
    end
    settle(50000);
    check_hashes(hashes);

    // aborts in a stream of other batches
    lookup_random_percent = 40;
    start_traffic(60, 30, 2000);
    wait_traffic();
    settle(200000);
    check_hashes(hashes);
    check_counters();
    check_log_registers();
    case_lookup_order(LOOKUP_ORDER_ROUNDS);
  endtask

  task automatic test_format_errors();
    put_t puts [$];
    reg_expect_error(1, 7'h00);
    reg_expect_error(0, 7'h40);
    open_log(32'h0000_0300, 400);
    sb.capture_units = 1;
    lookup_random_percent = 20;
    sb.beat_gap_percent = 10;

    // put count
    sb.queue_error_batch(ERR_COUNT, 0, 0, 0, 0, 0, 0);
    sb.queue_error_batch(ERR_COUNT, 0, 0, 0, 3, 0, 0);
    sb.queue_error_batch(ERR_COUNT, 65, 0, 0, 5, 0, 0);
    sb.queue_error_batch(ERR_COUNT, 127, 0, 0, 0, 0, 0);
    sb.queue_error_batch(ERR_TLAST_HEAD, 3, 0, 0, 0, 0, 0);
    sb.queue_error_batch(ERR_TLAST_HEAD, 64, 0, 0, 0, 0, 0);

    // put lengths
    sb.queue_error_batch(ERR_BAD_PUT, -1, 0, 0, 0, 0, 10);
    sb.queue_error_batch(ERR_BAD_PUT, -1, 1, 0, 4, 65, 10);
    sb.queue_error_batch(ERR_BAD_PUT, -1, 2, 0, 2, 127, 0);
    sb.queue_error_batch(ERR_BAD_PUT, -1, 1, 0, 0, 16, 2049);
    sb.queue_error_batch(ERR_BAD_PUT, -1, 0, 0, 7, 1, 4095);

    // cut short on the put header, in the key, on the last key beat, and in
    // the value
    sb.queue_error_batch(ERR_CUT, -1, 0, 0, 0, 20, 100);
    sb.queue_error_batch(ERR_CUT, -1, 1, 1, 0, 40, 100);
    sb.queue_error_batch(ERR_CUT, -1, 2, 4, 0, 64, 16);
    sb.queue_error_batch(ERR_CUT, -1, 1, 4, 0, 64, 2048);
    sb.queue_error_batch(ERR_CUT, -1, 2, 14, 0, 33, 2048);
    sb.queue_error_batch(ERR_CUT, -1, 0, 127, 0, 5, 2048);

    // the declared puts end before tlast
    sb.queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, 1, 0, 0);
    sb.queue_error_batch(ERR_EXTRA_BEATS, -1, 0, 0, 6, 0, 0);

    // legal limits and an abort request
    puts.delete();
    for (int i = 0; i < 64; i++) puts.push_back(sb.random_put(1, 0));
    sb.queue_puts(puts, 0, 0);
    sb.queue_puts('{sb.random_put(64, 2048)}, 0, 0);
    puts.delete();
    puts.push_back(sb.random_put(64, 2048));
    puts.push_back(sb.random_put(1, 0));
    sb.queue_puts(puts, 1, 0);
    settle(200000);
    check_known();
    check_counters();
    check_log_registers();

    // the whole log read back
    recovery_add_captured(0, sb.captured.size() - 1);
    recover(1);
    check_known();
    sb.queue_puts('{sb.random_put(9, 9)}, 0, 0);
    settle(50000);
    check_known();
    check_log_registers();
  endtask

  task automatic test_cut_short();
    put_t puts [$];
    open_log(32'h0000_0500, 300);
    sb.capture_units = 1;
    lookup_random_percent = 25;
    sb.beat_gap_percent = 10;
    for (int i = 0; i < 6; i++) sb.queue_mixed_batch(0);
    // tlast on the tenth value beat of a 2,048-byte value
    sb.queue_error_batch(ERR_CUT, -1, 1, 4 + 10, 0, 64, 2048);
    for (int i = 0; i < 6; i++) sb.queue_mixed_batch(0);
    sb.queue_error_batch(ERR_CUT, -1, 0, 2, 0, 40, 2048);
    sb.queue_error_batch(ERR_CUT, -1, 2, 0, 0, 64, 2048);
    for (int i = 0; i < 8; i++) sb.queue_mixed_batch(0);
    // An abort of 64 updates in bank 1, then 64 short records for the same
    // bank. In the replay the bank holds them back during the rollback while
    // the records keep coming.
    for (int round = 0; round < 2; round++) begin
      puts.delete();
      for (int i = 0; i < 64; i++) puts.push_back(bank_put(1));
      sb.queue_puts(puts, round == 0, 0);
    end
    for (int i = 0; i < 2; i++) sb.queue_mixed_batch(0);
    settle(200000);
    check_known();

    lookup_random_percent = 60;
    lookups_into_recovery = 1;
    recovery_add_captured(0, sb.captured.size() - 1);
    recover(1);
    lookups_into_recovery = 0;
    check_known();
    check_counters();
    for (int i = 0; i < 5; i++) sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
    case_replay_pad();
  endtask

  task automatic test_durable();
    put_t puts [$];
    bit [31:0] hash;
    bit [31:0] replaced_hashes [$];
    int sent;

    open_log(32'h0000_0600, 200);
    reg_expect(7'h04, 0, 32'h10);

    // A batch whose PUT record ends a unit and whose COMMIT opens the next:
    // while only the first unit has been taken, its entry stays pending.
    flash_units_allowed = 0;
    sb.queue_to_unit_end(0);
    hash = sb.known_hashes[$];
    sent = sb.log.finished.size();
    wait_host_idle(10000);
    sb.flush_after_batch();
    repeat (sb.idle_timeout + FLUSH_MARGIN) tick();
    flash_units_allowed = sent;
    repeat (2000) tick();
    sync_counters();
    check_hashes('{hash});
    if (sb.units_seen != sent) fail($sformatf("%0d units sent, %0d allowed", sb.units_seen, sent));
    flash_units_allowed = -1;
    wait_log_out(20000);
    repeat (50) tick();
    check_hashes('{hash});
    check_log_registers();

    // A COMMIT that ends on word 1023 puts D at the start of the next unit,
    // the one that W is in. Entries before D are not pending.
    sb.queue_to_unit_end(2);
    wait_log_out(20000);
    check_known();
    check_log_registers();

    // A flush that finds only word 1023 free writes it as zero and closes
    // the unit. No unit of a bare header may follow, and the next record
    // opens the next unit at word 2.
    sb.queue_to_unit_end(3);
    if (sb.log.position != UNIT_WORDS - 1) fail("the batch does not leave only word 1023 of its unit free");
    wait_log_out(20000);
    repeat (2 * (sb.idle_timeout + FLUSH_MARGIN)) tick();
    check_log_registers();
    sb.queue_puts('{sb.random_put(6, 10)}, 0, 0);
    wait_log_out(20000);
    check_known();
    check_log_registers();

    // a replaced entry stays pending until its record is durable
    flash_units_allowed = sb.units_seen;
    puts.delete();
    for (int i = 0; i < 4 + STASH_ENTRIES + 3; i++) puts.push_back(sb.targeted_put(1, 33, 16));
    foreach (puts[i]) replaced_hashes.push_back(sb.key_hash(puts[i].key, 8));
    sb.queue_puts(puts, 0, 0);
    wait_host_idle(10000);
    repeat (400) tick();
    sync_counters();
    check_hashes(replaced_hashes);
    flash_units_allowed = -1;
    wait_log_out(20000);
    repeat (50) tick();
    check_hashes(replaced_hashes);

    // stalls on the flash stream under traffic, with lookups throughout
    flash_stall_percent = 12;
    lookup_random_percent = 40;
    poll_enable = 1;
    start_traffic(80, 5, 1500);
    wait_traffic();
    wait_log_out(400000);
    // a new IDLE_TIMEOUT applies from the next flush decision
    set_idle_timeout(700);
    sb.queue_puts('{sb.random_put(3, 3)}, 0, 0);
    start_traffic(20, 5, 1500);
    wait_traffic();
    poll_enable = 0;
    flash_stall_percent = 0;
    settle(400000);
    check_known();
    check_counters();
    check_log_registers();

    abort_at_flush();
    flush_at_last_word();
    case_recovery_open();
  endtask

  // An ABORT-only batch (put count 0) whose beat comes at each cycle in a
  // stretch around the idle flush of a one-put batch's unit. The stretch is
  // set from a flush of the same batch alone, and the unit check places the
  // ABORT record on the side of the flush that the engine chose.
  task automatic abort_at_flush();
    int lead;
    int serial;
    int start;
    set_idle_timeout(AIM_IDLE_TIMEOUT);
    sb.queue_puts('{sb.random_put(4, 8)}, 0, 0);
    serial = sb.batch_serial - 1;
    wait_log_out(20000);
    lead = sb.last_unit_first_valid - sb.batch_end_cycle[serial];

    for (int step = AIM_FIRST; step <= AIM_LAST; step++) begin
      sb.queue_puts('{sb.random_put(4, 8)}, 0, 0);
      serial = sb.batch_serial - 1;
      wait_host_idle(20000);
      // queued one cycle before the beat is to be taken
      while (cycle < sb.batch_end_cycle[serial] + lead + step - 1) tick();
      sb.queue_abort_at_flush();
      start = cycle;
      while (sb.float_abort) begin
        tick();
        if (cycle - start > 20000) fail("the unit that the aimed ABORT-only batch meets was not sent");
      end
      if (sb.debug)
        $display("%0d: ABORT-only beat taken %0d cycles after the last, queued at %0d for %0d", cycle,
                 sb.batch_end_cycle[serial + 1] - sb.batch_end_cycle[serial], start - 1 - sb.batch_end_cycle[serial], lead + step);
      wait_log_out(20000);
    end
    $display("durable: %0d ABORT-only batches in the flushed unit, %0d after it", sb.float_sides[0], sb.float_sides[1]);
    if (sb.float_sides[0] == 0 || sb.float_sides[1] == 0) fail("the aimed ABORT-only batches did not meet the flush from both sides");
    check_counters();
    check_log_registers();
  endtask

  // Batches that end at word 1022, each with more batches queued behind it
  // that come once the idle flush has begun, under flash stalls and lookups.
  // Word 1023 must be sent as zero, the next unit must open with the next
  // batch at word 2, and a replay of these units must read the zero as
  // padding and commit every batch.
  task automatic flush_at_last_word();
    int first;
    int committed;
    bit [31:0] filled [$];
    bit [31:0] hashes [$];
    int known;
    sb.capture_units = 1;
    first = sb.captured.size();
    committed = sb.committed_serials.size();
    known = sb.known_hashes.size();
    set_idle_timeout(200);
    flash_stall_percent = 12;
    lookup_random_percent = 30;
    for (int round = 0; round < 3; round++) begin
      sb.queue_to_unit_end(3);
      if (sb.log.position != UNIT_WORDS - 1) fail("the batch does not leave only word 1023 of its unit free");
      filled.push_back(sb.log.next_sequence());
      sb.queue_puts('{sb.sized_put(1, 64, 0, 300)}, 0, sb.idle_timeout + FLUSH_MARGIN);
      for (int i = 0; i < 3; i++) sb.queue_mixed_batch(0);
      wait_host_idle(40000);
    end
    flash_stall_percent = 0;
    settle(100000);
    foreach (filled[i]) begin
      int index;
      index = captured_index(first, filled[i]);
      if (index < 0 || index + 1 >= sb.captured.size()) fail($sformatf("unit %08h or the one after it was not captured", filled[i]));
      else if (sb.captured[index].word[UNIT_WORDS-1] != 0 || sb.captured[index+1].word[0] != filled[i] + 1 ||
               sb.captured[index+1].word[1] != {MAGIC, 16'd2})
        fail($sformatf("unit %08h does not end in a zero word followed by a unit that opens at word 2", filled[i]));
    end
    for (int i = known; i < sb.known_hashes.size(); i++) hashes.push_back(sb.known_hashes[i]);

    recovery_add_captured(first, sb.captured.size() - 1);
    recover(1);
    if (last_replay.ended_bad || last_replay.commits != sb.committed_serials.size() - committed)
      fail($sformatf("the replay of the units with a zero word 1023 committed %0d of %0d batches, bad end %0d",
                     last_replay.commits, sb.committed_serials.size() - committed, last_replay.ended_bad));
    check_hashes(hashes);
    check_log_registers();
  endtask

  // words left before the write offset enters the next zone, less the unit
  // headers on the way
  function automatic int zone_words_left();
    bit [18:0] now;
    bit [18:0] next;
    int words;
    now = sb.log.offset();
    next = {now[18:15] + 4'd1, 15'd0};
    words = int'(next - now);
    return words - 2 * (words / UNIT_WORDS);
  endfunction

  // New keys and rewrites of old ones, two beats apart, in buckets that hold
  // entries of the zone whose walk starts at the zone boundary that the
  // batches cross. The keys for the filler keys' buckets, which also hold a
  // current entry, come first after the boundary, while the stashes are still
  // full of the first lap's entries. Then come buckets that the walk reaches
  // first and last, and keys of the first lap. Lookups of them and of the
  // filler keys go in every cycle.
  task automatic race_scrub(bit [31:0] filler_hashes [$], bit [31:0] bulk [$], output bit [31:0] race_hashes [$]);
    put_t puts [$];
    bit [31:0] early [$];
    bit [31:0] late [$];
    int value_words;
    race_hashes.delete();
    while (zone_words_left() > 560) sb.queue_puts('{sb.random_put(4, 2048)}, 0, 0);
    value_words = zone_words_left() - 50;
    if (value_words > 0) sb.queue_puts('{sb.random_put(4, 4 * value_words)}, 0, 0);
    for (int b = 0; b < 4; b++) begin
      int buckets [$];
      buckets = '{0, 1, 2, 509, 510, 511};
      foreach (filler_hashes[i]) if (filler_hashes[i][1:0] == b) buckets.push_back(filler_hashes[i][10:2]);
      foreach (buckets[k]) begin
        for (int i = 0; i < 2; i++) begin
          bit [31:0] hash;
          hash = sb.rng.next();
          hash[10:0] = {9'(buckets[k]), 2'(b)};
          if (k < 6) late.push_back(hash);
          else early.push_back(hash);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      bit [31:0] hash;
      // bank 0's stash bucket stays as the first lap left it
      do hash = bulk[sb.rng.range(0, bulk.size() - 1)];
      while (hash[10:0] == {9'(FULL_BUCKET), 2'd0});
      late.push_back(hash);
    end
    for (int i = late.size() - 1; i > 0; i--) begin
      int j;
      bit [31:0] swap;
      j = sb.rng.range(0, i);
      swap = late[i];
      late[i] = late[j];
      late[j] = swap;
    end

    // about 16 puts fall before the boundary
    race_hashes = late[0:15];
    foreach (early[i]) race_hashes.push_back(early[i]);
    for (int i = 16; i < late.size(); i++) race_hashes.push_back(late[i]);
    foreach (race_hashes[i]) puts.push_back(sb.put_with_hash(race_hashes[i]));
    lookup_focus = race_hashes;
    foreach (filler_hashes[i]) lookup_focus.push_back(filler_hashes[i]);
    lookup_random_percent = 100;
    for (int first = 0; first < puts.size(); first += 48)
      sb.queue_puts(puts[first:(first + 47 < puts.size() ? first + 47 : puts.size() - 1)], 0, 0);
  endtask

  // the hash known to the bench for a key of the given bank, bucket and tag
  function automatic bit [31:0] hash_of(int bank, bit [8:0] bucket, bit [11:0] tag);
    foreach (sb.known_hashes[i])
      if (sb.known_hashes[i][22:0] == {tag, bucket, 2'(bank)}) return sb.known_hashes[i];
    sb.fail($sformatf("no key of bank %0d bucket %0d tag %03h was put", bank, bucket, tag));
    return 0;
  endfunction

  // The walk of zone 15 drops a bucket's entries in one step. Bank 0's
  // stash holds FULL_BUCKET in entries 0 to 18 from the first lap, all in
  // zone 15, and so do its slots. From the header of the given batch on, the
  // key of stash entry 18 and the bucket's other keys are looked up
  // alternately in every cycle until both have missed. A miss of one must be
  // followed by misses of the others.
  task automatic scrub_bucket_lookups(int first_batch);
    index_bank view;
    bit [31:0] others [$];
    bit [31:0] last_key;
    int start;
    int turn;

    view = sb.final_bank(0);
    for (int i = 0; i <= 18; i++) begin
      if (!view.stash[i][40] || view.stash[i][39:31] != FULL_BUCKET || view.stash[i][18:15] != 4'd15 || view.stash_maybe[i])
        fail($sformatf("bank 0 stash entry %0d holds %011h, not a zone 15 entry of bucket %0d", i, view.stash[i], FULL_BUCKET));
    end
    last_key = hash_of(0, FULL_BUCKET, view.stash[18][30:19]);
    others.push_back(hash_of(0, FULL_BUCKET, view.stash[17][30:19]));
    for (int j = 0; j < BUCKET_ROOM; j++) begin
      bit [31:0] value;
      value = view.slot[FULL_BUCKET*BUCKET_ROOM + j];
      if (value[31] && value[18:15] == 4'd15 && !view.slot_maybe[FULL_BUCKET*BUCKET_ROOM + j])
        others.push_back(hash_of(0, FULL_BUCKET, value[30:19]));
    end

    while (sb.batch_header_cycle[first_batch] < 0) tick();
    watched_lookups.delete();
    watched_lookups[last_key] = 0;
    foreach (others[i]) watched_lookups[others[i]] = 1;
    watched_missed = '{0, 0};
    watched_hits = '{0, 0};
    start = cycle;
    turn = 0;
    while (!(watched_missed[0] && watched_missed[1]) && cycle - start < 12000) begin
      while (lookup_queue.size() < 2) begin
        lookup_queue.push_back(turn % 2 == 0 ? last_key : others[(turn / 2) % others.size()]);
        turn++;
      end
      tick();
    end
    $display("capacity: bucket %0d of bank 0 looked up %0d times from cycle %0d, stash entry 18 found %0d times, %0d other keys found %0d times, both missed %0d",
             FULL_BUCKET, turn, start, watched_hits[0], others.size(), watched_hits[1], watched_missed[0] && watched_missed[1]);
    watched_lookups.delete();
  endtask

  task automatic test_capacity();
    put_t puts [$];
    put_t filler [$];
    bit [31:0] bulk [$];
    bit [31:0] filler_hashes [$];
    bit [31:0] doomed [$];
    bit [31:0] race_hashes [$];
    int old_zone;
    bit wrap_seen;
    bit raced;
    int live_drops [4];

    // unit 480 opens zone 15, so one lap wraps the offset and comes back
    wrap_seen = 0;
    raced = 0;
    open_log(32'h5A00_01E0, 1024);
    sb.capture_units = 1;

    // buckets filled past their slots and the stash in every bank
    for (int b = 0; b < 4; b++) begin
      puts.delete();
      for (int i = 0; i < 4 + STASH_ENTRIES + 8; i++) puts.push_back(sb.targeted_put(b, FULL_BUCKET + b, 0));
      sb.queue_puts(puts, 0, 0);
    end
    // then more keys than the index holds
    for (int batch = 0; batch < 150; batch++) begin
      puts.delete();
      for (int i = 0; i < 64; i++) puts.push_back(sb.random_put(4, 0));
      sb.queue_puts(puts, batch % 17 == 16, 0);
      while (sb.host_queue.size() > 3000) tick();
    end
    bulk = sb.known_hashes;
    settle(200000);
    check_hashes(bulk[0:1999]);
    for (int b = 0; b < 4; b++) $display("capacity: bank %0d stash %0d", b, sb.settled[b].stash_used());
    check_counters();

    // a lap of the log with few keys and long values
    for (int i = 0; i < 16; i++) filler.push_back(sb.random_put(4, 2048));
    foreach (filler[i]) filler_hashes.push_back(sb.key_hash(filler[i].key, 4));
    old_zone = sb.log.offset() >> 15;
    poll_enable = 1;
    forever begin
      int zone;
      // When the write offset wraps, lookups go in every cycle until D has
      // wrapped too, so that some meet the cycle in which D crosses zero.
      // Most are of the filler keys, whose newest entries lie between D and
      // W while D is above W.
      if (old_zone == 0 && !wrap_seen) begin
        wrap_seen = 1;
        lookup_random_percent = 100;
        lookup_focus = filler_hashes;
      end
      if (lookup_random_percent == 100 && sb.durable_valid && sb.durable < 19'h08000 &&
          cycle - sb.durable_change_cycle > 300) begin
        lookup_random_percent = 0;
        lookup_focus.delete();
      end
      if (old_zone == 13 && !raced && zone_words_left() < 9 * 520) begin
        while (sb.host_queue.size() > 0) tick();
        race_scrub(filler_hashes, bulk, race_hashes);
        raced = 1;
      end
      puts.delete();
      for (int i = 0; i < 8; i++) puts.push_back(filler[sb.rng.range(0, 15)]);
      sb.queue_puts(puts, 0, 0);
      zone = sb.log.offset() >> 15;
      if (zone == 14 && old_zone != 14) begin
        int first_batch;
        // The scrub of zone 15 starts now. An aborted batch that rewrites
        // old entries must not bring them back.
        first_batch = sb.batch_serial - 1;
        puts.delete();
        for (int i = 0; i < 32; i++) doomed.push_back(bulk[sb.rng.range(0, bulk.size() - 1)]);
        for (int i = 0; i < 32; i++) puts.push_back(sb.random_put(4, 0));
        sb.queue_puts(puts, 1, 0);

        // The race's puts crossed into zone 14, so the walk has begun when
        // the filler batch after them starts, about 200 cycles before it
        // can reach bucket FULL_BUCKET.
        scrub_bucket_lookups(first_batch);

        // the race's lookups until its batches are in, then the counts
        wait_host_idle(40000);
        repeat (200) tick();
        lookup_random_percent = 0;
        lookup_focus.delete();
        wait_lookups_done(4000);
        while (!sb.synced()) tick();
        check_replacement_counts();
      end
      if (zone == 10 && old_zone != 10) begin
        // The scrub of zone 11 starts now. Its rollback restores the
        // replaced entries of zone 15, which no scrub has reached yet.
        puts.delete();
        for (int i = 0; i < 48; i++) puts.push_back(sb.random_put(4, 0));
        sb.queue_puts(puts, 1, 0);
      end
      if (zone == 11 && old_zone == 10) check_hashes(bulk);
      if (zone == 15 && old_zone == 14) break;
      if (sb.rng.chance(30)) lookup_queue.push_back(random_lookup_hash(sb.rng));
      else if (sb.rng.chance(30)) lookup_queue.push_back(filler_hashes[sb.rng.range(0, 15)]);
      old_zone = zone;
      while (sb.host_queue.size() > 2000) tick();
    end
    for (int i = 0; i < 24; i++) sb.queue_puts('{filler[i % 16]}, 0, 0);
    poll_enable = 0;
    settle(400000);
    reg_access(0, 7'h06, 0);
    if (access_value[18:15] != 4'd15) fail($sformatf("WRITE_OFFSET %05h is not in zone 15", access_value[18:0]));
    check_hashes(bulk[0:999]);
    check_hashes(doomed);
    check_hashes(filler_hashes);
    check_hashes(race_hashes);
    for (int b = 0; b < 4; b++) $display("capacity: bank %0d scrub dropped %0d", b, sb.settled[b].scrub_drops);
    check_log_registers();

    // The whole lap replayed. Its scrubs must drop the old entries again, and
    // the rollback at the start of a walk must restore them empty.
    for (int b = 0; b < 4; b++) live_drops[b] = sb.settled[b].scrub_drops;
    recovery_add_captured(0, sb.captured.size() - 1);
    recover(1);
    for (int b = 0; b < 4; b++)
      $display("capacity: bank %0d scrub dropped %0d in the replay", b, sb.settled[b].scrub_drops - live_drops[b]);
    check_hashes(bulk[0:999]);
    check_hashes(doomed);
    check_hashes(filler_hashes);
    check_hashes(race_hashes);
    check_log_registers();
  endtask

  // the captured unit with the given sequence number, from index first on
  function automatic int captured_index(int first, bit [31:0] sequence_value);
    for (int i = first; i < sb.captured.size(); i++) if (sb.captured[i].word[0] == sequence_value) return i;
    return -1;
  endfunction

  // Forges a log that the engine never writes: a committed batch, then a
  // batch of 65 PUT records or a record of type 5, then a committed batch
  // that the discard state must skip.
  task automatic forge_log(bit [31:0] first_sequence, bit illegal_type);
    log_model forged;
    forged = new();
    forged.start(first_sequence);
    for (int batch = 0; batch < 3; batch++) begin
      int records;
      records = (batch == 1 && !illegal_type) ? 65 : 3;
      for (int i = 0; i < records; i++) begin
        put_t put;
        bit [31:0] hash;
        put = sb.random_put(4, sb.rng.range(0, 40));
        hash = sb.key_hash(put.key, 4);
        void'(forged.put_record(hash, 4, put.vlen, put.key, put.value, -1));
        sb.known_hashes.push_back(hash);
      end
      if (batch == 1 && illegal_type) begin
        forged.mark_record_start();
        forged.put_word(sb.rng.next(), 0);
        forged.put_word({4'd0, 4'd5, 24'd0}, 0);
      end
      void'(forged.end_record(0, 16'(sb.rng.next()), records, -1));
    end
    forged.flush();
    foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
  endtask

  // Forges a log whose first batch fails its CRC, so that replay discards
  // before any valid COMMIT, and holds no RESTART. The committed batches and
  // the padding after it must all be skipped to the end of the log.
  task automatic forge_torn_first_batch(bit [31:0] first_sequence);
    log_model forged;
    forged = new();
    forged.start(first_sequence);
    for (int batch = 0; batch < 4; batch++) begin
      for (int i = 0; i < 3; i++) begin
        put_t put;
        bit [31:0] hash;
        put = sb.random_put(4, sb.rng.range(0, 40));
        hash = sb.key_hash(put.key, 4);
        void'(forged.put_record(hash, 4, put.vlen, put.key, put.value, -1));
        sb.known_hashes.push_back(hash);
      end
      void'(forged.end_record(0, 16'(sb.rng.next()), 3, -1));
      if (batch == 1) forged.flush();
    end
    forged.flush();
    // a key byte of the first PUT record
    forged.finished[0].word[4] ^= 32'h0000_0001;
    foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
  endtask

  // a forged PUT record of value_words words and a 4-byte key
  task automatic forge_put(log_model forged, int value_words);
    put_t put;
    bit [31:0] hash;
    put = sb.random_put(4, 4 * value_words);
    hash = sb.key_hash(put.key, 4);
    void'(forged.put_record(hash, 4, put.vlen, put.key, put.value, -1));
    sb.known_hashes.push_back(hash);
  endtask

  // a forged PUT record after which the record that follows words_after
  // more words starts at the given word of a beat
  task automatic forge_put_to_lane(log_model forged, int lane, int words_after);
    int value_words;
    value_words = ((lane - words_after - forged.position - 3) % 4 + 4) % 4 + 4 * sb.rng.range(0, 1);
    forge_put(forged, value_words);
  endtask

  // Forges a unit with RESTART records at every word of a beat, each with
  // records after it in the same unit. The engine writes RESTART only at
  // word 2. In each round a batch whose CRC fails puts replay in the discard
  // state, a RESTART that names another COMMIT is skipped, and one that
  // names the last valid COMMIT ends the discard state. Then a RESTART
  // outside the discard state rolls back the batch open before it.
  task automatic forge_restarts(bit [31:0] first_sequence);
    log_model forged;
    bit [31:0] commit_crc;
    bit [15:0] commit_id;
    bit [18:0] commit_end;
    forged = new();
    forged.start(first_sequence);
    for (int lane = 0; lane < 4; lane++) begin
      int damaged_word;
      log_unit damaged_unit;

      // a committed batch
      for (int i = 0; i < 2; i++) forge_put(forged, sb.rng.range(0, 6));
      commit_id = 16'(sb.rng.next());
      commit_crc = forged.end_record(0, commit_id, 2, -1);
      commit_end = forged.offset();

      // a batch whose first key word is flipped after its CRC is taken
      damaged_unit = forged.current;
      damaged_word = forged.position + 2;
      forge_put(forged, sb.rng.range(0, 6));
      forge_put_to_lane(forged, (lane + 1) % 4, 2);
      void'(forged.end_record(0, 16'(sb.rng.next()), 2, -1));
      if (damaged_unit != forged.current) fail("the forged batch to damage does not fit its unit");
      damaged_unit.word[damaged_word] ^= 32'h0000_0001;

      // in the discard state: a RESTART naming another COMMIT, then the
      // one naming the last valid COMMIT, and a committed batch after it
      forged.restart_record(1, commit_crc, commit_id, commit_end ^ 19'h4, commit_end ^ 19'h4);
      forged.restart_record(1, commit_crc, commit_id, commit_end, commit_end);
      forged.batch_crc = 32'hFFFFFFFF;
      forge_put(forged, sb.rng.range(0, 6));
      commit_id = 16'(sb.rng.next());
      commit_crc = forged.end_record(0, commit_id, 1, -1);
      commit_end = forged.offset();

      // outside the discard state: an open batch that a RESTART ends, and a
      // committed batch after it
      forge_put(forged, sb.rng.range(0, 6));
      forge_put_to_lane(forged, (lane + 2) % 4, 0);
      forged.restart_record(1, commit_crc, commit_id, commit_end, commit_end);
      forged.batch_crc = 32'hFFFFFFFF;
      forge_put(forged, sb.rng.range(0, 6));
      commit_id = 16'(sb.rng.next());
      commit_crc = forged.end_record(0, commit_id, 1, -1);
      commit_end = forged.offset();
    end
    forged.flush();
    foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
  endtask

  // Forges a batch whose CRC fails, then a RESTART naming the last valid
  // COMMIT whose word 1 is the last word of a unit, so that its body word
  // opens the next unit, and a committed batch after it.
  task automatic forge_split_restart(bit [31:0] first_sequence);
    log_model forged;
    bit [31:0] commit_crc;
    bit [15:0] commit_id;
    bit [18:0] commit_end;
    int damaged_word;
    log_unit damaged_unit;
    int remaining;
    forged = new();
    forged.start(first_sequence);
    forge_put(forged, 3);
    commit_id = 16'(sb.rng.next());
    commit_crc = forged.end_record(0, commit_id, 1, -1);
    commit_end = forged.offset();
    damaged_unit = forged.current;
    damaged_word = forged.position + 2;
    remaining = 1022 - forged.position - 2;
    while (remaining > 515) begin
      forge_put(forged, 512);
      remaining -= 515;
    end
    forge_put(forged, remaining - 3);
    void'(forged.end_record(0, 16'(sb.rng.next()), 2, -1));
    if (forged.position != 1022) fail($sformatf("the split RESTART starts at word %0d", forged.position));
    damaged_unit.word[damaged_word] ^= 32'h0000_0001;
    forged.restart_record(1, commit_crc, commit_id, commit_end, commit_end);
    forged.batch_crc = 32'hFFFFFFFF;
    forge_put(forged, 2);
    void'(forged.end_record(0, 16'(sb.rng.next()), 1, -1));
    forged.flush();
    foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
  endtask

  // Forges a batch whose CRC fails, with its COMMIT ending at word 1022, then
  // a RESTART naming the last valid COMMIT whose header a unit boundary
  // splits, and a committed batch of one PUT. The RESTART's word 1 and body
  // word are words 2 and 3 of the next unit and the PUT starts in the beat
  // after, so the body is compared in a beat that holds no record header.
  task automatic forge_split_header_restart(bit [31:0] first_sequence, output bit [31:0] last_hash);
    log_model forged;
    bit [31:0] commit_crc;
    bit [15:0] commit_id;
    bit [18:0] commit_end;
    int damaged_word;
    log_unit damaged_unit;
    int remaining;
    int records;
    forged = new();
    forged.start(first_sequence);

    // a committed batch
    forge_put(forged, 3);
    commit_id = 16'(sb.rng.next());
    commit_crc = forged.end_record(0, commit_id, 1, -1);
    commit_end = forged.offset();

    // a batch whose first key word is flipped after its CRC is taken
    damaged_unit = forged.current;
    damaged_word = forged.position + 2;
    remaining = 1021 - forged.position;
    records = 1;
    while (remaining > 515) begin
      forge_put(forged, 512);
      remaining -= 515;
      records++;
    end
    forge_put(forged, remaining - 3);
    void'(forged.end_record(0, 16'(sb.rng.next()), records, -1));
    if (forged.position != 1023) fail($sformatf("the split-header RESTART starts at word %0d", forged.position));
    damaged_unit.word[damaged_word] ^= 32'h0000_0001;

    // the RESTART from word 1023 on, and a committed batch after it
    forged.restart_record(1, commit_crc, commit_id, commit_end, commit_end);
    forged.batch_crc = 32'hFFFFFFFF;
    forge_put(forged, 2);
    last_hash = sb.known_hashes[$];
    void'(forged.end_record(0, 16'(sb.rng.next()), 1, -1));
    if (forged.current.first_record != 4)
      fail($sformatf("the PUT after the split-header RESTART starts at word %0d", forged.current.first_record));
    forged.flush();
    foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
  endtask

  task automatic test_recovery();
    int torn_unit;
    int second_start;
    int third_start;
    int damaged_index;
    int damaged_end;
    int damaged_word;
    int split_index;
    bit [31:0] split_hash;
    bit split_must_hit;
    bit [18:0] split_offsets [$];
    bit [18:0] long_offset;
    bit [31:0] long_sequence;
    log_unit damaged;
    int live_start;
    int in_flight;
    bit [15:0] in_flight_id;
    int cut_sequence;
    int cut_word;
    int cut_index;
    int restart_index;
    int recovery_length;
    put_t puts [$];

    open_log(32'h0000_0700, 300);
    sb.capture_units = 1;

    // replay stops at the 65th PUT of a batch, and at a record type that is
    // not legal
    forge_log(32'h0000_0300, 0);
    recover(1);
    check_known();
    forge_torn_first_batch(32'h0000_0380);
    recover(1);
    check_known();
    forge_restarts(32'h0000_03C0);
    recover(1);
    if (last_replay.ended_bad || last_replay.commits != 12)
      fail($sformatf("the replay of RESTART records in mid-unit committed %0d batches, bad end %0d",
                     last_replay.commits, last_replay.ended_bad));
    check_known();
    // The split RESTART draws from a source of its own, so that the rest of
    // the run keeps the traffic that it had without it.
    begin
      random_source test_rng;
      test_rng = sb.rng;
      sb.rng = split_rng;
      forge_split_restart(32'h0000_03E0);
      recover(1);
      if (last_replay.ended_bad || last_replay.commits != 2)
        fail($sformatf("the replay of a RESTART split across two units committed %0d batches, bad end %0d",
                       last_replay.commits, last_replay.ended_bad));
      check_known();
      sb.rng = test_rng;
    end
    // a RESTART whose header a unit boundary splits, met in the discard
    // state, must end it so that the batch after it is committed
    forge_split_header_restart(32'h0000_03F0, split_hash);
    recover(1);
    if (last_replay.ended_bad || last_replay.commits != 2)
      fail($sformatf("the replay of a RESTART with a split header committed %0d batches, bad end %0d",
                     last_replay.commits, last_replay.ended_bad));
    sb.settled[split_hash[1:0]].lookup(split_hash[10:2], split_hash[22:11], split_must_hit, split_offsets);
    if (!split_must_hit) fail("the key behind the split-header RESTART is missing from the replayed index");
    check_hashes('{split_hash});
    check_known();
    forge_log(32'h0000_0400, 1);
    live_start = sb.captured.size();
    recover(1);
    check_known();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();

    // a log whose first unit is erased leaves the sequence and the write
    // position where they were
    recover(1);
    if (last_replay.any_good) fail("the replay of an erased unit found a good unit");
    check_known();
    check_log_registers();
    lookup_random_percent = 20;

    // committed batches, with long records across unit boundaries
    for (int i = 0; i < 10; i++) sb.queue_mixed_batch(10);
    settle(200000);
    // a batch of long values over several units, whose tail will be lost
    torn_unit = sb.units_closed() - (sb.units_seen - sb.captured.size());
    if (torn_unit < live_start) fail("the long batch starts before the live log");
    puts.delete();
    for (int i = 0; i < 4; i++) puts.push_back(sb.random_put(64, 2048));
    sb.queue_puts(puts, 0, 0);
    for (int i = 0; i < 3; i++) sb.queue_mixed_batch(0);
    settle(200000);

    // replay stops inside the long batch, which is rolled back
    recovery_add_captured(live_start, torn_unit);
    second_start = sb.captured.size();
    recover(1);
    check_known();

    // more batches after the RESTART, then a second recovery of the old
    // units up to the tear and the new ones
    lookup_random_percent = 20;
    for (int i = 0; i < 4; i++) sb.queue_mixed_batch(10);
    // a batch whose value will be damaged
    long_sequence = sb.log.next_sequence();
    long_offset = sb.log.offset();
    sb.queue_puts('{sb.random_put(16, 2048)}, 0, 0);
    for (int i = 0; i < 4; i++) sb.queue_mixed_batch(10);
    settle(200000);
    recovery_add_captured(live_start, torn_unit);
    recovery_add_captured(second_start, sb.captured.size() - 1);
    third_start = sb.captured.size();
    recover(1);
    check_known();

    // the same log with one value byte of that batch flipped: its commit
    // record is valid but its CRC fails
    damaged_word = long_offset[9:0] + 2 + 4 + 100;
    if (damaged_word >= UNIT_WORDS) begin
      damaged_word = damaged_word - UNIT_WORDS + 2;
      long_sequence++;
    end
    damaged_index = captured_index(second_start, long_sequence);
    if (damaged_index < 0) fail("the unit to damage was not captured");
    damaged = sb.copy_unit(sb.captured[damaged_index]);
    damaged.word[damaged_word] ^= 32'h0000_0100;
    recovery_add_captured(live_start, torn_unit);
    recovery_add_captured(second_start, damaged_index - 1);
    recovery_add(damaged, 255);
    recovery_add_captured(damaged_index + 1, third_start - 1);
    damaged_end = third_start - 1;
    third_start = sb.captured.size();
    batch_after_replay = 1;
    recover(1);
    batch_after_replay = 0;
    check_known();

    // The next recovery meets the same damage, skips to the RESTART that
    // followed it and replays the batch in the RESTART's unit and those
    // after it. Units sent after the earlier recovery are left out, because
    // the RESTART unit of that recovery has the same sequence number and
    // would end reading there.
    for (int i = 0; i < 4; i++) sb.queue_mixed_batch(0);
    // a COMMIT record split by a unit boundary
    split_index = sb.units_closed();
    sb.queue_to_unit_end(1);
    split_index = sb.units_closed();
    for (int i = 0; i < 6; i++) sb.queue_mixed_batch(0);
    settle(200000);
    recovery_add_captured(live_start, torn_unit);
    recovery_add_captured(second_start, damaged_index - 1);
    recovery_add(damaged, 255);
    recovery_add_captured(damaged_index + 1, damaged_end);
    recovery_add_captured(third_start, sb.captured.size() - 1);
    recovery_length = recovery_units.size();
    recover(1);
    if (last_replay.units_read != recovery_length || last_replay.ended_bad)
      fail("the replay did not read on past the RESTART that follows the damaged batch");
    check_known();

    // a stream whose first unit starts inside a record, ended by a unit
    // whose rcv_tlast comes early
    if (sb.captured[split_index].word[1][15:0] != 16'd3)
      fail($sformatf("unit %0d does not start inside a COMMIT record", split_index));
    recovery_add_captured(split_index, sb.captured.size() - 1);
    recovery_add(sb.captured[split_index], 100);
    restart_index = sb.captured.size();
    recover(0);
    check_known();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();

    // A unit cut short by an early rcv_tlast puts replay in the discard
    // state. The batches committed before the cut stand, the one open at the
    // cut is rolled back, and the erased unit after it ends reading.
    if (sb.log.position > 600) sb.queue_to_unit_end(2);
    for (int i = 0; i < 3; i++) sb.queue_puts('{sb.sized_put(1, 16, 0, 16)}, 0, 0);
    puts.delete();
    for (int i = 0; i < 64; i++) puts.push_back(sb.random_put(4, 8));
    cut_sequence = sb.log.next_sequence();
    cut_word = sb.log.position;
    sb.queue_puts(puts, 0, 0);
    if (sb.log.next_sequence() != cut_sequence) fail("the batch to cut does not fit its unit");
    cut_word = (cut_word + sb.log.position) / 2;
    sb.queue_puts('{sb.random_put(5, 5)}, 0, 0);
    settle(100000);
    cut_index = captured_index(restart_index, cut_sequence);
    if (cut_index < 0) fail("the unit to cut was not captured");
    recovery_add_captured(restart_index, cut_index - 1);
    recovery_add(sb.captured[cut_index], cut_word / 4);
    recovery_length = recovery_units.size();
    restart_index = sb.captured.size();
    recover(1);
    if (!last_replay.ended_bad || last_replay.tail_partial || last_replay.units_read != recovery_length)
      fail("the cut unit did not end the replay inside a batch");
    check_known();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();

    // START_RECOVERY while a batch is on the host stream: the batch is taken
    // whole and the unit that holds its COMMIT is flushed before rcv_tready
    // rises, so the replay commits it
    lookup_random_percent = 30;
    lookups_into_recovery = 1;
    for (int i = 0; i < 2; i++) sb.queue_mixed_batch(0);
    puts.delete();
    for (int i = 0; i < 64; i++) puts.push_back(sb.sized_put(8, 64, 200, 400));
    sb.queue_puts(puts, 0, 0);
    in_flight = sb.batch_serial - 1;
    wait_batch_header(in_flight, 20000);
    hold_host_after = 1;
    start_recovery();
    hold_host_after = 0;
    lookups_into_recovery = 0;
    if (host_beats_at_recovery == 0) fail("the batch had ended before START_RECOVERY took effect");
    $display("%0d: START_RECOVERY took effect with %0d beats of the batch to come", cycle, host_beats_at_recovery);
    if (!sb.captured[$].recovery_flushed) fail("the partly filled unit was not flushed for the recovery");
    in_flight_id = sb.last_commit_id;
    recovery_add_captured(restart_index, sb.captured.size() - 1);
    replay_recovery(1);
    if (!last_replay.commit_valid || last_replay.commit_id != in_flight_id || last_replay.ended_bad)
      fail($sformatf("the replay did not end at batch %04h, which ended before the recovery", in_flight_id));
    check_known();
    check_counters();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
    case_recovery_cut();
  endtask

  task automatic test_reset_core();
    open_log(32'h0000_0900, 300);
    sb.capture_units = 1;

    for (int round = 0; round < 2; round++) begin
      // traffic, then a reset in the middle of it
      lookup_random_percent = 30;
      flash_stall_percent = 3;
      start_traffic(25, 5, 4000);
      repeat (sb.rng.range(3000, 6000)) tick();
      stop_traffic();
      if (round == 0) core_reset_pulse();
      else core_reset_with_frames();
      lookup_random_percent = 0;
      flash_stall_percent = 0;

      // A ring frame just after the reset comes back, performed or with
      // error status; beats, lookups and recovery beats are refused.
      ring_access(0, 7'h00, 0);
      if (access_lost) fail("no ring answer just after the core reset");
      if (access_status == 8'h80 && access_value != 32'h42504531)
        fail($sformatf("ID read %08h just after the core reset", access_value));
      wait_state(2'd0, 4000);
      check_counters();
      check_replacement_counts();
      reg_expect(7'h03, 1024, '1);
      reg_expect(7'h02, 0, '1);
      set_idle_timeout(300);
      probe_ports(0);

      // the sent units give back every committed batch in them
      recovery_add_captured(0, sb.captured.size() - 1);
      recover(1);
      check_known();
      for (int i = 0; i < 5; i++) sb.queue_mixed_batch(10);
      settle(100000);
      check_known();
      check_log_registers();
    end

    // a reset during a recovery ends it without opening the ports
    wait_lookups_done(1000);
    recovery_window = 1;
    sb.recovery_flush = sb.log.open;
    reg_write(7'h01, 32'h2);
    repeat (16) tick();
    ports_closed = 1;
    for (int i = 0; i < sb.captured.size(); i++) sb.queue_rcv_unit(sb.captured[i], 255);
    repeat (600) tick();
    core_reset_pulse();
    wait_state(2'd0, 4000);
    repeat (200) tick();
    if (host_tready || lkup_req_ready) fail("ports open after a reset during recovery");

    // a core reset at each point of a ring access
    for (int step = 0; step < 24; step++) begin
      bit done;
      done = 0;
      fork
        begin
          ring_access(step % 2, 7'h03, 32'd500 + step);
          if (access_lost) fail($sformatf("ring access lost to a core reset at step %0d", step));
          done = 1;
        end
        begin
          repeat (step) @(posedge ring_clk);
          #(sb.rng.range(0, 9) * 1.0);
          core_reset_pulse();
        end
      join
      wait_state(2'd0, 4000);
      reg_expect(7'h00, 32'h42504531, '1);
    end
    set_idle_timeout(300);
    probe_ports(0);
    recovery_add_captured(0, sb.captured.size() - 1);
    recover(1);
    check_known();
  endtask

  task automatic test_reset_ring();
    bit [31:0] previous;
    bit lost;

    open_log(32'h0000_0A00, 500);
    lookup_random_percent = 20;
    flash_stall_percent = 2;
    start_traffic(60, 5, 3000);

    // a ring reset in each cycle of a write's life
    for (int step = 0; step < 30; step++) begin
      bit [31:0] written;
      previous = sb.reg_first_sequence;
      written = 32'h1000 + step;
      fork
        begin
          bit [7:0] frame_in [6];
          bit [7:0] frame_out [6];
          frame_in[0] = 0;
          frame_in[1] = {1'b1, 7'h02};
          for (int i = 0; i < 4; i++) frame_in[2+i] = written[8*i +: 8];
          ring_frame(frame_in, frame_out, lost);
        end
        begin
          repeat (step) @(posedge ring_clk);
          ring_reset_pulse();
        end
      join
      // the node takes a frame from the fourth edge after the reset
      repeat (3) @(posedge ring_clk);
      reg_access(0, 7'h02, 0);
      if (access_value != previous && access_value != written)
        fail($sformatf("FIRST_SEQUENCE reads %08h after a ring reset, expected %08h or %08h",
                       access_value, previous, written));
      sb.reg_first_sequence = access_value;
    end

    // bytes sent during a ring reset are ignored
    fork
      begin
        bit [7:0] frame_in [6];
        bit [7:0] frame_out [6];
        #(1.0);
        frame_in = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_frame(frame_in, frame_out, lost);
        if (!lost) fail("a frame sent during ring reset was answered");
      end
      begin
        ring_rst_n = 0;
        #(reset_min_ns() + 70.0);
        ring_rst_n = 1;
      end
    join
    repeat (3) @(posedge ring_clk);

    check_forwarding();
    reg_expect(7'h03, 500, '1);
    wait_traffic();
    flash_stall_percent = 0;
    settle(200000);
    check_known();
    check_counters();
    check_log_registers();
    case_scrub_share();
  endtask

  task automatic test_reset_both();
    bit [31:0] next_sequence;
    next_sequence = 32'h0000_0B00;
    open_log(next_sequence, 300);
    for (int round = 0; round < 4; round++) begin
      lookup_random_percent = 25;
      flash_stall_percent = 2;
      poll_enable = (round % 2 == 0);
      start_traffic(12, 10, 3000);
      repeat (sb.rng.range(1500, 4000)) tick();
      next_sequence = sb.log.next_sequence() + 8;
      stop_polling();
      stop_traffic();
      case (round)
        0: fork core_reset_pulse(); ring_reset_pulse(); join
        1: fork
             core_reset_pulse();
             begin
               #(reset_min_ns() / 2.0);
               ring_reset_pulse();
             end
           join
        2: begin
          ring_reset_pulse();
          repeat (sb.rng.range(0, 5)) @(posedge ring_clk);
          core_reset_pulse();
        end
        default: begin
          core_reset_pulse();
          ring_reset_pulse();
        end
      endcase
      lookup_random_percent = 0;
      flash_stall_percent = 0;
      repeat (4) @(posedge ring_clk);
      open_log(next_sequence, 300);
      for (int i = 0; i < 6; i++) sb.queue_mixed_batch(10);
      settle(100000);
      check_known();
      check_counters();
      check_log_registers();
    end
    case_lookup_clear();
  endtask

  //--------------------------------------------------------------------------
  // repaired rules: each case also runs alone as +test=NAME
  //--------------------------------------------------------------------------

  // A core reset ends whatever ran before, so that a case starts from an
  // empty index and a new log whether it runs alone or at the end of a run.
  task automatic fresh_log(bit [31:0] first_sequence, int timeout);
    if (sb.log.open) begin
      stop_polling();
      stop_traffic();
      lookup_random_percent = 0;
      flash_stall_percent = 0;
      settle(200000);
      core_reset_pulse();
      repeat (4) @(posedge ring_clk);
      sb.known_hashes.delete();
    end
    sb.beat_gap_percent = 0;
    rsp_ready_percent = 100;
    open_log(first_sequence, timeout);
  endtask

  // power loss: a core reset, then the sent units come back on rcv_*
  task automatic power_loss();
    core_reset_pulse();
    wait_state(2'd0, 4000);
    set_idle_timeout(300);
    probe_ports(0);
  endtask

  // a committed batch of one to four short puts
  task automatic queue_short_batch();
    put_t puts [$];
    int count;
    count = sb.rng.range(1, 4);
    for (int i = 0; i < count; i++) puts.push_back(sb.sized_put(1, 16, 0, 64));
    sb.queue_puts(puts, 0, 0);
  endtask

  // a 4-byte key of the given bank, bucket and tag
  function automatic put_t tagged_put(int bank, int bucket, int tag);
    return sb.put_with_hash({9'(sb.rng.next()), 12'(tag), 9'(bucket), 2'(bank)});
  endfunction

  // A replacement of an older entry must not hide a newer replaced offset.
  // The sixth put of the last batch replaces a durable entry of bucket B
  // after the fifth has replaced C1, whose record is not sent yet, so a
  // miss of C1 must read as pending.
  task automatic case_pending_replaced();
    localparam int BANK = 3;
    localparam int BUCKET_A = 100;
    localparam int BUCKET_B = 200;
    localparam int BUCKET_C = 300;
    put_t puts [$];
    bit [31:0] replaced_hash;
    int units_before;

    fresh_log(32'h0000_0C00, 1024);

    // bucket A over its slots and the whole stash, bucket B full
    for (int i = 0; i < SLOTS + STASH_ENTRIES; i++) puts.push_back(tagged_put(BANK, BUCKET_A, i + 1));
    for (int i = 0; i < SLOTS; i++) puts.push_back(tagged_put(BANK, BUCKET_B, i + 1));
    sb.queue_puts(puts, 0, 0);
    wait_log_out(20000);

    // C1 to C5 into bucket C, then a new key into bucket B
    puts.delete();
    for (int i = 0; i < 5; i++) puts.push_back(tagged_put(BANK, BUCKET_C, i + 1));
    puts.push_back(tagged_put(BANK, BUCKET_B, SLOTS + 1));
    replaced_hash = sb.key_hash(puts[0].key, 4);
    units_before = sb.units_seen;
    sb.queue_puts(puts, 0, 0);
    wait_host_idle(2000);
    do sync_counters(); while (!sb.synced());
    lookup_queue.push_back(replaced_hash);
    wait_lookups_done(2000);
    if (sb.units_seen != units_before)
      fail("the unit of the replacing batch was sent before the lookup of the replaced key");
    $display("%0d: miss of replaced key %08h checked with its record not sent", cycle, replaced_hash);

    settle(20000);
    check_known();
    check_log_registers();
  endtask

  // A lookup waiting while its bank rolls back must not see the batch that
  // begins after it was accepted. Each round aborts a batch aimed at one
  // bank, offers lookups of one bucket in every cycle for 0 to 35 cycles
  // after the batch's last beat, then three more, and starts a batch that
  // puts those keys 1 to 9 cycles later. The lookups before the three use
  // up the bank's credits during the rollback, so that the three wait.
  task automatic case_lookup_order(int rounds);
    localparam int BANK = 2;
    put_t keys [$];
    bit [31:0] hashes [$];

    fresh_log(32'h0000_0D00, 1024);
    for (int i = 0; i < 3; i++) begin
      keys.push_back(tagged_put(BANK, 77, i + 1));
      hashes.push_back(sb.key_hash(keys[i].key, 4));
    end
    sb.queue_puts(keys, 0, 0);
    settle(20000);

    for (int round = 0; round < rounds; round++) begin
      put_t puts [$];
      int serial;
      int count;
      count = sb.rng.range(24, 64);
      for (int i = 0; i < count; i++) puts.push_back(bank_put(BANK));
      sb.queue_puts(puts, 1, 0);
      serial = sb.batch_serial - 1;
      while (sb.batch_end_cycle[serial] < 0) tick();
      if (sb.debug) $display("%0d: lookup order round %0d, abort of %0d puts ended", cycle, round, count);
      repeat (sb.rng.range(0, 35)) begin
        lookup_queue.push_back(hashes[sb.rng.range(0, 2)]);
        tick();
      end
      foreach (hashes[i]) lookup_queue.push_back(hashes[i]);
      repeat (sb.rng.range(1, 9)) tick();
      sb.queue_puts(keys, 0, 0);
      wait_host_idle(20000);
    end

    settle(50000);
    check_hashes(hashes);
    check_counters();
    check_log_registers();
  endtask

  // A PAD inside an open batch neither ends it nor restarts its CRC. The
  // COMMIT in the next unit covers the PUT before the PAD and the one after
  // it, and fails when it covers only the second.
  task automatic case_replay_pad();
    fresh_log(32'h0000_0E00, 300);
    for (int variant = 0; variant < 2; variant++) begin
      log_model forged;
      forged = new();
      forged.start(32'h0000_0E40 + 32'(16 * variant));
      forge_put(forged, sb.rng.range(0, 6));
      void'(forged.end_record(0, 16'(sb.rng.next()), 1, -1));
      forge_put(forged, sb.rng.range(0, 6));
      forged.flush();
      if (variant == 1) forged.batch_crc = 32'hFFFFFFFF;
      forge_put(forged, sb.rng.range(0, 6));
      void'(forged.end_record(0, 16'(sb.rng.next()), 2, -1));
      forged.flush();
      foreach (forged.finished[i]) recovery_add(forged.finished[i], 255);
      recover(1);
      if (last_replay.commits != 2 - variant || last_replay.ended_bad != variant)
        fail($sformatf("the PAD log of variant %0d replays to %0d batches, bad end %0d", variant,
                       last_replay.commits, last_replay.ended_bad));
      check_known();
    end
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
  endtask

  // A unit cut short by rcv_tlast does not end reading. After a recovery
  // that met the cut, a later recovery of the same log must get past it to
  // the RESTART and replay the batches written since. Then a COMMIT whose
  // last word is in the beat that carries rcv_tlast must be applied.
  task automatic case_recovery_cut();
    int first;
    int cut_index;
    int cut_beat;
    int restart_index;
    int split_index;
    bit [31:0] split_sequence;
    bit [15:0] last_id;

    fresh_log(32'h0000_0F00, 300);
    sb.capture_units = 1;
    first = sb.captured.size();
    for (int i = 0; i < 30; i++) queue_short_batch();
    settle(200000);
    cut_index = sb.captured.size() - 1;
    cut_beat = sb.rng.range(1, 254);

    power_loss();
    recovery_add_captured(first, cut_index - 1);
    recovery_add(sb.captured[cut_index], cut_beat);
    restart_index = sb.captured.size();
    recover(1);
    check_known();

    for (int i = 0; i < 20; i++) queue_short_batch();
    last_id = sb.last_commit_id;
    settle(200000);
    power_loss();
    recovery_add_captured(first, cut_index - 1);
    recovery_add(sb.captured[cut_index], cut_beat);
    recovery_add_captured(restart_index, sb.captured.size() - 1);
    restart_index = sb.captured.size();
    recover(1);
    if (!last_replay.commit_valid || last_replay.commit_id != last_id)
      fail($sformatf("the replay past unit %08h cut at beat %0d did not end at batch %04h",
                     sb.captured[cut_index].word[0], cut_beat, last_id));
    check_known();

    // a COMMIT split by a unit boundary, its second word in the cut beat
    queue_short_batch();
    sb.queue_to_unit_end(1);
    last_id = sb.last_commit_id;
    split_sequence = sb.log.next_sequence();
    queue_short_batch();
    settle(200000);
    split_index = captured_index(restart_index, split_sequence);
    if (split_index < 0 || sb.captured[split_index].word[1][15:0] != 16'd3)
      fail("the unit that carries the COMMIT's second word was not captured");
    power_loss();
    recovery_add_captured(restart_index, split_index);
    recovery_beats[$] = 0;
    recover(1);
    if (!last_replay.commit_valid || last_replay.commit_id != last_id)
      fail($sformatf("the replay of a unit cut at beat 0 did not apply the COMMIT of batch %04h", last_id));
    check_known();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
  endtask

  // START_RECOVERY from OPEN lets the batch in progress end and then keeps
  // host_tready low until the recovery has ended, while the host offers
  // the next batch without a pause. The batch is the second one with the
  // unit buffers full, the first one with them filling, then one without
  // back-pressure.
  task automatic case_recovery_open();
    int restart_index;
    put_t puts [$];
    bit [15:0] in_flight_id;

    fresh_log(32'h0000_1000, 1024);
    sb.capture_units = 1;
    for (int part = 0; part < 3; part++) begin
      int in_flight;
      int release_cycles;
      restart_index = sb.captured.size();
      if (part < 2) flash_units_allowed = sb.units_seen;

      // Part 0: seven of the largest puts fill most of the four unit
      // buffers, and the next batch stalls soon after its header.
      if (part == 0) begin
        puts.delete();
        for (int i = 0; i < 7; i++) puts.push_back(sb.random_put(64, 2048));
        sb.queue_puts(puts, 0, 0);
      end
      puts.delete();
      if (part < 2) for (int i = 0; i < 10; i++) puts.push_back(sb.random_put(64, 2048));
      else for (int i = 0; i < 64; i++) puts.push_back(sb.sized_put(8, 64, 200, 400));
      sb.queue_puts(puts, 0, 0);
      in_flight = sb.batch_serial - 1;
      wait_batch_header(in_flight, 20000);
      if (part == 0) begin
        int stalled;
        stalled = 0;
        while (stalled < 200) begin
          tick();
          stalled = (host_tvalid && !host_tready) ? stalled + 1 : 0;
        end
      end

      release_cycles = (part == 0) ? sb.rng.range(0, 2000) : sb.rng.range(300, 1500);
      if (part < 2) begin
        fork
          begin
            repeat (release_cycles) tick();
            flash_units_allowed = -1;
          end
        join_none
      end
      hold_host_after = 1;
      start_recovery();
      hold_host_after = 0;
      if (host_beats_at_recovery == 0) fail("the batch had ended before START_RECOVERY took effect");
      $display("%0d: START_RECOVERY in part %0d took effect with %0d beats of the batch to come, flash held %0d cycles",
               cycle, part, host_beats_at_recovery, part < 2 ? release_cycles : 0);
      in_flight_id = sb.last_commit_id;
      recovery_add_captured(restart_index, sb.captured.size() - 1);
      replay_recovery(1);
      if (!last_replay.commit_valid || last_replay.commit_id != in_flight_id || last_replay.ended_bad)
        fail($sformatf("the replay did not end at batch %04h, which ended before the recovery", in_flight_id));
      check_known();
    end
    check_counters();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
  endtask

  // One-put batches of three beats, back to back, take one beat every cycle
  // through the scrub walks that they start.
  task automatic case_scrub_rate(int batches);
    int start_cycle;
    fresh_log(32'h0000_1100, 1024);
    sb.queue_puts('{sb.random_put(16, 0)}, 0, 0);
    wait_host_idle(2000);
    measure_throughput = 1;
    beats_accepted = 0;
    valid_cycles = 0;
    start_cycle = cycle;
    for (int i = 0; i < batches; i++) sb.queue_puts('{sb.random_put(16, 0)}, 0, 0);
    wait_host_idle(20 * batches);
    measure_throughput = 0;
    $display("scrub_rate: %0d beats in %0d cycles with host_tvalid high, %0d cycles in all",
             beats_accepted, valid_cycles, cycle - start_cycle);
    if (beats_accepted != valid_cycles)
      fail($sformatf("one-put batches took %0d beats in %0d cycles with host_tvalid high", beats_accepted, valid_cycles));
    settle(200000);
    check_counters();
    check_log_registers();
  endtask

  // keeps a lookup of the given bank on the port in every cycle
  task automatic offer_lookups(int bank, int cycles);
    repeat (cycles) begin
      while (lookup_queue.size() < 2) begin
        bit [31:0] hash;
        hash = sb.rng.next();
        hash[1:0] = 2'(bank);
        lookup_queue.push_back(hash);
      end
      tick();
    end
  endtask

  // Lookups offered in every cycle to one bank, with the host idle, take
  // at least 7 slots in 8 while a walk runs, because only a scrub that has
  // waited seven cycles goes ahead of them. The second put of the last batch
  // is the first record of zone 1, which starts the walk of zone 2, and
  // banks 3, 0, 1 and 2 then get the lookups in turn, well inside the 4,096
  // cycles that the walk needs at that share.
  task automatic case_scrub_share();
    int serial;
    int value_words;
    int walk_from;

    fresh_log(32'h0000_121F, 1024);

    // last unit of zone 0, filled to about 50 words short of zone 1
    while (zone_words_left() > 560) sb.queue_puts('{sb.random_put(4, 2048)}, 0, 0);
    value_words = zone_words_left() - 50;
    if (value_words > 0) sb.queue_puts('{sb.random_put(4, 4 * value_words)}, 0, 0);
    sb.queue_puts('{sb.random_put(4, 256), sb.random_put(4, 256)}, 0, 0);
    serial = sb.batch_serial - 1;
    if (sb.log.zone_seen != 1)
      fail($sformatf("the last batch leaves the write offset at %05h, not in zone 1", sb.log.offset()));

    while (sb.batch_end_cycle[serial] < 0) tick();
    walk_from = cycle;
    offer_lookups(3, SCRUB_SHARE_LEAD);

    // The port register and the four-entry request queue hold up to five
    // lookups taken but not yet offered to the bank, and a window that does
    // not start on the walker's period can lose one slot more, so we allow
    // six lookups below 7/8 of the window, and six above it for the check
    // that the walk is running.
    for (int turn = 0; turn < 4; turn++) begin
      int bank;
      int taken;
      int first;
      bank = (3 + turn) % 4;
      if (turn > 0) offer_lookups(bank, SCRUB_SHARE_SETTLE);
      taken = lookups_accepted;
      first = cycle;
      offer_lookups(bank, SCRUB_SHARE_WINDOW);
      taken = lookups_accepted - taken;
      $display("scrub_share: bank %0d took %0d lookups in %0d cycles, from cycle %0d after the last host beat",
               bank, taken, SCRUB_SHARE_WINDOW, first - walk_from);
      if (taken < SCRUB_SHARE_WINDOW * 7 / 8 - SCRUB_SHARE_ALLOWANCE)
        fail($sformatf("bank %0d took %0d lookups in %0d cycles of a walk, at least %0d expected", bank, taken,
                       SCRUB_SHARE_WINDOW, SCRUB_SHARE_WINDOW * 7 / 8 - SCRUB_SHARE_ALLOWANCE));
      if (taken > SCRUB_SHARE_WINDOW * 7 / 8 + SCRUB_SHARE_ALLOWANCE)
        fail($sformatf("bank %0d took %0d lookups in %0d cycles, so no walk ran there", bank, taken, SCRUB_SHARE_WINDOW));
    end

    wait_lookups_done(2000);
    settle(20000);
    check_known();
    check_counters();
    check_log_registers();
  endtask

  // A lookup taken at the last edge with lkup_req_ready high must see the
  // index from before the recovery's clear, also when no lookup was taken at
  // the edge before it. Lookups of present keys go in every other cycle
  // until the port closes, with no batch on the host stream. The edge at
  // which START_RECOVERY takes effect is not seen at the ports, and from one
  // round to the next the close moves by a number of cycles that the
  // stimulus nearly fixes, so lookups of alternating parity could miss it in
  // every round. The parity is drawn for each round instead (round 1 takes
  // the other one than round 0), and the case fails if no round took a
  // lookup at the close without one at the edge before.
  task automatic case_lookup_clear();
    put_t puts [$];
    bit [31:0] hashes [$];
    int first;
    int rounds;
    int reached;
    int next;
    int parity;

    fresh_log(32'h0000_1300, 300);
    sb.capture_units = 1;
    first = sb.captured.size();
    for (int batch = 0; batch < 2; batch++) begin
      puts.delete();
      for (int i = 0; i < 8; i++) begin
        put_t put;
        put = bank_put(i % 4);
        puts.push_back(put);
        hashes.push_back(sb.key_hash(put.key, 4));
      end
      sb.queue_puts(puts, 0, 0);
    end
    settle(20000);

    rounds = 0;
    reached = 0;
    next = 0;
    while (rounds < LOOKUP_CLEAR_ROUNDS || (reached == 0 && rounds < LOOKUP_CLEAR_ROUNDS_MAX)) begin
      int round_start;
      int start;
      bit present;
      parity = (rounds == 1) ? 1 - parity : sb.rng.range(0, 1);
      round_start = cycle;
      ready_last_cycle = -1;
      fork
        begin
          while (!ports_closed) begin
            if (lkup_req_ready && lookup_queue.size() == 0 && cycle % 2 == parity) begin
              lookup_queue.push_back(hashes[next % hashes.size()]);
              next++;
            end
            tick();
          end
        end
        start_recovery();
      join

      present = 0;
      foreach (hashes[i]) if (hashes[i] == ready_last_hash) present = 1;
      if (ready_last_cycle >= round_start && ready_last_taken && !ready_last_taken_before && present) reached++;
      $display("%0d: lookup_clear round %0d, lookups on parity %0d, last edge with lkup_req_ready high at cycle %0d took %0s, the edge before %0s",
               cycle, rounds, parity, ready_last_cycle, ready_last_taken ? "one" : "none",
               ready_last_taken_before ? "one" : "none");

      // Every unit that the engine sends comes before rcv_tready rises, and
      // the replay takes them all. A lookup left on the port is taken once
      // the ports open.
      start = cycle;
      while (!rcv_tready) begin
        tick();
        if (cycle - start > 20000) fail("rcv_tready did not rise after START_RECOVERY");
      end
      recovery_add_captured(first, sb.captured.size() - 1);
      replay_recovery(1);
      check_known();
      rounds++;
    end
    $display("lookup_clear: %0d of %0d rounds took a lookup at the last edge with lkup_req_ready high and none at the edge before",
             reached, rounds);
    if (reached == 0)
      fail($sformatf("in %0d rounds no lookup was taken at the last edge with lkup_req_ready high without one at the edge before",
                     rounds));

    check_counters();
    sb.queue_mixed_batch(0);
    settle(100000);
    check_known();
    check_log_registers();
  endtask

  //--------------------------------------------------------------------------
  // run
  //--------------------------------------------------------------------------

  // resets at time 0, from whatever state the engine powers up in
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    probe_ports(1);
    #(reset_min_ns() + 5.0);
    #(sb.rng.range(1, 997) * 0.001);
    rst_n = 1;
    #(sb.rng.range(0, 20) * 1.0);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
  endtask

  initial begin
    real watchdog_us;
    #0;
    if (crc_of_bytes('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 32'hE3069283)
      fail("the bench's CRC-32C misses its check value");
    watchdog_us = (test_name == "capacity") ? 600.0 :
                  (test_name == "workload" || test_name == "lookup_idle" || test_name == "recovery" ||
                   test_name == "durable" || test_name == "abort") ? 400.0 : 200.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us: %0d host beats queued, host_tvalid %0d host_tready %0d, %0d units expected, flash_tvalid %0d flash_tready %0d, %0d lookups outstanding",
                       watchdog_us, sb.host_queue.size(), host_tvalid, host_tready, sb.log.finished.size(),
                       flash_tvalid, flash_tready, sb.lookup_outstanding.size()));
      end
    join_none

    power_on();
    case (test_name)
      "workload":       test_workload();
      "lookup_idle":    test_lookup_idle();
      "bucket_spacing": test_bucket_spacing();
      "abort":          test_abort();
      "cut_short":      test_cut_short();
      "capacity":       test_capacity();
      "recovery":       test_recovery();
      "durable":        test_durable();
      "format_errors":  test_format_errors();
      "reset_core":     test_reset_core();
      "reset_ring":     test_reset_ring();
      "reset_both":     test_reset_both();
      "pending_replaced": case_pending_replaced();
      "lookup_order":   case_lookup_order(LOOKUP_ORDER_ROUNDS);
      "replay_pad":     case_replay_pad();
      "recovery_cut":   case_recovery_cut();
      "recovery_open":  case_recovery_open();
      "scrub_rate":     case_scrub_rate(SCRUB_RATE_BATCHES);
      "scrub_share":    case_scrub_share();
      "lookup_clear":   case_lookup_clear();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d lookups checked, %0d of them against one state; %0d units checked; %0d core cycles",
             sb.lookups_checked, sb.lookups_exact, sb.units_seen, cycle);
    // equal in every build of the bench when the stimulus is
    $display("random sources end at %016h %016h %016h %016h %016h %016h %016h %016h", sb.rng.state, host_rng.state,
             flash_rng.state, lookup_rng.state, rcv_rng.state, traffic_rng.state, ring_reset_rng.state, split_rng.state);
    if (!sb.finished) begin
      sb.finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
