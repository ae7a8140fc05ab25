// Scoring lane

module esc_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Beat from the dispatch input register
  input  logic          beat_valid,
  input  logic [1:0]    beat_number,
  input  logic [127:0]  beat_data,
  input  logic [15:0]   beat_id,
  input  logic          beat_tag,
  input  logic [23:0]   beat_score,

  // Node memory outputs and the registered leaf row
  input  logic [83:0]   node_read,
  input  logic [1023:0] leaf_row,

  // Credit and exit buffer
  input  logic          credit_grant,
  input  logic          copy,
  output logic          busy,
  output logic          wants_buffer,
  output logic          needs_credit,

  // Document
  output logic [511:0]  features,
  output logic [15:0]   id,
  output logic          tag,
  output logic [23:0]   score
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVING,
    SELECTING,
    WAITING
  } state_t;

  state_t            state;
  logic [83:0]       node_row;
  logic              credited;
  logic [5:0]        select_count;
  logic [3:0]        beat_clock;
  logic              first_beat;
  logic              last_beat;
  logic [23:0]       start_score;
  logic [63:0][7:0]  feature_table;
  logic [63:0][15:0] leaf_table;
  logic [5:0]        branch;
  logic [5:0]        leaf_index;
  logic              index_valid;
  logic [15:0]       leaf;
  logic              leaf_valid;

  assign first_beat = beat_valid && beat_number == 2'd0;
  assign last_beat = beat_valid && beat_number == 2'd3;

  // Feature buffer, one gated clock per beat
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic [127:0] stored;

    esc_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (beat_valid && beat_number == beat),
      .scan_en (scan_en),
      .gclk    (beat_clock[beat])
    );

    always_ff @(posedge beat_clock[beat]) begin
      stored <= beat_data;
    end

    assign features[128*beat +: 128] = stored;
  end

  // Document fields, written with beat 0
  always_ff @(posedge beat_clock[0]) begin
    id <= beat_id;
    tag <= beat_tag;
    start_score <= beat_score;
  end

  // Lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      credited <= 1'b0;
      wants_buffer <= 1'b0;
      select_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (first_beat) begin
            state <= RECEIVING;
          end
        end
        RECEIVING: begin
          if (last_beat) begin
            state <= SELECTING;
          end
        end
        SELECTING: begin
          if (copy) begin
            state <= first_beat ? RECEIVING : IDLE;
          end else if (select_count == 6'd63) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (copy) begin
            state <= first_beat ? RECEIVING : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Count the 64 trees
      if (state == SELECTING) begin
        select_count <= select_count + 6'd1;
      end else begin
        select_count <= '0;
      end

      // Ask for an exit buffer eight selects before the last
      if (credit_grant) begin
        wants_buffer <= 1'b0;
      end else if (state == SELECTING && select_count == 6'd54) begin
        wants_buffer <= 1'b1;
      end

      // Track the promised document
      if (credit_grant) begin
        credited <= 1'b1;
      end else if (first_beat) begin
        credited <= 1'b0;
      end
    end
  end

  assign busy = state != IDLE;
  assign needs_credit = state == IDLE && !credited;

  // Register the node row in each lane to keep its fan-out small
  always_ff @(posedge clk) begin
    node_row <= node_read;
  end

  // Select and compare one feature per level
  assign feature_table = features;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int BASE = 28 * (level / 2) + 14 * (level % 2);
    logic [5:0] feature_index;
    logic [7:0] threshold;

    assign threshold = node_row[BASE +: 8];
    assign feature_index = node_row[BASE + 8 +: 6];
    assign branch[5 - level] = feature_table[feature_index] > threshold;
  end

  // Register the leaf index, then the leaf
  assign leaf_table = leaf_row;

  always_ff @(posedge clk) begin
    leaf_index <= branch;
    leaf <= leaf_table[leaf_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      index_valid <= state == SELECTING;
      leaf_valid <= index_valid;
    end
  end

  // Accumulate from the incoming score.
  // The score is loaded with beat 3, which never comes before the exit buffer
  // has captured the previous document's final score.
  always_ff @(posedge clk) begin
    if (state == RECEIVING && last_beat) begin
      score <= start_score;
    end else if (leaf_valid) begin
      score <= score + {{8{leaf[15]}}, leaf};
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Check the dispatch protocol
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(beat_valid && (state == SELECTING || state == WAITING) && !copy))
        else $error("beat written to a lane that still holds a document");
      assert (!(first_beat && !credited))
        else $error("beat 0 for a lane that sent no credit");
    end
  end
`endif

endmodule
