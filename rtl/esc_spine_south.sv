// Spine south band

module esc_spine_south (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Document port
  input  logic         south_valid,
  output logic         south_ready,
  input  logic         south_first,
  input  logic [127:0] south_data,
  input  logic [15:0]  south_id,
  input  logic         south_tag,
  input  logic         south_last,

  // Core reset to station 0
  output logic         reset_out_n,

  // Dispatch to station 0
  output logic         dispatch_valid,
  output logic         dispatch_engine,
  output logic [2:0]   dispatch_lane,
  output logic [1:0]   dispatch_beat,
  output logic [127:0] dispatch_data,
  output logic [15:0]  dispatch_id,
  output logic         dispatch_tag,

  // Credits from station 0
  input  logic         credit_west_valid,
  input  logic [2:0]   credit_west_lane,
  input  logic         credit_east_valid,
  input  logic [2:0]   credit_east_lane,

  // Messages north
  output logic         increment_valid,
  output logic         increment_tag,
  output logic         increment_last,
  output logic         empty,
  output logic         bound_valid,
  output logic [1:0]   bound_block,
  output logic [23:0]  bound_value,

  // Status from station 0
  input  logic [1:0]   free,
  input  logic         load,
  input  logic         drained,

  // Ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_reset_n
);

  localparam int LANES = 5;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int POOL = 2 * LANES;

  localparam logic [3:0] OP_SET_LOAD = 4'h1;
  localparam logic [3:0] OP_CLEAR_LOAD = 4'h2;
  localparam logic [3:0] OP_STATUS = 4'h3;
  localparam logic [3:0] OP_CLEAR_ERRORS = 4'h4;
  localparam logic [3:0] OP_BOUND = 4'h5;
  localparam logic [3:0] OP_NODE = 4'h8;
  localparam logic [3:0] OP_LEAF = 4'h9;

  logic reset_n;
  logic ring_reset_n;

  // Synchronize the resets
  esc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_n)
  );

  esc_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_n)
  );

  // Start the core reset tree
  always_ff @(posedge clk) begin
    reset_out_n <= reset_n;
  end

  // Pass the ring reset to P0W
  always_ff @(posedge ring_clk) begin
    ring_out_reset_n <= ring_reset_n;
  end

  // Input stage

  logic [1:0]           fifo_count;
  logic [1:0]           head_beat;
  logic [127:0]         head_data;
  logic [15:0]          head_id;
  logic                 head_tag;
  logic                 head_last;
  logic [1:0]           tail_beat;
  logic [127:0]         tail_data;
  logic [15:0]          tail_id;
  logic                 tail_tag;
  logic                 tail_last;
  logic [1:0]           expect_beat;
  logic [3:0]           hold_count;
  logic [1:0]           busy;
  logic                 document_engine;
  logic [LANE_BITS-1:0] document_lane;

  logic                 take;
  logic                 push_first;
  logic                 push;
  logic                 ready_take;
  logic                 pop;
  logic                 pop_first;
  logic                 credit_any;
  logic                 settled;
  logic [1:0]           write_place;
  logic [1:0]           fifo_count_next;
  logic [1:0]           expect_beat_next;
  logic [1:0]           fifo_count_push;
  logic [1:0]           expect_beat_push;
  logic                 ready_hold;
  logic                 ready_push;
  logic                 ready_next;

  // Count beats at the port. Each count and flag is worked out from
  // registers for a beat pushed and for none, and south_valid and
  // south_first only choose between the two, so that the port's inputs
  // reach the registers through one multiplexer.
  assign take = south_valid & ready_take;
  assign push_first = (expect_beat != 2'd0) | south_first;
  assign push = take & push_first;
  assign expect_beat_push = expect_beat + 2'd1;
  assign expect_beat_next = push ? expect_beat_push : expect_beat;

  // Pop a first beat only for a free tag with a credit
  assign pop = (fifo_count != 2'd0) & ((head_beat != 2'd0) | (~busy[head_tag] & credit_any));
  assign pop_first = pop & (head_beat == 2'd0);

  assign write_place = fifo_count - {1'b0, pop};
  assign fifo_count_push = write_place + 2'd1;
  assign fifo_count_next = push ? fifo_count_push : write_place;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= 2'd0;
      expect_beat <= 2'd0;
    end else begin
      fifo_count <= fifo_count_next;
      expect_beat <= expect_beat_next;
    end
  end

  // Shift the beat FIFO, writing the port into the free entry every cycle.
  // The count alone says whether the entry holds a beat, which keeps
  // south_valid off the enables of the wide registers.
  always_ff @(posedge clk) begin
    if (pop && fifo_count == 2'd2) begin
      head_beat <= tail_beat;
      head_data <= tail_data;
      head_id <= tail_id;
      head_tag <= tail_tag;
      head_last <= tail_last;
    end else if (write_place == 2'd0) begin
      head_beat <= expect_beat;
      head_data <= south_data;
      head_id <= south_id;
      head_tag <= south_tag;
      head_last <= south_last;
    end
    if (write_place == 2'd1) begin
      tail_beat <= expect_beat;
      tail_data <= south_data;
      tail_id <= south_id;
      tail_tag <= south_tag;
      tail_last <= south_last;
    end
  end

  // Hold the port closed after reset until every reset stage has settled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= 4'd0;
    end else if (!settled) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign settled = (hold_count == 4'd15);

  // Register the ready twice: south_ready drives the port alone, so that
  // it can sit by its pin, and its copy ready_take counts the beats. Both
  // take the same value in every cycle.
  assign ready_hold = settled & (write_place != 2'd2) & ~(load & (expect_beat == 2'd0));
  assign ready_push = settled & (fifo_count_push != 2'd2) & ~(load & (expect_beat_push == 2'd0));
  assign ready_next = push ? ready_push : ready_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      south_ready <= 1'b0;
      ready_take <= 1'b0;
    end else begin
      south_ready <= ready_next;
      ready_take <= ready_next;
    end
  end

  // Track busy tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        busy[t] <= (busy[t] & ~free[t]) | (pop_first & head_last & (head_tag == t[0]));
      end
    end
  end

  // Credit pool of pair 0

  logic [2:0]                delay_west_valid;
  logic [2:0][LANE_BITS-1:0] delay_west_lane;
  logic [2:0]                delay_east_valid;
  logic [2:0][LANE_BITS-1:0] delay_east_lane;
  logic [POOL-1:0]           pool;
  logic [POOL-1:0]           arriving;
  logic [POOL-1:0]           available;
  logic [POOL-1:0]           pick_mask;
  logic                      pick_engine;
  logic [LANE_BITS-1:0]      pick_lane;

  // Delay credits to match the loop through a pair
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_west_valid <= 3'b000;
      delay_east_valid <= 3'b000;
    end else begin
      delay_west_valid <= {delay_west_valid[1:0], credit_west_valid};
      delay_east_valid <= {delay_east_valid[1:0], credit_east_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_west_lane <= {delay_west_lane[1:0], credit_west_lane[LANE_BITS-1:0]};
    delay_east_lane <= {delay_east_lane[1:0], credit_east_lane[LANE_BITS-1:0]};
  end

  // Decode the arriving credits
  always_comb begin
    arriving = '0;
    for (int i = 0; i < LANES; i++) begin
      arriving[i] = delay_west_valid[2] & (delay_west_lane[2] == LANE_BITS'(i));
      arriving[LANES + i] = delay_east_valid[2] & (delay_east_lane[2] == LANE_BITS'(i));
    end
  end

  assign available = pool | arriving;
  assign credit_any = |available;

  // Pick the lowest free lane
  always_comb begin
    pick_mask = '0;
    pick_engine = 1'b0;
    pick_lane = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (available[i]) begin
        pick_mask = '0;
        pick_mask[i] = 1'b1;
        pick_engine = (i >= LANES);
        pick_lane = LANE_BITS'(i % LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pool <= '0;
    end else begin
      pool <= available & ~(pop_first ? pick_mask : '0);
    end
  end

  // Keep the lane of the document in progress
  always_ff @(posedge clk) begin
    if (pop_first) begin
      document_engine <= pick_engine;
      document_lane <= pick_lane;
    end
  end

  // Drive station 0
  assign dispatch_valid = pop;
  assign dispatch_engine = pop_first ? pick_engine : document_engine;
  assign dispatch_lane = 3'(pop_first ? pick_lane : document_lane);
  assign dispatch_beat = head_beat;
  assign dispatch_data = head_data;
  assign dispatch_id = head_id;
  assign dispatch_tag = head_tag;

  // Send the increment with the empty status
  assign increment_valid = pop_first;
  assign increment_tag = head_tag;
  assign increment_last = head_last;
  assign empty = push ? (fifo_count_push == 2'd0) : (write_place == 2'd0);

  // South ring node

  logic        port_valid;
  logic [31:0] port_data;
  logic [3:0]  data_left;
  logic        load_copy;
  logic        error;
  logic [2:0]  spacing;
  logic        drained_ring;
  logic        bound_request;
  logic        bound_acknowledge;
  logic        bound_request_core;
  logic        bound_acknowledge_ring;
  logic [1:0]  bound_block_ring;
  logic [23:0] bound_value_ring;

  logic [3:0]  opcode;
  logic        header;
  logic        accept;
  logic        write_header;
  logic        reject;
  logic        bound_header;
  logic        bound_take;

  // Register the ring port
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    port_data <= ring_in_data;
  end

  // Bring the drained status into the ring domain
  esc_sync u_drained_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (drained),
    .q     (drained_ring)
  );

  // Decode headers
  assign opcode = port_data[31:28];
  assign header = port_valid & (data_left == 4'd0);
  assign accept = load_copy & drained_ring;
  assign write_header = header & ((opcode == OP_NODE) | (opcode == OP_LEAF));
  assign reject = write_header & ~accept;
  assign bound_header = header & (opcode == OP_BOUND);

  // Take a BOUND only with the last hand-off at rest. The spacing of 6 ring
  // cycles ensures that, except after a core reset held the acknowledge low,
  // where the write would otherwise be lost without an error.
  assign bound_take = bound_header & accept & (spacing == 3'd0) & ~bound_request & ~bound_acknowledge_ring;

  // Follow the frame, counting valid words only as the engines do
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      data_left <= 4'd0;
    end else if (port_valid && data_left != 4'd0) begin
      data_left <= data_left - 4'd1;
    end else if (header && opcode == OP_NODE) begin
      data_left <= 4'd1;
    end else if (header && opcode == OP_LEAF) begin
      data_left <= 4'd8;
    end
  end

  // Follow SET_LOAD and CLEAR_LOAD
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      load_copy <= 1'b1;
    end else if (header && opcode == OP_SET_LOAD) begin
      load_copy <= 1'b1;
    end else if (header && opcode == OP_CLEAR_LOAD) begin
      load_copy <= 1'b0;
    end
  end

  // Keep the sticky error
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      error <= 1'b0;
    end else if (reject || (bound_header && !bound_take)) begin
      error <= 1'b1;
    end else if (header && opcode == OP_CLEAR_ERRORS) begin
      error <= 1'b0;
    end
  end

  // Count the BOUND spacing of 6 ring cycles
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      spacing <= 3'd0;
    end else if (bound_take) begin
      spacing <= 3'd5;
    end else if (spacing != 3'd0) begin
      spacing <= spacing - 3'd1;
    end
  end

  // Stamp rejects and the STATUS error bit
  always_comb begin
    ring_out_data = port_data;
    if (reject) begin
      ring_out_data[15] = 1'b1;
    end
    if (header && opcode == OP_STATUS) begin
      ring_out_data[0] = port_data[0] | error;
    end
  end

  assign ring_out_valid = port_valid;

  // Hold the BOUND write for the core
  always_ff @(posedge ring_clk) begin
    if (bound_take) begin
      bound_block_ring <= port_data[25:24];
      bound_value_ring <= port_data[23:0];
    end
  end

  // Raise the request, and drop it once the core has taken the write
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      bound_request <= 1'b0;
    end else if (bound_take) begin
      bound_request <= 1'b1;
    end else if (bound_acknowledge_ring) begin
      bound_request <= 1'b0;
    end
  end

  esc_sync u_bound_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bound_request),
    .q     (bound_request_core)
  );

  esc_sync u_bound_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (bound_acknowledge),
    .q     (bound_acknowledge_ring)
  );

  // Send the write and acknowledge it once the stations are out of reset.
  // A core reset drops the acknowledge, so a request still raised after the
  // reset sends its write again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_acknowledge <= 1'b0;
    end else if (settled) begin
      bound_acknowledge <= bound_request_core;
    end
  end

  assign bound_valid = settled & bound_request_core & ~bound_acknowledge;
  assign bound_block = bound_block_ring;
  assign bound_value = bound_value_ring;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (reset_n),
    .enable (checks_on)
  );

  // Check the input stage and the pool
  always @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(push && fifo_count == 2'd2 && !pop))
        else $error("south FIFO overflow");
      assert (south_ready == ready_take)
        else $error("south_ready and its copy differ");
      assert ((pool & arriving) == '0)
        else $error("pair 0 credit for a lane already in the pool");
      assert (!(credit_west_valid && credit_west_lane >= 3'(LANES)))
        else $error("pair 0 west credit names lane %0d", credit_west_lane);
      assert (!(credit_east_valid && credit_east_lane >= 3'(LANES)))
        else $error("pair 0 east credit names lane %0d", credit_east_lane);
      assert ((busy & free) == free)
        else $error("tag-free pulse for a tag that is not busy");
    end
  end
`endif

endmodule
