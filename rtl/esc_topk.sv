// Query lists

module esc_topk (
  input  logic             clk,
  input  logic             reset_n,

  // From station 3
  input  logic             increment_valid,
  input  logic             increment_tag,
  input  logic             increment_last,
  input  logic             empty,
  input  logic [1:0][2:0]  drops,
  input  logic             idle,
  input  logic             final_valid,
  input  logic [23:0]      final_score,
  input  logic [15:0]      final_id,
  input  logic             final_tag,

  // Load enable in the core domain
  input  logic             load,

  // Status for the stations and the ring
  output logic [1:0][23:0] threshold,
  output logic [1:0]       full,
  output logic [1:0]       free,
  output logic             drained,

  // Streamer
  output logic [1:0]       list_ready,
  input  logic [1:0]       list_take,
  input  logic [1:0]       list_done,
  input  logic             read_tag,
  input  logic [4:0]       read_rank,
  output logic [23:0]      read_score,
  output logic [15:0]      read_id,
  output logic             read_last
);

  localparam int ENTRIES = 32;

  typedef enum logic [1:0] {
    OPEN,
    CLOSING,
    WAITING,
    STREAMING
  } state_t;

  logic [23:0]             list_score [2][ENTRIES];
  logic [15:0]             list_id [2][ENTRIES];
  logic [1:0][ENTRIES-1:0] list_valid;
  state_t [1:0]            state;
  logic [1:0][6:0]         count;
  logic [4:0]              load_count;

  // Final score register

  logic                    entry_valid;
  logic [23:0]             entry_score;
  logic [15:0]             entry_id;
  logic                    entry_tag;

  // Register the final score beside the list, so that the wire from
  // station 3 ends at a register and not in the compare and shift
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_score <= final_score;
    entry_id <= final_id;
    entry_tag <= final_tag;
  end

  // Compare and shift

  logic [39:0]             new_key;
  logic [1:0][ENTRIES-1:0] better;
  logic [1:0][ENTRIES-1:0] place;
  logic [1:0]              insert;

  // Order keys by score, then by ascending ID
  assign new_key = {~entry_score[23], entry_score[22:0], ~entry_id};

  // Compare the new entry with every entry of both lists
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        better[t][i] = ~list_valid[t][i] | (new_key > {~list_score[t][i][23], list_score[t][i][22:0], ~list_id[t][i]});
      end
    end
  end

  // Write the new entry where the better ones end
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      place[t][0] = better[t][0];
      for (int i = 1; i < ENTRIES; i++) begin
        place[t][i] = better[t][i] & ~better[t][i - 1];
      end
      insert[t] = entry_valid & (entry_tag == t[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert[t] && better[t][i]) begin
          if (place[t][i]) begin
            list_score[t][i] <= entry_score;
            list_id[t][i] <= entry_id;
          end else begin
            list_score[t][i] <= list_score[t][(i + ENTRIES - 1) % ENTRIES];
            list_id[t][i] <= list_id[t][(i + ENTRIES - 1) % ENTRIES];
          end
        end
      end
    end
  end

  // Grow the valid prefix by one and empty a streamed list
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_valid <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (list_done[t]) begin
          list_valid[t] <= '0;
        end else if (insert[t]) begin
          list_valid[t] <= {list_valid[t][ENTRIES-2:0], 1'b1};
        end
      end
    end
  end

  // Read thresholds straight from the last entry
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      threshold[t] = list_score[t][ENTRIES - 1];
      full[t] = list_valid[t][ENTRIES - 1];
    end
  end

  // In-flight counts and query states

  logic [1:0][7:0] count_next;

  // Add increments, take away drops and list entries
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      count_next[t] = {1'b0, count[t]};
      count_next[t] = count_next[t] + {7'd0, increment_valid & (increment_tag == t[0])};
      count_next[t] = count_next[t] - {5'd0, drops[t]};
      count_next[t] = count_next[t] - {7'd0, insert[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        count[t] <= count_next[t][6:0];
      end
    end
  end

  // Step each query, with one tag-free pulse when its list has streamed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= {OPEN, OPEN};
      free <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        free[t] <= 1'b0;
        case (state[t])
          OPEN: begin
            if (increment_valid && increment_tag == t[0] && increment_last) begin
              state[t] <= CLOSING;
            end
          end
          CLOSING: begin
            if (count[t] == 7'd0) begin
              state[t] <= WAITING;
            end
          end
          WAITING: begin
            if (list_take[t]) begin
              state[t] <= STREAMING;
            end
          end
          STREAMING: begin
            if (list_done[t]) begin
              state[t] <= OPEN;
              free[t] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Offer waiting lists to the streamer
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      list_ready[t] = (state[t] == WAITING);
    end
  end

  // Drained status

  // Count cycles of load enable up to 16
  always_ff @(posedge clk) begin
    if (!reset_n || !load) begin
      load_count <= 5'd0;
    end else if (!load_count[4]) begin
      load_count <= load_count + 5'd1;
    end
  end

  // Register drained for both ring nodes. An increment that arrives with the
  // empty status is not in the counts yet, so it holds drained low too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= load_count[4] & empty & idle & ~increment_valid & (count[0] == 7'd0) & (count[1] == 7'd0);
    end
  end

  // Read one entry for the streamer, and whether it is the last
  assign read_score = list_score[read_tag][read_rank];
  assign read_id = list_id[read_tag][read_rank];
  assign read_last = (read_rank == 5'(ENTRIES - 1)) | ~list_valid[read_tag][read_rank + 5'd1];

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (reset_n),
    .enable (checks_on)
  );

  // Check counts and list use
  always @(posedge clk) begin
    if (reset_n && checks_on) begin
      for (int t = 0; t < 2; t++) begin
        assert (!count_next[t][7])
          else $error("tag %0d in-flight count out of range", t);
        assert (!(insert[t] && state[t] != OPEN && state[t] != CLOSING))
          else $error("final score for tag %0d while its list waits or streams", t);
        assert (!(list_take[t] && state[t] != WAITING))
          else $error("tag %0d taken while not waiting to stream", t);
        assert (!(list_done[t] && state[t] != STREAMING))
          else $error("tag %0d done while not streaming", t);
      end
    end
  end
`endif

endmodule
