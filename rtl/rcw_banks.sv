// The cube's twelve banks in four groups of three, with the write bus register
// and the group registers at the banks' outputs. A frame from the packer is
// registered at the next edge into the bank control and write data registers,
// which drive the pins of its group directly, and the banks capture it one edge
// later. A read takes a cycle without a write and drives all three banks of its
// group the same way. The group register at the banks' outputs loads the frame
// at the edge after the banks capture the read, and group_loaded marks it for
// one cycle. For the memory self-test a source select register hands the bank
// control, row and write data registers to the MBIST controller, and each bank
// compares its group register with the expected word one edge after an MBIST read
// loaded it.

module rcw_banks
  import rcw_pkg::*;
(
  input  logic clk,
  input  logic read_clock,
  input  logic reset,
  input  logic scan_en,

  // Frame from the packer
  input  logic frame_valid,
  input  logic [ADDR_BITS-1:0] frame_addr,
  input  logic [FRAME_BITS-1:0] frame_data,

  // Read from the read port
  input  logic read_valid,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic read_ready,

  // Group registers
  output logic [GROUPS-1:0] group_loaded,
  output logic [GROUPS-1:0][FRAME_BITS-1:0] group_data,

  output logic write_busy,
  output logic read_active,

  // Memory self-test
  input  logic mbist_request,
  output logic mbist_select,
  input  logic mbist_valid,
  input  logic mbist_write,
  input  logic [1:0] mbist_group,
  input  logic [ROW_BITS-1:0] mbist_row,
  input  logic mbist_background,
  input  logic mbist_polarity,
  input  logic check_background,
  input  logic check_polarity,
  input  logic check_row_0,
  input  logic check_row_2,
  input  logic [SLICES-1:0] check_invert,
  output logic [BANKS-1:0] bank_fail
);

  logic [GROUPS-1:0] write_select;
  logic [GROUPS-1:0] read_select;
  logic [GROUPS-1:0] bank_enable;
  logic [GROUPS-1:0] bank_write;
  logic [GROUPS-1:0] bank_read;
  logic [GROUPS-1:0][ROW_BITS-1:0] bank_row;
  logic write_clock;
  logic [FRAME_BITS-1:0] write_data;
  logic [GROUPS-1:0][SLICES-1:0][BANK_WIDTH-1:0] bank_rdata;
  logic [GROUPS-1:0] read_pending;
  logic [GROUPS-1:0] mbist_access;
  logic select_hold;
  logic bank_source;
  logic [FRAME_BITS-1:0] write_data_next;
  logic [BANK_WIDTH-1:0] mbist_word;
  logic [GROUPS-1:0] mbist_pending;
  logic [GROUPS-1:0] check_valid;
  logic [BANK_WIDTH-1:0] check_word;

  // Writes take priority over reads in every group
  assign read_ready = ~frame_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_select[group] = frame_valid && frame_addr[ADDR_BITS-1:ROW_BITS] == 2'(group);
      read_select[group] = read_valid && read_ready && read_addr[ADDR_BITS-1:ROW_BITS] == 2'(group);
      mbist_access[group] = mbist_valid && mbist_group == 2'(group);
    end
  end

  // Source select
  // The select changes only at an edge that neither loads nor finds an access in
  // the control registers, so no access is split between the sources. The MBIST
  // controller asks for it only once the read port and the datapath are empty and
  // their readies are held low, so while it is set only the MBIST has accesses, and
  // the accesses of both sources can simply be ORed. It then steers only the row
  // and write data, which keeps it off the read port's path into the enables.
  assign select_hold = frame_valid | mbist_valid | (|bank_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_select <= 1'b0;
    end else if (!select_hold) begin
      mbist_select <= mbist_request;
    end
  end

  // Bank control registers, one set per group, and the source of what they hold
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
      bank_source <= 1'b0;
    end else begin
      bank_enable <= write_select | read_select | mbist_access;
      bank_write <= write_select | (mbist_access & {GROUPS{mbist_write}});
      bank_read <= read_select | (mbist_access & {GROUPS{~mbist_write}});
      bank_source <= mbist_select;
    end
  end

  // Row registers load only for an access, so idle banks see no address activity
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (write_select[group] || read_select[group] || mbist_access[group]) begin
        if (write_select[group]) begin
          bank_row[group] <= frame_addr[ROW_BITS-1:0];
        end else if (mbist_select) begin
          bank_row[group] <= mbist_row;
        end else begin
          bank_row[group] <= read_addr[ROW_BITS-1:0];
        end
      end
    end
  end

  assign write_busy = |bank_write;

  // MBIST background: solid, or a checkerboard of the cells as the macro lays them
  // out, with bits 31:0 in the mirrored left half of the array
  always_comb begin
    for (int bit_index = 0; bit_index < BANK_WIDTH; bit_index++) begin
      if (bit_index < BANK_WIDTH / 2) begin
        mbist_word[bit_index] = mbist_polarity ^ (mbist_background & (mbist_row[0] ^ mbist_row[2]));
      end else begin
        mbist_word[bit_index] = mbist_polarity ^ (mbist_background & ~(mbist_row[0] ^ mbist_row[2]));
      end
    end
  end

  assign write_data_next = mbist_select ? {SLICES{mbist_word}} : frame_data;

  // Write data register, shared by the four groups
  rcw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (frame_valid | (mbist_valid & mbist_write)),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= write_data_next;
  end

  // Banks, slice 2 holding the header
  rcw_sram u_bank_g0_s0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .read   (bank_read[0]),
    .addr   (bank_row[0]),
    .wdata  (write_data[63:0]),
    .rdata  (bank_rdata[0][0])
  );

  rcw_sram u_bank_g0_s1 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .read   (bank_read[0]),
    .addr   (bank_row[0]),
    .wdata  (write_data[127:64]),
    .rdata  (bank_rdata[0][1])
  );

  rcw_sram u_bank_g0_s2 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .read   (bank_read[0]),
    .addr   (bank_row[0]),
    .wdata  (write_data[191:128]),
    .rdata  (bank_rdata[0][2])
  );

  rcw_sram u_bank_g1_s0 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .read   (bank_read[1]),
    .addr   (bank_row[1]),
    .wdata  (write_data[63:0]),
    .rdata  (bank_rdata[1][0])
  );

  rcw_sram u_bank_g1_s1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .read   (bank_read[1]),
    .addr   (bank_row[1]),
    .wdata  (write_data[127:64]),
    .rdata  (bank_rdata[1][1])
  );

  rcw_sram u_bank_g1_s2 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .read   (bank_read[1]),
    .addr   (bank_row[1]),
    .wdata  (write_data[191:128]),
    .rdata  (bank_rdata[1][2])
  );

  rcw_sram u_bank_g2_s0 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .read   (bank_read[2]),
    .addr   (bank_row[2]),
    .wdata  (write_data[63:0]),
    .rdata  (bank_rdata[2][0])
  );

  rcw_sram u_bank_g2_s1 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .read   (bank_read[2]),
    .addr   (bank_row[2]),
    .wdata  (write_data[127:64]),
    .rdata  (bank_rdata[2][1])
  );

  rcw_sram u_bank_g2_s2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .read   (bank_read[2]),
    .addr   (bank_row[2]),
    .wdata  (write_data[191:128]),
    .rdata  (bank_rdata[2][2])
  );

  rcw_sram u_bank_g3_s0 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .read   (bank_read[3]),
    .addr   (bank_row[3]),
    .wdata  (write_data[63:0]),
    .rdata  (bank_rdata[3][0])
  );

  rcw_sram u_bank_g3_s1 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .read   (bank_read[3]),
    .addr   (bank_row[3]),
    .wdata  (write_data[127:64]),
    .rdata  (bank_rdata[3][1])
  );

  rcw_sram u_bank_g3_s2 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .read   (bank_read[3]),
    .addr   (bank_row[3]),
    .wdata  (write_data[191:128]),
    .rdata  (bank_rdata[3][2])
  );

  // Group registers at the banks' outputs, loaded the edge after the banks capture a read.
  // An MBIST read has its own pending bit, so it never reaches the read port.
  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_pending <= '0;
      mbist_pending <= '0;
      group_loaded <= '0;
      check_valid <= '0;
    end else begin
      read_pending <= bank_read & {GROUPS{~bank_source}};
      mbist_pending <= bank_read & {GROUPS{bank_source}};
      group_loaded <= read_pending;
      check_valid <= mbist_pending;
    end
  end

  // Expected word of the compares, formed like the write data
  always_comb begin
    for (int bit_index = 0; bit_index < BANK_WIDTH; bit_index++) begin
      if (bit_index < BANK_WIDTH / 2) begin
        check_word[bit_index] = check_polarity ^ (check_background & (check_row_0 ^ check_row_2));
      end else begin
        check_word[bit_index] = check_polarity ^ (check_background & ~(check_row_0 ^ check_row_2));
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic dout_clock;
      logic [BANK_WIDTH-1:0] dout_register;
      logic [BANK_WIDTH-1:0] expected;
      logic fail;

      rcw_clock_gate u_dout_gate (
        .clk         (read_clock),
        .enable      (read_pending[group] | mbist_pending[group]),
        .test_enable (scan_en),
        .gated_clock (dout_clock)
      );

      always_ff @(posedge dout_clock) begin
        dout_register <= bank_rdata[group][slice];
      end

      assign group_data[group][BANK_WIDTH*slice +: BANK_WIDTH] = dout_register;

      // Compare at the group register, with the diagnostic inversion of one bank
      assign expected = check_word ^ {BANK_WIDTH{check_invert[slice]}};

      always_ff @(posedge read_clock) begin
        if (reset) begin
          fail <= 1'b0;
        end else begin
          fail <= check_valid[group] && dout_register != expected;
        end
      end

      assign bank_fail[SLICES*group + slice] = fail;
    end
  end

  // Anything on its way from the bank control registers to the group registers and
  // the compares
  assign read_active = |bank_read | |read_pending | |mbist_pending | |group_loaded | |check_valid | |bank_fail;

endmodule
