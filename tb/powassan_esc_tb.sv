// Powassan-ESC top-level testbench
`timescale 1ns / 1ps

module powassan_esc_tb;
  import esc_model::*;
  import esc_bench::*;

  real clk_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 0.3;
  Bench bench;

  esc_bench_if ports ();

  // The scan outputs come from registers of clk and ring_clk, gated by
  // scan_en, which this bench holds low: the port bundle takes them at every
  // edge of either clock. Driven straight into the bundle, they made the
  // simulator's interface trigger loop at time 0 on the routed netlists,
  // where they follow the chains' last registers (NBA region did not
  // converge).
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

  // Start the clocks and the bench
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    bench = new(ports, clk_period);
    bench.ring_phase = ring_phase;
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
      bench.core_port();
      bench.jitter_port();
      bench.ring_port();
      bench.run();
    join_none
  end

endmodule
