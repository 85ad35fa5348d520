// Four-state power-up of bpe_top: no control output may be unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.5747;
  localparam real RING_HALF = 5.0;
  localparam int  CORE_CYCLES = 700;
  localparam int  FIRST_CHECKED_EDGE = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         host_tready;
  logic         lkup_req_valid = 1'b0;
  logic [31:0]  lkup_req_hash = 'x;
  logic         lkup_req_ready;
  logic         lkup_rsp_valid;
  logic         lkup_rsp_hit;
  logic         lkup_rsp_pending;
  logic [18:0]  lkup_rsp_offset;
  logic         flash_tvalid;
  logic [127:0] flash_tdata;
  logic         flash_tlast;
  logic         rcv_tready;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [23:0]  scan_out;

  // Data inputs stay unknown while their valid is low.
  bpe_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          ('x),
    .scan_out         (scan_out),
    .host_tvalid      (1'b0),
    .host_tready      (host_tready),
    .host_tdata       ('x),
    .host_tkeep       ('x),
    .host_tlast       (1'bx),
    .host_tuser       (1'bx),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_ready   (lkup_req_ready),
    .lkup_req_hash    (lkup_req_hash),
    .lkup_rsp_valid   (lkup_rsp_valid),
    .lkup_rsp_ready   (1'b1),
    .lkup_rsp_hit     (lkup_rsp_hit),
    .lkup_rsp_pending (lkup_rsp_pending),
    .lkup_rsp_offset  (lkup_rsp_offset),
    .flash_tvalid     (flash_tvalid),
    .flash_tready     (1'b1),
    .flash_tdata      (flash_tdata),
    .flash_tlast      (flash_tlast),
    .rcv_tvalid       (1'b0),
    .rcv_tready       (rcv_tready),
    .rcv_tdata        ('x),
    .rcv_tlast        (1'bx),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // clocks
  // The ring clock starts 1.7 ns late so that its edges fall between the
  // core clock's, as they would for two unrelated sources.
  always #(CORE_HALF) clk = ~clk;

  initial begin
    #1.7;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // resets
  // Each reset ends after the later of its core and ring edge counts, the
  // minimum lengths of the specification unless a plusarg cuts them short.
  int core_reset_core_edges = 8;
  int core_reset_ring_edges = 4;
  int ring_reset_core_edges = 8;
  int ring_reset_ring_edges = 4;

  initial begin
    void'($value$plusargs("core_reset_core_edges=%d", core_reset_core_edges));
    void'($value$plusargs("core_reset_ring_edges=%d", core_reset_ring_edges));
    void'($value$plusargs("ring_reset_core_edges=%d", ring_reset_core_edges));
    void'($value$plusargs("ring_reset_ring_edges=%d", ring_reset_ring_edges));
    $display("XPROP INFO rst_n low for %0d clk and %0d ring_clk edges, ring_rst_n for %0d and %0d",
             core_reset_core_edges, core_reset_ring_edges, ring_reset_core_edges, ring_reset_ring_edges);
  end

  initial begin
    #0.1;
    wait (core_edges >= core_reset_core_edges && ring_edges >= core_reset_ring_edges);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    #0.1;
    wait (core_edges >= ring_reset_core_edges && ring_edges >= ring_reset_ring_edges);
    #0.1 ring_rst_n = 1'b1;
  end

  // unknown outputs
  // Outputs are sampled on the falling edge of their own clock, from the
  // fourth rising edge after power-up, which is when the specification has
  // them low under reset.
  typedef enum int {
    HOST_TREADY, LKUP_REQ_READY, LKUP_RSP_VALID, FLASH_TVALID, FLASH_TLAST, RCV_TREADY, SCAN_OUT,
    RING_OUT_VALID, LKUP_RSP_DATA, FLASH_TDATA, RING_OUT_DATA, OUTPUTS
  } output_e;

  string names [OUTPUTS] = '{
    "host_tready", "lkup_req_ready", "lkup_rsp_valid", "flash_tvalid", "flash_tlast when flash_tvalid",
    "rcv_tready", "scan_out", "ring_out_valid", "lkup_rsp_hit, _pending, _offset when lkup_rsp_valid",
    "flash_tdata when flash_tvalid", "ring_out_data when ring_out_valid"
  };
  int  checked [OUTPUTS];
  int  unknown [OUTPUTS];
  real first_unknown [OUTPUTS];

  function automatic void sample(output_e which, logic known, logic applies = 1'b1);
    if (applies !== 1'b1) return;
    checked[which]++;
    if (!known) begin
      if (unknown[which] == 0) first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      sample(HOST_TREADY, !$isunknown(host_tready));
      sample(LKUP_REQ_READY, !$isunknown(lkup_req_ready));
      sample(LKUP_RSP_VALID, !$isunknown(lkup_rsp_valid));
      sample(FLASH_TVALID, !$isunknown(flash_tvalid));
      sample(FLASH_TLAST, !$isunknown(flash_tlast), flash_tvalid);
      sample(RCV_TREADY, !$isunknown(rcv_tready));
      sample(SCAN_OUT, !$isunknown(scan_out));
      sample(LKUP_RSP_DATA, !$isunknown({lkup_rsp_hit, lkup_rsp_pending, lkup_rsp_offset}), lkup_rsp_valid);
      sample(FLASH_TDATA, !$isunknown(flash_tdata), flash_tvalid);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_CHECKED_EDGE) begin
      sample(RING_OUT_VALID, !$isunknown(ring_out_valid));
      sample(RING_OUT_DATA, !$isunknown(ring_out_data), ring_out_valid);
    end
  end

  // ring access
  logic [7:0] answer [6];

  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                             output logic [7:0] code, output logic [31:0] value);
    logic [7:0] frame [6];
    int received;
    int waited;
    frame = '{8'h00, {write, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int index = 0; index < 6; index++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[index];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    received = 0;
    waited = 0;
    while (received < 6 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        answer[received] = ring_out_data;
        received++;
      end
    end
    code  = received == 6 ? answer[0] : 8'hxx;
    value = received == 6 ? {answer[5], answer[4], answer[3], answer[2]} : 'x;
  endtask

  // run
  int passed = 0;
  int failed = 0;
  int skipped = 0;

  function automatic void item(logic ok, string text);
    if (ok) passed++;
    else failed++;
    $display("XPROP %s %s", ok ? "PASS" : "FAIL", text);
  endfunction

  function automatic void skip(string text);
    skipped++;
    $display("XPROP SKIP %s", text);
  endfunction

  initial begin
    logic [7:0]  code;
    logic [31:0] value;
    logic        opened;

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);

    // The banks clear themselves for about 140 cycles after reset.
    repeat (200) @(posedge clk);
    ring_access(1'b0, 7'h00, 32'h0, code, value);
    item(code === 8'h80 && value === 32'h42504531,
         $sformatf("ring read of ID answered with code %h, value %h", code, value));

    ring_access(1'b1, 7'h01, 32'h1, code, value);
    item(code === 8'h80, $sformatf("ring write of CONTROL.OPEN_LOG answered with code %h", code));

    opened = 1'b0;
    repeat (100) begin
      @(negedge clk);
      if (host_tready === 1'b1) opened = 1'b1;
    end
    item(opened, "host_tready high after OPEN_LOG");

    // one lookup, which misses in the empty index
    @(posedge clk);
    #0.1;
    lkup_req_valid = 1'b1;
    lkup_req_hash  = 32'h1234_5678;
    do @(posedge clk); while (lkup_req_ready !== 1'b1 && core_edges < CORE_CYCLES);
    #0.1;
    lkup_req_valid = 1'b0;
    lkup_req_hash  = 'x;

    wait (core_edges >= CORE_CYCLES);
    @(negedge clk);
    for (int which = 0; which < OUTPUTS; which++) begin
      if (checked[which] == 0) begin
        skip($sformatf("%s: not sampled, its valid was never high", names[which]));
      end else if (unknown[which] == 0) begin
        item(1'b1, $sformatf("%s known in %0d of %0d samples", names[which], checked[which], checked[which]));
      end else begin
        item(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0.3f ns", names[which],
                             unknown[which], checked[which], first_unknown[which]));
      end
    end
    $display("XPROP DONE %0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed > 0) $error("unknown control outputs or a failed access");
    $finish;
  end

  initial begin
    #10000;
    $display("XPROP FAIL watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
