// Doppler read port. An accepted request goes to the bank control registers at
// its own edge when the queue is empty and no frame is being written, and
// otherwise waits in a two-entry queue whose head goes at the next edge without
// a write. The frame comes back in a group register two edges later, and the
// 4:1 group mux loads it into the response register at the edge after that.

module rcw_read
  import rcw_pkg::*;
(
  input  logic clk,
  input  logic read_clock,
  input  logic reset,
  input  logic scan_en,
  input  logic port_enable,

  // Request and response ports
  input  logic dop_req_valid,
  output logic dop_req_ready,
  input  logic [ADDR_BITS-1:0] dop_req_addr,
  output logic dop_rsp_valid,
  output logic [FRAME_BITS-1:0] dop_rsp_data,

  // Banks
  output logic read_valid,
  output logic [ADDR_BITS-1:0] read_addr,
  input  logic read_ready,
  input  logic [GROUPS-1:0] group_loaded,
  input  logic [GROUPS-1:0][FRAME_BITS-1:0] group_data,

  output logic read_idle
);

  logic accept;
  logic queue_empty;
  logic issue;
  logic push;
  logic pop;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic [ADDR_BITS-1:0] queue_addr [2];
  logic [2:0] outstanding;
  logic response_clock;
  logic [FRAME_BITS-1:0] group_mux;

  assign accept = dop_req_valid & dop_req_ready;
  assign queue_empty = queue_count == 2'd0;

  // Request to the banks: the queue head, or the new request when the queue is
  // empty. The second is a path from the port pins to the bank control
  // registers, which has the clock period less the port's input delay.
  assign read_valid = queue_empty ? accept : 1'b1;
  assign read_addr = queue_empty ? dop_req_addr : queue_addr[0];
  assign issue = read_valid & read_ready;

  // Queue
  assign pop = issue & ~queue_empty;
  assign push = accept & ~(queue_empty & read_ready);
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_addr[0] <= queue_addr[1];
    end
    if (push && queue_count_next == 2'd1) begin
      queue_addr[0] <= dop_req_addr;
    end
    if (push && queue_count_next == 2'd2) begin
      queue_addr[1] <= dop_req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dop_req_ready <= 1'b0;
    end else begin
      dop_req_ready <= port_enable & (queue_count_next != 2'd2);
    end
  end

  // Accepted requests not yet answered
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(accept) - 3'(|group_loaded);
    end
  end

  assign read_idle = outstanding == 3'd0;

  // Group mux and response register
  always_comb begin
    group_mux = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_loaded[group]) begin
        group_mux = group_mux | group_data[group];
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (reset) begin
      dop_rsp_valid <= 1'b0;
    end else begin
      dop_rsp_valid <= |group_loaded;
    end
  end

  rcw_clock_gate u_response_gate (
    .clk         (read_clock),
    .enable      (|group_loaded),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    dop_rsp_data <= group_mux;
  end

`ifndef SYNTHESIS
  // Checked from one edge after the first edge in reset, since a random start state
  // need not agree
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Only a read that the port accepted is answered, so the count never goes below zero
  outstanding_floor: assert property (@(posedge clk) disable iff (reset)
    reset_seen && |group_loaded |-> outstanding != 3'd0);
`endif

endmodule
