// Spine station

module esc_station #(
  parameter int INDEX = 0
) (
  input  logic                 clk,

  // Core reset
  input  logic                 reset_in_n,
  output logic                 reset_out_n,

  // Feed from the pair below, or from the south band on the west side
  input  logic                 hand_west_valid,
  input  logic                 hand_west_engine,
  input  logic [2:0]           hand_west_lane,
  input  logic [1:0]           hand_west_beat,
  input  logic [127:0]         hand_west_data,
  input  logic [15:0]          hand_west_id,
  input  logic                 hand_west_tag,
  input  logic                 hand_east_valid,
  input  logic                 hand_east_engine,
  input  logic [2:0]           hand_east_lane,
  input  logic [1:0]           hand_east_beat,
  input  logic [127:0]         hand_east_data,
  input  logic [15:0]          hand_east_id,
  input  logic                 hand_east_tag,

  // Score so far, zero into pair 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]          hand_west_score,
  input  logic [23:0]          hand_east_score,
  /* verilator lint_on UNUSEDSIGNAL */

  // Dispatch to the pair
  output logic                 disp_west_valid,
  output logic                 disp_east_valid,
  output logic [2:0]           disp_lane,
  output logic [1:0]           disp_beat,
  output logic [127:0]         disp_data,
  output logic [15:0]          disp_id,
  output logic                 disp_tag,
  output logic [23:0]          disp_score,

  // Credits from the pair
  input  logic                 credit_west_valid,
  input  logic [2:0]           credit_west_lane,
  input  logic                 credit_east_valid,
  input  logic [2:0]           credit_east_lane,

  // Credit forward register, to the station or band below
  output logic                 forward_west_valid,
  output logic [2:0]           forward_west_lane,
  output logic                 forward_east_valid,
  output logic [2:0]           forward_east_lane,

  // Exit messages from the pair
  input  logic                 exit_west_valid,
  input  logic                 exit_west_buf,
  input  logic [23:0]          exit_west_score,
  input  logic                 exit_west_tag,
  input  logic                 exit_east_valid,
  input  logic                 exit_east_buf,
  input  logic [23:0]          exit_east_score,
  input  logic                 exit_east_tag,

  // Exit results to the pair
  output logic                 result_west_valid,
  output logic                 result_west_buf,
  output logic                 result_west_keep,
  output logic                 result_west_engine,
  output logic [2:0]           result_west_lane,
  output logic                 result_east_valid,
  output logic                 result_east_buf,
  output logic                 result_east_keep,
  output logic                 result_east_engine,
  output logic [2:0]           result_east_lane,

  // Engine idle
  input  logic                 idle_west,
  input  logic                 idle_east,

  // Northbound messages
  input  logic                 increment_valid_in,
  input  logic                 increment_tag_in,
  input  logic                 increment_last_in,
  input  logic                 empty_in,
  input  logic                 idle_in,
  output logic                 increment_valid_out,
  output logic                 increment_tag_out,
  output logic                 increment_last_out,
  output logic                 empty_out,
  output logic [1:0][2:0]      drops_out,
  output logic                 idle_out,
  output logic                 bound_valid_out,
  output logic [1:0]           bound_block_out,
  output logic [23:0]          bound_value_out,

  // Final scores to the lists, station 3 only
  output logic                 final_valid,
  output logic [23:0]          final_score,
  output logic [15:0]          final_id,
  output logic                 final_tag,

  // Southbound status
  output logic [1:0][23:0]     threshold_out,
  output logic [1:0]           full_out,
  output logic [1:0]           free_out,
  output logic                 load_out,
  output logic                 drained_out,

  // Used by some stations only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][2:0]      drops_in,
  input  logic [15:0]          exit_west_id,
  input  logic [15:0]          exit_east_id,
  input  logic                 next_credit_west_valid,
  input  logic [2:0]           next_credit_west_lane,
  input  logic                 next_credit_east_valid,
  input  logic [2:0]           next_credit_east_lane,
  input  logic                 bound_valid_in,
  input  logic [1:0]           bound_block_in,
  input  logic [23:0]          bound_value_in,
  input  logic [1:0][23:0]     threshold_in,
  input  logic [1:0]           full_in,
  input  logic [1:0]           free_in,
  input  logic                 load_in,
  input  logic                 drained_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LANES = 5;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int POOL = 2 * LANES;

  logic reset_n;

  // Register the core reset for this pair
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  assign reset_n = reset_out_n;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (reset_n),
    .enable (checks_on)
  );

  // Check the reset
  always @(posedge clk) begin
    assert (!checks_on || !$isunknown(reset_n))
      else $error("station %0d reset unknown after it was applied", INDEX);
  end
`endif

  // Dispatch register

  logic                 feed_valid;
  logic                 feed_engine;
  logic [LANE_BITS-1:0] disp_lane_q;

  assign feed_valid = hand_west_valid | hand_east_valid;
  assign feed_engine = hand_east_valid ? hand_east_engine : hand_west_engine;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_west_valid <= 1'b0;
      disp_east_valid <= 1'b0;
    end else begin
      disp_west_valid <= feed_valid & ~feed_engine;
      disp_east_valid <= feed_valid & feed_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_east_valid) begin
      disp_lane_q <= hand_east_lane[LANE_BITS-1:0];
      disp_beat <= hand_east_beat;
      disp_data <= hand_east_data;
      disp_id <= hand_east_id;
      disp_tag <= hand_east_tag;
    end else begin
      disp_lane_q <= hand_west_lane[LANE_BITS-1:0];
      disp_beat <= hand_west_beat;
      disp_data <= hand_west_data;
      disp_id <= hand_west_id;
      disp_tag <= hand_west_tag;
    end
  end

  assign disp_lane = 3'(disp_lane_q);

  if (INDEX == 0) begin : g_score_zero
    assign disp_score = 24'd0;
  end else begin : g_score
    always_ff @(posedge clk) begin
      disp_score <= hand_east_valid ? hand_east_score : hand_west_score;
    end
  end

  // Credit input and forward registers

  logic                 credit_west_valid_q;
  logic [LANE_BITS-1:0] credit_west_lane_q;
  logic                 credit_east_valid_q;
  logic [LANE_BITS-1:0] credit_east_lane_q;
  logic [LANE_BITS-1:0] forward_west_lane_q;
  logic [LANE_BITS-1:0] forward_east_lane_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_west_valid_q <= 1'b0;
      credit_east_valid_q <= 1'b0;
      forward_west_valid <= 1'b0;
      forward_east_valid <= 1'b0;
    end else begin
      credit_west_valid_q <= credit_west_valid;
      credit_east_valid_q <= credit_east_valid;
      forward_west_valid <= credit_west_valid_q;
      forward_east_valid <= credit_east_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    credit_west_lane_q <= credit_west_lane[LANE_BITS-1:0];
    credit_east_lane_q <= credit_east_lane[LANE_BITS-1:0];
    forward_west_lane_q <= credit_west_lane_q;
    forward_east_lane_q <= credit_east_lane_q;
  end

  assign forward_west_lane = 3'(forward_west_lane_q);
  assign forward_east_lane = 3'(forward_east_lane_q);

  // Exit input registers

  logic        exit_west_valid_q;
  logic        exit_west_buf_q;
  logic [23:0] exit_west_score_q;
  logic        exit_west_tag_q;
  logic        exit_east_valid_q;
  logic        exit_east_buf_q;
  logic [23:0] exit_east_score_q;
  logic        exit_east_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exit_west_valid_q <= 1'b0;
      exit_east_valid_q <= 1'b0;
    end else begin
      exit_west_valid_q <= exit_west_valid;
      exit_east_valid_q <= exit_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    exit_west_buf_q <= exit_west_buf;
    exit_west_score_q <= exit_west_score;
    exit_west_tag_q <= exit_west_tag;
    exit_east_buf_q <= exit_east_buf;
    exit_east_score_q <= exit_east_score;
    exit_east_tag_q <= exit_east_tag;
  end

  // Northbound register

  logic            drop_west;
  logic            drop_east;
  logic [1:0][1:0] drops_here;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      drops_here[t] = {1'b0, drop_west & (exit_west_tag_q == t[0])} + {1'b0, drop_east & (exit_east_tag_q == t[0])};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_valid_out <= 1'b0;
      empty_out <= 1'b0;
      idle_out <= 1'b0;
    end else begin
      increment_valid_out <= increment_valid_in;
      empty_out <= empty_in;
      idle_out <= idle_in & idle_west & idle_east;
    end
  end

  always_ff @(posedge clk) begin
    increment_tag_out <= increment_tag_in;
    increment_last_out <= increment_last_in;
  end

  // Add this pair's drops to the counts from below, which station 0 starts
  if (INDEX == 0) begin : g_drops_first
    logic [1:0][1:0] drops_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        drops_q <= '0;
      end else begin
        drops_q <= drops_here;
      end
    end

    for (genvar t = 0; t < 2; t++) begin : g_tag
      assign drops_out[t] = {1'b0, drops_q[t]};
    end
  end else begin : g_drops_add
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        drops_out <= '0;
      end else begin
        for (int t = 0; t < 2; t++) begin
          drops_out[t] <= drops_in[t] + {1'b0, drops_here[t]};
        end
      end
    end
  end

  // Pass BOUND writes to the stations above that hold one
  if (INDEX < 2) begin : g_bound_pass
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bound_valid_out <= 1'b0;
      end else begin
        bound_valid_out <= bound_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      bound_block_out <= bound_block_in;
      bound_value_out <= bound_value_in;
    end
  end else begin : g_bound_end
    assign bound_valid_out = 1'b0;
    assign bound_block_out = 2'd0;
    assign bound_value_out = 24'd0;
  end

  if (INDEX < 3) begin : g_test

    // Southbound register

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        full_out <= 2'b00;
        free_out <= 2'b00;
        load_out <= 1'b1;
        drained_out <= 1'b0;
      end else begin
        full_out <= full_in;
        free_out <= free_in;
        load_out <= load_in;
        drained_out <= drained_in;
      end
    end

    // Pass thresholds on to the stations below
    if (INDEX > 0) begin : g_threshold
      always_ff @(posedge clk) begin
        threshold_out <= threshold_in;
      end
    end else begin : g_threshold_end
      assign threshold_out = '0;
    end

    // Exit test

    logic [23:0]             bound;
    logic [1:0][24:0]        limit;
    logic signed [24:0]      limit_west;
    logic signed [24:0]      limit_east;

    // Take this block's BOUND from the write message
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bound <= 24'h7FFFFF;
      end else if (bound_valid_in && bound_block_in == 2'(INDEX)) begin
        bound <= bound_value_in;
      end
    end

    // Subtract BOUND beside the threshold register, which keeps the adder
    // out of the test. The difference is exact in 25 bits, so
    // score < threshold - BOUND is the same test as score + BOUND < threshold.
    always_ff @(posedge clk) begin
      for (int t = 0; t < 2; t++) begin
        limit[t] <= 25'($signed(threshold_in[t])) - 25'($signed(bound));
      end
    end

    assign limit_west = limit[exit_west_tag_q];
    assign limit_east = limit[exit_east_tag_q];

    // Drop below the limit on a full list
    assign drop_west = exit_west_valid_q & full_out[exit_west_tag_q] & (25'($signed(exit_west_score_q)) < limit_west);
    assign drop_east = exit_east_valid_q & full_out[exit_east_tag_q] & (25'($signed(exit_east_score_q)) < limit_east);

    // Credit pool of the next pair

    logic [POOL-1:0]      pool;
    logic [POOL-1:0]      arriving;
    logic [POOL-1:0]      available;
    logic [POOL-1:0]      pick_mask;
    logic                 pick_engine;
    logic [LANE_BITS-1:0] pick_lane;

    // Decode credits from the station above, usable in the same cycle
    always_comb begin
      arriving = '0;
      for (int i = 0; i < LANES; i++) begin
        arriving[i] = next_credit_west_valid & (next_credit_west_lane == 3'(i));
        arriving[LANES + i] = next_credit_east_valid & (next_credit_east_lane == 3'(i));
      end
    end

    assign available = pool | arriving;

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

    // Survivor queue and grants

    logic [3:0]           queue_engine;
    logic [3:0]           queue_buf;
    logic [2:0]           queue_count;
    logic [1:0]           spacing;
    logic                 result_engine;
    logic [LANE_BITS-1:0] result_lane;

    logic       keep_west;
    logic       keep_east;
    logic       head_valid;
    logic       candidate_valid;
    logic       candidate_engine;
    logic       candidate_buf;
    logic       candidate_blocked;
    logic       grant;
    logic       grant_queue;
    logic       grant_west;
    logic       grant_east;
    logic       push_west;
    logic       push_east;
    logic [2:0] base;

    assign keep_west = exit_west_valid_q & ~drop_west;
    assign keep_east = exit_east_valid_q & ~drop_east;
    assign head_valid = (queue_count != 3'd0);

    // Offer the oldest survivor, west first among new ones
    assign candidate_valid = head_valid | keep_west | keep_east;
    assign candidate_engine = head_valid ? queue_engine[0] : ~keep_west;
    assign candidate_buf = head_valid ? queue_buf[0] : (keep_west ? exit_west_buf_q : exit_east_buf_q);

    // Let a drop on the same engine go first
    assign candidate_blocked = candidate_engine ? drop_east : drop_west;

    assign grant = candidate_valid & (|available) & (spacing == 2'd0) & ~candidate_blocked;
    assign grant_queue = grant & head_valid;
    assign grant_west = grant & ~head_valid & keep_west;
    assign grant_east = grant & ~head_valid & ~keep_west & keep_east;
    assign push_west = keep_west & ~grant_west;
    assign push_east = keep_east & ~grant_east;
    assign base = queue_count - {2'b00, grant_queue};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count <= 3'd0;
        spacing <= 2'd0;
        pool <= '0;
      end else begin
        queue_count <= base + {2'b00, push_west} + {2'b00, push_east};
        if (grant) begin
          spacing <= 2'd3;
        end else if (spacing != 2'd0) begin
          spacing <= spacing - 2'd1;
        end
        pool <= available & ~(grant ? pick_mask : '0);
      end
    end

    // Shift out the granted head and append new survivors in order
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (push_west && 3'(i) == base) begin
          queue_engine[i] <= 1'b0;
          queue_buf[i] <= exit_west_buf_q;
        end else if (push_east && 3'(i) == base + {2'b00, push_west}) begin
          queue_engine[i] <= 1'b1;
          queue_buf[i] <= exit_east_buf_q;
        end else if (grant_queue && i < 3) begin
          queue_engine[i] <= queue_engine[(i + 1) % 4];
          queue_buf[i] <= queue_buf[(i + 1) % 4];
        end
      end
    end

    // Register the results, drops and grants
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        result_west_valid <= 1'b0;
        result_east_valid <= 1'b0;
      end else begin
        result_west_valid <= drop_west | (grant & ~candidate_engine);
        result_east_valid <= drop_east | (grant & candidate_engine);
      end
    end

    // Share the target lane, since one grant leaves at most each cycle
    always_ff @(posedge clk) begin
      result_west_buf <= drop_west ? exit_west_buf_q : candidate_buf;
      result_west_keep <= ~drop_west;
      result_east_buf <= drop_east ? exit_east_buf_q : candidate_buf;
      result_east_keep <= ~drop_east;
      result_engine <= pick_engine;
      result_lane <= pick_lane;
    end

    assign result_west_engine = result_engine;
    assign result_west_lane = 3'(result_lane);
    assign result_east_engine = result_engine;
    assign result_east_lane = 3'(result_lane);

    assign final_valid = 1'b0;
    assign final_score = 24'd0;
    assign final_id = 16'd0;
    assign final_tag = 1'b0;

`ifndef SYNTHESIS
    // Check the queue, the pool and the credits from above
    always @(posedge clk) begin
      if (reset_n && checks_on) begin
        assert (base + {2'b00, push_west} + {2'b00, push_east} <= 3'd4)
          else $error("station %0d survivor queue overflow", INDEX);
        assert ((pool & arriving) == '0)
          else $error("station %0d credit for a lane already in the pool", INDEX);
        assert (!(next_credit_west_valid && next_credit_west_lane >= 3'(LANES)))
          else $error("station %0d west credit from above names lane %0d", INDEX, next_credit_west_lane);
        assert (!(next_credit_east_valid && next_credit_east_lane >= 3'(LANES)))
          else $error("station %0d east credit from above names lane %0d", INDEX, next_credit_east_lane);
      end
    end
`endif

  end else begin : g_release

    // Release and final score queue

    logic [15:0]      exit_west_id_q;
    logic [15:0]      exit_east_id_q;
    logic [1:0][23:0] queue_score;
    logic [1:0][15:0] queue_id;
    logic [1:0]       queue_tag;
    logic [1:0]       queue_count;
    logic             pop;
    logic [1:0]       base;

    assign drop_west = 1'b0;
    assign drop_east = 1'b0;

    always_ff @(posedge clk) begin
      exit_west_id_q <= exit_west_id;
      exit_east_id_q <= exit_east_id;
    end

    // Free every buffer at once
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        result_west_valid <= 1'b0;
        result_east_valid <= 1'b0;
      end else begin
        result_west_valid <= exit_west_valid_q;
        result_east_valid <= exit_east_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      result_west_buf <= exit_west_buf_q;
      result_east_buf <= exit_east_buf_q;
    end

    assign result_west_keep = 1'b0;
    assign result_west_engine = 1'b0;
    assign result_west_lane = 3'd0;
    assign result_east_keep = 1'b0;
    assign result_east_engine = 1'b0;
    assign result_east_lane = 3'd0;

    // Queue final scores, west first, one to the list each cycle. Two
    // entries suffice: pair 3's exit messages reach the queue at most two in
    // any four cycles, and one leaves in every cycle (design review, Q1).
    assign pop = (queue_count != 2'd0);
    assign base = queue_count - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count <= 2'd0;
      end else begin
        queue_count <= base + {1'b0, exit_west_valid_q} + {1'b0, exit_east_valid_q};
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        if (exit_west_valid_q && 2'(i) == base) begin
          queue_score[i] <= exit_west_score_q;
          queue_id[i] <= exit_west_id_q;
          queue_tag[i] <= exit_west_tag_q;
        end else if (exit_east_valid_q && 2'(i) == base + {1'b0, exit_west_valid_q}) begin
          queue_score[i] <= exit_east_score_q;
          queue_id[i] <= exit_east_id_q;
          queue_tag[i] <= exit_east_tag_q;
        end else if (pop && i == 0) begin
          queue_score[0] <= queue_score[1];
          queue_id[0] <= queue_id[1];
          queue_tag[0] <= queue_tag[1];
        end
      end
    end

    assign final_valid = pop;
    assign final_score = queue_score[0];
    assign final_id = queue_id[0];
    assign final_tag = queue_tag[0];

    assign threshold_out = '0;
    assign full_out = 2'b00;
    assign free_out = 2'b00;
    assign load_out = 1'b0;
    assign drained_out = 1'b0;

`ifndef SYNTHESIS
    // Check the final score queue
    always @(posedge clk) begin
      if (reset_n && checks_on) begin
        assert (3'(base) + 3'(exit_west_valid_q) + 3'(exit_east_valid_q) <= 3'd2)
          else $error("station 3 final score queue overflow");
      end
    end
`endif

  end

`ifndef SYNTHESIS
  // Check the feed and the credits of this pair
  always @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(hand_west_valid && hand_east_valid))
        else $error("station %0d hand-off streams overlap", INDEX);
      assert (!(hand_west_valid && hand_west_lane >= 3'(LANES)) && !(hand_east_valid && hand_east_lane >= 3'(LANES)))
        else $error("station %0d beat for a lane that does not exist", INDEX);
      assert (!(credit_west_valid && credit_west_lane >= 3'(LANES)) && !(credit_east_valid && credit_east_lane >= 3'(LANES)))
        else $error("station %0d credit names a lane that does not exist", INDEX);
    end
  end
`endif

endmodule
