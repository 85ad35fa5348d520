// S3 of the index bank: tag compare, slot choice and merge for one bucket.
// An update takes the slot with its tag, else the stash entry with its key,
// else the first empty slot, else a free stash entry, else the slot with the
// oldest offset. This logic sits in the single-cycle bucket loop.
module bpe_bank_merge (
  input  logic [127:0] bucket,
  input  logic         update,
  input  logic         lookup,
  input  logic         scrub,
  input  logic [11:0]  tag,
  input  logic [18:0]  offset,

  // stash view
  input  logic         stash_hit,
  input  logic         stash_full,
  input  logic [4:0]   stash_hit_index,
  input  logic [4:0]   stash_free_index,
  input  logic [31:0]  stash_hit_value,

  output logic [127:0] merged,
  output logic [3:0]   changed,
  output logic         stash_write_hit,
  output logic         stash_write_free,

  // undo entry
  output logic         undo_stash,
  output logic [4:0]   undo_index,
  output logic [31:0]  undo_value,

  // replacement
  output logic         replace,

  // lookup result
  output logic         found,
  output logic [18:0]  found_offset
);

  localparam int SLOTS = bpe_pkg::SLOTS;

  logic [31:0]      slot        [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [18:0]      age         [SLOTS];
  logic [SLOTS-1:0] tag_hit;
  logic [SLOTS-1:0] first_hit;
  logic [SLOTS-1:0] first_empty;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] drop;
  logic             slot_hit;
  logic             any_empty;
  logic [31:0]      new_slot;
  logic [31:0]      old_slot;
  logic [1:0]       target_index;

  // slot fields
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot[j]       = bucket[32*j +: 32];
      slot_valid[j] = slot[j][31];
      tag_hit[j]    = slot_valid[j] && slot[j][30:19] == tag;
      age[j]        = offset - slot[j][18:0];
      drop[j]       = scrub && slot_valid[j] && slot[j][18:15] == offset[18:15];
    end
  end

  // lowest hit and lowest empty slot
  always_comb begin
    first_hit   = '0;
    first_empty = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (tag_hit[j]) begin
        first_hit = '0;
        first_hit[j] = 1'b1;
      end
      if (!slot_valid[j]) begin
        first_empty = '0;
        first_empty[j] = 1'b1;
      end
    end
  end

  // Oldest slot: the largest age, the lowest index on a tie. The six pairwise
  // compares run side by side to keep the loop short.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      oldest[j] = 1'b1;
      for (int k = 0; k < SLOTS; k++) begin
        if (k < j && age[k] >= age[j]) begin
          oldest[j] = 1'b0;
        end
        if (k > j && age[k] > age[j]) begin
          oldest[j] = 1'b0;
        end
      end
    end
  end

  // choice
  assign slot_hit  = |tag_hit;
  assign any_empty = |first_empty;

  always_comb begin
    if (slot_hit) begin
      target = first_hit;
    end else if (stash_hit) begin
      target = '0;
    end else if (any_empty) begin
      target = first_empty;
    end else if (!stash_full) begin
      target = '0;
    end else begin
      target = oldest;
    end
    if (!update) begin
      target = '0;
    end
  end

  assign stash_write_hit  = update && !slot_hit && stash_hit;
  assign stash_write_free = update && !slot_hit && !stash_hit && !any_empty && !stash_full;
  assign replace          = update && !slot_hit && !stash_hit && !any_empty && stash_full;

  // merge
  assign new_slot = {1'b1, tag, offset};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (target[j]) begin
        merged[32*j +: 32] = new_slot;
      end else if (drop[j]) begin
        merged[32*j +: 32] = '0;
      end else begin
        merged[32*j +: 32] = slot[j];
      end
    end
  end

  assign changed = target | drop;

  // previous content of the written place
  always_comb begin
    old_slot     = '0;
    target_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (target[j]) begin
        old_slot     = old_slot | slot[j];
        target_index = target_index | 2'(j);
      end
    end
  end

  assign undo_stash      = stash_write_hit || stash_write_free;
  assign undo_index      = stash_write_hit  ? stash_hit_index
                         : stash_write_free ? stash_free_index
                         : {3'b000, target_index};
  assign undo_value      = stash_write_hit  ? stash_hit_value
                         : stash_write_free ? 32'd0
                         : old_slot;

  // lookup result
  always_comb begin
    found_offset = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (first_hit[j]) begin
        found_offset = found_offset | slot[j][18:0];
      end
    end
    if (!slot_hit) begin
      found_offset = stash_hit_value[18:0];
    end
  end

  assign found = lookup && (slot_hit || stash_hit);

endmodule
