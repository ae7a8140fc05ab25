// Testbench classes
`timescale 1ns / 1ps

package esc_bench;
  import esc_model::*;

  // South node decisions
  localparam int ACCEPT = 0;
  localparam int REJECT = 1;
  localparam int EITHER = 2;

  // Frame kinds
  localparam int FRAME_COMMAND = 0;
  localparam int FRAME_BOUND = 1;
  localparam int FRAME_NODE = 2;
  localparam int FRAME_LEAF = 3;
  localparam int FRAME_PAUSE = 4;

  // Write outcomes
  localparam int LANDED = 0;
  localparam int REJECTED = 1;
  localparam int DROPPED = 2;
  localparam int UNSURE = 3;

  // Expected drained bit of a STATUS word
  localparam int DRAINED_LOW = 0;
  localparam int DRAINED_HIGH = 1;
  localparam int DRAINED_ANY = 2;

  localparam logic [31:0] STATUS_LOST = 32'hFFFF_FFFF;

  // North receiver behaviour
  localparam int NORTH_ALWAYS = 0;
  localparam int NORTH_RANDOM = 1;
  localparam int NORTH_HOLD = 2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Reset rules
  localparam int CORE_RESET_CYCLES = 100;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_WORD = 4;
  localparam int LOAD_SET_RING_CYCLES = 16;

  // Core cycles from the first clk edge after load enable is set in the north node to the last first
  // beat that the port may take: a synchronizer stage and one for a late edge, four to the south band,
  // one for south_ready and one for the transfer
  localparam int LOAD_CORE_CYCLES = 8;

  // Window around a document in which STATUS must not read drained. It opens 10 clk cycles after the
  // first beat, which the increment needs to reach the list, plus 3 ring cycles for the north node's
  // synchronizer and output register, and closes at the earliest drop, 70 clk cycles after the last beat.
  localparam int FLIGHT_START_CYCLES = 10;
  localparam int FLIGHT_SYNC_RING_CYCLES = 3;
  localparam int FLIGHT_END = 70;

  // Documents of the other tag sent ahead of A in a latency round, and their spacing in cycles. Spaced
  // 12 cycles apart, no engine gets more than one per 12 cycles, which its two exit buffers, each held
  // 20 cycles by a survivor, serve without a wait, and the first still holds its lane when A is taken.
  localparam int LATENCY_AHEAD = 5;
  localparam int AHEAD_SPACING = 12;

  // Trees that send every document to leaf memory 0, in every pair of the base model
  localparam int FUNNEL_ROWS [6] = '{5, 7, 9, 11, 12, 13};

  // Reset kinds of a sweep round
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // Row outcomes that a sweep round allows
  localparam int ROW_KEPT = 0;
  localparam int ROW_WRITTEN = 1;
  localparam int ROW_EITHER = 2;

  // Survivor queue rounds, one character a document offered back to back: s survives every exit
  // test, 0 to 2 name the exit block that drops it. A survivor and then a drop on one engine free both
  // exit buffers in the same cycle, so the two lanes waiting behind them reach the station together.
  localparam string QUEUE_PLANS [3] = '{"ssssssssssssss", "s1ssssssssss", "s2ssssssssss"};

  // Core reset windows, in ring cycles from the ring edge at which the south node takes the last word.
  // Each is a span of time, so the bench turns it into clk cycles from both periods.
  // Both engines of pair 0 finish a row hand-off, acknowledge low in the ring, within 7 ring cycles of
  // the last word at clk periods of 0.909 to 1.25 ns. Pair 3's hand-off starts six ring cycles later.
  localparam real PAIR0_HANDOFF_TO = 9.0;
  localparam real PAIR3_HANDOFF_FROM = 5.2;
  localparam real PAIR3_HANDOFF_TO = 14.4;
  // The BOUND hand-off in the south node, which ends within 6 ring cycles of the word, and the time a
  // BOUND or row may still be waiting there
  localparam real BOUND_HANDOFF_RING = 8.0;
  localparam real HANDOFF_PENDING_RING = 12.0;
  // Load enable from the south node to the north node and across into the core
  localparam real LOAD_CROSSING_FROM = 8.0;
  localparam real LOAD_CROSSING_TO = 12.4;
  // Drained rising in the core after SET_LOAD and crossing back into the south node
  localparam real DRAINED_CROSSING_FROM = 10.0;
  localparam real DRAINED_CROSSING_TO = 18.0;

  // Core cycles from load enable clear in the core to drained low there, with one to spare
  localparam int DRAINED_FALL_CYCLES = 6;

  // Hand-off sweeps use the funnel trees from this row on, and decode up to 12 rounds with one document
  localparam int HANDOFF_FIRST_ROW = 14;
  localparam int BATCH_ROUNDS = 12;
  localparam int MEASURE_DOCUMENTS = 10;

  typedef struct {
    bit valid;
    logic [31:0] word;
    logic [31:0] mask;
    bit optional;
    bit may_lose;
    int serial;
  } ring_expect_t;

  class Document;
    features_t features;
    logic [15:0] id;
    bit tag;
    bit last;
    score_t score;
    bit expect_drop;
    bit lost;
    bit measure;
    int serial;
    int beats_taken;
    longint first_cycle;
  endclass

  typedef Document document_queue_t [$];

  // One reset round of a hand-off sweep
  class SweepRound;
    int kind;
    int pair;
    int row;
    int offset;
    int lead;
    int allowed;
    int sign;
    leaf_row_t old_row;
    leaf_row_t new_row;
  endclass

  class Query;
    bit tag;
    int serial;
    longint first_record_cycle = -1;
    Document documents [$];

    // List as the north edge must stream it
    function entry_queue_t expected();
      TopList list;
      list = new();
      foreach (documents[index])
        if (!documents[index].expect_drop)
          list.insert(documents[index].score, documents[index].id);
      return list.entries;
    endfunction
  endclass

  class SouthBeat;
    beat_t data;
    bit first;
    logic [15:0] id;
    bit tag;
    bit last;
    Document document;
    int index;
    int idle_before;
  endclass

  class RingFrame;
    int kind;
    logic [31:0] words [$];
    int gap;
    bit exact;
    int pair;
    int slot;
    int row;
    int exit_block;
    leaf_row_t data;
    score_t value;
    int serial = -1;
    int outcome = LANDED;
    longint end_cycle;
    longint end_core_cycle;
    bit sent;
  endclass

  // Documents and BOUND of a threshold-reach round
  class ReachSet;
    features_t best;
    features_t low;
    features_t fills [$];
    score_t old_threshold;
    Model next;
  endclass

  // Stimulus, checks and tests of the top level
  class Bench;
    virtual esc_bench_if vif;
    real clk_period;
    real ring_period = 5.0;
    real ring_phase = 0.3;

    // Run state
    string test_name = "workload";
    int seed = 1;
    real watchdog_us = 400.0;
    Random rng;
    Model hw;
    int errors = 0;
    bit jitter_inputs = 1'b0;

    // Row contents that a reset or an unsure write left unknown
    bit node_unsure [BLOCKS][NODE_MEMORIES][TREES_PER_BLOCK];
    bit leaf_unsure [BLOCKS][LEAF_MEMORIES][TREES_PER_BLOCK];
    bit bound_unsure [3];
    int unsure_rows = 0;
    bit bounds_dirty = 1'b1;
    bit bounds_safe = 1'b1;
    bit probe_mode = 1'b0;
    bit allow_unsafe = 1'b0;

    // South port state
    SouthBeat south_queue [$];
    SouthBeat south_offer;
    int south_wait = 0;
    logic south_ready_seen = 1'b0;
    bit south_valid_driven = 1'b0;
    bit ready_unknown = 1'b0;
    bit scan_reported = 1'b0;
    bit north_ready_driven = 1'b0;
    int jitter_percent = 12;
    int beat_gap_percent = 0;
    int beat_gap_max = 0;
    int document_gap_percent = 0;
    int document_gap_max = 0;
    int document_serial = 0;
    int orphans_taken = 0;
    longint first_beats [$];
    longint last_first_beat = -1000;
    longint flight_from = NEVER;
    longint flight_to = -1;
    Document flight_document;
    Document partial_document;
    Document waiting_document;
    int beats_past_wait = 0;
    Query open_query [2];
    Query pending [2][$];
    bit tag_busy [2];
    int query_serial = 0;

    // Last cycles in which a control output was unknown, -1 for never
    longint south_ready_unknown_cycle = -1;
    longint north_valid_unknown_cycle = -1;
    longint ring_valid_unknown_cycle = -1;

    // Core reset bookkeeping
    bit core_window = 1'b1;
    longint core_fall_cycle = 0;
    longint core_release_cycle = 0;
    longint lost_from = NEVER;
    longint lost_to = NEVER;
    longint ready_low_from = 3;
    longint ready_low_to = NEVER;

    // Load enable as the core must see it
    bit core_load_blocked = 1'b0;
    longint load_blocked_from = NEVER;

    // North port state
    int north_mode = NORTH_ALWAYS;
    int north_percent = 100;
    logic north_valid_seen = 1'b0;
    logic [47:0] north_data_seen = '0;
    Query stream;
    entry_queue_t stream_entries;
    int stream_rank = 0;
    score_t measure_score;
    int lists_streamed = 0;
    int records_taken = 0;
    longint north_ignore_to = -1;
    longint north_low_from = 8;
    longint north_low_to = NEVER;

    // Ring state, as each node must hold it
    ring_expect_t ring_expect [longint];
    RingFrame ring_queue [$];
    RingFrame ring_frame;
    RingFrame recent_frames [$];
    int ring_word = 0;
    int ring_gap = 0;
    longint ring_start_cycle = NEVER;
    longint ring_fall_cycle = 0;
    longint ring_release_cycle = 0;
    bit ring_checks = 1'b0;
    longint ring_check_from = NEVER;
    int ring_early_cycles = 0;
    int early_words_lost = 0;
    bit ring_load = 1'b1;
    bit ring_load_was_clear = 1'b0;
    longint set_load_cycle = -1000;
    longint clear_load_cycle = -1000;
    bit south_error = 1'b0;
    bit south_error_known = 1'b1;
    bit [7:0] engine_error = '0;
    bit [7:0] engine_error_known = '1;
    longint pair_end [4];
    int pair_state [4];
    longint bound_last = -1000;
    int bound_state = LANDED;
    int drained_known = DRAINED_ANY;
    longint drained_after = 0;
    int status_serial = 0;
    logic [31:0] status_result [int];
    longint status_sent [int];

    // Report a mismatch
    function void fail(string message);
      errors++;
      if (errors == 1)
        $display("BENCH FAIL");
      if (errors <= 40) begin
        $display("MISMATCH at %0.3f ns: %s", vif.clk_edge_time, message);
        $error("%s", message);
      end
    endfunction

    // Decode a record for messages
    function string record_text(logic [47:0] record);
      return $sformatf("score %0d id 0x%04h rank %0d tag %0d last %0d spare %0d",
                       $signed(record[47:24]), record[23:8], record[7:3], record[2], record[1], record[0]);
    endfunction

    // Row bookkeeping
    function void set_row(int pair, int slot, int row, leaf_row_t data);
      if (slot < NODE_MEMORIES)
        hw.node[pair][slot][row] = data[27:0];
      else
        hw.leaf[pair][slot - NODE_MEMORIES][row] = data;
      bounds_dirty = 1'b1;
    endfunction

    function leaf_row_t model_row(Model model, int pair, int slot, int row);
      if (slot < NODE_MEMORIES)
        return leaf_row_t'(model.node[pair][slot][row]);
      return model.leaf[pair][slot - NODE_MEMORIES][row];
    endfunction

    function bit row_unsure(int pair, int slot, int row);
      if (slot < NODE_MEMORIES)
        return node_unsure[pair][slot][row];
      return leaf_unsure[pair][slot - NODE_MEMORIES][row];
    endfunction

    function void mark_row(int pair, int slot, int row, bit unsure);
      if (row_unsure(pair, slot, row) == unsure)
        return;
      if (slot < NODE_MEMORIES)
        node_unsure[pair][slot][row] = unsure;
      else
        leaf_unsure[pair][slot - NODE_MEMORIES][row] = unsure;
      unsure_rows += unsure ? 1 : -1;
    endfunction

    // Check BOUND against the rows held, computed again only after a change
    function bit bounds_hold_now();
      if (bounds_dirty) begin
        bounds_safe = hw.bounds_hold();
        bounds_dirty = 1'b0;
      end
      return bounds_safe;
    endfunction

    // Ring frames
    function RingFrame command_frame(logic [3:0] opcode);
      RingFrame frame;
      frame = new();
      frame.kind = FRAME_COMMAND;
      frame.words.push_back(command_word(opcode));
      return frame;
    endfunction

    function RingFrame word_frame(logic [31:0] word);
      RingFrame frame;
      frame = new();
      frame.kind = FRAME_COMMAND;
      frame.words.push_back(word);
      return frame;
    endfunction

    function RingFrame pause_frame(int cycles);
      RingFrame frame;
      frame = new();
      frame.kind = FRAME_PAUSE;
      frame.gap = cycles;
      frame.exact = 1'b1;
      return frame;
    endfunction

    function RingFrame row_frame(int pair, int slot, int row, leaf_row_t data);
      RingFrame frame;
      frame = new();
      frame.pair = pair;
      frame.slot = slot;
      frame.row = row;
      frame.data = data;
      if (slot < NODE_MEMORIES) begin
        frame.kind = FRAME_NODE;
        frame.words.push_back(row_header(OP_NODE, pair, slot, row, 1'b0));
        frame.words.push_back({4'h0, data[27:0]});
      end else begin
        frame.kind = FRAME_LEAF;
        frame.words.push_back(row_header(OP_LEAF, pair, slot - NODE_MEMORIES, row, 1'b0));
        for (int word = 0; word < 8; word++)
          frame.words.push_back(data[32 * word +: 32]);
      end
      return frame;
    endfunction

    function RingFrame bound_frame(int exit_block, score_t value);
      RingFrame frame;
      frame = new();
      frame.kind = FRAME_BOUND;
      frame.exit_block = exit_block;
      frame.value = value;
      frame.words.push_back(bound_word(exit_block, value));
      return frame;
    endfunction

    // Decide what the south node must do with a write, from what the bench knows of drained.
    // Within 10 ring cycles of SET_LOAD after a clear spell the core cannot yet be drained.
    function int south_decision();
      if (!ring_load)
        return REJECT;
      if (core_window)
        return EITHER;
      if (drained_known == DRAINED_HIGH)
        return ACCEPT;
      if (drained_known == DRAINED_LOW && ring_load_was_clear && vif.ring_cycle - set_load_cycle <= 10)
        return REJECT;
      return EITHER;
    endfunction

    function void south_error_event(int decision);
      if (decision == REJECT) begin
        south_error = 1'b1;
        south_error_known = 1'b1;
      end else if (decision == EITHER && !(south_error_known && south_error)) begin
        south_error_known = 1'b0;
      end
    endfunction

    // Give the drained bit a STATUS word must carry, where the bench can know it
    function int drained_guess();
      if (core_window)
        return DRAINED_ANY;
      // Behind CLEAR_LOAD, allow the north node's synchronizer, a ring cycle to spare and the core's cycles
      if (!ring_load && vif.ring_cycle - clear_load_cycle >= 3 + ring_ceil(DRAINED_FALL_CYCLES * clk_period))
        return DRAINED_LOW;
      if (ring_load && ring_load_was_clear && vif.ring_cycle - set_load_cycle <= 2)
        return DRAINED_LOW;
      // A first beat this recent is still in flight when the word passes the north node
      if (partial_document != null || vif.core_cycle - last_first_beat <= FLIGHT_END - clk_ceil(RING_LATENCY * ring_period))
        return DRAINED_LOW;
      return DRAINED_ANY;
    endfunction

    // Apply a header to the ring state and give the word that must leave ten cycles later
    function ring_expect_t ring_header(RingFrame frame, ring_expect_t entry);
      logic [3:0] opcode;
      int decision;
      int pair;
      int drained;
      opcode = frame.words[0][31:28];
      entry.valid = 1'b1;
      entry.word = frame.words[0];
      entry.mask = '1;
      case (frame.kind)
        FRAME_COMMAND: begin
          if (opcode == OP_SET_LOAD) begin
            ring_load_was_clear = !ring_load;
            if (!ring_load) begin
              set_load_cycle = vif.ring_cycle;
              drained_known = DRAINED_LOW;
            end
            ring_load = 1'b1;
          end else if (opcode == OP_CLEAR_LOAD) begin
            ring_load = 1'b0;
            clear_load_cycle = vif.ring_cycle;
            drained_known = DRAINED_LOW;
            core_load_blocked = 1'b0;
            load_blocked_from = NEVER;
          end else if (opcode == OP_CLEAR_ERRORS) begin
            south_error = 1'b0;
            south_error_known = 1'b1;
            engine_error = '0;
            engine_error_known = '1;
          end else if (opcode == OP_STATUS) begin
            drained = drained_guess();
            entry.word = status_word(drained == DRAINED_HIGH, ring_load, engine_error, south_error);
            if (drained == DRAINED_ANY)
              entry.mask[10] = 1'b0;
            for (int engine = 0; engine < ENGINES; engine++)
              if (!engine_error_known[engine])
                entry.mask[8 - engine] = 1'b0;
            if (!south_error_known)
              entry.mask[0] = 1'b0;
            entry.serial = frame.serial;
            status_sent[frame.serial] = vif.ring_cycle;
          end
        end
        FRAME_BOUND: begin
          decision = south_decision();
          south_error_event(decision);
          if (decision == REJECT) begin
            frame.outcome = REJECTED;
          end else if (vif.ring_cycle - bound_last < RING_SPACING) begin
            if (bound_state == LANDED && decision == ACCEPT) begin
              frame.outcome = DROPPED;
              south_error_event(REJECT);
            end else begin
              frame.outcome = UNSURE;
              south_error_event(EITHER);
            end
          end else begin
            frame.outcome = decision == ACCEPT ? LANDED : UNSURE;
          end
          bound_last = vif.ring_cycle;
          bound_state = frame.outcome;
          if (frame.outcome != LANDED)
            entry.mask = 32'hF000_0000;
        end
        FRAME_NODE, FRAME_LEAF: begin
          pair = frame.pair;
          decision = south_decision();
          south_error_event(decision);
          if (decision == REJECT) begin
            frame.outcome = REJECTED;
            if (vif.ring_cycle - pair_end[pair] < RING_SPACING)
              engine_error_known[2 * pair +: 2] = 2'b00;
          end else if (vif.ring_cycle - pair_end[pair] < RING_SPACING) begin
            if (pair_state[pair] == LANDED && decision == ACCEPT) begin
              frame.outcome = DROPPED;
              engine_error[2 * pair +: 2] = 2'b11;
            end else begin
              frame.outcome = UNSURE;
              engine_error_known[2 * pair +: 2] = 2'b00;
            end
          end else begin
            frame.outcome = decision == ACCEPT ? LANDED : UNSURE;
          end
          entry.word = row_header_out(frame.words[0], decision == REJECT);
          if (decision == EITHER || frame.outcome == DROPPED || frame.outcome == UNSURE)
            entry.mask[15] = 1'b0;
        end
        default: ;
      endcase
      return entry;
    endfunction

    // Settle a frame once its last word has been sent
    function void ring_frame_end(RingFrame frame);
      frame.end_cycle = vif.ring_cycle;
      frame.end_core_cycle = vif.core_cycle;
      frame.sent = 1'b1;
      if (frame.kind == FRAME_NODE || frame.kind == FRAME_LEAF) begin
        pair_end[frame.pair] = vif.ring_cycle;
        // A row that reaches a core in reset replaces any earlier row of that pair still waiting there
        if (core_window && (frame.outcome == LANDED || frame.outcome == UNSURE))
          foreach (recent_frames[index])
            if (recent_frames[index].pair == frame.pair && recent_frames[index].kind != FRAME_BOUND
                && recent_frames[index].outcome == LANDED
                && recent_frames[index].end_core_cycle >= core_fall_cycle - clk_ceil(HANDOFF_PENDING_RING * ring_period))
              mark_row(frame.pair, recent_frames[index].slot, recent_frames[index].row, 1'b1);
        pair_state[frame.pair] = frame.outcome;
        if (frame.outcome == LANDED) begin
          set_row(frame.pair, frame.slot, frame.row, frame.data);
          mark_row(frame.pair, frame.slot, frame.row, 1'b0);
        end else if (frame.outcome == UNSURE) begin
          mark_row(frame.pair, frame.slot, frame.row, 1'b1);
        end
      end else if (frame.kind == FRAME_BOUND) begin
        if (frame.outcome == LANDED && core_window)
          frame.outcome = UNSURE;
        if (frame.outcome == LANDED) begin
          hw.bound[frame.exit_block] = frame.value;
          bound_unsure[frame.exit_block] = 1'b0;
          bounds_dirty = 1'b1;
        end else if (frame.outcome == UNSURE) begin
          bound_unsure[frame.exit_block] = 1'b1;
        end
      end
      if (frame.kind != FRAME_COMMAND && frame.kind != FRAME_PAUSE) begin
        recent_frames.push_back(frame);
        if (recent_frames.size() > 64)
          void'(recent_frames.pop_front());
      end
    endfunction

    // Give the idle cycles a write needs after the previous write of its pair or the previous BOUND
    function int spacing_needed(RingFrame frame);
      longint earliest;
      earliest = vif.ring_cycle;
      if (frame.kind == FRAME_NODE || frame.kind == FRAME_LEAF)
        earliest = pair_end[frame.pair] + RING_SPACING;
      else if (frame.kind == FRAME_BOUND)
        earliest = bound_last + RING_SPACING;
      return earliest > vif.ring_cycle ? int'(earliest - vif.ring_cycle) : 0;
    endfunction

    // Drive one ring cycle and record what must leave ten cycles later
    function void ring_drive();
      ring_expect_t entry;
      logic [31:0] noise;
      bit sent;
      entry.valid = 1'b0;
      entry.word = '0;
      entry.mask = '0;
      entry.optional = 1'b0;
      entry.may_lose = 1'b0;
      entry.serial = -1;
      noise = rng.next();
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = noise;
      sent = 1'b0;
      while (vif.ring_rst_n === 1'b1 && vif.ring_cycle >= ring_start_cycle - ring_early_cycles && !sent) begin
        if (ring_frame == null) begin
          if (ring_queue.size() == 0)
            break;
          ring_frame = ring_queue.pop_front();
          ring_word = 0;
          ring_gap = ring_frame.gap;
          if (!ring_frame.exact && spacing_needed(ring_frame) > ring_gap)
            ring_gap = spacing_needed(ring_frame);
        end
        if (ring_gap > 0) begin
          ring_gap--;
          if (ring_gap == 0 && ring_frame.words.size() == 0)
            ring_frame = null;
          break;
        end
        if (ring_frame.words.size() == 0) begin
          ring_frame = null;
          continue;
        end
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data = ring_frame.words[ring_word];
        entry.valid = 1'b1;
        entry.word = vif.ring_in_data;
        entry.mask = '1;
        if (ring_word == 0)
          entry = ring_header(ring_frame, entry);
        entry.may_lose = vif.ring_cycle < ring_start_cycle;
        ring_word++;
        if (ring_word == ring_frame.words.size()) begin
          ring_frame_end(ring_frame);
          ring_frame = null;
        end
        sent = 1'b1;
      end
      ring_expect[vif.ring_cycle] = entry;
    endfunction

    // Compare ring_out with the word sent ten cycles before
    function void ring_check();
      longint key;
      ring_expect_t entry;
      key = vif.ring_cycle - RING_LATENCY;
      if (!ring_expect.exists(key))
        return;
      entry = ring_expect[key];
      ring_expect.delete(key);
      if (!ring_checks || key < ring_check_from || entry.optional || (entry.may_lose && vif.ring_out_valid === 1'b0)) begin
        if (entry.serial >= 0)
          status_result[entry.serial] = STATUS_LOST;
        if (entry.may_lose)
          early_words_lost++;
        return;
      end
      if (vif.ring_out_valid !== entry.valid) begin
        fail($sformatf("ring_out_valid %b, expected %b for the word sent in ring cycle %0d", vif.ring_out_valid, entry.valid, key));
      end else if (entry.valid && (((vif.ring_out_data ^ entry.word) & entry.mask) != 0 || $isunknown(vif.ring_out_data & entry.mask))) begin
        fail($sformatf("ring_out_data 0x%08h, expected 0x%08h under mask 0x%08h (sent in ring cycle %0d)",
                       vif.ring_out_data, entry.word, entry.mask, key));
      end
      if (entry.serial >= 0) begin
        status_result[entry.serial] = vif.ring_out_data;
        status_returned(entry.serial, vif.ring_out_data);
      end
    endfunction

    // Learn from a returned STATUS word
    function void status_returned(int serial, logic [31:0] word);
      longint sent_cycle;
      sent_cycle = status_sent[serial];
      status_sent.delete(serial);
      if (word[9] === 1'b1 && ring_load)
        block_documents(load_reaches_port(0.0));
      if (word[10] !== 1'b1)
        return;
      if (!core_window && ring_load && sent_cycle > clear_load_cycle && sent_cycle >= drained_after)
        drained_known = DRAINED_HIGH;
      if (core_window)
        return;
      if (vif.core_cycle >= flight_from && vif.core_cycle <= flight_to)
        fail($sformatf("STATUS read drained in cycle %0d while document %0d is in flight (%0d of 4 beats taken, window %0d to %0d)",
                       vif.core_cycle, flight_document.serial, flight_document.beats_taken, flight_from, flight_to));
    endfunction

    // Sample and drive the ring on the falling edge, half a cycle from any ring register change
    task ring_port();
      bit reported;
      reported = 1'b0;
      forever begin
        @(negedge vif.ring_clk);
        if ($isunknown(vif.ring_out_valid))
          ring_valid_unknown_cycle = vif.ring_cycle;
        // The reset takes 12 ring cycles to reach the north node, whose output register then resets
        if (vif.ring_cycle > ring_fall_cycle + RING_LATENCY + 3 && $isunknown(vif.ring_out_valid) && !reported) begin
          fail($sformatf("ring_out_valid unknown %0d ring cycles after ring_rst_n fell", vif.ring_cycle - ring_fall_cycle));
          reported = 1'b1;
        end
        ring_check();
        ring_drive();
      end
    endtask

    // South port
    // Leave the rest of a lost document as stray beats, which the port must discard
    function void orphan_rest(Document document);
      if (south_offer != null && south_offer.document == document)
        south_offer.document = null;
      foreach (south_queue[index])
        if (south_queue[index].document == document)
          south_queue[index].document = null;
    endfunction

    function int flight_start();
      return FLIGHT_START_CYCLES + clk_ceil(FLIGHT_SYNC_RING_CYCLES * ring_period);
    endfunction

    // Score a document as it is taken and file it under its query
    function void first_beat_taken(Document document);
      if (core_load_blocked && vif.core_cycle >= load_blocked_from)
        fail($sformatf("document %0d taken at cycle %0d, while load enable is set", document.serial, vif.core_cycle));
      if (unsure_rows > 0)
        fail($sformatf("bench fault: document %0d taken with %0d rows of unknown content", document.serial, unsure_rows));
      if (!probe_mode && !allow_unsafe && !bounds_hold_now())
        fail($sformatf("bench fault: document %0d taken with BOUND below the true bound", document.serial));
      document.score = hw.score(document.features);
      last_first_beat = vif.core_cycle;
      document.first_cycle = vif.core_cycle;
      if (vif.core_cycle + flight_start() > flight_to)
        flight_from = vif.core_cycle + flight_start();
      flight_to = NEVER;
      flight_document = document;
      first_beats.push_back(vif.core_cycle);
      partial_document = document;
      if (tag_busy[document.tag]) begin
        waiting_document = document;
        beats_past_wait = 0;
      end
      if (open_query[document.tag] == null) begin
        open_query[document.tag] = new();
        open_query[document.tag].tag = document.tag;
        open_query[document.tag].serial = query_serial++;
      end
      open_query[document.tag].documents.push_back(document);
      if (document.last) begin
        pending[document.tag].push_back(open_query[document.tag]);
        open_query[document.tag] = null;
        tag_busy[document.tag] = 1'b1;
      end
    endfunction

    // Account for a beat taken at the south port
    function void south_take(SouthBeat beat);
      Document document;
      document = beat.document;
      if (waiting_document != null) begin
        beats_past_wait++;
        if (beats_past_wait > 1)
          fail($sformatf("beat taken while the first beat of document %0d waits on busy tag %0d",
                         waiting_document.serial, waiting_document.tag));
      end
      if (document == null) begin
        orphans_taken++;
        return;
      end
      if (vif.core_cycle >= lost_from && vif.core_cycle <= lost_to) begin
        document.lost = 1'b1;
        orphan_rest(document);
        return;
      end
      document.beats_taken++;
      if (beat.index == 0)
        first_beat_taken(document);
      else if (beat.index == 3 && partial_document == document) begin
        partial_document = null;
        flight_to = vif.core_cycle + FLIGHT_END;
      end
    endfunction

    // Check south_ready through and after a core reset
    function void south_check();
      if (vif.core_cycle < 4)
        return;
      if (vif.core_cycle >= ready_low_from && vif.core_cycle <= ready_low_to) begin
        if (vif.south_ready !== 1'b0)
          fail($sformatf("south_ready %b in reset or within 16 cycles of its release", vif.south_ready));
      end else if ($isunknown(vif.south_ready)) begin
        if (!ready_unknown)
          fail($sformatf("south_ready unknown %0d cycles after the core reset ended", vif.core_cycle - core_release_cycle));
        ready_unknown = 1'b1;
      end else if (ready_unknown) begin
        $display("  south_ready known again %0d cycles after the core reset ended", vif.core_cycle - core_release_cycle);
        ready_unknown = 1'b0;
      end
    endfunction

    // Check that the scan outputs stay low in functional mode
    function void scan_check();
      if (vif.scan_en === 1'b0 && vif.scan_out !== '0 && !scan_reported) begin
        fail($sformatf("scan_out 0x%05h with scan_en low", vif.scan_out));
        scan_reported = 1'b1;
      end
    endfunction

    function void south_drive();
      south_valid_driven = south_offer != null && south_wait == 0;
      if (south_valid_driven) begin
        vif.south_valid = 1'b1;
        vif.south_first = south_offer.first;
        vif.south_data = south_offer.data;
        vif.south_id = south_offer.id;
        vif.south_tag = south_offer.tag;
        vif.south_last = south_offer.last;
      end else begin
        vif.south_valid = 1'b0;
        if (south_offer != null)
          south_wait--;
      end
    endfunction

    function void south_scramble();
      vif.south_valid = rng.chance(50);
      vif.south_first = rng.chance(50);
      vif.south_tag = rng.chance(50);
      vif.south_last = rng.chance(50);
      vif.south_id = 16'(rng.next());
      vif.south_data = {rng.next(), rng.next(), rng.next(), rng.next()};
    endfunction

    // Settle both core-side handshakes of the rising edge just passed, then sample and drive
    task core_port();
      bit held;
      logic [47:0] held_data;
      forever begin
        @(negedge vif.clk);
        if (south_valid_driven && south_ready_seen === 1'b1 && south_offer != null) begin
          south_take(south_offer);
          south_offer = null;
        end
        held = north_valid_seen === 1'b1 && !north_ready_driven;
        held_data = north_data_seen;
        if (north_valid_seen === 1'b1 && north_ready_driven)
          north_take(north_data_seen);
        // Take no handshake before the interface defines the outputs at
        // power-up: south_ready from the fourth cycle, north_valid from the eighth
        south_ready_seen = vif.core_cycle < 4 ? 1'b0 : vif.south_ready;
        if ($isunknown(vif.south_ready))
          south_ready_unknown_cycle = vif.core_cycle;
        if ($isunknown(vif.north_valid))
          north_valid_unknown_cycle = vif.core_cycle;
        north_valid_seen = vif.core_cycle < 8 ? 1'b0 : vif.north_valid;
        north_data_seen = vif.north_data;
        south_check();
        north_check(held, held_data);
        scan_check();
        if (south_offer == null && south_queue.size() > 0) begin
          south_offer = south_queue.pop_front();
          south_wait = south_offer.idle_before;
        end
        south_drive();
        north_drive();
      end
    endtask

    // Move the inputs between edges now and then, which a combinational path to an output would show
    task jitter_port();
      forever begin
        @(posedge vif.clk);
        if (jitter_inputs && rng.chance(jitter_percent)) begin
          #(clk_period * 0.25);
          south_scramble();
          vif.north_ready = rng.chance(50);
          vif.scan_in = 18'(rng.next());
          // Never write at a ring_clk edge itself, where the ring registers may
          // take the new value in the same time step
          if (vif.ring_rst_n === 1'b1 && vif.ring_clk === 1'b1 && !at_ring_edge()) begin
            vif.ring_in_valid = rng.chance(50);
            vif.ring_in_data = rng.next();
          end
        end
      end
    endtask

    // North port
    // Compare a record with the next one of its query's list
    function void north_take(logic [47:0] record);
      bit tag;
      logic [47:0] expected;
      bit finish;
      if (vif.core_cycle <= north_ignore_to)
        return;
      records_taken++;
      tag = record[2];
      if (record[0] !== 1'b0)
        fail($sformatf("spare bit set in %s", record_text(record)));
      if (stream == null) begin
        if (pending[tag].size() == 0) begin
          fail($sformatf("record with no closed query on its tag: %s", record_text(record)));
          return;
        end
        stream = pending[tag].pop_front();
        stream_entries = stream.expected();
        stream_rank = 0;
        stream.first_record_cycle = vif.core_cycle;
      end
      if (stream.documents[0].measure) begin
        measure_take(record);
        return;
      end
      finish = 1'b0;
      if (stream_rank >= stream_entries.size()) begin
        fail($sformatf("query %0d list longer than %0d records: %s", stream.serial, stream_entries.size(), record_text(record)));
        finish = 1'b1;
      end else begin
        expected = north_record(stream_entries[stream_rank].score, stream_entries[stream_rank].id, stream_rank,
                                stream.tag, stream_rank == stream_entries.size() - 1);
        if (record !== expected)
          fail($sformatf("query %0d record: expected %s, seen %s", stream.serial, record_text(expected), record_text(record)));
        stream_rank++;
        if (stream_rank == stream_entries.size() || record[1] === 1'b1)
          finish = 1'b1;
      end
      if (finish) begin
        tag_busy[stream.tag] = 1'b0;
        if (waiting_document != null && waiting_document.tag == stream.tag)
          waiting_document = null;
        lists_streamed++;
        stream = null;
      end
    endfunction

    // Read the scores of a measuring query from its records, matched by ID, and check their order
    function void measure_take(logic [47:0] record);
      bit found;
      bit last;
      found = 1'b0;
      foreach (stream.documents[index])
        if (!found && stream.documents[index].id === record[23:8]) begin
          stream.documents[index].score = score_t'(record[47:24]);
          found = 1'b1;
        end
      last = stream_rank == stream.documents.size() - 1;
      if (!found || record[7:3] !== 5'(stream_rank) || record[2] !== stream.tag || record[1] !== last)
        fail($sformatf("measuring query %0d, rank %0d of %0d: %s", stream.serial, stream_rank, stream.documents.size(),
                       record_text(record)));
      else if (stream_rank > 0 && $signed(record[47:24]) > measure_score)
        fail($sformatf("measuring query %0d out of order at rank %0d: %s", stream.serial, stream_rank, record_text(record)));
      measure_score = score_t'(record[47:24]);
      stream_rank++;
      if (last || record[1] === 1'b1) begin
        tag_busy[stream.tag] = 1'b0;
        lists_streamed++;
        stream = null;
      end
    endfunction

    // Check north_valid in reset and a record held under back-pressure
    function void north_check(bit held, logic [47:0] held_data);
      if (vif.core_cycle < 8)
        return;
      if (vif.core_cycle >= north_low_from && vif.core_cycle <= north_low_to) begin
        if (north_valid_seen !== 1'b0)
          fail($sformatf("north_valid %b during a core reset", north_valid_seen));
        return;
      end
      if ($isunknown(north_valid_seen))
        fail("north_valid unknown after reset");
      else if (north_valid_seen === 1'b1 && $isunknown(north_data_seen))
        fail("north_data unknown with north_valid high");
      if (held && vif.core_cycle > north_ignore_to + 1)
        if (north_valid_seen !== 1'b1 || north_data_seen !== held_data)
          fail($sformatf("north record changed while north_ready was low: held %s, now valid %b %s",
                         record_text(held_data), north_valid_seen, record_text(north_data_seen)));
    endfunction

    function void north_drive();
      case (north_mode)
        NORTH_ALWAYS: north_ready_driven = 1'b1;
        NORTH_HOLD: north_ready_driven = 1'b0;
        default: north_ready_driven = rng.chance(north_percent);
      endcase
      vif.north_ready = north_ready_driven;
    endfunction

    // Periods
    // Round a window's first clk cycle down and its last up, so that the window keeps every clk cycle of
    // its span at any ratio. The small term keeps an exact multiple of the period from rounding past it.
    function int clk_floor(real ns);
      return int'($floor(ns / clk_period + 1.0e-6));
    endfunction

    function int clk_ceil(real ns);
      return int'($ceil(ns / clk_period - 1.0e-6));
    endfunction

    function int ring_ceil(real ns);
      return int'($ceil(ns / ring_period - 1.0e-6));
    endfunction

    // Clk cycles that start within the minimum ring reset
    function int ring_reset_leads();
      return clk_ceil(RING_RESET_CYCLES * ring_period);
    endfunction

    function string clk_span(int first, int last);
      return $sformatf("%0d to %0d clk cycles (%0.1f to %0.1f ns)", first, last, first * clk_period, last * clk_period);
    endfunction

    function string ring_span(int first, int last);
      return $sformatf("%0d to %0d ring cycles (%0.1f to %0.1f ns)", first, last, first * ring_period, last * ring_period);
    endfunction

    // Tell whether the time is one of ring_clk's edges
    function bit at_ring_edge();
      real half;
      real offset;
      half = ring_period / 2.0;
      offset = $realtime - ring_phase;
      offset = offset - half * $floor(offset / half + 0.5);
      return offset > -0.0005 && offset < 0.0005;
    endfunction

    // Waits
    task clocks(int count);
      repeat (count)
        @(posedge vif.clk);
    endtask

    task ring_clocks(int count);
      repeat (count)
        @(posedge vif.ring_clk);
    endtask

    function void ring_send(RingFrame frame);
      ring_queue.push_back(frame);
    endfunction

    task ring_settle();
      while (ring_queue.size() > 0 || ring_frame != null)
        @(posedge vif.ring_clk);
      ring_clocks(1);
    endtask

    // Send STATUS and wait for it to come back
    task status_read(output logic [31:0] word);
      RingFrame frame;
      int serial;
      int waited;
      frame = command_frame(OP_STATUS);
      serial = status_serial++;
      frame.serial = serial;
      ring_send(frame);
      waited = 0;
      while (!status_result.exists(serial) && waited < 4000) begin
        @(posedge vif.ring_clk);
        waited++;
      end
      if (!status_result.exists(serial)) begin
        fail("STATUS word never returned");
        word = STATUS_LOST;
        return;
      end
      word = status_result[serial];
      status_result.delete(serial);
    endtask

    task wait_drained(int limit = 600);
      logic [31:0] word;
      int tries;
      tries = 0;
      forever begin
        status_read(word);
        if (word !== STATUS_LOST && word[10] === 1'b1 && drained_known == DRAINED_HIGH)
          break;
        tries++;
        if (tries > limit) begin
          fail("STATUS never showed drained");
          break;
        end
        ring_clocks(3);
      end
    endtask

    // Read STATUS once, which must show load enable, then give the core time to see it
    task wait_load_seen();
      logic [31:0] word;
      status_read(word);
      if (word === STATUS_LOST || word[9] !== 1'b1)
        fail($sformatf("first STATUS after SET_LOAD or a ring reset shows no load enable: 0x%08h", word));
      clocks(LOAD_CORE_CYCLES + 10);
    endtask

    // Send a STATUS word whose result nobody waits for
    function void ring_status_word();
      RingFrame frame;
      frame = command_frame(OP_STATUS);
      frame.serial = status_serial++;
      ring_send(frame);
    endfunction

    // Keep 32 ring cycles after CLEAR_LOAD before the next SET_LOAD
    task wait_clear_gap();
      while (vif.ring_cycle < clear_load_cycle + 34)
        @(posedge vif.ring_clk);
    endtask

    // Loader steps
    task load_begin();
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      wait_drained();
    endtask

    task load_end();
      ring_send(command_frame(OP_CLEAR_LOAD));
      ring_settle();
    endtask

    // Count the rows and bounds that differ from what the engines hold or may hold
    function int differences(Model target);
      int count;
      count = 0;
      for (int row = 0; row < TREES_PER_BLOCK; row++)
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int pair = 0; pair < BLOCKS; pair++)
            if (row_unsure(pair, slot, row) || model_row(target, pair, slot, row) !== model_row(hw, pair, slot, row))
              count++;
      for (int exit_block = 0; exit_block < 3; exit_block++)
        if (bound_unsure[exit_block] || target.bound[exit_block] !== hw.bound[exit_block])
          count++;
      return count;
    endfunction

    // Queue the frames that bring the engines to a model, pair 0 last when asked
    function int queue_update(Model target, bit pair_zero_last);
      RingFrame later [$];
      RingFrame frame;
      int count;
      count = 0;
      for (int row = 0; row < TREES_PER_BLOCK; row++)
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int pair = 0; pair < BLOCKS; pair++)
            if (row_unsure(pair, slot, row) || model_row(target, pair, slot, row) !== model_row(hw, pair, slot, row)) begin
              frame = row_frame(pair, slot, row, model_row(target, pair, slot, row));
              if (pair_zero_last && pair == 0)
                later.push_back(frame);
              else
                ring_send(frame);
              count++;
            end
      for (int exit_block = 0; exit_block < 3; exit_block++)
        if (bound_unsure[exit_block] || target.bound[exit_block] !== hw.bound[exit_block]) begin
          ring_send(bound_frame(exit_block, target.bound[exit_block]));
          count++;
        end
      foreach (later[index])
        ring_send(later[index]);
      return count;
    endfunction

    task load_update(Model target);
      int count;
      load_begin();
      count = queue_update(target, 1'b0);
      ring_settle();
      load_end();
      $display("  %0.0f ns: wrote %0d frames", vif.clk_edge_time, count);
    endtask

    task load_model(Model target);
      realtime start;
      longint start_cycle;
      int count;
      start = vif.clk_edge_time;
      start_cycle = vif.core_cycle;
      load_begin();
      count = 0;
      for (int row = 0; row < TREES_PER_BLOCK; row++)
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int pair = 0; pair < BLOCKS; pair++) begin
            ring_send(row_frame(pair, slot, row, model_row(target, pair, slot, row)));
            count++;
          end
      for (int exit_block = 0; exit_block < 3; exit_block++)
        ring_send(bound_frame(exit_block, target.bound[exit_block]));
      ring_settle();
      load_end();
      $display("Loaded %0d rows and 3 bounds in %0d clk cycles", count, vif.core_cycle - start_cycle);
      $display("FIGURE load_ns %0.0f", vif.clk_edge_time - start);
      if (unsure_rows != 0)
        fail($sformatf("%0d rows did not load", unsure_rows));
    endtask

    // Documents and queries
    function Document new_document(features_t features, logic [15:0] id, bit tag, bit last);
      Document document;
      document = new();
      document.features = features;
      document.id = id;
      document.tag = tag;
      document.last = last;
      document.serial = document_serial++;
      return document;
    endfunction

    function void send_beats(Document document, int first, int count);
      SouthBeat beat;
      for (int index = first; index < first + count; index++) begin
        beat = new();
        beat.data = feature_beat(document.features, index);
        beat.first = index == 0;
        beat.id = document.id;
        beat.tag = document.tag;
        beat.last = document.last;
        beat.document = document;
        beat.index = index;
        beat.idle_before = 0;
        if (index == 0 && document_gap_percent > 0 && rng.chance(document_gap_percent))
          beat.idle_before = rng.range(1, document_gap_max);
        if (index != 0 && beat_gap_percent > 0 && rng.chance(beat_gap_percent))
          beat.idle_before = rng.range(1, beat_gap_max);
        south_queue.push_back(beat);
      end
    endfunction

    // Queue a document and its query fields
    function void send_document(Document document);
      send_beats(document, 0, 4);
    endfunction

    // Draw an ID, often a small one so that equal IDs meet
    function logic [15:0] random_id();
      if (rng.chance(12))
        return 16'(rng.range(0, 7));
      return 16'(rng.next());
    endfunction

    task wait_taken(Document document, int limit = 20000);
      longint start;
      start = vif.core_cycle;
      while (document.beats_taken < 4 && !document.lost && vif.core_cycle - start < limit)
        @(posedge vif.clk);
      if (document.beats_taken < 4 && !document.lost)
        fail($sformatf("document %0d not taken whole within %0d cycles (%0d beats)", document.serial, limit, document.beats_taken));
    endtask

    task wait_source(int below = 1);
      while (south_queue.size() >= below)
        @(posedge vif.clk);
    endtask

    // Wait until every document is taken and every closed query has streamed
    task wait_quiet(int limit = 60000);
      longint start;
      start = vif.core_cycle;
      while ((south_queue.size() > 0 || south_offer != null || pending[0].size() > 0 || pending[1].size() > 0 || stream != null)
             && vif.core_cycle - start < limit)
        @(posedge vif.clk);
      if (vif.core_cycle - start >= limit)
        fail($sformatf("not quiet after %0d cycles: %0d beats queued, lists pending %0d and %0d",
                       limit, south_queue.size(), pending[0].size(), pending[1].size()));
      clocks(4);
    endtask

    // Close each open query with one more document
    function void close_queries();
      for (int tag = 0; tag < 2; tag++)
        if (open_query[tag] != null)
          send_document(new_document(rng.features(), random_id(), tag, 1'b1));
    endfunction

    // Close every query that a reset left open, once the source has run dry
    task close_after_reset();
      wait_source();
      while (south_offer != null)
        @(posedge vif.clk);
      clocks(2);
      close_queries();
    endtask

    // Send one query of random documents back to back
    task score_check(int count, bit tag);
      for (int index = 0; index < count; index++)
        send_document(new_document(rng.features(), random_id(), tag, index == count - 1));
      wait_quiet();
    endtask

    // Models
    function leaf_row_t leaf_row_in(int low, int high);
      leaf_row_t row;
      for (int leaf = 0; leaf < LEAVES_PER_MEMORY; leaf++)
        row[16 * leaf +: 16] = 16'(rng.range(low, high));
      return row;
    endfunction

    // Spread block 0 widely and keep the later blocks narrow and negative, so that the true
    // BOUND is close to what a document can still gain and the exit tests drop many documents
    function void leaf_range(int block, output int low, output int high);
      if (block == 0) begin
        low = -8000;
        high = 8000;
      end else begin
        low = -1100;
        high = -1000;
      end
    endfunction

    function Model random_model();
      Model model;
      int low;
      int high;
      model = new();
      for (int block = 0; block < BLOCKS; block++) begin
        leaf_range(block, low, high);
        for (int row = 0; row < TREES_PER_BLOCK; row++) begin
          for (int level = 0; level < 6; level++)
            model.set_level(block, row, level, rng.range(0, 63), rng.range(0, 255));
          for (int index = 0; index < 64; index++)
            model.set_leaf(block, row, index, leaf_t'(rng.range(low, high)));
        end
      end
      model.set_true_bounds();
      return model;
    endfunction

    // Send every document of a tree to leaf memory 0, so one LEAF frame moves every score
    function void funnel(Model model, int block, int row);
      model.set_level(block, row, 0, row, 255);
      model.set_level(block, row, 1, (row + 1) % FEATURES, 255);
    endfunction

    // Turn the funnel rows on where a phase needs them, with BOUND kept true
    task ensure_funnels();
      Model model;
      model = hw.clone();
      for (int pair = 0; pair < BLOCKS; pair++)
        foreach (FUNNEL_ROWS[index])
          funnel(model, pair, FUNNEL_ROWS[index]);
      if (!model.bounds_hold())
        model.set_true_bounds();
      if (differences(model) > 0)
        load_update(model);
    endtask

    function leaf_row_t funnel_leaves(int block);
      int low;
      int high;
      leaf_range(block, low, high);
      return leaf_row_in(low, high);
    endfunction

    // BOUND probes: 32 equal documents fill the list, then probes meet a stable 32nd score
    features_t probe_fill;
    score_t probe_fill_score;
    features_t probe_pool [$];
    logic [15:0] probe_ids [$];
    int probe_dropped = 0;

    // Pick a low-scoring fill document and probes that outrank it
    function void probe_prepare(int count);
      features_t features;
      score_t score;
      int tries;
      probe_fill = rng.features();
      probe_fill_score = hw.score(probe_fill);
      repeat (11) begin
        features = rng.features();
        score = hw.score(features);
        if (score < probe_fill_score) begin
          probe_fill = features;
          probe_fill_score = score;
        end
      end
      probe_pool.delete();
      tries = 0;
      while (probe_pool.size() < count && tries < 4000) begin
        features = rng.features();
        if (hw.score(features) > probe_fill_score)
          probe_pool.push_back(features);
        tries++;
      end
    endfunction

    // Give a BOUND that drops about half of the pool at this exit
    function score_t probe_split(int exit_block);
      score_t partials [$];
      foreach (probe_pool[index])
        partials.push_back(hw.partial_score(probe_pool[index], exit_block));
      partials.sort();
      return probe_fill_score - partials[partials.size() / 2] - 24'sd1;
    endfunction

    // Apply the three exit tests against the settled 32nd score
    function bit probe_drops(TopList list, features_t features);
      if (!list.full())
        return 1'b0;
      for (int exit_block = 0; exit_block < 3; exit_block++)
        if (exit_drops(hw.partial_score(features, exit_block), hw.bound[exit_block], list.threshold()))
          return 1'b1;
      return 1'b0;
    endfunction

    // Send one probe and let it reach the list before the next one leaves pair 0
    task probe_document(TopList list, features_t features, logic [15:0] id, bit tag, bit last);
      Document document;
      document = new_document(features, id, tag, last);
      document.expect_drop = probe_drops(list, features);
      if (document.expect_drop)
        probe_dropped++;
      else
        list.insert(hw.score(features), id);
      send_document(document);
      wait_taken(document);
      clocks(340);
    endtask

    // Run a probe query, each drop predicted from the BOUND the engines must hold
    task probe_run(bit tag);
      TopList list;
      Document document;
      logic [15:0] id;
      int saved_beat_gap;
      int saved_document_gap;
      if (bound_unsure[0] || bound_unsure[1] || bound_unsure[2])
        fail("bench fault: probe with a BOUND of unknown value");
      $display("  %0.0f ns: probe on tag %0d, BOUND %0d %0d %0d, 32nd score %0d", vif.clk_edge_time, tag,
               hw.bound[0], hw.bound[1], hw.bound[2], probe_fill_score);
      saved_beat_gap = beat_gap_percent;
      saved_document_gap = document_gap_percent;
      beat_gap_percent = 0;
      document_gap_percent = 0;
      probe_mode = 1'b1;
      list = new();
      probe_dropped = 0;
      for (int index = 0; index < LIST_LENGTH; index++) begin
        document = new_document(probe_fill, 16'h4000 + 16'(index), tag, 1'b0);
        list.insert(probe_fill_score, document.id);
        send_document(document);
      end
      wait_taken(document);
      clocks(400);
      foreach (probe_pool[index]) begin
        id = probe_ids.size() > index ? probe_ids[index] : 16'h0100 + 16'(index);
        probe_document(list, probe_pool[index], id, tag, 1'b0);
      end
      probe_document(list, probe_fill, 16'h7FF0, tag, 1'b1);
      wait_quiet();
      probe_mode = 1'b0;
      beat_gap_percent = saved_beat_gap;
      document_gap_percent = saved_document_gap;
      probe_ids.delete();
      $display("  %0.0f ns: probe expected %0d of %0d probes dropped", vif.clk_edge_time, probe_dropped, probe_pool.size() + 1);
    endtask

    // Resets
    function void core_reset_effects();
      core_window = 1'b1;
      core_fall_cycle = vif.core_cycle;
      // A beat taken on the edge just passed is settled only on the falling edge, and it is lost too
      lost_from = vif.core_cycle;
      lost_to = NEVER;
      ready_low_from = vif.core_cycle + 4;
      ready_low_to = NEVER;
      // The interface has north_valid low from the eighth cycle, so a record can still be offered before
      north_ignore_to = vif.core_cycle + 7;
      north_low_from = vif.core_cycle + 8;
      north_low_to = NEVER;
      flight_from = NEVER;
      flight_to = -1;
      if (partial_document != null) begin
        partial_document.lost = 1'b1;
        orphan_rest(partial_document);
        partial_document = null;
      end
      open_query[0] = null;
      open_query[1] = null;
      pending[0].delete();
      pending[1].delete();
      stream = null;
      tag_busy[0] = 1'b0;
      tag_busy[1] = 1'b0;
      waiting_document = null;
      drained_known = DRAINED_ANY;
      hw.bound[0] = BOUND_RESET;
      hw.bound[1] = BOUND_RESET;
      hw.bound[2] = BOUND_RESET;
      bounds_dirty = 1'b1;
      // A BOUND still in its hand-off is written after the reset value
      foreach (recent_frames[index])
        if (recent_frames[index].kind == FRAME_BOUND && recent_frames[index].outcome == LANDED
            && vif.core_cycle - recent_frames[index].end_core_cycle < clk_ceil(HANDOFF_PENDING_RING * ring_period))
          bound_unsure[recent_frames[index].exit_block] = 1'b1;
    endfunction

    task core_reset(int length = CORE_RESET_CYCLES, bit align = 1'b1);
      if (align) begin
        @(posedge vif.clk);
        #(clk_period * 0.3);
      end
      vif.rst_n = 1'b0;
      core_reset_effects();
      $display("  %0.0f ns: core reset for %0d cycles", vif.clk_edge_time, length);
      repeat (length)
        @(posedge vif.clk);
      #(clk_period * 0.55);
      vif.rst_n = 1'b1;
      core_release_cycle = vif.core_cycle;
      lost_to = vif.core_cycle;
      ready_low_to = vif.core_cycle + 15;
      north_low_to = vif.core_cycle + 20;
      clocks(40);
      core_window = 1'b0;
      drained_after = vif.ring_cycle;
    endtask

    // Give the first core cycle in which no first beat may be taken, for load enable set in the north node within some time
    function longint load_reaches_port(real delay);
      return vif.core_cycle + longint'($ceil(delay / clk_period)) + 1 + LOAD_CORE_CYCLES;
    endfunction

    // Expect no new document once load enable can have reached the south port
    function void block_documents(longint from);
      if (!core_load_blocked || from < load_blocked_from) begin
        core_load_blocked = 1'b1;
        load_blocked_from = from;
      end
    endfunction

    function void ring_reset_effects();
      ring_fall_cycle = vif.ring_cycle;
      ring_start_cycle = NEVER;
      block_documents(load_reaches_port(LOAD_SET_RING_CYCLES * ring_period));
      ring_load = 1'b1;
      ring_load_was_clear = 1'b0;
      south_error = 1'b0;
      south_error_known = 1'b1;
      engine_error = '0;
      engine_error_known = '1;
      for (int pair = 0; pair < BLOCKS; pair++) begin
        pair_end[pair] = -1000;
        pair_state[pair] = LANDED;
      end
      bound_last = -1000;
      bound_state = LANDED;
      drained_known = DRAINED_ANY;
      foreach (ring_expect[key])
        ring_expect[key].optional = 1'b1;
      ring_frame = null;
      ring_queue.delete();
      ring_gap = 0;
      // A row handed off in the last few ring cycles may or may not be written
      foreach (recent_frames[index])
        if (recent_frames[index].outcome == LANDED && vif.ring_cycle - recent_frames[index].end_cycle <= 5) begin
          if (recent_frames[index].kind == FRAME_BOUND)
            bound_unsure[recent_frames[index].exit_block] = 1'b1;
          else
            mark_row(recent_frames[index].pair, recent_frames[index].slot, recent_frames[index].row, 1'b1);
        end
    endfunction

    // Release the ring reset, after which the ring takes words from its fourth cycle on
    function void ring_release();
      vif.ring_rst_n = 1'b1;
      ring_release_cycle = vif.ring_cycle;
      ring_start_cycle = vif.ring_cycle + RING_FIRST_WORD - 1;
      drained_after = vif.ring_cycle;
    endfunction

    // Assert the ring reset, and send STATUS in the first ring cycle that takes words
    task ring_reset(int length = RING_RESET_CYCLES, bit align = 1'b1);
      if (align) begin
        @(posedge vif.ring_clk);
        #(ring_period * 0.3);
      end
      vif.ring_rst_n = 1'b0;
      ring_reset_effects();
      $display("  %0.0f ns: ring reset for %0d ring cycles", vif.clk_edge_time, length);
      repeat (length)
        @(posedge vif.ring_clk);
      #(ring_period * 0.45);
      ring_release();
      ring_status_word();
    endtask

    // Assert both resets, the ring reset first by some core cycles, each for its own minimum.
    // The core then copies load enable from a north node that is already set, so no document may enter.
    task both_resets(int lead = 0, bit align = 1'b1);
      if (align) begin
        @(posedge vif.ring_clk);
        #(ring_period * 0.3);
      end
      fork
        ring_reset(RING_RESET_CYCLES, 1'b0);
        begin
          #(lead * clk_period);
          block_documents(vif.core_cycle);
          core_reset(CORE_RESET_CYCLES, 1'b0);
        end
      join
    endtask

    // Tests
    task test_workload();
      int start;
      int first;
      int count;
      real interval;
      north_mode = NORTH_ALWAYS;
      start = first_beats.size();
      $display("Sustained workload: 6 queries of 64 documents on alternating tags, every document kept");
      for (int query = 0; query < 6; query++)
        for (int index = 0; index < 64; index++)
          send_document(new_document(rng.features(), random_id(), query % 2, index == 63));
      while (first_beats.size() < start + 65)
        @(posedge vif.clk);
      $display("FIGURE workload_from_ns %0.0f", vif.clk_edge_time);
      wait_source();
      while (south_offer != null)
        @(posedge vif.clk);
      $display("FIGURE workload_to_ns %0.0f", vif.clk_edge_time);
      first = start + 64;
      count = first_beats.size() - first;
      interval = real'(first_beats[first_beats.size() - 1] - first_beats[first]) / real'(count - 1);
      $display("FIGURE doc_interval %0.3f", interval);
      if (interval > 8.5)
        fail($sformatf("doc_interval %0.3f cycles over %0d documents, above 8.5", interval, count));
      // Ten lanes a pair take a document every 67 / 10 cycles. Allow 5% for credit contention,
      // well short of the 67 / 9 that a single lane lost in any pair gives.
      if (interval > 6.7 * 1.05)
        fail($sformatf("doc_interval %0.3f cycles over %0d documents, above the 6.7 of ten lanes by more than 5%%", interval, count));
      wait_quiet();
    endtask

    // Random traffic with early exit on both tags
    task test_random();
      int remaining [2];
      features_t previous [$];
      features_t features;
      bit tag;
      logic [3:0] opcode;
      Model model;
      model = hw.clone();
      model.set_true_bounds();
      if (model.bound[0] != hw.bound[0] || model.bound[1] != hw.bound[1] || model.bound[2] != hw.bound[2])
        load_update(model);
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 65;
      beat_gap_percent = 15;
      beat_gap_max = 5;
      document_gap_percent = 10;
      document_gap_max = 24;
      remaining[0] = 0;
      remaining[1] = 0;
      $display("Random traffic: 320 documents in queries of random length on both tags");
      for (int index = 0; index < 320; index++) begin
        tag = rng.chance(50);
        if (remaining[tag] == 0)
          remaining[tag] = rng.chance(40) ? rng.range(33, 110) : rng.range(1, 32);
        if (previous.size() > 0 && rng.chance(8))
          features = previous[rng.range(0, previous.size() - 1)];
        else
          features = rng.features();
        previous.push_back(features);
        remaining[tag]--;
        send_document(new_document(features, random_id(), tag, remaining[tag] == 0));
        if (index % 40 == 39) begin
          wait_source(12);
          opcode = 4'(rng.range(0, 15));
          if (opcode == OP_STATUS || rng.chance(40))
            ring_status_word();
          else if (opcode == 4'h0 || opcode == 4'h6 || opcode == 4'h7 || opcode >= 4'hA)
            ring_send(word_frame({opcode, 28'(rng.next())}));
        end
      end
      close_queries();
      wait_quiet();
      beat_gap_percent = 0;
      document_gap_percent = 0;
    endtask

    // Tag reuse at the earliest moment, one-document queries, north back-pressure
    task test_tags();
      int count;
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 80;
      $display("Tag 0 reused at the earliest moment while a tag 1 query stays open");
      for (int index = 0; index < 6; index++)
        send_document(new_document(rng.features(), random_id(), 1'b1, 1'b0));
      for (int round = 0; round < 6; round++) begin
        count = rng.range(1, 4);
        for (int index = 0; index < count; index++)
          send_document(new_document(rng.features(), random_id(), 1'b0, index == count - 1));
        for (int index = 0; index < 2; index++)
          send_document(new_document(rng.features(), random_id(), 1'b1, 1'b0));
      end
      send_document(new_document(rng.features(), random_id(), 1'b1, 1'b1));
      send_document(new_document(rng.features(), random_id(), 1'b0, 1'b1));
      wait_quiet();
      $display("Back-to-back one-document queries on one tag");
      for (int index = 0; index < 8; index++)
        send_document(new_document(rng.features(), random_id(), 1'b0, 1'b1));
      wait_quiet();
      $display("One-document queries on tag 1 with a tag 0 query open");
      send_document(new_document(rng.features(), random_id(), 1'b0, 1'b0));
      for (int index = 0; index < 5; index++) begin
        send_document(new_document(rng.features(), random_id(), 1'b1, 1'b1));
        send_document(new_document(rng.features(), random_id(), 1'b0, 1'b0));
      end
      send_document(new_document(rng.features(), random_id(), 1'b0, 1'b1));
      wait_quiet();
      $display("North held low with lists waiting, then released");
      north_mode = NORTH_HOLD;
      for (int index = 0; index < 4; index++)
        send_document(new_document(rng.features(), random_id(), index % 2, 1'b1));
      for (int index = 0; index < 40; index++)
        send_document(new_document(rng.features(), random_id(), 1'b0, index == 39));
      clocks(700);
      north_mode = NORTH_RANDOM;
      north_percent = 30;
      wait_quiet();
    endtask

    // Queue documents of rising score, which no exit test can drop
    function document_queue_t rising_documents(int count, bit tag, bit close);
      document_queue_t documents;
      Document document;
      int position;
      for (int index = 0; index < count; index++) begin
        document = new_document(rng.features(), random_id(), tag, 1'b0);
        document.score = hw.score(document.features);
        position = documents.size();
        for (int other = 0; other < documents.size(); other++)
          if (documents[other].score > document.score) begin
            position = other;
            break;
          end
        documents.insert(position, document);
      end
      documents[count - 1].last = close;
      return documents;
    endfunction

    function void send_rising(int count, bit tag, bit close);
      document_queue_t documents;
      documents = rising_documents(count, tag, close);
      foreach (documents[index])
        send_document(documents[index]);
    endfunction

    // Queue two rising queries with their documents interleaved, so that the tag changes on every document
    function void send_rising_mixed(int count);
      document_queue_t first;
      document_queue_t second;
      first = rising_documents(count, 1'b0, 1'b1);
      second = rising_documents(count, 1'b1, 1'b1);
      for (int index = 0; index < count; index++) begin
        send_document(first[index]);
        send_document(second[index]);
      end
    endfunction

    // Bursts that fill every lane, so that survivors wait for credits and lanes for exit buffers
    task test_exits();
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 60;
      $display("Bursts of 80 documents of rising score after idle gaps, both tags");
      for (int burst = 0; burst < 4; burst++) begin
        beat_gap_percent = burst >= 2 ? 30 : 0;
        beat_gap_max = 3;
        send_rising(40, 1'b0, 1'b1);
        send_rising(40, 1'b1, 1'b1);
        wait_source();
        clocks(rng.range(150, 300));
        ring_status_word();
      end
      beat_gap_percent = 0;
      $display("Bursts with the tag changing on every document");
      for (int burst = 0; burst < 2; burst++) begin
        send_rising_mixed(30);
        wait_source();
        clocks(rng.range(150, 300));
      end
      wait_quiet();
    endtask

    // Hold a list on the north edge, with a document of the same tag waiting behind it and load enable set,
    // then release it at a chosen phase of ring_clk. The waiting document leaves the input stage a cycle
    // before its engine reports busy, and every STATUS around that cycle must read it in flight.
    task busy_tag_round(bit tag, int phase);
      Document blocker;
      Document document;
      north_mode = NORTH_HOLD;
      blocker = new_document(rng.features(), random_id(), tag, 1'b1);
      send_document(blocker);
      document = new_document(rng.features(), random_id(), tag, 1'b1);
      send_document(document);
      while (document.beats_taken < 1)
        @(posedge vif.clk);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      wait_load_seen();
      while (north_valid_seen !== 1'b1)
        @(posedge vif.clk);
      repeat (30)
        ring_status_word();
      ring_clocks(12);
      clocks(phase);
      north_mode = NORTH_ALWAYS;
      wait_drained();
      load_end();
      wait_quiet();
    endtask

    // Load enable against traffic, BOUND in flight, drained timing
    task test_load();
      Model next;
      Document document;
      score_t low_bound;
      logic [31:0] word;
      int phases;
      ensure_funnels();
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 75;
      beat_gap_percent = 10;
      beat_gap_max = 3;

      $display("Load enable raised mid-traffic with a write sent at once");
      for (int index = 0; index < 90; index++)
        send_document(new_document(rng.features(), random_id(), 1'b0, index == 89));
      clocks(300);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      ring_send(row_frame(1, 3, 5, funnel_leaves(1)));
      wait_drained();
      status_read(word);
      if (word[0] !== 1'b1)
        fail("south error bit not set after a write rejected mid-traffic");
      ring_send(command_frame(OP_CLEAR_ERRORS));

      $display("Load enable cleared right after a write to pair 0");
      next = hw.clone();
      next.leaf[3][0][7] = funnel_leaves(3);
      next.node[1][2][20] = 28'(rng.next());
      next.leaf[0][0][5] = funnel_leaves(0);
      next.set_true_bounds();
      void'(queue_update(next, 1'b1));
      ring_send(command_frame(OP_CLEAR_LOAD));
      wait_quiet();
      score_check(24, 1'b1);

      $display("BOUND written with documents in flight");
      probe_prepare(8);
      low_bound = probe_split(0);
      for (int index = 0; index < 70; index++)
        send_document(new_document(rng.features(), random_id(), 1'b1, index == 69));
      clocks(250);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      ring_send(bound_frame(0, low_bound));
      wait_drained();
      ring_send(command_frame(OP_CLEAR_ERRORS));
      load_end();
      wait_quiet();
      probe_run(1'b0);
      $display("The same BOUND written while drained");
      next = hw.clone();
      next.bound[0] = low_bound;
      load_update(next);
      probe_run(1'b1);
      next.set_true_bounds();
      load_update(next);

      $display("Load enable arriving between two beats of a document");
      document = new_document(rng.features(), random_id(), 1'b0, 1'b1);
      send_beats(document, 0, 2);
      while (document.beats_taken < 2)
        @(posedge vif.clk);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      wait_load_seen();
      send_beats(document, 2, 2);
      wait_taken(document, 60);
      wait_drained();
      load_end();
      wait_quiet();

      phases = clk_ceil(ring_period);
      $display("Load enable arriving while a first beat waits on a busy tag, STATUS read in every ring cycle, released %s into a ring cycle",
               clk_span(0, phases - 1));
      for (int trial = 0; trial < 2 * phases; trial++)
        busy_tag_round(trial % 2, trial / 2);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      wait_drained();
      next = hw.clone();
      next.leaf[3][0][7] = funnel_leaves(3);
      next.leaf[0][0][5] = funnel_leaves(0);
      next.set_true_bounds();
      void'(queue_update(next, 1'b0));
      ring_settle();
      load_end();
      wait_quiet();

      $display("Load enable set as documents enter, model changed once drained");
      north_mode = NORTH_RANDOM;
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < 24; index++)
          send_document(new_document(rng.features(), random_id(), round % 2, index == 23));
        clocks(rng.range(30, 90));
        wait_clear_gap();
        ring_clocks(rng.range(0, 3));
        #(rng.range(0, phases - 1) * clk_period);
        ring_send(command_frame(OP_SET_LOAD));
        wait_drained();
        next = hw.clone();
        next.leaf[3][0][7] = funnel_leaves(3);
        next.leaf[0][0][5] = funnel_leaves(0);
        next.set_true_bounds();
        void'(queue_update(next, 1'b0));
        ring_settle();
        load_end();
      end
      wait_quiet();
      beat_gap_percent = 0;
    endtask

    // Send a write exactly some idle ring cycles after the previous frame
    function void send_after(RingFrame frame, int idle);
      frame.gap = idle;
      frame.exact = 1'b1;
      ring_send(frame);
    endfunction

    // Ring writes at the minimum spacing and one cycle closer
    task test_spacing();
      Model model;
      logic [31:0] word;
      score_t low_bound [3];
      ensure_funnels();
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 70;

      $display("Writes to one pair at the minimum spacing land");
      load_begin();
      for (int pair = 0; pair < BLOCKS; pair++) begin
        ring_send(row_frame(pair, 3, 11, funnel_leaves(pair)));
        send_after(row_frame(pair, 2, 11, leaf_row_t'(rng.next())), RING_SPACING - 1);
        send_after(row_frame(pair, 3, 11, funnel_leaves(pair)), RING_SPACING - 1);
        send_after(row_frame(pair, 2, 11, leaf_row_t'(rng.next())), RING_SPACING - 1);
        ring_send(pause_frame(8));
      end
      $display("Writes to different pairs back to back land");
      for (int pair = 0; pair < BLOCKS; pair++)
        ring_send(row_frame(pair, 3, 12, funnel_leaves(pair)));
      ring_settle();
      status_read(word);
      for (int pair = 0; pair < BLOCKS; pair++) begin
        $display("Writes to pair %0d one ring cycle closer are dropped", pair);
        ring_send(pause_frame(8));
        ring_send(row_frame(pair, 3, 11, funnel_leaves(pair)));
        send_after(row_frame(pair, 3, 11, funnel_leaves(pair)), RING_SPACING - 2);
        ring_settle();
        status_read(word);
        if (word[8 - 2 * pair] !== 1'b1 || word[7 - 2 * pair] !== 1'b1)
          fail($sformatf("pair %0d engine error bits not set by a close write: STATUS 0x%08h", pair, word));
        ring_send(command_frame(OP_CLEAR_ERRORS));
        ring_send(row_frame(pair, 2, 11, leaf_row_t'(rng.next())));
        send_after(row_frame(pair, 5, 11, funnel_leaves(pair)), RING_SPACING - 2);
        ring_settle();
        status_read(word);
        ring_send(command_frame(OP_CLEAR_ERRORS));
      end
      ring_settle();
      model = hw.clone();
      model.set_true_bounds();
      void'(queue_update(model, 1'b0));
      load_end();
      score_check(40, 1'b0);

      $display("BOUND writes %0d ring cycles apart land, one cycle closer are dropped", RING_SPACING);
      probe_prepare(10);
      for (int exit_block = 0; exit_block < 3; exit_block++)
        low_bound[exit_block] = probe_split(exit_block);
      load_begin();
      ring_send(bound_frame(0, low_bound[0]));
      send_after(bound_frame(1, low_bound[1]), RING_SPACING - 1);
      ring_send(pause_frame(8));
      ring_send(bound_frame(2, hw.bound[2]));
      send_after(bound_frame(2, low_bound[2]), RING_SPACING - 2);
      ring_settle();
      status_read(word);
      if (word[0] !== 1'b1)
        fail("south error bit not set by a BOUND frame one ring cycle inside the spacing");
      ring_send(command_frame(OP_CLEAR_ERRORS));
      load_end();
      probe_run(1'b0);
      model = hw.clone();
      model.set_true_bounds();
      load_update(model);
      score_check(24, 1'b1);
    endtask

    // Core and ring resets mid-traffic and mid-load, alone and together
    task test_resets();
      Model next;
      Model partial;
      Document document;
      Document held;
      logic [31:0] word;
      int count;
      ensure_funnels();
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 70;

      $display("Core reset mid-traffic with a low BOUND, which the reset must restore");
      probe_prepare(8);
      next = hw.clone();
      next.bound[0] = probe_split(0);
      load_update(next);
      allow_unsafe = 1'b1;
      for (int index = 0; index < 80; index++)
        send_document(new_document(rng.features(), random_id(), index % 2, 1'b0));
      clocks(rng.range(400, 500));
      core_reset();
      allow_unsafe = 1'b0;
      close_after_reset();
      wait_quiet();
      probe_run(1'b0);

      for (int beat = 0; beat < 4; beat++) begin
        $display("Core reset after beat %0d of a document, the source holding the next beat", beat);
        document = new_document(rng.features(), random_id(), 1'b1, 1'b1);
        send_document(document);
        held = new_document(rng.features(), random_id(), 1'b0, 1'b1);
        send_document(held);
        do begin
          @(negedge vif.clk);
          #(clk_period * 0.1);
        end while (document.beats_taken < beat + 1);
        core_reset(CORE_RESET_CYCLES, 1'b0);
        send_document(new_document(rng.features(), random_id(), 1'b1, 1'b1));
        wait_quiet();
      end

      $display("Core reset mid-load, a document offered through it");
      next = hw.clone();
      for (int index = 0; index < 40; index++)
        next.leaf[index % 4][index / 10][rng.range(0, 63)] = funnel_leaves(index % 4);
      next.set_true_bounds();
      load_begin();
      count = queue_update(next, 1'b0);
      ring_clocks(60);
      document = new_document(rng.features(), random_id(), 1'b0, 1'b1);
      send_document(document);
      core_reset();
      ring_settle();
      wait_drained();
      ring_send(command_frame(OP_CLEAR_ERRORS));
      count = queue_update(next, 1'b0);
      $display("  %0.0f ns: rewrote %0d frames after the reset", vif.clk_edge_time, count);
      ring_settle();
      load_end();
      wait_quiet();
      score_check(30, 1'b1);

      $display("Write while load enable is clear, rejected");
      ring_send(row_frame(2, 4, 1, leaf_row_in(-1100, -1000)));
      status_read(word);
      if (word[0] !== 1'b1)
        fail("south error bit not set by a write with load enable clear");

      $display("Ring reset mid-traffic, which clears the error bits");
      for (int index = 0; index < 120; index++)
        send_document(new_document(rng.features(), random_id(), index / 30 % 2, index % 30 == 29));
      clocks(rng.range(300, 400));
      ring_reset();
      wait_load_seen();
      wait_drained();
      load_end();
      wait_quiet();

      $display("Ring reset in the middle of a LEAF frame");
      next = hw.clone();
      for (int pair = 0; pair < BLOCKS; pair++) begin
        next.leaf[pair][0][13] = funnel_leaves(pair);
        next.leaf[pair][1][rng.range(0, 63)] = funnel_leaves(pair);
        next.node[pair][2][rng.range(0, 63)] = 28'(rng.next());
      end
      next.set_true_bounds();
      load_begin();
      void'(queue_update(next, 1'b1));
      while (!(ring_frame != null && ring_frame.kind == FRAME_LEAF && ring_frame.pair == 0 && ring_frame.slot == 3
               && ring_frame.row == 13 && ring_word == 5))
        @(posedge vif.ring_clk);
      #(ring_period * 0.2);
      ring_reset(RING_RESET_CYCLES, 1'b0);
      wait_drained();
      partial = hw.clone();
      for (int pair = 0; pair < BLOCKS; pair++)
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int row = 0; row < TREES_PER_BLOCK; row++)
            if (row_unsure(pair, slot, row))
              set_model_row(partial, pair, slot, row, model_row(next, pair, slot, row));
      partial.set_true_bounds();
      count = queue_update(partial, 1'b0);
      ring_settle();
      load_end();
      $display("  %0.0f ns: rewrote %0d frames, pair 0 keeps its old row 13", vif.clk_edge_time, count);
      score_check(16, 1'b0);
      load_update(next);
      score_check(16, 1'b1);

      $display("Both resets mid-traffic, the ring reset first");
      for (int index = 0; index < 60; index++)
        send_document(new_document(rng.features(), random_id(), index % 2, 1'b0));
      clocks(rng.range(250, 350));
      both_resets(rng.range(0, ring_reset_leads()));
      wait_load_seen();
      wait_drained();
      load_end();
      close_after_reset();
      wait_quiet();
      score_check(20, 1'b0);
    endtask

    // Documents of a threshold-reach round: A with the best score of 60, B with the lowest partial score at
    // pair 0 and the 32 best of the rest as fills, with BOUND[0] set so that B survives pair 0's test against
    // the fills' 32nd score and is dropped against the one that A brings
    function ReachSet reach_set(string round);
      ReachSet set;
      features_t pool [$];
      score_t scores [$];
      score_t fill_scores [$];
      int fills [$];
      int low;
      int best;
      score_t new_threshold;
      set = new();
      for (int index = 0; index < 60; index++) begin
        pool.push_back(rng.features());
        scores.push_back(hw.score(pool[index]));
      end

      // Take A, B and the fills
      best = 0;
      for (int index = 1; index < 60; index++)
        if (scores[index] > scores[best])
          best = index;
      low = best == 0 ? 1 : 0;
      for (int index = 0; index < 60; index++)
        if (index != best && hw.partial_score(pool[index], 0) < hw.partial_score(pool[low], 0))
          low = index;
      for (int index = 0; index < 60; index++)
        if (index != best && index != low)
          fills.push_back(index);
      fills.sort() with (-scores[item]);
      fills = fills[0:31];
      foreach (fills[index]) begin
        fill_scores.push_back(scores[fills[index]]);
        set.fills.push_back(pool[fills[index]]);
      end
      fill_scores.sort();
      new_threshold = fill_scores[1];
      if (fill_scores[1] == fill_scores[0] || hw.partial_score(pool[low], 0) + hw.true_bound(0) >= new_threshold)
        fail($sformatf("bench fault: no documents fit the %s round: fills %0d %0d, B partial %0d, true bound %0d",
                       round, fill_scores[0], fill_scores[1], hw.partial_score(pool[low], 0), hw.true_bound(0)));

      set.best = pool[best];
      set.low = pool[low];
      set.old_threshold = fill_scores[0];
      set.next = hw.clone();
      set.next.bound[0] = new_threshold - hw.partial_score(pool[low], 0) - 24'sd1;
      set.next.bound[1] = BOUND_RESET;
      set.next.bound[2] = BOUND_RESET;
      return set;
    endfunction

    // One query of 32 fill documents, then document A with the best score and B, the last, a set number
    // of cycles after A. BOUND[0] is chosen so that B survives pair 0's test against the old 32nd score and
    // is dropped against the one that A brings. Give whether B was dropped there, seen as an early list.
    // Documents of the other tag can go just ahead of A, so that A meets pair 0 with that many lanes busy.
    task latency_round(bit tag, int offset, int ahead, output bit dropped);
      ReachSet set;
      Document first;
      Document second;
      Document leader;
      Query query;
      Model next;
      longint target;
      longint streamed;
      set = reach_set("latency");
      next = set.next;
      if (differences(next) > 0)
        load_update(next);

      // Fill the list and let every fill document reach it
      foreach (set.fills[index])
        send_document(new_document(set.fills[index], random_id(), tag, 1'b0));
      wait_quiet();
      clocks(400);

      // Send the documents ahead of A, then A, each taken AHEAD_SPACING cycles after the one before
      first = new_document(set.best, random_id(), tag, 1'b0);
      for (int index = 0; index <= ahead; index++) begin
        if (index < ahead)
          leader = new_document(rng.features(), random_id(), !tag, index == ahead - 1);
        else
          leader = first;
        if (index > 0) begin
          target = last_first_beat + AHEAD_SPACING;
          do begin
            @(posedge vif.clk);
            #(clk_period * 0.25);
          end while (vif.core_cycle < target - 1);
        end
        send_document(leader);
        wait_taken(leader);
        if (index > 0 && leader.first_cycle != target)
          fail($sformatf("bench fault: document %0d taken in cycle %0d, not %0d", leader.serial, leader.first_cycle, target));
      end
      query = open_query[tag];

      // Offer B so that the port takes it exactly offset cycles after A
      second = new_document(set.low, random_id(), tag, 1'b1);
      target = first.first_cycle + offset;
      do begin
        @(posedge vif.clk);
        #(clk_period * 0.25);
      end while (vif.core_cycle < target - 1);
      send_document(second);
      wait_quiet();
      if (second.first_cycle != target)
        fail($sformatf("bench fault: document B taken in cycle %0d, not %0d", second.first_cycle, target));
      streamed = query.first_record_cycle - second.first_cycle;
      dropped = streamed < 200;
      if (dropped)
        $display("  B taken %0d cycles after A, %0d documents ahead of A: the list streamed %0d cycles after B, so B was dropped at pair 0",
                 offset, ahead, streamed);
      else
        $display("  B taken %0d cycles after A, %0d documents ahead of A: the list streamed %0d cycles after B, so B passed pair 0",
                 offset, ahead, streamed);
    endtask

    // A new 32nd score reaches the list 308 cycles after its document is taken and pair 0's test 6 cycles
    // later. A document reaches that test 76 cycles after it is taken, so it must meet the new score when
    // taken 238 cycles after the document that brings it.
    task test_latency();
      bit dropped [2];
      north_mode = NORTH_ALWAYS;
      beat_gap_percent = 0;
      document_gap_percent = 0;
      $display("Threshold reach: B taken 237 and 238 cycles after A, which raises the 32nd score");
      latency_round(1'b0, 237, 0, dropped[0]);
      latency_round(1'b1, 238, 0, dropped[1]);
      if (!dropped[1])
        fail("document B taken 238 cycles after A passed pair 0: the new 32nd score came later than 308 + 6 cycles allow");
      $display("FIGURE threshold_reach %0d", dropped[0] ? 237 : (dropped[1] ? 238 : 239));

      // Repeat at 238 cycles with pair 0 partly busy, which must not slow A down
      $display("Threshold reach with 1 to %0d documents of the other tag just ahead of A", LATENCY_AHEAD);
      for (int ahead = 1; ahead <= LATENCY_AHEAD; ahead++) begin
        latency_round(1'(ahead), 238, ahead, dropped[1]);
        if (!dropped[1])
          fail($sformatf("document B taken 238 cycles after A passed pair 0 with %0d documents ahead of A: the new 32nd score came late", ahead));
      end
      buffer_wait_reach();
      model_restore_bounds();
    endtask

    // Four documents taken 4 cycles apart fill lanes 0 to 3 of pair 0's west engine: P and Q of the other
    // tag take exit buffers 0 and 1, X and A of this tag wait. X takes buffer 0 when P's last beat has left
    // and is then dropped, so A waits for buffer 1 until Q's last beat has left, 20 cycles after Q reserved
    // it and 12 cycles after A's own request. A's new 32nd score then reaches pair 0's test 12 cycles later
    // than in a round without the wait. Give whether B, taken offset cycles after A, was dropped there.
    task buffer_wait_round(bit tag, int offset, output bit dropped);
      ReachSet set;
      int tries;
      features_t drop_features;
      Document group [4];
      Document second;
      Query query;
      Model next;
      longint target;
      longint streamed;
      set = reach_set("buffer wait");
      next = set.next;

      // Find X, which pair 0 drops against the 32nd score of the fills
      tries = 0;
      do begin
        drop_features = rng.features();
        tries++;
      end while (!exit_drops(hw.partial_score(drop_features, 0), next.bound[0], set.old_threshold) && tries < 4000);
      if (tries >= 4000)
        fail("bench fault: no document found that pair 0 drops in the buffer wait round");

      if (differences(next) > 0)
        load_update(next);

      // Fill the list and let every fill document reach it
      foreach (set.fills[index])
        send_document(new_document(set.fills[index], random_id(), tag, 1'b0));
      wait_quiet();
      clocks(400);

      // Offer P, Q, X and A together, so that the port takes them back to back
      group[0] = new_document(rng.features(), random_id(), !tag, 1'b0);
      group[1] = new_document(rng.features(), random_id(), !tag, 1'b1);
      group[2] = new_document(drop_features, random_id(), tag, 1'b0);
      group[3] = new_document(set.best, random_id(), tag, 1'b0);
      foreach (group[index])
        send_document(group[index]);
      wait_taken(group[3]);
      for (int index = 1; index < 4; index++)
        if (group[index].first_cycle != group[index - 1].first_cycle + 4)
          fail($sformatf("bench fault: buffer wait document %0d taken in cycle %0d, not 4 cycles after cycle %0d",
                         group[index].serial, group[index].first_cycle, group[index - 1].first_cycle));
      query = open_query[tag];

      // Offer B so that the port takes it exactly offset cycles after A
      second = new_document(set.low, random_id(), tag, 1'b1);
      target = group[3].first_cycle + offset;
      do begin
        @(posedge vif.clk);
        #(clk_period * 0.25);
      end while (vif.core_cycle < target - 1);
      send_document(second);
      wait_quiet();
      if (second.first_cycle != target)
        fail($sformatf("bench fault: document B taken in cycle %0d, not %0d", second.first_cycle, target));
      streamed = query.first_record_cycle - second.first_cycle;
      dropped = streamed < 200;
      if (dropped)
        $display("  B taken %0d cycles after A, which waited for exit buffer 1: the list streamed %0d cycles after B, so B was dropped at pair 0",
                 offset, streamed);
      else
        $display("  B taken %0d cycles after A, which waited for exit buffer 1: the list streamed %0d cycles after B, so B passed pair 0",
                 offset, streamed);
    endtask

    // Repeat the threshold reach with A waiting 12 cycles for an exit buffer whose survivor is streaming
    task buffer_wait_reach();
      bit dropped [2];
      $display("Threshold reach with A waiting for exit buffer 1: B taken 249 and 250 cycles after A");
      buffer_wait_round(1'b0, 238 + 12 - 1, dropped[0]);
      buffer_wait_round(1'b1, 238 + 12, dropped[1]);
      if (dropped[0])
        fail("document B taken 249 cycles after A was dropped at pair 0: A left its exit buffer wait early");
      if (!dropped[1])
        fail("document B taken 250 cycles after A passed pair 0: A left its exit buffer wait late");
    endtask

    // Bursts of 4 to 24 documents after idle gaps of up to 120 cycles, in queries long enough to fill the
    // lists, so that the exit tests drop documents between survivors. The tag changes on +tag_change percent
    // of the documents. No sign-off run uses this phase; make bench-queue-depth runs it to look for deep
    // station queues.
    task test_bursts();
      int remaining [2];
      int change = 50;
      int size;
      bit tag;
      Model model;
      void'($value$plusargs("tag_change=%d", change));
      model = hw.clone();
      model.set_true_bounds();
      if (model.bound[0] != hw.bound[0] || model.bound[1] != hw.bound[1] || model.bound[2] != hw.bound[2])
        load_update(model);
      north_mode = NORTH_ALWAYS;
      remaining[0] = 0;
      remaining[1] = 0;
      tag = 1'b0;
      $display("30 bursts of 4 to 24 documents, tag changed on %0d%% of them", change);
      for (int burst = 0; burst < 30; burst++) begin
        size = rng.range(4, 24);
        for (int index = 0; index < size; index++) begin
          if (rng.chance(change))
            tag = !tag;
          if (remaining[tag] == 0)
            remaining[tag] = rng.range(34, 120);
          remaining[tag]--;
          send_document(new_document(rng.features(), random_id(), tag, remaining[tag] == 0));
        end
        wait_source();
        clocks(rng.range(0, 120));
      end
      for (int other = 0; other < 2; other++)
        if (remaining[other] > 0)
          send_document(new_document(rng.features(), random_id(), 1'(other), 1'b1));
      wait_quiet();
    endtask

    // Survivor queues
    features_t queue_drops [3][$];
    score_t queue_threshold;

    // Fill the tag 0 list with high scores, then draw documents that each exit block drops
    task queue_fill();
      features_t pool [$];
      score_t scores [$];
      int order [$];
      features_t features;
      int block;
      int tries;
      Model model;
      model = hw.clone();
      model.set_true_bounds();
      if (differences(model) > 0)
        load_update(model);
      for (int index = 0; index < 400; index++) begin
        pool.push_back(rng.features());
        scores.push_back(hw.score(pool[index]));
        order.push_back(index);
      end
      order.sort() with (-scores[item]);
      queue_threshold = scores[order[LIST_LENGTH - 1]];
      for (int index = 0; index < LIST_LENGTH; index++)
        send_document(new_document(pool[order[index]], 16'h6000 + 16'(index), 1'b0, 1'b0));
      wait_quiet();
      clocks(400);

      for (int exit_block = 0; exit_block < 3; exit_block++)
        queue_drops[exit_block].delete();
      tries = 0;
      while ((queue_drops[0].size() < 8 || queue_drops[1].size() < 8 || queue_drops[2].size() < 8) && tries < 20000) begin
        features = rng.features();
        block = 3;
        for (int exit_block = 2; exit_block >= 0; exit_block--)
          if (exit_drops(hw.partial_score(features, exit_block), hw.bound[exit_block], queue_threshold))
            block = exit_block;
        if (block < 3)
          queue_drops[block].push_back(features);
        tries++;
      end
      if (queue_drops[0].size() == 0 || queue_drops[1].size() == 0 || queue_drops[2].size() == 0)
        fail($sformatf("bench fault: no documents that exit blocks 0 to 2 drop against the 32nd score %0d", queue_threshold));
    endtask

    // Send one round, survivors as a tag 1 query and drops on tag 0, and check that every survivor streams once
    task queue_round(int station);
      string plan;
      int survivors;
      int count;
      int records;
      int lists;
      Document document;
      plan = QUEUE_PLANS[station];
      survivors = 0;
      for (int index = 0; index < plan.len(); index++)
        if (plan[index] == "s")
          survivors++;
      $display("  %0.0f ns: round for station %0d, %0d documents, %0d survivors: %s", vif.clk_edge_time, station,
               plan.len(), survivors, plan);
      records = records_taken;
      lists = lists_streamed;

      // Give every survivor its own ID, so that a duplicate shows on the north edge
      count = 0;
      for (int index = 0; index < plan.len(); index++) begin
        if (plan[index] == "s") begin
          count++;
          document = new_document(rng.features(), 16'h5000 + 16'(64 * station + index), 1'b1, count == survivors);
        end else begin
          document = new_document(queue_drops[plan[index] - "0"][index % queue_drops[plan[index] - "0"].size()],
                                  16'h7000 + 16'(64 * station + index), 1'b0, 1'b0);
          document.expect_drop = 1'b1;
        end
        send_document(document);
      end
      wait_quiet();

      if (records_taken - records != survivors || lists_streamed - lists != 1)
        fail($sformatf("station %0d round: %0d records in %0d lists on the north edge, expected %0d in 1",
                       station, records_taken - records, lists_streamed - lists, survivors));
      clocks(200);
    endtask

    // Drive each station's survivor queue to its deepest known occupancy, at a full list on tag 0
    task test_queues();
      Document document;
      north_mode = NORTH_ALWAYS;
      beat_gap_percent = 0;
      document_gap_percent = 0;
      $display("Survivor queues of stations 0 to 2: bursts of survivors and drops against a full list");
      queue_fill();
      for (int station = 0; station < 3; station++)
        queue_round(station);

      // Close the tag 0 query, whose list must still hold the fills
      document = new_document(queue_drops[0][0], 16'h7FFF, 1'b0, 1'b1);
      document.expect_drop = 1'b1;
      send_document(document);
      wait_quiet();
    endtask

    task model_restore_bounds();
      Model next;
      next = hw.clone();
      next.set_true_bounds();
      if (differences(next) > 0)
        load_update(next);
    endtask

    function void set_model_row(Model model, int pair, int slot, int row, leaf_row_t data);
      if (slot < NODE_MEMORIES)
        model.node[pair][slot][row] = data[27:0];
      else
        model.leaf[pair][slot - NODE_MEMORIES][row] = data;
    endfunction

    // Hand-off sweeps. Each round moves every leaf of one funnel row by its own power of two, so one
    // score after a batch of rounds shows which rows were written.
    SweepRound sweep_batch [$];
    int sweep_next_row [BLOCKS];

    function leaf_row_t shifted_row(leaf_row_t row, int amount);
      for (int leaf = 0; leaf < LEAVES_PER_MEMORY; leaf++)
        row[16 * leaf +: 16] = row[16 * leaf +: 16] + 16'(amount);
      return row;
    endfunction

    function int row_sum(leaf_row_t row);
      int sum;
      sum = 0;
      for (int leaf = 0; leaf < LEAVES_PER_MEMORY; leaf++)
        sum += int'($signed(row[16 * leaf +: 16]));
      return sum;
    endfunction

    function string outcome_text(int outcome);
      if (outcome == ROW_KEPT)
        return "not written";
      if (outcome == ROW_WRITTEN)
        return "written";
      return "written or not";
    endfunction

    function string reset_text(int kind, int offset, int lead);
      if (kind == RESET_CORE)
        return $sformatf("core reset %0d clk cycles after the last word", offset);
      if (kind == RESET_RING)
        return $sformatf("ring reset at ring offset %0d from the last word", offset);
      return $sformatf("both resets at ring offset %0d, rst_n %0d clk cycles behind", offset, lead);
    endfunction

    // Assert a reset at an offset from the last word of a frame. A core offset counts clk cycles from the
    // edge at which the south node takes the last word. A ring offset of 1 falls in the ring cycle after
    // the last word was sent, and one of 0 or less falls before it, so the frame is cut short.
    task reset_at(RingFrame frame, int kind, int offset, int lead);
      if (kind == RESET_CORE || offset > 0) begin
        while (!frame.sent)
          @(posedge vif.ring_clk);
      end else begin
        while (!(ring_frame == frame && ring_word == frame.words.size() - 1 + offset))
          @(posedge vif.ring_clk);
      end
      if (kind == RESET_CORE) begin
        #(offset * clk_period + ring_period * 0.02);
        core_reset(CORE_RESET_CYCLES, 1'b0);
        return;
      end
      if (offset > 1)
        ring_clocks(offset - 1);
      #(ring_period * 0.3);
      if (kind == RESET_RING)
        ring_reset(RING_RESET_CYCLES, 1'b0);
      else
        both_resets(lead, 1'b0);
    endtask

    // A core reset never stops a hand-off whose frame the south node took. A ring reset that cuts the
    // frame short leaves the row unwritten, and one that falls after the last word, which reaches the
    // node at least two ring cycles ahead of the synchronized reset, finds the request seen by the core.
    function int round_outcome(int kind, int offset);
      if (kind == RESET_CORE)
        return ROW_WRITTEN;
      if (offset <= 0)
        return ROW_KEPT;
      if (kind == RESET_RING)
        return ROW_WRITTEN;
      return ROW_EITHER;
    endfunction

    task sweep_round(int kind, int pair, int offset, int lead = 0);
      SweepRound round;
      RingFrame frame;
      round = new();
      round.kind = kind;
      round.pair = pair;
      round.offset = offset;
      round.lead = lead;
      round.row = HANDOFF_FIRST_ROW + sweep_next_row[pair];
      sweep_next_row[pair] = (sweep_next_row[pair] + 1) % (TREES_PER_BLOCK - HANDOFF_FIRST_ROW);
      round.allowed = round_outcome(kind, offset);
      round.old_row = model_row(hw, pair, 3, round.row);
      round.sign = row_sum(round.old_row) > 0 ? -1 : 1;
      round.new_row = shifted_row(round.old_row, round.sign * (1 << sweep_batch.size()));
      frame = row_frame(pair, 3, round.row, round.new_row);
      ring_send(frame);
      reset_at(frame, kind, offset, lead);
      wait_drained();
      sweep_batch.push_back(round);
      if (sweep_batch.size() == BATCH_ROUNDS)
        sweep_measure(1'b1);
    endtask

    // Decode which rows of the batch a measured score saw written, -1 when no set of whole rows gives it
    function int written_pattern(score_t measured, score_t base);
      int pattern;
      if ($isunknown(measured))
        return -1;
      pattern = int'(measured) - int'(base);
      // A round moved down adds its power of two when its row was not written
      foreach (sweep_batch[index])
        if (sweep_batch[index].sign < 0)
          pattern += 1 << index;
      if (pattern < 0 || pattern >= (1 << sweep_batch.size()))
        return -1;
      foreach (sweep_batch[index])
        if (sweep_batch[index].sign < 0)
          pattern ^= 1 << index;
      return pattern;
    endfunction

    // Score one query of ten documents with load enable clear, which fills both engines of pair 0,
    // and decode from each document which rows of the batch it saw written
    task sweep_measure(bit resume);
      SweepRound round;
      Document documents [MEASURE_DOCUMENTS];
      score_t base [MEASURE_DOCUMENTS];
      int patterns [MEASURE_DOCUMENTS];
      int pattern;
      int differ;
      bit written;
      bit reopen;
      string outcomes;
      if (sweep_batch.size() == 0) begin
        if (!resume)
          load_end();
        return;
      end
      load_end();
      foreach (sweep_batch[index]) begin
        set_row(sweep_batch[index].pair, 3, sweep_batch[index].row, sweep_batch[index].old_row);
        mark_row(sweep_batch[index].pair, 3, sweep_batch[index].row, 1'b0);
      end
      for (int index = 0; index < MEASURE_DOCUMENTS; index++) begin
        documents[index] = new_document(rng.features(), 16'h6000 + 16'(index), 1'b0, index == MEASURE_DOCUMENTS - 1);
        documents[index].measure = 1'b1;
        base[index] = hw.score(documents[index].features);
        send_document(documents[index]);
      end
      wait_quiet();
      pattern = written_pattern(documents[0].score, base[0]);
      differ = '0;
      for (int index = 0; index < MEASURE_DOCUMENTS; index++) begin
        patterns[index] = written_pattern(documents[index].score, base[index]);
        if (patterns[index] < 0)
          fail($sformatf("hand-off rounds: score %0d against %0d with no row written, which no set of whole rows gives",
                         documents[index].score, base[index]));
        else if (pattern >= 0)
          differ |= patterns[index] ^ pattern;
      end
      foreach (sweep_batch[index])
        if (differ[index])
          fail($sformatf("pair %0d row %0d written in one engine of the pair and not in the other after a %s",
                         sweep_batch[index].pair, sweep_batch[index].row,
                         reset_text(sweep_batch[index].kind, sweep_batch[index].offset, sweep_batch[index].lead)));
      foreach (patterns[index])
        if (patterns[index] < 0)
          pattern = -1;
      foreach (sweep_batch[index]) begin
        round = sweep_batch[index];
        if (pattern < 0 || differ[index]) begin
          mark_row(round.pair, 3, round.row, 1'b1);
          outcomes = {outcomes, $sformatf(" %0d?", round.offset)};
          continue;
        end
        written = pattern[index];
        if ((round.allowed == ROW_KEPT && written) || (round.allowed == ROW_WRITTEN && !written))
          fail($sformatf("pair %0d row %0d %s after a %s, which must leave it %s", round.pair, round.row,
                         written ? "written" : "not written", reset_text(round.kind, round.offset, round.lead),
                         outcome_text(round.allowed)));
        if (written)
          set_row(round.pair, 3, round.row, round.new_row);
        outcomes = {outcomes, $sformatf(" %0d%s", round.offset, written ? "w" : "-")};
      end
      $display("  %0.0f ns: %0d rounds measured by %0d documents; offsets and rows written (w):%s", vif.clk_edge_time,
               sweep_batch.size(), MEASURE_DOCUMENTS, outcomes);
      reopen = resume || unsure_rows > 0;
      if (reopen)
        load_begin();
      foreach (sweep_batch[index])
        if (row_unsure(sweep_batch[index].pair, 3, sweep_batch[index].row))
          ring_send(row_frame(sweep_batch[index].pair, 3, sweep_batch[index].row, sweep_batch[index].new_row));
      ring_settle();
      if (reopen && !resume)
        load_end();
      sweep_batch.delete();
    endtask

    // Resets in each cycle of the four phases of a ring-to-core hand-off
    task test_handoff();
      Model next;
      int first;
      int last;
      int leads;
      ensure_funnels();
      north_mode = NORTH_ALWAYS;
      next = hw.clone();
      for (int row = HANDOFF_FIRST_ROW; row < TREES_PER_BLOCK; row++) begin
        funnel(next, 0, row);
        funnel(next, 3, row);
      end
      next.bound[0] = BOUND_RESET;
      next.bound[1] = BOUND_RESET;
      next.bound[2] = BOUND_RESET;
      load_update(next);
      load_begin();

      first = 0;
      last = clk_ceil(PAIR0_HANDOFF_TO * ring_period);
      $display("Core reset in each clk cycle of a pair 0 hand-off, %s after the last word", clk_span(first, last));
      for (int offset = first; offset <= last; offset++)
        sweep_round(RESET_CORE, 0, offset);
      sweep_measure(1'b1);

      first = clk_floor(PAIR3_HANDOFF_FROM * ring_period);
      last = clk_ceil(PAIR3_HANDOFF_TO * ring_period);
      $display("Core reset in each clk cycle of a pair 3 hand-off, %s after the last word", clk_span(first, last));
      for (int offset = first; offset <= last; offset++)
        sweep_round(RESET_CORE, 3, offset);
      sweep_measure(1'b1);

      $display("Ring reset in each ring cycle from mid-frame to past a hand-off, pair 0 %s and pair 3 %s from the last word",
               ring_span(-7, 8), ring_span(-2, 8));
      for (int offset = -7; offset <= 8; offset++)
        sweep_round(RESET_RING, 0, offset);
      sweep_measure(1'b1);
      for (int offset = -2; offset <= 8; offset++)
        sweep_round(RESET_RING, 3, offset);
      sweep_measure(1'b1);

      // Run every lead at ring offsets 1 to 3 and one lead, stepped by 7, at each other offset
      leads = ring_reset_leads();
      $display("Both resets in each ring cycle of a hand-off, %s, rst_n %s behind ring_rst_n",
               ring_span(-1, 8), clk_span(0, leads - 1));
      for (int offset = -1; offset <= 8; offset++)
        for (int lead = 0; lead < leads; lead++)
          if ((offset >= 1 && offset <= 3) || lead == (offset + 1) * 7 % leads)
            sweep_round(RESET_BOTH, 0, offset, lead);
      sweep_measure(1'b0);
      score_check(30, 1'b1);
    endtask

    // Queue documents of alternating tags
    function void send_traffic(int count, bit close);
      for (int index = 0; index < count; index++)
        send_document(new_document(rng.features(), random_id(), index % 2, close && index >= count - 2));
    endfunction

    // Each reset alone mid-traffic, every port busy in the first cycle after it
    task test_access();
      jitter_inputs = 1'b1;
      north_percent = 80;

      $display("Core reset mid-traffic with a record held on the north edge");
      north_mode = NORTH_HOLD;
      send_traffic(6, 1'b1);
      while (north_valid_seen !== 1'b1)
        @(posedge vif.clk);
      send_traffic(20, 1'b0);
      clocks(rng.range(3, 30));
      fork
        core_reset();
        begin
          wait (vif.rst_n === 1'b0);
          send_traffic(8, 1'b0);
          wait (vif.rst_n === 1'b1);
          ring_status_word();
          $display("  %0.0f ns: core reset ends, %0d beats waiting at the south port, STATUS queued", vif.clk_edge_time,
                   south_queue.size() + (south_offer != null));
        end
      join
      clocks(rng.range(10, 60));
      north_mode = NORTH_RANDOM;
      close_after_reset();
      wait_quiet();

      $display("Ring reset mid-document with a record held on the north edge");
      north_mode = NORTH_HOLD;
      send_traffic(6, 1'b1);
      while (north_valid_seen !== 1'b1)
        @(posedge vif.clk);
      send_traffic(20, 1'b0);
      while (partial_document == null)
        @(posedge vif.clk);
      ring_early_cycles = RING_FIRST_WORD - 1;
      early_words_lost = 0;
      ring_reset(RING_RESET_CYCLES, 1'b0);
      repeat (RING_FIRST_WORD - 1)
        ring_status_word();
      ring_clocks(RING_FIRST_WORD + RING_LATENCY + 1);
      ring_early_cycles = 0;
      $display("  %0d of the %0d STATUS words sent in the first ring cycles after the release were lost",
               early_words_lost, RING_FIRST_WORD);
      clocks(rng.range(10, 60));
      north_mode = NORTH_RANDOM;
      wait_load_seen();
      wait_drained();
      load_end();
      close_queries();
      wait_quiet();
    endtask

    // Each reset alone at its minimum length, then both, rst_n falling in each clk cycle of the ring reset
    task test_minimum();
      jitter_inputs = 1'b1;
      north_mode = NORTH_RANDOM;
      north_percent = 80;

      $display("Core reset alone, %0d clk cycles, mid-traffic", CORE_RESET_CYCLES);
      send_traffic(30, 1'b0);
      clocks(rng.range(100, 200));
      core_reset(CORE_RESET_CYCLES);
      close_after_reset();
      wait_quiet();

      $display("Ring reset alone, %0d ring cycles, mid-traffic", RING_RESET_CYCLES);
      send_traffic(30, 1'b1);
      clocks(rng.range(100, 200));
      ring_reset(RING_RESET_CYCLES);
      wait_load_seen();
      wait_drained();
      load_end();
      wait_quiet();

      $display("Both resets at their minimum lengths, rst_n %s behind ring_rst_n", clk_span(0, ring_reset_leads() - 1));
      for (int lead = 0; lead < ring_reset_leads(); lead++) begin
        send_traffic(8, 1'b0);
        clocks(rng.range(20, 60));
        both_resets(lead);
        wait_load_seen();
        wait_drained();
        load_end();
        close_after_reset();
      end
      wait_quiet();
      score_check(12, 1'b0);
    endtask

    // BOUND[0] in its hand-off, a ring reset in each ring cycle from the word to past the exchange.
    // The word reaches the south node ahead of the synchronized reset, so every write lands, which a
    // probe against a full list shows.
    task bound_ring_sweep();
      TopList list;
      Document document;
      RingFrame frame;
      score_t value;
      probe_prepare(9);
      probe_mode = 1'b1;
      list = new();
      for (int index = 0; index < LIST_LENGTH; index++) begin
        document = new_document(probe_fill, 16'h4000 + 16'(index), 1'b0, 1'b0);
        list.insert(probe_fill_score, document.id);
        send_document(document);
      end
      wait_taken(document);
      clocks(400);
      $display("  ring reset %s after the BOUND word", ring_span(1, 9));
      for (int offset = 1; offset <= 9; offset++) begin
        value = offset % 2 ? -24'sh400000 : BOUND_RESET;
        load_begin();
        frame = bound_frame(0, value);
        ring_send(frame);
        reset_at(frame, RESET_RING, offset, 0);
        wait_load_seen();
        wait_drained();
        load_end();
        hw.bound[0] = value;
        bound_unsure[0] = 1'b0;
        bounds_dirty = 1'b1;
        $display("  ring offset %0d: BOUND[0] must now be %0d", offset, value);
        probe_document(list, probe_pool[offset - 1], 16'h0100 + 16'(offset), 1'b0, 1'b0);
      end
      probe_document(list, probe_fill, 16'h7FF0, 1'b0, 1'b1);
      wait_quiet();
      probe_mode = 1'b0;
    endtask

    // BOUND[0] in its hand-off, a core reset in each clk cycle of the exchange. The reset may leave
    // either value, so the next write must land without an error, and the last is probed.
    task bound_core_sweep();
      RingFrame frame;
      int last;
      last = clk_ceil(BOUND_HANDOFF_RING * ring_period) - 1;
      $display("  core reset %s after the BOUND word", clk_span(0, last));
      probe_prepare(8);
      load_begin();
      for (int offset = 0; offset <= last; offset++) begin
        frame = bound_frame(0, offset % 2 ? -24'sh400000 : BOUND_RESET);
        ring_send(frame);
        reset_at(frame, RESET_CORE, offset, 0);
        wait_drained();
        ring_send(bound_frame(0, offset == last ? probe_split(0) : BOUND_RESET));
        ring_status_word();
        ring_settle();
      end
      load_end();
      probe_run(1'b1);
    endtask

    // Resets along load enable's way to the south port
    task load_sweeps();
      RingFrame frame;
      Document document;
      Document next;
      int first;
      int last;
      first = clk_floor(LOAD_CROSSING_FROM * ring_period);
      last = clk_ceil(LOAD_CROSSING_TO * ring_period);

      $display("CLEAR_LOAD crossing into the core, a core reset in each clk cycle, %s after CLEAR_LOAD", clk_span(first, last));
      for (int offset = first; offset <= last; offset++) begin
        load_begin();
        document = new_document(rng.features(), random_id(), offset % 2, 1'b1);
        send_document(document);
        frame = command_frame(OP_CLEAR_LOAD);
        ring_send(frame);
        reset_at(frame, RESET_CORE, offset, 0);
        next = new_document(rng.features(), random_id(), !document.tag, 1'b1);
        send_document(next);
        wait_taken(next, 400);
        if (document.lost)
          $display("  offset %0d: the document offered before CLEAR_LOAD was lost to the reset", offset);
        wait_quiet();
      end

      $display("SET_LOAD crossing into the core, a core reset in each clk cycle, %s after SET_LOAD", clk_span(first, last));
      for (int offset = first; offset <= last; offset++) begin
        wait_clear_gap();
        send_traffic(10, 1'b1);
        clocks(rng.range(0, 20));
        frame = command_frame(OP_SET_LOAD);
        ring_send(frame);
        while (!frame.sent)
          @(posedge vif.ring_clk);
        block_documents(load_reaches_port(RING_LATENCY * ring_period));
        #(offset * clk_period + ring_period * 0.02);
        core_reset(CORE_RESET_CYCLES, 1'b0);
        wait_load_seen();
        wait_drained();
        load_end();
        close_after_reset();
        wait_quiet();
      end

      $display("CLEAR_LOAD on the ring, a ring reset in each ring cycle behind it, %s", ring_span(1, 12));
      for (int offset = 1; offset <= 12; offset++) begin
        load_begin();
        send_traffic(6, 1'b1);
        frame = command_frame(OP_CLEAR_LOAD);
        ring_send(frame);
        reset_at(frame, RESET_RING, offset, 0);
        wait_load_seen();
        wait_drained();
        load_end();
        wait_quiet();
      end
    endtask

    // Resets across drained rising and crossing into the ring
    task drained_sweeps();
      RingFrame frame;
      int row;
      int first;
      int last;
      row = 0;
      first = clk_floor(DRAINED_CROSSING_FROM * ring_period);
      last = clk_ceil(DRAINED_CROSSING_TO * ring_period);

      $display("Drained rising, a core reset in each clk cycle, %s after SET_LOAD", clk_span(first, last));
      for (int offset = first; offset <= last; offset++) begin
        wait_clear_gap();
        frame = command_frame(OP_SET_LOAD);
        ring_send(frame);
        reset_at(frame, RESET_CORE, offset, 0);
        wait_drained();
        ring_send(row_frame(offset % 4, 3, FUNNEL_ROWS[row++ % 6], funnel_leaves(offset % 4)));
        ring_status_word();
        load_end();
      end

      $display("Drained crossing into the ring, a ring reset in each ring cycle, %s after SET_LOAD", ring_span(8, 22));
      for (int offset = 8; offset <= 22; offset++) begin
        wait_clear_gap();
        frame = command_frame(OP_SET_LOAD);
        ring_send(frame);
        reset_at(frame, RESET_RING, offset, 0);
        wait_drained();
        ring_send(row_frame(offset % 4, 3, FUNNEL_ROWS[row++ % 6], funnel_leaves(offset % 4)));
        ring_status_word();
        load_end();
      end
      score_check(16, 1'b1);
    endtask

    // BOUND, load enable and drained crossings
    task test_crossings();
      ensure_funnels();
      north_mode = NORTH_ALWAYS;
      jitter_inputs = 1'b0;
      $display("BOUND hand-off, a ring reset in each ring cycle");
      bound_ring_sweep();
      $display("BOUND hand-off, a core reset in each clk cycle");
      bound_core_sweep();
      model_restore_bounds();
      load_sweeps();
      drained_sweeps();
    endtask

    // Documents that take leaf 0 or leaf 32 of every tree of the extreme model
    function features_t extreme_features(int kind);
      features_t features;
      features = rng.features();
      for (int feature = 0; feature < FEATURES; feature++)
        if (kind == 1)
          features[8 * feature + 7] = 1'b0;
        else if (kind == 2)
          features[8 * feature + 7] = 1'b1;
      return features;
    endfunction

    // A query of equal scores: 32 fill documents, then documents that tie them
    task tie_round(bit tag, int kind);
      probe_pool.delete();
      probe_fill = extreme_features(kind);
      probe_fill_score = hw.score(probe_fill);
      probe_ids = {16'h0005, 16'h0005, 16'h4003, 16'h0001, 16'hFFFF, 16'h401F};
      foreach (probe_ids[index])
        probe_pool.push_back(extreme_features(kind));
      probe_run(tag);
    endtask

    // Every leaf 0x7FFF below index 32 and 0x8000 from 32, chosen by the top bit of one feature
    function Model extreme_model();
      Model model;
      model = new();
      for (int block = 0; block < BLOCKS; block++)
        for (int row = 0; row < TREES_PER_BLOCK; row++) begin
          model.set_level(block, row, 0, row, 127);
          for (int level = 1; level < 6; level++)
            model.set_level(block, row, level, rng.range(0, 63), 255);
          for (int index = 0; index < 64; index++)
            model.set_leaf(block, row, index, index < 32 ? 16'sh7FFF : 16'sh8000);
        end
      model.bound[0] = BOUND_RESET;
      model.bound[1] = BOUND_RESET;
      model.bound[2] = BOUND_RESET;
      return model;
    endfunction

    // Extreme leaves and bounds, ties, busy tags, inputs that move between edges
    task test_ports();
      Model model;
      jitter_inputs = 1'b1;
      jitter_percent = 40;
      north_mode = NORTH_RANDOM;
      north_percent = 60;
      $display("Every leaf taken 0x7FFF, BOUND at its reset value");
      tie_round(1'b0, 1);
      $display("Every leaf taken 0x8000, BOUND at its reset value");
      tie_round(1'b1, 2);
      $display("Ties on both tags with repeated IDs");
      for (int index = 0; index < 80; index++)
        send_document(new_document(extreme_features(rng.range(0, 2)), 16'(rng.range(0, 20)), index % 2, index >= 78));
      wait_quiet();
      $display("Every leaf taken 0x7FFF, true BOUND");
      model = hw.clone();
      model.set_true_bounds();
      load_update(model);
      tie_round(1'b1, 1);
      $display("Every leaf taken 0x8000, BOUND at the remaining sum of 0x8000 leaves");
      model.bound[0] = -24'sd6291456;
      model.bound[1] = -24'sd4194304;
      model.bound[2] = -24'sd2097152;
      load_update(model);
      tie_round(1'b0, 2);
      model.set_true_bounds();
      load_update(model);
      $display("Busy tags at the south port under north back-pressure");
      north_mode = NORTH_HOLD;
      for (int index = 0; index < 12; index++)
        send_document(new_document(extreme_features(rng.range(0, 2)), random_id(), index % 3 == 0, 1'b1));
      clocks(900);
      north_mode = NORTH_RANDOM;
      north_percent = 20;
      wait_quiet();
    endtask

    // Power-on reset, both asserted from time zero for their minimum lengths
    task power_on(bit offer_first);
      hw = new();
      for (int pair = 0; pair < BLOCKS; pair++) begin
        pair_end[pair] = -1000;
        pair_state[pair] = LANDED;
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int row = 0; row < TREES_PER_BLOCK; row++)
            mark_row(pair, slot, row, 1'b1);
      end
      hw.bound[0] = BOUND_RESET;
      hw.bound[1] = BOUND_RESET;
      hw.bound[2] = BOUND_RESET;
      // Offer a document from the first cycle, which load enable must hold until the model is loaded
      core_load_blocked = 1'b1;
      load_blocked_from = 0;
      if (offer_first)
        send_document(new_document(rng.features(), random_id(), 1'b1, 1'b1));
      fork
        begin
          repeat (CORE_RESET_CYCLES)
            @(posedge vif.clk);
          #(clk_period * 0.55);
          vif.rst_n = 1'b1;
          core_release_cycle = vif.core_cycle;
          ready_low_to = vif.core_cycle + 15;
          north_low_to = vif.core_cycle + 20;
          lost_from = NEVER;
        end
        begin
          repeat (RING_RESET_CYCLES)
            @(posedge vif.ring_clk);
          #(ring_period * 0.45);
          ring_release();
        end
      join
      ring_clocks(14);
      ring_check_from = vif.ring_cycle + 1;
      ring_checks = 1'b1;
      vif.port_checks = 1'b1;
      clocks(40);
      core_window = 1'b0;
      $display("  resets released in clk cycle %0d and ring cycle %0d; last unknown: south_ready %s, north_valid %s, ring_out_valid %s",
               core_release_cycle, ring_release_cycle, unknown_text(south_ready_unknown_cycle, "clk"),
               unknown_text(north_valid_unknown_cycle, "clk"), unknown_text(ring_valid_unknown_cycle, "ring"));
    endtask

    function string unknown_text(longint cycle, string clock);
      if (cycle < 0)
        return "never";
      return $sformatf("%s cycle %0d", clock, cycle);
    endfunction

    // Model that a run loads first
    function Model first_model(string first);
      Model model;
      if (first == "ports")
        return extreme_model();
      model = random_model();
      for (int pair = 0; pair < BLOCKS; pair++)
        foreach (FUNNEL_ROWS[index])
          funnel(model, pair, FUNNEL_ROWS[index]);
      model.set_true_bounds();
      // Keep every document in the workload, whose BOUND then stays at its reset value
      if (first == "workload") begin
        model.bound[0] = BOUND_RESET;
        model.bound[1] = BOUND_RESET;
        model.bound[2] = BOUND_RESET;
      end
      return model;
    endfunction

    task run_phase(string phase);
      $display("Phase %s at %0.0f ns", phase, vif.clk_edge_time);
      case (phase)
        "workload": test_workload();
        "random": test_random();
        "tags": test_tags();
        "exits": test_exits();
        "load": test_load();
        "spacing": test_spacing();
        "resets": test_resets();
        "handoff": test_handoff();
        "access": test_access();
        "minimum": test_minimum();
        "crossings": test_crossings();
        "ports": test_ports();
        "latency": test_latency();
        "bursts": test_bursts();
        "queues": test_queues();
        default: fail($sformatf("unknown test %s", phase));
      endcase
      wait_quiet();
    endtask

    task run();
      string phases [$];
      int start;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      rng = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name.getc(0)));
      $display("Powassan-ESC bench: test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clk_period, ring_period);
      start = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name.getc(index) == ",") begin
          phases.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
          $display("BENCH FAIL");
          $finish;
        end
      join_none
      power_on(phases[0] == "resets");
      load_model(first_model(phases[0]));
      foreach (phases[index])
        run_phase(phases[index]);
      ring_settle();
      ring_clocks(12);
      if (open_query[0] != null || open_query[1] != null)
        fail("bench fault: a query was left open");
      $display("Done at %0.0f ns: %0d documents, %0d lists, %0d records, %0d stray beats discarded, %0d mismatches",
               vif.clk_edge_time, document_serial, lists_streamed, records_taken, orphans_taken, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    function new(virtual esc_bench_if ports, real period);
      vif = ports;
      clk_period = period;
    endfunction
  endclass

endpackage
