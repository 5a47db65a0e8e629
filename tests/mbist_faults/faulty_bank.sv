// Functional model of the 512x64 bank for the faulty-memory test, with one fault chosen by plusargs
`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  typedef enum {NONE, STUCK0, STUCK1, RISE, FALL, ALIAS, UNREACHABLE, COUPLING, BRIDGE_AND, BRIDGE_OR,
                NEIGHBOURHOOD} fault_t;

  // Read data of a row whose word line never rises: the precharged bit lines
  localparam logic [63:0] IDLE_READ = '1;

  logic [63:0] memory [512];
  logic [63:0] read_data;
  int bank = -1;
  fault_t fault = NONE;
  int row = 0;
  int bit_index = 0;
  int other_row = 0;
  int other_bit = 0;

  assign A_DOUT = read_data;

  // Bank number from the instance path, the same in the RTL and the flat netlist
  function automatic int bank_of(string path);
    for (int index = 0; index + 11 < path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_bank_g" && path[index + 9] == "_" && path[index + 10] == "s"
          && path[index + 8] inside {["0":"3"]} && path[index + 11] inside {["0":"2"]})
        return 3 * (path[index + 8] - "0") + path[index + 11] - "0";
    end
    return -1;
  endfunction

  initial begin
    string name;
    int chosen;

    bank = bank_of($sformatf("%m"));
    if (bank < 0) $error("MBIST_BANK no bank number in the instance path %m");
    if (!$value$plusargs("mbist_fault=%s", name)) name = "none";
    if (!$value$plusargs("mbist_bank=%d", chosen)) chosen = -1;
    void'($value$plusargs("mbist_row=%d", row));
    void'($value$plusargs("mbist_bit=%d", bit_index));
    void'($value$plusargs("mbist_row2=%d", other_row));
    void'($value$plusargs("mbist_bit2=%d", other_bit));

    case (name)
      "none": fault = NONE;
      "stuck0": fault = STUCK0;
      "stuck1": fault = STUCK1;
      "rise": fault = RISE;
      "fall": fault = FALL;
      "alias": fault = ALIAS;
      "unreachable": fault = UNREACHABLE;
      "coupling": fault = COUPLING;
      "bridge_and": fault = BRIDGE_AND;
      "bridge_or": fault = BRIDGE_OR;
      "neighbourhood": fault = NEIGHBOURHOOD;
      default: $error("MBIST_BANK unknown fault %s", name);
    endcase
    if (bank != chosen) fault = NONE;
    if (fault == NONE) $display("MBIST_BANK %0d good at %m", bank);
    else $display("MBIST_BANK %0d faulty at %m: %s row %0d bit %0d, row %0d bit %0d", bank, name, row, bit_index,
                  other_row, other_bit);
  end

  function automatic logic known(int at_row, int at_bit);
    return !$isunknown(memory[at_row][at_bit]);
  endfunction

  task automatic store(int address, logic [63:0] data);
    logic [63:0] old;
    logic value;

    if (fault == UNREACHABLE && address == row) return;
    old = memory[address];
    memory[address] = data;

    case (fault)
      ALIAS: if (address == row) memory[other_row] = data;
      RISE: if (address == row && old[bit_index] === 1'b0 && data[bit_index] === 1'b1) memory[row][bit_index] = 1'b0;
      FALL: if (address == row && old[bit_index] === 1'b1 && data[bit_index] === 1'b0) memory[row][bit_index] = 1'b1;
      COUPLING:
        if (address == row && old[bit_index] === 1'b0 && data[bit_index] === 1'b1 && known(other_row, other_bit))
          memory[other_row][other_bit] = ~memory[other_row][other_bit];
      BRIDGE_AND, BRIDGE_OR:
        if ((address == row || address == other_row) && known(row, bit_index) && known(other_row, other_bit)) begin
          value = fault == BRIDGE_AND ? memory[row][bit_index] & memory[other_row][other_bit]
                                      : memory[row][bit_index] | memory[other_row][other_bit];
          memory[row][bit_index] = value;
          memory[other_row][other_bit] = value;
        end
      STUCK0: if (address == row) memory[row][bit_index] = 1'b0;
      STUCK1: if (address == row) memory[row][bit_index] = 1'b1;

      // The cell takes its neighbours' value once all four hold the opposite of its own
      NEIGHBOURHOOD:
        if (address inside {row, row - 1, row + 1, row - 4, row + 4} && known(row, bit_index)
            && known(row - 1, bit_index) && known(row + 1, bit_index) && known(row - 4, bit_index)
            && known(row + 4, bit_index)) begin
          value = memory[row][bit_index];
          if (memory[row - 1][bit_index] !== value && memory[row + 1][bit_index] !== value
              && memory[row - 4][bit_index] !== value && memory[row + 4][bit_index] !== value)
            memory[row][bit_index] = ~value;
        end
      default: ;
    endcase
  endtask

  function automatic logic [63:0] fetch(int address);
    if (fault == UNREACHABLE && address == row) return IDLE_READ;
    return memory[address];
  endfunction

  // Functional port; the BIST port must stay tied off
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0) $error("MBIST_BANK %0d: A_BIST_EN is %b", bank, A_BIST_EN);
    if (A_MEN && (A_WEN || A_REN) && $isunknown(A_ADDR)) begin
      $error("MBIST_BANK %0d: access with the unknown address %b", bank, A_ADDR);
    end else if (A_MEN && A_WEN) begin
      store(int'(A_ADDR), (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM));
      if (A_REN) read_data <= fetch(int'(A_ADDR));
    end else if (A_MEN && A_REN) begin
      read_data <= fetch(int'(A_ADDR));
    end
  end

endmodule
