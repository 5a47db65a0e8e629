// Clamps on every signal that leaves u_cube, held at 0 while isolate is high

module rcw_iso
  import rcw_pkg::*;
(
  input  logic isolate,

  // From u_cube
  input  logic cube_rfft_ready,
  input  logic cube_dop_req_ready,
  input  logic cube_dop_rsp_valid,
  input  logic [FRAME_BITS-1:0] cube_dop_rsp_data,
  input  logic cube_idle,
  input  logic [2*EVENT_CLASSES-1:0] cube_event_increment,
  input  logic [SCAN_CHAINS-1:1] cube_scan_out,

  // To the ports and u_ao
  output logic rfft_ready,
  output logic dop_req_ready,
  output logic dop_rsp_valid,
  output logic [FRAME_BITS-1:0] dop_rsp_data,
  output logic idle,
  output logic [2*EVENT_CLASSES-1:0] event_increment,
  output logic [SCAN_CHAINS-1:1] scan_out
);

  // Sample port, north pocket
  rcw_clamp u_clamp_rfft_ready (
    .data_in  (cube_rfft_ready),
    .isolate  (isolate),
    .data_out (rfft_ready)
  );

  // Read port, south pocket
  rcw_clamp u_clamp_dop_req_ready (
    .data_in  (cube_dop_req_ready),
    .isolate  (isolate),
    .data_out (dop_req_ready)
  );

  rcw_clamp u_clamp_dop_rsp_valid (
    .data_in  (cube_dop_rsp_valid),
    .isolate  (isolate),
    .data_out (dop_rsp_valid)
  );

  for (genvar bit_index = 0; bit_index < FRAME_BITS; bit_index++) begin : gen_dop_rsp_data
    rcw_clamp u_clamp (
      .data_in  (cube_dop_rsp_data[bit_index]),
      .isolate  (isolate),
      .data_out (dop_rsp_data[bit_index])
    );
  end

  // Status and events, west region
  rcw_clamp u_clamp_cube_idle (
    .data_in  (cube_idle),
    .isolate  (isolate),
    .data_out (idle)
  );

  for (genvar bit_index = 0; bit_index < 2*EVENT_CLASSES; bit_index++) begin : gen_event_increment
    rcw_clamp u_clamp (
      .data_in  (cube_event_increment[bit_index]),
      .isolate  (isolate),
      .data_out (event_increment[bit_index])
    );
  end

  // PD_CUBE scan chains, west region
  for (genvar chain = 1; chain < SCAN_CHAINS; chain++) begin : gen_scan_out
    rcw_clamp u_clamp (
      .data_in  (cube_scan_out[chain]),
      .isolate  (isolate),
      .data_out (scan_out[chain])
    );
  end

endmodule
