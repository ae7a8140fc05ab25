// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] rows [64];

  // Write the addressed row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
  end

  // Read the old row, unknown while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
