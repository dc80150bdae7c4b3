module rdma_ring #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         db_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                db_valid,
  output logic                db_ready,

  input  logic                chan_req_valid,
  output logic                chan_req_ready,
  input  logic                chan_req_we,
  input  logic [5:0]          chan_req_channel,
  input  logic [2:0]          chan_req_word,
  input  logic [31:0]         chan_req_wdata,
  output logic                chan_done_valid,
  output logic [31:0]         chan_done_rdata,

  input  logic [CHANNELS-1:0] chan_enable,

  input  logic                fetch_req_valid,
  output logic                fetch_req_ready,
  input  logic [5:0]          fetch_req_channel,
  input  logic [2:0]          fetch_req_room,
  input  logic                fetch_req_error,
  input  logic                fetch_req_return,
  output logic                fetch_rsp_valid,
  output logic [5:0]          fetch_rsp_channel,
  output logic [2:0]          fetch_rsp_count,
  output logic                fetch_rsp_more,
  output logic [63:0]         fetch_rsp_addr,
  output logic                doorbell_event_valid,
  output logic [5:0]          doorbell_event_channel,
  output logic                start_valid,
  output logic [5:0]          start_channel,

  input  logic                pkt_done_valid,
  input  logic [5:0]          pkt_done_channel,

  output logic                wb_valid,
  output logic [5:0]          wb_channel,
  output logic [63:0]         wb_addr,
  output logic [15:0]         wb_head,
  input  logic                wb_ready,
  input  logic                wb_sent,

  output logic                evt_doorbell
);

  localparam logic [1:0] KIND_REG = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;
  localparam logic [1:0] KIND_HEAD = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  channel;
    logic        flag;
    logic [2:0]  word;
    logic [31:0] data;
  } op_t;

  // the part of a ring context entry that the block keeps: words 0 to 4 as written,
  // the producer, fetch and head indices and the error bit
  typedef struct packed {
    logic [159:0] config_words;
    logic [15:0]  producer;
    logic [15:0]  head;
    logic [15:0]  fetch;
    logic         error;
  } entry_t;

  // doorbell queue
  logic [1:0]  db_count;
  logic [1:0]  db_count_next;
  logic        db_write_pointer;
  logic        db_read_pointer;
  logic [5:0]  db_entry_channel [2];
  logic [15:0] db_entry_producer [2];
  logic        db_push;
  logic        db_pop;
  logic        db_head_valid;
  logic        db_head_drop;
  logic [5:0]  db_head_channel;
  logic [15:0] db_head_producer;

  // head advances, counted per channel
  logic                done_valid;
  logic [5:0]          done_channel;
  logic [9:0]          done_count;
  logic [9:0]          head_count [CHANNELS];
  logic [CHANNELS-1:0] head_request;
  logic [CHANNELS-1:0] wb_wait;
  logic [5:0]          head_last;
  logic                head_granted;
  logic                head_granted_before;

  // head pick, two levels over groups of eight
  logic [63:0]         pick_request;
  logic [7:0]          last_group_request;
  logic [7:0]          group_any;
  logic [7:0][2:0]     group_lowest;
  logic                upper_any;
  logic [2:0]          upper_lowest;
  logic [7:0]          group_any_q;
  logic [7:0][2:0]     group_lowest_q;
  logic                upper_any_q;
  logic [2:0]          upper_lowest_q;
  logic [2:0]          last_group_q;
  logic [7:0]          later_groups;
  logic [2:0]          pick_group;
  logic                head_pick_valid;
  logic [5:0]          head_pick_channel;

  // arbitration
  logic       load_ok;
  logic       want_doorbell;
  logic       want_fetch;
  logic       want_head;
  logic       grant_reg;
  logic       grant_doorbell;
  logic       grant_fetch;
  logic       grant_head;
  logic       grant_any;
  logic [1:0] class_last;
  op_t        op_next;

  // pipeline: read, capture, modify, write back
  logic         read_valid;
  logic         capture_valid;
  logic         modify_valid;
  logic         write_valid;
  op_t          op_early;
  op_t          op_late;
  logic         early_clk;
  logic         late_clk;
  logic         early_in_range;
  logic         enabled_capture;
  logic         enabled_modify;
  logic         in_range_capture;
  logic         in_range_modify;
  logic         head_at_start;
  logic         head_stale;

  logic         sram_ce;
  logic [5:0]   sram_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] sram_wdata;
  entry_t       sram_entry;
  entry_t       write_entry;
  entry_t       entry_in;
  entry_t       read_entry;
  logic         bypass;
  logic         read_clk;

  logic [3:0]   entry_in_size;
  logic [15:0]  entry_in_available;
  logic [14:0]  entry_in_mask;
  logic [7:0]   entry_in_page;
  logic [14:0]  ring_mask;
  logic         ring_of_two;
  logic         available_small;
  logic [2:0]   available_low;

  logic [31:0]  word_in [8];
  logic         channel_active;
  logic         enabling;
  logic         near_end;
  logic         near_page;
  logic [2:0]   limited_room;
  logic [2:0]   to_end;
  logic [2:0]   to_page;
  logic         end_first;
  logic         page_first;
  logic [2:0]   fetch_count;
  logic         fetch_more;
  logic [3:0]   fetch_low_sum;
  logic [12:0]  fetch_high_next;
  logic [15:0]  new_fetch;
  logic [15:0]  new_head;
  logic [14:0]  fetch_position;
  logic [15:0]  address_low_next;
  logic         modify_write;
  logic         modify_fetch;
  logic [31:0]  reg_rdata;
  logic         modify_clk;

  // stage 3 controls, registered at the end of the modify stage
  logic [15:0]  index_write;
  logic         write_enabling;
  logic         write_error;
  logic         write_fetch;
  logic         write_head;
  logic         write_producer;
  logic         write_word;
  logic         respond;
  logic [15:0]  address_low;
  logic [44:0]  address_high;

  logic [159:0] config_out;

  logic         head_writeback;
  logic         wb_free;
  logic         wb_load;
  logic         wb_replace;
  logic         wb_clk;
  logic         wb_handed;
  logic [1:0]   wb_issued;
  logic [1:0]   wb_issued_next;
  logic [1:0]   wb_drain;
  logic         enable_done;
  logic         enable_load;
  logic         enable_wait;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] above(input logic [2:0] position);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = 3'(i) > position;
    end
    return mask;
  endfunction

  // doorbell queue, written from the pins
  assign db_push = db_valid && db_ready;
  assign db_head_valid = db_count != 2'd0;
  assign db_head_channel = db_entry_channel[db_read_pointer];
  assign db_head_producer = db_entry_producer[db_read_pointer];
  assign db_head_drop = db_head_valid && 32'(db_head_channel) >= CHANNELS;
  assign db_pop = db_head_drop || grant_doorbell;
  assign db_count_next = db_count + {1'b0, db_push} - {1'b0, db_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      db_count <= '0;
      db_write_pointer <= 1'b0;
      db_read_pointer <= 1'b0;
      db_ready <= 1'b0;
      evt_doorbell <= 1'b0;
    end else begin
      db_count <= db_count_next;
      db_ready <= db_count_next < 2'd2;
      evt_doorbell <= db_head_drop;
      if (db_push) begin
        db_write_pointer <= !db_write_pointer;
      end
      if (db_pop) begin
        db_read_pointer <= !db_read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_db_entry
    logic        entry_clk;
    logic [5:0]  channel;
    logic [15:0] producer;

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable((db_push && db_write_pointer == 1'(e)) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      channel <= db_data[5:0];
      producer <= db_data[31:16];
    end

    assign db_entry_channel[e] = channel;
    assign db_entry_producer[e] = producer;
  end

  // head advance counters, one incrementer shared by all channels
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= pkt_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_channel <= pkt_done_channel;
  end

  assign done_count = head_count[done_channel] + 10'd1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_head
    logic       done_here;
    logic       taken_here;
    logic       start_here;
    logic       clear;
    logic       count_clk;
    logic [9:0] count;

    assign done_here = done_valid && done_channel == 6'(c);
    assign taken_here = grant_head && head_pick_channel == 6'(c);
    assign start_here = start_valid && start_channel == 6'(c);
    assign clear = reset || start_here || taken_here;
    assign head_request[c] = count != 10'd0 || (wb_wait[c] && !wb_valid);
    assign head_count[c] = count;

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable(clear | done_here),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    // a count taken in the cycle of a new packet restarts at one
    always_ff @(posedge count_clk) begin
      if (clear) begin
        count <= {9'd0, done_here && !reset && !start_here};
      end else begin
        count <= done_count;
      end
    end
  end

  assign pick_request = 64'(head_request);

  // pick stage 1: the lowest request of each group, and the lowest above the last grant in its group
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |pick_request[8*g +: 8];
    assign group_lowest[g] = lowest(pick_request[8*g +: 8]);
  end

  assign last_group_request = pick_request[8*head_last[5:3] +: 8] & above(head_last[2:0]);
  assign upper_any = |last_group_request;
  assign upper_lowest = lowest(last_group_request);

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_lowest_q <= group_lowest;
    upper_any_q <= upper_any;
    upper_lowest_q <= upper_lowest;
    last_group_q <= head_last[5:3];
  end

  // pick stage 2: the last group's upper part, then the groups after it, then from group 0
  assign later_groups = group_any_q & above(last_group_q);
  assign pick_group = (|later_groups) ? lowest(later_groups) : lowest(group_any_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pick_valid <= 1'b0;
      head_pick_channel <= '0;
      head_last <= '0;
      head_granted <= 1'b0;
      head_granted_before <= 1'b0;
    end else begin
      head_pick_valid <= upper_any_q || (|group_any_q);
      if (upper_any_q) begin
        head_pick_channel <= {last_group_q, upper_lowest_q};
      end else begin
        head_pick_channel <= {pick_group, group_lowest_q[pick_group]};
      end
      head_granted <= grant_head;
      head_granted_before <= head_granted;
      if (grant_head) begin
        head_last <= head_pick_channel;
      end
    end
  end

  // register accesses first, then doorbells, fetches and head advances in turn.
  // an operation never starts in the cycle after another one, nor in another one's write cycle
  assign load_ok = !read_valid && !modify_valid;
  assign want_doorbell = db_head_valid && !db_head_drop;
  assign want_fetch = fetch_req_valid;
  // the pick seen two cycles after a grant was made before that grant and may repeat its channel
  assign want_head = head_pick_valid && !(head_granted_before && head_pick_channel == head_last);

  always_comb begin
    grant_reg = 1'b0;
    grant_doorbell = 1'b0;
    grant_fetch = 1'b0;
    grant_head = 1'b0;
    if (load_ok) begin
      if (chan_req_valid) begin
        grant_reg = 1'b1;
      end else begin
        case (class_last)
          KIND_DOORBELL: begin
            if (want_fetch) begin
              grant_fetch = 1'b1;
            end else if (want_head) begin
              grant_head = 1'b1;
            end else if (want_doorbell) begin
              grant_doorbell = 1'b1;
            end
          end
          KIND_FETCH: begin
            if (want_head) begin
              grant_head = 1'b1;
            end else if (want_doorbell) begin
              grant_doorbell = 1'b1;
            end else if (want_fetch) begin
              grant_fetch = 1'b1;
            end
          end
          default: begin
            if (want_doorbell) begin
              grant_doorbell = 1'b1;
            end else if (want_fetch) begin
              grant_fetch = 1'b1;
            end else if (want_head) begin
              grant_head = 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign grant_any = grant_reg || grant_doorbell || grant_fetch || grant_head;
  assign chan_req_ready = grant_reg;
  assign fetch_req_ready = grant_fetch;

  always_comb begin
    op_next = '0;
    if (grant_reg) begin
      op_next.kind = KIND_REG;
      op_next.channel = chan_req_channel;
      op_next.flag = chan_req_we;
      op_next.word = chan_req_word;
      op_next.data = chan_req_wdata;
    end else if (grant_doorbell) begin
      op_next.kind = KIND_DOORBELL;
      op_next.channel = db_head_channel;
      op_next.data = {16'd0, db_head_producer};
    end else if (grant_fetch) begin
      op_next.kind = KIND_FETCH;
      op_next.channel = fetch_req_channel;
      op_next.flag = fetch_req_error;
      op_next.word = {2'd0, fetch_req_return};
      op_next.data = {29'd0, fetch_req_room};
    end else begin
      op_next.kind = KIND_HEAD;
      op_next.channel = head_pick_channel;
      op_next.flag = wb_wait[head_pick_channel];
      op_next.data = {22'd0, head_count[head_pick_channel]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_last <= KIND_HEAD;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      if (grant_doorbell) begin
        class_last <= KIND_DOORBELL;
      end else if (grant_fetch) begin
        class_last <= KIND_FETCH;
      end else if (grant_head) begin
        class_last <= KIND_HEAD;
      end
      read_valid <= grant_any;
      capture_valid <= read_valid;
      modify_valid <= capture_valid;
    end
  end

  // an operation is held in op_early through its read and capture cycles and in op_late
  // through its modify and write cycles. operations start at least two cycles apart, so
  // neither register is overwritten while in use
  rdma_clock_gate u_early_gate (
    .clk(clk),
    .enable(grant_any | reset),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    op_early <= op_next;
    head_at_start <= start_valid && start_channel == head_pick_channel;
  end

  rdma_clock_gate u_late_gate (
    .clk(clk),
    .enable(capture_valid | reset),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  // a head advance granted in the start cycle, or captured from the enabling write, took
  // its count before the enable cleared it, so it goes on with no count and no write-back
  assign head_stale = op_early.kind == KIND_HEAD && (head_at_start || (bypass && write_enabling));

  always_ff @(posedge late_clk) begin
    op_late <= op_early;
    if (head_stale) begin
      op_late.flag <= 1'b0;
      op_late.data <= '0;
    end
    enabled_modify <= enabled_capture;
    in_range_modify <= in_range_capture;
  end

  // an entry beyond the last channel is kept as storage only and never counts as enabled
  assign early_in_range = 32'(op_early.channel) < CHANNELS;

  always_ff @(posedge clk) begin
    enabled_capture <= early_in_range && chan_enable[op_early.channel];
    in_range_capture <= early_in_range;
  end

  // ring context, read in the read cycle and written back in the write cycle
  assign sram_ce = read_valid || write_valid;
  assign sram_addr = write_valid ? op_late.channel : op_early.channel;

  rdma_sram_sp #(
    .WORDS(64),
    .BITS(256)
  ) u_ring_ctx (
    .clk(clk),
    .ce(sram_ce),
    .we(write_valid),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign sram_entry.config_words = sram_rdata[159:0];
  assign sram_entry.producer = sram_rdata[175:160];
  assign sram_entry.fetch = sram_rdata[207:192];
  assign sram_entry.head = sram_rdata[223:208];
  assign sram_entry.error = sram_rdata[224];

  // capture the entry, or the one being written back for the same channel
  assign bypass = write_valid && op_late.channel == op_early.channel;
  assign entry_in = bypass ? write_entry : sram_entry;
  assign entry_in_size = entry_in.config_words[131:128];
  assign entry_in_available = entry_in.producer - entry_in.fetch;
  assign entry_in_mask = 15'((17'd1 << entry_in_size) - 17'd1) | 15'd1;

  // the descriptor's place in its 4 KB page, in 16-byte units
  assign entry_in_page = entry_in.config_words[11:4] + (entry_in.fetch[7:0] & entry_in_mask[7:0]);

  rdma_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture_valid | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // CONFIG.N of 0 is taken as 1
  always_ff @(posedge read_clk) begin
    read_entry <= entry_in;
    ring_mask <= entry_in_mask;
    ring_of_two <= entry_in_size[3:1] == 3'd0;
    available_small <= entry_in_available[15:3] == 13'd0;
    available_low <= entry_in_available[2:0];
    near_page <= &entry_in_page[7:2];
    to_page <= 3'd4 - {1'b0, entry_in_page[1:0]};
  end

  // modify
  assign word_in[0] = read_entry.config_words[31:0];
  assign word_in[1] = read_entry.config_words[63:32];
  assign word_in[2] = read_entry.config_words[95:64];
  assign word_in[3] = read_entry.config_words[127:96];
  assign word_in[4] = read_entry.config_words[159:128];
  assign word_in[5] = {16'd0, read_entry.producer};
  assign word_in[6] = {read_entry.head, read_entry.fetch};
  assign word_in[7] = {31'd0, read_entry.error};

  assign channel_active = enabled_modify && !read_entry.error;
  assign enabling = op_late.kind == KIND_REG && op_late.flag && op_late.word == 3'd4 && op_late.data[31] && !enabled_modify;
  assign near_end = &(read_entry.fetch[14:2] | ~ring_mask[14:2]);
  assign new_head = read_entry.head + {6'd0, op_late.data[9:0]};

  // descriptors to fetch, limited by the room asked for, those posted, the ring's end
  // and the 4 KB page's end
  always_comb begin
    if (available_small && available_low < op_late.data[2:0]) begin
      limited_room = available_low;
    end else begin
      limited_room = op_late.data[2:0];
    end
    if (ring_of_two) begin
      to_end = 3'd2 - {2'd0, read_entry.fetch[0]};
    end else begin
      to_end = 3'd4 - {1'd0, read_entry.fetch[1:0]};
    end
    end_first = near_end && to_end < limited_room;
    page_first = near_page && to_page < limited_room;
    if (!channel_active) begin
      fetch_count = 3'd0;
    end else if (end_first && !(page_first && to_page < to_end)) begin
      fetch_count = to_end;
    end else if (page_first) begin
      fetch_count = to_page;
    end else begin
      fetch_count = limited_room;
    end
    fetch_more = channel_active && !(available_small && available_low == fetch_count);
  end

  // the count arrives late, so only the low three bits wait for it and the rest
  // chooses between the index and its precomputed increment
  assign fetch_low_sum = {1'b0, read_entry.fetch[2:0]} + {1'b0, fetch_count};
  assign fetch_high_next = read_entry.fetch[15:3] + 13'd1;

  always_comb begin
    if (op_late.word[0]) begin
      new_fetch = read_entry.fetch - {13'd0, op_late.data[2:0]};
    end else if (fetch_low_sum[3]) begin
      new_fetch = {fetch_high_next, fetch_low_sum[2:0]};
    end else begin
      new_fetch = {read_entry.fetch[15:3], fetch_low_sum[2:0]};
    end
  end

  // what the write cycle changes
  always_comb begin
    modify_write = 1'b0;
    modify_fetch = 1'b0;
    case (op_late.kind)
      KIND_REG: begin
        modify_write = op_late.flag && op_late.word <= 3'd4;
      end
      KIND_DOORBELL: begin
        modify_write = 1'b1;
      end
      KIND_FETCH: begin
        modify_fetch = !op_late.flag;
        modify_write = op_late.flag || op_late.word[0] || fetch_count != 3'd0;
      end
      default: begin
        modify_write = op_late.data[9:0] != 10'd0;
      end
    endcase
  end

  // register read data, with the enable bit from the configuration mirror
  always_comb begin
    reg_rdata = word_in[op_late.word];
    if (op_late.word == 3'd4 && in_range_modify) begin
      reg_rdata[31] = enabled_modify;
    end
  end

  // descriptor address, the low part here and the carry in the write cycle
  assign fetch_position = read_entry.fetch[14:0] & ring_mask;
  assign address_low_next = {1'b0, read_entry.config_words[18:4]} + {1'b0, fetch_position};

  rdma_clock_gate u_modify_gate (
    .clk(clk),
    .enable(modify_valid | reset),
    .test_enable(scan_en),
    .gated_clk(modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    index_write <= op_late.kind == KIND_HEAD ? new_head : new_fetch;
    write_enabling <= enabling;
    write_error <= op_late.kind == KIND_FETCH && op_late.flag;
    write_fetch <= modify_fetch;
    write_head <= op_late.kind == KIND_HEAD;
    write_producer <= op_late.kind == KIND_DOORBELL;
    write_word <= op_late.kind == KIND_REG;
    address_low <= address_low_next;
    fetch_rsp_count <= fetch_count;
    fetch_rsp_more <= fetch_more;
    chan_done_rdata <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      respond <= 1'b0;
      chan_done_valid <= 1'b0;
      doorbell_event_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid && modify_write;
      respond <= modify_valid && op_late.kind == KIND_FETCH && !op_late.flag && !op_late.word[0];
      chan_done_valid <= (modify_valid && op_late.kind == KIND_REG && !enabling) || (enable_wait && wb_drain == 2'd0);
      doorbell_event_valid <= modify_valid && op_late.kind == KIND_DOORBELL;
      start_valid <= modify_valid && enabling && in_range_modify;
    end
  end

  assign doorbell_event_channel = op_late.channel;
  assign start_channel = op_late.channel;

  // write back: the captured entry with the fields the operation changed
  always_comb begin
    config_out = read_entry.config_words;
    for (int k = 0; k < 5; k++) begin
      if (write_word && op_late.word == 3'(k)) begin
        config_out[32*k +: 32] = op_late.data;
      end
    end
    write_entry = read_entry;
    write_entry.config_words = config_out;
    if (write_producer) begin
      write_entry.producer = op_late.data[15:0];
    end
    if (write_fetch) begin
      write_entry.fetch = index_write;
    end
    if (write_head) begin
      write_entry.head = index_write;
    end
    if (write_error) begin
      write_entry.error = 1'b1;
    end
    if (write_enabling) begin
      write_entry.producer = '0;
      write_entry.fetch = '0;
      write_entry.head = '0;
      write_entry.error = 1'b0;
    end
  end

  assign sram_wdata = {31'd0, write_entry.error, write_entry.head, write_entry.fetch, 16'd0, write_entry.producer, write_entry.config_words};

  // fetch response, one cycle after the write
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      fetch_rsp_channel <= op_late.channel;
      address_high <= read_entry.config_words[63:19] + {44'd0, address_low[15]};
    end
  end

  assign fetch_rsp_addr = {address_high, address_low[14:0], 4'd0};

  // head write-back, one waiting per channel, a newer head replacing the one not yet taken.
  // the start of a channel drops its waiting head, which the enable has cleared
  assign head_writeback = modify_valid && op_late.kind == KIND_HEAD && (op_late.data[9:0] != 10'd0 || op_late.flag);
  assign wb_free = !wb_valid || wb_ready;
  assign wb_load = head_writeback && wb_free;
  assign wb_replace = head_writeback && !wb_free && wb_channel == op_late.channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
      wb_wait <= '0;
    end else begin
      if (wb_load) begin
        wb_valid <= 1'b1;
      end else if (wb_ready || (start_valid && wb_channel == start_channel)) begin
        wb_valid <= 1'b0;
      end

      // cleared when a head operation is granted, so the channel is not picked again for it
      if (grant_head) begin
        wb_wait[head_pick_channel] <= 1'b0;
      end
      if (head_writeback) begin
        wb_wait[op_late.channel] <= !(wb_load || wb_replace);
      end
      if (start_valid) begin
        wb_wait[start_channel] <= 1'b0;
      end
    end
  end

  rdma_clock_gate u_wb_gate (
    .clk(clk),
    .enable(wb_load | wb_replace | reset),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (wb_load) begin
      wb_channel <= op_late.channel;
      wb_addr <= {read_entry.config_words[127:64] & ~64'd3};
    end
    wb_head <= new_head;
  end

  // an enabling write is done only once the write-backs that the issuer holds in the cycle
  // after the start have been taken on rq, because they can carry heads from before the
  // enable. the issuer sends its requests in order, so later write-backs leave after these
  assign wb_issued_next = wb_issued + {1'b0, wb_handed} - {1'b0, wb_sent};

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_handed <= 1'b0;
      wb_issued <= '0;
      wb_drain <= '0;
      enable_done <= 1'b0;
      enable_load <= 1'b0;
      enable_wait <= 1'b0;
    end else begin
      wb_handed <= wb_valid && wb_ready;
      wb_issued <= wb_issued_next;
      if (enable_load) begin
        wb_drain <= wb_issued_next;
      end else if (wb_sent && wb_drain != 2'd0) begin
        wb_drain <= wb_drain - 2'd1;
      end
      enable_done <= modify_valid && enabling;
      enable_load <= enable_done;
      enable_wait <= enable_load || (enable_wait && wb_drain != 2'd0);
    end
  end

endmodule
