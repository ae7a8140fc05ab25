// Fixed latencies of the final netlist
`timescale 1ns / 1ps

module esc_latency_tb;
  import esc_model::*;
  import esc_bench::*;

  // Design values and requirements of the specification's table of fixed latencies
  localparam int THRESHOLD_DESIGN = 6;
  localparam int THRESHOLD_REQUIRED = 7;
  localparam int HANDOFF_DESIGN = 4;
  localparam int HANDOFF_REQUIRED = 5;
  localparam int THROUGH_DESIGN = 308;
  localparam int THROUGH_REQUIRED = 325;

  // Steps of the path through all four blocks
  localparam int TO_PAIR_ZERO = 3;
  localparam int PAIR_TO_PAIR = 77;
  localparam int PAIR_TO_EXIT = 71;
  localparam int EXIT_TO_LIST = 3;

  // The core reset reaches the north band through the synchronizer, the south band and the four
  // stations, so north_valid leaves X only on the 8th clk edge. The bench's port checks, which
  // expect it from the 5th, start after that edge.
  localparam int NORTH_KNOWN_CYCLE = 8;

  localparam int SINGLE_DOCUMENTS = 8;
  localparam int BURST_DOCUMENTS = 40;

  real clk_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 0.3;
  int seed = 1;
  Bench bench;

  esc_bench_if ports ();

  powassan_esc dut (
    .clk(ports.clk),
    .ring_clk(ports.ring_clk),
    .rst_n(ports.rst_n),
    .ring_rst_n(ports.ring_rst_n),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out),
    .south_valid(ports.south_valid),
    .south_ready(ports.south_ready),
    .south_first(ports.south_first),
    .south_data(ports.south_data),
    .south_id(ports.south_id),
    .south_tag(ports.south_tag),
    .south_last(ports.south_last),
    .north_valid(ports.north_valid),
    .north_ready(ports.north_ready),
    .north_data(ports.north_data),
    .ring_in_valid(ports.ring_in_valid),
    .ring_in_data(ports.ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_data(ports.ring_out_data)
  );

  `include "latency_probes.svh"

  typedef struct {
    longint south;
    longint pair [4];
    longint exits [4];
    longint result [3];
    longint list;
    bit single;
  } trace_t;

  typedef struct {
    bit tag;
    logic [23:0] value;
    longint entry;
    longint north;
    longint station2;
    longint station1;
    longint limit;
  } threshold_event_t;

  trace_t traces [int];
  int exit_owner [4][2][2];
  threshold_event_t open_events [$];
  threshold_event_t done_events [$];
  logic [23:0] last_threshold [2] = '{'x, 'x};
  logic entry_seen = 1'b0;
  logic entry_tag_seen = 1'b0;
  bit single_phase = 1'b0;
  int errors = 0;
  int probe_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("%s", message);
  endfunction

  // Count edges
  always @(posedge ports.clk) begin
    ports.core_cycle = ports.core_cycle + 1;
    ports.clk_edge_time = $realtime;
  end

  always @(posedge ports.ring_clk) begin
    ports.ring_cycle = ports.ring_cycle + 1;
    ports.ring_edge_time = $realtime;
  end

  // Take the limit that station 0 must hold for a threshold, in 25 signed bits
  function automatic logic [24:0] limit_for(logic [23:0] threshold);
    return 25'($signed(threshold)) - 25'($signed(probe_station0_bound));
  endfunction

  // Sample the ports and registers late in each clk cycle, after the bench has driven its inputs.
  // A register loaded by the edge that ends spec cycle n is seen in the sample of cycle n + 1, and
  // a transfer at the port in the sample of the cycle that it ends, so differences are spec cycles.
  task automatic sample();
    longint cycle = ports.core_cycle;
    int id;

    // Check the probes' polarity against the ports that the same registers drive
    if (!$isunknown(ports.north_valid) && !$isunknown(probe_north_valid_register)) begin
      probe_checks++;
      if (probe_north_valid_register !== ports.north_valid)
        fail($sformatf("cycle %0d: north_valid register reads %b, port %b", cycle, probe_north_valid_register, ports.north_valid));
    end
    if (!$isunknown(ports.south_ready) && !$isunknown(probe_south_ready_register)) begin
      probe_checks++;
      if (probe_south_ready_register !== ports.south_ready)
        fail($sformatf("cycle %0d: south_ready register reads %b, port %b", cycle, probe_south_ready_register, ports.south_ready));
    end

    // Start a trace when beat 0 is taken at the south port
    if (ports.south_valid === 1'b1 && ports.south_ready === 1'b1 && ports.south_first === 1'b1) begin
      id = ports.south_id;
      traces[id].south = cycle;
      traces[id].pair = '{-1, -1, -1, -1};
      traces[id].exits = '{-1, -1, -1, -1};
      traces[id].result = '{-1, -1, -1};
      traces[id].list = -1;
      traces[id].single = single_phase;
    end

    // Note beat 0 in each engine's dispatch input register and each exit message
    for (int engine = 0; engine < 8; engine++) begin
      if (probe_dispatch_valid[engine] === 1'b1 && probe_dispatch_beat[engine] === 2'd0) begin
        id = probe_dispatch_id[engine];
        if (traces.exists(id) && traces[id].pair[engine / 2] < 0) traces[id].pair[engine / 2] = cycle;
      end
      if (probe_exit_valid[engine] === 1'b1) begin
        id = probe_exit_id[engine];
        exit_owner[engine / 2][engine % 2][probe_exit_buf[engine]] = id;
        if (traces.exists(id) && traces[id].exits[engine / 2] < 0) traces[id].exits[engine / 2] = cycle;
      end
    end

    // Note each survivor's registered exit test in stations 0 to 2
    for (int station = 0; station < 3; station++) begin
      logic valid [2];
      logic keep [2];
      logic buffer [2];
      case (station)
        0: begin
          valid = '{probe_station0_west_valid, probe_station0_east_valid};
          keep = '{probe_station0_west_keep, probe_station0_east_keep};
          buffer = '{probe_station0_west_buf, probe_station0_east_buf};
        end
        1: begin
          valid = '{probe_station1_west_valid, probe_station1_east_valid};
          keep = '{probe_station1_west_keep, probe_station1_east_keep};
          buffer = '{probe_station1_west_buf, probe_station1_east_buf};
        end
        default: begin
          valid = '{probe_station2_west_valid, probe_station2_east_valid};
          keep = '{probe_station2_west_keep, probe_station2_east_keep};
          buffer = '{probe_station2_west_buf, probe_station2_east_buf};
        end
      endcase
      for (int side = 0; side < 2; side++) begin
        if (valid[side] === 1'b1 && keep[side] === 1'b1 && !$isunknown(buffer[side])) begin
          id = exit_owner[station][side][buffer[side]];
          if (traces.exists(id) && traces[id].result[station] < 0) traces[id].result[station] = cycle;
        end
      end
    end

    // Note each final score in the list's input register
    if (probe_entry_valid === 1'b1) begin
      id = probe_entry_id;
      if (traces.exists(id) && traces[id].list < 0) traces[id].list = cycle;
    end

    // Open an event for each new 32nd score, brought by the entry of the cycle before
    for (int tag = 0; tag < 2; tag++) begin
      logic [23:0] value = tag ? probe_list_last_1 : probe_list_last_0;
      if (!$isunknown(value) && value !== last_threshold[tag]) begin
        threshold_event_t event_new;
        if (entry_seen !== 1'b1 || entry_tag_seen !== tag[0])
          fail($sformatf("cycle %0d: 32nd score of tag %0d changed without an entry in the cycle before", cycle, tag));
        event_new = '{tag: tag[0], value: value, entry: cycle - 1, north: -1, station2: -1, station1: -1, limit: -1};
        open_events.push_back(event_new);
      end
      last_threshold[tag] = value;
    end
    entry_seen = probe_entry_valid;
    entry_tag_seen = probe_entry_tag;

    // Follow each new threshold south to station 0's limit register
    for (int index = open_events.size() - 1; index >= 0; index--) begin
      int tag = open_events[index].tag;
      logic [23:0] value = open_events[index].value;
      if (open_events[index].north < 0 && probe_north_threshold[24 * tag +: 24] === value) open_events[index].north = cycle;
      if (open_events[index].station2 < 0 && probe_station2_threshold[24 * tag +: 24] === value) open_events[index].station2 = cycle;
      if (open_events[index].station1 < 0 && probe_station1_threshold[24 * tag +: 24] === value) open_events[index].station1 = cycle;
      if (open_events[index].limit < 0 && probe_station0_limit[25 * tag +: 25] === limit_for(value)) open_events[index].limit = cycle;
      if (open_events[index].limit >= 0) begin
        done_events.push_back(open_events[index]);
        open_events.delete(index);
      end else if (cycle - open_events[index].entry > 40) begin
        fail($sformatf("threshold %0d of tag %0d from the entry in cycle %0d never reached station 0's limit register",
                       $signed(value), tag, open_events[index].entry));
        open_events.delete(index);
      end
    end
  endtask

  always @(posedge ports.clk) begin
    #(clk_period * 0.8);
    if (ports.core_cycle > NORTH_KNOWN_CYCLE) sample();
  end

  // Wait for a document to reach the list
  task automatic wait_list(int id);
    int waited = 0;
    while (!(traces.exists(id) && traces[id].list >= 0) && waited < 2000) begin
      @(posedge ports.clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("document 0x%04h did not reach the list within 2000 cycles", id));
  endtask

  // Report one latency and check it where the path was free
  task automatic judge(string name, longint value, int expected, bit check, inout int low, inout int high);
    if (value < 0) begin
      fail($sformatf("%s: a register on the path was never seen", name));
      return;
    end
    if (value < low) low = value;
    if (value > high) high = value;
    if (check && value != expected) fail($sformatf("%s is %0d cycles, the specification gives %0d", name, value, expected));
  endtask

  task automatic report();
    int low [8];
    int high [8];
    int singles = 0;
    int bursts = 0;
    for (int index = 0; index < 8; index++) begin
      low[index] = 1 << 30;
      high[index] = -1;
    end

    // Latency through all four blocks and its steps, then each hand-off
    foreach (traces[id]) begin
      trace_t trace = traces[id];
      string name = $sformatf("document 0x%04h", id);
      if (trace.single) singles++;
      else bursts++;
      if (!trace.single) begin
        judge({name, " south port to the list"}, trace.list < 0 ? -1 : trace.list - trace.south, THROUGH_DESIGN, 1'b0, low[6], high[6]);
        for (int station = 0; station < 3; station++)
          judge({name, $sformatf(" exit test %0d to pair %0d", station, station + 1)},
                trace.result[station] < 0 || trace.pair[station + 1] < 0 ? -1 : trace.pair[station + 1] - trace.result[station],
                HANDOFF_DESIGN, 1'b0, low[7], high[7]);
        continue;
      end
      judge({name, " south port to pair 0"}, trace.pair[0] < 0 ? -1 : trace.pair[0] - trace.south, TO_PAIR_ZERO, 1'b1, low[0], high[0]);
      for (int pair = 0; pair < 3; pair++)
        judge({name, $sformatf(" pair %0d to pair %0d", pair, pair + 1)},
              trace.pair[pair] < 0 || trace.pair[pair + 1] < 0 ? -1 : trace.pair[pair + 1] - trace.pair[pair], PAIR_TO_PAIR, 1'b1, low[1], high[1]);
      judge({name, " pair 3 to its exit output register"}, trace.exits[3] < 0 || trace.pair[3] < 0 ? -1 : trace.exits[3] - trace.pair[3],
            PAIR_TO_EXIT, 1'b1, low[2], high[2]);
      judge({name, " exit output register to the list"}, trace.list < 0 || trace.exits[3] < 0 ? -1 : trace.list - trace.exits[3],
            EXIT_TO_LIST, 1'b1, low[3], high[3]);
      judge({name, " south port to the list"}, trace.list < 0 ? -1 : trace.list - trace.south, THROUGH_DESIGN, 1'b1, low[4], high[4]);
      for (int station = 0; station < 3; station++)
        judge({name, $sformatf(" exit test %0d to pair %0d", station, station + 1)},
              trace.result[station] < 0 || trace.pair[station + 1] < 0 ? -1 : trace.pair[station + 1] - trace.result[station],
              HANDOFF_DESIGN, 1'b1, low[5], high[5]);
    end

    $display("latency: %0d documents alone in the pipeline, %0d in a burst", singles, bursts);
    $display("latency: alone: south port to pair 0 %0d..%0d, pair to pair %0d..%0d, pair 3 to exit output %0d..%0d, exit output to list %0d..%0d",
             low[0], high[0], low[1], high[1], low[2], high[2], low[3], high[3]);
    $display("LATENCY south port to the list, four blocks, no contention: %0d..%0d cycles (design %0d, requirement %0d)",
             low[4], high[4], THROUGH_DESIGN, THROUGH_REQUIRED);
    $display("LATENCY exit test registered to the next pair's dispatch input register, no contention: %0d..%0d cycles (design %0d, requirement %0d)",
             low[5], high[5], HANDOFF_DESIGN, HANDOFF_REQUIRED);
    $display("latency: in the burst, not checked: south port to the list %0d..%0d, exit test to the next pair %0d..%0d",
             low[6], high[6], low[7], high[7]);
    if (singles == 0) fail("no document went through alone");

    // Latency of each new 32nd score to station 0's test
    low[0] = 1 << 30;
    high[0] = -1;
    foreach (done_events[index]) begin
      threshold_event_t item = done_events[index];
      int reach = item.limit + 1 - item.entry;
      if (reach < low[0]) low[0] = reach;
      if (reach > high[0]) high[0] = reach;
      if (index < 3)
        $display("latency: tag %0d threshold %0d: entry register cycle %0d, north +%0d, station 2 +%0d, station 1 +%0d, station 0 limit +%0d, test +%0d",
                 item.tag, $signed(item.value), item.entry, item.north - item.entry, item.station2 - item.entry,
                 item.station1 - item.entry, item.limit - item.entry, reach);
      if (item.north - item.entry != 2 || item.station2 - item.entry != 3 || item.station1 - item.entry != 4)
        fail($sformatf("threshold %0d of tag %0d took %0d, %0d and %0d cycles to the north band and stations 2 and 1, not 2, 3 and 4",
                       $signed(item.value), item.tag, item.north - item.entry, item.station2 - item.entry, item.station1 - item.entry));
      if (reach != THRESHOLD_DESIGN)
        fail($sformatf("threshold %0d of tag %0d reached pair 0's test after %0d cycles, the specification gives %0d",
                       $signed(item.value), item.tag, reach, THRESHOLD_DESIGN));
    end
    $display("LATENCY final score entering the list to pair 0's exit test on the new threshold: %0d..%0d cycles over %0d new thresholds (design %0d, requirement %0d)",
             low[0], high[0], done_events.size(), THRESHOLD_DESIGN, THRESHOLD_REQUIRED);
    if (done_events.size() == 0) fail("no new 32nd score was seen");
    if (open_events.size() != 0) fail($sformatf("%0d thresholds still on their way at the end", open_events.size()));
    $display("latency: probe polarity checked against the ports %0d times", probe_checks);
  endtask

  initial begin
    Model model;
    Document document;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    bench = new(ports, clk_period);
    bench.ring_phase = ring_phase;
    bench.rng = new(longint'(seed) * 1000003 + 17);
    fork
      // Time each edge from zero, so that a period that is not a whole
      // number of picoseconds (0.909 ns) keeps its mean and the ring ratio
      begin
        longint half = 0;
        forever begin
          half++;
          #(half * clk_period / 2.0 - $realtime);
          ports.clk = ~ports.clk;
        end
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ports.ring_clk = ~ports.ring_clk;
        end
      end
      begin
        repeat (NORTH_KNOWN_CYCLE) @(posedge ports.clk);
        bench.core_port();
      end
      bench.ring_port();
      begin
        #(400_000.0);
        $fatal(1, "latency: watchdog after 400 us");
      end
    join_none

    // Power up and load a model whose BOUND drops nothing
    $display("latency: power-up and model load, seed %0d", seed);
    bench.power_on(1'b0);
    model = bench.first_model("workload");
    bench.load_model(model);

    // Send documents one at a time, each after the one before has reached the list
    $display("latency: %0d documents alone on tag 1 at %0.0f ns", SINGLE_DOCUMENTS, $realtime);
    single_phase = 1'b1;
    for (int index = 0; index < SINGLE_DOCUMENTS; index++) begin
      document = bench.new_document(bench.rng.features(), 16'h1000 + 16'(index), 1'b1, index == SINGLE_DOCUMENTS - 1);
      bench.send_document(document);
      wait_list(document.id);
      bench.clocks(20);
    end
    bench.wait_quiet();
    single_phase = 1'b0;

    // Send a burst of one query, which fills its list and raises the 32nd score
    $display("latency: burst of %0d documents on tag 0 at %0.0f ns", BURST_DOCUMENTS, $realtime);
    for (int index = 0; index < BURST_DOCUMENTS; index++)
      bench.send_document(bench.new_document(bench.rng.features(), 16'h2000 + 16'(index), 1'b0, index == BURST_DOCUMENTS - 1));
    bench.wait_quiet();
    bench.clocks(60);

    report();
    if (bench.errors != 0) fail($sformatf("the bench's own port and list checks found %0d mismatches", bench.errors));
    $display("latency: %0d documents, %0d records taken on the north edge, done at %0.0f ns", bench.document_serial, bench.records_taken, $realtime);
    if (errors == 0) $display("LATENCY PASS");
    else $error("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
