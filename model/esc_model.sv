// Powassan-ESC reference model
`timescale 1ns / 1ps

package esc_model;

  localparam int BLOCKS = 4;
  localparam int TREES_PER_BLOCK = 64;
  localparam int NODE_MEMORIES = 3;
  localparam int LEAF_MEMORIES = 4;
  localparam int LEAVES_PER_MEMORY = 16;
  localparam int FEATURES = 64;
  localparam int LIST_LENGTH = 32;
  localparam int ENGINES = 8;
  localparam int RING_LATENCY = 10;
  localparam int RING_SPACING = 6;

  localparam logic [3:0] OP_SET_LOAD = 4'h1;
  localparam logic [3:0] OP_CLEAR_LOAD = 4'h2;
  localparam logic [3:0] OP_STATUS = 4'h3;
  localparam logic [3:0] OP_CLEAR_ERRORS = 4'h4;
  localparam logic [3:0] OP_BOUND = 4'h5;
  localparam logic [3:0] OP_NODE = 4'h8;
  localparam logic [3:0] OP_LEAF = 4'h9;

  localparam logic signed [23:0] BOUND_RESET = 24'sh7FFFFF;

  typedef logic [511:0] features_t;
  typedef logic [127:0] beat_t;
  typedef logic [27:0] node_row_t;
  typedef logic [255:0] leaf_row_t;
  typedef logic signed [23:0] score_t;
  typedef logic signed [15:0] leaf_t;

  typedef struct packed {
    score_t score;
    logic [15:0] id;
  } entry_t;

  typedef entry_t entry_queue_t [$];

  // Xorshift generator, so both simulators draw the same stimulus
  class Random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // Draw an integer from low to high inclusive
    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction

    function features_t features();
      features_t value;
      for (int word = 0; word < 16; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction

    function leaf_row_t leaf_row();
      leaf_row_t value;
      for (int word = 0; word < 8; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction
  endclass

  // Tree ensemble as the engines hold it
  class Model;
    node_row_t node [BLOCKS][NODE_MEMORIES][TREES_PER_BLOCK];
    leaf_row_t leaf [BLOCKS][LEAF_MEMORIES][TREES_PER_BLOCK];
    score_t bound [3];

    // Copy row by row through one flat index, which simulators do not unroll
    function Model clone();
      Model copy;
      int block;
      int memory;
      int row;
      copy = new();
      for (int index = 0; index < BLOCKS * LEAF_MEMORIES * TREES_PER_BLOCK; index++) begin
        block = index / (LEAF_MEMORIES * TREES_PER_BLOCK);
        memory = index / TREES_PER_BLOCK % LEAF_MEMORIES;
        row = index % TREES_PER_BLOCK;
        copy.leaf[block][memory][row] = leaf[block][memory][row];
        if (memory < NODE_MEMORIES)
          copy.node[block][memory][row] = node[block][memory][row];
      end
      for (int exit_block = 0; exit_block < 3; exit_block++)
        copy.bound[exit_block] = bound[exit_block];
      return copy;
    endfunction

    function void set_level(int block, int row, int level, int feature, int threshold);
      int memory;
      memory = level / 2;
      if (level % 2 == 0) begin
        node[block][memory][row][13:8] = 6'(feature);
        node[block][memory][row][7:0] = 8'(threshold);
      end else begin
        node[block][memory][row][27:22] = 6'(feature);
        node[block][memory][row][21:14] = 8'(threshold);
      end
    endfunction

    function void set_leaf(int block, int row, int index, leaf_t value);
      leaf[block][index / LEAVES_PER_MEMORY][row][16 * (index % LEAVES_PER_MEMORY) +: 16] = value;
    endfunction

    function leaf_t leaf_value(int block, int row, int index);
      leaf_row_t word;
      word = leaf[block][index / LEAVES_PER_MEMORY][row];
      return word[16 * (index % LEAVES_PER_MEMORY) +: 16];
    endfunction

    // Walk one oblivious tree, level 0 into bit 5
    function logic [5:0] leaf_index(features_t features, int block, int row);
      logic [5:0] index;
      node_row_t word;
      logic [5:0] feature_index;
      logic [7:0] threshold;
      logic [7:0] feature;
      for (int level = 0; level < 6; level++) begin
        word = node[block][level / 2][row];
        if (level % 2 == 0) begin
          feature_index = word[13:8];
          threshold = word[7:0];
        end else begin
          feature_index = word[27:22];
          threshold = word[21:14];
        end
        feature = features[8 * feature_index +: 8];
        index[5 - level] = feature > threshold;
      end
      return index;
    endfunction

    function score_t block_score(features_t features, int block);
      score_t sum;
      leaf_t value;
      sum = 0;
      for (int row = 0; row < TREES_PER_BLOCK; row++) begin
        value = leaf_value(block, row, int'(leaf_index(features, block, row)));
        sum = sum + score_t'(value);
      end
      return sum;
    endfunction

    // Score after blocks 0 to last
    function score_t partial_score(features_t features, int last);
      score_t sum;
      sum = 0;
      for (int block = 0; block <= last; block++)
        sum = sum + block_score(features, block);
      return sum;
    endfunction

    function score_t score(features_t features);
      return partial_score(features, BLOCKS - 1);
    endfunction

    function leaf_t largest_leaf(int block, int row);
      leaf_t best;
      best = leaf_value(block, row, 0);
      for (int index = 1; index < 64; index++)
        if (leaf_value(block, row, index) > best)
          best = leaf_value(block, row, index);
      return best;
    endfunction

    // Sum of each later tree's largest leaf
    function score_t true_bound(int exit_block);
      score_t sum;
      sum = 0;
      for (int block = exit_block + 1; block < BLOCKS; block++)
        for (int row = 0; row < TREES_PER_BLOCK; row++)
          sum = sum + score_t'(largest_leaf(block, row));
      return sum;
    endfunction

    function void set_true_bounds();
      for (int exit_block = 0; exit_block < 3; exit_block++)
        bound[exit_block] = true_bound(exit_block);
    endfunction

    function bit bounds_hold();
      for (int exit_block = 0; exit_block < 3; exit_block++)
        if (bound[exit_block] < true_bound(exit_block))
          return 0;
      return 1;
    endfunction
  endclass

  // Exit test of station b, widened to 25 bits so the reset bound cannot wrap
  function automatic bit exit_drops(score_t partial, score_t bound, score_t threshold);
    logic signed [24:0] reach;
    reach = partial + bound;
    return reach < threshold;
  endfunction

  function automatic bit ranks_before(entry_t first, entry_t second);
    if (first.score != second.score)
      return first.score > second.score;
    return first.id < second.id;
  endfunction

  // One query's list of 32, best first
  class TopList;
    entry_t entries [$];

    function void insert(score_t score, logic [15:0] id);
      entry_t entry;
      int position;
      entry.score = score;
      entry.id = id;
      position = entries.size();
      for (int index = 0; index < entries.size(); index++)
        if (ranks_before(entry, entries[index])) begin
          position = index;
          break;
        end
      entries.insert(position, entry);
      if (entries.size() > LIST_LENGTH)
        void'(entries.pop_back());
    endfunction

    function bit full();
      return entries.size() == LIST_LENGTH;
    endfunction

    function score_t threshold();
      return entries[LIST_LENGTH - 1].score;
    endfunction
  endclass

  function automatic logic [47:0] north_record(score_t score, logic [15:0] id, int rank, bit tag, bit last);
    return {score, id, 5'(rank), tag, last, 1'b0};
  endfunction

  function automatic beat_t feature_beat(features_t features, int beat);
    return features[128 * beat +: 128];
  endfunction

  // Ring words
  function automatic logic [31:0] command_word(logic [3:0] opcode);
    return {opcode, 28'h0};
  endfunction

  function automatic logic [31:0] bound_word(int exit_block, score_t value);
    return {OP_BOUND, 2'b00, 2'(exit_block), value};
  endfunction

  function automatic logic [31:0] row_header(logic [3:0] opcode, int pair, int memory, int row, bit reject);
    return {opcode, 4'(2 * pair), 2'(memory), 6'(row), reject, 15'h0};
  endfunction

  // Header as it leaves the north node, after eight engines have counted hop down
  function automatic logic [31:0] row_header_out(logic [31:0] header, bit rejected);
    logic [31:0] word;
    word = header;
    word[27:24] = header[27:24] - 4'd8;
    word[15] = header[15] | rejected;
    return word;
  endfunction

  // STATUS word as it leaves the north node, engine 0 being P0W
  function automatic logic [31:0] status_word(bit drained, bit load, logic [7:0] engine_errors, bit south_error);
    logic [31:0] word;
    word = {OP_STATUS, 28'h0};
    word[10] = drained;
    word[9] = load;
    for (int engine = 0; engine < ENGINES; engine++)
      word[8 - engine] = engine_errors[engine];
    word[0] = south_error;
    return word;
  endfunction

endpackage
