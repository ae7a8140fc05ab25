// Clock phase testbench
`timescale 1ns / 1ps

// Note the edges of one engine's row hand-off, and the SRAM write edges of its row writes
`define PHASE_ROW_HANDOFF(INDEX, ENGINE) \
  always @(dut.ENGINE.u_ring.request) \
    if (bench != null) bench.request_edge(INDEX, dut.ENGINE.u_ring.request, $realtime); \
  always @(dut.ENGINE.u_ring.acknowledge) \
    if (bench != null) bench.acknowledge_edge(INDEX, dut.ENGINE.u_ring.acknowledge, $realtime); \
  always @(dut.ENGINE.u_ring.acknowledge_seen) \
    if (bench != null) bench.rest_edge(INDEX, dut.ENGINE.u_ring.acknowledge_seen, $realtime); \
  always @(posedge ports.clk) \
    if (bench != null && (dut.ENGINE.u_ring.node_write != 3'b000 || dut.ENGINE.u_ring.leaf_write != 4'b0000)) \
      bench.write_edge(INDEX, $realtime, 0, 24'sd0);

module esc_phase_tb;
  import esc_model::*;
  import esc_bench::*;
  import esc_phase::*;

  real ring_period = 5.0;
  real ratio = 5.0;
  int phases = 8;
  int phase = 0;
  real clk_period;
  real ring_start;
  PhaseBench bench;

  esc_bench_if ports ();

  // Register the scan outputs into the bundle, as the top-level testbench does
  wire [17:0] scan_out;
  always @(posedge ports.clk or posedge ports.ring_clk)
    ports.scan_out <= scan_out;

  powassan_esc dut (
    .clk(ports.clk),
    .ring_clk(ports.ring_clk),
    .rst_n(ports.rst_n),
    .ring_rst_n(ports.ring_rst_n),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(scan_out),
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

  // Count edges
  always @(posedge ports.clk) begin
    ports.core_cycle = ports.core_cycle + 1;
    ports.clk_edge_time = $realtime;
  end

  always @(posedge ports.ring_clk) begin
    ports.ring_cycle = ports.ring_cycle + 1;
    ports.ring_edge_time = $realtime;
  end

  // BOUND hand-off in the south node: request on ring_clk, acknowledge on clk, the acknowledge as the
  // ring side sees it, and the write message to the stations, read before the edge that takes it
  always @(dut.u_south.bound_request)
    if (bench != null) bench.request_edge(HANDOFF_BOUND, dut.u_south.bound_request, $realtime);
  always @(dut.u_south.bound_acknowledge)
    if (bench != null) bench.acknowledge_edge(HANDOFF_BOUND, dut.u_south.bound_acknowledge, $realtime);
  always @(dut.u_south.bound_acknowledge_ring)
    if (bench != null) bench.rest_edge(HANDOFF_BOUND, dut.u_south.bound_acknowledge_ring, $realtime);
  always @(posedge ports.clk)
    if (bench != null && dut.u_south.bound_valid === 1'b1)
      bench.write_edge(HANDOFF_BOUND, $realtime, int'(dut.u_south.bound_block), dut.u_south.bound_value);

  `PHASE_ROW_HANDOFF(1, u_p0w)
  `PHASE_ROW_HANDOFF(2, u_p0e)
  `PHASE_ROW_HANDOFF(3, u_p1w)
  `PHASE_ROW_HANDOFF(4, u_p1e)
  `PHASE_ROW_HANDOFF(5, u_p2w)
  `PHASE_ROW_HANDOFF(6, u_p2e)
  `PHASE_ROW_HANDOFF(7, u_p3w)
  `PHASE_ROW_HANDOFF(8, u_p3e)

  // Load enable from the north node into the core, drained from the core into both ring nodes
  always @(dut.u_north.load_master)
    if (bench != null) bench.cross_source(CROSS_LOAD, dut.u_north.load_master, $realtime);
  always @(dut.u_north.load)
    if (bench != null) bench.cross_target(CROSS_LOAD, dut.u_north.load, $realtime);
  always @(dut.u_north.drained)
    if (bench != null) bench.cross_source(CROSS_DRAINED_NORTH, dut.u_north.drained, $realtime);
  always @(dut.u_north.drained_ring)
    if (bench != null) bench.cross_target(CROSS_DRAINED_NORTH, dut.u_north.drained_ring, $realtime);
  always @(dut.u_south.drained)
    if (bench != null) bench.cross_source(CROSS_DRAINED_SOUTH, dut.u_south.drained, $realtime);
  always @(dut.u_south.drained_ring)
    if (bench != null) bench.cross_target(CROSS_DRAINED_SOUTH, dut.u_south.drained_ring, $realtime);

  always @(negedge ports.clk)
    if (bench != null) bench.cross_check(CROSS_LOAD, $realtime);
  always @(negedge ports.ring_clk)
    if (bench != null) begin
      bench.cross_check(CROSS_DRAINED_NORTH, $realtime);
      bench.cross_check(CROSS_DRAINED_SOUTH, $realtime);
    end

  // Check that register outputs move only on their clock edge
  always @(ports.south_ready)
    if (ports.port_checks && $realtime != ports.clk_edge_time)
      bench.fail($sformatf("south_ready changed to %b at %0.3f ns, between clk edges", ports.south_ready, $realtime));

  always @(ports.north_valid or ports.north_data)
    if (ports.port_checks && $realtime != ports.clk_edge_time)
      bench.fail($sformatf("north_valid or north_data changed at %0.3f ns, between clk edges", $realtime));

  always @(ports.ring_out_valid or ports.ring_out_data)
    if (ports.port_checks && $realtime != ports.ring_edge_time)
      bench.fail($sformatf("ring_out changed at %0.3f ns, between ring_clk edges", $realtime));

  // Start the clocks and the test. clk rises at half a period and then every period; ring_clk first
  // rises phase/phases of a clk period after a clk edge and runs at 5.0 ns.
  initial begin
    void'($value$plusargs("ratio=%f", ratio));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase=%d", phase));
    if (ratio <= 0.0 || phases < 1 || phase < 0 || phase >= phases)
      $fatal(1, "phase test: bad +ratio=%0f, +phases=%0d or +phase=%0d", ratio, phases, phase);
    clk_period = ring_period / ratio;
    ring_start = clk_period / 2.0 + phase * clk_period / phases;
    bench = new(ports, clk_period);
    bench.ring_period = ring_period;
    bench.ring_phase = ring_start;
    bench.set_clocks(ratio, phases, phase, phase * clk_period / phases);
    fork
      // Time each edge from zero, so that neither clock drifts against the other
      begin
        longint half = 0;
        forever begin
          half++;
          #(half * clk_period / 2.0 - $realtime);
          ports.clk = ~ports.clk;
        end
      end
      begin
        longint edge_count = 0;
        forever begin
          #(ring_start + edge_count * ring_period / 2.0 - $realtime);
          ports.ring_clk = ~ports.ring_clk;
          edge_count++;
        end
      end
      bench.core_port();
      bench.ring_port();
      bench.run();
    join_none
  end

endmodule
