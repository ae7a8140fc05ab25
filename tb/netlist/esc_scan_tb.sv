// Scan shift of the final netlist
`timescale 1ns / 1ps

module esc_scan_tb;
  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
`ifdef SCAN_TOP
  wire [17:0] scan_out;
`else
  wire [1:0] scan_out;
`endif

`ifdef SCAN_TOP
  powassan_esc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .south_valid(1'b0),
    .south_ready(),
    .south_first(1'b0),
    .south_data(128'd0),
    .south_id(16'd0),
    .south_tag(1'b0),
    .south_last(1'b0),
    .north_valid(),
    .north_ready(1'b0),
    .north_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data()
  );
`else
  esc_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b0),
    .ring_in_rst_n(1'b0),
    .ring_out_rst_n(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(1'b0),
    .disp_lane(3'd0),
    .disp_beat(2'd0),
    .disp_data(128'd0),
    .disp_id(16'd0),
    .disp_tag(1'b0),
    .disp_score(24'd0),
    .credit_valid(),
    .credit_lane(),
    .exit_valid(),
    .exit_buf(),
    .exit_score(),
    .exit_id(),
    .exit_tag(),
    .exit_result_valid(1'b0),
    .exit_result_buf(1'b0),
    .exit_result_keep(1'b0),
    .exit_result_engine(1'b0),
    .exit_result_lane(3'd0),
    .hand_valid(),
    .hand_engine(),
    .hand_lane(),
    .hand_beat(),
    .hand_data(),
    .hand_id(),
    .hand_tag(),
    .hand_score(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .idle()
  );
`endif

  int longest;
  int flush_cycles;
  int cycles;
  int errors = 0;
  int measured [CHAINS];
  logic seen_inverts [CHAINS];
  bit history [CHAINS][$];
  logic [CHAINS-1:0] sampled;
  bit [31:0] lfsr [CHAINS];

  // Run one shift cycle at 100 MHz on both clocks, ring_clk 1 ns behind
  task automatic shift(input bit [CHAINS-1:0] bits);
    scan_in = bits;
    #2 clk = 1'b1;
    #1 ring_clk = 1'b1;
    #4 clk = 1'b0;
    #1 ring_clk = 1'b0;
    #1 sampled = scan_out;
    #1;
  endtask

  // Pick the bit that enters a chain in a cycle of the pattern
  function automatic bit pattern_bit(int chain, int index);
    int gap;
    int position;
    if (index == 0) return 1'b1;
    // Walking marker with a growing gap, then pseudo-random bits
    if (index < 64) begin
      position = 0;
      for (gap = 1; position + gap + 1 <= index; gap++) position += gap + 1;
      return index == position;
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Compare a sample with the bit that entered its chain L - 1 cycles earlier
  task automatic check(int cycle, bit pattern_phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = cycle - CHAIN_LENGTH[chain] + 1;
      if (source < 0) continue;
      if ($isunknown(sampled[chain])) begin
        errors++;
        if (errors <= 20) $error("chain %0d: scan_out is %b in cycle %0d, after the chain was flushed", chain, sampled[chain], cycle);
        continue;
      end
      if (sampled[chain] !== (history[chain][source] ^ CHAIN_INVERTS[chain])) begin
        errors++;
        if (errors <= 20) $error("chain %0d: scan_out is %b in cycle %0d, expected %b (bit %0d shifted in)", chain, sampled[chain], cycle, history[chain][source] ^ CHAIN_INVERTS[chain], source);
      end
      // Take the first bit of the pattern as the marker that measures the chain
      if (pattern_phase && measured[chain] < 0 && sampled[chain] !== (1'b0 ^ seen_inverts[chain])) begin
        measured[chain] = cycle - flush_cycles + 1;
      end
    end
  endtask

  initial begin
    // Refuse a chain table of the other level
    if (CHAINS != $bits(scan_out)) $fatal(1, "the chain table has %0d chains, the netlist %0d", CHAINS, $bits(scan_out));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      measured[chain] = -1;
      seen_inverts[chain] = 1'bx;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    flush_cycles = longest + MARGIN;
    $display("scan: %0d chains, longest %0d flops, scan_en = 1, both clocks at 100 MHz", CHAINS, longest);

    // Flush every chain with zeros and learn the polarity from the settled output
    for (cycles = 0; cycles < flush_cycles; cycles++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) history[chain].push_back(1'b0);
      check(cycles, 1'b0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen_inverts[chain] = sampled[chain];
      if ($isunknown(sampled[chain])) begin
        errors++;
        $error("chain %0d: scan_out is %b after %0d flush cycles", chain, sampled[chain], flush_cycles);
      end else if (sampled[chain] !== CHAIN_INVERTS[chain]) begin
        errors++;
        $error("chain %0d: shifting zeros gives %b, so the chain %s, but the netlist count says it %s", chain, sampled[chain],
               sampled[chain] ? "inverts" : "does not invert", CHAIN_INVERTS[chain] ? "inverts" : "does not invert");
      end
    end
    $display("scan: flushed after %0d cycles, %0d errors so far", flush_cycles, errors);

    // Shift the pattern, then zeros until its last bit has left the longest chain
    for (int index = 0; index < PATTERN_BITS + flush_cycles; index++) begin
      automatic bit [CHAINS-1:0] bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (index < PATTERN_BITS) bits[chain] = pattern_bit(chain, index);
        history[chain].push_back(bits[chain]);
      end
      shift(bits);
      check(cycles, 1'b1);
      cycles++;
      if (index % 2000 == 1999) $display("scan: %0d pattern cycles shifted, %0d errors so far", index + 1, errors);
    end

    // Compare each measured length with the netlist count
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        errors++;
        $error("chain %0d: the marker never came out in %0d cycles, but the netlist counts %0d flops", chain, PATTERN_BITS + flush_cycles, CHAIN_LENGTH[chain]);
      end else if (measured[chain] != CHAIN_LENGTH[chain]) begin
        errors++;
        $error("chain %0d: the marker came out after %0d cycles, but the netlist counts %0d flops", chain, measured[chain], CHAIN_LENGTH[chain]);
      end
      $display("scan: chain %0d length %0d (netlist %0d), %s end to end", chain, measured[chain], CHAIN_LENGTH[chain],
               seen_inverts[chain] === 1'b1 ? "inverting" : seen_inverts[chain] === 1'b0 ? "non-inverting" : "unknown");
    end

`ifdef SCAN_TOP
    // Drop scan_en and check that the gated outputs go low
    scan_en = 1'b0;
    shift('1);
    if (scan_out !== '0) begin
      errors++;
      $error("scan_out is %b with scan_en low", scan_out);
    end else begin
      $display("scan: scan_out low with scan_en low");
    end
`endif

    if (errors == 0) $display("SCAN PASS: %0d chains, %0d cycles, every bit compared", CHAINS, cycles);
    else $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
