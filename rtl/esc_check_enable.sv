// Assertion enable

module esc_check_enable (
  input  logic clk,
  input  logic rst_n,
  output bit   enable
);

  // Gate-level runs start every register at random, so a unit's checks wait
  // until its reset has held for 16 cycles, longer than its path from the
  // reset pin.
  int unsigned reset_cycles = 0;
  bit          reset_done = 1'b0;

  // Count cycles in reset
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 16) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles == 16) begin
      reset_done <= 1'b1;
    end
  end

  assign enable = reset_done;

endmodule
