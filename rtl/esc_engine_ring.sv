// Engine ring node

module esc_engine_ring (
  // Ring side
  input  logic         ring_clk,
  input  logic         ring_in_rst_n,
  output logic         ring_out_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,

  // Core side
  input  logic         clk,
  output logic [2:0]   node_write,
  output logic [3:0]   leaf_write,
  output logic [5:0]   write_row,
  output logic [255:0] write_data
);

  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] CLEAR_ERRORS = 4'h4;
  localparam logic [3:0] NODE = 4'h8;
  localparam logic [3:0] LEAF = 4'h9;

  logic        ring_rst_n;
  logic [3:0]  opcode;
  logic [3:0]  hop;
  logic        header;
  logic        write_frame;
  logic        for_pair;
  logic        spaced;
  logic        take;
  logic        too_close;
  logic        data_word;
  logic        last_word;
  logic [31:0] passed_data;
  logic [3:0]  words_left;
  logic [2:0]  word_index;
  logic        frame_for_pair;
  logic        frame_taken;
  logic [2:0]  gap;
  logic        error;
  logic        row_leaf;
  logic [1:0]  row_memory;
  logic [7:0]  word_clock;
  logic        request;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        acknowledge;

  // Pass the ring reset on
  always_ff @(posedge ring_clk) begin
    ring_rst_n <= ring_in_rst_n;
  end

  assign ring_out_rst_n = ring_rst_n;

  // Decode the incoming word
  assign opcode = ring_in_data[31:28];
  assign hop = ring_in_data[27:24];
  assign header = ring_in_valid && words_left == 4'd0;
  assign write_frame = header && (opcode == NODE || opcode == LEAF);
  assign for_pair = hop == 4'd0 || hop == 4'd15;
  assign spaced = gap >= 3'd6;
  assign take = write_frame && for_pair && spaced && !ring_in_data[15];
  assign too_close = write_frame && for_pair && !spaced;
  assign data_word = ring_in_valid && words_left != 4'd0;
  assign last_word = data_word && words_left == 4'd1;

  // Decrement the hop and add the error bit to a status word
  always_comb begin
    passed_data = ring_in_data;
    if (write_frame) begin
      passed_data[27:24] = hop - 4'd1;
    end
    if (header && opcode == STATUS) begin
      passed_data[8:1] = {ring_in_data[7:1], error};
    end
  end

  // Register the word for the next node, zero between words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? passed_data : '0;
    end
  end

  // Track frames and the spacing between frames of this pair
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      words_left <= '0;
      word_index <= '0;
      frame_for_pair <= 1'b0;
      frame_taken <= 1'b0;
      gap <= 3'd7;
      error <= 1'b0;
    end else begin
      if (write_frame) begin
        words_left <= opcode == LEAF ? 4'd8 : 4'd1;
        word_index <= '0;
        frame_for_pair <= for_pair;
        frame_taken <= take;
      end else if (data_word) begin
        words_left <= words_left - 4'd1;
        word_index <= word_index + 3'd1;
      end

      // Count ring cycles from the last word, up to one past the limit
      if (last_word && frame_for_pair) begin
        gap <= 3'd1;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end

      if (too_close) begin
        error <= 1'b1;
      end else if (header && opcode == CLEAR_ERRORS) begin
        error <= 1'b0;
      end
    end
  end

  // Hold the target of a taken frame
  always_ff @(posedge ring_clk) begin
    if (take) begin
      row_leaf <= opcode == LEAF;
      row_memory <= ring_in_data[23:22];
      write_row <= ring_in_data[21:16];
    end
  end

  // Assemble the row, one gated clock per word.
  // The gates take no reset because a row handed off just before a ring reset
  // must hold until the core has written it.
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic [31:0] stored;

    esc_clock_gate u_gate (
      .clk     (ring_clk),
      .rst_n   (1'b1),
      .enable  (data_word && frame_taken && word_index == word),
      .scan_en (scan_en),
      .gclk    (word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      stored <= ring_in_data;
    end

    assign write_data[32*word +: 32] = stored;
  end

  // Raise the request when a row is complete, and drop it once the core has written the row
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (last_word && frame_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  esc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Follow the request in the core
  esc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Acknowledge a seen request, and write the row in the cycle after the
  // request is first seen. The core reset stops neither: the engines of a
  // pair see a row's request one ring cycle apart, and a core reset that
  // reached both between those cycles let one engine write the row and not
  // the other. The ring reset, which drops the request, settles both.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 3; memory++) begin
      node_write[memory] <= request_seen && !acknowledge && !row_leaf && row_memory == 2'(memory);
    end
    for (int memory = 0; memory < 4; memory++) begin
      leaf_write[memory] <= request_seen && !acknowledge && row_leaf && row_memory == 2'(memory);
    end
  end

endmodule
