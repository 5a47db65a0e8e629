// Two-flop synchronizer for a single asynchronous bit

module rcw_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // No reset on either flop, so a reset port can pass through here
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
