// Isolation clamp from an ordinary gate, placed on VDD_AO

module rcw_clamp #(
  parameter logic SAFE_VALUE = 1'b0
) (
  input  logic data_in,
  input  logic isolate,
  output logic data_out
);

  if (SAFE_VALUE) begin : gen_high
    sg13g2_or2_1 u_cell (
      .A (data_in),
      .B (isolate),
      .X (data_out)
    );
  end else begin : gen_low
    logic enable;

    // The AND clamp passes data while its enable is high
    assign enable = ~isolate;

    sg13g2_and2_1 u_cell (
      .A (data_in),
      .B (enable),
      .X (data_out)
    );
  end

endmodule
