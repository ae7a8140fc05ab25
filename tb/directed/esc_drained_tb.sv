// Drained status testbench
`timescale 1ns / 1ps

module esc_drained_tb;
  import esc_model::*;
  import esc_bench::*;
  import esc_drained::*;

  real clk_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 0.3;
  DrainedBench bench;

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

  // Count edges, then note the port handshakes and the list's inputs and drained output. Each is
  // read before the edge acts, so it holds the value of the cycle that the edge ends.
  always @(posedge ports.clk) begin
    ports.core_cycle = ports.core_cycle + 1;
    ports.clk_edge_time = $realtime;
    if (bench != null) begin
      bench.note_clk(ports.core_cycle, $realtime);
      bench.list_cycle(dut.u_topk.reset_n, dut.u_topk.drained, dut.u_topk.drops, dut.u_topk.final_valid,
                       dut.u_topk.final_tag);
      bench.port_cycle();
    end
  end

  always @(posedge ports.ring_clk) begin
    ports.ring_cycle = ports.ring_cycle + 1;
    ports.ring_edge_time = $realtime;
    if (bench != null)
      bench.note_ring(ports.ring_cycle, $realtime);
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

  // Start the clocks and the test
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    bench = new(ports, clk_period);
    bench.ring_phase = ring_phase;
    fork
      // Time each edge from zero, so that 0.909 ns keeps its mean against the ring clock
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
      bench.core_port();
      bench.ring_port();
      bench.run();
    join_none
  end

endmodule
