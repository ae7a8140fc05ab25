// Powassan-ESC top level

module powassan_esc (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  // Scan
  input  logic          scan_en,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out,

  // Documents
  input  logic          south_valid,
  output logic          south_ready,
  input  logic          south_first,
  input  logic [127:0]  south_data,
  input  logic [15:0]   south_id,
  input  logic          south_tag,
  input  logic          south_last,

  // Results
  output logic          north_valid,
  input  logic          north_ready,
  output logic [47:0]   north_data,

  // Ring
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data
);

  // Core reset tree
  logic                   south_reset_n;
  logic [3:0]             pair_reset_n;

  // Ring chain, node j drives entry j
  logic [8:0]             ring_valid;
  logic [8:0][31:0]       ring_data;
  logic [8:0]             ring_reset_n;

  // South band to station 0
  logic                   dispatch_valid;
  logic                   dispatch_engine;
  logic [2:0]             dispatch_lane;
  logic [1:0]             dispatch_beat;
  logic [127:0]           dispatch_data;
  logic [15:0]            dispatch_id;
  logic                   dispatch_tag;
  logic                   south_increment_valid;
  logic                   south_increment_tag;
  logic                   south_increment_last;
  logic                   south_empty;
  logic                   south_bound_valid;
  logic [1:0]             south_bound_block;
  logic [23:0]            south_bound_value;

  // Station dispatch, one per pair
  logic [3:0]             disp_west_valid;
  logic [3:0]             disp_east_valid;
  logic [3:0][2:0]        disp_lane;
  logic [3:0][1:0]        disp_beat;
  logic [3:0][127:0]      disp_data;
  logic [3:0][15:0]       disp_id;
  logic [3:0]             disp_tag;
  logic [3:0][23:0]       disp_score;

  // Engine buses, one per engine
  logic [7:0]             credit_valid;
  logic [7:0][2:0]        credit_lane;
  logic [7:0]             exit_valid;
  logic [7:0]             exit_buf;
  logic [7:0][23:0]       exit_score;
  logic [7:0][15:0]       exit_id;
  logic [7:0]             exit_tag;
  logic [7:0]             result_valid;
  logic [7:0]             result_buf;
  logic [7:0]             result_keep;
  logic [7:0]             result_engine;
  logic [7:0][2:0]        result_lane;
  logic [7:0]             idle;

  // Hand-off buses, unused at pair 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             hand_valid;
  logic [7:0]             hand_engine;
  logic [7:0][2:0]        hand_lane;
  logic [7:0][1:0]        hand_beat;
  logic [7:0][127:0]      hand_data;
  logic [7:0][15:0]       hand_id;
  logic [7:0]             hand_tag;
  logic [7:0][23:0]       hand_score;
  /* verilator lint_on UNUSEDSIGNAL */

  // Credit forward registers
  logic [3:0]             forward_west_valid;
  logic [3:0][2:0]        forward_west_lane;
  logic [3:0]             forward_east_valid;
  logic [3:0][2:0]        forward_east_lane;

  // Northbound spine registers
  logic [3:0]             increment_valid;
  logic [3:0]             increment_tag;
  logic [3:0]             increment_last;
  logic [3:0]             empty;
  logic [3:0][1:0][2:0]   drops;
  logic [3:0]             idle_all;

  // Station outputs that some neighbours leave unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             bound_valid;
  logic [3:0][1:0]        bound_block;
  logic [3:0][23:0]       bound_value;
  logic [3:0][1:0][23:0]  threshold;
  logic [3:0][1:0]        full;
  logic [3:0][1:0]        free;
  logic [3:0]             load;
  logic [3:0]             drained;
  logic [3:0]             final_valid;
  logic [3:0][23:0]       final_score;
  logic [3:0][15:0]       final_id;
  logic [3:0]             final_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan chain ends
  logic [17:0]            chain_out;

  // Lists and streamer
  logic [1:0][23:0]       list_threshold;
  logic [1:0]             list_full;
  logic [1:0]             list_free;
  logic                   list_drained;
  logic                   core_load;
  logic [1:0]             list_ready;
  logic [1:0]             list_take;
  logic [1:0]             list_done;
  logic                   read_tag;
  logic [4:0]             read_rank;
  logic [23:0]            read_score;
  logic [15:0]            read_id;
  logic                   read_last;

  // Southbound register in the north band
  logic [1:0][23:0]       southbound_threshold;
  logic [1:0]             southbound_full;
  logic [1:0]             southbound_free;
  logic                   southbound_load;
  logic                   southbound_drained;

  // Pass the spine chains' inputs through until the scan flow stitches
  // them. It then moves the first input of each gate below onto the last
  // flop of its chain. A constant here would fold the gate into a tie cell.
  assign chain_out[17:16] = scan_in[17:16];

  // Gate the scan outputs, which then hold still in functional mode
  assign scan_out = chain_out & {18{scan_en}};

  esc_spine_south u_south (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .south_valid       (south_valid),
    .south_ready       (south_ready),
    .south_first       (south_first),
    .south_data        (south_data),
    .south_id          (south_id),
    .south_tag         (south_tag),
    .south_last        (south_last),
    .reset_out_n       (south_reset_n),
    .dispatch_valid    (dispatch_valid),
    .dispatch_engine   (dispatch_engine),
    .dispatch_lane     (dispatch_lane),
    .dispatch_beat     (dispatch_beat),
    .dispatch_data     (dispatch_data),
    .dispatch_id       (dispatch_id),
    .dispatch_tag      (dispatch_tag),
    .credit_west_valid (forward_west_valid[0]),
    .credit_west_lane  (forward_west_lane[0]),
    .credit_east_valid (forward_east_valid[0]),
    .credit_east_lane  (forward_east_lane[0]),
    .increment_valid   (south_increment_valid),
    .increment_tag     (south_increment_tag),
    .increment_last    (south_increment_last),
    .empty             (south_empty),
    .bound_valid       (south_bound_valid),
    .bound_block       (south_bound_block),
    .bound_value       (south_bound_value),
    .free              (free[0]),
    .load              (load[0]),
    .drained           (drained[0]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .ring_out_reset_n  (ring_reset_n[0])
  );

  esc_engine u_p0w (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[0]),
    .ring_in_rst_n      (ring_reset_n[0]),
    .ring_out_rst_n     (ring_reset_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (chain_out[1:0]),
    .disp_valid         (disp_west_valid[0]),
    .disp_lane          (disp_lane[0]),
    .disp_beat          (disp_beat[0]),
    .disp_data          (disp_data[0]),
    .disp_id            (disp_id[0]),
    .disp_tag           (disp_tag[0]),
    .disp_score         (disp_score[0]),
    .credit_valid       (credit_valid[0]),
    .credit_lane        (credit_lane[0]),
    .exit_valid         (exit_valid[0]),
    .exit_buf           (exit_buf[0]),
    .exit_score         (exit_score[0]),
    .exit_id            (exit_id[0]),
    .exit_tag           (exit_tag[0]),
    .exit_result_valid  (result_valid[0]),
    .exit_result_buf    (result_buf[0]),
    .exit_result_keep   (result_keep[0]),
    .exit_result_engine (result_engine[0]),
    .exit_result_lane   (result_lane[0]),
    .hand_valid         (hand_valid[0]),
    .hand_engine        (hand_engine[0]),
    .hand_lane          (hand_lane[0]),
    .hand_beat          (hand_beat[0]),
    .hand_data          (hand_data[0]),
    .hand_id            (hand_id[0]),
    .hand_tag           (hand_tag[0]),
    .hand_score         (hand_score[0]),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_data      (ring_data[1]),
    .idle               (idle[0])
  );

  esc_engine u_p0e (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[0]),
    .ring_in_rst_n      (ring_reset_n[1]),
    .ring_out_rst_n     (ring_reset_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (chain_out[3:2]),
    .disp_valid         (disp_east_valid[0]),
    .disp_lane          (disp_lane[0]),
    .disp_beat          (disp_beat[0]),
    .disp_data          (disp_data[0]),
    .disp_id            (disp_id[0]),
    .disp_tag           (disp_tag[0]),
    .disp_score         (disp_score[0]),
    .credit_valid       (credit_valid[1]),
    .credit_lane        (credit_lane[1]),
    .exit_valid         (exit_valid[1]),
    .exit_buf           (exit_buf[1]),
    .exit_score         (exit_score[1]),
    .exit_id            (exit_id[1]),
    .exit_tag           (exit_tag[1]),
    .exit_result_valid  (result_valid[1]),
    .exit_result_buf    (result_buf[1]),
    .exit_result_keep   (result_keep[1]),
    .exit_result_engine (result_engine[1]),
    .exit_result_lane   (result_lane[1]),
    .hand_valid         (hand_valid[1]),
    .hand_engine        (hand_engine[1]),
    .hand_lane          (hand_lane[1]),
    .hand_beat          (hand_beat[1]),
    .hand_data          (hand_data[1]),
    .hand_id            (hand_id[1]),
    .hand_tag           (hand_tag[1]),
    .hand_score         (hand_score[1]),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_data      (ring_data[2]),
    .idle               (idle[1])
  );

  esc_engine u_p1w (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[1]),
    .ring_in_rst_n      (ring_reset_n[2]),
    .ring_out_rst_n     (ring_reset_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (chain_out[5:4]),
    .disp_valid         (disp_west_valid[1]),
    .disp_lane          (disp_lane[1]),
    .disp_beat          (disp_beat[1]),
    .disp_data          (disp_data[1]),
    .disp_id            (disp_id[1]),
    .disp_tag           (disp_tag[1]),
    .disp_score         (disp_score[1]),
    .credit_valid       (credit_valid[2]),
    .credit_lane        (credit_lane[2]),
    .exit_valid         (exit_valid[2]),
    .exit_buf           (exit_buf[2]),
    .exit_score         (exit_score[2]),
    .exit_id            (exit_id[2]),
    .exit_tag           (exit_tag[2]),
    .exit_result_valid  (result_valid[2]),
    .exit_result_buf    (result_buf[2]),
    .exit_result_keep   (result_keep[2]),
    .exit_result_engine (result_engine[2]),
    .exit_result_lane   (result_lane[2]),
    .hand_valid         (hand_valid[2]),
    .hand_engine        (hand_engine[2]),
    .hand_lane          (hand_lane[2]),
    .hand_beat          (hand_beat[2]),
    .hand_data          (hand_data[2]),
    .hand_id            (hand_id[2]),
    .hand_tag           (hand_tag[2]),
    .hand_score         (hand_score[2]),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_data      (ring_data[3]),
    .idle               (idle[2])
  );

  esc_engine u_p1e (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[1]),
    .ring_in_rst_n      (ring_reset_n[3]),
    .ring_out_rst_n     (ring_reset_n[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (chain_out[7:6]),
    .disp_valid         (disp_east_valid[1]),
    .disp_lane          (disp_lane[1]),
    .disp_beat          (disp_beat[1]),
    .disp_data          (disp_data[1]),
    .disp_id            (disp_id[1]),
    .disp_tag           (disp_tag[1]),
    .disp_score         (disp_score[1]),
    .credit_valid       (credit_valid[3]),
    .credit_lane        (credit_lane[3]),
    .exit_valid         (exit_valid[3]),
    .exit_buf           (exit_buf[3]),
    .exit_score         (exit_score[3]),
    .exit_id            (exit_id[3]),
    .exit_tag           (exit_tag[3]),
    .exit_result_valid  (result_valid[3]),
    .exit_result_buf    (result_buf[3]),
    .exit_result_keep   (result_keep[3]),
    .exit_result_engine (result_engine[3]),
    .exit_result_lane   (result_lane[3]),
    .hand_valid         (hand_valid[3]),
    .hand_engine        (hand_engine[3]),
    .hand_lane          (hand_lane[3]),
    .hand_beat          (hand_beat[3]),
    .hand_data          (hand_data[3]),
    .hand_id            (hand_id[3]),
    .hand_tag           (hand_tag[3]),
    .hand_score         (hand_score[3]),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_data       (ring_data[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_data      (ring_data[4]),
    .idle               (idle[3])
  );

  esc_engine u_p2w (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[2]),
    .ring_in_rst_n      (ring_reset_n[4]),
    .ring_out_rst_n     (ring_reset_n[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (chain_out[9:8]),
    .disp_valid         (disp_west_valid[2]),
    .disp_lane          (disp_lane[2]),
    .disp_beat          (disp_beat[2]),
    .disp_data          (disp_data[2]),
    .disp_id            (disp_id[2]),
    .disp_tag           (disp_tag[2]),
    .disp_score         (disp_score[2]),
    .credit_valid       (credit_valid[4]),
    .credit_lane        (credit_lane[4]),
    .exit_valid         (exit_valid[4]),
    .exit_buf           (exit_buf[4]),
    .exit_score         (exit_score[4]),
    .exit_id            (exit_id[4]),
    .exit_tag           (exit_tag[4]),
    .exit_result_valid  (result_valid[4]),
    .exit_result_buf    (result_buf[4]),
    .exit_result_keep   (result_keep[4]),
    .exit_result_engine (result_engine[4]),
    .exit_result_lane   (result_lane[4]),
    .hand_valid         (hand_valid[4]),
    .hand_engine        (hand_engine[4]),
    .hand_lane          (hand_lane[4]),
    .hand_beat          (hand_beat[4]),
    .hand_data          (hand_data[4]),
    .hand_id            (hand_id[4]),
    .hand_tag           (hand_tag[4]),
    .hand_score         (hand_score[4]),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_data       (ring_data[4]),
    .ring_out_valid     (ring_valid[5]),
    .ring_out_data      (ring_data[5]),
    .idle               (idle[4])
  );

  esc_engine u_p2e (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[2]),
    .ring_in_rst_n      (ring_reset_n[5]),
    .ring_out_rst_n     (ring_reset_n[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (chain_out[11:10]),
    .disp_valid         (disp_east_valid[2]),
    .disp_lane          (disp_lane[2]),
    .disp_beat          (disp_beat[2]),
    .disp_data          (disp_data[2]),
    .disp_id            (disp_id[2]),
    .disp_tag           (disp_tag[2]),
    .disp_score         (disp_score[2]),
    .credit_valid       (credit_valid[5]),
    .credit_lane        (credit_lane[5]),
    .exit_valid         (exit_valid[5]),
    .exit_buf           (exit_buf[5]),
    .exit_score         (exit_score[5]),
    .exit_id            (exit_id[5]),
    .exit_tag           (exit_tag[5]),
    .exit_result_valid  (result_valid[5]),
    .exit_result_buf    (result_buf[5]),
    .exit_result_keep   (result_keep[5]),
    .exit_result_engine (result_engine[5]),
    .exit_result_lane   (result_lane[5]),
    .hand_valid         (hand_valid[5]),
    .hand_engine        (hand_engine[5]),
    .hand_lane          (hand_lane[5]),
    .hand_beat          (hand_beat[5]),
    .hand_data          (hand_data[5]),
    .hand_id            (hand_id[5]),
    .hand_tag           (hand_tag[5]),
    .hand_score         (hand_score[5]),
    .ring_in_valid      (ring_valid[5]),
    .ring_in_data       (ring_data[5]),
    .ring_out_valid     (ring_valid[6]),
    .ring_out_data      (ring_data[6]),
    .idle               (idle[5])
  );

  esc_engine u_p3w (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[3]),
    .ring_in_rst_n      (ring_reset_n[6]),
    .ring_out_rst_n     (ring_reset_n[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:12]),
    .scan_out           (chain_out[13:12]),
    .disp_valid         (disp_west_valid[3]),
    .disp_lane          (disp_lane[3]),
    .disp_beat          (disp_beat[3]),
    .disp_data          (disp_data[3]),
    .disp_id            (disp_id[3]),
    .disp_tag           (disp_tag[3]),
    .disp_score         (disp_score[3]),
    .credit_valid       (credit_valid[6]),
    .credit_lane        (credit_lane[6]),
    .exit_valid         (exit_valid[6]),
    .exit_buf           (exit_buf[6]),
    .exit_score         (exit_score[6]),
    .exit_id            (exit_id[6]),
    .exit_tag           (exit_tag[6]),
    .exit_result_valid  (result_valid[6]),
    .exit_result_buf    (result_buf[6]),
    .exit_result_keep   (result_keep[6]),
    .exit_result_engine (result_engine[6]),
    .exit_result_lane   (result_lane[6]),
    .hand_valid         (hand_valid[6]),
    .hand_engine        (hand_engine[6]),
    .hand_lane          (hand_lane[6]),
    .hand_beat          (hand_beat[6]),
    .hand_data          (hand_data[6]),
    .hand_id            (hand_id[6]),
    .hand_tag           (hand_tag[6]),
    .hand_score         (hand_score[6]),
    .ring_in_valid      (ring_valid[6]),
    .ring_in_data       (ring_data[6]),
    .ring_out_valid     (ring_valid[7]),
    .ring_out_data      (ring_data[7]),
    .idle               (idle[6])
  );

  esc_engine u_p3e (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_reset_n[3]),
    .ring_in_rst_n      (ring_reset_n[7]),
    .ring_out_rst_n     (ring_reset_n[8]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:14]),
    .scan_out           (chain_out[15:14]),
    .disp_valid         (disp_east_valid[3]),
    .disp_lane          (disp_lane[3]),
    .disp_beat          (disp_beat[3]),
    .disp_data          (disp_data[3]),
    .disp_id            (disp_id[3]),
    .disp_tag           (disp_tag[3]),
    .disp_score         (disp_score[3]),
    .credit_valid       (credit_valid[7]),
    .credit_lane        (credit_lane[7]),
    .exit_valid         (exit_valid[7]),
    .exit_buf           (exit_buf[7]),
    .exit_score         (exit_score[7]),
    .exit_id            (exit_id[7]),
    .exit_tag           (exit_tag[7]),
    .exit_result_valid  (result_valid[7]),
    .exit_result_buf    (result_buf[7]),
    .exit_result_keep   (result_keep[7]),
    .exit_result_engine (result_engine[7]),
    .exit_result_lane   (result_lane[7]),
    .hand_valid         (hand_valid[7]),
    .hand_engine        (hand_engine[7]),
    .hand_lane          (hand_lane[7]),
    .hand_beat          (hand_beat[7]),
    .hand_data          (hand_data[7]),
    .hand_id            (hand_id[7]),
    .hand_tag           (hand_tag[7]),
    .hand_score         (hand_score[7]),
    .ring_in_valid      (ring_valid[7]),
    .ring_in_data       (ring_data[7]),
    .ring_out_valid     (ring_valid[8]),
    .ring_out_data      (ring_data[8]),
    .idle               (idle[7])
  );

  esc_station #(
    .INDEX (0)
  ) u_station0 (
    .clk                    (clk),
    .reset_in_n             (south_reset_n),
    .reset_out_n            (pair_reset_n[0]),
    .hand_west_valid        (dispatch_valid),
    .hand_west_engine       (dispatch_engine),
    .hand_west_lane         (dispatch_lane),
    .hand_west_beat         (dispatch_beat),
    .hand_west_data         (dispatch_data),
    .hand_west_id           (dispatch_id),
    .hand_west_tag          (dispatch_tag),
    .hand_east_valid        (1'b0),
    .hand_east_engine       (1'b0),
    .hand_east_lane         (3'd0),
    .hand_east_beat         (2'd0),
    .hand_east_data         (128'd0),
    .hand_east_id           (16'd0),
    .hand_east_tag          (1'b0),
    .hand_west_score        (24'd0),
    .hand_east_score        (24'd0),
    .disp_west_valid        (disp_west_valid[0]),
    .disp_east_valid        (disp_east_valid[0]),
    .disp_lane              (disp_lane[0]),
    .disp_beat              (disp_beat[0]),
    .disp_data              (disp_data[0]),
    .disp_id                (disp_id[0]),
    .disp_tag               (disp_tag[0]),
    .disp_score             (disp_score[0]),
    .credit_west_valid      (credit_valid[0]),
    .credit_west_lane       (credit_lane[0]),
    .credit_east_valid      (credit_valid[1]),
    .credit_east_lane       (credit_lane[1]),
    .forward_west_valid     (forward_west_valid[0]),
    .forward_west_lane      (forward_west_lane[0]),
    .forward_east_valid     (forward_east_valid[0]),
    .forward_east_lane      (forward_east_lane[0]),
    .exit_west_valid        (exit_valid[0]),
    .exit_west_buf          (exit_buf[0]),
    .exit_west_score        (exit_score[0]),
    .exit_west_tag          (exit_tag[0]),
    .exit_east_valid        (exit_valid[1]),
    .exit_east_buf          (exit_buf[1]),
    .exit_east_score        (exit_score[1]),
    .exit_east_tag          (exit_tag[1]),
    .result_west_valid      (result_valid[0]),
    .result_west_buf        (result_buf[0]),
    .result_west_keep       (result_keep[0]),
    .result_west_engine     (result_engine[0]),
    .result_west_lane       (result_lane[0]),
    .result_east_valid      (result_valid[1]),
    .result_east_buf        (result_buf[1]),
    .result_east_keep       (result_keep[1]),
    .result_east_engine     (result_engine[1]),
    .result_east_lane       (result_lane[1]),
    .idle_west              (idle[0]),
    .idle_east              (idle[1]),
    .increment_valid_in     (south_increment_valid),
    .increment_tag_in       (south_increment_tag),
    .increment_last_in      (south_increment_last),
    .empty_in               (south_empty),
    .drops_in               ('0),
    .idle_in                (1'b1),
    .increment_valid_out    (increment_valid[0]),
    .increment_tag_out      (increment_tag[0]),
    .increment_last_out     (increment_last[0]),
    .empty_out              (empty[0]),
    .drops_out              (drops[0]),
    .idle_out               (idle_all[0]),
    .bound_valid_out        (bound_valid[0]),
    .bound_block_out        (bound_block[0]),
    .bound_value_out        (bound_value[0]),
    .final_valid            (final_valid[0]),
    .final_score            (final_score[0]),
    .final_id               (final_id[0]),
    .final_tag              (final_tag[0]),
    .threshold_out          (threshold[0]),
    .full_out               (full[0]),
    .free_out               (free[0]),
    .load_out               (load[0]),
    .drained_out            (drained[0]),
    .exit_west_id           (exit_id[0]),
    .exit_east_id           (exit_id[1]),
    .next_credit_west_valid (forward_west_valid[1]),
    .next_credit_west_lane  (forward_west_lane[1]),
    .next_credit_east_valid (forward_east_valid[1]),
    .next_credit_east_lane  (forward_east_lane[1]),
    .bound_valid_in         (south_bound_valid),
    .bound_block_in         (south_bound_block),
    .bound_value_in         (south_bound_value),
    .threshold_in           (threshold[1]),
    .full_in                (full[1]),
    .free_in                (free[1]),
    .load_in                (load[1]),
    .drained_in             (drained[1])
  );

  esc_station #(
    .INDEX (1)
  ) u_station1 (
    .clk                    (clk),
    .reset_in_n             (pair_reset_n[0]),
    .reset_out_n            (pair_reset_n[1]),
    .hand_west_valid        (hand_valid[0]),
    .hand_west_engine       (hand_engine[0]),
    .hand_west_lane         (hand_lane[0]),
    .hand_west_beat         (hand_beat[0]),
    .hand_west_data         (hand_data[0]),
    .hand_west_id           (hand_id[0]),
    .hand_west_tag          (hand_tag[0]),
    .hand_east_valid        (hand_valid[1]),
    .hand_east_engine       (hand_engine[1]),
    .hand_east_lane         (hand_lane[1]),
    .hand_east_beat         (hand_beat[1]),
    .hand_east_data         (hand_data[1]),
    .hand_east_id           (hand_id[1]),
    .hand_east_tag          (hand_tag[1]),
    .hand_west_score        (hand_score[0]),
    .hand_east_score        (hand_score[1]),
    .disp_west_valid        (disp_west_valid[1]),
    .disp_east_valid        (disp_east_valid[1]),
    .disp_lane              (disp_lane[1]),
    .disp_beat              (disp_beat[1]),
    .disp_data              (disp_data[1]),
    .disp_id                (disp_id[1]),
    .disp_tag               (disp_tag[1]),
    .disp_score             (disp_score[1]),
    .credit_west_valid      (credit_valid[2]),
    .credit_west_lane       (credit_lane[2]),
    .credit_east_valid      (credit_valid[3]),
    .credit_east_lane       (credit_lane[3]),
    .forward_west_valid     (forward_west_valid[1]),
    .forward_west_lane      (forward_west_lane[1]),
    .forward_east_valid     (forward_east_valid[1]),
    .forward_east_lane      (forward_east_lane[1]),
    .exit_west_valid        (exit_valid[2]),
    .exit_west_buf          (exit_buf[2]),
    .exit_west_score        (exit_score[2]),
    .exit_west_tag          (exit_tag[2]),
    .exit_east_valid        (exit_valid[3]),
    .exit_east_buf          (exit_buf[3]),
    .exit_east_score        (exit_score[3]),
    .exit_east_tag          (exit_tag[3]),
    .result_west_valid      (result_valid[2]),
    .result_west_buf        (result_buf[2]),
    .result_west_keep       (result_keep[2]),
    .result_west_engine     (result_engine[2]),
    .result_west_lane       (result_lane[2]),
    .result_east_valid      (result_valid[3]),
    .result_east_buf        (result_buf[3]),
    .result_east_keep       (result_keep[3]),
    .result_east_engine     (result_engine[3]),
    .result_east_lane       (result_lane[3]),
    .idle_west              (idle[2]),
    .idle_east              (idle[3]),
    .increment_valid_in     (increment_valid[0]),
    .increment_tag_in       (increment_tag[0]),
    .increment_last_in      (increment_last[0]),
    .empty_in               (empty[0]),
    .drops_in               (drops[0]),
    .idle_in                (idle_all[0]),
    .increment_valid_out    (increment_valid[1]),
    .increment_tag_out      (increment_tag[1]),
    .increment_last_out     (increment_last[1]),
    .empty_out              (empty[1]),
    .drops_out              (drops[1]),
    .idle_out               (idle_all[1]),
    .bound_valid_out        (bound_valid[1]),
    .bound_block_out        (bound_block[1]),
    .bound_value_out        (bound_value[1]),
    .final_valid            (final_valid[1]),
    .final_score            (final_score[1]),
    .final_id               (final_id[1]),
    .final_tag              (final_tag[1]),
    .threshold_out          (threshold[1]),
    .full_out               (full[1]),
    .free_out               (free[1]),
    .load_out               (load[1]),
    .drained_out            (drained[1]),
    .exit_west_id           (exit_id[2]),
    .exit_east_id           (exit_id[3]),
    .next_credit_west_valid (forward_west_valid[2]),
    .next_credit_west_lane  (forward_west_lane[2]),
    .next_credit_east_valid (forward_east_valid[2]),
    .next_credit_east_lane  (forward_east_lane[2]),
    .bound_valid_in         (bound_valid[0]),
    .bound_block_in         (bound_block[0]),
    .bound_value_in         (bound_value[0]),
    .threshold_in           (threshold[2]),
    .full_in                (full[2]),
    .free_in                (free[2]),
    .load_in                (load[2]),
    .drained_in             (drained[2])
  );

  esc_station #(
    .INDEX (2)
  ) u_station2 (
    .clk                    (clk),
    .reset_in_n             (pair_reset_n[1]),
    .reset_out_n            (pair_reset_n[2]),
    .hand_west_valid        (hand_valid[2]),
    .hand_west_engine       (hand_engine[2]),
    .hand_west_lane         (hand_lane[2]),
    .hand_west_beat         (hand_beat[2]),
    .hand_west_data         (hand_data[2]),
    .hand_west_id           (hand_id[2]),
    .hand_west_tag          (hand_tag[2]),
    .hand_east_valid        (hand_valid[3]),
    .hand_east_engine       (hand_engine[3]),
    .hand_east_lane         (hand_lane[3]),
    .hand_east_beat         (hand_beat[3]),
    .hand_east_data         (hand_data[3]),
    .hand_east_id           (hand_id[3]),
    .hand_east_tag          (hand_tag[3]),
    .hand_west_score        (hand_score[2]),
    .hand_east_score        (hand_score[3]),
    .disp_west_valid        (disp_west_valid[2]),
    .disp_east_valid        (disp_east_valid[2]),
    .disp_lane              (disp_lane[2]),
    .disp_beat              (disp_beat[2]),
    .disp_data              (disp_data[2]),
    .disp_id                (disp_id[2]),
    .disp_tag               (disp_tag[2]),
    .disp_score             (disp_score[2]),
    .credit_west_valid      (credit_valid[4]),
    .credit_west_lane       (credit_lane[4]),
    .credit_east_valid      (credit_valid[5]),
    .credit_east_lane       (credit_lane[5]),
    .forward_west_valid     (forward_west_valid[2]),
    .forward_west_lane      (forward_west_lane[2]),
    .forward_east_valid     (forward_east_valid[2]),
    .forward_east_lane      (forward_east_lane[2]),
    .exit_west_valid        (exit_valid[4]),
    .exit_west_buf          (exit_buf[4]),
    .exit_west_score        (exit_score[4]),
    .exit_west_tag          (exit_tag[4]),
    .exit_east_valid        (exit_valid[5]),
    .exit_east_buf          (exit_buf[5]),
    .exit_east_score        (exit_score[5]),
    .exit_east_tag          (exit_tag[5]),
    .result_west_valid      (result_valid[4]),
    .result_west_buf        (result_buf[4]),
    .result_west_keep       (result_keep[4]),
    .result_west_engine     (result_engine[4]),
    .result_west_lane       (result_lane[4]),
    .result_east_valid      (result_valid[5]),
    .result_east_buf        (result_buf[5]),
    .result_east_keep       (result_keep[5]),
    .result_east_engine     (result_engine[5]),
    .result_east_lane       (result_lane[5]),
    .idle_west              (idle[4]),
    .idle_east              (idle[5]),
    .increment_valid_in     (increment_valid[1]),
    .increment_tag_in       (increment_tag[1]),
    .increment_last_in      (increment_last[1]),
    .empty_in               (empty[1]),
    .drops_in               (drops[1]),
    .idle_in                (idle_all[1]),
    .increment_valid_out    (increment_valid[2]),
    .increment_tag_out      (increment_tag[2]),
    .increment_last_out     (increment_last[2]),
    .empty_out              (empty[2]),
    .drops_out              (drops[2]),
    .idle_out               (idle_all[2]),
    .bound_valid_out        (bound_valid[2]),
    .bound_block_out        (bound_block[2]),
    .bound_value_out        (bound_value[2]),
    .final_valid            (final_valid[2]),
    .final_score            (final_score[2]),
    .final_id               (final_id[2]),
    .final_tag              (final_tag[2]),
    .threshold_out          (threshold[2]),
    .full_out               (full[2]),
    .free_out               (free[2]),
    .load_out               (load[2]),
    .drained_out            (drained[2]),
    .exit_west_id           (exit_id[4]),
    .exit_east_id           (exit_id[5]),
    .next_credit_west_valid (forward_west_valid[3]),
    .next_credit_west_lane  (forward_west_lane[3]),
    .next_credit_east_valid (forward_east_valid[3]),
    .next_credit_east_lane  (forward_east_lane[3]),
    .bound_valid_in         (bound_valid[1]),
    .bound_block_in         (bound_block[1]),
    .bound_value_in         (bound_value[1]),
    .threshold_in           (southbound_threshold),
    .full_in                (southbound_full),
    .free_in                (southbound_free),
    .load_in                (southbound_load),
    .drained_in             (southbound_drained)
  );

  esc_station #(
    .INDEX (3)
  ) u_station3 (
    .clk                    (clk),
    .reset_in_n             (pair_reset_n[2]),
    .reset_out_n            (pair_reset_n[3]),
    .hand_west_valid        (hand_valid[4]),
    .hand_west_engine       (hand_engine[4]),
    .hand_west_lane         (hand_lane[4]),
    .hand_west_beat         (hand_beat[4]),
    .hand_west_data         (hand_data[4]),
    .hand_west_id           (hand_id[4]),
    .hand_west_tag          (hand_tag[4]),
    .hand_east_valid        (hand_valid[5]),
    .hand_east_engine       (hand_engine[5]),
    .hand_east_lane         (hand_lane[5]),
    .hand_east_beat         (hand_beat[5]),
    .hand_east_data         (hand_data[5]),
    .hand_east_id           (hand_id[5]),
    .hand_east_tag          (hand_tag[5]),
    .hand_west_score        (hand_score[4]),
    .hand_east_score        (hand_score[5]),
    .disp_west_valid        (disp_west_valid[3]),
    .disp_east_valid        (disp_east_valid[3]),
    .disp_lane              (disp_lane[3]),
    .disp_beat              (disp_beat[3]),
    .disp_data              (disp_data[3]),
    .disp_id                (disp_id[3]),
    .disp_tag               (disp_tag[3]),
    .disp_score             (disp_score[3]),
    .credit_west_valid      (credit_valid[6]),
    .credit_west_lane       (credit_lane[6]),
    .credit_east_valid      (credit_valid[7]),
    .credit_east_lane       (credit_lane[7]),
    .forward_west_valid     (forward_west_valid[3]),
    .forward_west_lane      (forward_west_lane[3]),
    .forward_east_valid     (forward_east_valid[3]),
    .forward_east_lane      (forward_east_lane[3]),
    .exit_west_valid        (exit_valid[6]),
    .exit_west_buf          (exit_buf[6]),
    .exit_west_score        (exit_score[6]),
    .exit_west_tag          (exit_tag[6]),
    .exit_east_valid        (exit_valid[7]),
    .exit_east_buf          (exit_buf[7]),
    .exit_east_score        (exit_score[7]),
    .exit_east_tag          (exit_tag[7]),
    .result_west_valid      (result_valid[6]),
    .result_west_buf        (result_buf[6]),
    .result_west_keep       (result_keep[6]),
    .result_west_engine     (result_engine[6]),
    .result_west_lane       (result_lane[6]),
    .result_east_valid      (result_valid[7]),
    .result_east_buf        (result_buf[7]),
    .result_east_keep       (result_keep[7]),
    .result_east_engine     (result_engine[7]),
    .result_east_lane       (result_lane[7]),
    .idle_west              (idle[6]),
    .idle_east              (idle[7]),
    .increment_valid_in     (increment_valid[2]),
    .increment_tag_in       (increment_tag[2]),
    .increment_last_in      (increment_last[2]),
    .empty_in               (empty[2]),
    .drops_in               (drops[2]),
    .idle_in                (idle_all[2]),
    .increment_valid_out    (increment_valid[3]),
    .increment_tag_out      (increment_tag[3]),
    .increment_last_out     (increment_last[3]),
    .empty_out              (empty[3]),
    .drops_out              (drops[3]),
    .idle_out               (idle_all[3]),
    .bound_valid_out        (bound_valid[3]),
    .bound_block_out        (bound_block[3]),
    .bound_value_out        (bound_value[3]),
    .final_valid            (final_valid[3]),
    .final_score            (final_score[3]),
    .final_id               (final_id[3]),
    .final_tag              (final_tag[3]),
    .threshold_out          (threshold[3]),
    .full_out               (full[3]),
    .free_out               (free[3]),
    .load_out               (load[3]),
    .drained_out            (drained[3]),
    .exit_west_id           (exit_id[6]),
    .exit_east_id           (exit_id[7]),
    .next_credit_west_valid (1'b0),
    .next_credit_west_lane  (3'd0),
    .next_credit_east_valid (1'b0),
    .next_credit_east_lane  (3'd0),
    .bound_valid_in         (bound_valid[2]),
    .bound_block_in         (bound_block[2]),
    .bound_value_in         (bound_value[2]),
    .threshold_in           ('0),
    .full_in                (2'b00),
    .free_in                (2'b00),
    .load_in                (1'b0),
    .drained_in             (1'b0)
  );

  esc_topk u_topk (
    .clk             (clk),
    .reset_n         (pair_reset_n[3]),
    .increment_valid (increment_valid[3]),
    .increment_tag   (increment_tag[3]),
    .increment_last  (increment_last[3]),
    .empty           (empty[3]),
    .drops           (drops[3]),
    .idle            (idle_all[3]),
    .final_valid     (final_valid[3]),
    .final_score     (final_score[3]),
    .final_id        (final_id[3]),
    .final_tag       (final_tag[3]),
    .load            (core_load),
    .threshold       (list_threshold),
    .full            (list_full),
    .free            (list_free),
    .drained         (list_drained),
    .list_ready      (list_ready),
    .list_take       (list_take),
    .list_done       (list_done),
    .read_tag        (read_tag),
    .read_rank       (read_rank),
    .read_score      (read_score),
    .read_id         (read_id),
    .read_last       (read_last)
  );

  esc_spine_north u_north (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .reset_n        (pair_reset_n[3]),
    .ring_reset_n   (ring_reset_n[8]),
    .ring_in_valid  (ring_valid[8]),
    .ring_in_data   (ring_data[8]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .drained        (list_drained),
    .load           (core_load),
    .threshold_in   (list_threshold),
    .full_in        (list_full),
    .free_in        (list_free),
    .threshold_out  (southbound_threshold),
    .full_out       (southbound_full),
    .free_out       (southbound_free),
    .load_out       (southbound_load),
    .drained_out    (southbound_drained),
    .list_ready     (list_ready),
    .list_take      (list_take),
    .list_done      (list_done),
    .read_tag       (read_tag),
    .read_rank      (read_rank),
    .read_score     (read_score),
    .read_id        (read_id),
    .read_last      (read_last),
    .north_valid    (north_valid),
    .north_ready    (north_ready),
    .north_data     (north_data)
  );

endmodule
