// Cycle-based application of a scan pattern table to a gate-level netlist
`timescale 1ns/10ps

module pattern_tb;

  // Sizes, port names, the clocks, drive and seen vectors, and the netlist instance
  `include "pattern_ports.svh"

  localparam int WIDTH = 64 + 4 + INPUTS + 2 * OUTPUTS;

  logic [WIDTH-1:0] rows [ROWS];
  logic [OUTPUTS-1:0] expect_bits;
  logic [OUTPUTS-1:0] compare_bits;
  logic [OUTPUTS-1:0] differ;
  logic [3:0] pulses;
  int cycle;
  int owner;

  string table_file;
  string plan_file;
  int print_limit;
  int plan;
  int runs;

  // Outputs settle at zero delay, so the strobe at 10 ns sees the cycle's inputs
  task automatic apply(input int row, input bit compare, input int fault,
                       inout int strobes, inout int mismatches, inout int unknown, inout int first_cycle);
    {cycle, owner, pulses, drive, expect_bits, compare_bits} = rows[row];
    #10;
    if (compare) begin
      strobes += $countones(compare_bits);
      differ = (seen ^ expect_bits) & compare_bits;
      if (differ !== '0) begin
        if (first_cycle < 0) first_cycle = cycle;
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
          if (compare_bits[bit_index] && seen[bit_index] !== expect_bits[bit_index]) begin
            if (seen[bit_index] === 1'b0 || seen[bit_index] === 1'b1) mismatches++;
            else unknown++;
            if (mismatches + unknown <= print_limit)
              $display("MISMATCH fault %0d cycle %0d pattern %0d port %s expected %b seen %b",
                       fault, cycle, owner, OUTPUT_NAMES[bit_index], expect_bits[bit_index], seen[bit_index]);
          end
        end
      end
    end
    #10;
    clk = pulses[0];
    axi_clk = pulses[1];
    #10;
    clk = 1'b0;
    axi_clk = 1'b0;
    #10;
  endtask

  initial begin
    int fault, first, last, strobe_from, stop;
    if (!$value$plusargs("table=%s", table_file)) $fatal(1, "no +table");
    if (!$value$plusargs("plan=%s", plan_file)) $fatal(1, "no +plan");
    if (!$value$plusargs("print=%d", print_limit)) print_limit = 100;
    $readmemh(table_file, rows);

    // The netlist's own initial block sets the fault select at time 0, so the first run waits for it
    #1;
    if (^rows[ROWS-1] === 1'bx) $fatal(1, "table %s has fewer than %0d rows", table_file, ROWS);

    plan = $fopen(plan_file, "r");
    if (plan == 0) $fatal(1, "cannot open %s", plan_file);
    runs = 0;
    while ($fscanf(plan, "%d %d %d %d %d\n", fault, first, last, strobe_from, stop) == 5) begin
      int strobes, mismatches, unknown, first_cycle;
      strobes = 0;
      mismatches = 0;
      unknown = 0;
      first_cycle = -1;
`ifdef FAULT_SELECT
      dut.rcw_fault_select = fault;
`else
      if (fault != -1) $fatal(1, "fault %0d asked of a netlist without faults", fault);
`endif
      for (int row = first; row <= last; row++) begin
        apply(row, row >= strobe_from, fault, strobes, mismatches, unknown, first_cycle);
        if (stop && mismatches > 0) break;
      end
      $display("RUN fault %0d rows %0d-%0d strobes %0d mismatches %0d unknown %0d first %0d",
               fault, first, last, strobes, mismatches, unknown, first_cycle);
      runs++;
    end
    $fclose(plan);
    $display("PATTERN_TB DONE runs %0d", runs);
    $finish;
  end

endmodule
