package rdma_tb_pkg;

  localparam int CHANNELS = 48;

  // global registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CPL_ERRORS = 12'h010;
  localparam logic [11:0] REG_DROPPED_PACKETS = 12'h014;
  localparam logic [11:0] REG_SENT_PACKETS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5244_4D41;

  // channel registers
  localparam logic [11:0] CH_RING_BASE_LO = 12'h00;
  localparam logic [11:0] CH_RING_BASE_HI = 12'h04;
  localparam logic [11:0] CH_WB_ADDR_LO = 12'h08;
  localparam logic [11:0] CH_WB_ADDR_HI = 12'h0C;
  localparam logic [11:0] CH_CONFIG = 12'h10;
  localparam logic [11:0] CH_PRODUCER = 12'h14;
  localparam logic [11:0] CH_INDICES = 12'h18;
  localparam logic [11:0] CH_CHANNEL_STATUS = 12'h1C;

  // STATUS bits
  localparam int ST_CPL_STATUS = 0;
  localparam int ST_UNEXPECTED = 1;
  localparam int ST_MALFORMED = 2;
  localparam int ST_POISONED = 3;
  localparam int ST_DESCRIPTOR = 4;
  localparam int ST_DOORBELL = 5;
  localparam int ST_DROPPED = 6;

  // completer error kinds
  typedef enum int {
    ERR_NONE,
    ERR_UR,
    ERR_CA,
    ERR_POISON,
    ERR_LOWER_ADDRESS,
    ERR_POISON_LOWER_ADDRESS,
    ERR_OVERLONG
  } error_kind_t;

  // A burst counts as held only once the path from rc to ilk has had this long to fill after its
  // last byte was taken. The runs print the shortest fill they saw, to keep the margin in view.
  localparam real FILL_NS = 40.0;

  function automatic logic [11:0] channel_reg(int channel, logic [11:0] offset);
    return 12'h800 + 12'(channel * 32) + offset;
  endfunction

  // diagnostics
  int trace_channel = -1;

  // run state
  bit failed = 0;
  longint unsigned progress = 0;
  string phase = "reset";

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (at %0.3f ns, phase %s)", reason, $realtime, phase);
      $finish;
    end
  endfunction

  function automatic void note_progress();
    progress++;
  endfunction

  // host memory
  logic [127:0] descriptor_memory[longint unsigned];
  logic [31:0] written_memory[longint unsigned];

  function automatic logic [31:0] pattern_dw(longint unsigned address);
    logic [63:0] x;
    x = 64'(address >> 2);
    x = x ^ (x >> 17);
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic logic [31:0] host_dw(longint unsigned address);
    longint unsigned line = address >> 4;
    logic [127:0] entry;
    if (descriptor_memory.exists(line)) begin
      entry = descriptor_memory[line];
      return entry[32 * address[3:2] +: 32];
    end
    return pattern_dw(address);
  endfunction

  function automatic logic [7:0] host_byte(longint unsigned address);
    logic [31:0] word = pattern_dw(address & ~64'h3);
    return word[8 * address[1:0] +: 8];
  endfunction

  // completer knobs
  int rq_ready_pct = 90;
  int latency_min_ns = 40;
  int latency_max_ns = 300;
  int descriptor_latency_max_ns = 200;
  int rcb_bytes = 0;
  int combine_pct = 50;
  int rc_gap_pct = 3;
  bit descriptor_batch = 0;
  bit reverse_order = 0;

  // receiver knobs
  int ilk_ready_pct = 100;

  // doorbell knobs
  int doorbell_gap_pct = 20;

  // random draws
  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

endpackage
