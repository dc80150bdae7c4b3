`timescale 1ns/1ps

module tb_registers;

  localparam int CHANNELS = 48;
  localparam int USED = 8;
  localparam int FAIL_LENGTH_CHANNEL = 5;
  localparam int FAIL_LENGTH_INDEX = 7;
  localparam int FAIL_READ_CHANNEL = 6;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic reset_core;
  logic reset_cfg;

  always #0.5 clk_core = !clk_core;
  always #5.03 clk_cfg = !clk_cfg;

  rdma_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .reset(reset_core));
  rdma_reset_sync u_cfg_reset (.clk(clk_cfg), .rst_n(rst_cfg_n), .scan_mode(1'b0), .reset(reset_cfg));

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack_unit;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // core side
  logic                  chan_req_valid;
  logic                  chan_req_ready;
  logic                  chan_req_we;
  logic [5:0]            chan_req_channel;
  logic [2:0]            chan_req_word;
  logic [31:0]           chan_req_wdata;
  logic                  chan_done_valid;
  logic [31:0]           chan_done_rdata;
  logic                  enable;
  logic [CHANNELS-1:0]   chan_enable;
  logic [7*CHANNELS-1:0] credit;

  logic [31:0] db_data = '0;
  logic        db_valid = 1'b0;
  logic        db_ready_unit;
  logic        db_ready;

  logic        fetch_req_valid;
  logic        fetch_req_ready;
  logic [5:0]  fetch_req_channel;
  logic [2:0]  fetch_req_room;
  logic        fetch_req_error;
  logic        fetch_req_return;
  logic        fetch_rsp_valid;
  logic [5:0]  fetch_rsp_channel;
  logic [2:0]  fetch_rsp_count;
  logic        fetch_rsp_more;
  logic [63:0] fetch_rsp_addr;
  logic        doorbell_event_valid;
  logic [5:0]  doorbell_event_channel;
  logic        start_valid;
  logic [5:0]  start_channel;

  logic        pkt_done_valid = 1'b0;
  logic [5:0]  pkt_done_channel = '0;
  logic        wb_valid;
  logic [5:0]  wb_channel;
  logic [63:0] wb_addr;
  logic [15:0] wb_head;
  logic        wb_ready = 1'b0;
  logic        wb_sent = 1'b0;

  logic        dreq_valid;
  logic [5:0]  dreq_channel;
  logic [63:0] dreq_addr;
  logic [2:0]  dreq_count;
  logic        dreq_ready;
  logic        dreq_ready_random = 1'b0;
  bit          dreq_hold = 1'b0;
  logic        dcpl_valid = 1'b0;
  logic [5:0]  dcpl_channel = '0;
  logic [127:0] dcpl_data = '0;
  logic        dcpl_last = 1'b0;
  logic        dcpl_error = 1'b0;
  logic [CHANNELS-1:0] desc_avail;
  logic        desc_read_valid = 1'b0;
  logic [5:0]  desc_read_channel = '0;
  logic        desc_read_ready;
  logic        desc_data_valid;
  logic [5:0]  desc_data_channel;
  logic [63:0] desc_addr;
  logic [14:0] desc_length;
  logic        desc_pop_valid = 1'b0;
  logic [5:0]  desc_pop_channel = '0;

  logic evt_descriptor;
  logic evt_doorbell;

  rdma_reg_port u_reg_port (
    .clk(clk_cfg), .reset(reset_cfg), .scan_en(1'b0),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_unit), .reg_rdata(reg_rdata),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .core_ack(core_ack), .core_rdata(core_rdata)
  );

  assign reg_ack = reg_ack_unit && rst_cfg_n;
  assign db_ready = db_ready_unit && rst_core_n;

  rdma_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .core_ack(core_ack), .core_rdata(core_rdata),
    .chan_req_valid(chan_req_valid), .chan_req_ready(chan_req_ready), .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel), .chan_req_word(chan_req_word), .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid), .chan_done_rdata(chan_done_rdata),
    .enable(enable), .chan_enable(chan_enable), .credit(credit),
    .evt_cpl_status(1'b0), .evt_unexpected(1'b0), .evt_malformed(1'b0), .evt_poisoned(1'b0),
    .evt_descriptor(evt_descriptor), .evt_doorbell(evt_doorbell), .evt_dropped(1'b0), .evt_sent(pkt_done_valid)
  );

  rdma_ring #(.CHANNELS(CHANNELS)) u_ring (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .db_data(db_data), .db_valid(db_valid), .db_ready(db_ready_unit),
    .chan_req_valid(chan_req_valid), .chan_req_ready(chan_req_ready), .chan_req_we(chan_req_we),
    .chan_req_channel(chan_req_channel), .chan_req_word(chan_req_word), .chan_req_wdata(chan_req_wdata),
    .chan_done_valid(chan_done_valid), .chan_done_rdata(chan_done_rdata),
    .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid), .fetch_req_ready(fetch_req_ready), .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room), .fetch_req_error(fetch_req_error), .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid), .fetch_rsp_channel(fetch_rsp_channel), .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more), .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid), .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid), .start_channel(start_channel),
    .pkt_done_valid(pkt_done_valid), .pkt_done_channel(pkt_done_channel),
    .wb_valid(wb_valid), .wb_channel(wb_channel), .wb_addr(wb_addr), .wb_head(wb_head), .wb_ready(wb_ready),
    .wb_sent(wb_sent),
    .evt_doorbell(evt_doorbell)
  );

  rdma_prefetch #(.CHANNELS(CHANNELS)) u_prefetch (
    .clk(clk_core), .reset(reset_core), .scan_en(1'b0),
    .enable(enable), .chan_enable(chan_enable),
    .fetch_req_valid(fetch_req_valid), .fetch_req_ready(fetch_req_ready), .fetch_req_channel(fetch_req_channel),
    .fetch_req_room(fetch_req_room), .fetch_req_error(fetch_req_error), .fetch_req_return(fetch_req_return),
    .fetch_rsp_valid(fetch_rsp_valid), .fetch_rsp_channel(fetch_rsp_channel), .fetch_rsp_count(fetch_rsp_count),
    .fetch_rsp_more(fetch_rsp_more), .fetch_rsp_addr(fetch_rsp_addr),
    .doorbell_event_valid(doorbell_event_valid), .doorbell_event_channel(doorbell_event_channel),
    .start_valid(start_valid), .start_channel(start_channel),
    .dreq_valid(dreq_valid), .dreq_channel(dreq_channel), .dreq_addr(dreq_addr), .dreq_count(dreq_count), .dreq_ready(dreq_ready),
    .dcpl_valid(dcpl_valid), .dcpl_channel(dcpl_channel), .dcpl_data(dcpl_data), .dcpl_last(dcpl_last), .dcpl_error(dcpl_error),
    .desc_avail(desc_avail), .desc_read_valid(desc_read_valid), .desc_read_channel(desc_read_channel),
    .desc_read_ready(desc_read_ready), .desc_data_valid(desc_data_valid), .desc_data_channel(desc_data_channel),
    .desc_addr(desc_addr), .desc_length(desc_length), .desc_pop_valid(desc_pop_valid), .desc_pop_channel(desc_pop_channel),
    .evt_descriptor(evt_descriptor)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // host memory
  function automatic logic [63:0] ring_base(input int c);
    // close below a 512 KB boundary, so descriptor addresses carry into bit 19
    return 64'h0000_0A00_0007_FE40 + 64'(c) * 64'h1_0000_0000;
  endfunction

  function automatic logic [63:0] wb_base(input int c);
    return 64'h0000_0B00_0000_0000 + 64'(c) * 64'h100 + 64'h8;
  endfunction

  function automatic logic [63:0] buffer_addr(input int c, input int index);
    return {16'hB0FF, 8'(c), 8'h00, 16'(index), 16'(index * 7 + c)};
  endfunction

  function automatic logic [15:0] packet_length(input int c, input int index, input int epoch);
    if (c == FAIL_LENGTH_CHANNEL && index == FAIL_LENGTH_INDEX && epoch == 0) begin
      return 16'd0;
    end
    if (c == FAIL_LENGTH_CHANNEL && index == 1 && epoch == 2) begin
      return 16'd16385;
    end
    return 16'(1 + (c * 131 + index * 977) % 16384);
  endfunction

  int ring_bits [USED];
  int epoch [USED];

  // register master, clk_cfg; inputs change at the falling edge
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(negedge clk_cfg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (cycles > 16) begin
      fail($sformatf("reg_ack after %0d cycles", cycles));
    end
    rdata = reg_rdata;
    @(negedge clk_cfg);
    reg_req = 1'b0;
    if (reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
    @(negedge clk_cfg);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  function automatic logic [11:0] channel_reg(input int c, input int offset);
    return 12'(32'h800 + 32 * c + offset);
  endfunction

  // issuer stand-in: descriptor reads, completions, packets and write-backs
  typedef struct {
    int channel;
    int index;
    int count;
    bit fail_read;
    longint due;
  } read_t;

  read_t       reads [$];
  bit          read_outstanding [CHANNELS];
  int          fetch_expected [CHANNELS];
  int          producer [CHANNELS];
  int          delivered [CHANNELS];
  bit          reading [CHANNELS];
  int          reads_left [CHANNELS];
  longint      pop_time [CHANNELS];
  longint      ready_time [CHANNELS];
  int          heads [CHANNELS];
  int          done_queue [$];
  int          wb_last [CHANNELS];
  bit          fail_read_armed = 1'b0;
  int          fail_read_done = 0;
  longint      now = 0;
  int          cpl_read = -1;
  int          cpl_position = 0;

  always @(posedge clk_core) begin
    now++;
  end

  // like the issuer, a descriptor read is taken only for an enabled channel
  assign dreq_ready = dreq_ready_random && enable && chan_enable[dreq_channel] && !dreq_hold;

  always @(posedge clk_core) begin
    if (reset_core) begin
      dreq_ready_random <= 1'b0;
    end else begin
      dreq_ready_random <= ($urandom % 4) != 0;
      if (dreq_valid && dreq_ready) begin
        int c;
        int position;
        read_t r;
        c = dreq_channel;
        position = fetch_expected[c] % (1 << ring_bits[c]);
        if (read_outstanding[c]) begin
          fail($sformatf("second descriptor read on channel %0d", c));
        end
        if (reads.size() >= 8) begin
          fail("more than eight descriptor reads");
        end
        if (dreq_addr != ring_base(c) + 64'(position) * 16) begin
          fail($sformatf("channel %0d descriptor read at %h, expected %h", c, dreq_addr, ring_base(c) + 64'(position) * 16));
        end
        if (dreq_count == 0 || dreq_count > 4 || position + int'(dreq_count) > (1 << ring_bits[c])) begin
          fail($sformatf("channel %0d descriptor count %0d at %0d", c, dreq_count, position));
        end
        if (int'(dreq_count) > ((producer[c] - fetch_expected[c]) & 16'hFFFF)) begin
          fail($sformatf("channel %0d fetched past the producer", c));
        end
        r.channel = c;
        r.index = fetch_expected[c];
        r.count = dreq_count;
        r.fail_read = fail_read_armed && c == FAIL_READ_CHANNEL && fail_read_done == 0;
        if (r.fail_read) begin
          fail_read_done = 1;
        end
        r.due = now + 10 + $urandom % 150;
        reads.push_back(r);
        read_outstanding[c] = 1'b1;
        fetch_expected[c] = (fetch_expected[c] + int'(dreq_count)) & 16'hFFFF;
      end
    end
  end

  // completions, one descriptor a cycle, reads in any order once due
  always @(posedge clk_core) begin
    dcpl_valid <= 1'b0;
    dcpl_last <= 1'b0;
    dcpl_error <= 1'b0;
    if (!reset_core) begin
      if (cpl_read < 0 && reads.size() != 0 && ($urandom % 3) != 0) begin
        int pick;
        pick = $urandom % reads.size();
        if (reads[pick].due <= now) begin
          cpl_read = pick;
          cpl_position = 0;
        end
      end
      if (cpl_read >= 0) begin
        read_t r;
        int index;
        r = reads[cpl_read];
        index = (r.index + cpl_position) & 16'hFFFF;
        dcpl_valid <= 1'b1;
        dcpl_channel <= 6'(r.channel);
        dcpl_data <= {48'h5A5A_5A5A_5A5A, packet_length(r.channel, index, epoch[r.channel]), buffer_addr(r.channel, index)};
        if (r.fail_read) begin
          dcpl_error <= 1'b1;
          dcpl_last <= 1'b1;
          cpl_position = r.count;
        end else begin
          cpl_position++;
          dcpl_last <= cpl_position == r.count;
        end
        if (cpl_position == r.count) begin
          read_outstanding[r.channel] = 1'b0;
          reads.delete(cpl_read);
          cpl_read = -1;
        end
      end
    end
  end

  // issuer stand-in: reads a channel's head descriptor one to three times, pops it some time
  // after the last read, and reports the packet done later still
  typedef struct {
    longint due;
    int     channel;
  } head_read_t;

  head_read_t  head_reads [$];
  longint      cycle = 0;
  int          read_wait_cycles = 0;
  int          head_read_count = 0;

  always @(posedge clk_core) begin
    pkt_done_valid <= 1'b0;
    desc_pop_valid <= 1'b0;
    cycle++;
    if (reset_core) begin
      desc_read_valid <= 1'b0;
      head_reads.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        reading[c] = 1'b0;
        pop_time[c] = 0;
        ready_time[c] = 0;
      end
    end else begin
      int popped;
      bit presenting;

      // the read data comes exactly two cycles after the accepting cycle
      if (desc_data_valid) begin
        int c;
        if (head_reads.size() == 0 || head_reads[0].due != cycle) begin
          fail("descriptor data without a read two cycles before");
        end else begin
          c = head_reads[0].channel;
          void'(head_reads.pop_front());
          if (int'(desc_data_channel) != c) begin
            fail($sformatf("descriptor data for channel %0d, read for %0d", desc_data_channel, c));
          end
          if (desc_addr != buffer_addr(c, delivered[c]) || 16'(desc_length) != packet_length(c, delivered[c], epoch[c])) begin
            fail($sformatf("channel %0d descriptor %0d: %h %0d", c, delivered[c], desc_addr, desc_length));
          end
          reading[c] = 1'b0;
          reads_left[c]--;
          if (reads_left[c] == 0) begin
            pop_time[c] = cycle + 1 + $urandom % 20;
          end
        end
      end
      if (head_reads.size() != 0 && head_reads[0].due < cycle) begin
        fail($sformatf("no descriptor data for the read of channel %0d", head_reads[0].channel));
        void'(head_reads.pop_front());
      end

      if (desc_read_valid && desc_read_ready) begin
        head_read_t r;
        r.due = cycle + 2;
        r.channel = desc_read_channel;
        head_reads.push_back(r);
        head_read_count++;
        desc_read_valid <= 1'b0;
        presenting = 1'b0;
      end else begin
        presenting = desc_read_valid;
        if (desc_read_valid) begin
          read_wait_cycles++;
        end
      end

      // one pop a cycle, and the channel is read again only once its new head is visible
      popped = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (popped < 0 && reads_left[c] == 0 && pop_time[c] != 0 && pop_time[c] <= cycle && ($urandom % 2) == 0) begin
          popped = c;
        end
      end
      if (popped >= 0) begin
        desc_pop_valid <= 1'b1;
        desc_pop_channel <= 6'(popped);
        pop_time[popped] = 0;
        ready_time[popped] = cycle + 2;
        delivered[popped] = (delivered[popped] + 1) & 16'hFFFF;
        done_queue.push_back(popped);
      end

      if (!presenting && ($urandom % 3) != 0) begin
        int start;
        start = $urandom % CHANNELS;
        for (int k = 0; k < CHANNELS; k++) begin
          int c;
          c = (start + k) % CHANNELS;
          if (desc_avail[c] && !reading[c] && c != popped && ready_time[c] <= cycle && pop_time[c] == 0 && !presenting) begin
            if (reads_left[c] == 0) begin
              reads_left[c] = 1 + $urandom % 3;
            end
            reading[c] = 1'b1;
            desc_read_valid <= 1'b1;
            desc_read_channel <= 6'(c);
            presenting = 1'b1;
          end
        end
      end

      if (done_queue.size() != 0 && ($urandom % 4) != 0) begin
        int c;
        c = done_queue.pop_front();
        pkt_done_valid <= 1'b1;
        pkt_done_channel <= 6'(c);
        heads[c] = (heads[c] + 1) & 16'hFFFF;
      end
    end
  end

  always @(posedge clk_core) begin
    if (reset_core) begin
      wb_ready <= 1'b0;
      wb_sent <= 1'b0;
    end else begin
      wb_ready <= ($urandom % 3) == 0;
      wb_sent <= wb_valid && wb_ready;
      if (wb_valid && wb_ready) begin
        int c;
        c = wb_channel;
        if (wb_addr != wb_base(c)) begin
          fail($sformatf("write-back address %h for channel %0d", wb_addr, c));
        end
        if (((int'(wb_head) - wb_last[c]) & 16'hFFFF) == 0 || ((int'(wb_head) - wb_last[c]) & 16'hFFFF) > 16'h8000 ||
            ((heads[c] - int'(wb_head)) & 16'hFFFF) > 16'h8000) begin
          fail($sformatf("channel %0d write-back head %0d after %0d, head %0d", c, wb_head, wb_last[c], heads[c]));
        end
        wb_last[c] = int'(wb_head);
      end
    end
  end

  // doorbells
  semaphore db_lock = new(1);
  int       db_wait_longest = 0;

  task automatic ring(input int c, input int value);
    int waited;
    db_lock.get(1);
    @(negedge clk_core);
    db_valid = 1'b1;
    db_data = {16'(value), 10'd0, 6'(c)};
    waited = 0;
    while (!db_ready) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited > db_wait_longest) begin
      db_wait_longest = waited;
    end
    @(negedge clk_core);
    db_valid = 1'b0;
    if (c < CHANNELS) begin
      producer[c] = value;
    end
    db_lock.put(1);
  endtask

  task automatic configure(input int c, input int bits, input int credit_value);
    ring_bits[c] = bits;
    reg_write(channel_reg(c, 'h00), ring_base(c)[31:0] | 32'h5);
    reg_write(channel_reg(c, 'h04), ring_base(c)[63:32]);
    reg_write(channel_reg(c, 'h08), wb_base(c)[31:0] | 32'h2);
    reg_write(channel_reg(c, 'h0C), wb_base(c)[63:32]);
    reg_write(channel_reg(c, 'h10), {1'b0, 8'd0, 7'(credit_value), 12'd0, 4'(bits)});
    reg_write(channel_reg(c, 'h10), {1'b1, 8'd0, 7'(credit_value), 12'd0, 4'(bits)});
    producer[c] = 0;
    fetch_expected[c] = 0;
    delivered[c] = 0;
    heads[c] = 0;
    wb_last[c] = 0;
  endtask

  // post up to the ring size ahead of the head
  task automatic post(input int c, input int total);
    int target;
    target = producer[c];
    while (target != total) begin
      int room;
      room = (1 << ring_bits[c]) - ((target - heads[c]) & 16'hFFFF);
      if (room > 0) begin
        target = target + 1 + ($urandom % room);
        if (target > total) begin
          target = total;
        end
        ring(c, target);
      end else begin
        repeat (20) @(posedge clk_core);
      end
    end
  endtask

  task automatic wait_idle(input int c, input int count);
    int limit;
    limit = 0;
    while (heads[c] != count && limit < 200000) begin
      @(posedge clk_core);
      limit++;
    end
    if (heads[c] != count) begin
      fail($sformatf("channel %0d head %0d, expected %0d", c, heads[c], count));
    end
  endtask

  logic [31:0] value;
  int          start_cycle;
  int          accepted_count;
  int          totals [USED];

  initial begin
    for (int c = 0; c < USED; c++) begin
      epoch[c] = 0;
    end
    #30;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #50;

    // global registers
    $display("%0t global registers", $time);
    reg_expect(12'h000, 32'h5244_4D41, "ID");
    reg_expect(12'h004, {16'd0, 8'd64, 8'(CHANNELS)}, "PARAMS");
    reg_expect(12'h008, 32'd0, "CONTROL after reset");
    reg_write(12'h008, 32'd1);
    reg_expect(12'h008, 32'd1, "CONTROL");
    reg_expect(12'h040, 32'd0, "unlisted address");
    reg_expect(channel_reg(CHANNELS, 'h00), 32'd0, "channel out of range");

    // channel registers read back as written
    $display("%0t channel registers read back as written", $time);
    for (int c = 0; c < USED; c++) begin
      configure(c, (c % 3 == 0) ? 3 : 6, c + 1);
    end
    reg_expect(channel_reg(2, 'h00), ring_base(2)[31:0] | 32'h5, "RING_BASE_LO");
    reg_expect(channel_reg(2, 'h04), ring_base(2)[63:32], "RING_BASE_HI");
    reg_expect(channel_reg(2, 'h08), wb_base(2)[31:0] | 32'h2, "WB_ADDR_LO");
    reg_expect(channel_reg(2, 'h10), {1'b1, 8'd0, 7'd3, 12'd0, 4'd6}, "CONFIG");
    reg_expect(channel_reg(2, 'h18), 32'd0, "INDICES after enable");
    reg_write(channel_reg(2, 'h18), 32'hFFFF_FFFF);
    reg_expect(channel_reg(2, 'h18), 32'd0, "INDICES is read-only");
    if (credit[7*2 +: 7] != 7'd3 || !chan_enable[2]) begin
      fail("configuration mirror");
    end

    // doorbells alone: at least one every two cycles
    $display("%0t doorbells alone: at least one every two cycles", $time);
    @(negedge clk_core);
    start_cycle = int'(now);
    accepted_count = 0;
    db_valid = 1'b1;
    for (int i = 0; i < 64; i++) begin
      db_data = {16'd0, 10'd0, 6'(40 + (i % 8))};
      while (!db_ready) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
      accepted_count++;
    end
    db_valid = 1'b0;
    if (int'(now) - start_cycle > 2 * accepted_count + 4) begin
      fail($sformatf("%0d doorbells took %0d cycles", accepted_count, int'(now) - start_cycle));
    end

    // a doorbell for a channel past CHANNELS is dropped and flagged
    $display("%0t a doorbell for a channel past CHANNELS is dropped and flagged", $time);
    ring(CHANNELS + 2, 5);
    repeat (10) @(posedge clk_core);
    reg_expect(12'h00C, 32'h20, "STATUS.DOORBELL");
    reg_write(12'h00C, 32'h20);
    reg_expect(12'h00C, 32'h0, "STATUS cleared");

    // traffic on every channel; channel 5 meets a descriptor of length 0
    $display("%0t traffic on every channel; channel 5 meets a descriptor of length 0", $time);
    for (int c = 0; c < USED; c++) begin
      totals[c] = (c == FAIL_LENGTH_CHANNEL) ? 12 : 60 + 10 * c;
    end
    fork
      for (int c = 0; c < USED; c++) begin
        automatic int channel = c;
        fork
          post(channel, totals[channel]);
        join_none
      end
    join
    wait fork;
    for (int c = 0; c < USED; c++) begin
      if (c != FAIL_LENGTH_CHANNEL) begin
        wait_idle(c, totals[c]);
      end
    end
    wait_idle(FAIL_LENGTH_CHANNEL, FAIL_LENGTH_INDEX);
    repeat (200) @(posedge clk_core);
    if (delivered[FAIL_LENGTH_CHANNEL] != FAIL_LENGTH_INDEX) begin
      fail($sformatf("channel %0d delivered %0d descriptors", FAIL_LENGTH_CHANNEL, delivered[FAIL_LENGTH_CHANNEL]));
    end
    if (desc_avail[FAIL_LENGTH_CHANNEL]) begin
      fail("a descriptor of length 0 became available");
    end
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h1C), 32'd1, "CHANNEL_STATUS after a length error");
    reg_expect(12'h00C, 32'h10, "STATUS.DESCRIPTOR");
    for (int c = 0; c < USED; c++) begin
      if (c != FAIL_LENGTH_CHANNEL) begin
        reg_expect(channel_reg(c, 'h18), {16'(totals[c]), 16'(totals[c])}, $sformatf("INDICES of channel %0d", c));
        reg_expect(channel_reg(c, 'h14), 32'(totals[c]), $sformatf("PRODUCER of channel %0d", c));
        if (wb_last[c] != totals[c]) begin
          fail($sformatf("channel %0d last write-back %0d", c, wb_last[c]));
        end
      end
    end
    reg_expect(12'h018, 32'(totals[0] + totals[1] + totals[2] + totals[3] + totals[4] + totals[6] + totals[7] + FAIL_LENGTH_INDEX), "SENT_PACKETS");

    // re-enable clears the error and the indices
    $display("%0t re-enable clears the error and the indices", $time);
    reg_write(12'h00C, 32'h10);
    epoch[FAIL_LENGTH_CHANNEL] = 1;
    configure(FAIL_LENGTH_CHANNEL, 3, 2);
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h1C), 32'd0, "CHANNEL_STATUS after enable");
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h18), 32'd0, "INDICES after enable");
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h14), 32'd0, "PRODUCER after enable");
    post(FAIL_LENGTH_CHANNEL, 20);
    wait_idle(FAIL_LENGTH_CHANNEL, 20);

    // a bad descriptor inside a read drops the rest of that read
    $display("%0t a bad descriptor inside a read drops the rest of the read", $time);
    reg_write(12'h00C, 32'h10);
    epoch[FAIL_LENGTH_CHANNEL] = 2;
    configure(FAIL_LENGTH_CHANNEL, 3, 2);
    ring(FAIL_LENGTH_CHANNEL, 4);
    wait_idle(FAIL_LENGTH_CHANNEL, 1);
    repeat (200) @(posedge clk_core);
    if (delivered[FAIL_LENGTH_CHANNEL] != 1 || heads[FAIL_LENGTH_CHANNEL] != 1 || desc_avail[FAIL_LENGTH_CHANNEL]) begin
      fail($sformatf("channel %0d delivered %0d descriptors of a read with a bad second one", FAIL_LENGTH_CHANNEL, delivered[FAIL_LENGTH_CHANNEL]));
    end
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h1C), 32'd1, "CHANNEL_STATUS after a length over 16384");
    reg_expect(channel_reg(FAIL_LENGTH_CHANNEL, 'h18), {16'd1, 16'd4}, "INDICES after a length over 16384");
    reg_expect(12'h00C, 32'h10, "STATUS.DESCRIPTOR after a length over 16384");
    reg_write(12'h00C, 32'h10);

    // a descriptor read that ends in error stops its channel
    $display("%0t a descriptor read that ends in error stops its channel", $time);
    fail_read_armed = 1'b1;
    post(FAIL_READ_CHANNEL, totals[FAIL_READ_CHANNEL] + 5);
    repeat (2000) @(posedge clk_core);
    reg_expect(channel_reg(FAIL_READ_CHANNEL, 'h1C), 32'd1, "CHANNEL_STATUS after a failed read");
    reg_expect(12'h00C, 32'h10, "STATUS.DESCRIPTOR after a failed read");
    if (heads[FAIL_READ_CHANNEL] != totals[FAIL_READ_CHANNEL]) begin
      fail("packets sent after a failed descriptor read");
    end

    // a channel disabled while its descriptor read waits gives the descriptors back
    $display("%0t disable with a descriptor read waiting", $time);
    dreq_hold = 1'b1;
    post(7, totals[7] + 3);
    repeat (60) @(posedge clk_core);
    if (!(dreq_valid && dreq_channel == 6'd7)) begin
      fail("no descriptor read waiting for channel 7");
    end
    reg_write(channel_reg(7, 'h10), {1'b0, 8'd0, 7'd8, 12'd0, 4'd6});
    dreq_hold = 1'b0;
    repeat (100) @(posedge clk_core);
    reg_expect(channel_reg(7, 'h18), {16'(totals[7]), 16'(totals[7])}, "INDICES after a disable");
    configure(7, 6, 8);
    post(7, 5);
    wait_idle(7, 5);

    // a clk_cfg reset during a write: the write completes, the next access works
    $display("%0t a clk_cfg reset during a write: the write completes, the next access works", $time);
    fork
      begin
        logic [31:0] unused;
        reg_access(1'b1, channel_reg(3, 'h0C), 32'h1234_5678, unused);
      end
      begin
        repeat (3) @(posedge clk_cfg);
        #1;
        if (!cfg_req) begin
          fail("the clk_cfg reset missed the access");
        end
        rst_cfg_n = 1'b0;
        #23;
        rst_cfg_n = 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk_cfg);
    reg_req = 1'b0;
    @(negedge clk_cfg);
    reg_expect(channel_reg(3, 'h0C), 32'h1234_5678, "write in flight across a clk_cfg reset");
    reg_expect(12'h000, 32'h5244_4D41, "ID after a clk_cfg reset");

    // doorbells share the ring's updates with fetches and head advances, but are never starved
    $display("longest doorbell wait under traffic: %0d cycles", db_wait_longest);
    if (db_wait_longest > 20) begin
      fail($sformatf("a doorbell waited %0d cycles", db_wait_longest));
    end
    $display("head reads: %0d, cycles a read waited for a cache write: %0d", head_read_count, read_wait_cycles);
    $display("descriptors delivered: %0d %0d %0d %0d %0d %0d %0d %0d", delivered[0], delivered[1], delivered[2], delivered[3], delivered[4], delivered[5], delivered[6], delivered[7]);
    if (errors == 0) begin
      $display("PASS tb_registers");
    end else begin
      $display("FAIL tb_registers (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_registers (time-out)");
    $finish;
  end

endmodule
