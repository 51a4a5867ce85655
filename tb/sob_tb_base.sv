// Testbench base package

`timescale 1ns/1ps

package sob_tb_base_pkg;

  // Shared bench state
  longint unsigned cycle = 0;
  int unsigned failures = 0;
  int unsigned fail_print_limit = 40;

  function automatic void fail(string rule, string message);
    failures++;
    if (failures <= fail_print_limit)
      $display("BENCH FAIL cycle %0d: %s: %s", cycle, rule, message);
    if (failures == fail_print_limit)
      $display("bench: further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("bench: cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // The bench draws from its own xorshift64* generator so that every
  // simulator sees the same stimulus for a given seed.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next32());
    endfunction

    function int unsigned next32();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned bound);
      if (bound == 0)
        return 0;
      return next32() % bound;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word128();
      return {next32(), next32(), next32(), next32()};
    endfunction
  endclass

  // Beat of a capture port
  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   dwords;
    logic [1:0]   buffer;
    int           draw;
    logic         last;
  } beat_t;

  // Register addresses
  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CREDIT = 8'h02;
  localparam logic [7:0] REG_INFO   = 8'h03;
  localparam logic [7:0] REG_BASE_LO = 8'h10;
  localparam logic [7:0] REG_BASE_HI = 8'h14;
  localparam logic [7:0] REG_LIMIT  = 8'h18;

  // STATUS bits
  localparam int ST_EARLY_MISMATCH = 0;
  localparam int ST_ANN_ORDER      = 1;
  localparam int ST_TOK_ORDER      = 2;
  localparam int ST_CFG_REFUSED    = 3;
  localparam int ST_COUNT_SATURATED = 4;
  localparam int ST_ALIGN_PHASE    = 5;
  localparam int ST_CORE_LOSS      = 6;
  localparam int ST_HALF_LOSS      = 7;

  function automatic string status_name(int bit_index);
    case (bit_index)
      ST_EARLY_MISMATCH:  return "early_mismatch";
      ST_ANN_ORDER:       return "ann_order";
      ST_TOK_ORDER:       return "tok_order";
      ST_CFG_REFUSED:     return "cfg_refused";
      ST_COUNT_SATURATED: return "count_saturated";
      ST_ALIGN_PHASE:     return "align_phase";
      ST_CORE_LOSS:       return "core_loss";
      ST_HALF_LOSS:       return "half_loss";
      default:            return "reserved";
    endcase
  endfunction

  // Limits of the interface
  localparam int unsigned CREDIT_MAX = 63;
  localparam int unsigned SLOT_COUNT = 32;

endpackage
