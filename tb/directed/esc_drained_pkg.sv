// Drained status test classes
`timescale 1ns / 1ps

package esc_drained;
  import esc_model::*;
  import esc_bench::*;

  // Round kinds
  localparam int ROUND_LIST = 0;
  localparam int ROUND_DROP = 1;
  localparam int ROUND_WAIT = 2;

  // Earliest list events
  // Counted in clk cycles from the cycle at whose end the south port takes beat 0, as in the south
  // cycle table. Contention only delays a document, so these are lower bounds at any period. A final
  // score enters the compare and shift in cycle 308 (south port to list, fixed latencies), and its
  // count falls at the end of that cycle.
  localparam int LIST_CYCLES = 308;
  // Pair 0's dispatch input register holds beat 0 in cycle 3, which is cycle 0 of the engine cycle
  // table, and each pair adds 77 cycles. A drop is registered in the station in engine cycle 73 and
  // passes at least the registers of stations b+1 to 3, so the count of exit block b falls no earlier
  // than the end of cycle 3 + 77b + 73 + (3 - b).
  localparam int TEST_CYCLES = 76;
  localparam int PAIR_CYCLES = 77;
  // A STATUS word sent in ring cycle S enters the south node at ring edge S + 1 and leaves the north
  // node, the tenth node, at edge S + 10. The north node fills in drained from its two-stage
  // synchronizer, whose first stage took the core's drained at edge S + 8.
  // The check compares that ring edge's time with the time of the clk edge that ends the event's
  // cycle, so it holds at either period. At 1.0 ns every ring edge falls 0.3 ns after a clk edge. At
  // 0.909 ns the ring period is 5.5006 clk cycles, so successive ring edges fall half a cycle apart in
  // the clk cycle and slowly drift, and an edge can meet a clk edge in one time step.
  localparam int SAMPLE_RING_EDGES = 8;

  localparam int EDGE_HISTORY = 1 << 16;
  localparam int POLL_LIMIT = 1200;
  localparam int NOT_SEEN = 1000000;

  class PollWord;
    RingFrame frame;
    logic [31:0] word;
  endclass

  class Round;
    int number;
    int kind;
    bit tag;
    int exit_block;
    int phase;
    int load_offset;
    bit gap;
    Document document;
    longint event_edge;
    longint load_cycle;
    int words_read;
    int words_high;
    real first_margin;
    int topk_approach;
    bit settled;
    int drops_before;
    int finals_before;
    longint start_edge;
    longint out_edge;
  endclass

  class DrainedBench extends Bench;
    realtime clk_time [EDGE_HISTORY];
    realtime ring_time [EDGE_HISTORY];

    // Port events, noted at each clk edge
    longint last_beat_edge = -1;
    longint last_record_edge = -1;
    int south_beat = 0;

    // Documents accepted at the south port and not yet dropped or entered into a list
    int flight [2] = '{0, 0};
    int drops_seen [2] = '{0, 0};
    int finals_seen [2] = '{0, 0};
    longint last_busy = 0;
    longint list_out_edge = -1;
    bit drained_was = 1'b0;

    // Polling
    bit polling = 1'b0;
    PollWord poll_words [$];
    PollWord poll_done [$];
    Round round;
    int rounds_run = 0;

    // Results of both checks
    int port_faults = 0;
    int port_compared = 0;
    int topk_faults = 0;
    int topk_rises = 0;
    int words_high_total = 0;
    real closest_margin = 1.0e9;
    int closest_topk = NOT_SEEN;

    function void note_clk(longint cycle, realtime at);
      clk_time[cycle % EDGE_HISTORY] = at;
    endfunction

    function void note_ring(longint cycle, realtime at);
      ring_time[cycle % EDGE_HISTORY] = at;
    endfunction

    // Note the port handshakes of the cycle that the edge just ended
    function void port_cycle();
      if (vif.south_valid === 1'b1 && vif.south_ready === 1'b1) begin
        if (south_beat == 0 && vif.south_first === 1'b1) begin
          flight[vif.south_tag]++;
          south_beat = 1;
        end else if (south_beat != 0) begin
          if (south_beat == 3)
            last_beat_edge = vif.core_cycle;
          south_beat = (south_beat + 1) % 4;
        end
      end
      if (vif.north_valid === 1'b1 && vif.north_ready === 1'b1 && vif.north_data[1] === 1'b1)
        last_record_edge = vif.core_cycle;
    endfunction

    // Check the list's drained output against the documents counted up to the previous edge, then
    // take away the drops and final scores at the list's inputs in the cycle just ended
    function void list_cycle(logic reset_n, logic drained, logic [1:0][2:0] drops, logic final_valid, logic final_tag);
      int approach;
      if (reset_n !== 1'b1 || !vif.port_checks)
        return;
      if (drained === 1'b1) begin
        if (flight[0] != 0 || flight[1] != 0) begin
          topk_faults++;
          fail($sformatf("topk check: drained high in cycle %0d with %0d tag 0 and %0d tag 1 documents accepted and not yet dropped or listed",
                         vif.core_cycle, flight[0], flight[1]));
        end else if (drained_was !== 1'b1) begin
          topk_rises++;
          approach = int'(vif.core_cycle - last_busy);
          if (round != null && approach < round.topk_approach)
            round.topk_approach = approach;
          if (approach < closest_topk)
            closest_topk = approach;
        end
      end
      drained_was = drained;
      for (int tag = 0; tag < 2; tag++) begin
        if (drops[tag] != 0 || (final_valid === 1'b1 && final_tag === 1'(tag)))
          list_out_edge = vif.core_cycle;
        flight[tag] -= int'(drops[tag]);
        drops_seen[tag] += int'(drops[tag]);
        if (final_valid === 1'b1 && final_tag === 1'(tag)) begin
          flight[tag]--;
          finals_seen[tag]++;
        end
        if (flight[tag] < 0) begin
          fail($sformatf("bench fault: tag %0d in-flight count below zero", tag));
          flight[tag] = 0;
        end
      end
      if (flight[0] != 0 || flight[1] != 0)
        last_busy = vif.core_cycle;
    endfunction

    // Send STATUS in every ring cycle while polling, and collect the words that return
    task poll_port();
      PollWord poll;
      forever begin
        @(posedge vif.ring_clk);
        while (poll_words.size() > 0 && poll_words[0].frame.sent && status_result.exists(poll_words[0].frame.serial)) begin
          poll = poll_words.pop_front();
          poll.word = status_result[poll.frame.serial];
          status_result.delete(poll.frame.serial);
          poll_done.push_back(poll);
        end
        if (polling && ring_queue.size() == 0) begin
          poll = new();
          poll.frame = command_frame(OP_STATUS);
          poll.frame.serial = status_serial++;
          ring_send(poll.frame);
          poll_words.push_back(poll);
        end
      end
    endtask

    // Time at which the north node took the drained status that a returned word carries
    function realtime sample_time(PollWord poll);
      return ring_time[(poll.frame.end_cycle + SAMPLE_RING_EDGES) % EDGE_HISTORY];
    endfunction

    // Check every returned word against the round's earliest list event
    function void poll_check(PollWord poll);
      realtime sampled;
      realtime earliest;
      real margin;
      if (round == null)
        return;
      round.words_read++;
      if (poll.word === STATUS_LOST) begin
        fail($sformatf("round %0d: a STATUS word was lost", round.number));
        return;
      end
      if (poll.word[10] !== 1'b1)
        return;
      round.words_high++;
      if (round.event_edge < 0)
        return;
      sampled = sample_time(poll);
      if (round.event_edge > vif.core_cycle) begin
        earliest = vif.clk_edge_time + real'(round.event_edge - vif.core_cycle) * clk_period;
      end else begin
        if (vif.core_cycle - round.event_edge >= EDGE_HISTORY)
          return;
        earliest = clk_time[round.event_edge % EDGE_HISTORY];
      end
      margin = (sampled - earliest) / clk_period;
      port_compared++;
      if (round.words_high == 1)
        round.first_margin = margin;
      if (margin < closest_margin)
        closest_margin = margin;
      // Allow a sample in the same time step as the edge, which may see either value
      if (sampled >= earliest)
        round.settled = 1'b1;
      else begin
        port_faults++;
        fail($sformatf("port check, round %0d: STATUS sent in ring cycle %0d read drained, sampled at %0.3f ns, %0.2f clk cycles before the earliest list event of document %0d (edge %0d, %0.3f ns)",
                       round.number, poll.frame.end_cycle, sampled, -margin, round.document.serial, round.event_edge, earliest));
      end
    endfunction

    function void poll_collect();
      while (poll_done.size() > 0)
        poll_check(poll_done.pop_front());
    endfunction

    // Poll until STATUS reads drained from a sample taken after the earliest list event, then let the
    // words on the ring come back. An earlier drained word fails the round but does not end it, so that
    // the next round starts on time.
    task poll_until_drained();
      int waited;
      waited = 0;
      polling = 1'b1;
      while (!round.settled && waited < POLL_LIMIT) begin
        @(posedge vif.ring_clk);
        poll_collect();
        waited++;
      end
      polling = 1'b0;
      while (poll_words.size() > 0 && waited < POLL_LIMIT + RING_LATENCY + 4) begin
        @(posedge vif.ring_clk);
        waited++;
      end
      ring_clocks(1);
      poll_collect();
      if (!round.settled)
        fail($sformatf("round %0d: STATUS never read drained within %0d ring cycles", round.number, POLL_LIMIT));
      else if (drained_known != DRAINED_HIGH)
        fail($sformatf("round %0d: drained read but not yet known to the bench", round.number));
    endtask

    // Edges and offsets
    task until_cycle(longint cycle);
      while (vif.core_cycle < cycle)
        @(posedge vif.clk);
    endtask

    // Start a round a set number of clk cycles after a ring edge, far enough from CLEAR_LOAD
    task align(int phase);
      wait_clear_gap();
      @(posedge vif.ring_clk);
      #(ring_period * 0.1);
      @(posedge vif.clk);
      clocks(phase);
    endtask

    function string kind_text(Round given);
      case (given.kind)
        ROUND_LIST: return "list";
        ROUND_DROP: return $sformatf("drop%0d", given.exit_block);
        default: begin
          if (given.gap)
            return "wait-gap";
          return "wait";
        end
      endcase
    endfunction

    function Round new_round(int kind, bit tag, int exit_block, int phase, int load_offset, bit gap);
      Round made;
      made = new();
      made.number = rounds_run++;
      made.kind = kind;
      made.tag = tag;
      made.exit_block = exit_block;
      made.phase = phase;
      made.load_offset = load_offset;
      made.gap = gap;
      made.event_edge = -1;
      made.first_margin = 0.0;
      made.topk_approach = NOT_SEEN;
      made.drops_before = drops_seen[tag];
      made.finals_before = finals_seen[tag];
      made.out_edge = -1;
      return made;
    endfunction

    // Clear load enable, let the lists stream, check the document's outcome and print the figures
    task round_end();
      int drops;
      int finals;
      string outcome;
      round.out_edge = list_out_edge;
      load_end();
      wait_quiet();
      drops = drops_seen[round.tag] - round.drops_before;
      finals = finals_seen[round.tag] - round.finals_before;
      if (round.kind == ROUND_DROP && (drops != 1 || finals != 0))
        fail($sformatf("bench fault: round %0d saw %0d drops and %0d final scores, not one drop", round.number, drops, finals));
      if (round.kind != ROUND_DROP && (drops != 0 || finals != 1 + (round.kind == ROUND_WAIT)))
        fail($sformatf("bench fault: round %0d saw %0d drops and %0d final scores", round.number, drops, finals));
      if (round.kind == ROUND_DROP)
        outcome = $sformatf("dropped %0d cycles after beat 0", round.out_edge - round.start_edge);
      else if (round.kind == ROUND_LIST)
        outcome = $sformatf("listed %0d cycles after beat 0", round.out_edge - round.start_edge);
      else
        outcome = $sformatf("listed %0d cycles after the release", round.out_edge - round.start_edge);
      words_high_total += round.words_high;
      $display("FIGURE round %0d %s tag %0d phase %0d load %0d: %s, %0d of %0d STATUS words drained, first sampled %0.2f cycles after the earliest list event, drained %0d cycles after the last in flight",
               round.number, kind_text(round), round.tag, round.phase, round.load_offset, outcome,
               round.words_high, round.words_read, round.first_margin, round.topk_approach);
      round = null;
    endtask

    // Documents
    // Draw a document that the exit block drops against the threshold, or any document
    function features_t pick_features(int exit_block, score_t threshold, bit drop);
      features_t features;
      for (int tries = 0; tries < 4000; tries++) begin
        features = rng.features();
        if (!drop)
          return features;
        if (exit_drops(hw.partial_score(features, exit_block), hw.bound[exit_block], threshold))
          return features;
      end
      fail($sformatf("bench fault: no document found that exit block %0d drops against %0d", exit_block, threshold));
      return features;
    endfunction

    // Fill a tag's list with the 32 best of 96 documents and give its 32nd score
    task fill_list(bit tag, output score_t threshold);
      features_t pool [$];
      score_t scores [$];
      int order [$];
      Document document;
      for (int index = 0; index < 96; index++) begin
        pool.push_back(rng.features());
        scores.push_back(hw.score(pool[index]));
        order.push_back(index);
      end
      order.sort() with (-scores[item]);
      threshold = scores[order[LIST_LENGTH - 1]];
      for (int index = 0; index < LIST_LENGTH; index++) begin
        document = new_document(pool[order[index]], random_id(), tag, 1'b0);
        send_document(document);
      end
      wait_taken(document);
      clocks(LIST_CYCLES + 80);
    endtask

    // Set BOUND so that only the given exit block can drop, at its true bound
    task bounds_for(int exit_block);
      Model next;
      next = hw.clone();
      next.set_true_bounds();
      for (int block = 0; block < exit_block; block++)
        next.bound[block] = BOUND_RESET;
      if (differences(next) > 0) begin
        $display("  %0.0f ns: BOUND set for drops at exit block %0d", vif.clk_edge_time, exit_block);
        load_update(next);
      end
    endtask

    // One document in flight as load enable rises: SET_LOAD load_offset cycles after its first beat,
    // then STATUS in every ring cycle until drained. A negative offset sends SET_LOAD before the
    // document is offered, which load enable, 10 ring cycles away at the north node, cannot stop.
    task flight_round(int kind, bit tag, int exit_block, score_t threshold, int phase, int load_offset, bit last);
      Document document;
      longint first;
      round = new_round(kind, tag, exit_block, phase, load_offset, 1'b0);
      document = new_document(pick_features(exit_block, threshold, kind == ROUND_DROP), random_id(), tag, last);
      document.expect_drop = kind == ROUND_DROP;
      round.document = document;
      align(phase);
      if (load_offset < 0) begin
        ring_send(command_frame(OP_SET_LOAD));
        round.load_cycle = vif.core_cycle;
        clocks(-load_offset);
      end
      send_document(document);
      while (document.beats_taken < 1)
        @(posedge vif.clk);
      first = document.first_cycle;
      round.start_edge = first;
      if (kind == ROUND_LIST)
        round.event_edge = first + LIST_CYCLES;
      else
        round.event_edge = first + TEST_CYCLES + PAIR_CYCLES * exit_block + 3 - exit_block;
      if (load_offset >= 0) begin
        until_cycle(first + load_offset);
        ring_send(command_frame(OP_SET_LOAD));
        round.load_cycle = vif.core_cycle;
      end
      round.load_offset = int'(round.load_cycle - first);
      poll_until_drained();
      round_end();
    endtask

    // A document waits in the input stage on its busy tag while the previous list is held on the north
    // edge and load enable is set. The list is released a set number of clk cycles after a ring edge,
    // and the document leaves with every engine idle. With a gap, beat 0 leaves alone and the rest
    // follow later.
    task wait_round(bit tag, int phase, bit gap);
      Document blocker;
      Document document;
      longint released;
      longint latest;
      round = new_round(ROUND_WAIT, tag, 3, phase, 0, gap);
      north_mode = NORTH_HOLD;
      blocker = new_document(rng.features(), random_id(), tag, 1'b1);
      document = new_document(rng.features(), random_id(), tag, 1'b1);
      round.document = document;
      send_document(blocker);
      if (gap)
        send_beats(document, 0, 1);
      else
        send_document(document);
      while (document.beats_taken < 1)
        @(posedge vif.clk);
      wait_clear_gap();
      ring_send(command_frame(OP_SET_LOAD));
      round.load_cycle = vif.core_cycle;
      wait_load_seen();
      while (north_valid_seen !== 1'b1)
        @(posedge vif.clk);
      polling = 1'b1;
      clocks(LOAD_CORE_CYCLES + 16);

      // Release the held list
      align(phase);
      last_record_edge = -1;
      north_mode = NORTH_ALWAYS;
      while (last_record_edge < 0)
        @(posedge vif.clk);
      released = last_record_edge;
      round.start_edge = released;
      // The document cannot leave the input stage before the cycle after the last record is taken,
      // which puts its beat 0 in station 0's dispatch register no earlier than cycle 2 counted from the
      // take, as if taken at the south port then
      round.event_edge = released + LIST_CYCLES;
      round.load_offset = int'(released - round.load_cycle);
      if (gap) begin
        clocks(24);
        send_beats(document, 1, 3);
        wait_taken(document, 200);
        // Beat 3 taken at edge G is in pair 0's dispatch input register no earlier than cycle G + 3,
        // as for a document whose beat 0 was taken at G - 3 with no gaps
        latest = last_beat_edge + LIST_CYCLES - 3;
        if (latest > round.event_edge)
          round.event_edge = latest;
      end
      poll_until_drained();
      round_end();
    endtask

    // Round sweeps
    task flight_rounds(bit tag, int kind, int exit_block, int offsets [$]);
      score_t threshold;
      int phases;
      int count;
      int low;
      int high;
      string name;
      phases = clk_ceil(2.0 * ring_period);
      threshold = 0;
      if (kind == ROUND_DROP) begin
        bounds_for(exit_block);
        fill_list(tag, threshold);
      end
      count = offsets.size() > phases ? offsets.size() : phases;
      low = offsets[0];
      high = offsets[0];
      foreach (offsets[index]) begin
        low = offsets[index] < low ? offsets[index] : low;
        high = offsets[index] > high ? offsets[index] : high;
      end
      name = "list";
      if (kind == ROUND_DROP)
        name = $sformatf("drop%0d", exit_block);
      $display("%0.0f ns: %s rounds on tag %0d, %0d of them, SET_LOAD %0d to %0d cycles after the first beat",
               vif.clk_edge_time, name, tag, count, low, high);
      for (int index = 0; index < count; index++)
        flight_round(kind, tag, exit_block, threshold, index % phases, offsets[index % offsets.size()],
                     kind == ROUND_LIST || index == count - 1);
    endtask

    task wait_rounds(bit tag, bit gap);
      int phases;
      string late;
      phases = clk_ceil(2.0 * ring_period);
      late = "";
      if (gap)
        late = ", beats 1 to 3 late";
      $display("%0.0f ns: waiting-document rounds on tag %0d%s, released in each of %0d clk cycles after a ring edge",
               vif.clk_edge_time, tag, late, phases);
      for (int phase = 0; phase < phases; phase++)
        wait_round(tag, phase, gap);
    endtask

    // Load enable offsets that put load_count's sixteenth cycle before, across and after the event.
    // SET_LOAD reaches the north node 10 ring cycles after it is sent, the core 2 cycles later and the
    // south port 5 more, so one sent up to 30 cycles ahead of the first beat still lets it in.
    function void event_offsets(int event_cycles, output int offsets [$]);
      int reach;
      int shifts [$];
      shifts = '{-40, -12, -6, -3, 0, 2, 4, 8, 20};
      reach = clk_ceil(11.0 * ring_period) + 18;
      offsets.delete();
      offsets.push_back(1);
      foreach (shifts[index])
        offsets.push_back(event_cycles - reach + shifts[index] < -30 ? -30 : event_cycles - reach + shifts[index]);
    endfunction

    task run_drained();
      int offsets [$];
      string only;
      only = "";
      void'($value$plusargs("only=%s", only));
      north_mode = NORTH_ALWAYS;
      for (int tag = 0; tag < 2; tag++) begin
        if (only == "" || only == "wait") begin
          wait_rounds(1'(tag), 1'b0);
          wait_rounds(1'(tag), 1'b1);
        end
        if (only == "" || only == "flight") begin
          event_offsets(LIST_CYCLES, offsets);
          flight_rounds(1'(tag), ROUND_LIST, 3, offsets);
          for (int exit_block = 0; exit_block < 3; exit_block++) begin
            event_offsets(TEST_CYCLES + PAIR_CYCLES * exit_block + 3 - exit_block, offsets);
            flight_rounds(1'(tag), ROUND_DROP, exit_block, offsets);
          end
        end
      end
    endtask

    task run();
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      test_name = "drained";
      rng = new(longint'(seed) * 1000003 + 7);
      $display("Powassan-ESC drained test: seed %0d, clk %0.3f ns, ring_clk %0.3f ns", seed, clk_period, ring_period);
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
          $display("BENCH FAIL");
          $finish;
        end
        poll_port();
      join_none
      power_on(1'b0);
      load_model(first_model("drained"));
      run_drained();
      ring_settle();
      ring_clocks(12);
      if (open_query[0] != null || open_query[1] != null)
        fail("bench fault: a query was left open");
      if (flight[0] != 0 || flight[1] != 0)
        fail($sformatf("bench fault: %0d and %0d documents of tags 0 and 1 never dropped or listed", flight[0], flight[1]));
      if (port_compared == 0)
        fail("port check never compared a STATUS word");
      if (topk_rises == 0)
        fail("topk check never saw drained rise");
      $display("Done at %0.0f ns: %0d rounds, %0d documents, %0d lists, %0d STATUS words read drained",
               vif.clk_edge_time, rounds_run, document_serial, lists_streamed, words_high_total);
      $display("FIGURE closest_port_margin %0.2f", closest_margin);
      $display("FIGURE closest_topk_approach %0d", closest_topk);
      $display("Port check failures %0d of %0d words, topk check failures %0d, %0d rises of drained, mismatches %0d",
               port_faults, port_compared, topk_faults, topk_rises, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    function new(virtual esc_bench_if ports, real period);
      super.new(ports, period);
    endfunction
  endclass

endpackage
