package rcw_pkg;

  // Truncation steps searched in parallel (2 to 6)
  parameter int TRUNC_STEPS = 4;

  // Scan chains: chain 0 in PD_AO, the rest in PD_CUBE
  parameter int SCAN_CHAINS = 16;

  // Frame format
  parameter int FRAME_BITS = 192;
  parameter int HEADER_BITS = 12;
  parameter int CODE_BUDGET = 180;
  parameter int BLOCK_COMPONENTS = 32;
  parameter int BLOCK_BEATS = 8;
  parameter int RAW_BITS = 5;
  parameter int RAW_KEEP = 4;
  parameter int GOLOMB_ORDERS = 8;

  // Search costs. A code of order k is at least k+1 bits long, so orders whose 32 shortest
  // codes already exceed the budget can never be chosen and are not searched. The cost of
  // (step, order) is (S - 32) / 2, the sum of floor(log2((u >> k) + 1)) plus 16k, so a step
  // fits when some cost is at most SEARCH_FIT_LIMIT.
  parameter int SEARCH_ORDERS = CODE_BUDGET / BLOCK_COMPONENTS;
  parameter int SEARCH_FIT_LIMIT = (CODE_BUDGET - BLOCK_COMPONENTS) / 2;
  parameter int SEARCH_COST_BITS = 10;

  // Cube and banks
  parameter int ADDR_BITS = 11;
  parameter int ROW_BITS = 9;
  parameter int GROUPS = 4;
  parameter int SLICES = 3;
  parameter int BANK_WIDTH = 64;

  // Edges from a block's last accepted beat to the banks' capture of its frame
  parameter int WRITE_LATENCY = 26;

  // Event classes: one per step, then raw, drop and discard
  parameter int EVENT_CLASSES = TRUNC_STEPS + 3;
  parameter int EVENT_RAW = TRUNC_STEPS;
  parameter int EVENT_DROP = TRUNC_STEPS + 1;
  parameter int EVENT_DISCARD = TRUNC_STEPS + 2;

  // Configuration reset values and ranges
  parameter logic [3:0] KEEP_BASE_RESET = 4'd10;
  parameter logic [2:0] KEEP_STEP_RESET = 3'd2;
  parameter int KEEP_BASE_MIN = 1;
  parameter int KEEP_BASE_MAX = 14;
  parameter int KEEP_STEP_MIN = 1;
  parameter int KEEP_STEP_MAX = 4;

  // Register map
  parameter logic [11:0] REG_CONFIG = 12'h000;
  parameter logic [11:0] REG_STATUS = 12'h004;
  parameter logic [11:0] REG_STEP_COUNT = 12'h010;
  parameter logic [11:0] REG_RAW_COUNT = 12'h028;
  parameter logic [11:0] REG_DROP_COUNT = 12'h02C;
  parameter logic [11:0] REG_DISCARD_COUNT = 12'h030;
  parameter logic [11:0] REG_MBIST_CTRL = 12'h044;
  parameter logic [11:0] REG_MBIST_STATUS = 12'h048;
  parameter logic [11:0] REG_MBIST_FAIL = 12'h04C;

  // Memory self-test: key in MBIST_CTRL[31:16] that makes a write act, and the
  // number of March C- elements
  parameter logic [15:0] MBIST_KEY = 16'h4D42;
  parameter int MARCH_ELEMENTS = 6;
  parameter int BANKS = GROUPS * SLICES;

  parameter logic [1:0] RESP_OKAY = 2'b00;
  parameter logic [1:0] RESP_SLVERR = 2'b10;

endpackage
