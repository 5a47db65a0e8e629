// Power controller for VDD_CUBE. It answers the power manager's pwr_down_req
// with pwr_down_ack and sequences the port enable, isolation and core reset
// around each park and wake. Every output is a register loaded from the next
// state, and the reset state is PARKED because after an always-on reset we
// cannot know whether VDD_CUBE is up.

module rcw_power (
  input  logic clk,
  input  logic reset,
  input  logic scan_mode,

  input  logic pwr_down_req,
  output logic pwr_down_ack,

  input  logic cube_idle,

  output logic port_enable,
  output logic isolate,
  output logic cube_reset
);

  typedef enum logic [3:0] {
    PARKED,
    WAKE_RESET,
    WAKE_SYNC,
    WAKE_ACK,
    RUN,
    DRAIN_WAIT,
    DRAIN,
    ISOLATE,
    PARK_RESET
  } state_t;

  localparam logic [1:0] WAKE_RESET_CYCLES = 2'd3;
  localparam logic [1:0] WAKE_SYNC_CYCLES = 2'd3;
  localparam logic [1:0] DRAIN_WAIT_CYCLES = 2'd1;

  state_t state;
  state_t state_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic isolate_state;

  // Next state
  always_comb begin
    state_next = state;
    count_next = count;
    if (count != 2'd0) begin
      count_next = count - 2'd1;
    end

    case (state)
      PARKED: begin
        if (!pwr_down_req) begin
          state_next = WAKE_RESET;
          count_next = WAKE_RESET_CYCLES;
        end
      end

      WAKE_RESET: begin
        if (pwr_down_req) begin
          state_next = PARKED;
        end else if (count == 2'd0) begin
          state_next = WAKE_SYNC;
          count_next = WAKE_SYNC_CYCLES;
        end
      end

      WAKE_SYNC: begin
        if (pwr_down_req) begin
          state_next = PARKED;
        end else if (count == 2'd0) begin
          state_next = WAKE_ACK;
        end
      end

      // The core is empty here, so a park request needs no drain
      WAKE_ACK: begin
        if (pwr_down_req) begin
          state_next = PARK_RESET;
        end else begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (pwr_down_req) begin
          state_next = DRAIN_WAIT;
          count_next = DRAIN_WAIT_CYCLES;
        end
      end

      // Two cycles, so that a transfer accepted in the core cycle after the
      // enable fell has reached the idle status before we look at it
      DRAIN_WAIT: begin
        if (count == 2'd0) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (cube_idle) begin
          state_next = ISOLATE;
        end
      end

      ISOLATE: begin
        state_next = PARK_RESET;
      end

      PARK_RESET: begin
        state_next = PARKED;
      end

      default: begin
        state_next = PARKED;
      end
    endcase
  end

  // State and output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PARKED;
      count <= 2'd0;
      port_enable <= 1'b0;
      isolate_state <= 1'b1;
      cube_reset <= 1'b1;
      pwr_down_ack <= 1'b1;
    end else begin
      state <= state_next;
      count <= count_next;
      port_enable <= state_next == RUN;
      isolate_state <= !(state_next == RUN || state_next == DRAIN_WAIT || state_next == DRAIN);
      cube_reset <= state_next == PARKED || state_next == WAKE_RESET || state_next == PARK_RESET;
      pwr_down_ack <= state_next == PARKED || state_next == WAKE_RESET || state_next == WAKE_SYNC;
    end
  end

  // The isolation register holds scan data in test, so scan_mode keeps the
  // clamps open there. scan_mode is held constant in each mode, so its path
  // through this gate is not timed.
  assign isolate = isolate_state & ~scan_mode;

endmodule
