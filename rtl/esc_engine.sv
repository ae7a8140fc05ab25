// Scoring engine

module esc_engine #(
  parameter int LANES = 5,
  parameter int EXITS = 2
) (
  // Clocks, resets and scan
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_in_rst_n,
  output logic         ring_out_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // Dispatch
  input  logic         disp_valid,
  input  logic [2:0]   disp_lane,
  input  logic [1:0]   disp_beat,
  input  logic [127:0] disp_data,
  input  logic [15:0]  disp_id,
  input  logic         disp_tag,
  input  logic [23:0]  disp_score,

  // Credit
  output logic         credit_valid,
  output logic [2:0]   credit_lane,

  // Exit message
  output logic         exit_valid,
  output logic         exit_buf,
  output logic [23:0]  exit_score,
  output logic [15:0]  exit_id,
  output logic         exit_tag,

  // Exit result
  input  logic         exit_result_valid,
  input  logic         exit_result_buf,
  input  logic         exit_result_keep,
  input  logic         exit_result_engine,
  input  logic [2:0]   exit_result_lane,

  // Hand-off
  output logic         hand_valid,
  output logic         hand_engine,
  output logic [2:0]   hand_lane,
  output logic [1:0]   hand_beat,
  output logic [127:0] hand_data,
  output logic [15:0]  hand_id,
  output logic         hand_tag,
  output logic [23:0]  hand_score,

  // Ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Status
  output logic         idle
);

  logic                core_rst_n;

  // Dispatch input register
  logic                dispatch_valid;
  logic [2:0]          dispatch_lane;
  logic [1:0]          dispatch_beat;
  logic [127:0]        dispatch_data;
  logic [15:0]         dispatch_id;
  logic                dispatch_tag;
  logic [23:0]         dispatch_score;

  // Lanes
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_wants_buffer;
  logic [LANES-1:0]    lane_needs_credit;
  logic [LANES-1:0]    lane_grant;
  logic [511:0]        lane_features [LANES];
  logic [15:0]         lane_id [LANES];
  logic                lane_tag [LANES];
  logic [23:0]         lane_score [LANES];

  // Credit arbitration
  logic                want_any;
  logic [2:0]          want_lane;
  logic                need_any;
  logic [2:0]          need_lane;
  logic                free_any;
  logic                free_index;
  logic                reserve_grant;
  logic                grant_valid;
  logic [2:0]          grant_lane;

  // Exit buffers
  logic [EXITS-1:0]    buffer_reserve;
  logic [EXITS-1:0]    buffer_free;
  logic [2:0]          buffer_lane [EXITS];
  logic [EXITS-1:0]    buffer_copy_next;
  logic [EXITS-1:0]    buffer_capture_next;
  logic [EXITS-1:0]    buffer_capture;
  logic [EXITS-1:0]    buffer_result;
  logic [EXITS-1:0]    buffer_stream_done;
  logic [511:0]        buffer_features [EXITS];
  logic [15:0]         buffer_id [EXITS];
  logic                buffer_tag [EXITS];
  logic [23:0]         buffer_score [EXITS];

  // Copy and score buses
  logic [LANES-1:0]    copy_select_next;
  logic [LANES-1:0]    capture_select_next;
  logic [LANES-1:0]    copy_select;
  logic [LANES-1:0]    capture_select;
  logic [511:0]        copy_features;
  logic [15:0]         copy_id;
  logic                copy_tag;
  logic [23:0]         capture_score;
  logic                capture_any;
  logic                capture_index;

  // Exit result and hand-off
  logic                result_valid;
  logic                result_buffer;
  logic                result_keep;
  logic                result_engine;
  logic [2:0]          result_lane;
  logic                stream_start;
  logic                stream_active;
  logic                stream_buffer;
  logic [1:0]          stream_beat;
  logic                hand_buffer;
  logic [1:0]          hand_next_beat;

  // Memories
  logic [5:0]          tree_pointer;
  logic [5:0]          leaf_pointer;
  logic                read_enable;
  logic                leaf_loaded;
  logic [2:0]          node_write;
  logic [3:0]          leaf_write;
  logic [5:0]          write_row;
  logic [255:0]        write_data;
  logic [5:0]          node_address;
  logic [5:0]          leaf_address;
  logic [27:0]         node_read [3];
  logic [255:0]        leaf_read [4];
  logic [1023:0]       leaf_row;
  logic [3:0]          leaf_clock;

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // Register the core reset from the station
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Register the dispatch port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_lane <= disp_lane;
    dispatch_beat <= disp_beat;
    dispatch_data <= disp_data;
    dispatch_id <= disp_id;
    dispatch_tag <= disp_tag;
    dispatch_score <= disp_score;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    esc_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .beat_valid   (dispatch_valid && dispatch_lane == 3'(lane)),
      .beat_number  (dispatch_beat),
      .beat_data    (dispatch_data),
      .beat_id      (dispatch_id),
      .beat_tag     (dispatch_tag),
      .beat_score   (dispatch_score),
      .node_read    ({node_read[2], node_read[1], node_read[0]}),
      .leaf_row     (leaf_row),
      .credit_grant (lane_grant[lane]),
      .copy         (copy_select[lane]),
      .busy         (lane_busy[lane]),
      .wants_buffer (lane_wants_buffer[lane]),
      .needs_credit (lane_needs_credit[lane]),
      .features     (lane_features[lane]),
      .id           (lane_id[lane]),
      .tag          (lane_tag[lane]),
      .score        (lane_score[lane])
    );

    assign lane_grant[lane] = grant_valid && grant_lane == 3'(lane);
  end

  // Pick the lowest waiting lane, idle lane and free buffer
  always_comb begin
    want_any = 1'b0;
    want_lane = '0;
    need_any = 1'b0;
    need_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_wants_buffer[lane]) begin
        want_any = 1'b1;
        want_lane = 3'(lane);
      end
      if (lane_needs_credit[lane]) begin
        need_any = 1'b1;
        need_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    free_any = 1'b0;
    free_index = 1'b0;
    for (int buffer = EXITS - 1; buffer >= 0; buffer--) begin
      if (buffer_free[buffer]) begin
        free_any = 1'b1;
        free_index = 1'(buffer);
      end
    end
  end

  // Grant one credit a cycle, a reserving lane ahead of an idle one
  assign reserve_grant = want_any && free_any;
  assign grant_valid = reserve_grant || need_any;
  assign grant_lane = reserve_grant ? want_lane : need_lane;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_valid <= 1'b0;
      credit_lane <= '0;
    end else begin
      credit_valid <= grant_valid;
      credit_lane <= grant_lane;
    end
  end

  // Exit buffers
  for (genvar buffer = 0; buffer < EXITS; buffer++) begin : g_buffer
    esc_exit_buffer u_buffer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .reserve       (buffer_reserve[buffer]),
      .reserve_lane  (want_lane),
      .copy_features (copy_features),
      .copy_id       (copy_id),
      .copy_tag      (copy_tag),
      .capture_score (capture_score),
      .result        (buffer_result[buffer]),
      .result_keep   (result_keep),
      .stream_done   (buffer_stream_done[buffer]),
      .free          (buffer_free[buffer]),
      .lane          (buffer_lane[buffer]),
      .copy_next     (buffer_copy_next[buffer]),
      .capture_next  (buffer_capture_next[buffer]),
      .capture       (buffer_capture[buffer]),
      .features      (buffer_features[buffer]),
      .id            (buffer_id[buffer]),
      .tag           (buffer_tag[buffer]),
      .score         (buffer_score[buffer])
    );

    assign buffer_reserve[buffer] = reserve_grant && free_index == 1'(buffer);
    assign buffer_result[buffer] = result_valid && result_buffer == 1'(buffer);
    assign buffer_stream_done[buffer] = hand_valid && hand_beat == 2'd3 && stream_buffer == 1'(buffer);
  end

  // Select the lane that copies or gives its score next cycle
  always_comb begin
    copy_select_next = '0;
    capture_select_next = '0;
    for (int buffer = 0; buffer < EXITS; buffer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (buffer_lane[buffer] == 3'(lane)) begin
          copy_select_next[lane] = copy_select_next[lane] | buffer_copy_next[buffer];
          capture_select_next[lane] = capture_select_next[lane] | buffer_capture_next[buffer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      copy_select <= '0;
      capture_select <= '0;
    end else begin
      copy_select <= copy_select_next;
      capture_select <= capture_select_next;
    end
  end

  // Drive the shared copy and score buses from the selected lane
  always_comb begin
    copy_features = '0;
    copy_id = '0;
    copy_tag = 1'b0;
    capture_score = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      copy_features = copy_features | ({512{copy_select[lane]}} & lane_features[lane]);
      copy_id = copy_id | ({16{copy_select[lane]}} & lane_id[lane]);
      copy_tag = copy_tag | (copy_select[lane] & lane_tag[lane]);
      capture_score = capture_score | ({24{capture_select[lane]}} & lane_score[lane]);
    end
  end

  // Send one exit message a cycle, the lower buffer first.
  // Two captures never meet in practice, because buffers are reserved one a cycle.
  always_comb begin
    capture_any = 1'b0;
    capture_index = 1'b0;
    for (int buffer = EXITS - 1; buffer >= 0; buffer--) begin
      if (buffer_capture[buffer]) begin
        capture_any = 1'b1;
        capture_index = 1'(buffer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exit_valid <= 1'b0;
      exit_buf <= 1'b0;
    end else begin
      exit_valid <= capture_any;
      exit_buf <= capture_index;
    end
  end

  always_ff @(posedge clk) begin
    exit_score <= capture_score;
    exit_id <= buffer_id[capture_index];
    exit_tag <= buffer_tag[capture_index];
  end

  // Register the exit result port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= exit_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_buffer <= exit_result_buf;
    result_keep <= exit_result_keep;
    result_engine <= exit_result_engine;
    result_lane <= exit_result_lane;
  end

  // Stream a survivor's four beats back to back
  assign stream_start = result_valid && result_keep;
  assign hand_buffer = stream_start ? result_buffer : stream_buffer;
  assign hand_next_beat = stream_start ? 2'd0 : stream_beat;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_active <= 1'b0;
      stream_beat <= '0;
      hand_valid <= 1'b0;
      hand_beat <= '0;
      hand_engine <= 1'b0;
      hand_lane <= '0;
    end else begin
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_beat <= 2'd1;
      end else if (stream_active) begin
        stream_active <= stream_beat != 2'd3;
        stream_beat <= stream_beat + 2'd1;
      end
      hand_valid <= stream_start || stream_active;
      hand_beat <= hand_next_beat;
      if (stream_start) begin
        hand_engine <= result_engine;
        hand_lane <= result_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    hand_data <= buffer_features[hand_buffer][128*hand_next_beat +: 128];
    if (stream_start) begin
      stream_buffer <= result_buffer;
      hand_id <= buffer_id[result_buffer];
      hand_tag <= buffer_tag[result_buffer];
      hand_score <= buffer_score[result_buffer];
    end
  end

  // Report an empty engine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|lane_busy) && &buffer_free;
    end
  end

  // Run the tree pointer, reading nodes two cycles and leaves one cycle ahead
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tree_pointer <= '0;
      read_enable <= 1'b0;
      leaf_loaded <= 1'b0;
    end else begin
      tree_pointer <= tree_pointer + 6'd1;
      read_enable <= |lane_busy;
      leaf_loaded <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    leaf_pointer <= tree_pointer;
  end

  // Ring node and row writes
  esc_engine_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_in_rst_n),
    .ring_out_rst_n (ring_out_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .clk            (clk),
    .node_write     (node_write),
    .leaf_write     (leaf_write),
    .write_row      (write_row),
    .write_data     (write_data)
  );

  assign node_address = |node_write ? write_row : tree_pointer;
  assign leaf_address = |leaf_write ? write_row : leaf_pointer;

  // Node memories
  for (genvar memory = 0; memory < 3; memory++) begin : g_node
    esc_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (read_enable || node_write[memory]),
      .we    (node_write[memory]),
      .addr  (node_address),
      .wdata (write_data[27:0]),
      .rdata (node_read[memory])
    );
  end

  // Leaf memories, each with its own gated row register
  for (genvar memory = 0; memory < 4; memory++) begin : g_leaf
    logic [255:0] stored;

    esc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (read_enable || leaf_write[memory]),
      .we    (leaf_write[memory]),
      .addr  (leaf_address),
      .wdata (write_data),
      .rdata (leaf_read[memory])
    );

    esc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .enable  (leaf_loaded),
      .scan_en (scan_en),
      .gclk    (leaf_clock[memory])
    );

    always_ff @(posedge leaf_clock[memory]) begin
      stored <= leaf_read[memory];
    end

    assign leaf_row[256*memory +: 256] = stored;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (checks_on)
  );

  // Check the hand-off and load protocols
  always @(posedge clk) begin
    if (core_rst_n && checks_on) begin
      assert (!(stream_start && stream_active))
        else $error("keep result while a survivor is still streaming");
      assert (!((|node_write || |leaf_write) && |lane_busy))
        else $error("memory write while a lane holds a document");
      assert (!(dispatch_valid && dispatch_lane >= 3'(LANES)))
        else $error("beat dispatched to a lane that does not exist");
    end
  end
`endif

endmodule
