// Clock phase test classes
`timescale 1ns / 1ps

package esc_phase;
  import esc_model::*;
  import esc_bench::*;

  // Hand-offs watched: the BOUND hand-off of the south node, then the row hand-off of each engine,
  // P0W, P0E, P1W, P1E, P2W, P2E, P3W, P3E
  localparam int HANDOFFS = 1 + ENGINES;
  localparam int HANDOFF_BOUND = 0;

  // Hand-off states, one for each edge that the four-phase exchange waits for
  localparam int AT_REST = 0;
  localparam int REQUESTED = 1;
  localparam int ACKNOWLEDGED = 2;
  localparam int DROPPED_REQUEST = 3;
  localparam int SETTLING = 4;

  // Synchronizer crossings watched: load enable from the north node into the core, drained from the
  // core into the north node and into the south node
  localparam int CROSSINGS = 3;
  localparam int CROSS_LOAD = 0;
  localparam int CROSS_DRAINED_NORTH = 1;
  localparam int CROSS_DRAINED_SOUTH = 2;

  // Counts from the specification. The core's part of a handshake is at most three clk cycles from a
  // request edge to the acknowledge edge, and must end within one ring cycle. The core writes a row
  // within 4 clk cycles of the request, and the whole exchange takes at most 5 ring cycles. A
  // two-stage synchronizer follows its input within two cycles of its own clock.
  localparam int CORE_PART_CYCLES = 3;
  localparam int ROW_WRITE_CYCLES = 4;
  localparam int EXCHANGE_RING_CYCLES = 5;
  localparam int SYNC_CYCLES = 2;

  // Edges are placed to the picosecond, so a count of clk periods may be off by one step
  localparam real TIME_STEP = 0.0015;

  // One handshake crossing and its worst figures
  class Handoff;
    string name;
    int state = AT_REST;
    realtime request_rise;
    realtime request_fall;
    int writes;
    int started = 0;
    int completed = 0;
    int frames = 0;
    real rise_margin = 1.0e9;
    real rise_phase = 0.0;
    real fall_margin = 1.0e9;
    real fall_phase = 0.0;
    real longest_exchange = 0.0;
    real latest_write = 0.0;
  endclass

  class Crossing;
    string name;
    real limit;
    logic source = 1'bx;
    logic target = 1'bx;
    realtime source_time = 0.0;
    realtime changed [2];
    bit late_reported = 1'b0;
    int followed = 0;
    real longest = 0.0;
  endclass

  class PhaseBench extends Bench;
    real ratio = 5.0;
    int phases = 8;
    int phase = 0;
    real ring_offset = 0.0;
    real min_margin = 0.0;
    bit armed = 1'b0;

    Handoff handoffs [HANDOFFS];
    Crossing crossings [CROSSINGS];

    // Frames whose write the core must make, in the order sent
    RingFrame bound_frames [$];
    RingFrame row_frames [$];

    // Worst BOUND margin by the request edge's place in the clk cycle, in eighths or finer
    real bin_margin [];
    int bin_count [];

    int bound_rounds = 24;
    int load_rounds = 4;

    // Failures of this test's own checks by kind. The first three of each kind are reported, so that
    // a flood of one kind leaves room for the top-level bench's checks.
    int kind_count [string];
    int suppressed = 0;

    function void check_fail(string kind, string message);
      if (!kind_count.exists(kind))
        kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 3)
        fail(message);
      else
        suppressed++;
    endfunction

    // Place of a time in the clk cycle, 0 at a rising clk edge. The first rising edge is at half a period.
    function real clk_place(realtime at);
      real place;
      place = (at - clk_period / 2.0) / clk_period;
      place = place - $floor(place);
      if (place > 1.0 - TIME_STEP / clk_period)
        place = 0.0;
      return place;
    endfunction

    function string handoff_name(int index);
      string engines [ENGINES] = '{"P0W", "P0E", "P1W", "P1E", "P2W", "P2E", "P3W", "P3E"};
      if (index == HANDOFF_BOUND)
        return "BOUND";
      return $sformatf("row %s", engines[index - 1]);
    endfunction

    // Check one half of the core's part of a handshake: the acknowledge edge within three clk cycles
    // of the request edge and within one ring cycle
    function real core_part(Handoff handoff, realtime request, realtime acknowledge, string half);
      real part;
      real margin;
      // Both edges lie on whole picoseconds
      part = $rtoi((acknowledge - request) * 1000.0 + ((acknowledge >= request) ? 0.5 : -0.5)) / 1000.0;
      margin = $rtoi((ring_period - part) * 1000.0 + ((ring_period >= part) ? 0.5 : -0.5)) / 1000.0;
      if (part > CORE_PART_CYCLES * clk_period + TIME_STEP)
        check_fail("core part over 3 clk cycles", $sformatf("%s hand-off, %s: acknowledge %0.3f ns after the request edge at %0.3f ns, more than %0d clk cycles (%0.3f ns)",
                       handoff.name, half, part, request, CORE_PART_CYCLES, CORE_PART_CYCLES * clk_period));
      if (margin < min_margin || margin < 0.0005)
        check_fail($sformatf("%s core part beyond the ring cycle", handoff.name == "BOUND" ? "BOUND" : "row"), $sformatf("%s hand-off, %s: the core's part took %0.3f ns of the %0.3f ns ring cycle (request edge at %0.3f ns, %0.3f clk cycles after a clk edge), margin %0.3f ns",
                       handoff.name, half, part, ring_period, request, clk_place(request), margin));
      return margin;
    endfunction

    // Handshake edges, noted by the testbench module as the registers change
    function void request_edge(int index, logic value, realtime at);
      Handoff handoff;
      handoff = handoffs[index];
      if (!armed) begin
        handoff.state = value === 1'b1 ? REQUESTED : AT_REST;
        handoff.request_rise = at;
        handoff.writes = 0;
        return;
      end
      if (at != vif.ring_edge_time)
        check_fail("protocol", $sformatf("%s request changed at %0.3f ns, between ring_clk edges", handoff.name, at));
      if (value === 1'b1) begin
        if (handoff.state != AT_REST)
          check_fail("protocol", $sformatf("%s request rose at %0.3f ns before the previous hand-off was at rest (state %0d)", handoff.name, at,
                         handoff.state));
        handoff.state = REQUESTED;
        handoff.request_rise = at;
        handoff.writes = 0;
        handoff.started++;
      end else if (value === 1'b0) begin
        if (handoff.state != ACKNOWLEDGED)
          check_fail("protocol", $sformatf("%s request fell at %0.3f ns before its acknowledge rose (state %0d)", handoff.name, at, handoff.state));
        handoff.state = DROPPED_REQUEST;
        handoff.request_fall = at;
      end else begin
        check_fail("protocol", $sformatf("%s request unknown at %0.3f ns", handoff.name, at));
      end
    endfunction

    function void acknowledge_edge(int index, logic value, realtime at);
      Handoff handoff;
      real margin;
      int bin;
      handoff = handoffs[index];
      if (!armed) begin
        if (value === 1'b0 && handoff.state == ACKNOWLEDGED)
          handoff.state = AT_REST;
        else if (value === 1'b1)
          handoff.state = ACKNOWLEDGED;
        return;
      end
      if (at != vif.clk_edge_time)
        check_fail("protocol", $sformatf("%s acknowledge changed at %0.3f ns, between clk edges", handoff.name, at));
      if (value === 1'b1) begin
        if (handoff.state != REQUESTED) begin
          check_fail("protocol", $sformatf("%s acknowledge rose at %0.3f ns with no request (state %0d)", handoff.name, at, handoff.state));
          return;
        end
        margin = core_part(handoff, handoff.request_rise, at, "request rising");
        if (margin < handoff.rise_margin) begin
          handoff.rise_margin = margin;
          handoff.rise_phase = clk_place(handoff.request_rise);
        end
        if (index == HANDOFF_BOUND) begin
          bin = int'($floor(clk_place(handoff.request_rise) * phases + 1.0e-6)) % phases;
          bin_count[bin]++;
          if (margin < bin_margin[bin])
            bin_margin[bin] = margin;
        end
        handoff.state = ACKNOWLEDGED;
      end else if (value === 1'b0) begin
        if (handoff.state != DROPPED_REQUEST) begin
          check_fail("protocol", $sformatf("%s acknowledge fell at %0.3f ns before the request fell (state %0d)", handoff.name, at, handoff.state));
          return;
        end
        margin = core_part(handoff, handoff.request_fall, at, "request falling");
        if (margin < handoff.fall_margin) begin
          handoff.fall_margin = margin;
          handoff.fall_phase = clk_place(handoff.request_fall);
        end
        handoff.state = SETTLING;
      end else begin
        check_fail("protocol", $sformatf("%s acknowledge unknown at %0.3f ns", handoff.name, at));
      end
    endfunction

    // The ring side's synchronized acknowledge. Its fall puts the hand-off at rest.
    function void rest_edge(int index, logic value, realtime at);
      Handoff handoff;
      real exchange;
      handoff = handoffs[index];
      if (!armed) begin
        if (value === 1'b0 && handoff.state == SETTLING)
          handoff.state = AT_REST;
        return;
      end
      if (value === 1'b1) begin
        if (handoff.state != ACKNOWLEDGED)
          check_fail("protocol", $sformatf("%s acknowledge reached the ring at %0.3f ns out of turn (state %0d)", handoff.name, at, handoff.state));
        return;
      end
      if (value !== 1'b0 || handoff.state != SETTLING) begin
        check_fail("protocol", $sformatf("%s acknowledge left the ring at %0.3f ns out of turn (state %0d)", handoff.name, at, handoff.state));
        return;
      end
      exchange = at - handoff.request_rise;
      if (exchange > handoff.longest_exchange)
        handoff.longest_exchange = exchange;
      if (exchange > EXCHANGE_RING_CYCLES * ring_period + TIME_STEP)
        check_fail("exchange over 5 ring cycles", $sformatf("%s hand-off at rest %0.3f ns after the request rose at %0.3f ns, more than %0d ring cycles",
                       handoff.name, exchange, handoff.request_rise, EXCHANGE_RING_CYCLES));
      if (handoff.writes != 1)
        check_fail("writes per hand-off", $sformatf("%s hand-off from %0.3f ns made %0d writes, not one", handoff.name, handoff.request_rise, handoff.writes));
      handoff.completed++;
      handoff.state = AT_REST;
    endfunction

    // A row write at the SRAM (the clk edge that takes it), or a BOUND write message leaving the south band
    function void write_edge(int index, realtime at, int exit_block, score_t value);
      Handoff handoff;
      RingFrame frame;
      real delay;
      int limit;
      handoff = handoffs[index];
      if (!armed)
        return;
      if (handoff.state != REQUESTED && handoff.state != ACKNOWLEDGED) begin
        check_fail("writes per hand-off", $sformatf("%s write at %0.3f ns outside a hand-off (state %0d)", handoff.name, at, handoff.state));
        return;
      end
      handoff.writes++;
      delay = at - handoff.request_rise;
      if (delay > handoff.latest_write)
        handoff.latest_write = delay;
      // The BOUND write message leaves with the acknowledge, a row is written one clk cycle later
      limit = index == HANDOFF_BOUND ? CORE_PART_CYCLES : ROW_WRITE_CYCLES;
      if (delay > limit * clk_period + TIME_STEP)
        check_fail("late write", $sformatf("%s written %0.3f ns after the request rose, more than %0d clk cycles", handoff.name, delay, limit));
      if (index != HANDOFF_BOUND)
        return;
      // Match the write with the next BOUND frame that the south node must take
      while (bound_frames.size() > 0 && bound_frames[0].sent && bound_frames[0].outcome != LANDED)
        void'(bound_frames.pop_front());
      if (bound_frames.size() == 0 || !bound_frames[0].sent) begin
        check_fail("BOUND write", $sformatf("BOUND write of %0d to block %0d at %0.3f ns with no BOUND frame sent", value, exit_block, at));
        return;
      end
      frame = bound_frames.pop_front();
      if (exit_block != frame.exit_block || value !== frame.value)
        check_fail("BOUND write", $sformatf("BOUND write of %0d to block %0d at %0.3f ns, the frame sent in ring cycle %0d holds %0d for block %0d",
                       value, exit_block, at, frame.end_cycle, frame.value, frame.exit_block));
    endfunction

    // Synchronizer crossings
    function void cross_source(int index, logic value, realtime at);
      Crossing crossing;
      crossing = crossings[index];
      crossing.source = value;
      crossing.source_time = at;
      crossing.late_reported = 1'b0;
      if (value === 1'b0 || value === 1'b1)
        crossing.changed[value] = at;
      // SET_LOAD at the north node: no first beat may be taken once load enable can have reached the port
      if (armed && index == CROSS_LOAD && value === 1'b1)
        block_documents(load_reaches_port(0.0));
    endfunction

    function void cross_target(int index, logic value, realtime at);
      Crossing crossing;
      real latency;
      crossing = crossings[index];
      crossing.target = value;
      if (!armed)
        return;
      if (value !== 1'b0 && value !== 1'b1) begin
        check_fail("crossing", $sformatf("%s unknown at %0.3f ns", crossing.name, at));
        return;
      end
      latency = at - crossing.changed[value];
      crossing.followed++;
      if (latency > crossing.longest)
        crossing.longest = latency;
      if (latency > crossing.limit + TIME_STEP)
        check_fail("crossing", $sformatf("%s followed its input %0.3f ns after it changed, more than %0d cycles of its clock (%0.3f ns)",
                       crossing.name, latency, SYNC_CYCLES, crossing.limit));
    endfunction

    // At each edge of a crossing's own clock, check that it has not fallen behind a settled input
    function void cross_check(int index, realtime at);
      Crossing crossing;
      crossing = crossings[index];
      if (!armed || crossing.late_reported || crossing.source === crossing.target)
        return;
      if (at - crossing.source_time > crossing.limit + TIME_STEP) begin
        crossing.late_reported = 1'b1;
        check_fail("crossing", $sformatf("%s still %b at %0.3f ns, %0.3f ns after its input changed to %b", crossing.name, crossing.target, at,
                       at - crossing.source_time, crossing.source));
      end
    endfunction

    // Frames whose landing the hand-off checks follow
    function void send_row(int pair, int slot, int row, leaf_row_t data, int extra = 0);
      RingFrame frame;
      frame = row_frame(pair, slot, row, data);
      frame.gap = extra;
      ring_send(frame);
      row_frames.push_back(frame);
    endfunction

    function void send_bound(int exit_block, score_t value, int extra = 0);
      RingFrame frame;
      frame = bound_frame(exit_block, value);
      // The gap counts idle cycles from the cycle after the previous frame, where the spacing rule
      // leaves 5 before a BOUND that follows a BOUND, so 5 + extra puts it extra cycles past the minimum
      if (extra > 0)
        frame.gap = RING_SPACING - 1 + extra;
      ring_send(frame);
      bound_frames.push_back(frame);
    endfunction

    // Load a whole model, pairs interleaved and each pair's rows at the minimum spacing the bench allows
    task load_whole(Model target);
      longint start_cycle;
      start_cycle = vif.core_cycle;
      load_begin();
      for (int row = 0; row < TREES_PER_BLOCK; row++)
        for (int slot = 0; slot < NODE_MEMORIES + LEAF_MEMORIES; slot++)
          for (int pair = 0; pair < BLOCKS; pair++)
            send_row(pair, slot, row, model_row(target, pair, slot, row));
      for (int exit_block = 0; exit_block < 3; exit_block++)
        send_bound(exit_block, target.bound[exit_block]);
      ring_settle();
      load_end();
      $display("  %0.0f ns: loaded %0d rows and 3 bounds in %0d clk cycles", vif.clk_edge_time,
               BLOCKS * TREES_PER_BLOCK * (NODE_MEMORIES + LEAF_MEMORIES), vif.core_cycle - start_cycle);
      if (unsure_rows != 0)
        fail($sformatf("%0d rows did not load", unsure_rows));
    endtask

    task bounds_true();
      load_begin();
      for (int exit_block = 0; exit_block < 3; exit_block++)
        send_bound(exit_block, hw.true_bound(exit_block));
      ring_settle();
      load_end();
    endtask

    // BOUND frames at the minimum spacing, where the next write lands only if the previous hand-off is
    // at rest, and one ring cycle further apart. The last three hold a BOUND for each exit block that
    // drops about half of a probe pool, and a probe query shows that each landed.
    task bound_burst();
      score_t value;
      int extra;
      int exit_block;
      $display("%0.0f ns: %0d BOUND frames, at the minimum spacing and one ring cycle more, then a probe", vif.clk_edge_time,
               bound_rounds + 3);
      probe_prepare(12);
      load_begin();
      for (int index = 0; index < bound_rounds; index++) begin
        exit_block = index % 3;
        if (index % 2 == 0)
          value = BOUND_RESET;
        else
          value = hw.true_bound(exit_block) + score_t'(rng.range(0, 4096));
        extra = (index / 3) % 2;
        send_bound(exit_block, value, extra);
      end
      for (int block = 0; block < 3; block++)
        send_bound(block, probe_split(block));
      ring_status_word();
      ring_settle();
      load_end();
      probe_run(1'b0);
      bounds_true();
    endtask

    // Rows of one pair back to back at the minimum spacing, NODE and LEAF frames in turn, for every
    // pair; then a query scored on the new rows
    task row_burst();
      Model next;
      int slot;
      int row;
      int low;
      int high;
      $display("%0.0f ns: 8 rows of each pair at the minimum spacing, then a scored query", vif.clk_edge_time);
      next = hw.clone();
      load_begin();
      for (int pair = 0; pair < BLOCKS; pair++) begin
        for (int index = 0; index < 8; index++) begin
          row = rng.range(20, TREES_PER_BLOCK - 1);
          if (index % 2 == 0) begin
            slot = (index / 2) % NODE_MEMORIES;
            next.node[pair][slot][row] = 28'(rng.next());
          end else begin
            slot = NODE_MEMORIES + (index / 2) % LEAF_MEMORIES;
            leaf_range(pair, low, high);
            next.leaf[pair][slot - NODE_MEMORIES][row] = leaf_row_in(low, high);
          end
          send_row(pair, slot, row, model_row(next, pair, slot, row));
        end
      end
      next.set_true_bounds();
      for (int exit_block = 0; exit_block < 3; exit_block++)
        send_bound(exit_block, next.bound[exit_block]);
      ring_status_word();
      ring_settle();
      load_end();
      score_check(24, 1'b1);
    endtask

    // Load enable raised under traffic, drained crossing back, writes as soon as STATUS shows drained
    task load_round(int round);
      int pair;
      int slot;
      int row;
      send_traffic(16, 1'b1);
      clocks(rng.range(10, 150));
      wait_clear_gap();
      ring_clocks(round % 3);
      ring_send(command_frame(OP_SET_LOAD));
      wait_drained();
      pair = round % BLOCKS;
      slot = round % (NODE_MEMORIES + LEAF_MEMORIES);
      row = rng.range(0, TREES_PER_BLOCK - 1);
      send_bound(round % 3, hw.bound[round % 3]);
      send_row(pair, slot, row, model_row(hw, pair, slot, row));
      ring_status_word();
      ring_settle();
      load_end();
      wait_quiet();
    endtask

    task load_sweep();
      $display("%0.0f ns: %0d rounds of load enable raised under traffic, writes once drained", vif.clk_edge_time, load_rounds);
      north_mode = NORTH_RANDOM;
      north_percent = 70;
      for (int round = 0; round < load_rounds; round++)
        load_round(round);
      north_mode = NORTH_ALWAYS;
    endtask

    function string margin_text(real margin);
      if (margin > 1.0e8)
        return "none";
      return $sformatf("%0.3f", margin);
    endfunction

    // Check that every hand-off finished and each matches a frame, and print the figures
    function void report();
      Handoff bound;
      int rows_landed [BLOCKS];
      real row_worst;
      real row_place;
      string row_name;
      int rows_done;
      real bound_worst;
      real bound_place;
      string verdict;
      int own;
      bound = handoffs[HANDOFF_BOUND];
      for (int index = 0; index < HANDOFFS; index++)
        if (handoffs[index].state != AT_REST)
          check_fail("hand-off left open", $sformatf("%s hand-off from %0.3f ns never came to rest (state %0d)", handoffs[index].name,
                         handoffs[index].request_rise, handoffs[index].state));
      foreach (bound_frames[index])
        if (bound_frames[index].outcome == LANDED)
          check_fail("BOUND write", $sformatf("BOUND frame for block %0d with %0d, sent in ring cycle %0d, never reached the core",
                         bound_frames[index].exit_block, bound_frames[index].value, bound_frames[index].end_cycle));
      foreach (rows_landed[pair])
        rows_landed[pair] = 0;
      foreach (row_frames[index])
        if (row_frames[index].outcome == LANDED)
          rows_landed[row_frames[index].pair]++;
        else
          check_fail("row frame", $sformatf("row frame for pair %0d, memory %0d, row %0d did not land (outcome %0d)", row_frames[index].pair,
                         row_frames[index].slot, row_frames[index].row, row_frames[index].outcome));
      for (int engine = 0; engine < ENGINES; engine++)
        if (handoffs[1 + engine].completed != rows_landed[engine / 2])
          check_fail("row frame", $sformatf("%s made %0d hand-offs for %0d rows that landed at its pair", handoffs[1 + engine].name,
                         handoffs[1 + engine].completed, rows_landed[engine / 2]));
      if (bound.completed == 0)
        fail("no BOUND hand-off completed");

      row_worst = 1.0e9;
      row_place = 0.0;
      row_name = "";
      rows_done = 0;
      for (int index = 1; index < HANDOFFS; index++) begin
        rows_done += handoffs[index].completed;
        if (handoffs[index].rise_margin < row_worst) begin
          row_worst = handoffs[index].rise_margin;
          row_place = handoffs[index].rise_phase;
          row_name = handoffs[index].name;
        end
        if (handoffs[index].fall_margin < row_worst) begin
          row_worst = handoffs[index].fall_margin;
          row_place = handoffs[index].fall_phase;
          row_name = handoffs[index].name;
        end
        $display("FIGURE %s: %0d hand-offs, worst margin %s ns rising and %s ns falling, written %0.3f ns and at rest %0.3f ns after the request at the latest",
                 handoffs[index].name, handoffs[index].completed, margin_text(handoffs[index].rise_margin),
                 margin_text(handoffs[index].fall_margin), handoffs[index].latest_write, handoffs[index].longest_exchange);
      end
      bound_worst = bound.rise_margin < bound.fall_margin ? bound.rise_margin : bound.fall_margin;
      bound_place = bound.rise_margin < bound.fall_margin ? bound.rise_phase : bound.fall_phase;
      $display("FIGURE BOUND: %0d hand-offs, worst margin %s ns rising (request %0.3f clk cycles after a clk edge) and %s ns falling (%0.3f), written %0.3f ns and at rest %0.3f ns after the request at the latest",
               bound.completed, margin_text(bound.rise_margin), bound.rise_phase, margin_text(bound.fall_margin), bound.fall_phase,
               bound.latest_write, bound.longest_exchange);
      for (int bin = 0; bin < phases; bin++)
        if (bin_count[bin] > 0)
          $display("FIGURE BOUND request %0d/%0d to %0d/%0d of a clk cycle after a clk edge: %0d hand-offs, worst margin %0.3f ns",
                   bin, phases, bin + 1, phases, bin_count[bin], bin_margin[bin]);
      for (int index = 0; index < CROSSINGS; index++)
        $display("FIGURE %s: followed %0d changes, %0.3f ns at the latest against %0.3f ns", crossings[index].name,
                 crossings[index].followed, crossings[index].longest, crossings[index].limit);
      for (int index = 0; index < CROSSINGS; index++)
        if (crossings[index].followed == 0)
          fail($sformatf("%s never changed", crossings[index].name));
      // Count the failures left unreported only now, so that the bench's own report budget stays open
      errors += suppressed;
      suppressed = 0;
      own = 0;
      foreach (kind_count[kind]) begin
        $display("FAILURES %s: %0d", kind, kind_count[kind]);
        own += kind_count[kind];
      end
      if (errors > own)
        $display("FAILURES top-level bench checks (ports, lists, ring words): %0d", errors - own);
      verdict = errors == 0 ? "PASS" : "FAIL";
      $display("PHASE ratio %0.3f phase %0d/%0d ring edge %0.3f ns after a clk edge: BOUND %0d hand-offs margin %s ns (%0.1f%% of the ring cycle, request %0.3f clk after a clk edge), rows %0d hand-offs margin %s ns (%s), load %0.3f ns, drained %0.3f ns, %s",
               ratio, phase, phases, ring_offset, bound.completed, margin_text(bound_worst), 100.0 * bound_worst / ring_period,
               bound_place, rows_done, margin_text(row_worst), row_name, crossings[CROSS_LOAD].longest,
               crossings[CROSS_DRAINED_SOUTH].longest > crossings[CROSS_DRAINED_NORTH].longest ?
                 crossings[CROSS_DRAINED_SOUTH].longest : crossings[CROSS_DRAINED_NORTH].longest, verdict);
    endfunction

    task run();
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      void'($value$plusargs("min_margin_ns=%f", min_margin));
      void'($value$plusargs("bound_rounds=%d", bound_rounds));
      void'($value$plusargs("load_rounds=%d", load_rounds));
      test_name = "phase";
      rng = new(longint'(seed) * 1000003 + 11);
      $display("Powassan-ESC phase test: seed %0d, ratio %0.3f, clk %0.6f ns, ring_clk %0.3f ns, phase %0d of %0d (ring edge %0.3f ns after a clk edge)",
               seed, ratio, clk_period, ring_period, phase, phases, ring_offset);
      bin_margin = new[phases];
      bin_count = new[phases];
      foreach (bin_margin[bin]) begin
        bin_margin[bin] = 1.0e9;
        bin_count[bin] = 0;
      end
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
          report();
          $display("BENCH FAIL");
          $fatal(1, "phase test: watchdog");
        end
      join_none
      power_on(1'b0);
      armed = 1'b1;
      load_whole(first_model("phase"));
      score_check(12, 1'b0);
      bound_burst();
      row_burst();
      load_sweep();
      wait_quiet();
      ring_settle();
      ring_clocks(12);
      if (open_query[0] != null || open_query[1] != null)
        fail("bench fault: a query was left open");
      $display("Done at %0.0f ns: %0d documents, %0d lists, %0d records, %0d mismatches", vif.clk_edge_time, document_serial,
               lists_streamed, records_taken, errors);
      report();
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL");
        $fatal(1, "phase test: %0d mismatches", errors);
      end
    endtask

    function new(virtual esc_bench_if ports, real period);
      super.new(ports, period);
      for (int index = 0; index < HANDOFFS; index++) begin
        handoffs[index] = new();
        handoffs[index].name = handoff_name(index);
      end
      foreach (crossings[index])
        crossings[index] = new();
      crossings[CROSS_LOAD].name = "load enable into the core";
      crossings[CROSS_DRAINED_NORTH].name = "drained into the north node";
      crossings[CROSS_DRAINED_SOUTH].name = "drained into the south node";
    endfunction

    // Periods are known once the testbench has read the ratio
    function void set_clocks(real given_ratio, int given_phases, int given_phase, real offset);
      ratio = given_ratio;
      phases = given_phases;
      phase = given_phase;
      ring_offset = offset;
      crossings[CROSS_LOAD].limit = SYNC_CYCLES * clk_period;
      crossings[CROSS_DRAINED_NORTH].limit = SYNC_CYCLES * ring_period;
      crossings[CROSS_DRAINED_SOUTH].limit = SYNC_CYCLES * ring_period;
    endfunction
  endclass

endpackage
