// Testbench constants, register map and error reporting

package nbic_tb_pkg;

  // Tracker count of the design as built, which tests/gen_cases.py reads from here
  localparam int TRACKERS = 1;
  localparam logic [31:0] ALL_TRACKERS = (32'd1 << TRACKERS) - 32'd1;

  // Stream timing
  localparam int PIPELINE = 8;
  localparam int MIN_DELAY = 313;
  localparam int MAX_DELAY = 1023;
  localparam int DEFAULT_DELAY = 512;
  localparam int FRAME = 128;

  // Responses
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Local registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RATE = 12'h004;
  localparam logic [11:0] CLOCK_STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;

  // Core registers
  localparam logic [11:0] DELAY = 12'h100;
  localparam logic [11:0] TRACKER_ENABLE = 12'h104;
  localparam logic [11:0] FLL_GAIN = 12'h108;
  localparam logic [11:0] NLMS_STEP = 12'h10C;
  localparam logic [11:0] LOCK_THRESHOLD = 12'h110;
  localparam logic [11:0] CORE_STATUS = 12'h114;
  localparam logic [11:0] SATURATION_COUNT = 12'h118;

  function automatic logic [11:0] freq_address(input int tracker);
    return 12'h200 + 12'(tracker * 32);
  endfunction

  function automatic logic [11:0] correction_address(input int tracker);
    return 12'h204 + 12'(tracker * 32);
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h4E424943;
  localparam logic [31:0] FLL_GAIN_RESET = 32'h00000305;
  localparam logic [31:0] NLMS_STEP_RESET = 32'd3;
  localparam logic [31:0] LOCK_THRESHOLD_RESET = 32'd2048;
  localparam int COUNT_LIMIT = 65535;

  // CLOCK_STATUS bits
  localparam int ACTIVE_NARROW = 0;
  localparam int SWITCHING = 1;
  localparam int WIDE_PRESENT = 2;
  localparam int NARROW_PRESENT = 3;
  localparam int CORE_READY = 4;

  // IRQ_STATUS bits
  localparam int LOCK_GAINED = 0;
  localparam int LOCK_LOST = 4;
  localparam int SATURATED = 8;
  localparam int SEPARATION = 9;
  localparam int SWITCHED = 10;
  localparam int TIMED_OUT = 11;
  localparam logic [31:0] IRQ_USED = 32'h00000F00 | ALL_TRACKERS << LOCK_LOST | ALL_TRACKERS << LOCK_GAINED;

  // Lock bits of trackers that the design does not have
  localparam logic [31:0] IRQ_ABSENT = 32'h00000077 & ~IRQ_USED;

  localparam logic [31:0] MINIMUM_SEPARATION = 32'd18_454_938;

  // Tone figures in dB: a tracked tone must be suppressed by at least the first, and a tone that no
  // tracker follows may change by at most the second, which leaves room for the 0.2 dB that the
  // model gives at the minimum separation from a tracked tone
  localparam real MIN_SUPPRESSION = 20.0;
  localparam real PASSING_CHANGE = 0.5;

  // Stream sources and checking modes
  typedef enum int {IDLE, PLAY, TRAFFIC, IGNORED} source_t;
  typedef enum int {EXACT, PREFIX, QUIET, FIND, SWITCH} check_t;

  // Limits in clk_cfg cycles: answers after the address handshake, switches after the RATE
  // write's response, and the clock-present report after a clock stops or returns
  localparam int LOCAL_ANSWER = 4;
  localparam int CORE_TIMEOUT = 64;
  localparam int RECOVERY = 16;
  localparam int SWITCH_TIME = 24;
  localparam int SWITCH_FROM_STOPPED = 48;
  localparam int ABSENT_FROM = 16;
  localparam int ABSENT_BY = 20;
  localparam int PRESENT_BY = 6;

  // A time-out answers no sooner than the crossing's cancel, 52 cycles after it took the access, and
  // the eight cycles that it waits after that
  localparam int TIMEOUT_SOONEST = 52 + 8;

  // Error reporting
  int errors = 0;
  int error_limit = 10;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  function automatic string response_name(input logic [1:0] response);
    return response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("%0d", response);
  endfunction

endpackage
