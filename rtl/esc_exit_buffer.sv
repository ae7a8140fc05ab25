// Exit buffer

module esc_exit_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reservation for a lane
  input  logic         reserve,
  input  logic [2:0]   reserve_lane,

  // Shared copy and score buses
  input  logic [511:0] copy_features,
  input  logic [15:0]  copy_id,
  input  logic         copy_tag,
  input  logic [23:0]  capture_score,

  // Exit test result and hand-off
  input  logic         result,
  input  logic         result_keep,
  input  logic         stream_done,

  // State
  output logic         free,
  output logic [2:0]   lane,
  output logic         copy_next,
  output logic         capture_next,
  output logic         capture,

  // Held document
  output logic [511:0] features,
  output logic [15:0]  id,
  output logic         tag,
  output logic [23:0]  score
);

  typedef enum logic [1:0] {
    FREE,
    RESERVED,
    WAITING,
    STREAMING
  } state_t;

  state_t     state;
  logic [3:0] age;
  logic       copy;
  logic       copy_clock;
  logic       capture_clock;

  // Copy 8 cycles and capture the score 11 cycles after the reservation
  assign copy = state == RESERVED && age == 4'd8;
  assign capture = state == RESERVED && age == 4'd11;
  assign copy_next = state == RESERVED && age == 4'd7;
  assign capture_next = state == RESERVED && age == 4'd10;
  assign free = state == FREE;

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
      age <= '0;
    end else begin
      case (state)
        FREE: begin
          if (reserve) begin
            state <= RESERVED;
            age <= 4'd1;
          end
        end
        RESERVED: begin
          age <= age + 4'd1;
          if (capture) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (result) begin
            state <= result_keep ? STREAMING : FREE;
          end
        end
        STREAMING: begin
          if (stream_done) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  // Owner lane
  always_ff @(posedge clk) begin
    if (free && reserve) begin
      lane <= reserve_lane;
    end
  end

  // Document copy
  esc_clock_gate u_copy_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    features <= copy_features;
    id <= copy_id;
    tag <= copy_tag;
  end

  // Score capture
  esc_clock_gate u_capture_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    score <= capture_score;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  bit checks_on;

  esc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Check the reservation and result protocol
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(reserve && !free))
        else $error("exit buffer reserved while in use");
      assert (!(result && state != WAITING))
        else $error("exit result for a buffer that awaits none");
    end
  end
`endif

endmodule
