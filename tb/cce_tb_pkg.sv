`timescale 1ns/1ps

// Shared types, register map and helpers of the Poplin-CCE testbench
package cce_tb_pkg;

  // Register map
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h008;
  localparam logic [11:0] REG_TILES_IN       = 12'h00C;
  localparam logic [11:0] REG_TILES_CODED    = 12'h010;
  localparam logic [11:0] REG_TILES_RAW      = 12'h014;
  localparam logic [11:0] REG_SECTORS_CH0    = 12'h018;
  localparam logic [11:0] REG_SECTORS_CH1    = 12'h01C;
  localparam logic [11:0] REG_INPUT_STALLS   = 12'h020;
  localparam logic [11:0] REG_OUTPUT_STALLS  = 12'h024;

  // Counter numbers, in address order from FRAMING_ERRORS
  localparam int CNT_FRAMING   = 0;
  localparam int CNT_TILES_IN  = 1;
  localparam int CNT_CODED     = 2;
  localparam int CNT_RAW       = 3;
  localparam int CNT_CH0       = 4;
  localparam int CNT_CH1       = 5;
  localparam int CNT_IN_STALL  = 6;
  localparam int CNT_OUT_STALL = 7;
  localparam int COUNTERS      = 8;

  localparam int CASE_TILES = 512;
  localparam int CLASSES    = 13;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR   = 3'b001;
  localparam logic [2:0] HBURST_INCR4  = 3'b011;

  typedef struct {
    bit         sel;
    bit  [11:0] addr;
    bit         write;
    bit  [2:0]  size;
    bit  [1:0]  trans;
    bit  [2:0]  burst;
    bit  [3:0]  prot;
    bit  [31:0] wdata;
    int         idle_before;
    int         other_waits;
    bit         done;
    bit         aborted;
    bit         error;
    bit  [31:0] rdata;
    realtime    t_accept;
    realtime    t_end;
  } ahb_xfer_t;

  function automatic string reg_name(logic [11:0] addr);
    case (addr)
      REG_CTRL:           return "CTRL";
      REG_STATUS:         return "STATUS";
      REG_FRAMING_ERRORS: return "FRAMING_ERRORS";
      REG_TILES_IN:       return "TILES_IN";
      REG_TILES_CODED:    return "TILES_CODED";
      REG_TILES_RAW:      return "TILES_RAW";
      REG_SECTORS_CH0:    return "SECTORS_CH0";
      REG_SECTORS_CH1:    return "SECTORS_CH1";
      REG_INPUT_STALLS:   return "INPUT_STALLS";
      REG_OUTPUT_STALLS:  return "OUTPUT_STALLS";
      default:            return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic logic [11:0] counter_addr(int counter);
    return 12'h008 + 12'(4 * counter);
  endfunction

  // Failure report
  // The run stops at the first failure, so its last line names the cause.
  bit failed = 0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // Pseudo-random numbers
  // The bench keeps its own generator so that a run repeats exactly under every
  // simulator seed, including the random start state of the reset runs.
  int unsigned rng_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    rng_state = seed ^ 32'h2545_f491;
    if (rng_state == 0) rng_state = 32'h1;
    repeat (8) void'(random32());
  endfunction

  function automatic int unsigned random32();
    int unsigned x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [543:0] random_beat();
    logic [543:0] value;
    for (int i = 0; i < 17; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

endpackage
