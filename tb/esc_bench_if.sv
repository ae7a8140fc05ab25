// Testbench port bundle
`timescale 1ns / 1ps

interface esc_bench_if;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic south_valid = 1'b0;
  logic south_ready;
  logic south_first = 1'b0;
  logic [127:0] south_data = '0;
  logic [15:0] south_id = '0;
  logic south_tag = 1'b0;
  logic south_last = 1'b0;
  logic north_valid;
  logic north_ready = 1'b0;
  logic [47:0] north_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // Edge counts and times, kept by the testbench module
  longint core_cycle = 0;
  longint ring_cycle = 0;
  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  bit port_checks = 1'b0;
endinterface
