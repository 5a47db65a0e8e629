// The cube's twelve banks in four groups of three, with the write bus register
// and the group registers at the banks' outputs. A frame from the packer is
// registered at the next edge into the bank control and write data registers,
// which drive the pins of its group directly, and the banks capture it one edge
// later. A read takes a cycle without a write and drives all three banks of its
// group the same way. The group register at the banks' outputs loads the frame
// at the edge after the banks capture the read, and group_loaded marks it for
// one cycle.

module rcw_banks
  import rcw_pkg::*;
(
  input  logic clk,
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

  output logic write_busy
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

  // Writes take priority over reads in every group
  assign read_ready = ~frame_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_select[group] = frame_valid && frame_addr[ADDR_BITS-1:ROW_BITS] == 2'(group);
      read_select[group] = read_valid && read_ready && read_addr[ADDR_BITS-1:ROW_BITS] == 2'(group);
    end
  end

  // Bank control registers, one set per group
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
    end else begin
      bank_enable <= write_select | read_select;
      bank_write <= write_select;
      bank_read <= read_select;
    end
  end

  // Row registers load only for an access, so idle banks see no address activity
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (write_select[group]) begin
        bank_row[group] <= frame_addr[ROW_BITS-1:0];
      end else if (read_select[group]) begin
        bank_row[group] <= read_addr[ROW_BITS-1:0];
      end
    end
  end

  assign write_busy = |bank_write;

  // Write data register, shared by the four groups
  rcw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= frame_data;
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

  // Group registers at the banks' outputs, loaded the edge after the banks capture a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      group_loaded <= '0;
    end else begin
      read_pending <= bank_read;
      group_loaded <= read_pending;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      logic dout_clock;
      logic [BANK_WIDTH-1:0] dout_register;

      rcw_clock_gate u_dout_gate (
        .clk         (clk),
        .enable      (read_pending[group]),
        .test_enable (scan_en),
        .gated_clock (dout_clock)
      );

      always_ff @(posedge dout_clock) begin
        dout_register <= bank_rdata[group][slice];
      end

      assign group_data[group][BANK_WIDTH*slice +: BANK_WIDTH] = dout_register;
    end
  end

endmodule
