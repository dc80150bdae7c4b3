module rawson_dma_tb;

  import rdma_tb_pkg::*;
  import rdma_ref_model::*;

  localparam real ILK_HIGH_NS = 0.620;
  localparam real ILK_LOW_NS = 0.621;
  localparam real CFG_HALF_NS = 5.0;
  localparam real WATCHDOG_NS = 20000.0;
  localparam real RUN_LIMIT_NS = 1000000.0;

  // packet placement
  localparam int OFFSET_RANDOM = -1;
  localparam int OFFSET_CHAIN = -2;
  localparam int OFFSET_LINE = -3;

  real core_period_ns = 1.0;
  string test_name = "workload";
  int seeds = 0;
  int rounds[$];

  // clocks and resets
  logic clk_core = 0;
  logic clk_ilk = 0;
  logic clk_cfg = 0;

  // The resets start released and power_on asserts them at time zero, because an initial value
  // is no edge, and the block's synchronizers clear only on the falling edge or a clock edge.
  logic rst_core_n = 1;
  logic rst_ilk_n = 1;
  logic rst_cfg_n = 1;

  // ports
  logic [255:0] rq_data;
  logic rq_last;
  logic rq_valid;
  logic rq_ready;
  logic [255:0] rc_data;
  logic rc_last;
  logic rc_valid;
  logic rc_ready;
  logic [31:0] db_data;
  logic db_valid;
  logic db_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [255:0] ilk_data;
  logic [5:0] ilk_channel;
  logic ilk_sop;
  logic ilk_eop;
  logic ilk_err;
  logic [8:0] ilk_bytes;
  logic ilk_valid;
  logic ilk_ready;
  logic [CHANNELS-1:0] ilk_xon;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // +rounds=K1,K2 adds rounds reseeded with K1, K2 after a run's own traffic
  function automatic void parse_rounds(string list);
    int value = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        rounds.push_back(value);
        value = 0;
      end else
        value = 10 * value + int'(list[i] - "0");
    end
    rounds.push_back(value);
  endfunction

  initial begin
    real period;
    string round_list;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("trace_channel=%d", trace_channel))
      trace_channel = -1;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 0;
    if ($value$plusargs("rounds=%s", round_list))
      parse_rounds(round_list);
  end

  initial begin
    #0.213;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.587;
    forever begin
      clk_ilk = 1;
      #(ILK_HIGH_NS);
      clk_ilk = 0;
      #(ILK_LOW_NS);
    end
  end

  initial begin
    #3.31;
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  rawson_dma dut (
    .clk_core   (clk_core),
    .clk_ilk    (clk_ilk),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_ilk_n  (rst_ilk_n),
    .rst_cfg_n  (rst_cfg_n),
    .rq_data    (rq_data),
    .rq_last    (rq_last),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rc_data    (rc_data),
    .rc_last    (rc_last),
    .rc_valid   (rc_valid),
    .rc_ready   (rc_ready),
    .db_data    (db_data),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ilk_data   (ilk_data),
    .ilk_channel(ilk_channel),
    .ilk_sop    (ilk_sop),
    .ilk_eop    (ilk_eop),
    .ilk_err    (ilk_err),
    .ilk_bytes  (ilk_bytes),
    .ilk_valid  (ilk_valid),
    .ilk_ready  (ilk_ready),
    .ilk_xon    (ilk_xon),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rdma_pcie_completer u_pcie (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .rq_data (rq_data),
    .rq_last (rq_last),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rc_data (rc_data),
    .rc_last (rc_last),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready)
  );

  rdma_doorbell_driver u_db (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .db_data (db_data),
    .db_valid(db_valid),
    .db_ready(db_ready)
  );

  rdma_reg_master u_reg (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  rdma_ilk_receiver u_rx (
    .clk        (clk_ilk),
    .rst_n      (rst_ilk_n),
    .core_rst_n (rst_core_n),
    .ilk_data   (ilk_data),
    .ilk_channel(ilk_channel),
    .ilk_sop    (ilk_sop),
    .ilk_eop    (ilk_eop),
    .ilk_err    (ilk_err),
    .ilk_bytes  (ilk_bytes),
    .ilk_valid  (ilk_valid),
    .ilk_ready  (ilk_ready),
    .ilk_xon    (ilk_xon)
  );

  rdma_xon_driver u_xon (
    .clk    (clk_ilk),
    .ilk_xon(ilk_xon)
  );

  // state dump on request, for failures that stop inside the design
  initial begin
    real dump_ns;
    if ($value$plusargs("dump_ns=%f", dump_ns)) begin
      #(dump_ns);
      $display("state at %0.3f ns in phase %s: xon %h", $realtime, phase, ilk_xon);
      show_channels();
      u_pcie.show_outstanding();
      u_rx.show_state();
    end
  end

  // watchdog
  longint unsigned seen_progress = 0;
  real last_progress_time = 0.0;

  always @(posedge clk_core) begin
    if (progress != seen_progress) begin
      seen_progress = progress;
      last_progress_time = $realtime;
    end else if ($realtime - last_progress_time > WATCHDOG_NS) begin
      show_channels();
      u_pcie.show_outstanding();
      u_rx.show_state();
      bench_fail($sformatf("watchdog: nothing moved on any port for %0.0f ns", WATCHDOG_NS));
    end
    if ($realtime > RUN_LIMIT_NS)
      bench_fail("run time limit reached");
  end

  // head write-backs taken on rq and the last reg_ack, seen at the ports
  bit watch_writebacks = 0;
  real writeback_time[$];
  longint unsigned writeback_address[$];
  int writeback_head[$];
  real reg_ack_time = 0.0;

  always @(posedge clk_core)
    if (watch_writebacks && rst_core_n && rq_valid && rq_ready && rq_data[31:29] == 3'b011) begin
      writeback_time.push_back($realtime);
      writeback_address.push_back({rq_data[95:64], rq_data[127:98], 2'b00});
      writeback_head.push_back(int'(rq_data[143:128]));
    end

  always @(posedge clk_cfg)
    if (reg_ack)
      reg_ack_time = $realtime;

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    u_reg.access(1, address, data, unused, ok);
    if (!ok)
      bench_fail($sformatf("write to %h cut short by a cfg reset", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit ok;
    u_reg.access(0, address, '0, data, ok);
    if (!ok)
      bench_fail($sformatf("read of %h cut short by a cfg reset", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic set_control(bit enable);
    if (enable)
      global_enable = 1;
    reg_write(REG_CONTROL, {31'h0, enable});
    if (!enable) begin
      global_enable = 0;
      global_disable_time = $realtime;
    end
  endtask

  task automatic check_identity();
    logic [31:0] data;
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_read(REG_PARAMS, data);
    if (int'(data[6:0]) != CHANNELS)
      bench_fail($sformatf("PARAMS gives %0d channels, the bench is built for %0d", data[6:0], CHANNELS));
    if (data[15:8] != 8'd64)
      bench_fail($sformatf("PARAMS gives %0d reorder slots", data[15:8]));
  endtask

  // rings, write-back words and buffers, spread over the whole 64-bit space
  function automatic longint unsigned high_bits(longint unsigned key, int low);
    longint unsigned spread = key * 64'h9E37_79B9_7F4A_7C15;
    return (spread >> low) << low;
  endfunction

  longint unsigned ring_offset[CHANNELS];

  function automatic longint unsigned ring_address(int c);
    return high_bits(64'(c) + 1, 36) | (64'h0000_0003_8000_0000 + 64'(c) * 64'h10_0000 + ring_offset[c]);
  endfunction

  function automatic longint unsigned wb_address_of(int c);
    return high_bits(64'(c) + 101, 36) | (64'h0000_0002_4000_0000 + 64'(c) * 64'h40);
  endfunction

  longint unsigned next_buffer = 64'h0000_0041_0000_0000;
  longint unsigned chain_end[CHANNELS];

  function automatic longint unsigned buffer_for(int c, int length, int offset);
    longint unsigned block = (next_buffer + 64'h1FF) & ~64'h1FF;
    longint unsigned address;
    int size = (length > 0 && length <= 16384) ? length : 64;
    if (offset == OFFSET_CHAIN) begin
      if (chain_end[c] == 0) begin
        chain_end[c] = block + 64'(range(1, 31));
        next_buffer = block + 64'h4_0000;
      end
      address = chain_end[c];
      chain_end[c] += 64'(size);
      return high_bits(64'(c) + 201, 40) | address;
    end
    if (offset == OFFSET_RANDOM)
      address = block + 64'(range(0, 511));
    else if (offset == OFFSET_LINE)
      address = block + 64'(32 * range(0, 15));
    else
      address = block + 64'(offset);
    next_buffer = address + 64'(size) + 64'(32 * range(1, 4));
    return high_bits(block, 40) | address;
  endfunction

  // traffic plans fed into the rings as space allows
  // Queues per channel are associative arrays: Verilator 5.046 applies queue methods to a copy
  // of the element when a fixed array's size is not a power of two (48 channels, for one).
  int plan_length[int][$];
  int plan_offset[int][$];
  bit channel_live[CHANNELS];
  int feed_batch = 16;
  real feed_interval_ns = 40.0;
  bit feeding = 0;

  function automatic void plan(int c, int length, int offset);
    plan_length[c].push_back(length);
    plan_offset[c].push_back(offset);
  endfunction

  function automatic bit plans_empty();
    for (int c = 0; c < CHANNELS; c++)
      if (plan_length[c].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic rdma_packet post_now(int c, int length, int offset);
    return post(c, buffer_for(c, length, offset), length);
  endfunction

  function automatic void ring_doorbell(int c);
    u_db.ring(c, posted[c] & 16'hFFFF);
  endfunction

  function automatic void feed_once();
    int count;
    rdma_packet packet;
    for (int c = 0; c < CHANNELS; c++) begin
      count = 0;
      if (plan_length[c].size() == 0 || !enabled[c] || !channel_live[c])
        continue;
      while (plan_length[c].size() > 0 && ring_space(c) > 0 && count < feed_batch) begin
        packet = post_now(c, plan_length[c].pop_front(), plan_offset[c].pop_front());
        if (packet.invalid)
          status_expected[ST_DESCRIPTOR] = 1;
        count++;
      end
      if (count > 0)
        ring_doorbell(c);
    end
  endfunction

  task automatic feeder();
    while (!plans_empty()) begin
      feed_once();
      #(feed_interval_ns);
    end
    feeding = 0;
  endtask

  task automatic start_feeder();
    if (!feeding) begin
      feeding = 1;
      fork
        feeder();
      join_none
    end
    #0;
  endtask

  task automatic wait_done(string what);
    phase = what;
    while (feeding || !plans_empty() || !all_done() || u_rx.busy() || !writebacks_done())
      #(100.0);
  endtask

  task automatic wait_channels_done(int first, int last, int skip);
    bit done;
    do begin
      #(100.0);
      done = 1;
      for (int c = first; c <= last; c++)
        if (c != skip && (plan_length[c].size() > 0 || !channel_done(c)))
          done = 0;
    end while (!done);
  endtask

  // channel setup
  task automatic setup_channel(int c, int log2, int credit_value);
    longint unsigned base = ring_address(c);
    longint unsigned wb = wb_address_of(c);
    logic [31:0] config_word;
    channel_live[c] = 0;
    if (enabled[c])
      reg_write(channel_reg(c, CH_CONFIG), 32'h0);
    reg_write(channel_reg(c, CH_RING_BASE_LO), base[31:0] | 32'(range(0, 15)));
    reg_write(channel_reg(c, CH_RING_BASE_HI), base[63:32]);
    reg_write(channel_reg(c, CH_WB_ADDR_LO), wb[31:0] | 32'(range(0, 3)));
    reg_write(channel_reg(c, CH_WB_ADDR_HI), wb[63:32]);
    configure_model(c, log2);
    set_credit(c, credit_value);
    config_word = '0;
    config_word[31] = 1;
    config_word[22:16] = 7'(credit_value);
    config_word[3:0] = 4'(log2);
    reg_write(channel_reg(c, CH_CONFIG), config_word);
    channel_live[c] = 1;
  endtask

  function automatic void configure_model(int c, int log2);
    configure(c, ring_address(c), log2, wb_address_of(c));
    chain_end[c] = 0;
  endfunction

  // end of run checks
  task automatic check_channel(int c);
    logic [31:0] data;
    int head = limit(c) & 16'hFFFF;
    bit stopped = descriptor_failed[c] || stop_index[c] < posted[c];
    reg_expect(channel_reg(c, CH_PRODUCER), 32'h0000_FFFF, posted[c] & 16'hFFFF, $sformatf("PRODUCER of channel %0d", c));
    reg_read(channel_reg(c, CH_INDICES), data);
    if (int'(data[31:16]) != head)
      bench_fail($sformatf("INDICES of channel %0d: head %0d, expected %0d", c, data[31:16], head));
    if (!stopped && !config_disabled[c] && int'(data[15:0]) != (posted[c] & 16'hFFFF))
      bench_fail($sformatf("INDICES of channel %0d: fetch index %0d, expected %0d", c, data[15:0], posted[c] & 16'hFFFF));
    reg_expect(channel_reg(c, CH_CHANNEL_STATUS), 32'h1, {31'h0, stopped}, $sformatf("CHANNEL_STATUS of channel %0d", c));
    if (limit(c) > 0 && wb_last[c] != head)
      bench_fail($sformatf("last head written back for channel %0d is %0d, expected %0d", c, wb_last[c], head));
  endtask

  task automatic check_globals(int sent, int dropped);
    reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS");
    reg_expect(REG_CPL_ERRORS, '1, cpl_errors_expected, "CPL_ERRORS");
    reg_expect(REG_SENT_PACKETS, '1, sent, "SENT_PACKETS");
    reg_expect(REG_DROPPED_PACKETS, '1, dropped, "DROPPED_PACKETS");
  endtask

  // every stopped channel, and a spread of the others
  task automatic check_some_channels(int count);
    int active[$];
    int step;
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c] && posted[c] > 0) begin
        if (descriptor_failed[c] || stop_index[c] < posted[c])
          check_channel(c);
        else
          active.push_back(c);
      end
    step = (active.size() + count - 1) / count;
    for (int i = 0; i < active.size(); i += (step > 0) ? step : 1)
      check_channel(active[i]);
  endtask

  function automatic int mixed_length();
    int pick = range(0, 99);
    if (pick < 25)
      return range(1, 64);
    if (pick < 50)
      return range(65, 600);
    if (pick < 72)
      return range(601, 2048);
    if (pick < 80)
      return 1500;
    if (pick < 92)
      return range(2049, 4096);
    return range(4097, 16384);
  endfunction

  function automatic int mixed_offset();
    int pick = range(0, 3);
    if (pick == 0)
      return 0;
    if (pick == 1)
      return OFFSET_LINE;
    return OFFSET_RANDOM;
  endfunction

  function automatic void print_line_rate(string figure);
    real rate;
    if (u_rx.eligible_cycles == 0)
      bench_fail($sformatf("%s: no cycle held a full burst", figure));
    // rounded down, so that a single missed cycle in a long run still reads below 100
    rate = real'($floor(10000.0 * real'(u_rx.beats) / real'(u_rx.eligible_cycles))) / 100.0;
    $display("FIGURE %s %0.2f", figure, rate);
    $display("%s: %0d beats in %0d cycles that held a full burst (%0d missed), %0d cycles with ilk_ready, first beat at least %0.1f ns after its burst filled",
             figure, u_rx.beats, u_rx.eligible_cycles, u_rx.misses, u_rx.ready_cycles, u_rx.fill_latency_min);
    if (u_rx.reread_cycles > 0)
      $display("%s: %0d cycles without a beat held only bursts with a block read again before they were sent, not counted",
               figure, u_rx.reread_cycles);
  endfunction

  function automatic void start_measure();
    u_rx.clear_statistics();
    u_rx.measure = 1;
    u_pcie.rc_valid_cycles = 0;
    u_pcie.rc_accepted = 0;
    u_pcie.measure = 1;
  endfunction

  function automatic void stop_measure();
    u_rx.measure = 0;
    u_rx.settle();
    u_pcie.measure = 0;
  endfunction

  // start of every run
  task automatic power_on();
    phase = "power-on";
    rst_core_n = 0;
    rst_ilk_n = 0;
    rst_cfg_n = 0;

    // The block's assertions are held off while every domain is in reset, because the unit reset
    // registers carry their power-up value into the first clk_core edge.
    $assertoff;

    // test pins swing while every domain is held in reset and are back at 0 before any release
    #(5.0);
    scan_mode = 1;
    scan_en = 1;
    scan_in = '1;
    #(20.0);
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #(35.0);
    $asserton;
    rst_cfg_n = 1;
    #(7.3);
    rst_core_n = 1;
    #(4.9);
    rst_ilk_n = 1;
    repeat (4) @(posedge clk_cfg);
    check_identity();
  endtask

  // A reseeded round fails on a missed cycle, since a figure rounded to 100.00 can hide one.
  function automatic void round_check(string figure);
    if (u_rx.beats < u_rx.eligible_cycles)
      bench_fail($sformatf("%s: %0d beats in %0d cycles that held a full burst", figure, u_rx.beats, u_rx.eligible_cycles));
  endfunction

  // workload
  task automatic test_workload();
    workload_round("ilk_line_rate_pct", "rc_accept_pct");
    foreach (rounds[i]) begin
      void'($urandom(rounds[i]));
      workload_round($sformatf("workload_seed%0d_line_rate_pct", rounds[i]), $sformatf("workload_seed%0d_rc_accept_pct", rounds[i]));
      round_check($sformatf("workload_seed%0d_line_rate_pct", rounds[i]));
    end
  endtask

  task automatic workload_round(string figure, string accept_figure);
    int packets_per_channel = 10;
    phase = "workload";
    ilk_ready_pct = 96;
    rq_ready_pct = 92;
    latency_min_ns = 40;
    latency_max_ns = 350;
    combine_pct = 60;
    rc_gap_pct = 2;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < packets_per_channel; i++)
        plan(c, mixed_length(), mixed_offset());

    // a later round's packets wait until their channel has been set up again
    for (int c = 0; c < CHANNELS; c++)
      channel_live[c] = 0;
    start_measure();
    set_control(1);
    start_feeder();
    for (int c = 0; c < CHANNELS; c++)
      setup_channel(c, range(2, 6), (c % 4 == 0) ? range(1, 4) : range(8, 64));
    wait_done("workload");
    stop_measure();
    print_line_rate(figure);
    if (u_pcie.rc_valid_cycles == 0)
      bench_fail("no completion beat offered");
    $display("FIGURE %s %0.2f", accept_figure, 100.0 * real'(u_pcie.rc_accepted) / real'(u_pcie.rc_valid_cycles));
    $display("workload: %0d packets, %0d bursts, %0d data reads, %0d descriptor reads, %0d write-backs, at most %0d reads outstanding",
             u_rx.packet_count, u_rx.bursts, u_pcie.data_reads, u_pcie.descriptor_reads, u_pcie.writebacks, u_pcie.max_data_outstanding);
    check_some_channels(8);
    check_globals(received_packets, 0);
  endtask

  // one channel at line rate
  task automatic test_single();
    int c = 37;
    phase = "single";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 85;
    rc_gap_pct = 0;
    u_xon.level = '0;
    u_xon.level[c] = 1;
    for (int i = 0; i < 3; i++)
      plan(c, 16384, 0);
    for (int i = 0; i < 3; i++)
      plan(c, 16384, 2);
    set_control(1);
    setup_channel(c, 4, 64);
    start_measure();
    start_feeder();
    wait_done("single");
    stop_measure();
    print_line_rate("single_line_rate_pct");
    if (u_rx.beats < u_rx.eligible_cycles)
      bench_fail($sformatf("single channel missed the line rate: %0d beats in %0d cycles that held a full burst",
                           u_rx.beats, u_rx.eligible_cycles));

    // a receiver that stalls at random still gets a beat in every ready cycle
    phase = "single-stalls";
    ilk_ready_pct = 70;
    for (int i = 0; i < 2; i++)
      plan(c, 16384, 4 * i);
    start_measure();
    start_feeder();
    wait_done("single with stalls");
    stop_measure();
    if (u_rx.beats < u_rx.eligible_cycles)
      bench_fail($sformatf("single channel with receiver stalls missed the line rate: %0d beats in %0d ready cycles that held a full burst",
                           u_rx.beats, u_rx.eligible_cycles));

    // a burst filled while ilk_ready is low is offered in the first cycle that ilk_ready is high
    phase = "single-ready-rise";
    for (int round = 0; round < 4; round++) begin
      ilk_ready_pct = 0;
      plan(c, 256 + 384 * round, 0);
      start_feeder();
      #(1500.0 + 7.3 * round);
      start_measure();
      ilk_ready_pct = 100;
      wait_done("single ready rise");
      stop_measure();
      if (u_rx.eligible_cycles == 0 || u_rx.beats < u_rx.eligible_cycles)
        bench_fail($sformatf("single channel after a long receiver stall: %0d beats in %0d ready cycles that held a full burst",
                             u_rx.beats, u_rx.eligible_cycles));
    end
    check_channel(c);
    check_globals(received_packets, 0);
    test_short();
  endtask

  // misaligned buffers, on the run's own draw, then on each seed of the sweep and each added round
  // A round that misses the line rate is counted and the sweep goes on, so that every seed
  // prints its figure.
  int misaligned_misses = 0;

  task automatic test_misaligned();
    misaligned_round("misaligned_line_rate_pct");
    for (int seed = 1; seed <= seeds; seed++) begin
      void'($urandom(seed));
      misaligned_round($sformatf("misaligned_seed%0d_line_rate_pct", seed));
    end
    foreach (rounds[i]) begin
      void'($urandom(rounds[i]));
      misaligned_round($sformatf("misaligned_seed%0d_line_rate_pct", rounds[i]));
    end
    if (misaligned_misses > 0)
      bench_fail($sformatf("misaligned traffic missed the line rate in %0d of %0d rounds", misaligned_misses,
                           seeds + rounds.size() + 1));
  endtask

  task automatic misaligned_round(string figure);
    int lengths[4] = '{40, 64, 1500, 16384};
    int shifts[2] = '{2, 28};
    int c;
    phase = "misaligned";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 60;
    rc_gap_pct = 0;
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 2; s++) begin
        c = 2 * l + s;
        for (int i = 0; i < ((lengths[l] > 2000) ? 1 : 4); i++)
          plan(c, lengths[l], 32 * range(0, 15) + shifts[s]);
      end
    for (int i = 0; i < 48; i++)
      plan(8, range(1, 48), OFFSET_CHAIN);
    for (int i = 0; i < 24; i++)
      plan(9, 48, 0);
    for (int i = 0; i < 32; i++) begin
      plan(10, 34, 32 * range(0, 14) + 31);
      plan(11, 34, 32 * range(0, 14) + 31);
    end
    plan(12, 16384, 32 * range(0, 15) + 5);
    plan(13, 16384, 32 * range(0, 15) + 13);
    plan(14, 9000, 32 * range(0, 15) + 19);
    set_control(1);
    for (int i = 0; i <= 14; i++)
      setup_channel(i, 5, (i >= 12) ? 64 : 8);
    start_measure();
    start_feeder();
    wait_done("misaligned");
    stop_measure();
    print_line_rate(figure);
    if (u_rx.beats < u_rx.eligible_cycles)
      misaligned_misses++;
    check_some_channels(8);
    check_globals(received_packets, 0);
  endtask

  // back-to-back small packets at line and block edges, sent once their data has arrived
  int short_misses = 0;

  task automatic wait_reads_settled();
    int reads;
    do begin
      reads = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads || u_pcie.outstanding.size() != 0);
  endtask

  task automatic short_part(int channels[], int offsets[], string figure);
    int lengths[5] = '{1, 32, 34, 64, 96};
    phase = figure;
    foreach (channels[i]) begin
      u_xon.level[channels[i]] = 0;
      setup_channel(channels[i], 6, 64);
    end
    foreach (offsets[o])
      for (int l = 0; l < 5; l++)
        foreach (channels[i])
          void'(post_now(channels[i], lengths[(l + i) % 5], offsets[o]));
    foreach (channels[i])
      ring_doorbell(channels[i]);

    // every packet is read ahead while its channel is XOFF
    wait_reads_settled();
    start_measure();
    foreach (channels[i])
      u_xon.level[channels[i]] = 1;
    wait_done(figure);
    stop_measure();
    print_line_rate(figure);
    if (u_rx.beats < u_rx.eligible_cycles)
      short_misses++;
  endtask

  task automatic test_short();
    int one[] = '{40};
    int two[] = '{41, 42};
    int offsets_one[] = '{0, 2, 31, 250, 255, 482, 510};
    int offsets_two[] = '{0, 31, 255, 482};
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    short_part(one, offsets_one, "short_line_rate_pct");
    short_part(two, offsets_two, "short2_line_rate_pct");
    u_xon.level = '1;
    check_channel(40);
    check_channel(41);
    check_channel(42);
    check_globals(received_packets, 0);
    if (short_misses > 0)
      bench_fail($sformatf("back-to-back short packets missed the line rate in %0d of 2 parts", short_misses));
  endtask

  // XOFF channels that hold every slot they may take, and an XON channel whose first burst needs
  // two new slots
  task automatic test_xoff_slots();
    int xoff_channels = 4;
    int xoff_packets = 16;
    int x = 30;
    real release_ns = 15000.0;
    real allowance_ns;
    real doorbell_time;
    real deadline;
    longint first_beat_cycles = 0;
    longint missed = 0;
    real rate;
    int reads_before = u_pcie.data_reads;
    longint doorbells_before;
    longint beats_before = u_rx.channel_beats[x];
    phase = "xoff-slots-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    descriptor_latency_max_ns = 200;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;
    for (int c = 0; c < xoff_channels; c++) begin
      u_xon.level[c] = 0;
      setup_channel(c, 5, 64);
      for (int i = 0; i < xoff_packets; i++)
        void'(post_now(c, 512, 0));
      ring_doorbell(c);
    end
    setup_channel(x, 4, 64);
    wait_reads_settled();
    // XOFF channels read only while four slots are free, so they stop at 61 of the 64
    if (u_pcie.data_reads - reads_before != 61)
      bench_fail($sformatf("XOFF channels took %0d slots, expected 61", u_pcie.data_reads - reads_before));

    // The first read of each packet ends at its block, and the first burst runs 64 bytes into
    // the next block.
    phase = "xoff-slots";
    for (int i = 0; i < 4; i++)
      void'(post_now(x, 1500, 12'h140));
    doorbells_before = u_db.accepted;
    ring_doorbell(x);
    while (u_db.accepted == doorbells_before)
      @(posedge clk_core);
    doorbell_time = $realtime;

    // The first burst could be held after the descriptor read, the data reads and the fill time
    // at their longest, plus 100 ns for the ring, prefetch and issuer stages and the beats of
    // two completions.
    allowance_ns = real'(descriptor_latency_max_ns + latency_max_ns) + FILL_NS + 100.0;
    deadline = doorbell_time + allowance_ns;
    fork
      begin
        #(release_ns - ($realtime - doorbell_time));
        for (int c = 0; c < xoff_channels; c++)
          u_xon.level[c] = 1;
      end
    join_none
    while (u_rx.channel_beats[x] == beats_before) begin
      @(posedge clk_ilk);
      first_beat_cycles++;
      if ($realtime > deadline && ilk_ready && !(ilk_valid && int'(ilk_channel) == x))
        missed++;
    end
    start_measure();
    wait_done("xoff slots released");
    stop_measure();
    rate = real'($floor(10000.0 * real'(u_rx.beats) / real'(u_rx.eligible_cycles + missed))) / 100.0;
    $display("FIGURE xoff_line_rate_pct %0.2f", rate);
    $display("FIGURE xoff_first_beat_cycles %0d", first_beat_cycles);
    $display("xoff_slots: first beat of channel %0d %0d clk_ilk cycles after its doorbell, %0d ready cycles missed after the %0.0f ns allowance, then %0d beats in %0d cycles that held a full burst",
             x, first_beat_cycles, missed, allowance_ns, u_rx.beats, u_rx.eligible_cycles);
    check_some_channels(8);
    check_channel(x);
    check_globals(received_packets, 0);
    if (u_rx.beats < u_rx.eligible_cycles + missed)
      bench_fail($sformatf("XON channel %0d stalled behind XOFF channels holding the slots: %0d beats in %0d cycles",
                           x, u_rx.beats, u_rx.eligible_cycles + missed));
  endtask

  // Channels read ahead while XON, with completions held back, and go XOFF before their first
  // burst. The last three slots are left to reserve reads, so the XON channel's first burst,
  // which needs two new slots, must go out within the allowance.
  task automatic test_xoff_pinned();
    int pinned_channels[4] = '{8, 9, 10, 11};
    int pinned_packets[4] = '{16, 16, 16, 15};
    int x = 31;
    real release_ns = 6000.0;
    real doorbell_time;
    real allowance_ns;
    real first_beat_time = 0.0;
    longint first_beat_cycles = 0;
    longint xon_cycles = -1;
    int reads_before;
    int reads;
    longint doorbells_before;
    longint beats_before;
    longint pinned_beats;
    longint pinned_beats_before = 0;
    rdma_packet packet;
    phase = "xoff-pinned-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    descriptor_latency_max_ns = 200;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;
    foreach (pinned_channels[i])
      setup_channel(pinned_channels[i], 5, 64);
    setup_channel(x, 4, 64);
    foreach (pinned_channels[i])
      pinned_beats_before += u_rx.channel_beats[pinned_channels[i]];
    reads_before = u_pcie.data_reads;
    foreach (pinned_channels[i]) begin
      for (int k = 0; k < pinned_packets[i]; k++) begin
        packet = post_now(pinned_channels[i], 512, 0);
        u_pcie.delay_block(packet.address & ~64'h1FF, 4000);
      end
      ring_doorbell(pinned_channels[i]);
    end
    do begin
      reads = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads);
    $display("xoff_pinned: the pinning channels took %0d slots", u_pcie.data_reads - reads_before);
    pinned_beats = 0;
    foreach (pinned_channels[i])
      pinned_beats += u_rx.channel_beats[pinned_channels[i]];
    if (pinned_beats != pinned_beats_before)
      bench_fail($sformatf("a pinning channel sent %0d beats before it went XOFF", pinned_beats - pinned_beats_before));
    foreach (pinned_channels[i])
      u_xon.level[pinned_channels[i]] = 0;

    phase = "xoff-pinned";
    #(200.0);
    beats_before = u_rx.channel_beats[x];
    for (int i = 0; i < 4; i++)
      void'(post_now(x, 1500, 12'h140));
    doorbells_before = u_db.accepted;
    ring_doorbell(x);
    while (u_db.accepted == doorbells_before)
      @(posedge clk_core);
    doorbell_time = $realtime;
    fork
      begin
        #(release_ns);
        if (u_rx.channel_beats[x] == beats_before)
          xon_cycles = first_beat_cycles;
        foreach (pinned_channels[i])
          u_xon.level[pinned_channels[i]] = 1;
      end
    join_none
    allowance_ns = real'(descriptor_latency_max_ns + latency_max_ns) + FILL_NS + 100.0;
    while (u_rx.channel_beats[x] == beats_before) begin
      @(posedge clk_ilk);
      first_beat_cycles++;
    end
    first_beat_time = $realtime - doorbell_time;
    wait_done("xoff pinned slots released");
    $display("FIGURE xoff_pinned_first_beat_cycles %0d", first_beat_cycles);
    if (xon_cycles < 0)
      $display("xoff_pinned: first beat of channel %0d %0d clk_ilk cycles after its doorbell, before the pinning channels turned XON",
               x, first_beat_cycles);
    else
      $display("xoff_pinned: first beat of channel %0d %0d clk_ilk cycles after its doorbell and %0d after the pinning channels turned XON %0.0f ns after it",
               x, first_beat_cycles, first_beat_cycles - xon_cycles, release_ns);
    foreach (pinned_channels[i])
      check_channel(pinned_channels[i]);
    check_channel(x);
    check_globals(received_packets, 0);
    if (first_beat_time > allowance_ns)
      bench_fail($sformatf("XON channel %0d waited %0.0f ns for its first beat behind XOFF channels, allowance %0.0f ns",
                           x, first_beat_time, allowance_ns));
  endtask

  // Four XOFF channels hold 61 slots and an XON channel goes XOFF after its reads. Its second
  // read is read-ahead for packets at offset 0 and needed by its first burst at 0x140. An XON channel's
  // single-block packet must then be read and sent within the allowance, with every data
  // completion 4 us after its request.
  task automatic test_xon_after_xoff_reads(int late_offset);
    int x = 0;
    int late = 1;
    int xoff_first = 2;
    int xoff_last = 5;
    real data_ns = 4000.0;
    real release_ns = 20000.0;
    real allowance_ns;
    real doorbell_time;
    real first_beat_time = -1.0;
    int reads_before;
    int reads;
    int late_reads;
    longint doorbells_before;
    longint beats_before;
    bit released = 0;
    rdma_packet packet;
    phase = "xon-after-xoff-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 60;
    descriptor_latency_max_ns = 60;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;
    for (int c = x; c <= xoff_last; c++)
      setup_channel(c, 4, 64);
    reads_before = u_pcie.data_reads;
    for (int c = xoff_first; c <= xoff_last; c++) begin
      u_xon.level[c] = 0;
      for (int k = 0; k < 2; k++) begin
        packet = post_now(c, 16384, 0);
        for (int b = 0; b < 32; b++)
          u_pcie.delay_block(packet.address + 64'(b) * 64'h200, int'(data_ns) - 50);
      end
      ring_doorbell(c);
    end
    do begin
      reads = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads);
    if (u_pcie.data_reads - reads_before != 61)
      bench_fail($sformatf("XOFF channels took %0d slots, expected 61", u_pcie.data_reads - reads_before));

    reads_before = u_pcie.data_reads;
    for (int k = 0; k < 2; k++) begin
      packet = post_now(late, 16384 - late_offset, late_offset);
      for (int b = 0; b < 32; b++)
        u_pcie.delay_block((packet.address & ~64'h1FF) + 64'(b) * 64'h200, int'(data_ns) - 50);
    end
    ring_doorbell(late);
    do begin
      reads = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads);
    late_reads = u_pcie.data_reads - reads_before;
    u_xon.level[late] = 0;

    phase = "xon-after-xoff";
    #(8000.0);
    beats_before = u_rx.channel_beats[x];
    packet = post_now(x, 64, 0);
    u_pcie.delay_block(packet.address, int'(data_ns) - 50);
    doorbells_before = u_db.accepted;
    ring_doorbell(x);
    while (u_db.accepted == doorbells_before)
      @(posedge clk_core);
    doorbell_time = $realtime;
    allowance_ns = real'(descriptor_latency_max_ns) + data_ns + FILL_NS + 100.0;
    while (u_rx.channel_beats[x] == beats_before) begin
      @(posedge clk_ilk);
      if (!released && $realtime - doorbell_time > release_ns) begin
        released = 1;
        u_xon.level = '1;
      end
    end
    first_beat_time = $realtime - doorbell_time;
    u_xon.level = '1;
    wait_done("xon after xoff reads released");
    $display("FIGURE xon_after_xoff_%0h_first_beat_ns %0.0f", late_offset, first_beat_time);
    $display("xon_after_xoff: channel %0d took %0d slots for packets at offset %0h before it went XOFF, first beat of channel %0d %0.0f ns after its doorbell, allowance %0.0f ns",
             late, late_reads, late_offset, x, first_beat_time, allowance_ns);
    if (released)
      $display("xon_after_xoff: the other channels turned XON %0.0f ns after the doorbell, before that first beat", release_ns);
    for (int c = x; c <= xoff_last; c++)
      check_channel(c);
    check_globals(received_packets, 0);
    if (first_beat_time > allowance_ns)
      bench_fail($sformatf("XON channel %0d waited %0.0f ns for its first beat behind channels that went XOFF, allowance %0.0f ns",
                           x, first_beat_time, allowance_ns));
  endtask

  // Four XOFF channels hold 61 slots. Two XON channels each take a reserve slot for the second
  // block of a 2,048-byte packet, after its first two bursts, and go XOFF as that read leaves, so
  // each holds one head slot in the middle of its packet. An XON channel's 64-byte packet must
  // then be read and sent within the allowance while the six stay XOFF.
  task automatic test_xon_behind_reserve_heads();
    int x = 0;
    int held_first = 1;
    int held_last = 2;
    int xoff_first = 3;
    int xoff_last = 6;
    int xoff_bytes[4] = '{8192, 8192, 8192, 6656};
    real xoff_ns = 2000.0;
    real first_block_ns = 300.0;
    real data_ns = 4000.0;
    real wait_ns = 6000.0;
    real release_ns = 20000.0;
    real allowance_ns;
    real doorbell_time;
    real start_time;
    real first_beat_time;
    int reads_before;
    int reads;
    int rereads_before;
    longint doorbells_before;
    longint beats_before;
    longint unsigned second_block[2];
    bit [1:0] gone;
    bit released = 0;
    rdma_packet packet;
    phase = "reserve-heads-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 60;
    descriptor_latency_max_ns = 60;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;
    for (int c = x; c <= xoff_last; c++)
      setup_channel(c, 4, 64);
    reads_before = u_pcie.data_reads;
    for (int c = xoff_first; c <= xoff_last; c++) begin
      u_xon.level[c] = 0;
      packet = post_now(c, xoff_bytes[c - xoff_first], 0);
      for (int b = 0; b < xoff_bytes[c - xoff_first] / 512; b++)
        u_pcie.delay_block(packet.address + 64'(b) * 64'h200, int'(xoff_ns) - 50);
      ring_doorbell(c);
    end
    do begin
      reads = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads);
    if (u_pcie.data_reads - reads_before != 61)
      bench_fail($sformatf("XOFF channels took %0d slots, expected 61", u_pcie.data_reads - reads_before));

    // first blocks in 300 ns, second blocks in 4 us; XOFF once the second block's read is taken
    phase = "reserve-heads";
    rereads_before = rereads;
    for (int c = held_first; c <= held_last; c++) begin
      packet = post_now(c, 2048, 0);
      u_pcie.delay_block(packet.address, int'(first_block_ns) - 50);
      second_block[c - held_first] = packet.address + 64'h200;
      u_pcie.delay_block(second_block[c - held_first], int'(data_ns) - 50);
    end
    for (int c = held_first; c <= held_last; c++)
      ring_doorbell(c);
    gone = '0;
    start_time = $realtime;
    while (gone != 2'b11 && $realtime - start_time < 20000.0) begin
      @(posedge clk_core);
      foreach (u_pcie.outstanding[i])
        for (int k = 0; k < 2; k++)
          if (!gone[k] && u_pcie.t_address[u_pcie.outstanding[i]] == second_block[k]) begin
            u_xon.level[held_first + k] = 0;
            gone[k] = 1;
          end
    end
    if (gone != 2'b11)
      bench_fail($sformatf("the second blocks of channels %0d and %0d were not read (%b)", held_first, held_last, gone));

    #(wait_ns);
    beats_before = u_rx.channel_beats[x];
    packet = post_now(x, 64, 0);
    u_pcie.delay_block(packet.address, int'(data_ns) - 50);
    doorbells_before = u_db.accepted;
    ring_doorbell(x);
    while (u_db.accepted == doorbells_before)
      @(posedge clk_core);
    doorbell_time = $realtime;
    allowance_ns = real'(descriptor_latency_max_ns) + data_ns + FILL_NS + 100.0;
    while (u_rx.channel_beats[x] == beats_before) begin
      @(posedge clk_ilk);
      if (!released && $realtime - doorbell_time > release_ns) begin
        released = 1;
        u_xon.level = '1;
      end
    end
    first_beat_time = $realtime - doorbell_time;
    u_xon.level = '1;
    wait_done("reserve heads released");
    $display("FIGURE reserve_heads_first_beat_ns %0.0f", first_beat_time);
    $display("reserve_heads: first beat of channel %0d %0.0f ns after its doorbell, allowance %0.0f ns, %0d blocks read again",
             x, first_beat_time, allowance_ns, rereads - rereads_before);
    if (released)
      $display("reserve_heads: channels %0d to %0d turned XON %0.0f ns after the doorbell, before that first beat",
               held_first, xoff_last, release_ns);
    for (int c = x; c <= xoff_last; c++)
      check_channel(c);
    check_globals(received_packets, 0);
    if (first_beat_time > allowance_ns)
      bench_fail($sformatf("XON channel %0d waited %0.0f ns for its first beat behind head slots of XOFF channels, allowance %0.0f ns",
                           x, first_beat_time, allowance_ns));
  endtask

  // completion order and slot reuse
  task automatic test_reorder();
    int x = 20;
    rdma_packet packet;
    phase = "reorder-64";
    ilk_ready_pct = 90;
    rq_ready_pct = 95;
    latency_min_ns = 20;
    latency_max_ns = 400;
    rcb_bytes = 64;
    combine_pct = 0;
    rc_gap_pct = 0;
    reverse_order = 1;
    set_control(1);
    for (int c = 0; c < 12; c++) begin
      setup_channel(c, 4, (c < 6) ? 64 : 4);
      for (int i = 0; i < 5; i++)
        plan(c, range(200, 3000), OFFSET_RANDOM);
    end
    start_feeder();
    wait_done("reorder at 64");

    phase = "reorder-128";
    rcb_bytes = 128;
    reverse_order = 0;
    for (int c = 0; c < 12; c++)
      for (int i = 0; i < 5; i++)
        plan(c, range(1, 3000), OFFSET_RANDOM);
    start_feeder();
    wait_done("reorder at 128");

    // the first slot of the long packet must survive until its last byte is read
    phase = "slot-reuse";
    rcb_bytes = 0;
    combine_pct = 30;
    ilk_ready_pct = 100;
    setup_channel(x, 3, 1);
    packet = post_now(x, 5000, 240);
    u_pcie.delay_block(packet.address + 512, 3000);
    for (int c = 0; c < 12; c++)
      for (int i = 0; i < 12; i++)
        plan(c, range(300, 1500), OFFSET_RANDOM);
    ring_doorbell(x);
    while (u_rx.open_packet[x] == null || u_rx.open_offset[x] < 256)
      @(posedge clk_ilk);
    u_xon.level[x] = 0;
    start_feeder();
    #(6000.0);
    u_xon.level[x] = 1;
    wait_done("slot reuse");
    check_some_channels(6);
    check_channel(x);
    check_globals(received_packets, 0);
  endtask

  // credits and the reserve slot
  task automatic test_credit();
    int y = CHANNELS - 1;
    int z = CHANNELS - 14;
    int pinned = (CHANNELS - 1 < 62) ? CHANNELS - 1 : 62;
    int doubled = 62 - pinned;
    bit found;
    int reads_before;
    rdma_packet packet;
    longint unsigned second_block;
    longint pinned_beats;
    longint pinned_beats_before;
    phase = "credit-64";
    ilk_ready_pct = 95;
    rq_ready_pct = 95;
    latency_min_ns = 40;
    latency_max_ns = 300;
    combine_pct = 40;
    set_control(1);
    for (int c = 0; c < CHANNELS; c++) begin
      plan(c, 1500, (c % 2 == 0) ? 12'h040 : 12'h140);
      plan(c, 1500, (c % 2 == 0) ? 12'h140 : 12'h040);
    end
    start_feeder();
    for (int c = 0; c < CHANNELS; c++)
      setup_channel(c, 3, 1);
    wait_done("64 channels at credit 1");

    phase = "credit-one";
    plan(z, 1024, 128);
    plan(z, 1024, 128);
    plan(z, 600, 12'h140);
    start_feeder();
    wait_done("one channel at credit 1");

    // Channels pin 62 slots, so the second read of the XON channel takes the last, reserve, slot.
    // Below 63 channels the first few pin two slots each at credit 2. XOFF channels stop reading
    // while fewer than four slots are free, so the slots are taken while XON, with completions
    // held back, and the channels go XOFF before the first completion arrives.
    phase = "credit-reserve";
    u_xon.level = '1;
    for (int c = 0; c < doubled; c++) begin
      set_credit(c, 2);
      reg_write(channel_reg(c, CH_CONFIG), {1'b1, 8'h0, 7'd2, 12'h0, 4'd3});
    end
    reads_before = u_pcie.data_reads;
    pinned_beats_before = 0;
    for (int c = 0; c < pinned; c++)
      pinned_beats_before += u_rx.channel_beats[c];
    for (int c = 0; c < pinned; c++) begin
      packet = post_now(c, 1500, 12'h040);
      for (int b = 0; b < 3; b++)
        u_pcie.delay_block((packet.address & ~64'h1FF) + 64'(b) * 64'h200, 4000);
      ring_doorbell(c);
    end
    while (u_pcie.data_reads < reads_before + 62)
      #(10.0);
    pinned_beats = 0;
    for (int c = 0; c < pinned; c++)
      pinned_beats += u_rx.channel_beats[c];
    if (pinned_beats != pinned_beats_before)
      bench_fail($sformatf("a pinning channel sent %0d beats before it went XOFF, %0d reads",
                           pinned_beats - pinned_beats_before, u_pcie.data_reads - reads_before));
    u_xon.level = '0;
    u_xon.level[y] = 1;
    #(500.0);
    packet = post_now(y, 1500, 12'h140);
    second_block = (packet.address & ~64'h1FF) + 64'h200;
    u_pcie.delay_block(second_block, 2000);
    ring_doorbell(y);
    found = 0;
    while (!found) begin
      @(posedge clk_core);
      foreach (u_pcie.outstanding[i])
        if (u_pcie.t_address[u_pcie.outstanding[i]] == second_block)
          found = 1;
    end
    u_xon.level[y] = 0;
    #(3000.0);
    u_xon.level = '1;
    wait_done("reserve slot given back");
    for (int c = 0; c < doubled; c++) begin
      reg_write(channel_reg(c, CH_CONFIG), {1'b1, 8'h0, 7'd1, 12'h0, 4'd3});
      set_credit(c, 1);
    end
    $display("credit: %0d blocks read again", rereads);
    if (rereads == 0)
      bench_fail($sformatf("the reserve slot of XOFF channel %0d was not given back and read again", y));

    // one channel goes XOFF with a read in flight while all run at credit 1
    phase = "credit-xoff";
    for (int c = 0; c < CHANNELS; c++)
      if (c != y)
        plan(c, 1500, OFFSET_RANDOM);
    plan(y, 3000, 12'h140);
    plan(y, 1500, OFFSET_RANDOM);
    start_feeder();
    found = 0;
    while (!found) begin
      @(posedge clk_core);
      foreach (u_pcie.outstanding[i])
        if (!u_pcie.t_descriptor[u_pcie.outstanding[i]] && u_pcie.t_channel[u_pcie.outstanding[i]] == y)
          found = 1;
    end
    u_xon.level[y] = 0;
    wait_channels_done(0, CHANNELS - 1, y);
    u_xon.level[y] = 1;
    wait_done("credit with one XOFF channel");
    check_some_channels(8);
    check_channel(y);
    check_globals(received_packets, 0);

    // every channel stopped by a descriptor error, then enabled again from idle
    phase = "credit-restart";
    reads_before = u_pcie.descriptor_reads;
    for (int c = 0; c < CHANNELS; c++) begin
      void'(post_now(c, (c % 2 == 0) ? 0 : 16385, OFFSET_RANDOM));
      ring_doorbell(c);
    end
    status_expected[ST_DESCRIPTOR] = 1;
    wait_done("descriptor error on every channel");
    while (u_pcie.descriptor_reads < reads_before + CHANNELS || descriptor_outstanding > 0)
      #(10.0);
    #(300.0);
    for (int c = 0; c < CHANNELS; c += 7)
      check_channel(c);
    for (int c = 0; c < CHANNELS; c++) begin
      channel_live[c] = 0;
      reg_write(channel_reg(c, CH_CONFIG), 32'h0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      configure_model(c, 3);
      set_credit(c, 2);
      reg_write(channel_reg(c, CH_CONFIG), {1'b1, 8'h0, 7'd2, 12'h0, 4'd3});
      channel_live[c] = 1;
      plan(c, range(1, 400), OFFSET_RANDOM);
    end
    start_feeder();
    wait_done("every channel enabled again");
    check_some_channels(8);
    check_globals(received_packets, 0);
    test_xoff_slots();
    test_xoff_pinned();
    test_xon_after_xoff_reads(0);
    test_xon_after_xoff_reads(12'h140);
    test_xon_behind_reserve_heads();
  endtask

  // every channel of the set has its share of the first reads
  task automatic check_read_spread(int channels[], int first_reads, int least);
    int reads[int];
    string counts = "";
    foreach (channels[i])
      reads[channels[i]] = 0;
    for (int r = 0; r < first_reads && r < u_pcie.read_channels.size(); r++)
      if (reads.exists(u_pcie.read_channels[r]))
        reads[u_pcie.read_channels[r]]++;
    foreach (channels[i])
      counts = {counts, $sformatf(" %0d:%0d", channels[i], reads[channels[i]])};
    $display("first %0d data reads by channel:%s", first_reads, counts);
    foreach (channels[i])
      if (reads[channels[i]] < least)
        bench_fail($sformatf("channel %0d had %0d of the first %0d data reads, fewer than %0d", channels[i], reads[channels[i]], first_reads, least));
  endtask

  // descriptor fetch, doorbells and ring wrap
  task automatic test_descriptors();
    int order_channels[] = '{0, 1, 2, 3, 4, 5, 12, 29};
    longint start_cycle;
    longint accepted_before;
    logic [31:0] data;
    int producer_seen = 0;
    int credit;
    phase = "descriptors-burst";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 20;
    latency_max_ns = 200;
    rc_gap_pct = 0;
    set_control(0);
    for (int c = 0; c < CHANNELS; c++) begin
      setup_channel(c, 3, 8);
      for (int i = 0; i < 8; i++)
        void'(post_now(c, range(16, 200), OFFSET_RANDOM));
    end

    // every doorbell at once, taken at least every second cycle
    u_db.stream = 1;
    accepted_before = u_db.accepted;
    for (int c = 0; c < CHANNELS; c++)
      ring_doorbell(c);
    while (u_db.accepted < accepted_before + 1)
      @(posedge clk_core);
    start_cycle = u_db.cycle;
    while (u_db.accepted < accepted_before + CHANNELS)
      @(posedge clk_core);
    if (u_db.cycle - start_cycle > 2 * (CHANNELS - 1) + 2)
      bench_fail($sformatf("%0d doorbells took %0d cycles", CHANNELS, u_db.cycle - start_cycle + 1));
    u_db.stream = 0;
    descriptor_batch = 1;
    set_control(1);
    wait_done("all channels rung at once");
    descriptor_batch = 0;
    check_some_channels(4);

    // channels that become ready together share the data reads in round robin
    phase = "descriptors-order";
    set_control(0);
    foreach (order_channels[i]) begin
      setup_channel(order_channels[i], 3, 8);
      void'(post_now(order_channels[i], 8192, 0));
    end
    u_db.stream = 1;
    accepted_before = u_db.accepted;
    foreach (order_channels[i])
      ring_doorbell(order_channels[i]);
    while (u_db.accepted < accepted_before + order_channels.size())
      @(posedge clk_core);
    u_db.stream = 0;
    u_pcie.read_channels.delete();
    descriptor_batch = 1;
    set_control(1);
    wait_done("data reads in round robin");
    descriptor_batch = 0;
    check_read_spread(order_channels, 4 * order_channels.size(), 2);

    // register writes and doorbells on one channel
    phase = "descriptors-meet";
    u_db.stream = 1;
    for (int i = 0; i < 60; i++)
      plan(3, range(1, 300), OFFSET_RANDOM);
    setup_channel(3, 2, 4);
    start_feeder();
    for (int k = 0; k < 6; k++) begin
      reg_write(channel_reg(3, CH_RING_BASE_LO), ring_address(3) & 32'hFFFF_FFFF);
      reg_write(channel_reg(3, CH_RING_BASE_HI), ring_address(3) >> 32);
      credit = range(1, 64);
      set_credit(3, 64);
      reg_write(channel_reg(3, CH_CONFIG), {1'b1, 8'h0, 7'(credit), 12'h0, 4'd2});
      set_credit(3, credit);
      reg_read(channel_reg(3, CH_PRODUCER), data);
      if (int'(data[15:0]) > posted[3] || int'(data[15:0]) < producer_seen)
        bench_fail($sformatf("PRODUCER of channel 3 reads %0d, after %0d and with %0d posted", data[15:0], producer_seen, posted[3]));
      producer_seen = int'(data[15:0]);
      if (k == 2) begin
        change_wb(3, wb_address_of(3) + 64'h100_0000);
        reg_write(channel_reg(3, CH_WB_ADDR_LO), (wb_address_of(3) + 64'h100_0000) & 32'hFFFF_FFFF);
      end
    end
    wait_done("register writes and doorbells");
    u_db.stream = 0;
    reg_expect(channel_reg(3, CH_RING_BASE_LO), '1, ring_address(3) & 32'hFFFF_FFFF, "RING_BASE_LO after doorbells");
    check_channel(3);

    // small rings that wrap many times, N of 0 taken as 1
    phase = "descriptors-wrap";
    setup_channel(CHANNELS - 4, 0, 0);
    setup_channel(CHANNELS - 3, 1, 100);
    setup_channel(CHANNELS - 2, 2, 3);
    for (int i = 0; i < 40; i++)
      for (int c = CHANNELS - 4; c <= CHANNELS - 2; c++)
        plan(c, range(1, 700), OFFSET_RANDOM);
    feed_batch = 1;
    start_feeder();
    wait_done("ring wrap");
    feed_batch = 16;
    for (int c = CHANNELS - 4; c <= CHANNELS - 2; c++)
      check_channel(c);
    check_globals(received_packets, 0);

    // descriptor reads end at a 4 KB boundary, in a ring of 512 descriptors at descriptor 256
    // and in a ring based 16 bytes below a boundary at descriptor 1
    phase = "descriptors-page";
    setup_channel(0, 9, 4);
    for (int i = 0; i < 253; i++)
      void'(post_now(0, range(1, 64), OFFSET_RANDOM));
    ring_doorbell(0);
    wait_done("253 descriptors of a 512-descriptor ring");
    for (int i = 0; i < 8; i++)
      void'(post_now(0, range(1, 64), OFFSET_RANDOM));
    ring_doorbell(0);
    ring_offset[1] = 64'hFF0;
    setup_channel(1, 3, 8);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++)
        void'(post_now(1, range(1, 64), OFFSET_RANDOM));
      ring_doorbell(1);
      wait_done("descriptors across a 4 KB boundary");
    end
    check_channel(0);
    check_channel(1);
    check_globals(received_packets, 0);
    descriptors_head_turn();
  endtask

  // Doorbells that post nothing, on idle channels, keep a doorbell and an empty descriptor
  // fetch waiting at the ring unit at every turn. Head advances must still take theirs, so
  // each packet's head is written back soon after its last beat.
  localparam real HEAD_TURN_NS = 200.0;
  localparam int HEAD_TURN_PACKETS = 6;
  localparam int HEAD_TURN_IDLE = 16;
  bit flooding = 0;

  task automatic descriptors_head_turn();
    int x = 24;
    real last_beat;
    real wait_ns;
    real worst = 0.0;
    longint doorbells_before;
    phase = "descriptors-head-turn";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 120;
    descriptor_latency_max_ns = 120;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    for (int c = HEAD_TURN_IDLE; c <= x; c++)
      if (!enabled[c] || !channel_done(c))
        bench_fail($sformatf("channel %0d is not enabled and idle before the doorbell flood", c));
    doorbells_before = u_db.accepted;
    u_db.stream = 1;
    flooding = 1;
    fork
      while (flooding) begin
        if (u_db.depth() < 4)
          for (int c = HEAD_TURN_IDLE; c < HEAD_TURN_IDLE + 8; c++)
            ring_doorbell(c);
        @(posedge clk_core);
      end
    join_none
    #(200.0);

    for (int k = 0; k < HEAD_TURN_PACKETS; k++) begin
      void'(post_now(x, 64, 0));
      ring_doorbell(x);
      while (!channel_done(x))
        @(posedge clk_ilk);
      last_beat = $realtime;
      while (wb_last[x] != (posted[x] & 16'hFFFF) && $realtime < last_beat + 4.0 * HEAD_TURN_NS)
        @(posedge clk_core);
      wait_ns = $realtime - last_beat;
      if (wait_ns > worst)
        worst = wait_ns;
    end
    flooding = 0;
    while (u_db.depth() > 0)
      @(posedge clk_core);
    u_db.stream = 0;
    wait_done("head advances beside a doorbell flood");
    $display("descriptors: %0d doorbells taken, the head of channel %0d written back at most %0.1f ns after a packet's last beat",
             u_db.accepted - doorbells_before, x, worst);
    if (worst > HEAD_TURN_NS)
      bench_fail($sformatf("a head of channel %0d was written back %0.1f ns after the packet's last beat, beside a doorbell flood, over %0.0f ns",
                           x, worst, HEAD_TURN_NS));
    check_channel(x);
    for (int c = HEAD_TURN_IDLE; c < HEAD_TURN_IDLE + 8; c++)
      check_channel(c);
    check_globals(received_packets, 0);
  endtask

  // completion and descriptor errors
  task automatic test_errors();
    rdma_packet packet;
    phase = "errors";
    ilk_ready_pct = 95;
    rq_ready_pct = 95;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 30;
    set_control(1);
    for (int c = 0; c < 16; c++)
      setup_channel(c, 4, 16);

    // data read errors, each on the second of four packets
    for (int c = 0; c < 6; c++) begin
      void'(post_now(c, range(100, 2000), OFFSET_RANDOM));
      packet = post_now(c, 2000, 12'h080);
      case (c)
        0: begin packet.inject = ERR_UR; packet.inject_block = 0; packet.inject_completion = 0; end
        1: begin packet.inject = ERR_UR; packet.inject_block = 1; packet.inject_completion = 3; end
        2: begin packet.inject = ERR_CA; packet.inject_block = 0; packet.inject_completion = 0; end
        3: begin packet.inject = ERR_POISON; packet.inject_block = 1; packet.inject_completion = 2; end
        4: begin packet.inject = ERR_LOWER_ADDRESS; packet.inject_block = 1; packet.inject_completion = 2; end
        5: begin packet.inject = ERR_OVERLONG; packet.inject_block = 2; packet.inject_completion = 0; end
      endcase
      void'(post_now(c, range(100, 2000), OFFSET_RANDOM));
      void'(post_now(c, range(100, 2000), OFFSET_RANDOM));
      ring_doorbell(c);
    end

    // descriptor errors stop their channel
    u_pcie.inject_descriptor_error(6, ERR_UR, 1);
    u_pcie.inject_descriptor_error(7, ERR_POISON, 0);
    u_pcie.inject_descriptor_error(8, ERR_LOWER_ADDRESS, 1);
    for (int c = 6; c <= 8; c++) begin
      for (int i = 0; i < 12; i++)
        void'(post_now(c, range(1, 1200), OFFSET_RANDOM));
      ring_doorbell(c);
    end
    for (int i = 0; i < 8; i++)
      void'(post_now(9, (i == 3) ? 0 : range(1, 1200), OFFSET_RANDOM));
    for (int i = 0; i < 8; i++)
      void'(post_now(10, (i == 5) ? 16385 : range(1, 1200), OFFSET_RANDOM));
    status_expected[ST_DESCRIPTOR] = 1;
    ring_doorbell(9);
    ring_doorbell(10);

    // others keep running
    for (int c = 11; c < 16; c++)
      for (int i = 0; i < 10; i++)
        plan(c, mixed_length(), mixed_offset());
    start_feeder();
    #(800.0);
    u_pcie.send_unexpected(8'hC8);
    #(500.0);
    u_pcie.send_unexpected(8'h7F);
    wait_done("errors");

    if (u_rx.bad_packets != 6)
      bench_fail($sformatf("%0d packets ended with ilk_err, expected 6", u_rx.bad_packets));
    for (int c = 0; c < 16; c++)
      check_channel(c);
    check_globals(received_packets, 0);

    // A failed first block on every channel, carried to the packet's last beat. The segmenter
    // keeps the mark for each channel apart, so every channel needs a case of its own.
    phase = "errors-every-channel";
    for (int c = 0; c < CHANNELS; c++) begin
      setup_channel(c, 3, 4);
      packet = post_now(c, 600, 12'h080);
      packet.inject = ERR_UR;
      packet.inject_block = 0;
      packet.inject_completion = 0;
      void'(post_now(c, range(1, 300), OFFSET_RANDOM));
      ring_doorbell(c);
    end
    wait_done("a failed first block on every channel");
    if (u_rx.bad_packets != 6 + CHANNELS)
      bench_fail($sformatf("%0d packets ended with ilk_err, expected %0d", u_rx.bad_packets, 6 + CHANNELS));
    for (int c = 0; c < CHANNELS; c += 5)
      check_channel(c);
    check_globals(received_packets, 0);

    // status bits clear by writing ones
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS after writing zeros");
    reg_write(REG_STATUS, 32'h1 << ST_UNEXPECTED);
    status_expected[ST_UNEXPECTED] = 0;
    reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS after clearing UNEXPECTED");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    status_expected = 0;
    reg_expect(REG_STATUS, 32'h7F, 0, "STATUS after clearing every bit");
    reg_write(REG_CPL_ERRORS, 32'h0);
    reg_expect(REG_CPL_ERRORS, '1, cpl_errors_expected, "CPL_ERRORS after a write");
  endtask

  // flow control
  task automatic test_xon();
    xon_round("xon_line_rate_pct");
    foreach (rounds[i]) begin
      void'($urandom(rounds[i]));
      xon_round($sformatf("xon_seed%0d_line_rate_pct", rounds[i]));
      round_check($sformatf("xon_seed%0d_line_rate_pct", rounds[i]));
    end
    xon_reserve_holders();
    xon_give_back_after();
    xon_many_channels();
  endtask

  // XOFF channels of low number whose newest slot was read as a reserve are checked for a
  // give-back over and over while their next reads wait on a stalled request port, since each
  // check meets such a read and is asked for again. Meanwhile an XON channel of high number
  // holds full bursts.
  task automatic xon_reserve_holders();
    int holders[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int blockers[3] = '{8, 9, 10};
    int fillers[4] = '{20, 21, 22, 23};
    int filler_packets[4] = '{13, 12, 12, 12};
    int x = CHANNELS - 1;
    int x_packets = 6;
    int x_hold_ns = 13000;
    int measure_ns = 6000;
    int reads_before;
    real timeout;
    real rate;
    real stall_end;
    longint beats_before;
    rdma_packet packet;
    phase = "xon-reserve-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    descriptor_latency_max_ns = 200;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;

    // the XON channel reads to its credit with its data held back
    setup_channel(x, 4, 2 * x_packets);
    beats_before = u_rx.channel_beats[x];
    reads_before = u_pcie.data_reads;
    for (int k = 0; k < x_packets; k++) begin
      packet = post_now(x, 1024, 0);
      u_pcie.delay_block(packet.address, x_hold_ns);
      u_pcie.delay_block(packet.address + 64'h200, x_hold_ns);
    end
    ring_doorbell(x);
    timeout = $realtime + 3000.0;
    while (u_pcie.data_reads < reads_before + 2 * x_packets && $realtime < timeout)
      #(10.0);
    if (u_pcie.data_reads != reads_before + 2 * x_packets)
      bench_fail($sformatf("channel %0d made %0d reads, expected %0d", x, u_pcie.data_reads - reads_before, 2 * x_packets));

    // fillers read while XOFF, to their credit, which leaves three slots free
    foreach (fillers[i]) begin
      u_xon.level[fillers[i]] = 0;
      setup_channel(fillers[i], 5, filler_packets[i]);
      for (int k = 0; k < filler_packets[i]; k++)
        void'(post_now(fillers[i], 512, 0));
      ring_doorbell(fillers[i]);
    end
    do begin
      reads_before = u_pcie.data_reads;
      #(300.0);
    end while (u_pcie.data_reads != reads_before);

    // Below four free slots each holder's packet is read as a reserve. The holder keeps that
    // mark after the packet has left, until its next read.
    phase = "xon-reserve-holders";
    foreach (holders[i]) begin
      setup_channel(holders[i], 4, 2);
      void'(post_now(holders[i], 64, 0));
      ring_doorbell(holders[i]);
    end
    wait_channels_done(holders[0], holders[$size(holders) - 1], -1);
    #(300.0);
    foreach (holders[i]) begin
      u_xon.level[holders[i]] = 0;
      void'(post_now(holders[i], 64, 0));
      ring_doorbell(holders[i]);
    end
    #(1000.0);

    // The blockers' descriptor reads fill the request queue behind the stalled port, so no
    // data read can commit. The first filler then frees its slots, which lets the XOFF holders
    // try to read, and a short XON starts their give-back checks.
    phase = "xon-reserve-stall";
    rq_ready_pct = 0;
    foreach (blockers[i]) begin
      setup_channel(blockers[i], 4, 2);
      void'(post_now(blockers[i], 64, 0));
      ring_doorbell(blockers[i]);
    end
    #(500.0);
    u_xon.level[fillers[0]] = 1;
    wait_channels_done(fillers[0], fillers[0], -1);
    foreach (holders[i])
      u_xon.level[holders[i]] = 1;
    #(100.0);
    foreach (holders[i])
      u_xon.level[holders[i]] = 0;
    #(200.0);
    if (u_rx.channel_beats[x] != beats_before)
      bench_fail($sformatf("channel %0d sent before its held data was due", x));

    // every burst of the XON channel leaves as soon as it is full
    phase = "xon-reserve";
    start_measure();
    stall_end = $realtime + real'(measure_ns);
    while (!channel_done(x) && $realtime < stall_end)
      #(50.0);
    stop_measure();
    rq_ready_pct = 100;
    rate = (u_rx.eligible_cycles == 0) ? 0.0 : real'($floor(10000.0 * real'(u_rx.beats) / real'(u_rx.eligible_cycles))) / 100.0;
    $display("FIGURE xon_reserve_line_rate_pct %0.2f", rate);
    $display("xon_reserve: channel %0d sent %0d beats in %0d cycles that held a full burst (%0d missed) beside XOFF holders %0d to %0d, %0d of %0d packets",
             x, u_rx.beats, u_rx.eligible_cycles, u_rx.misses, holders[0], holders[$size(holders) - 1],
             received_index[x], x_packets);
    if (u_rx.eligible_cycles == 0 || u_rx.beats < u_rx.eligible_cycles || !channel_done(x))
      bench_fail($sformatf("XON channel %0d waited beside XOFF holders that ask for evaluations: %0d beats in %0d cycles that held a full burst",
                           x, u_rx.beats, u_rx.eligible_cycles));

    u_xon.level = '1;
    wait_done("xon reserve released");
    foreach (holders[i])
      check_channel(holders[i]);
    foreach (blockers[i])
      check_channel(blockers[i]);
    foreach (fillers[i])
      check_channel(fillers[i]);
    check_channel(x);
    check_globals(received_packets, 0);
  endtask

  // A give-back of slot 1 whose predecessor in its channel's list is slot 59. Slots are taken
  // lowest first from an idle pool, so the holder takes slot 0, the spacer slot 1, the reader
  // slots 2 to 59 and the holder's second packet slot 60, where XOFF reads stop. The spacer's
  // packet then leaves and the reader's next packet starts in slot 1. The XON channel's first
  // burst takes two reserve slots, which leaves one free, and the reader gives slot 1 back.
  task automatic xon_give_back_after();
    int holder = 12;
    int spacer = 13;
    int reader = 14;
    int x = 15;
    int reads_before;
    int rereads_before = rereads;
    real timeout;
    rdma_packet packet;
    phase = "xon-give-back-fill";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 120;
    descriptor_latency_max_ns = 200;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level = '1;
    u_xon.level[holder] = 0;
    u_xon.level[spacer] = 0;
    u_xon.level[reader] = 0;
    for (int c = holder; c <= x; c++)
      if (!enabled[c] || !channel_done(c))
        bench_fail($sformatf("channel %0d is not enabled and idle after the xon rounds", c));
    set_credit(reader, 64);
    reg_write(channel_reg(reader, CH_CONFIG), {1'b1, 8'h0, 7'd64, 12'h0, 4'd4});
    reads_before = u_pcie.data_reads;
    void'(post_now(holder, 64, 0));
    ring_doorbell(holder);
    wait_reads_settled();
    void'(post_now(spacer, 64, 0));
    ring_doorbell(spacer);
    wait_reads_settled();
    void'(post_now(reader, 16384, 0));
    void'(post_now(reader, 13312, 0));
    ring_doorbell(reader);
    wait_reads_settled();
    void'(post_now(holder, 64, 0));
    ring_doorbell(holder);
    wait_reads_settled();
    if (u_pcie.data_reads - reads_before != 61 || u_pcie.last_data_tag[holder] != 60 ||
        u_pcie.last_data_tag[spacer] != 1 || u_pcie.last_data_tag[reader] != 59)
      bench_fail($sformatf("XOFF channels made %0d reads ending at tags %0d, %0d and %0d, expected 61 ending at 60, 1 and 59",
                           u_pcie.data_reads - reads_before, u_pcie.last_data_tag[holder],
                           u_pcie.last_data_tag[spacer], u_pcie.last_data_tag[reader]));

    phase = "xon-give-back-spacer";
    reads_before = u_pcie.data_reads;
    u_xon.level[spacer] = 1;
    wait_channels_done(spacer, spacer, -1);
    void'(post_now(reader, 2048, 0));
    ring_doorbell(reader);
    wait_reads_settled();
    if (u_pcie.data_reads - reads_before != 1 || u_pcie.last_data_tag[reader] != 1)
      bench_fail($sformatf("after the spacer left, %0d reads and the reader's last at tag %0d, expected 1 at tag 1",
                           u_pcie.data_reads - reads_before, u_pcie.last_data_tag[reader]));

    // The XON channel's third read takes slot 1 once it is given back, and its data is held
    // there until the reader has sent its older slots.
    phase = "xon-give-back";
    u_pcie.last_data_tag[x] = -1;
    packet = post_now(x, 1500, 12'h140);
    for (int b = 2; b < 4; b++)
      u_pcie.delay_block((packet.address & ~64'h1FF) + 64'(b) * 64'h200, 3000);
    ring_doorbell(x);
    timeout = $realtime + 2000.0;
    while (u_pcie.last_data_tag[x] != 1 && $realtime < timeout)
      #(10.0);
    if (u_pcie.last_data_tag[x] != 1)
      bench_fail($sformatf("channel %0d did not read into slot 1 after its give-back, last tag %0d", x, u_pcie.last_data_tag[x]));
    u_xon.level = '1;
    wait_done("xon give-back of slot 1 released");
    $display("xon_give_back: %0d blocks read again after slot 1 of channel %0d was given back", rereads - rereads_before, reader);
    if (rereads == rereads_before)
      bench_fail($sformatf("channel %0d gave no slot back", reader));
    check_channel(holder);
    check_channel(spacer);
    check_channel(reader);
    check_channel(x);
    check_globals(received_packets, 0);
  endtask

  // All but four channels toggle XON on their own, high for up to 6 us and low for up to 3 us,
  // so that many XOFF channels ask for give-back checks while XON channels hold full bursts.
  // Every missed cycle fails the part, apart from those the receiver leaves out.
  task automatic xon_many_channels();
    int count = CHANNELS - 4;
    phase = "xon-many";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 600;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    for (int c = 0; c < count; c++) begin
      setup_channel(c, 6, range(4, 16));
      for (int i = 0; i < 20; i++)
        plan(c, range(64, 1518), OFFSET_RANDOM);
    end
    u_xon.level = '1;
    u_xon.toggled = '1;
    for (int c = 0; c < count; c++)
      u_xon.hold_left[c] = range(1, u_xon.high_max_cycles);
    u_xon.hold_mode = 1;
    u_xon.toggle_mask = (CHANNELS'(1) << count) - 1;
    start_measure();
    start_feeder();
    while (feeding)
      #(100.0);
    #(30000.0);
    u_xon.toggle_mask = '0;
    u_xon.hold_mode = 0;
    wait_done("xon many channels");
    stop_measure();
    print_line_rate("xon_many_line_rate_pct");
    if (u_rx.misses > 0)
      bench_fail($sformatf("xon_many: %0d cycles without a beat while an XON channel held a full burst", u_rx.misses));
    check_some_channels(6);
    check_globals(received_packets, 0);
  endtask

  task automatic xon_round(string figure);
    phase = "xon";
    ilk_ready_pct = 90;
    rq_ready_pct = 95;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 60;
    set_control(1);
    for (int c = 0; c < 16; c++) begin
      setup_channel(c, 4, 32);
      for (int i = 0; i < 8; i++)
        plan(c, range(1000, 6000), OFFSET_RANDOM);
    end
    u_xon.toggle_per_mille = 40;
    u_xon.toggle_mask = 64'h0000_0000_0000_FFFF;
    start_measure();
    start_feeder();
    while (feeding)
      #(100.0);
    #(4000.0);
    u_xon.toggle_per_mille = 4;
    #(4000.0);
    u_xon.toggle_mask = '0;
    wait_done("xon toggling");
    stop_measure();
    print_line_rate(figure);
    $display("xon: %0d falls, at most %0d beats of a channel after its XON fell", u_xon.falls, u_rx.max_xoff_beats);
    if (u_rx.max_xoff_beats == 0)
      bench_fail("no beat was sent after an XON fell, so the burst rule was not exercised");
    check_some_channels(6);
    check_globals(received_packets, 0);
  endtask

  // core reset asserted in traffic, with the plans not yet posted dropped
  task automatic start_core_reset();
    rst_core_n = 0;
    core_reset();
    received_packets = 0;
    u_db.flush();
    for (int c = 0; c < CHANNELS; c++) begin
      plan_length[c].delete();
      plan_offset[c].delete();
    end
  endtask

  // core reset alone
  task automatic core_reset_pulse(real width_ns);
    rst_core_n = 0;
    core_reset();
    received_packets = 0;
    u_db.flush();
    #(width_ns);
    rst_core_n = 1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic core_reset_on_handshake(int hold_cycles);
    bit pending;
    int tries = 0;
    rq_ready_pct = 100;

    // repeated doorbells of an unchanged producer index keep db_valid high
    u_db.stream = 1;
    for (int i = 0; i < 200; i++)
      ring_doorbell(0);
    do begin
      @(posedge clk_core);
      #(core_period_ns * 0.9);
      pending = rq_valid && rq_ready && (tries > 2000 || (rc_valid && db_valid));
      tries++;
    end while (!pending && tries < 20000);
    if (!(rq_valid && rq_ready))
      bench_fail("no request handshake pending to cut with the core reset");
    $display("core reset at %0.3f ns, ahead of an edge with handshakes pending on rq %0b, rc %0b, db %0b",
             $realtime, rq_valid && rq_ready, rc_valid, db_valid && db_ready);
    rst_core_n = 0;
    core_reset();
    received_packets = 0;
    u_db.flush();
    u_db.stream = 0;
    @(posedge clk_core);
    if (rq_valid || rc_ready || db_ready)
      bench_fail("a core handshake completed on the first edge of the core reset");
    repeat (hold_cycles) @(posedge clk_core);
  endtask

  task automatic first_cycle_transfers();
    bit db_done = 0;
    bit rc_done = 0;
    while (!(db_done && rc_done)) begin
      @(posedge clk_core);
      if (db_ready && !db_done) begin
        if (!db_valid)
          bench_fail("doorbell not offered in the first cycle of db_ready");
        db_done = 1;
      end
      if (rc_ready && !rc_done) begin
        if (!rc_valid)
          bench_fail("completion not offered in the first cycle of rc_ready");
        rc_done = 1;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;

    // with no packet open a core reset sends no closing beat
    phase = "reset-core-idle";
    core_reset_pulse(12.6);
    repeat (40) @(posedge clk_ilk);
    if (u_rx.closing_beats != 0 || u_rx.packet_count != 0)
      bench_fail("beats sent after a core reset with no packet open");

    // a register read met by a core reset is answered, before the reset or once the core is back
    phase = "reset-core-register";
    u_reg.extra_slack = 8;
    // the reset steps through the access in half cycles of clk_core, so it also falls
    // after the ring has taken the access and before it answers
    for (int k = 0; k < 64; k++) begin
      fork
        reg_read(channel_reg(k % CHANNELS, CH_RING_BASE_HI), data);
      join_none
      while (!u_reg.waiting)
        #(1.0);
      @(posedge clk_cfg);
      #(2.25 + 0.5 * k);
      core_reset_pulse(5.3);
      while (u_reg.waiting)
        #(1.0);
    end
    u_reg.extra_slack = 0;
    check_identity();
    check_globals(0, 0);

    phase = "reset-core-traffic";
    ilk_ready_pct = 100;
    rq_ready_pct = 95;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 60;
    set_control(1);
    for (int c = 0; c < 12; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < 6; i++)
        plan(c, range(1000, 9000), OFFSET_RANDOM);
    end
    start_feeder();
    #(3000.0);
    while (!u_rx.burst_open)
      @(posedge clk_ilk);

    phase = "reset-core";
    core_reset_on_handshake(30);
    for (int c = 0; c < CHANNELS; c++) begin
      plan_length[c].delete();
      plan_offset[c].delete();
    end
    u_db.stream = 1;
    u_db.ring(9, 5);
    u_pcie.send_unexpected(8'hD5);
    repeat (4) @(posedge clk_core);
    #(0.37);
    rst_core_n = 1;
    first_cycle_transfers();
    u_db.stream = 0;
    while (u_rx.busy())
      #(10.0);
    $display("reset_core: %0d packets closed by the core reset", u_rx.closing_beats);
    if (u_rx.closing_beats == 0)
      bench_fail("no packet was open at the core reset, so the closing beats were not exercised");

    // state after the reset
    for (int c = 0; c < 12; c += 5)
      reg_expect(channel_reg(c, CH_CONFIG), 32'h8000_0000, 0, $sformatf("CONFIG.enable of channel %0d after a core reset", c));
    reg_expect(channel_reg(9, CH_PRODUCER), 32'h0000_FFFF, 5, "PRODUCER set by the first doorbell after the core reset");
    reg_expect(REG_CONTROL, 32'h1, 0, "CONTROL after a core reset");
    check_globals(0, 0);

    // reprogram and run again
    phase = "reset-core-again";
    set_control(1);
    for (int c = 0; c < 12; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < 4; i++)
        plan(c, range(40, 4000), OFFSET_RANDOM);
    end
    start_feeder();
    #(2000.0);

    // second reset at a random moment in mid-traffic
    phase = "reset-core-random";
    start_core_reset();
    #(47.3);
    rst_core_n = 1;
    while (u_rx.busy())
      #(10.0);
    check_globals(0, 0);
    set_control(1);
    for (int c = 0; c < 12; c++) begin
      setup_channel(c, 3, 8);
      for (int i = 0; i < 4; i++)
        plan(c, mixed_length(), mixed_offset());
    end
    start_feeder();
    wait_done("traffic after core reset");
    check_some_channels(6);
    check_globals(received_packets, 0);
    reset_core_full_ring();
    reset_core_held_ring();
  endtask

  // interlaken reset alone
  task automatic test_reset_ilk();
    int tries = 0;
    logic [31:0] dropped;
    longint accepted_before;
    phase = "reset-ilk-traffic";
    ilk_ready_pct = 100;
    rq_ready_pct = 95;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 60;
    set_control(1);
    for (int c = 0; c < 16; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < 5; i++)
        plan(c, range(40, 6000), OFFSET_RANDOM);
    end
    start_feeder();
    #(2500.0);

    phase = "reset-ilk";
    do begin
      @(posedge clk_ilk);
      #(ILK_HIGH_NS + ILK_LOW_NS - 0.1);
      tries++;
    end while (!(ilk_valid && ilk_ready && u_rx.burst_open) && tries < 5000);
    if (!(ilk_valid && ilk_ready))
      bench_fail("no beat pending to cut with the Interlaken reset");
    rst_ilk_n = 0;
    accepted_before = u_db.accepted;
    for (int c = 0; c < 16; c++)
      plan(c, range(40, 3000), OFFSET_RANDOM);
    start_feeder();
    repeat (40) @(posedge clk_ilk);
    if (u_db.accepted == accepted_before)
      bench_fail("no doorbell taken during the Interlaken reset");
    #(0.29);
    rst_ilk_n = 1;
    for (int c = 0; c < 16; c++)
      plan(c, range(40, 3000), OFFSET_RANDOM);
    start_feeder();
    wait_done("traffic after Interlaken reset");

    reg_read(REG_DROPPED_PACKETS, dropped);
    $display("reset_ilk: %0d packets lost with the FIFO, %0d counted as dropped", u_rx.lost, dropped);
    if (int'(dropped) > u_rx.lost)
      bench_fail($sformatf("DROPPED_PACKETS %0d exceeds the %0d packets lost", dropped, u_rx.lost));
    if (u_rx.lost == 0)
      bench_fail("no packet was cut by the Interlaken reset");
    if (dropped != 0)
      status_expected[ST_DROPPED] = 1;
    check_some_channels(8);
    check_globals(received_packets + u_rx.lost - int'(dropped), int'(dropped));
    reset_ilk_full_ring();
    reset_ilk_in_pipeline(32, 0);
    reset_ilk_in_pipeline(600, 1);
    reset_ilk_packet_edge();
  endtask

  // resets while the write ring is full
  task automatic full_ring_traffic(int packets);
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 85;
    rc_gap_pct = 0;
    set_control(1);
    for (int c = 0; c < 16; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < packets; i++)
        plan(c, range(200, 6000), OFFSET_RANDOM);
    end
    start_feeder();
  endtask

  // The write ring fills when a completion beat is taken in every cycle while the segmenter's
  // reads take the banks, so the reset waits for a run of completion beats during a burst.
  task automatic wait_ring_full(bit in_burst, string what);
    int streak = 0;
    int cycles = 0;
    do begin
      @(posedge clk_core);
      #(0.1);
      cycles++;
      streak = (rc_valid && rc_ready) ? streak + 1 : 0;
    end while (!(streak >= 24 && ilk_valid && (!in_burst || u_rx.burst_open)) && cycles < 100000);
    if (streak < 24)
      bench_fail($sformatf("no run of completion beats long enough to fill the write ring before the %s", what));
    $display("%s at %0.3f ns after %0d completion beats in a row", what, $realtime, streak);
  endtask

  task automatic reset_core_full_ring();
    phase = "reset-core-full-traffic";
    full_ring_traffic(8);
    #(1500.0);
    phase = "reset-core-full";
    wait_ring_full(0, "core reset with a full write ring");
    start_core_reset();
    #(23.7);
    rst_core_n = 1;
    while (u_rx.busy())
      #(10.0);
    check_globals(0, 0);

    phase = "reset-core-full-after";
    full_ring_traffic(2);
    wait_done("traffic after a core reset with a full write ring");
    check_some_channels(6);
    check_globals(received_packets, 0);
  endtask

  // A core reset with five beats in the write ring and rd_block set. The 16-byte packets at
  // block offset 24 read banks 0 and 1 in every cycle while the 16 KB packet's completions
  // stream in, so the ring holds four and five beats in turn soon after the first beat.
  localparam int HELD_RING_RESET_CYCLES = 16;

  task automatic reset_core_held_ring();
    int a = 5;
    int b = 6;
    int streak = 0;
    int open_before = 0;
    int closing_before;
    int old_tag = -1;
    int reads_before;
    longint beats_before;
    phase = "reset-core-held-setup";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 250;
    combine_pct = 85;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level[a] = 0;
    u_xon.level[b] = 0;
    setup_channel(a, 5, 64);
    setup_channel(b, 4, 64);
    reads_before = u_pcie.data_reads;
    for (int i = 0; i < 28; i++)
      void'(post_now(a, 16, 24));
    ring_doorbell(a);
    wait_reads_settled();
    if (u_pcie.data_reads - reads_before != 28)
      bench_fail($sformatf("XOFF channel %0d read %0d of its 28 blocks ahead", a, u_pcie.data_reads - reads_before));

    phase = "reset-core-held";
    void'(post_now(b, 16384, 0));
    ring_doorbell(b);
    do begin
      @(posedge clk_core);
      #(0.1);
      streak = (rc_valid && rc_ready) ? streak + 1 : 0;
    end while (streak < 8);
    beats_before = u_rx.channel_beats[a];
    u_xon.level[a] = 1;
    while (u_rx.channel_beats[a] == beats_before)
      @(posedge clk_core);
    repeat (HELD_RING_RESET_CYCLES) @(posedge clk_core);
    #(0.1);
    for (int k = 0; k < CHANNELS; k++)
      if (u_rx.open_packet[k] != null)
        open_before++;
    foreach (u_pcie.outstanding[i])
      if (!u_pcie.t_descriptor[u_pcie.outstanding[i]])
        old_tag = u_pcie.outstanding[i];
    closing_before = u_rx.closing_beats;
    $display("core reset with a held write ring at %0.3f ns, %0d clk_core cycles after the first beat of channel %0d, %0d packets open",
             $realtime, HELD_RING_RESET_CYCLES, a, open_before);
    start_core_reset();
    if (old_tag < 0)
      bench_fail("no data read outstanding at the core reset");
    repeat (4) @(posedge clk_core);
    u_pcie.send_unexpected(8'(old_tag));
    #(0.37);
    rst_core_n = 1;
    while (u_rx.busy())
      #(10.0);
    u_xon.level = '1;
    if (u_rx.closing_beats - closing_before != open_before)
      bench_fail($sformatf("%0d closing beats for %0d packets open at the core reset", u_rx.closing_beats - closing_before, open_before));
    for (int k = a; k <= b; k++)
      reg_expect(channel_reg(k, CH_CONFIG), 32'h8000_0000, 0, $sformatf("CONFIG.enable of channel %0d after a core reset", k));
    reg_expect(REG_CONTROL, 32'h1, 0, "CONTROL after a core reset");
    check_globals(0, 0);

    phase = "reset-core-held-after";
    set_control(1);
    for (int k = 0; k < 16; k++) begin
      setup_channel(k, 4, 16);
      for (int i = 0; i < 3; i++)
        plan(k, (k == a) ? 16 : range(40, 3000), (k == a) ? 24 : OFFSET_RANDOM);
    end
    start_feeder();
    wait_done("traffic after a core reset with a held write ring");
    check_some_channels(6);
    check_channel(a);
    check_channel(b);
    check_globals(received_packets, 0);
  endtask

  task automatic reset_ilk_full_ring();
    logic [31:0] dropped;
    phase = "reset-ilk-full-traffic";
    full_ring_traffic(4);
    #(1500.0);
    phase = "reset-ilk-full";
    wait_ring_full(1, "Interlaken reset with a full write ring");
    rst_ilk_n = 0;
    repeat (40) @(posedge clk_ilk);
    #(0.29);
    rst_ilk_n = 1;
    for (int c = 0; c < 16; c++)
      for (int i = 0; i < 2; i++)
        plan(c, range(40, 3000), OFFSET_RANDOM);
    start_feeder();
    wait_done("traffic after an Interlaken reset with a full write ring");
    reg_read(REG_DROPPED_PACKETS, dropped);
    $display("reset_ilk: %0d packets lost with the FIFO in all, %0d counted as dropped", u_rx.lost, dropped);
    if (int'(dropped) > u_rx.lost)
      bench_fail($sformatf("DROPPED_PACKETS %0d exceeds the %0d packets lost", dropped, u_rx.lost));
    if (dropped != 0)
      status_expected[ST_DROPPED] = 1;
    check_some_channels(8);
    check_globals(received_packets + u_rx.lost - int'(dropped), int'(dropped));
  endtask

  // Interlaken resets 2 to 17 ns after a completion beat, while the beats of one channel pass
  // the segmenter. Only a packet with a beat in the FIFO and its last beat not may be dropped,
  // so a reset drops at most one packet of the channel, and none of one beat.
  localparam int PIPELINE_RESETS = 32;

  task automatic reset_ilk_in_pipeline(int longest, int most_dropped);
    int c = 9;
    int worst = 0;
    int lost_before = u_rx.lost;
    int delay_ns;
    int hits = 0;
    logic [31:0] dropped_before;
    logic [31:0] dropped_last;
    logic [31:0] dropped;
    phase = "reset-ilk-pipeline-traffic";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 120;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    setup_channel(c, 8, 16);
    reg_read(REG_DROPPED_PACKETS, dropped_before);
    dropped_last = dropped_before;
    for (int i = 0; i < 400; i++)
      plan(c, range(1, longest), OFFSET_RANDOM);
    start_feeder();
    #(1000.0);

    phase = "reset-ilk-pipeline";
    for (int r = 0; r < PIPELINE_RESETS; r++) begin
      do begin
        @(posedge clk_core);
        #(0.1);
      end while (!(rc_valid && rc_ready));
      delay_ns = 2 + r % 16;
      #(real'(delay_ns));
      rst_ilk_n = 0;
      repeat (40) @(posedge clk_ilk);
      #(0.29);
      rst_ilk_n = 1;
      #(400.0);
      reg_read(REG_DROPPED_PACKETS, dropped);
      if (dropped != dropped_last) begin
        hits++;
        $display("reset_ilk: reset %0d, %0d ns after a completion beat, dropped %0d packets of 1 to %0d bytes",
                 r, delay_ns, dropped - dropped_last, longest);
      end
      if (int'(dropped - dropped_last) > worst)
        worst = int'(dropped - dropped_last);
      dropped_last = dropped;
    end
    wait_done("traffic after Interlaken resets in the segmenter's pipeline");

    reg_read(REG_DROPPED_PACKETS, dropped);
    $display("reset_ilk: %0d resets, packets of 1 to %0d bytes: %0d lost with the FIFO, %0d dropped by %0d resets, at most %0d at one",
             PIPELINE_RESETS, longest, u_rx.lost - lost_before, dropped - dropped_before, hits, worst);
    if (worst > most_dropped)
      bench_fail($sformatf("one Interlaken reset dropped %0d packets of channel %0d, at most %0d allowed",
                           worst, c, most_dropped));
    if (int'(dropped - dropped_before) > u_rx.lost - lost_before)
      bench_fail($sformatf("%0d packets dropped, but only %0d lost", dropped - dropped_before, u_rx.lost - lost_before));
    if (dropped != 0)
      status_expected[ST_DROPPED] = 1;
    check_channel(c);
    check_globals(received_packets + u_rx.lost - int'(dropped), int'(dropped));
  endtask

  // Interlaken resets swept in clk_core cycles after the XON of a channel holding a 64-byte
  // packet and a 600-byte one, both read ahead. At one step the FIFO is cleared while the last
  // beat of the first packet is still in the segmenter and the second packet's first burst has
  // been loaded behind it. A reset may drop at most the first packet.
  localparam int EDGE_FIRST_CYCLES = 2;
  localparam int EDGE_STEPS = 11;

  task automatic reset_ilk_packet_edge();
    int c = 11;
    int hits = 0;
    int cycles;
    logic [31:0] dropped_before;
    logic [31:0] dropped_last;
    logic [31:0] dropped;
    phase = "reset-ilk-edge";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 40;
    latency_max_ns = 120;
    combine_pct = 60;
    rc_gap_pct = 0;
    set_control(1);
    u_xon.level[c] = 0;
    setup_channel(c, 8, 16);
    reg_read(REG_DROPPED_PACKETS, dropped_before);
    dropped_last = dropped_before;
    for (int step = 0; step < EDGE_STEPS; step++) begin
      u_xon.level[c] = 0;
      void'(post_now(c, 64, 0));
      void'(post_now(c, 600, 0));
      ring_doorbell(c);
      wait_reads_settled();

      // XON rises at a clk_ilk edge, and the reset follows a counted clk_core edge
      @(posedge clk_ilk);
      #(0.3);
      u_xon.level[c] = 1;
      @(posedge clk_ilk);
      cycles = EDGE_FIRST_CYCLES + step;
      repeat (cycles) @(posedge clk_core);
      #(0.3);
      rst_ilk_n = 0;
      repeat (40) @(posedge clk_ilk);
      #(0.29);
      rst_ilk_n = 1;

      // a dropped last packet is only seen lost at the next one, so the head written back tells
      // when the step is over
      while (wb_last[c] != (posted[c] & 16'hFFFF) || u_rx.busy())
        #(20.0);
      reg_read(REG_DROPPED_PACKETS, dropped);
      if (dropped != dropped_last) begin
        hits++;
        $display("reset_ilk: reset %0d clk_core cycles after the XON of channel %0d dropped %0d packets", cycles, c, dropped - dropped_last);
      end
      if (dropped - dropped_last > 1)
        bench_fail($sformatf("an Interlaken reset %0d clk_core cycles after the XON of channel %0d dropped %0d packets, at most 1 allowed",
                             cycles, c, dropped - dropped_last));
      dropped_last = dropped;
    end
    void'(post_now(c, 64, 0));
    ring_doorbell(c);
    wait_done("Interlaken resets at a packet edge");
    $display("reset_ilk: %0d resets across the XON of channel %0d, %0d dropped a packet, %0d dropped in all",
             EDGE_STEPS, c, hits, dropped_last - dropped_before);
    if (hits == 0)
      bench_fail($sformatf("no Interlaken reset across the XON of channel %0d dropped a packet", c));
    if (dropped_last != 0)
      status_expected[ST_DROPPED] = 1;
    check_channel(c);
    check_globals(received_packets + u_rx.lost - int'(dropped_last), int'(dropped_last));
  endtask

  // cfg reset alone
  task automatic test_reset_cfg();
    logic [31:0] value = 32'h5A5A_1230;
    logic [31:0] data;
    bit ok;
    logic [31:0] unused;
    int accesses_before;
    phase = "reset-cfg-traffic";
    ilk_ready_pct = 95;
    set_control(1);
    for (int c = 0; c < 8; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < 6; i++)
        plan(c, mixed_length(), mixed_offset());
    end
    start_feeder();
    reg_write(channel_reg(CHANNELS - 4, CH_RING_BASE_LO), 32'h0);
    #(500.0);

    phase = "reset-cfg";
    accesses_before = u_reg.accesses;
    fork
      u_reg.access(1, channel_reg(CHANNELS - 4, CH_RING_BASE_LO), value, unused, ok);
    join_none
    while (!u_reg.waiting)
      #(1.0);

    // past the start edge and the core synchronizer, and ahead of the earliest acknowledge
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #(2.0);
    if (u_reg.accesses != accesses_before)
      bench_fail("the write was acknowledged before the cfg reset could cut it");
    rst_cfg_n = 0;
    repeat (5) @(posedge clk_cfg);
    #(2.7);
    rst_cfg_n = 1;
    reg_read(channel_reg(CHANNELS - 4, CH_RING_BASE_LO), data);
    if (data != value)
      bench_fail($sformatf("the write in flight at the cfg reset left %h, expected %h", data, value));
    check_identity();
    for (int c = 0; c < 8; c += 3) begin
      reg_expect(channel_reg(c, CH_RING_BASE_HI), '1, ring_address(c) >> 32, "RING_BASE_HI after a cfg reset");
      reg_expect(channel_reg(c, CH_WB_ADDR_HI), '1, wb_address_of(c) >> 32, "WB_ADDR_HI after a cfg reset");
    end
    reg_expect(REG_CONTROL, 32'h1, 1, "CONTROL after a cfg reset");
    wait_done("traffic across a cfg reset");
    check_some_channels(6);
    check_globals(received_packets, 0);
  endtask

  // register map
  task automatic test_registers();
    logic [11:0] unlisted[6] = '{12'h01C, 12'h020, 12'h100, 12'h400, 12'h7E0, 12'h7FC};
    int channels[6] = '{0, 1, 17, 31, CHANNELS - 2, CHANNELS - 1};
    logic [31:0] words[5];
    logic [31:0] data;
    longint issued;
    int returned;
    rdma_packet packet;
    int reenabled = 36;
    int reenable_rounds = 8;
    int load_packets = 64;
    real enable_ack;
    int stalled;
    int late;
    phase = "registers";
    reg_expect(REG_CONTROL, 32'h1, 0, "CONTROL reset value");
    reg_expect(REG_STATUS, 32'h7F, 0, "STATUS reset value");
    reg_expect(REG_CPL_ERRORS, '1, 0, "CPL_ERRORS reset value");
    reg_expect(REG_DROPPED_PACKETS, '1, 0, "DROPPED_PACKETS reset value");
    reg_expect(REG_SENT_PACKETS, '1, 0, "SENT_PACKETS reset value");
    set_control(1);
    reg_expect(REG_CONTROL, 32'h1, 1, "CONTROL.enable set");
    set_control(0);
    reg_expect(REG_CONTROL, 32'h1, 0, "CONTROL.enable cleared");

    // read-only and unlisted words
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_PARAMS, 32'hFFFF_FFFF);
    reg_write(REG_CPL_ERRORS, 32'h0000_0055);
    reg_write(REG_DROPPED_PACKETS, 32'h0000_0077);
    reg_write(REG_SENT_PACKETS, 32'h0000_0099);
    check_identity();
    check_globals(0, 0);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      reg_expect(unlisted[i], '1, 0, "unlisted address");
    end

    // channel words 0 to 4 read back as written, 5 to 7 ignore writes
    foreach (channels[i]) begin
      for (int w = 0; w < 5; w++) begin
        words[w] = $urandom;
        if (w == 4)
          words[w][31] = 1;
        reg_write(channel_reg(channels[i], 12'(4 * w)), words[w]);
      end
      for (int w = 5; w < 8; w++)
        reg_write(channel_reg(channels[i], 12'(4 * w)), $urandom);
      for (int w = 0; w < 5; w++)
        reg_expect(channel_reg(channels[i], 12'(4 * w)), '1, words[w], $sformatf("channel %0d word %0d", channels[i], w));
      reg_expect(channel_reg(channels[i], CH_PRODUCER), 32'h0000_FFFF, 0, "PRODUCER after enable");
      reg_expect(channel_reg(channels[i], CH_INDICES), '1, 0, "INDICES after enable");
      reg_expect(channel_reg(channels[i], CH_CHANNEL_STATUS), 32'h1, 0, "CHANNEL_STATUS after enable");
      reg_write(channel_reg(channels[i], CH_CONFIG), 32'h0);
      reg_expect(channel_reg(channels[i], CH_CONFIG), 32'h8000_0000, 0, "CONFIG.enable cleared");
    end

    // STATUS latches and clears by writing ones
    u_pcie.send_unexpected(8'hE1);
    #(200.0);
    check_globals(0, 0);
    reg_write(REG_STATUS, ~(32'h1 << ST_UNEXPECTED));
    reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS after writing ones elsewhere");
    reg_write(REG_STATUS, 32'h1 << ST_UNEXPECTED);
    status_expected = 0;
    reg_expect(REG_STATUS, 32'h7F, 0, "STATUS after clearing UNEXPECTED");
    reg_expect(REG_CPL_ERRORS, '1, 1, "CPL_ERRORS after clearing STATUS");

    // CONTROL.enable gates every read
    phase = "registers-gating";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    setup_channel(2, 4, 16);
    for (int i = 0; i < 4; i++)
      void'(post_now(2, range(100, 1000), OFFSET_RANDOM));
    ring_doorbell(2);
    issued = u_pcie.issue_count;
    #(3000.0);
    if (u_pcie.issue_count != issued)
      bench_fail("requests issued while CONTROL.enable is 0");
    reg_expect(channel_reg(2, CH_PRODUCER), 32'h0000_FFFF, 4, "PRODUCER while disabled");
    reg_expect(channel_reg(2, CH_INDICES), '1, 0, "INDICES while disabled");
    set_control(1);
    for (int i = 0; i < 10; i++)
      plan(2, range(4000, 12000), OFFSET_RANDOM);
    start_feeder();
    while (u_pcie.data_reads < 20)
      #(10.0);
    set_control(0);
    #(3000.0);
    set_control(1);
    wait_done("CONTROL.enable gating");

    // CONFIG.enable cleared: fetched packets still go out
    phase = "registers-channel-disable";
    setup_channel(4, 6, 16);
    for (int i = 0; i < 40; i++)
      void'(post_now(4, range(500, 3000), OFFSET_RANDOM));
    ring_doorbell(4);
    while (u_rx.channel_beats[4] < 20)
      #(10.0);
    reg_write(channel_reg(4, CH_CONFIG), {1'b0, 8'h0, 7'd16, 12'h0, 4'd6});
    disable_channel(4);
    wait_done("channel disabled");
    if (limit(4) >= 40)
      bench_fail("every descriptor was fetched before the channel was disabled");
    reg_expect(channel_reg(4, CH_PRODUCER), 32'h0000_FFFF, 40, "PRODUCER of the disabled channel");
    reg_expect(channel_reg(4, CH_INDICES), '1, {16'(limit(4)), 16'(fetched[4])}, "INDICES of the disabled channel");
    check_globals(received_packets, 0);

    // fetches held behind a stalled request port are given back when their channels are disabled
    phase = "registers-fetch-return";
    rq_ready_pct = 0;
    #(20.0);
    for (int c = 8; c < 14; c++) begin
      setup_channel(c, 4, 16);
      for (int i = 0; i < 3; i++)
        void'(post_now(c, range(100, 1000), OFFSET_RANDOM));
      ring_doorbell(c);
    end
    #(500.0);
    for (int c = 8; c < 14; c++) begin
      reg_write(channel_reg(c, CH_CONFIG), {1'b0, 8'h0, 7'd16, 12'h0, 4'd4});
      disable_channel(c);
    end
    #(200.0);

    // the two reads already in the request register and its skid entry still leave
    issued = u_pcie.descriptor_reads;
    for (int c = 8; c < 14; c++)
      disable_time[c] = $realtime + 1000.0;
    rq_ready_pct = 100;
    #(100.0);
    while (descriptor_outstanding > 0)
      #(10.0);
    wait_done("fetches given back");
    if (u_pcie.descriptor_reads - issued > 2)
      bench_fail($sformatf("%0d descriptor reads of disabled channels left the stalled port", u_pcie.descriptor_reads - issued));
    returned = 0;
    for (int c = 8; c < 14; c++) begin
      reg_expect(channel_reg(c, CH_INDICES), '1, {16'(limit(c)), 16'(fetched[c])}, $sformatf("INDICES of disabled channel %0d", c));
      returned += posted[c] - fetched[c];
    end
    if (returned == 0)
      bench_fail("no fetched descriptor was given back");

    // poisoned with a wrong lower address counts as malformed alone
    phase = "registers-poisoned-malformed";
    setup_channel(8, 4, 16);
    packet = post_now(8, 1500, 12'h0C0);
    packet.inject = ERR_POISON_LOWER_ADDRESS;
    packet.inject_block = 1;
    packet.inject_completion = 1;
    void'(post_now(8, range(100, 1000), OFFSET_RANDOM));
    ring_doorbell(8);
    wait_done("poisoned and malformed");
    if (u_rx.bad_packets != 1)
      bench_fail($sformatf("%0d packets ended with ilk_err, expected 1", u_rx.bad_packets));
    reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS after a poisoned completion with a wrong lower address");

    // enabling a channel again after its last beat and before its head advance restarts the
    // head at 0. Small packets on every other channel keep head advances waiting their turn.
    phase = "registers-reenable";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 20;
    latency_max_ns = 60;
    descriptor_latency_max_ns = 60;
    combine_pct = 60;
    for (int c = 0; c < CHANNELS; c++)
      if (c != reenabled)
        setup_channel(c, 6, 8);
    setup_channel(reenabled, 4, 8);
    for (int i = 0; i < load_packets; i++)
      for (int c = 0; c < CHANNELS; c++)
        if (c != reenabled)
          plan(c, range(1, 32), OFFSET_RANDOM);
    start_feeder();
    for (int round = 0; round < reenable_rounds; round++) begin
      packet = post_now(reenabled, range(1, 32), OFFSET_RANDOM);
      u_pcie.delay_block(packet.address, 150);
      ring_doorbell(reenabled);
      while (read_index[reenabled] < posted[reenabled])
        @(posedge clk_core);
      reg_write(channel_reg(reenabled, CH_CONFIG), {1'b0, 8'h0, 7'd8, 12'h0, 4'd4});
      disable_channel(reenabled);
      while (!channel_done(reenabled))
        @(posedge clk_core);
      // the model takes the enable at reg_ack, so a write-back of the old head that leaves
      // before then still counts for the old packets
      reg_write(channel_reg(reenabled, CH_CONFIG), {1'b1, 8'h0, 7'd8, 12'h0, 4'd4});
      enable_again(reenabled);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      plan_length[c].delete();
      plan_offset[c].delete();
    end
    wait_done("channel enabled again before its head advance");
    descriptor_latency_max_ns = 200;
    check_channel(reenabled);
    check_some_channels(4);

    // doorbells beyond the channel count are dropped
    if (CHANNELS < 64) begin
      phase = "registers-doorbell-range";
      u_db.ring(63, 9);
      #(100.0);
      status_expected[ST_DOORBELL] = 1;
      reg_expect(REG_STATUS, 32'h7F, status_expected, "STATUS after a doorbell beyond the channel count");
      // words 0 to 4 read back as written; enabling through CONFIG clears words 5 to 7
      for (int w = 0; w < 8; w++) begin
        reg_write(channel_reg(63, 12'(4 * w)), 32'hFFFF_FFFF);
        reg_expect(channel_reg(63, 12'(4 * w)), '1, (w < 5) ? 32'hFFFF_FFFF : 32'h0,
                   "word of a channel beyond the channel count");
      end
    end
    check_globals(received_packets, 0);

    // no head from before an enable is written back after the enabling write's reg_ack. The
    // request port stalls from the last data read on, so the heads of the five packets wait on
    // rq, in its skid entry and in the ring unit, until after the enable.
    phase = "registers-enable-writeback";
    ilk_ready_pct = 100;
    rq_ready_pct = 100;
    latency_min_ns = 20;
    latency_max_ns = 60;
    setup_channel(0, 3, 8);
    for (int i = 0; i < 5; i++) begin
      packet = post_now(0, range(1, 32), OFFSET_RANDOM);
      u_pcie.delay_block(packet.address, 300 + 200 * i);
    end
    ring_doorbell(0);
    while (read_index[0] < posted[0])
      @(posedge clk_core);
    rq_ready_pct = 0;
    while (!channel_done(0))
      @(posedge clk_core);
    do
      reg_read(channel_reg(0, CH_INDICES), data);
    while (data[31:16] != 16'd5);
    reg_write(channel_reg(0, CH_CONFIG), {1'b0, 8'h0, 7'd8, 12'h0, 4'd3});
    disable_channel(0);
    writeback_time.delete();
    writeback_address.delete();
    writeback_head.delete();
    watch_writebacks = 1;
    fork
      begin
        #(1500.0);
        rq_ready_pct = 100;
      end
    join_none
    u_reg.extra_slack = 300;
    reg_write(channel_reg(0, CH_CONFIG), {1'b1, 8'h0, 7'd8, 12'h0, 4'd3});
    u_reg.extra_slack = 0;
    enable_ack = reg_ack_time;
    #(3000.0);
    watch_writebacks = 0;
    stalled = 0;
    late = 0;
    foreach (writeback_time[i])
      if (writeback_address[i] == wb_address_of(0)) begin
        stalled++;
        if (writeback_time[i] > enable_ack) begin
          if (late == 0)
            $display("head %0d of channel 0 written back at %0.3f ns, after the enabling write's reg_ack at %0.3f ns",
                     writeback_head[i], writeback_time[i], enable_ack);
          late++;
        end
      end
    $display("enable with write-backs waiting: %0d of channel 0 taken while the enable was written, %0d after its reg_ack",
             stalled, late);
    if (late > 0)
      bench_fail($sformatf("%0d head write-backs of channel 0 from before its enable taken after the enabling write's reg_ack", late));
    if (stalled == 0)
      bench_fail("no head write-back of channel 0 waited through its enable");
    enable_again(0);
    check_channel(0);
    check_globals(received_packets, 0);
  endtask

  initial begin
    initialize();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_live[c] = 0;
      chain_end[c] = 0;
      plan_length[c] = {};
      plan_offset[c] = {};
    end
    #(0.0);
    power_on();
    // Each run is forked as a process of its own. Verilator inlines every task into the process
    // that calls it, and with all twelve runs in one process the bench compiled as a single C++
    // function of 600,000 lines that took over 15 minutes to compile.
    case (test_name)
      "workload": fork test_workload(); join
      "single": fork test_single(); join
      "misaligned": fork test_misaligned(); join
      "reorder": fork test_reorder(); join
      "credit": fork test_credit(); join
      "descriptors": fork test_descriptors(); join
      "errors": fork test_errors(); join
      "xon": fork test_xon(); join
      "reset_core": fork test_reset_core(); join
      "reset_ilk": fork test_reset_ilk(); join
      "reset_cfg": fork test_reset_cfg(); join
      "registers": fork test_registers(); join
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may arrive or be requested
    phase = "quiet";
    #(500.0);
    if (u_pcie.outstanding.size() != 0)
      bench_fail($sformatf("%0d reads still outstanding at the end", u_pcie.outstanding.size()));
    if (u_rx.busy())
      bench_fail("a packet is still open at the end");
    if (!failed) begin
      $display("%s: %0d packets received, simulated %0.1f us", test_name, u_rx.packet_count, $realtime / 1000.0);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
