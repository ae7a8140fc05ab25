// Station queue occupancy
`timescale 1ns / 1ps

// Wraps the top-level testbench and counts, at every clk edge after reset,
// the cycles in which each station queue held 0 to 4 entries. The counts are
// printed when the bench finishes, so that any run of the bench can be
// measured. This harness reaches into the design, which the sign-off
// testbench never does, so it is built only by its own make rule.
module esc_queue_depth_tb;
  powassan_esc_tb bench ();

  longint cycles [4][5];
  longint starved [3];
  int deepest [4];
  longint deepest_cycle [4];

  // Sample the four queues
  always @(posedge bench.ports.clk) begin
    if (bench.ports.rst_n === 1'b1 && bench.ports.core_cycle > 200) begin
      tally(0, int'(bench.dut.u_station0.g_test.queue_count));
      tally(1, int'(bench.dut.u_station1.g_test.queue_count));
      tally(2, int'(bench.dut.u_station2.g_test.queue_count));
      tally(3, int'(bench.dut.u_station3.g_release.queue_count));
      starve(0, bench.dut.u_station0.g_test.queue_count != 0 && bench.dut.u_station0.g_test.available == 0);
      starve(1, bench.dut.u_station1.g_test.queue_count != 0 && bench.dut.u_station1.g_test.available == 0);
      starve(2, bench.dut.u_station2.g_test.queue_count != 0 && bench.dut.u_station2.g_test.available == 0);
    end
  end

  function automatic void tally(int station, int count);
    if (count < 0 || count > 4) begin
      $display("QUEUE station %0d holds %0d entries in cycle %0d", station, count, bench.ports.core_cycle);
      return;
    end
    cycles[station][count]++;
    if (count > deepest[station]) begin
      deepest[station] = count;
      deepest_cycle[station] = bench.ports.core_cycle;
      $display("QUEUE station %0d reached %0d entries in cycle %0d", station, count, bench.ports.core_cycle);
    end
  endfunction

  // Count cycles in which a survivor waits on an empty credit pool
  function automatic void starve(int station, bit empty);
    if (empty)
      starved[station]++;
  endfunction

  // Print the occupancy table
  final begin
    for (int station = 0; station < 4; station++)
      $display("QUEUE station %0d deepest %0d (first in cycle %0d), cycles at 0..4 entries: %0d %0d %0d %0d %0d",
               station, deepest[station], deepest_cycle[station], cycles[station][0], cycles[station][1],
               cycles[station][2], cycles[station][3], cycles[station][4]);
    for (int station = 0; station < 3; station++)
      $display("QUEUE station %0d waited on an empty credit pool in %0d cycles", station, starved[station]);
  end
endmodule
