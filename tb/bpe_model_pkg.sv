// Reference model of the batch-put engine for the top-level testbench.
package bpe_model_pkg;

  localparam int STASH_ENTRIES = 32;
  localparam int BUCKETS       = 512;
  localparam int SLOTS         = 4;
  localparam int UNIT_WORDS    = 1024;
  localparam int OFFSET_MASK   = 32'h7FFFF;
  localparam bit [15:0] MAGIC  = 16'hB9E1;

  // index operations, as the bench queues them per bank
  localparam int OP_UPDATE   = 1;
  localparam int OP_COMMIT   = 3;
  localparam int OP_ROLLBACK = 4;
  localparam int OP_CLEAR    = 5;
  localparam int OP_SCRUB    = 6;

  // record types
  localparam int RT_PAD     = 0;
  localparam int RT_PUT     = 1;
  localparam int RT_COMMIT  = 2;
  localparam int RT_ABORT   = 3;
  localparam int RT_RESTART = 4;

  // Small xorshift generator, so that runs repeat in every simulator whatever
  // it does with $urandom.
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    // true with the given chance in percent
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC-32C
  bit [31:0] crc_table [256];
  bit        crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = i;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
      end
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  // state is kept without the final XOR
  function automatic bit [31:0] crc_byte(bit [31:0] state, bit [7:0] data);
    if (!crc_table_ready) build_crc_table();
    return (state >> 8) ^ crc_table[state[7:0] ^ data];
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] state, bit [31:0] word);
    for (int i = 0; i < 4; i++) state = crc_byte(state, word[8*i +: 8]);
    return state;
  endfunction

  function automatic bit [31:0] crc_of_bytes(byte unsigned data[$]);
    bit [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (data[i]) state = crc_byte(state, data[i]);
    return ~state;
  endfunction

  function automatic int ceil_div(int value, int unit);
    return (value + unit - 1) / unit;
  endfunction

  // "X is at or after D" in log order, judged against the write offset W
  function automatic bit at_or_after(bit [18:0] x, bit [18:0] d, bit [18:0] w);
    bit [18:0] x_distance;
    bit [18:0] w_distance;
    x_distance = x - d;
    w_distance = w - d;
    return x_distance <= w_distance;
  endfunction

  function automatic bit [3:0] zone_of(bit [18:0] offset);
    return offset[18:15];
  endfunction

  // one bank operation as the bench predicts it
  typedef struct {
    int          kind;
    bit [8:0]    bucket;
    bit [11:0]   tag;
    bit [18:0]   offset;
    bit [3:0]    zone;
    int          batch;
    int          record;
    bit          walk_first;
    bit [3:0]    walk_zone;
  } index_op_t;

  // Model positions for entries that may or may not be present. A bucket
  // never holds more than SLOTS entries in the engine, nor the stash more
  // than STASH_ENTRIES, but the model keeps every place an entry may be.
  localparam int BUCKET_ROOM = 16;
  localparam int STASH_ROOM  = 256;

  // A zone's walk may reach a bank ahead of the updates of records placed
  // just before the zone was entered, because the batch controller holds up
  // to 16 offsets and their items. The model lets a walk start this many
  // records early.
  localparam int WALK_LEAD = 24;

  localparam int UNDO_SLOT  = 0;
  localparam int UNDO_STASH = 1;
  localparam int UNDO_SURE  = 2;

  typedef struct {
    int        kind;
    int        index;
    bit [40:0] old_value;
    bit        old_maybe;
  } undo_t;

  function automatic void model_fail(string message);
    $display("BENCH FAIL index model: %s", message);
    $finish;
  endfunction

  // One index bank, as the set of states that the engine may be in. Slots
  // are {valid, tag, offset} and stash entries {valid, bucket, tag, offset}.
  // An entry marked maybe may be absent. So may every entry of a zone whose
  // walk is running, because the cycle at which its bucket is scrubbed is
  // free, until a lookup shows that bucket scrubbed. A key in sure is present
  // in one of its places. Marks come only from a walk, and without them the
  // model holds exactly one state.
  class index_bank;
    bit [31:0] slot [BUCKETS*BUCKET_ROOM];
    bit        slot_maybe [BUCKETS*BUCKET_ROOM];
    bit [40:0] stash [STASH_ROOM];
    bit        stash_maybe [STASH_ROOM];
    int        stash_top;
    bit        sure [bit [20:0]];
    undo_t     undo [$];

    // The newest replaced offsets the engine may hold, {replaced, offset};
    // {0, 0} stands for no replacement since the last clear. The engine
    // holds replaced_known if no update that only may have replaced an entry
    // did so since the count was replacements_least_known.
    bit [19:0] replaced_choices [$];
    bit [19:0] replaced_known;
    int        replacements_least_known;

    // Replacement count, rolled-back replacements included, between
    // replacements_least and replacements
    int        replacements;
    int        replacements_least;

    // Zones whose walk is running, and the zones that the engine's rollback
    // may or must restore empty
    bit [15:0] walking;
    bit [15:0] zones_may_drop;
    bit [15:0] zones_drop;
    int        scrub_drops;

    // Buckets that the running walk of each zone has surely scrubbed. A
    // bucket is scrubbed in one step, so none of its entries of that zone
    // can be found again.
    bit [BUCKETS-1:0] scrubbed [16];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (slot[i]) slot[i] = 0;
      foreach (slot_maybe[i]) slot_maybe[i] = 0;
      foreach (stash[i]) stash[i] = 0;
      foreach (stash_maybe[i]) stash_maybe[i] = 0;
      stash_top = 0;
      sure.delete();
      undo.delete();
      replaced_choices.delete();
      replaced_choices.push_back(20'd0);
      replaced_known = 0;
      replacements = 0;
      replacements_least = 0;
      replacements_least_known = 0;
      walking = 0;
      zones_may_drop = 0;
      zones_drop = 0;
      foreach (scrubbed[z]) scrubbed[z] = 0;
    endfunction

    function void copy_from(index_bank other);
      slot = other.slot;
      slot_maybe = other.slot_maybe;
      stash = other.stash;
      stash_maybe = other.stash_maybe;
      stash_top = other.stash_top;
      sure = other.sure;
      undo = other.undo;
      replaced_choices = other.replaced_choices;
      replaced_known = other.replaced_known;
      replacements_least_known = other.replacements_least_known;
      replacements = other.replacements;
      replacements_least = other.replacements_least;
      walking = other.walking;
      zones_may_drop = other.zones_may_drop;
      zones_drop = other.zones_drop;
      scrub_drops = other.scrub_drops;
      scrubbed = other.scrubbed;
    endfunction

    //------------------------------------------------------------------------
    // places
    //------------------------------------------------------------------------

    function bit doomed(bit [18:0] offset);
      return walking[offset[18:15]];
    endfunction

    function bit gone(bit [8:0] bucket, bit [18:0] offset);
      return walking[offset[18:15]] && scrubbed[offset[18:15]][bucket];
    endfunction

    function bit slot_certain(int index);
      return slot[index][31] && !slot_maybe[index] && !doomed(slot[index][18:0]);
    endfunction

    function bit stash_certain(int index);
      return stash[index][40] && !stash_maybe[index] && !doomed(stash[index][18:0]);
    endfunction

    function void set_slot(int index, bit [31:0] value, bit maybe);
      undo_t entry;
      entry.kind = UNDO_SLOT;
      entry.index = index;
      entry.old_value = {9'd0, slot[index]};
      entry.old_maybe = slot_maybe[index];
      undo.push_back(entry);
      slot[index] = value;
      slot_maybe[index] = value[31] && maybe;
    endfunction

    function void set_stash(int index, bit [40:0] value, bit maybe);
      undo_t entry;
      entry.kind = UNDO_STASH;
      entry.index = index;
      entry.old_value = stash[index];
      entry.old_maybe = stash_maybe[index];
      undo.push_back(entry);
      stash[index] = value;
      stash_maybe[index] = value[40] && maybe;
      if (index >= stash_top) stash_top = index + 1;
    endfunction

    function void set_sure(bit [20:0] key, bit value);
      undo_t entry;
      if (sure.exists(key) == value) return;
      entry.kind = UNDO_SURE;
      entry.index = 0;
      entry.old_value = {20'd0, key};
      entry.old_maybe = sure.exists(key);
      undo.push_back(entry);
      if (value) sure[key] = 1;
      else sure.delete(key);
    endfunction

    function int free_slot_place(bit [8:0] bucket);
      for (int j = 0; j < BUCKET_ROOM; j++) if (!slot[bucket*BUCKET_ROOM+j][31]) return bucket*BUCKET_ROOM + j;
      model_fail($sformatf("more than %0d possible entries in bucket %0d", BUCKET_ROOM, bucket));
      return 0;
    endfunction

    function int free_stash_place();
      for (int i = 0; i < STASH_ROOM; i++) if (!stash[i][40]) return i;
      model_fail($sformatf("more than %0d possible stash entries", STASH_ROOM));
      return 0;
    endfunction

    // places that hold the key, in slots and in the stash
    function void key_places(bit [8:0] bucket, bit [11:0] tag, output int slots [$], output int stashes [$]);
      slots.delete();
      stashes.delete();
      for (int j = 0; j < BUCKET_ROOM; j++) begin
        int index;
        index = bucket*BUCKET_ROOM + j;
        if (slot[index][31] && slot[index][30:19] == tag) slots.push_back(index);
      end
      for (int i = 0; i < stash_top; i++)
        if (stash[i][40] && stash[i][39:31] == bucket && stash[i][30:19] == tag) stashes.push_back(i);
    endfunction

    function void add_replaced_choice(bit [19:0] choice);
      foreach (replaced_choices[i]) if (replaced_choices[i] == choice) return;
      replaced_choices.push_back(choice);
    endfunction

    // The newest replaced offset is kept in log order, judged by age against
    // the offset of the update that replaces, so replacing an older entry
    // leaves a newer one in place.
    function bit [19:0] newer_replaced(bit [19:0] choice, bit [18:0] replaced, bit [18:0] updating);
      bit [18:0] replaced_age;
      bit [18:0] choice_age;
      if (!choice[19]) return {1'b1, replaced};
      replaced_age = updating - replaced;
      choice_age = updating - choice[18:0];
      return (replaced_age < choice_age) ? {1'b1, replaced} : choice;
    endfunction

    //------------------------------------------------------------------------
    // operations
    //------------------------------------------------------------------------

    function void update(bit [8:0] bucket, bit [11:0] tag, bit [18:0] offset);
      int slots [$];
      int stashes [$];
      int certain_place;
      bit certain_in_stash;
      bit present;
      bit [20:0] key;
      key = {bucket, tag};
      key_places(bucket, tag, slots, stashes);

      // a place that surely holds the key takes the new offset, and the
      // other places cannot hold it
      certain_place = -1;
      foreach (slots[i]) if (slot_certain(slots[i])) certain_place = slots[i];
      certain_in_stash = 0;
      foreach (stashes[i]) if (stash_certain(stashes[i])) begin
        certain_place = stashes[i];
        certain_in_stash = 1;
      end
      if (certain_place >= 0) begin
        foreach (slots[i]) set_slot(slots[i], (!certain_in_stash && slots[i] == certain_place) ? {1'b1, tag, offset} : 32'd0, 0);
        foreach (stashes[i]) set_stash(stashes[i], (certain_in_stash && stashes[i] == certain_place) ? {1'b1, bucket, tag, offset} : 41'd0, 0);
        set_sure(key, 0);
        return;
      end

      // the key is in one of its places, which all take the new offset
      present = 0;
      if (sure.exists(key)) begin
        foreach (slots[i]) if (!doomed(slot[slots[i]][18:0])) present = 1;
        foreach (stashes[i]) if (!doomed(stash[stashes[i]][18:0])) present = 1;
      end
      foreach (slots[i]) set_slot(slots[i], {1'b1, tag, offset}, 1);
      foreach (stashes[i]) set_stash(stashes[i], {1'b1, bucket, tag, offset}, 1);
      if (present) return;

      // Otherwise the key may be absent, and it is placed as a new entry. If
      // it may also be present, that placement only may have happened.
      place(bucket, tag, offset, slots.size() + stashes.size() > 0);
      if (slots.size() + stashes.size() > 0) set_sure(key, 1);
    endfunction

    // rules 3 to 5 for a key that is not in the index
    function void place(bit [8:0] bucket, bit [11:0] tag, bit [18:0] offset, bit maybe_present);
      int base;
      int bucket_certain;
      int bucket_possible;
      int stash_certain_count;
      int stash_possible;
      bit may_take_slot;
      bit may_take_stash;
      bit may_replace;
      int victims [$];
      base = bucket * BUCKET_ROOM;

      bucket_certain = 0;
      bucket_possible = 0;
      for (int j = 0; j < BUCKET_ROOM; j++) begin
        if (slot[base+j][31]) bucket_possible++;
        if (slot_certain(base + j)) bucket_certain++;
      end
      stash_certain_count = 0;
      stash_possible = 0;
      for (int i = 0; i < stash_top; i++) begin
        if (stash[i][40]) stash_possible++;
        if (stash_certain(i)) stash_certain_count++;
      end

      // a free slot in every state
      if (bucket_possible < SLOTS) begin
        set_slot(free_slot_place(bucket), {1'b1, tag, offset}, maybe_present);
        return;
      end

      may_take_slot = bucket_certain < SLOTS;
      may_take_stash = stash_certain_count < STASH_ENTRIES;
      may_replace = stash_possible >= STASH_ENTRIES;

      // Slots that may be the oldest of a full bucket: every surely present
      // slot is younger, and enough others younger than it may be present.
      if (may_replace) begin
        for (int j = 0; j < BUCKET_ROOM; j++) begin
          int older_certain;
          int others_certain;
          int younger_possible;
          bit [18:0] age;
          if (!slot[base+j][31]) continue;
          age = offset - slot[base+j][18:0];
          older_certain = 0;
          others_certain = 0;
          younger_possible = 0;
          for (int k = 0; k < BUCKET_ROOM; k++) begin
            bit [18:0] other_age;
            if (k == j || !slot[base+k][31]) continue;
            other_age = offset - slot[base+k][18:0];
            if (slot_certain(base + k)) begin
              others_certain++;
              if (other_age > age || (other_age == age && k < j)) older_certain++;
            end else if (other_age < age || (other_age == age && k > j)) begin
              younger_possible++;
            end
          end
          if (older_certain == 0 && others_certain < SLOTS && others_certain + 1 + younger_possible >= SLOTS)
            victims.push_back(base + j);
        end
        if (victims.size() == 0) model_fail($sformatf("no slot of bucket %0d can be replaced", bucket));
      end

      // one outcome only
      if (!maybe_present && int'(may_take_slot) + int'(may_take_stash) + int'(may_replace) == 1) begin
        if (may_take_stash) begin
          set_stash(free_stash_place(), {1'b1, bucket, tag, offset}, 0);
        end else begin
          if (victims.size() != 1) model_fail($sformatf("%0d slots of bucket %0d may be the oldest", victims.size(), bucket));
          begin
            bit [19:0] earlier_choices [$];
            earlier_choices = replaced_choices;
            replaced_choices.delete();
            foreach (earlier_choices[i]) add_replaced_choice(newer_replaced(earlier_choices[i], slot[victims[0]][18:0], offset));
          end
          replaced_known = newer_replaced(replaced_known, slot[victims[0]][18:0], offset);
          replacements++;
          replacements_least++;
          replacements_least_known = replacements_least;
          set_sure({bucket, slot[victims[0]][30:19]}, 0);
          set_slot(victims[0], {1'b1, tag, offset}, 0);
        end
        return;
      end

      // several outcomes: the entry may be in the bucket or the stash, and
      // each possible victim may be gone
      begin
        bit [19:0] earlier_choices [$];
        earlier_choices = replaced_choices;
        foreach (victims[v])
          foreach (earlier_choices[i]) add_replaced_choice(newer_replaced(earlier_choices[i], slot[victims[v]][18:0], offset));
      end
      foreach (victims[v]) begin
        set_sure({bucket, slot[victims[v]][30:19]}, 0);
        set_slot(victims[v], slot[victims[v]], 1);
      end
      if (may_replace) replacements++;
      if (may_take_slot || may_replace) set_slot(free_slot_place(bucket), {1'b1, tag, offset}, 1);
      if (may_take_stash) set_stash(free_stash_place(), {1'b1, bucket, tag, offset}, 1);
      set_sure({bucket, tag}, 1);
    endfunction

    // what a lookup may return: a hit with one of the offsets, or a miss
    // unless must_hit
    function void lookup(bit [8:0] bucket, bit [11:0] tag, output bit must_hit, output bit [18:0] offsets [$]);
      int slots [$];
      int stashes [$];
      key_places(bucket, tag, slots, stashes);
      must_hit = 0;
      offsets.delete();
      foreach (slots[i]) begin
        if (gone(bucket, slot[slots[i]][18:0])) continue;
        offsets.push_back(slot[slots[i]][18:0]);
        if (slot_certain(slots[i])) must_hit = 1;
        if (sure.exists({bucket, tag}) && !doomed(slot[slots[i]][18:0])) must_hit = 1;
      end
      foreach (stashes[i]) begin
        if (gone(bucket, stash[stashes[i]][18:0])) continue;
        offsets.push_back(stash[stashes[i]][18:0]);
        if (stash_certain(stashes[i])) must_hit = 1;
        if (sure.exists({bucket, tag}) && !doomed(stash[stashes[i]][18:0])) must_hit = 1;
      end
    endfunction

    // What a lookup at this state saw. A miss drops the key's places; a hit
    // makes the key sure and drops places with other offsets.
    function void learn(bit [8:0] bucket, bit [11:0] tag, bit hit, bit [18:0] offset);
      int slots [$];
      int stashes [$];
      key_places(bucket, tag, slots, stashes);
      foreach (slots[i]) if (!hit || slot[slots[i]][18:0] != offset) set_slot(slots[i], 32'd0, 0);
      foreach (stashes[i]) if (!hit || stash[stashes[i]][18:0] != offset) set_stash(stashes[i], 41'd0, 0);
      if (hit && !doomed(offset)) set_sure({bucket, tag}, 1);
    endfunction

    function void commit();
      undo.delete();
      zones_drop = 0;
      zones_may_drop = walking;
    endfunction

    // Restored entries in a zone scrubbed since the undo log was emptied come
    // back empty, so that a scrub is never undone. While that zone's walk
    // runs, the engine may not have scrubbed any bucket yet, except those
    // that a lookup has shown scrubbed.
    function void rollback();
      bit [20:0] unsure [$];
      for (int i = undo.size() - 1; i >= 0; i--) begin
        bit [40:0] value;
        bit maybe;
        value = undo[i].old_value;
        maybe = undo[i].old_maybe;
        case (undo[i].kind)
          UNDO_SURE: begin
            if (maybe) sure[value[20:0]] = 1;
            else sure.delete(value[20:0]);
          end
          UNDO_SLOT: begin
            if (value[31] && (zones_drop[value[18:15]] || gone(9'(undo[i].index / BUCKET_ROOM), value[18:0]))) begin
              value = 0;
              maybe = 0;
            end else if (value[31] && zones_may_drop[value[18:15]]) begin
              maybe = 1;
              unsure.push_back({9'(undo[i].index / BUCKET_ROOM), value[30:19]});
            end
            slot[undo[i].index] = value[31:0];
            slot_maybe[undo[i].index] = maybe;
          end
          default: begin
            if (value[40] && (zones_drop[value[18:15]] || gone(value[39:31], value[18:0]))) begin
              value = 0;
              maybe = 0;
            end else if (value[40] && zones_may_drop[value[18:15]]) begin
              maybe = 1;
              unsure.push_back(value[39:19]);
            end
            stash[undo[i].index] = value;
            stash_maybe[undo[i].index] = maybe;
          end
        endcase
      end
      foreach (unsure[i]) sure.delete(unsure[i]);
      undo.delete();
      zones_drop = 0;
      zones_may_drop = walking;
    endfunction

    function void walk_start(bit [3:0] zone);
      if (!walking[zone]) scrubbed[zone] = 0;
      walking[zone] = 1;
      zones_may_drop[zone] = 1;
    endfunction

    // Once the write offset has entered the zone, its walk has ended and no
    // entry of it is left.
    function void walk_end(bit [3:0] zone);
      if (!walking[zone]) return;
      walking[zone] = 0;
      scrubbed[zone] = 0;
      if (zones_may_drop[zone]) zones_drop[zone] = 1;
      foreach (slot[i]) begin
        if (slot[i][31] && slot[i][18:15] == zone) begin
          sure.delete({9'(i / BUCKET_ROOM), slot[i][30:19]});
          slot[i] = 0;
          slot_maybe[i] = 0;
          scrub_drops++;
        end
      end
      foreach (stash[i]) begin
        if (stash[i][40] && stash[i][18:15] == zone) begin
          sure.delete(stash[i][39:19]);
          stash[i] = 0;
          stash_maybe[i] = 0;
          scrub_drops++;
        end
      end
    endfunction

    // The zone of a place that surely holds the key but for the running walk
    // of that zone, or -1. A miss of such a key shows its bucket scrubbed.
    function int walk_zone_of(bit [8:0] bucket, bit [11:0] tag);
      int slots [$];
      int stashes [$];
      key_places(bucket, tag, slots, stashes);
      foreach (slots[i]) begin
        bit [18:0] value;
        value = slot[slots[i]][18:0];
        if (!slot_maybe[slots[i]] && doomed(value) && !gone(bucket, value)) return value[18:15];
      end
      foreach (stashes[i]) begin
        bit [18:0] value;
        value = stash[stashes[i]][18:0];
        if (!stash_maybe[stashes[i]] && doomed(value) && !gone(bucket, value)) return value[18:15];
      end
      return -1;
    endfunction

    // The walk of the zone has scrubbed the bucket. Where the bank's state is
    // known exactly, its entries of that zone are dropped at once.
    function void bucket_scrubbed(bit [8:0] bucket, bit [3:0] zone, bit exact);
      scrubbed[zone][bucket] = 1;
      if (!exact) return;
      for (int j = 0; j < BUCKET_ROOM; j++) begin
        int index;
        index = bucket*BUCKET_ROOM + j;
        if (slot[index][31] && slot[index][18:15] == zone) begin
          sure.delete({bucket, slot[index][30:19]});
          slot[index] = 0;
          slot_maybe[index] = 0;
          scrub_drops++;
        end
      end
      for (int i = 0; i < stash_top; i++) begin
        if (stash[i][40] && stash[i][39:31] == bucket && stash[i][18:15] == zone) begin
          sure.delete(stash[i][39:19]);
          stash[i] = 0;
          stash_maybe[i] = 0;
          scrub_drops++;
        end
      end
    endfunction

    // Newest replaced offsets that a lookup left. Without replaced_known
    // among them, an update that only may have replaced an entry did.
    function void keep_replaced(bit [19:0] kept [$]);
      bit known_kept;
      known_kept = 0;
      foreach (kept[i]) if (kept[i] == replaced_known) known_kept = 1;
      if (!known_kept && replacements_least == replacements_least_known) replacements_least++;
      replaced_choices = kept;
    endfunction

    // A REPLACEMENTS read with nothing in flight gives the count. At its
    // lowest allowed value, no update that only may have replaced an entry
    // did, so the newest replaced offset is known again.
    function void learn_replacements(int seen);
      if (seen == replacements_least && replacements_least == replacements_least_known) begin
        replaced_choices.delete();
        replaced_choices.push_back(replaced_known);
      end
      if (seen < 16'hFFFF) begin
        replacements = seen;
        replacements_least = seen;
      end else if (replacements_least < seen) begin
        replacements_least = seen;
      end
    endfunction

    // the range of counts that the engine may show, at most 0xFFFF
    function int replacements_low();
      return (replacements_least > 16'hFFFF) ? 16'hFFFF : replacements_least;
    endfunction

    function int replacements_high();
      return (replacements > 16'hFFFF) ? 16'hFFFF : replacements;
    endfunction

    // SCRUB stands for the write offset entering the zone before the given
    // one: that zone's walk has ended and the given zone's may start.
    function void apply(index_op_t op);
      if (op.walk_first) walk_start(op.walk_zone);
      case (op.kind)
        OP_UPDATE:   update(op.bucket, op.tag, op.offset);
        OP_COMMIT:   commit();
        OP_ROLLBACK: rollback();
        OP_CLEAR:    clear();
        OP_SCRUB: begin
          walk_end(op.zone - 4'd1);
          walk_start(op.zone);
        end
        default:     ;
      endcase
    endfunction

    function int stash_used();
      int count;
      count = 0;
      foreach (stash[i]) if (stash_certain(i)) count++;
      return count;
    endfunction
  endclass

  // Marks the first operation of the given records or later, not before
  // first_open, as the start of a zone's walk. Returns 0 when no such
  // operation is queued.
  function automatic bit lead_walk(ref index_op_t ops [$], input int first_open, input int record,
                                   input bit [3:0] zone);
    int start;
    start = ops.size();
    while (start > first_open && ops[start-1].record >= record - WALK_LEAD) start--;
    if (start >= ops.size()) return 0;
    ops[start].walk_first = 1;
    ops[start].walk_zone = zone;
    return 1;
  endfunction

  // One expected log unit. An exception lets a word take a second value or
  // leaves some of its bits free, where the specification allows either.
  class log_unit;
    bit [31:0] sequence_number;
    bit [31:0] word [UNIT_WORDS];
    bit [15:0] first_record;
    bit        flushed;
    bit        recovery_flushed;
    int        last_batch;
    bit        has_end;
    bit [18:0] end_offset;
    bit [18:0] end_offset_alt;
    int        exception_word [$];
    bit [31:0] exception_value [$];
    bit [31:0] exception_mask [$];

    function new(bit [31:0] sequence_value);
      sequence_number = sequence_value;
      foreach (word[i]) word[i] = 0;
      first_record = 16'hFFFF;
      flushed = 0;
      recovery_flushed = 0;
      last_batch = -1;
      has_end = 0;
    endfunction

    function void allow(int index, bit [31:0] value, bit [31:0] mask);
      exception_word.push_back(index);
      exception_value.push_back(value);
      exception_mask.push_back(mask);
    endfunction

    function bit word_matches(int index, bit [31:0] seen);
      if (seen == word[index]) return 1;
      foreach (exception_word[i]) begin
        if (exception_word[i] == index &&
            (seen & exception_mask[i]) == (exception_value[i] & exception_mask[i])) return 1;
      end
      return 0;
    endfunction
  endclass

  // Builds the expected log from the records that the bench sends, unit by
  // unit, in the order in which the engine must write them.
  class log_model;
    log_unit   current;
    log_unit   finished [$];
    int        position;
    bit        open;
    bit [31:0] batch_crc;
    int        zone_seen;
    bit        zone_changed;
    bit [3:0]  new_zone;

    function new();
      open = 0;
      position = 2;
      zone_seen = -1;
    endfunction

    function void start(bit [31:0] sequence_value);
      current = new(sequence_value);
      position = 2;
      open = 1;
      batch_crc = 32'hFFFFFFFF;
      zone_seen = -1;
    endfunction

    function bit [18:0] offset();
      return {current.sequence_number[8:0], position[9:0]};
    endfunction

    function bit [31:0] next_sequence();
      return current.sequence_number;
    endfunction

    function void close_unit();
      current.word[0] = current.sequence_number;
      current.word[1] = {MAGIC, current.first_record};
      finished.push_back(current);
      current = new(current.sequence_number + 1);
      position = 2;
    endfunction

    function void put_word(bit [31:0] value, bit in_batch);
      current.word[position] = value;
      if (in_batch) batch_crc = crc_word(batch_crc, value);
      position++;
      if (position == UNIT_WORDS) close_unit();
    endfunction

    function void mark_record_start();
      if (current.first_record == 16'hFFFF) current.first_record = position;
    endfunction

    // called at each PUT header: the engine starts a zone's scrub when the
    // offset of a placed record enters a new zone
    function void note_zone();
      bit [3:0] zone;
      zone = offset() >> 15;
      zone_changed = (zone_seen != int'(zone));
      new_zone = zone;
      zone_seen = zone;
    endfunction

    function bit [18:0] put_record(bit [31:0] hash, int klen, int vlen,
                                   byte unsigned key[$], byte unsigned value[$], int batch);
      bit [18:0] record_offset;
      note_zone();
      mark_record_start();
      record_offset = offset();
      put_word(hash, 1);
      put_word({4'd0, 4'd1, 4'd0, vlen[11:0], 1'b0, klen[6:0]}, 1);
      for (int i = 0; i < ceil_div(klen, 4); i++) begin
        bit [31:0] value_word;
        value_word = 0;
        for (int j = 0; j < 4; j++) if (4*i + j < key.size()) value_word[8*j +: 8] = key[4*i + j];
        put_word(value_word, 1);
      end
      for (int i = 0; i < ceil_div(vlen, 4); i++) begin
        bit [31:0] value_word;
        value_word = 0;
        for (int j = 0; j < 4; j++) if (4*i + j < value.size()) value_word[8*j +: 8] = value[4*i + j];
        put_word(value_word, 1);
      end
      current.last_batch = batch;
      return record_offset;
    endfunction

    // COMMIT or ABORT; returns the batch CRC that it wrote
    function bit [31:0] end_record(bit abort, bit [15:0] batch_id, int records, int batch);
      bit [31:0] crc;
      crc = (records == 0) ? 32'h0 : ~batch_crc;
      mark_record_start();
      put_word(crc, 0);
      put_word({4'd0, abort ? 4'd3 : 4'd2, records[7:0], batch_id}, 0);
      // a record that ends at word 1023 closes its unit inside put_word
      if (position == 2) begin
        log_unit previous;
        previous = finished[$];
        previous.has_end = 1;
        previous.end_offset = {current.sequence_number[8:0], 10'd0};
        previous.end_offset_alt = {current.sequence_number[8:0], 10'd2};
        previous.last_batch = batch;
      end else begin
        current.has_end = 1;
        current.end_offset = offset();
        current.end_offset_alt = offset();
        current.last_batch = batch;
      end
      batch_crc = 32'hFFFFFFFF;
      return crc;
    endfunction

    function void restart_record(bit commit_valid, bit [31:0] commit_crc, bit [15:0] commit_id,
                                 bit [18:0] commit_end, bit [18:0] commit_end_alt);
      int body_unit_word;
      log_unit body_unit;
      mark_record_start();
      put_word(commit_valid ? commit_crc : 32'h0, 0);
      put_word({4'd0, 4'd4, 8'd0, commit_valid ? commit_id : 16'h0}, 0);
      body_unit = current;
      body_unit_word = position;
      put_word({commit_valid, 12'd0, commit_end}, 0);
      if (!commit_valid) body_unit.allow(body_unit_word, 32'h0, 32'h8000_0000);
      else if (commit_end_alt != commit_end) body_unit.allow(body_unit_word, {1'b1, 12'd0, commit_end_alt}, '1);
    endfunction

    function bit has_content();
      return position > 2;
    endfunction

    // idle flush: a PAD record and zeros fill the unit
    function void flush();
      if (!has_content()) return;
      if (current.first_record == 16'hFFFF && position < UNIT_WORDS - 1) begin
        current.allow(1, {MAGIC, 16'(position)}, '1);
      end
      current.flushed = 1;
      close_unit();
    endfunction
  endclass

  // what a replay of a recovery stream must do
  typedef struct {
    int        kind;
    bit [31:0] hash;
    bit [18:0] offset;
    bit [3:0]  zone;
  } replay_op_t;

  class replay_result;
    replay_op_t ops [$];
    bit         any_good;
    bit [31:0]  last_good_sequence;
    bit         commit_valid;
    bit [31:0]  commit_crc;
    bit [15:0]  commit_id;
    bit [18:0]  commit_end;
    bit [18:0]  commit_end_alt;
    bit         durable_valid;
    bit [18:0]  durable_end;
    bit [18:0]  durable_end_alt;
    int         commits;
    bit         ended_bad;
    int         units_read;
    int         units_taken;
    bit         stream_ended;
    bit         tail_partial;
  endclass

  // Replays a stream of units as the specification's recovery rules say.
  // Each unit is sent up to its last_beat. Reading ends at the first unit
  // with a bad header, which is taken whole and dropped. A good unit cut
  // short by an early rcv_tlast is applied up to and including that beat,
  // and replay then goes on in the discard state at the next unit.
  class replay_model;
    static function replay_result run(log_unit units [$], int last_beat [$]);
      replay_result result;
      bit        have_previous;
      bit [31:0] previous_sequence;
      bit        need_start;
      bit        discard;
      int        records;
      bit        batch_open;
      bit [31:0] crc;
      // record being parsed
      bit [31:0] record_word [$];
      bit [18:0] record_offset;
      int        record_length;
      bit        in_record;
      int        good_units [$];
      int        good_words [$];
      int        zone_seen;

      result = new();
      result.any_good = 0;
      result.commit_valid = 0;
      result.commit_crc = 0;
      result.commit_id = 0;
      result.commit_end = 0;
      result.commit_end_alt = 0;
      result.durable_valid = 0;
      result.durable_end = 0;
      result.durable_end_alt = 0;
      result.commits = 0;
      result.ended_bad = 0;
      result.units_read = 0;
      result.units_taken = 0;
      result.stream_ended = 0;
      result.tail_partial = 0;
      have_previous = 0;
      zone_seen = -1;

      // units that pass the header checks, in order
      foreach (units[u]) begin
        bit [31:0] sequence_value;
        sequence_value = units[u].word[0];
        result.units_taken++;
        result.stream_ended = 1;
        if (units[u].word[1][31:16] != MAGIC) break;
        if (have_previous && sequence_value != previous_sequence + 1) break;
        if (units[u].word[1][15:0] != 16'hFFFF && (units[u].word[1][15:0] < 2 || units[u].word[1][15:0] > 1023)) break;
        have_previous = 1;
        previous_sequence = sequence_value;
        good_units.push_back(u);
        good_words.push_back(last_beat[u] < 255 ? 4 * (last_beat[u] + 1) : UNIT_WORDS);
        result.stream_ended = 0;
      end
      result.units_read = good_units.size();
      if (good_units.size() == 0) return result;
      result.any_good = 1;
      result.last_good_sequence = previous_sequence;

      need_start = 1;
      discard = 0;
      records = 0;
      batch_open = 0;
      crc = 32'hFFFFFFFF;
      in_record = 0;

      foreach (good_units[g]) begin
        int u;
        int word_index;
        bit [31:0] sequence_value;
        u = good_units[g];
        sequence_value = units[u].word[0];
        word_index = 2;
        // A record that the next unit's first record position cuts short
        // was torn when the log was lost; parsing resumes at that record.
        if (!need_start && in_record && units[u].word[1][15:0] != 16'hFFFF &&
            units[u].word[1][15:0] < 2 + record_length - record_word.size()) begin
          need_start = 1;
        end
        if (need_start) begin
          if (units[u].word[1][15:0] == 16'hFFFF) continue;
          word_index = units[u].word[1][15:0];
          need_start = 0;
          in_record = 0;
        end
        while (word_index < good_words[g]) begin
          bit [31:0] value;
          value = units[u].word[word_index];
          if (!in_record) begin
            // a lone zero at word 1023 is padding when the next unit's
            // first record sits at word 2
            if (word_index == UNIT_WORDS - 1 && g + 1 < good_units.size() &&
                units[good_units[g+1]].word[1][15:0] == 16'd2) begin
              break;
            end
            in_record = 1;
            record_word.delete();
            record_offset = {sequence_value[8:0], word_index[9:0]};
            record_length = 2;
          end
          record_word.push_back(value);
          word_index++;

          if (record_word.size() == 2) begin
            bit [3:0] record_type;
            record_type = record_word[1][27:24];
            case (record_type)
              RT_PAD: begin
                in_record = 0;
                break;
              end
              RT_PUT: begin
                record_length = 2 + ceil_div(record_word[1][6:0], 4) + ceil_div(record_word[1][19:8], 4);
                if (!discard) batch_open = 1;
              end
              RT_RESTART: record_length = 3;
              RT_COMMIT, RT_ABORT: record_length = 2;
              default: begin
                // the length is unknown, so parsing restarts at the next
                // unit's first record
                if (!discard) begin
                  replay_op_t op;
                  op.kind = OP_ROLLBACK;
                  result.ops.push_back(op);
                  discard = 1;
                end
                in_record = 0;
                need_start = 1;
                break;
              end
            endcase
          end

          if (in_record && record_word.size() == record_length) begin
            bit [3:0] record_type;
            bit [18:0] after;
            bit [18:0] after_alt;
            record_type = record_word[1][27:24];
            in_record = 0;
            if (word_index == UNIT_WORDS) begin
              after = {sequence_value[8:0] + 9'd1, 10'd2};
              after_alt = {sequence_value[8:0] + 9'd1, 10'd0};
            end else begin
              after = {sequence_value[8:0], word_index[9:0]};
              after_alt = after;
            end
            if (discard) begin
              if (record_type == RT_RESTART &&
                  record_word[2][31] == result.commit_valid &&
                  (!result.commit_valid || record_word[2][18:0] == result.commit_end ||
                   record_word[2][18:0] == result.commit_end_alt)) begin
                discard = 0;
                records = 0;
                batch_open = 0;
                crc = 32'hFFFFFFFF;
              end
            end else begin
              case (record_type)
                RT_PUT: begin
                  records++;
                  batch_open = 1;
                  if (records == 65) begin
                    replay_op_t op;
                    op.kind = OP_ROLLBACK;
                    result.ops.push_back(op);
                    discard = 1;
                  end else begin
                    replay_op_t op;
                    // the scrub walk starts when a replayed offset enters a
                    // new zone
                    if (zone_seen != int'(zone_of(record_offset))) begin
                      zone_seen = zone_of(record_offset);
                      op.kind = OP_SCRUB;
                      op.zone = zone_of(record_offset) + 4'd1;
                      result.ops.push_back(op);
                    end
                    op.kind = OP_UPDATE;
                    op.hash = record_word[0];
                    op.offset = record_offset;
                    result.ops.push_back(op);
                    foreach (record_word[i]) crc = crc_word(crc, record_word[i]);
                  end
                end
                RT_COMMIT: begin
                  replay_op_t op;
                  if (record_word[0] == (records == 0 ? 32'h0 : ~crc)) begin
                    op.kind = OP_COMMIT;
                    result.commit_valid = 1;
                    result.commit_crc = record_word[0];
                    result.commit_id = record_word[1][15:0];
                    result.commit_end = after;
                    result.commit_end_alt = after_alt;
                    result.durable_valid = 1;
                    result.durable_end = after;
                    result.durable_end_alt = after_alt;
                    result.commits++;
                  end else begin
                    op.kind = OP_ROLLBACK;
                    discard = 1;
                  end
                  result.ops.push_back(op);
                  records = 0;
                  batch_open = 0;
                  crc = 32'hFFFFFFFF;
                end
                RT_ABORT: begin
                  replay_op_t op;
                  op.kind = OP_ROLLBACK;
                  result.ops.push_back(op);
                  result.durable_valid = 1;
                  result.durable_end = after;
                  result.durable_end_alt = after_alt;
                  records = 0;
                  batch_open = 0;
                  crc = 32'hFFFFFFFF;
                end
                RT_RESTART: begin
                  if (batch_open) begin
                    replay_op_t op;
                    op.kind = OP_ROLLBACK;
                    result.ops.push_back(op);
                  end
                  records = 0;
                  batch_open = 0;
                  crc = 32'hFFFFFFFF;
                end
                default: ;
              endcase
            end
          end
        end

        // A cut acts as a bad record at the end of its beat. Parsing
        // resumes at the next unit's first record position.
        if (good_words[g] < UNIT_WORDS) begin
          in_record = 0;
          if (!discard) begin
            replay_op_t op;
            op.kind = OP_ROLLBACK;
            result.ops.push_back(op);
            discard = 1;
          end
          need_start = 1;
        end
      end

      // a partial header word at the very end can be padding or a record
      result.tail_partial = in_record && !batch_open;
      if (discard) begin
        result.ended_bad = 1;
      end else if (batch_open) begin
        replay_op_t op;
        op.kind = OP_ROLLBACK;
        result.ops.push_back(op);
        result.ended_bad = 1;
      end
      return result;
    endfunction
  endclass

  // bench-side records
  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           user;
    int           serial;
    bit           header;
    int           gap;
  } host_beat_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
  } rcv_beat_t;

  typedef struct {
    bit [31:0] hash;
    int        accept_cycle;
    int        first_valid;
  } lookup_t;

  typedef struct {
    int           klen;
    int           vlen;
    byte unsigned key [$];
    byte unsigned value [$];
  } put_t;

  typedef struct {
    int cycle;
    int bound [4];
  } sync_point_t;

  // a durable position and the cycle from which the flash stream shows it
  typedef struct {
    int        cycle;
    bit        valid;
    bit [18:0] value;
    bit [18:0] value_alt;
  } durable_t;

  localparam int ERR_NONE        = 0;
  localparam int ERR_COUNT       = 1;
  localparam int ERR_TLAST_HEAD  = 2;
  localparam int ERR_BAD_PUT     = 3;
  localparam int ERR_CUT         = 4;
  localparam int ERR_EXTRA_BEATS = 5;

  // the flush begins 64 cycles after IDLE_TIMEOUT at the latest; we allow
  // 8 more for the unit buffer read and the pin register before tvalid
  localparam int FLUSH_SPREAD  = 64;
  localparam int FLUSH_LATE    = FLUSH_SPREAD + 8;
  // a gap this much longer than IDLE_TIMEOUT always ends in a flush
  localparam int FLUSH_MARGIN  = 160;
  localparam int LOOKUP_BUDGET = 11;
  localparam int LOOKUPS_OUTSTANDING = 16;
  // one host beat a cycle, sustained; a few stalled cycles in the whole
  // measurement are let pass
  localparam real MIN_BEATS_PER_CYCLE = 0.999;
  // The engine takes D when a lookup's answer reaches the reorder buffer,
  // which is after the lookup's acceptance and before its response shows at
  // the port, and may use a D up to 16 cycles old then. Four more cycles
  // cover the flash pin register between the port and the packer.
  localparam int DURABLE_SLACK = 20;

  // The scoreboard: host batch generator, expected log and index, and the
  // checks on units and lookups. The bench module only drives and samples.
  class scoreboard;
    string        test_name;
    random_source rng;
    int           cycle;
    bit           finished;

    log_model  log;
    index_bank settled [4];
    index_bank overlay;
    index_op_t bank_ops [4][$];
    int        bank_ops_base [4];
    int        bank_low [4];

    // per batch, by serial number
    int        batch_header_cycle [$];
    int        batch_end_cycle [$];
    int        batch_op_end [$];
    int        committed_serials [$];
    int        aborted_serials [$];
    int        batch_serial;
    int        records_queued;
    sync_point_t sync_points [$];

    // durable position as the flash stream shows it
    bit        durable_valid;
    bit [18:0] durable;
    bit [18:0] durable_alt;
    int        durable_change_cycle;
    durable_t  durable_history [$];

    // register values the bench expects
    bit [31:0] reg_first_sequence;
    bit [31:0] reg_idle_timeout;
    int        idle_timeout;
    bit        last_commit_valid;
    bit [15:0] last_commit_id;

    bit        optional_flush;
    bit        recovery_flush;
    int        last_rcv_beat;
    int        last_host_beat;
    bit        capture_units;
    bit        debug;
    log_unit   captured [$];
    int        units_seen;
    int        last_unit_done_cycle;
    int        last_unit_first_valid;

    // An ABORT-only batch aimed at an idle flush. Its record is placed once
    // the unit that the flush closes shows on which side the engine put it,
    // and float_sides counts the units that held it (0) and did not (1).
    bit        float_abort;
    int        float_serial;
    bit [15:0] float_id;
    int        float_sides [2];
    bit [31:0] known_hashes [$];

    host_beat_t host_queue [$];
    rcv_beat_t  rcv_queue [$];
    lookup_t    lookup_outstanding [$];

    // statistics
    int        lookups_checked;
    int        lookups_exact;
    int        max_idle_latency;
    bit        measure_latency;

    // the batch being planned
    put_t plan_puts [$];
    int   plan_id;
    int   plan_count_field;
    int   plan_error;
    int   plan_error_put;
    int   plan_error_beat;
    int   plan_junk;
    bit   plan_abort;
    int   plan_gap;
    bit   plan_float;
    // chance in percent of a gap of 1 to 3 cycles before a beat inside a batch
    int   beat_gap_percent;

    function new(string name, int seed);
      test_name = name;
      debug = $test$plusargs("debug");
      rng = new(seed);
      cycle = 0;
      finished = 0;
      log = new();
      for (int b = 0; b < 4; b++) settled[b] = new();
      overlay = new();
      batch_serial = 0;
      records_queued = 0;
      last_host_beat = 0;
      units_seen = 0;
      last_unit_done_cycle = 0;
      last_rcv_beat = 0;
      capture_units = 0;
      lookups_checked = 0;
      lookups_exact = 0;
      max_idle_latency = 0;
      measure_latency = 0;
      beat_gap_percent = 0;
      reset_index_model();
      forget_core_state();
    endfunction

    function void fail(string message);
      if (!finished) begin
        finished = 1;
        $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", message, test_name, cycle, $time);
        $finish;
      end
    endfunction

    function void reset_index_model();
      for (int b = 0; b < 4; b++) begin
        settled[b].clear();
        bank_ops[b].delete();
        bank_ops_base[b] = 0;
        bank_low[b] = 0;
      end
      sync_points.delete();
    endfunction

    function void set_durable(bit valid, bit [18:0] value, bit [18:0] value_alt);
      durable_t entry;
      entry.cycle = cycle;
      entry.valid = valid;
      entry.value = value;
      entry.value_alt = value_alt;
      durable_history.push_back(entry);
      durable_valid = valid;
      durable = value;
      durable_alt = value_alt;
      durable_change_cycle = cycle;
    endfunction

    // Only the current D is left, as if it had always held. Used where no
    // lookup is outstanding and none can be taken until D is final.
    function void settle_durable();
      durable_t entry;
      entry = durable_history[$];
      entry.cycle = -1000000;
      durable_history.delete();
      durable_history.push_back(entry);
    endfunction

    // what the bench forgets when the core is reset
    function void forget_core_state();
      host_queue.delete();
      rcv_queue.delete();
      lookup_outstanding.delete();
      log.finished.delete();
      log.open = 0;
      reset_index_model();
      set_durable(0, 0, 0);
      settle_durable();
      durable_change_cycle = -1000;
      committed_serials.delete();
      aborted_serials.delete();
      reg_first_sequence = 0;
      reg_idle_timeout = 1024;
      idle_timeout = 1024;
      last_commit_valid = 0;
      last_commit_id = 0;
      optional_flush = 0;
      recovery_flush = 0;
    endfunction

    function void open_log(bit [31:0] first_sequence);
      log.start(first_sequence);
      set_durable(0, 0, 0);
    endfunction

    // START_RECOVERY from OPEN pads and sends the partly filled unit, with
    // no wait for IDLE_TIMEOUT
    function void flush_for_recovery();
      if (!log.has_content()) return;
      log.flush();
      log.finished[$].recovery_flushed = 1;
    endfunction

    // units that must leave before rcv_tready rises
    function bit units_held();
      return log.finished.size() > 0 || log.current.last_batch >= 0;
    endfunction

    // the engine flushes a partly filled unit only after a batch's end
    function void flush_after_batch();
      if (log.current.last_batch >= 0 && !float_abort) log.flush();
    endfunction

    function index_op_t new_op(int kind, int serial);
      index_op_t op;
      op.kind = kind;
      op.bucket = 0;
      op.tag = 0;
      op.offset = 0;
      op.zone = 0;
      op.batch = serial;
      op.record = records_queued;
      op.walk_first = 0;
      op.walk_zone = 0;
      return op;
    endfunction

    function int bank_ops_end(int bank);
      return bank_ops_base[bank] + bank_ops[bank].size();
    endfunction

    //------------------------------------------------------------------------
    // batch generation: host beats, expected records and index operations
    //------------------------------------------------------------------------

    function bit [31:0] key_hash(byte unsigned key [$], int klen);
      byte unsigned padded [$];
      for (int i = 0; i < klen; i++) padded.push_back(i < key.size() ? key[i] : 8'h00);
      return crc_of_bytes(padded);
    endfunction

    function put_t random_put(int klen, int vlen);
      put_t put;
      put.klen = klen;
      put.vlen = vlen;
      for (int i = 0; i < klen; i++) put.key.push_back(8'(rng.next()));
      for (int i = 0; i < vlen; i++) put.value.push_back(8'(rng.next()));
      return put;
    endfunction

    // The key length is drawn before the value length. Drawn as two
    // arguments of one call, their order would be left to the compiler.
    function put_t sized_put(int klen_low, int klen_high, int vlen_low, int vlen_high);
      int klen;
      int vlen;
      klen = rng.range(klen_low, klen_high);
      vlen = rng.range(vlen_low, vlen_high);
      return random_put(klen, vlen);
    endfunction

    // a key whose hash selects the given bank and bucket
    // The search is bounded because a loop that takes no simulated time is
    // beyond the watchdog.
    // A 4-byte key with the given hash and no value. Over four bytes the
    // CRC is a bijection, so the key is found by running it backwards.
    function put_t put_with_hash(bit [31:0] hash);
      put_t put;
      bit [31:0] state;
      state = ~hash;
      repeat (32) state = state[31] ? (((state ^ 32'h82F63B78) << 1) | 32'h1) : (state << 1);
      state = ~state;
      put.klen = 4;
      put.vlen = 0;
      for (int i = 0; i < 4; i++) put.key.push_back(state[8*i +: 8]);
      if (key_hash(put.key, 4) != hash) fail($sformatf("no key found for hash %08h", hash));
      return put;
    endfunction

    function put_t targeted_put(int bank, int bucket, int vlen);
      put_t put;
      bit [31:0] hash;
      repeat (1000000) begin
        put = random_put(8, vlen);
        hash = key_hash(put.key, 8);
        if (int'(hash[1:0]) == bank && int'(hash[10:2]) == bucket) return put;
      end
      fail($sformatf("no key found for bank %0d bucket %0d", bank, bucket));
      return put;
    endfunction

    function void plan_reset();
      plan_puts.delete();
      plan_id = rng.range(0, 65535);
      plan_count_field = -1;
      plan_error = ERR_NONE;
      plan_error_put = 0;
      plan_error_beat = 0;
      plan_junk = 0;
      plan_abort = 0;
      plan_gap = 0;
      plan_float = 0;
    endfunction

    function logic [127:0] junk_beat();
      logic [127:0] data;
      for (int i = 0; i < 4; i++) data[32*i +: 32] = rng.next();
      return data;
    endfunction

    function void push_beat(logic [127:0] data, bit last, bit user, int serial, bit header, int gap);
      host_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.user = last ? user : rng.next() % 2 == 1;
      beat.serial = serial;
      beat.header = header;
      beat.gap = gap;
      if (!header && beat_gap_percent > 0 && rng.chance(beat_gap_percent)) beat.gap = rng.range(1, 3);
      host_queue.push_back(beat);
    endfunction

    // bytes of a key or value, 16 to a beat, over the given junk
    function logic [127:0] data_beat(logic [127:0] junk, byte unsigned bytes [$], int length, int beat_index);
      logic [127:0] data;
      data = junk;
      for (int i = 0; i < 16; i++) begin
        if (16*beat_index + i < length) data[8*i +: 8] = bytes[16*beat_index + i];
      end
      return data;
    endfunction

    // Queues the planned batch: host beats, its records in the expected log,
    // its index operations, and its outcome.
    function void queue_batch();
      int   serial;
      int   count_field;
      int   records;
      bit   abort;
      bit   ended;
      int   gap;
      logic [127:0] header;

      serial = batch_serial++;
      batch_header_cycle.push_back(-1);
      batch_end_cycle.push_back(-1);
      count_field = (plan_count_field >= 0) ? plan_count_field : plan_puts.size();
      gap = plan_gap;

      // A batch that finds the host idle for nearly IDLE_TIMEOUT waits until
      // the flush has surely begun, so that the model knows where its
      // records go.
      if (!plan_float && host_queue.size() == 0 && cycle - last_host_beat + gap >= idle_timeout - 64) begin
        if (cycle - last_host_beat + gap < idle_timeout + FLUSH_MARGIN) gap = idle_timeout + FLUSH_MARGIN - (cycle - last_host_beat);
      end
      if (!plan_float && (gap >= idle_timeout + FLUSH_MARGIN ||
                          (host_queue.size() == 0 && cycle - last_host_beat + gap >= idle_timeout + FLUSH_MARGIN)))
        flush_after_batch();

      header = junk_beat();
      header[127:23] = '0;
      header[15:0] = plan_id[15:0];
      header[22:16] = count_field[6:0];
      records = 0;
      abort = plan_abort;
      ended = 0;

      if (plan_error == ERR_COUNT) begin
        push_beat(header, plan_junk == 0, plan_abort, serial, 1, gap);
        for (int i = 0; i < plan_junk; i++) push_beat(junk_beat(), i == plan_junk - 1, 0, serial, 0, 0);
        abort = 1;
        ended = 1;
      end else if (plan_error == ERR_TLAST_HEAD) begin
        push_beat(header, 1, plan_abort, serial, 1, gap);
        abort = 1;
        ended = 1;
      end else begin
        push_beat(header, 0, 0, serial, 1, gap);
      end

      for (int p = 0; p < plan_puts.size() && !ended; p++) begin
        put_t put;
        int key_beats;
        int value_beats;
        int last_beat;
        logic [127:0] put_header;
        bit [31:0] hash;
        bit [18:0] offset;
        byte unsigned key_seen [$];
        byte unsigned value_seen [$];
        index_op_t update_op;

        put = plan_puts[p];
        put_header = '0;
        put_header[6:0] = put.klen[6:0];
        put_header[27:16] = put.vlen[11:0];

        if (plan_error == ERR_BAD_PUT && p == plan_error_put) begin
          push_beat(put_header, plan_junk == 0, plan_abort, serial, 0, 0);
          for (int i = 0; i < plan_junk; i++) push_beat(junk_beat(), i == plan_junk - 1, plan_abort, serial, 0, 0);
          abort = 1;
          ended = 1;
          break;
        end

        key_beats = ceil_div(put.klen, 16);
        value_beats = ceil_div(put.vlen, 16);
        last_beat = key_beats + value_beats;
        if (plan_error == ERR_CUT && p == plan_error_put) last_beat = plan_error_beat;

        for (int beat_index = 0; beat_index <= last_beat; beat_index++) begin
          logic [127:0] data;
          logic [127:0] junk;
          bit last;
          // The junk is drawn for every beat, header included. The
          // simulator made this if-else chain one conditional expression
          // and ran both of its calls when they drew, but only in a build
          // without coverage.
          junk = junk_beat();
          if (beat_index == 0) data = put_header;
          else if (beat_index <= key_beats) data = data_beat(junk, put.key, put.klen, beat_index - 1);
          else data = data_beat(junk, put.value, put.vlen, beat_index - 1 - key_beats);
          last = (beat_index == last_beat) &&
                 ((plan_error == ERR_CUT && p == plan_error_put) ||
                  (p == plan_puts.size() - 1 && plan_error != ERR_EXTRA_BEATS));
          push_beat(data, last, plan_abort, serial, 0, 0);
        end

        // what reached the engine, padded with zeros to the declared lengths
        for (int i = 0; i < put.klen; i++) begin
          if (i < 16 * (last_beat < key_beats ? last_beat : key_beats)) key_seen.push_back(put.key[i]);
        end
        for (int i = 0; i < put.vlen; i++) begin
          if (i < 16 * (last_beat - key_beats)) value_seen.push_back(put.value[i]);
        end
        hash = key_hash(key_seen, put.klen);
        offset = log.put_record(hash, put.klen, put.vlen, key_seen, value_seen, serial);
        if (log.zone_changed) begin
          for (int b = 0; b < 4; b++) begin
            index_op_t scrub_op;
            lead_walk(b, records_queued, log.new_zone + 4'd1);
            scrub_op = new_op(OP_SCRUB, serial);
            scrub_op.zone = log.new_zone + 4'd1;
            bank_ops[b].push_back(scrub_op);
          end
        end
        update_op = new_op(OP_UPDATE, serial);
        update_op.bucket = hash[10:2];
        update_op.tag = hash[22:11];
        update_op.offset = offset;
        bank_ops[hash[1:0]].push_back(update_op);
        records_queued++;
        known_hashes.push_back(hash);
        records++;

        if (plan_error == ERR_CUT && p == plan_error_put) begin
          abort = 1;
          ended = 1;
        end
      end

      if (!ended && plan_error == ERR_EXTRA_BEATS) begin
        for (int i = 0; i < plan_junk; i++) push_beat(junk_beat(), i == plan_junk - 1, plan_abort, serial, 0, 0);
        abort = 1;
      end

      if (plan_float) begin
        float_abort = 1;
        float_serial = serial;
        float_id = plan_id[15:0];
      end else begin
        void'(log.end_record(abort, plan_id[15:0], records, serial));
      end
      for (int b = 0; b < 4; b++) begin
        index_op_t end_op;
        end_op = new_op(abort ? OP_ROLLBACK : OP_COMMIT, serial);
        bank_ops[b].push_back(end_op);
        batch_op_end.push_back(bank_ops_end(b));
      end
      if (abort) begin
        aborted_serials.push_back(serial);
      end else begin
        committed_serials.push_back(serial);
        last_commit_valid = 1;
        last_commit_id = plan_id[15:0];
      end
    endfunction

    // the usual case: a legal batch of the given puts
    function void queue_puts(put_t puts [$], bit abort, int gap);
      plan_reset();
      plan_puts = puts;
      plan_abort = abort;
      plan_gap = gap;
      queue_batch();
    endfunction

    // a format error, followed by a committed batch
    function void queue_error_batch(int error, int count_field, int error_put, int error_beat, int junk,
                                    int klen, int vlen);
      plan_reset();
      for (int i = 0; i < 3; i++) plan_puts.push_back(sized_put(1, 64, 0, 100));
      if (error == ERR_BAD_PUT) begin
        plan_puts[error_put].klen = klen;
        plan_puts[error_put].vlen = vlen;
      end
      if (error == ERR_CUT) plan_puts[error_put] = random_put(klen, vlen);
      plan_error = error;
      plan_count_field = count_field;
      plan_error_put = error_put;
      plan_error_beat = error_beat;
      plan_junk = junk;
      queue_batch();
      queue_puts('{sized_put(1, 64, 0, 64)}, 0, 0);
    endfunction

    // A batch of put count 0, whose only record is its ABORT, for the bench
    // to aim at an idle flush. Its beat goes out as soon as it is queued.
    function void queue_abort_at_flush();
      if (log.position >= UNIT_WORDS - 2) fail("the ABORT record to aim at the flush would cross into the next unit");
      plan_reset();
      plan_error = ERR_COUNT;
      plan_count_field = 0;
      plan_float = 1;
      queue_batch();
    endfunction

    // Places the aimed ABORT record by the unit that the flush closed. The
    // engine may have put it in that unit if its beat came within
    // IDLE_TIMEOUT + 64 cycles of the last one, and may have left it to the
    // next unit if it came IDLE_TIMEOUT cycles or more after it.
    function void place_float(bit [31:0] words [UNIT_WORDS]);
      int quiet;
      bit in_unit;
      quiet = (batch_end_cycle[float_serial] < 0) ? -1 : batch_end_cycle[float_serial] - batch_end_cycle[float_serial - 1];
      in_unit = words[0] == log.current.sequence_number && words[log.position + 1] == {8'h03, 8'd0, float_id};
      if (in_unit && (quiet < 0 || quiet > idle_timeout + FLUSH_SPREAD))
        fail($sformatf("unit %08h holds the ABORT record of a batch whose beat came %0d cycles after the last, IDLE_TIMEOUT is %0d",
                       words[0], quiet, idle_timeout));
      if (!in_unit && quiet >= 0 && quiet < idle_timeout)
        fail($sformatf("unit %08h was flushed without the ABORT record of a batch whose beat came %0d cycles after the last, IDLE_TIMEOUT is %0d",
                       words[0], quiet, idle_timeout));
      if (in_unit) void'(log.end_record(1, float_id, 0, float_serial));
      log.flush();
      if (!in_unit) void'(log.end_record(1, float_id, 0, float_serial));
      float_sides[!in_unit]++;
      float_abort = 0;
    endfunction

    function put_t mixed_put();
      int choice;
      choice = rng.range(0, 99);
      if (choice < 50) return sized_put(1, 16, 0, 48);
      if (choice < 80) return sized_put(1, 64, 0, 300);
      if (choice < 95) return sized_put(1, 64, 300, 2048);
      return random_put(64, 2048);
    endfunction

    // one-put batches, 64-put batches, the largest put and random mixes
    function void queue_mixed_batch(int abort_percent);
      put_t puts [$];
      int choice;
      choice = rng.range(0, 99);
      if (choice < 10) begin
        puts.push_back(random_put(64, 2048));
      end else if (choice < 35) begin
        puts.push_back(sized_put(1, 16, 0, 32));
      end else if (choice < 50) begin
        for (int i = 0; i < 64; i++) puts.push_back(sized_put(1, 16, 0, 16));
      end else begin
        int count;
        count = rng.range(1, 64);
        for (int i = 0; i < count; i++) puts.push_back(mixed_put());
      end
      queue_puts(puts, rng.chance(abort_percent), 0);
    endfunction

    // Queues one-put batches until the last one's PUT record ends the given
    // number of words before the end of a unit, so that its COMMIT record
    // starts there.
    function void queue_to_unit_end(int words_left);
      repeat (8) begin
        int room;
        int value_words;
        room = UNIT_WORDS - log.position;
        value_words = room - 3 - words_left;
        if (value_words >= 0 && value_words <= 512) begin
          queue_puts('{random_put(4, 4 * value_words)}, 0, 0);
          return;
        end
        // a filler batch of 5 words plus its value
        if (value_words > 512) value_words = room - 5 - (3 + words_left + 256);
        else value_words = 512;
        if (value_words > 512) value_words = 512;
        if (value_words < 0) value_words = 0;
        queue_puts('{random_put(4, 4 * value_words)}, 0, 0);
      end
      fail("no batch ends at the chosen word of a unit");
    endfunction

    // the number of units the log has closed since it was opened
    function int units_closed();
      return units_seen + log.finished.size();
    endfunction

    //------------------------------------------------------------------------
    // observed units
    //------------------------------------------------------------------------

    function void check_unit(bit [31:0] words [UNIT_WORDS], int first_valid);
      log_unit expected;
      bit empty;

      // Every full unit holds the start of a record, so a unit with no first
      // record and only zeros after its header can only come from a flush.
      empty = words[1][15:0] == 16'hFFFF;
      for (int w = 2; w < UNIT_WORDS && empty; w++) empty = words[w] == 0;
      if (empty) begin
        fail($sformatf("unit %08h was sent with nothing after its header", words[0]));
        return;
      end
      if (float_abort && log.finished.size() == 0 && log.current.last_batch >= 0) place_float(words);
      // once the batch on the host stream has ended, a START_RECOVERY from
      // OPEN flushes the partly filled unit. One that holds only the RESTART
      // record may be flushed too.
      if (log.finished.size() == 0 && recovery_flush && host_queue.size() == 0)
        flush_for_recovery();
      // the host has been idle long enough for the engine's own flush
      if (log.finished.size() == 0 && host_queue.size() == 0 && log.current.last_batch >= 0 &&
          first_valid - last_host_beat >= idle_timeout) begin
        log.flush();
      end
      // a unit that holds only the RESTART record may be flushed, once no
      // record has been written for IDLE_TIMEOUT cycles
      if (log.finished.size() == 0 && optional_flush && log.has_content()) begin
        if (first_valid - last_rcv_beat < idle_timeout)
          fail($sformatf("unit %08h holding only the RESTART record was flushed %0d cycles after the last recovery beat, IDLE_TIMEOUT is %0d",
                         words[0], first_valid - last_rcv_beat, idle_timeout));
        log.flush();
      end
      if (log.finished.size() == 0) begin
        fail($sformatf("unit %08h was sent but the bench expects no unit (next record word at %05h, last host beat at cycle %0d, first beat of the unit at %0d)",
                       words[0], log.offset(), last_host_beat, first_valid));
        return;
      end
      expected = log.finished.pop_front();
      for (int w = 0; w < UNIT_WORDS; w++) begin
        if (!expected.word_matches(w, words[w])) begin
          fail($sformatf("unit %08h word %0d (beat %0d) is %08h, expected %08h", expected.sequence_number,
                         w, w / 4, words[w], expected.word[w]));
          return;
        end
      end

      // flush timing against the last host beat
      if (expected.flushed && !expected.recovery_flushed && expected.last_batch >= 0 &&
          batch_end_cycle[expected.last_batch] >= 0) begin
        int quiet;
        int last_beat;
        last_beat = batch_end_cycle[expected.last_batch];
        quiet = first_valid - last_beat;
        if (quiet < idle_timeout)
          fail($sformatf("unit %08h was flushed %0d cycles after the last host beat, IDLE_TIMEOUT is %0d",
                         expected.sequence_number, quiet, idle_timeout));
        if (last_unit_done_cycle <= last_beat + idle_timeout && quiet > idle_timeout + FLUSH_LATE)
          fail($sformatf("unit %08h was flushed %0d cycles after the last host beat, IDLE_TIMEOUT is %0d",
                         expected.sequence_number, quiet, idle_timeout));
      end

      if (expected.has_end) set_durable(1, expected.end_offset, expected.end_offset_alt);
      if (debug) $display("%0d: unit %08h taken, D %0d/%05h", cycle, expected.sequence_number, durable_valid, durable);
      if (capture_units) begin
        log_unit copy;
        copy = new(words[0]);
        copy.word = words;
        copy.recovery_flushed = expected.recovery_flushed;
        captured.push_back(copy);
      end
      units_seen++;
      last_unit_done_cycle = cycle;
      last_unit_first_valid = first_valid;
    endfunction

    //------------------------------------------------------------------------
    // lookups
    //------------------------------------------------------------------------

    function bit pending_for(bit [18:0] value, bit valid_d, bit [18:0] d);
      if (!valid_d) return 1;
      return at_or_after(value, d, log.offset());
    endfunction

    // whether a pending bit fits an offset under one of the allowed D values
    function bit pending_allowed(bit [18:0] value, bit pending, durable_t allowed [$]);
      foreach (allowed[k]) begin
        if (pending == pending_for(value, allowed[k].valid, allowed[k].value)) return 1;
        if (pending == pending_for(value, allowed[k].valid, allowed[k].value_alt)) return 1;
      end
      return 0;
    endfunction

    // a miss's pending bit against one newest replaced offset, or none
    function bit replaced_allowed(bit [19:0] choice, bit pending, durable_t allowed [$]);
      if (!choice[19]) return !pending;
      return pending_allowed(choice[18:0], pending, allowed);
    endfunction

    // whether a bank state allows the response, given the D values that the
    // response may have used
    function bit response_matches(index_bank source, bit [31:0] hash, bit hit, bit pending,
                                  bit [18:0] offset, durable_t allowed [$]);
      bit must_hit;
      bit [18:0] offsets [$];
      source.lookup(hash[10:2], hash[22:11], must_hit, offsets);
      if (hit) begin
        foreach (offsets[i]) if (offsets[i] == offset && pending_allowed(offset, pending, allowed)) return 1;
        return 0;
      end
      if (must_hit || offset != 0) return 0;
      foreach (source.replaced_choices[i])
        if (replaced_allowed(source.replaced_choices[i], pending, allowed)) return 1;
      return 0;
    endfunction

    // Every D that the flash stream showed from DURABLE_SLACK cycles before
    // the lookup's acceptance until the cycle before its response showed.
    function void durable_choices(lookup_t entry, output durable_t allowed [$]);
      int earliest;
      int latest;
      earliest = entry.accept_cycle - DURABLE_SLACK;
      latest = (entry.first_valid >= 0) ? entry.first_valid : cycle;
      allowed.delete();
      foreach (durable_history[i]) begin
        if (durable_history[i].cycle >= latest) break;
        if (durable_history[i].cycle > earliest || i + 1 == durable_history.size() ||
            durable_history[i+1].cycle > earliest)
          allowed.push_back(durable_history[i]);
      end
      if (allowed.size() == 0) allowed.push_back(durable_history[0]);
    endfunction

    // forgets the D values that no outstanding or later lookup can use
    function void prune_durable();
      int earliest;
      earliest = (lookup_outstanding.size() > 0) ? lookup_outstanding[0].accept_cycle : cycle;
      earliest -= DURABLE_SLACK;
      while (durable_history.size() > 1 && durable_history[1].cycle <= earliest) void'(durable_history.pop_front());
    endfunction

    // Counter reads give a lower bound on the state each bank has reached;
    // batch headers accepted after the lookup give an upper bound; and a
    // bank never goes back to an older state for a later lookup. The answer
    // must match one state in between.
    function void check_lookup(lookup_t entry, bit hit, bit pending, bit [18:0] offset);
      int bank;
      int high;
      int matched;
      int position;
      durable_t allowed [$];
      bit must_hit;
      bit [18:0] offsets [$];
      string message;
      bank = entry.hash[1:0];
      lookups_checked++;

      if (measure_latency) begin
        int latency;
        latency = entry.first_valid - entry.accept_cycle;
        if (latency > max_idle_latency) max_idle_latency = latency;
        if (latency > LOOKUP_BUDGET)
          fail($sformatf("idle lookup of %08h answered after %0d cycles", entry.hash, latency));
      end

      while (sync_points.size() > 0 && sync_points[0].cycle < entry.accept_cycle) begin
        for (int b = 0; b < 4; b++) if (sync_points[0].bound[b] > bank_low[b]) bank_low[b] = sync_points[0].bound[b];
        void'(sync_points.pop_front());
      end

      while (bank_ops_base[bank] < bank_low[bank] && bank_ops[bank].size() > 0) begin
        settled[bank].apply(bank_ops[bank].pop_front());
        bank_ops_base[bank]++;
      end

      high = 0;
      while (high < bank_ops[bank].size()) begin
        int serial;
        serial = bank_ops[bank][high].batch;
        if (serial >= 0 && (batch_header_cycle[serial] < 0 || batch_header_cycle[serial] > entry.accept_cycle)) break;
        high++;
      end

      durable_choices(entry, allowed);
      matched = -1;
      if (response_matches(settled[bank], entry.hash, hit, pending, offset, allowed)) matched = 0;
      if (matched < 0 && high > 0) begin
        overlay.copy_from(settled[bank]);
        for (int k = 0; k < high && matched < 0; k++) begin
          overlay.apply(bank_ops[bank][k]);
          if (response_matches(overlay, entry.hash, hit, pending, offset, allowed)) matched = k + 1;
        end
      end

      position = bank_ops_base[bank] + matched;
      if (matched >= 0 && !hit) learn_scrub(entry, pending, offset, allowed, matched, high);

      // With one allowed position, what the lookup saw narrows the model.
      if (high == 0 && matched == 0) begin
        bit [19:0] kept [$];
        lookups_exact++;
        settled[bank].learn(entry.hash[10:2], entry.hash[22:11], hit, offset);
        if (!hit) begin
          foreach (settled[bank].replaced_choices[i])
            if (replaced_allowed(settled[bank].replaced_choices[i], pending, allowed)) kept.push_back(settled[bank].replaced_choices[i]);
          settled[bank].keep_replaced(kept);
        end
      end

      if (matched < 0) begin
        settled[bank].lookup(entry.hash[10:2], entry.hash[22:11], must_hit, offsets);
        message = $sformatf("lookup of %08h (bank %0d, accepted at cycle %0d): seen hit %0d pending %0d offset %05h; ",
                            entry.hash, bank, entry.accept_cycle, hit, pending, offset);
        message = {message, $sformatf("the oldest allowed state has %0d offsets for it (%0s), must hit %0d, %0d replaced offsets (newest %05h), ",
                                      offsets.size(), offsets.size() > 0 ? $sformatf("%05h", offsets[0]) : "none", must_hit,
                                      settled[bank].replaced_choices.size(), settled[bank].replaced_choices[$])};
        for (int z = 0; z < 16; z++)
          if (settled[bank].walking[z] && settled[bank].scrubbed[z][entry.hash[10:2]])
            message = {message, $sformatf("bucket %0d shown scrubbed by the walk of zone %0d, ", entry.hash[10:2], z)};
        message = {message, $sformatf("%0d newer operations allowed, W %05h, D",
                                      high, log.offset())};
        foreach (allowed[k])
          message = {message, $sformatf(" %0d/%05h from cycle %0d", allowed[k].valid, allowed[k].value, allowed[k].cycle)};
        fail(message);
        return;
      end
      bank_low[bank] = position;
      prune_durable();
    endfunction

    // A miss of a key that surely stands but for the running walk of its zone
    // shows that walk has scrubbed the key's bucket, at every position that
    // the answer allows. Lookups to a bank never see an older state, so from
    // then on no entry of that bucket and zone can be found. The model moves
    // to the first allowed position and marks the bucket there.
    function void learn_scrub(lookup_t entry, bit pending, bit [18:0] offset, durable_t allowed [$],
                              int matched, int high);
      int bank;
      int zone;
      bank = entry.hash[1:0];
      zone = (matched == 0) ? settled[bank].walk_zone_of(entry.hash[10:2], entry.hash[22:11])
                            : overlay.walk_zone_of(entry.hash[10:2], entry.hash[22:11]);
      if (zone < 0) return;
      if (matched < high) begin
        if (matched == 0) overlay.copy_from(settled[bank]);
        for (int k = matched; k < high; k++) begin
          overlay.apply(bank_ops[bank][k]);
          if (response_matches(overlay, entry.hash, 0, pending, offset, allowed) &&
              overlay.walk_zone_of(entry.hash[10:2], entry.hash[22:11]) != zone) return;
        end
      end
      for (int k = 0; k < matched; k++) begin
        settled[bank].apply(bank_ops[bank].pop_front());
        bank_ops_base[bank]++;
      end
      settled[bank].bucket_scrubbed(entry.hash[10:2], 4'(zone), matched == high);
    endfunction

    // a read of both batch counters, made before the given cycle
    function void add_sync(bit [31:0] committed, bit [31:0] aborted, int read_cycle);
      sync_point_t point;
      if (committed > committed_serials.size() || aborted > aborted_serials.size())
        fail($sformatf("batch counters read %0d committed and %0d aborted, the bench sent %0d and %0d",
                       committed, aborted, committed_serials.size(), aborted_serials.size()));
      for (int b = 0; b < 4; b++) point.bound[b] = 0;
      if (committed > 0) begin
        int serial;
        serial = committed_serials[committed - 1];
        if (batch_end_cycle[serial] < 0) fail($sformatf("BATCHES_COMMITTED counts batch %0d before its last beat", serial));
        for (int b = 0; b < 4; b++) point.bound[b] = batch_op_end[4*serial + b];
      end
      if (aborted > 0) begin
        int serial;
        serial = aborted_serials[aborted - 1];
        if (batch_end_cycle[serial] < 0) fail($sformatf("BATCHES_ABORTED counts batch %0d before its last beat", serial));
        for (int b = 0; b < 4; b++) if (batch_op_end[4*serial + b] > point.bound[b]) point.bound[b] = batch_op_end[4*serial + b];
      end
      point.cycle = read_cycle;
      sync_points.push_back(point);
    endfunction

    // whether the last counter read covers every batch queued
    function bit synced();
      if (sync_points.size() == 0) return 0;
      for (int b = 0; b < 4; b++) if (sync_points[$].bound[b] < bank_ops_end(b)) return 0;
      return 1;
    endfunction

    // The replacement counts are exact once every queued operation is
    // covered by a counter read, or none is queued.
    function bit replacements_known();
      for (int b = 0; b < 4; b++) if (bank_ops[b].size() > 0) return synced();
      return 1;
    endfunction

    // a bank's state after every queued operation
    function index_bank final_bank(int bank);
      index_bank view;
      view = new();
      view.copy_from(settled[bank]);
      foreach (bank_ops[bank][k]) view.apply(bank_ops[bank][k]);
      return view;
    endfunction

    // judges REPLACEMENTS_LOW (high = 0) or REPLACEMENTS_HIGH (high = 1)
    function void check_replacements(bit high, bit [31:0] value);
      for (int half = 0; half < 2; half++) begin
        index_bank view;
        int bank;
        int seen;
        bank = 2 * int'(high) + half;
        view = final_bank(bank);
        seen = value[16*half +: 16];
        if (seen < view.replacements_low() || seen > view.replacements_high()) begin
          if (view.replacements_low() == view.replacements_high())
            fail($sformatf("bank %0d replacement count reads %0d, expected %0d", bank, seen, view.replacements_low()));
          else
            fail($sformatf("bank %0d replacement count reads %0d, expected %0d to %0d", bank, seen,
                           view.replacements_low(), view.replacements_high()));
        end else if (view.replacements_low() != view.replacements_high()) begin
          $display("%0d: bank %0d replacement count reads %0d of %0d to %0d", cycle, bank, seen,
                   view.replacements_low(), view.replacements_high());
          learn_replacements(bank, seen);
        end
      end
    endfunction

    // Every queued operation has reached the bank, so with no lookup
    // outstanding the model moves to the end of its queue and takes the count.
    function void learn_replacements(int bank, int seen);
      if (lookup_outstanding.size() > 0) return;
      while (bank_ops[bank].size() > 0) begin
        settled[bank].apply(bank_ops[bank].pop_front());
        bank_ops_base[bank]++;
      end
      if (bank_low[bank] < bank_ops_base[bank]) bank_low[bank] = bank_ops_base[bank];
      settled[bank].learn_replacements(seen);
    endfunction

    // Marks the first queued operation of the given record or the WALK_LEAD
    // before it as the start of a zone's walk. No lookup has been judged past
    // that operation.
    function void lead_walk(int bank, int record, bit [3:0] zone);
      int start;
      int first_open;
      first_open = bank_low[bank] - bank_ops_base[bank];
      if (first_open < 0) first_open = 0;
      start = bank_ops[bank].size();
      while (start > first_open && bank_ops[bank][start-1].record >= record - WALK_LEAD) start--;
      if (start < bank_ops[bank].size()) begin
        bank_ops[bank][start].walk_first = 1;
        bank_ops[bank][start].walk_zone = zone;
      end
    endfunction

    //------------------------------------------------------------------------
    // recovery
    //------------------------------------------------------------------------

    function void queue_rcv_unit(log_unit unit, int last_beat);
      for (int beat = 0; beat <= last_beat; beat++) begin
        rcv_beat_t entry;
        entry.data = {unit.word[(4*beat+3) % UNIT_WORDS], unit.word[(4*beat+2) % UNIT_WORDS],
                      unit.word[(4*beat+1) % UNIT_WORDS], unit.word[(4*beat) % UNIT_WORDS]};
        entry.last = (beat == last_beat);
        rcv_queue.push_back(entry);
      end
    endfunction

    // the index and log after a replay
    function void apply_replay(replay_result result);
      reset_index_model();
      foreach (result.ops[i]) begin
        index_op_t op;
        op = new_op(result.ops[i].kind, -1);
        op.bucket = result.ops[i].hash[10:2];
        op.tag = result.ops[i].hash[22:11];
        op.offset = result.ops[i].offset;
        op.zone = result.ops[i].zone;
        if (op.kind == OP_SCRUB) for (int b = 0; b < 4; b++) lead_walk(b, records_queued, op.zone);
        if (op.kind == OP_UPDATE) begin
          bank_ops[result.ops[i].hash[1:0]].push_back(op);
          records_queued++;
        end else begin
          for (int b = 0; b < 4; b++) bank_ops[b].push_back(op);
        end
      end
      for (int b = 0; b < 4; b++) begin
        while (bank_ops[b].size() > 0) settled[b].apply(bank_ops[b].pop_front());
      end
      if (result.any_good) begin
        log.start(result.last_good_sequence + 1);
        log.restart_record(result.commit_valid, result.commit_crc, result.commit_id,
                           result.commit_end, result.commit_end_alt);
      end else if (log.open) begin
        // the position stays, and the RESTART record still opens what follows
        log.restart_record(result.commit_valid, result.commit_crc, result.commit_id,
                           result.commit_end, result.commit_end_alt);
      end
      set_durable(result.durable_valid, result.durable_end, result.durable_end_alt);
      settle_durable();
      if (result.commit_valid) begin
        last_commit_valid = 1;
        last_commit_id = result.commit_id;
      end
    endfunction

    function log_unit copy_unit(log_unit unit);
      log_unit copy;
      copy = new(unit.sequence_number);
      copy.word = unit.word;
      return copy;
    endfunction
  endclass

endpackage
