// ============================================================================
// tc_ref_pkg.sv
// Reference model of the tag cache and bench helpers
// ============================================================================

`timescale 1ns/1ps

package tc_ref_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  typedef bit [511:0] block_t;
  typedef bit [18:0]  index_t;
  typedef bit [15:0]  entry_t;

  localparam bit [1:0] OP_LOOKUP  = 2'd0;
  localparam bit [1:0] OP_UPDATE  = 2'd1;

  localparam bit [1:0] ERR_NONE   = 2'd0;
  localparam bit [1:0] ERR_RANGE  = 2'd1;
  localparam bit [1:0] ERR_OP     = 2'd2;
  localparam bit [1:0] ERR_PARITY = 2'd3;

  typedef struct packed {
    bit        hit;
    bit [1:0]  way;
    bit        dirty;
    bit        victim_valid;
    bit [10:0] victim_tag;
    bit [1:0]  error;
  } result_t;

  // ==========================================================================
  // Bench error count
  // ==========================================================================

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void tb_error(string message);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Bench random numbers
  // ==========================================================================

  // One generator for every process, so that a seed gives the same run in
  // every simulator.
  bit [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(int seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] urand();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Uniform in [low, high].
  function automatic int urange(int high, int low = 0);
    if (high <= low)
      return low;
    return low + int'(urand() % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Address fields
  // ==========================================================================

  function automatic index_t block_index(bit [51:0] address);
    return address[27:9];
  endfunction

  function automatic bit [2:0] set_of(bit [51:0] address);
    return address[8:6];
  endfunction

  function automatic bit [10:0] tag_of(bit [51:0] address);
    return address[38:28];
  endfunction

  function automatic bit [1:0] bank_of(index_t index);
    return index[1:0];
  endfunction

  function automatic bit [6:0] bank_set_of(index_t index);
    return index[8:2];
  endfunction

  function automatic bit [17:0] pair_of(index_t index);
    return index[18:1];
  endfunction

  function automatic index_t make_index(bit [9:0] block_tag, bit [6:0] bank_set, bit [1:0] bank);
    return {block_tag, bank_set, bank};
  endfunction

  function automatic bit [51:0] make_address(index_t index, bit [2:0] set, bit [10:0] tag,
                                             bit [5:0] offset = 6'd0);
    return {13'd0, tag, index, set, offset};
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  function automatic entry_t make_entry(bit [10:0] tag, bit valid, bit dirty, bit [1:0] age);
    entry_t entry;
    entry = {1'b0, age, dirty, valid, tag};
    entry[15] = ^entry[14:0];
    return entry;
  endfunction

  function automatic entry_t get_entry(block_t block, int set, int way);
    return block[(4 * set + way) * 16 +: 16];
  endfunction

  function automatic block_t put_entry(block_t block, int set, int way, entry_t entry);
    block[(4 * set + way) * 16 +: 16] = entry;
    return block;
  endfunction

  function automatic bit entry_tag_valid(entry_t entry);
    return entry[11];
  endfunction

  // ==========================================================================
  // Request decode
  // ==========================================================================

  // Range wins over op, and both are found before any state is read.
  function automatic bit [1:0] request_error(bit [1:0] op, bit [51:0] address);
    if (address[51:39] != 0)
      return ERR_RANGE;
    if (op > OP_UPDATE)
      return ERR_OP;
    return ERR_NONE;
  endfunction

  // ==========================================================================
  // Lookup and update of one set
  // ==========================================================================

  function automatic bit set_parity_bad(block_t block, int set);
    for (int way = 0; way < 4; way++)
      if (^get_entry(block, set, way) != 1'b0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic result_t lookup(block_t block, int set, bit [10:0] tag);
    result_t result;
    entry_t  entry;
    int      victim;
    int      oldest_age;

    result = '0;
    if (set_parity_bad(block, set)) begin
      result.error = ERR_PARITY;
      return result;
    end

    // Hit
    for (int way = 3; way >= 0; way--) begin
      entry = get_entry(block, set, way);
      if (entry[11] && entry[10:0] == tag) begin
        result.hit = 1'b1;
        result.way = 2'(way);
      end
    end
    if (result.hit) begin
      result.dirty = get_entry(block, set, result.way)[12];
      return result;
    end

    // Victim
    victim = -1;
    for (int way = 0; way < 4 && victim < 0; way++)
      if (!get_entry(block, set, way)[11])
        victim = way;
    if (victim < 0) begin
      victim = 0;
      oldest_age = -1;
      for (int way = 0; way < 4; way++) begin
        entry = get_entry(block, set, way);
        if (int'(entry[14:13]) > oldest_age) begin
          oldest_age = int'(entry[14:13]);
          victim = way;
        end
      end
    end
    entry = get_entry(block, set, victim);
    result.way = 2'(victim);
    result.dirty = entry[12];
    result.victim_valid = entry[11];
    result.victim_tag = entry[10:0];
    return result;
  endfunction

  function automatic block_t update(block_t block, int set, int way, bit [10:0] tag,
                                    bit valid, bit dirty);
    entry_t entry;
    bit [1:0] age;

    for (int other = 0; other < 4; other++) begin
      if (other == way)
        continue;
      entry = get_entry(block, set, other);
      if (!entry[11])
        continue;
      age = (entry[14:13] == 2'd3) ? 2'd3 : entry[14:13] + 2'd1;
      block = put_entry(block, set, other, make_entry(entry[10:0], 1'b1, entry[12], age));
    end
    return put_entry(block, set, way, make_entry(tag, valid, dirty, 2'd0));
  endfunction

  // ==========================================================================
  // Seeded content of untouched DRAM
  // ==========================================================================

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Tags within a set are kept distinct, so that a hit names one way.
  function automatic block_t seeded_block(bit [31:0] seed, index_t index);
    block_t     block;
    bit [31:0]  random;
    bit [10:0]  tags [4];
    bit         clash;

    block = '0;
    for (int set = 0; set < 8; set++) begin
      for (int way = 0; way < 4; way++) begin
        random = mix(seed ^ mix({index, 3'(set), 2'(way), 8'h5a}));
        tags[way] = random[10:0];
        do begin
          clash = 1'b0;
          for (int other = 0; other < way; other++)
            if (tags[other] == tags[way])
              clash = 1'b1;
          if (clash)
            tags[way] = tags[way] + 11'd1;
        end while (clash);
        block = put_entry(block, set, way,
                          make_entry(tags[way], random[13:12] != 2'd0, random[14], random[16:15]));
      end
    end
    return block;
  endfunction

  // ==========================================================================
  // Architectural state
  // ==========================================================================

  // The state of a tag block is its DRAM copy plus every accepted update since
  // the last core reset. Requests are applied in acceptance order, which is the
  // order in which they take effect for one block.
  class tc_ref_model;

    bit [31:0] seed;
    block_t    dram     [index_t];
    block_t    current  [index_t];
    block_t    versions [index_t][$];
    block_t    history  [index_t][$];

    // On-chip rows whose stored bits were flipped, keyed by index[8:0] for a
    // block-tag row and by {index, set} for an entry
    bit        bad_tag_row [bit [8:0]];
    bit        bad_entry   [bit [21:0]];

    function new(bit [31:0] seed_value);
      seed = seed_value;
    endfunction

    function block_t dram_read(index_t index);
      if (!dram.exists(index))
        dram[index] = seeded_block(seed, index);
      return dram[index];
    endfunction

    function block_t content(index_t index);
      if (current.exists(index))
        return current[index];
      return dram_read(index);
    endfunction

    function bit dirty(index_t index);
      return current.exists(index) && current[index] != dram_read(index);
    endfunction

    // Apply one accepted request and give its expected response.
    function result_t apply(bit [1:0] op, bit [51:0] address, bit [1:0] way,
                            bit entry_valid, bit entry_dirty);
      result_t result;
      block_t  block;
      index_t  index;

      result = '0;
      result.error = request_error(op, address);
      if (result.error != ERR_NONE)
        return result;

      index = block_index(address);
      if (bad_tag_row.exists(index[8:0]) || bad_entry.exists({index, set_of(address)})) begin
        result.error = ERR_PARITY;
        return result;
      end
      block = content(index);
      result = lookup(block, set_of(address), tag_of(address));
      if (result.error != ERR_NONE || op != OP_UPDATE)
        return result;

      if (!versions.exists(index))
        versions[index].push_back(block);
      if (!history.exists(index))
        history[index].push_back(block);
      block = update(block, set_of(address), way, tag_of(address), entry_valid, entry_dirty);
      current[index] = block;
      versions[index].push_back(block);
      history[index].push_back(block);
      if (history[index].size() > 64)
        void'(history[index].pop_front());
      return result;
    endfunction

    // A drain must carry a version that is no older than the last one drained.
    function bit drain(index_t index, block_t data);
      int     found;
      block_t history [$];

      found = -1;
      if (versions.exists(index)) begin
        history = versions[index];
        foreach (history[k])
          if (found < 0 && history[k] == data)
            found = k;
        if (found < 0)
          return 1'b0;
        repeat (found)
          void'(versions[index].pop_front());
      end else if (data != content(index)) begin
        return 1'b0;
      end
      dram[index] = data;
      return 1'b1;
    endfunction

    // For a wrong response: how many updates back the block last gave it.
    // The answer is -1 if no kept state of the block gives it.
    function int stale_by(bit [51:0] address, result_t seen);
      block_t states [$];
      index_t index;

      index = block_index(address);
      if (history.exists(index))
        states = history[index];
      else
        states.push_back(content(index));
      for (int k = states.size() - 1; k >= 0; k--)
        if (lookup(states[k], set_of(address), tag_of(address)) == seen)
          return states.size() - 1 - k;
      return -1;
    endfunction

    // For a wrong response: another block of the bank set that gives it.
    function string alias_of(bit [51:0] address, result_t seen);
      string  found;
      index_t index;

      index = block_index(address);
      found = "";
      foreach (dram[other])
        if (other != index && other[8:0] == index[8:0]
            && lookup(content(other), set_of(address), tag_of(address)) == seen)
          found = {found, $sformatf(" %05h", other)};
      return found;
    endfunction

    // A core reset loses every update that has not drained.
    function void core_reset();
      current.delete();
      versions.delete();
      history.delete();
      clear_upsets();
    endfunction

    // Soft errors in the on-chip copy. A flipped block-tag row fails every
    // block of its bank and bank set, and a flipped entry its own set.
    function void upset_tag_row(index_t index);
      bad_tag_row[index[8:0]] = 1'b1;
    endfunction

    function void upset_entry(index_t index, int set);
      bad_entry[{index, 3'(set)}] = 1'b1;
    endfunction

    // An invalidate or a core reset removes every flipped copy.
    function void clear_upsets();
      bad_tag_row.delete();
      bad_entry.delete();
    endfunction

    // Flip the parity bit of one entry in DRAM, for a block that is not on chip.
    function void corrupt(index_t index, int set, int way);
      block_t block;
      entry_t entry;

      block = dram_read(index);
      entry = get_entry(block, set, way);
      entry[15] = ~entry[15];
      dram[index] = put_entry(block, set, way, entry);
    endfunction

    // Tag of a valid way of the set, for a request meant to hit.
    function bit [10:0] valid_tag(index_t index, int set, int pick);
      block_t block;
      entry_t entry;

      block = content(index);
      for (int step = 0; step < 4; step++) begin
        entry = get_entry(block, set, (pick + step) % 4);
        if (entry[11])
          return entry[10:0];
      end
      return get_entry(block, set, pick % 4)[10:0] ^ 11'h400;
    endfunction

    // Way an update of this tag should write: the way that holds the tag, else
    // the victim. Writing elsewhere could leave two valid ways with one tag.
    function bit [1:0] update_way(index_t index, int set, bit [10:0] tag);
      block_t  block;
      result_t result;

      block = content(index);
      result = lookup(block, set, tag);
      return result.way;
    endfunction

    // Every block whose updates have not reached DRAM.
    function int undrained(ref index_t list[$]);
      list.delete();
      foreach (current[index])
        if (current[index] != dram_read(index))
          list.push_back(index);
      return list.size();
    endfunction

  endclass

endpackage
