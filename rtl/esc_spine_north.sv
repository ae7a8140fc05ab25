// Spine north band

module esc_spine_north (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             reset_n,
  input  logic             ring_reset_n,

  // Ring from P3E and out of the block
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  // Core status
  input  logic             drained,
  output logic             load,

  // Status from the lists, registered for station 2
  input  logic [1:0][23:0] threshold_in,
  input  logic [1:0]       full_in,
  input  logic [1:0]       free_in,
  output logic [1:0][23:0] threshold_out,
  output logic [1:0]       full_out,
  output logic [1:0]       free_out,
  output logic             load_out,
  output logic             drained_out,

  // Lists
  input  logic [1:0]       list_ready,
  output logic [1:0]       list_take,
  output logic [1:0]       list_done,
  output logic             read_tag,
  output logic [4:0]       read_rank,
  input  logic [23:0]      read_score,
  input  logic [15:0]      read_id,
  input  logic             read_last,

  // Result port
  output logic             north_valid,
  input  logic             north_ready,
  output logic [47:0]      north_data
);

  localparam logic [3:0] OP_SET_LOAD = 4'h1;
  localparam logic [3:0] OP_CLEAR_LOAD = 4'h2;
  localparam logic [3:0] OP_STATUS = 4'h3;
  localparam logic [3:0] OP_NODE = 4'h8;
  localparam logic [3:0] OP_LEAF = 4'h9;

  // Streamer

  logic        active;
  logic        more;
  logic [47:1] record;
  logic        stream_tag;
  logic [4:0]  rank;
  logic        pick_tag;
  logic        start;
  logic        advance;
  logic        finish;

  // Take a waiting list, tag 0 first. A list is taken in the first idle
  // cycle in which it waits, so both wait only if they became ready in the
  // same cycle, and this keeps the order in which lists became ready.
  assign pick_tag = ~list_ready[0];
  assign start = ~active & (|list_ready);

  // Load the next record when the port is free or being read
  assign advance = active & more & (~north_valid | north_ready);
  assign finish = active & ~more & north_valid & north_ready;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      list_take[t] = start & (pick_tag == t[0]);
      list_done[t] = finish & (stream_tag == t[0]);
    end
  end

  assign read_tag = stream_tag;
  assign read_rank = rank;

  // Track the list in progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      more <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      more <= 1'b1;
    end else if (advance) begin
      more <= ~read_last;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Step through the ranks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_tag <= 1'b0;
      rank <= 5'd0;
    end else if (start) begin
      stream_tag <= pick_tag;
      rank <= 5'd0;
    end else if (advance) begin
      rank <= rank + 5'd1;
    end
  end

  // Hold the record while the receiver is not ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_valid <= 1'b0;
      record <= '0;
    end else if (advance) begin
      north_valid <= 1'b1;
      record <= {read_score, read_id, rank, stream_tag, read_last};
    end else if (north_ready) begin
      north_valid <= 1'b0;
    end
  end

  assign north_data = {record, 1'b0};

  // North ring node

  logic        drained_ring;
  logic        load_master;
  logic [3:0]  data_left;
  logic [3:0]  opcode;
  logic        header;
  logic [31:0] passed_data;

  assign opcode = ring_in_data[31:28];
  assign header = ring_in_valid & (data_left == 4'd0);

  // Follow the frame, counting valid words only as the engines do
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      data_left <= 4'd0;
    end else if (ring_in_valid && data_left != 4'd0) begin
      data_left <= data_left - 4'd1;
    end else if (header && opcode == OP_NODE) begin
      data_left <= 4'd1;
    end else if (header && opcode == OP_LEAF) begin
      data_left <= 4'd8;
    end
  end

  // Hold load enable
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      load_master <= 1'b1;
    end else if (header && opcode == OP_SET_LOAD) begin
      load_master <= 1'b1;
    end else if (header && opcode == OP_CLEAR_LOAD) begin
      load_master <= 1'b0;
    end
  end

  esc_sync u_drained_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (drained),
    .q     (drained_ring)
  );

  // Fill in drained and load on STATUS
  always_comb begin
    passed_data = ring_in_data;
    if (header && opcode == OP_STATUS) begin
      passed_data[10] = drained_ring;
      passed_data[9] = load_master;
    end
  end

  // Register the word out of the block
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= passed_data;
    end
  end

  // Bring load enable into the core, set while the core is in reset
  esc_sync #(
    .RESET_VALUE (1'b1)
  ) u_load_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (load_master),
    .q     (load)
  );

  // Southbound register

  // Register the stations' status in one stage beside the spine. The
  // tag-free pulse must stay in step with the cleared threshold and full flag.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_out <= 2'b00;
      free_out <= 2'b00;
      load_out <= 1'b1;
      drained_out <= 1'b0;
    end else begin
      full_out <= full_in;
      free_out <= free_in;
      load_out <= load;
      drained_out <= drained;
    end
  end

  always_ff @(posedge clk) begin
    threshold_out <= threshold_in;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (reset_n),
    .enable (checks_on)
  );

  // Check the streamer
  always @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(advance && north_valid && !north_ready))
        else $error("north record replaced before it was taken");
      assert (!(start && active))
        else $error("list taken while another streams");
    end
  end
`endif

endmodule
