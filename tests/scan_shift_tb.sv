// Shift of every scan chain of the gyantse_rcw netlist in shift mode
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at the shift period, rising together
  always #HALF_PERIOD begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  gyantse_rcw dut (
    .clk (clk), .rst_n (1'b1),
    .rfft_valid (1'b0), .rfft_ready (), .rfft_data ('0), .rfft_chan ('0), .rfft_bin ('0), .rfft_chirp ('0),
    .dop_req_valid (1'b0), .dop_req_ready (), .dop_req_addr ('0), .dop_rsp_valid (), .dop_rsp_data (),
    .axi_clk (axi_clk), .axi_rst_n (1'b1),
    .s_axi_awvalid (1'b0), .s_axi_awready (), .s_axi_awaddr ('0),
    .s_axi_wvalid (1'b0), .s_axi_wready (), .s_axi_wdata ('0), .s_axi_wstrb ('0),
    .s_axi_bvalid (), .s_axi_bready (1'b0), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr ('0),
    .s_axi_rvalid (), .s_axi_rready (1'b0), .s_axi_rdata (), .s_axi_rresp (),
    .pwr_down_req (1'b0), .pwr_down_ack (),
    .scan_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  typedef enum int {ALTERNATING, ONES, ZEROS, WALKING_ONE, WALKING_ZERO, RANDOM} segment_t;

  bit stream [CHAINS][$];
  segment_t segment [$];
  int longest;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  // Segments are as long as the longest chain, so that each fills every chain
  function automatic void append(segment_t kind);
    int unsigned random_state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * chain;
    end
    for (int position = 0; position < longest; position++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        case (kind)
          ALTERNATING:  value = position[0];
          ONES:         value = 1'b1;
          ZEROS:        value = 1'b0;
          WALKING_ONE:  value = position == 0;
          WALKING_ZERO: value = position != 0;
          default: begin
            random_state[chain] = random_state[chain] * 32'd1664525 + 32'd1013904223;
            value = random_state[chain][31];
          end
        endcase
        stream[chain].push_back(value);
      end
      segment.push_back(kind);
    end
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    append(ALTERNATING);
    append(ONES);
    append(ZEROS);
    append(WALKING_ONE);
    append(ZEROS);
    append(WALKING_ZERO);
    append(ONES);
    append(RANDOM);
    append(ZEROS);

    // Bit t enters at edge t and leaves the last flop at edge t + length - 1
    for (int cycle = 0; cycle < stream[0].size(); cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[chain] + 1;
        if (entered < 0) continue;
        expected = stream[chain][entered] ^ CHAIN_INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
            $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b (bit %0d of the stream, %s)",
                     chain, cycle, scan_out[chain], expected, entered, segment[entered].name());
          end
          mismatches[chain]++;
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d: %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], stream[chain].size() - CHAIN_LENGTH[chain] + 1, mismatches[chain]);
      if (mismatches[chain] != 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("SHIFT FAIL: %0d chains", failed_chains);
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
