// Four-state power-up of the final netlist
`timescale 1ns / 1ps

module esc_reset_tb;

  // Reset lengths, the interface document's minimums unless given
  int core_reset_cycles = 100;
  int ring_reset_cycles = 4;
  int settle_cycles = 400;

  // Cycles after a reset falls from which each output must be known. The interface document has
  // ring_out_valid defined 13 ring cycles after ring_rst_n falls and scan_out low while scan_en is
  // low. It has south_ready low while the block is in reset and gives no point for north_valid, so
  // both are checked from the end of the shortest core reset.
  localparam int RING_DEFINED = 13;
  int core_defined = 100;

  real clk_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 0.3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;
  wire south_ready;
  wire north_valid;
  wire [47:0] north_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  powassan_esc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .south_valid(1'b0),
    .south_ready(south_ready),
    .south_first(1'b0),
    .south_data(128'd0),
    .south_id(16'd0),
    .south_tag(1'b0),
    .south_last(1'b0),
    .north_valid(north_valid),
    .north_ready(1'b1),
    .north_data(north_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint core_fall = -1;
  longint ring_fall = -1;
  longint core_release = -1;
  int errors = 0;
  int samples = 0;
  bit status_back = 1'b0;
  logic [31:0] status_word;

  // Last sampled cycle in which each output was X or Z, -1 for never
  longint unknown_south_ready = -1;
  longint unknown_north_valid = -1;
  longint unknown_scan_out = -1;
  longint unknown_ring_valid = -1;
  longint unknown_north_data = -1;
  longint unknown_ring_data = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("%s", message);
  endfunction

  // Run both clocks from time 0
  initial begin
    longint half = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    // Time each edge from zero, so that 0.909 ns keeps its mean
    forever begin
      half++;
      #(half * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle++;

  always @(posedge ring_clk) ring_cycle++;

  // Sample the core-side outputs in the middle of each clk cycle
  always @(negedge clk) begin
    samples++;
    if ($isunknown(south_ready)) unknown_south_ready = core_cycle;
    if ($isunknown(north_valid)) unknown_north_valid = core_cycle;
    if ($isunknown(scan_out)) unknown_scan_out = core_cycle;
    if ($isunknown(north_data)) unknown_north_data = core_cycle;

    // Check scan_out from power-up, with scan_en held low
    if (scan_out !== '0)
      fail($sformatf("clk cycle %0d: scan_out is %b with scan_en low", core_cycle, scan_out));

    // Check south_ready and north_valid once the shortest core reset has passed
    if (core_fall >= 0 && core_cycle - core_fall >= core_defined) begin
      if ($isunknown(south_ready))
        fail($sformatf("clk cycle %0d (%0d after rst_n fell): south_ready is %b", core_cycle, core_cycle - core_fall, south_ready));
      else if (south_ready !== 1'b0 && (core_release < 0 || core_cycle - core_release <= 16))
        fail($sformatf("clk cycle %0d: south_ready is high in reset or within 16 cycles of its release", core_cycle));
      if ($isunknown(north_valid))
        fail($sformatf("clk cycle %0d (%0d after rst_n fell): north_valid is %b", core_cycle, core_cycle - core_fall, north_valid));
      else if (north_valid !== 1'b0)
        fail($sformatf("clk cycle %0d: north_valid is high with no document sent", core_cycle));
    end
  end

  // Sample the ring output in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if ($isunknown(ring_out_valid)) unknown_ring_valid = ring_cycle;
    if ($isunknown(ring_out_data)) unknown_ring_data = ring_cycle;
    if (ring_fall >= 0 && ring_cycle - ring_fall >= RING_DEFINED) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring cycle %0d (%0d after ring_rst_n fell): ring_out_valid is %b", ring_cycle, ring_cycle - ring_fall, ring_out_valid));
      else if (ring_out_valid === 1'b1) begin
        if (status_back)
          fail($sformatf("ring cycle %0d: a second word left the ring", ring_cycle));
        status_back = 1'b1;
        status_word = ring_out_data;
      end
    end
  end

  function automatic int settle_limit(int cycles);
    int trip;
    trip = int'($ceil((RING_DEFINED + 2) * ring_period / clk_period - 1.0e-6));
    return cycles > trip ? cycles : trip;
  endfunction

  function automatic string last_text(longint cycle, longint fall, string clock);
    if (cycle < 0) return "never";
    if (fall < 0 || cycle < fall) return $sformatf("%s cycle %0d, before its reset fell", clock, cycle);
    return $sformatf("%s cycle %0d, %0d after its reset fell", clock, cycle, cycle - fall);
  endfunction

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    $display("reset: power-up with every register X, rst_n low for %0d clk cycles, ring_rst_n low for %0d ring cycles",
             core_reset_cycles, ring_reset_cycles);

    // Wait long enough in clk cycles for the STATUS word's trip round the ring at any ratio
    settle_cycles = settle_limit(settle_cycles);
    $display("reset: clk %0.3f ns, ring_clk %0.3f ns, settling for %0d clk cycles (%0.1f ns) after the STATUS word",
             clk_period, ring_period, settle_cycles, settle_cycles * clk_period);

    // Run the clocks for a while with neither reset asserted
    repeat (3) @(posedge ring_clk);

    // Assert ring_rst_n first and rst_n a little later, both between edges
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    #(clk_period * 1.3);
    rst_n = 1'b0;
    core_fall = core_cycle;
    $display("reset: ring_rst_n fell in ring cycle %0d, rst_n in clk cycle %0d", ring_fall, core_fall);

    // Release each reset after its length, counted in edges of its own clock
    fork
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        #(ring_period * 0.45);
        ring_rst_n = 1'b1;
        $display("reset: ring_rst_n rose in ring cycle %0d", ring_cycle);
      end
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #(clk_period * 0.55);
        rst_n = 1'b1;
        core_release = core_cycle;
        $display("reset: rst_n rose in clk cycle %0d", core_cycle);
      end
    join

    // Send one STATUS word once the ring takes words again
    repeat (8) @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_in_valid = 1'b1;
    ring_in_data = 32'h3000_0000;
    @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Let the block idle after the release
    repeat (settle_cycles) @(posedge clk);

    // Report when each output was last unknown
    $display("reset: last X or Z on south_ready: %s", last_text(unknown_south_ready, core_fall, "clk"));
    $display("reset: last X or Z on north_valid: %s", last_text(unknown_north_valid, core_fall, "clk"));
    $display("reset: last X or Z on scan_out: %s", last_text(unknown_scan_out, core_fall, "clk"));
    $display("reset: last X or Z on ring_out_valid: %s", last_text(unknown_ring_valid, ring_fall, "ring"));
    $display("reset: last X or Z on north_data, not checked: %s", last_text(unknown_north_data, core_fall, "clk"));
    $display("reset: last X or Z on ring_out_data, not checked: %s", last_text(unknown_ring_data, ring_fall, "ring"));

    // Check that the STATUS word came back with load enable set
    if (!status_back)
      fail("the STATUS word sent after the ring reset never left the ring");
    else if ($isunknown(status_word) || status_word[31:28] !== 4'h3 || status_word[9] !== 1'b1)
      fail($sformatf("the STATUS word came back as %h, not opcode 3 with load enable (bit 9) set", status_word));
    else
      $display("reset: STATUS came back as %h, load enable set", status_word);

    $display("reset: %0d clk samples, released in clk cycle %0d, ran to clk cycle %0d", samples, core_release, core_cycle);
    if (errors == 0) $display("RESET PASS");
    else $error("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
