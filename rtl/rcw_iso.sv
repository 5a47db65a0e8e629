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
  input  logic cube_mbist_ready,
  input  logic cube_mbist_busy,
  input  logic cube_mbist_done,
  input  logic [ROW_BITS-1:0] cube_mbist_first_row,
  input  logic [3:0] cube_mbist_first_bank,
  input  logic [2:0] cube_mbist_first_element,
  input  logic cube_mbist_first_background,
  input  logic cube_mbist_first_valid,
  input  logic [15:0] cube_mbist_fail_count,
  input  logic [SCAN_CHAINS-1:1] cube_scan_out,

  // To the ports and u_ao
  output logic rfft_ready,
  output logic dop_req_ready,
  output logic dop_rsp_valid,
  output logic [FRAME_BITS-1:0] dop_rsp_data,
  output logic idle,
  output logic [2*EVENT_CLASSES-1:0] event_increment,
  output logic mbist_ready,
  output logic mbist_busy,
  output logic mbist_done,
  output logic [ROW_BITS-1:0] mbist_first_row,
  output logic [3:0] mbist_first_bank,
  output logic [2:0] mbist_first_element,
  output logic mbist_first_background,
  output logic mbist_first_valid,
  output logic [15:0] mbist_fail_count,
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

  // Memory self-test status and results, west region
  rcw_clamp u_clamp_mbist_ready (
    .data_in  (cube_mbist_ready),
    .isolate  (isolate),
    .data_out (mbist_ready)
  );

  rcw_clamp u_clamp_mbist_busy (
    .data_in  (cube_mbist_busy),
    .isolate  (isolate),
    .data_out (mbist_busy)
  );

  rcw_clamp u_clamp_mbist_done (
    .data_in  (cube_mbist_done),
    .isolate  (isolate),
    .data_out (mbist_done)
  );

  for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : gen_mbist_first_row
    rcw_clamp u_clamp (
      .data_in  (cube_mbist_first_row[bit_index]),
      .isolate  (isolate),
      .data_out (mbist_first_row[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_mbist_first_bank
    rcw_clamp u_clamp (
      .data_in  (cube_mbist_first_bank[bit_index]),
      .isolate  (isolate),
      .data_out (mbist_first_bank[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : gen_mbist_first_element
    rcw_clamp u_clamp (
      .data_in  (cube_mbist_first_element[bit_index]),
      .isolate  (isolate),
      .data_out (mbist_first_element[bit_index])
    );
  end

  rcw_clamp u_clamp_mbist_first_background (
    .data_in  (cube_mbist_first_background),
    .isolate  (isolate),
    .data_out (mbist_first_background)
  );

  rcw_clamp u_clamp_mbist_first_valid (
    .data_in  (cube_mbist_first_valid),
    .isolate  (isolate),
    .data_out (mbist_first_valid)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_mbist_fail_count
    rcw_clamp u_clamp (
      .data_in  (cube_mbist_fail_count[bit_index]),
      .isolate  (isolate),
      .data_out (mbist_fail_count[bit_index])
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
