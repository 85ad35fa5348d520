// Bank crossbar: per bank, a fixed-priority choice among the batch
// controller, the lookup port and the scrub walker, gated by that bank's
// credit count. The controller stands back while control_hold says that an
// older lookup waits, and the walker goes last until it has waited its limit.
// The chosen operation is registered twice on its way out (the second
// register stands beside the bank's pins), and every bank output is
// registered once on its way back.
module bpe_bank_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // lookup port
  input  logic              lookup_valid,
  input  logic [1:0]        lookup_bank,
  input  logic [8:0]        lookup_bucket,
  input  logic [11:0]       lookup_tag,
  input  logic [4:0]        lookup_id,
  output logic              lookup_grant,

  // batch controller, one operation for the banks in control_mask
  input  logic              control_valid,
  input  logic [3:0]        control_mask,
  input  logic [2:0]        control_code,
  input  logic [8:0]        control_bucket,
  input  logic [11:0]       control_tag,
  input  logic [18:0]       control_offset,
  input  logic              control_hold,
  output logic [3:0]        control_grant,

  // scrub walker, one bucket for the banks in scrub_mask
  input  logic              scrub_valid,
  input  logic [3:0]        scrub_mask,
  input  logic [8:0]        scrub_bucket,
  input  logic [3:0]        scrub_zone,
  output logic [3:0]        scrub_grant,

  // bank ports
  output logic [3:0]        op_valid,
  output logic [3:0][2:0]   op_code,
  output logic [3:0][8:0]   op_bucket,
  output logic [3:0][11:0]  op_tag,
  output logic [3:0][18:0]  op_offset,
  output logic [3:0][4:0]   op_id,
  input  logic [3:0]        res_credit,
  input  logic [3:0]        res_valid,
  input  logic [3:0][4:0]   res_id,
  input  logic [3:0]        res_hit,
  input  logic [3:0][18:0]  res_offset,
  input  logic [3:0]        res_replaced,
  input  logic [3:0]        stat_busy,

  // registered bank outputs
  output logic [3:0]        return_valid,
  output logic [3:0][4:0]   return_id,
  output logic [3:0]        return_hit,
  output logic [3:0][18:0]  return_offset,
  output logic [3:0]        return_replaced,
  output logic [3:0]        bank_busy,
  output logic              banks_idle
);

  import bpe_pkg::*;

  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);

  logic [3:0] lookup_grant_bank;
  logic [3:0] credits_full;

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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       credit_q;
    logic [CREDIT_W-1:0] credits;
    logic       request_lookup;
    logic       request_control;
    logic       request_scrub;
    logic [2:0] scrub_waited;
    logic       scrub_due;
    logic [2:0] grant;
    logic       granted;
    logic       select_valid;
    logic [47:0] select_fields;
    logic [47:0] select_fields_q;
    logic       select_gated_clk;
    logic       forward_gated_clk;
    logic       stage_valid;
    logic [47:0] stage_fields;

    // return registers
    always_ff @(posedge clk) begin
      return_id[bank]       <= res_id[bank];
      return_hit[bank]      <= res_hit[bank];
      return_offset[bank]   <= res_offset[bank];
      return_replaced[bank] <= res_replaced[bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[bank] <= 1'b0;
        credit_q           <= 1'b0;
        bank_busy[bank]    <= 1'b0;
      end else begin
        return_valid[bank] <= res_valid[bank];
        credit_q           <= res_credit[bank];
        bank_busy[bank]    <= stat_busy[bank];
      end
    end

    // choice of operation
    assign request_lookup  = lookup_valid && lookup_bank == 2'(bank);
    assign request_control = control_valid && control_mask[bank] && !control_hold;
    assign request_scrub   = scrub_valid && scrub_mask[bank];
    assign scrub_due       = scrub_waited == 3'd7;

    // A scrub that has waited seven cycles goes first, so a bank with credits
    // takes the walker's bucket within eight cycles and a walk of 512 buckets
    // ends within 4,096 cycles, whatever the lookups and the controller ask.
    // The write offset needs at least 8,192 cycles to cross a zone of 32,768
    // words at four words a cycle, so the walk ends before the offset reaches
    // the zone being scrubbed. The walker takes at most one slot in eight from
    // the controller, whose busiest mix (one-put batches) needs two in three.
    always_comb begin
      grant = 3'b000;
      if (credits != '0) begin
        if (request_scrub && scrub_due) grant = 3'b100;
        else if (request_control) grant = 3'b010;
        else if (request_lookup) grant = 3'b001;
        else if (request_scrub) grant = 3'b100;
      end
    end

    assign granted = |grant;
    assign lookup_grant_bank[bank] = grant[0];
    assign control_grant[bank]     = grant[1];
    assign scrub_grant[bank]       = grant[2];

    always_comb begin
      unique case (1'b1)
        grant[0]: select_fields = {OP_LOOKUP, lookup_bucket, lookup_tag, 19'd0, lookup_id};
        grant[1]: select_fields = {control_code, control_bucket, control_tag, control_offset, 5'd0};
        default:  select_fields = {OP_SCRUB, scrub_bucket, 12'd0, scrub_zone, 15'd0, 5'd0};
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scrub_waited <= '0;
        credits      <= '0;
        select_valid <= 1'b0;
        stage_valid  <= 1'b0;
      end else begin
        if (!request_scrub || grant[2]) begin
          scrub_waited <= '0;
        end else if (!scrub_due) begin
          scrub_waited <= scrub_waited + 3'd1;
        end
        credits      <= credits - CREDIT_W'(granted) + CREDIT_W'(credit_q);
        select_valid <= granted;
        stage_valid  <= select_valid;
      end
    end

    // first crossbar register
    bpe_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (granted),
      .test_enable (scan_en),
      .gated_clk   (select_gated_clk)
    );

    always_ff @(posedge select_gated_clk) begin
      select_fields_q <= select_fields;
    end

    // second crossbar register, beside the bank
    bpe_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gated_clk   (forward_gated_clk)
    );

    always_ff @(posedge forward_gated_clk) begin
      stage_fields <= select_fields_q;
    end

    assign op_valid[bank]  = stage_valid;
    assign op_code[bank]   = stage_fields[47:45];
    assign op_bucket[bank] = stage_fields[44:36];
    assign op_tag[bank]    = stage_fields[35:24];
    assign op_offset[bank] = stage_fields[23:5];
    assign op_id[bank]     = stage_fields[4:0];

    assign credits_full[bank] = credits == CREDIT_W'(BANK_CREDITS);

    // a bank never returns more credits than it has slots
    always_ff @(posedge clk) begin
      if (rst_n && reset_edges == 3'd4) begin
        assert (!(credits == CREDIT_W'(BANK_CREDITS) && credit_q && !granted));
      end
    end
  end

  assign lookup_grant = |lookup_grant_bank;
  assign banks_idle   = &credits_full;

endmodule
