module rdma_ring #(
  parameter int CHANNELS = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           db_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  db_valid,
  output logic                  db_ready,

  input  logic                  chan_req_valid,
  output logic                  chan_req_ready,
  input  logic                  chan_req_we,
  input  logic [5:0]            chan_req_channel,
  input  logic [2:0]            chan_req_word,
  input  logic [31:0]           chan_req_wdata,
  output logic                  chan_done_valid,
  output logic [31:0]           chan_done_rdata,

  input  logic [CHANNELS-1:0]   chan_enable,
  input  logic [4*CHANNELS-1:0] ring_size,

  input  logic                  fetch_req_valid,
  output logic                  fetch_req_ready,
  input  logic [5:0]            fetch_req_channel,
  input  logic [2:0]            fetch_req_room,
  input  logic                  fetch_req_error,
  input  logic                  fetch_req_return,
  output logic                  fetch_rsp_valid,
  output logic [5:0]            fetch_rsp_channel,
  output logic [2:0]            fetch_rsp_count,
  output logic                  fetch_rsp_more,
  output logic [63:0]           fetch_rsp_addr,
  output logic                  doorbell_event_valid,
  output logic [5:0]            doorbell_event_channel,
  output logic                  start_valid,
  output logic [5:0]            start_channel,

  input  logic                  pkt_done_valid,
  input  logic [5:0]            pkt_done_channel,

  output logic                  wb_valid,
  output logic [5:0]            wb_channel,
  output logic [63:0]           wb_addr,
  output logic [15:0]           wb_head,
  input  logic                  wb_ready,

  output logic                  evt_doorbell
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

  // per-channel head advance requests
  logic [9:0]          head_count [CHANNELS];
  logic [CHANNELS-1:0] head_request;
  logic [CHANNELS-1:0] wb_wait;
  logic                head_pick_valid;
  logic [5:0]          head_pick_channel;
  logic [5:0]          head_last;
  logic                head_granted;
  logic [6:0]          head_pick_next;

  // arbitration
  logic       load_ok;
  logic       want_doorbell;
  logic       want_fetch;
  logic       want_head;
  logic       grant_reg;
  logic       grant_doorbell;
  logic       grant_fetch;
  logic       grant_head;
  logic [1:0] class_last;
  op_t        op_next;

  // pipeline
  logic         op0_valid;
  logic         op1_valid;
  logic         op2_valid;
  logic         op3_valid;
  op_t          op0;
  op_t          op1;
  op_t          op2;
  logic [5:0]   op3_channel;
  logic [3:0]   op1_size;
  logic         op1_enabled;
  logic [3:0]   op2_size;
  logic         op2_enabled;
  logic         op3_write;

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;
  logic         bypass;
  logic [255:0] entry_in;
  logic [255:0] read_entry;
  logic [255:0] write_entry;
  logic [255:0] modified_entry;
  logic         read_clk;
  logic         write_clk;

  logic [15:0]  entry_in_producer;
  logic [15:0]  entry_in_fetch;
  logic [15:2]  op1_mask;
  logic [15:0]  available;
  logic         near_end;

  logic [31:0]  word_in [8];
  logic [31:0]  word_out [8];
  logic [15:0]  fetch_index;
  logic [15:0]  head_index;
  logic [15:0]  new_head;
  logic         channel_active;
  logic         enabling;
  logic         available_small;
  logic [2:0]   limited_room;
  logic [2:0]   to_end;
  logic [2:0]   fetch_count;
  logic         fetch_more;
  logic [14:0]  fetch_mask;
  logic         modify_write;
  logic [31:0]  reg_rdata;

  logic         head_writeback;
  logic         wb_free;
  logic         wb_load;
  logic         wb_replace;
  logic [63:0]  entry_wb_addr;
  logic         wb_clk;

  logic         op3_fetch;
  logic [2:0]   op3_count;
  logic         op3_more;
  logic [14:0]  op3_position;

  // round robin pick of the first requester after the last one served
  function automatic logic [6:0] round_robin(input logic [CHANNELS-1:0] request, input logic [5:0] last);
    logic [CHANNELS-1:0] upper;
    logic                found;
    logic [5:0]          index;
    for (int i = 0; i < CHANNELS; i++) begin
      upper[i] = request[i] && i > int'(last);
    end
    found = 1'b0;
    index = '0;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (request[i]) begin
        found = 1'b1;
        index = 6'(i);
      end
    end
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (upper[i]) begin
        index = 6'(i);
      end
    end
    return {found, index};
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

  // head advance counters
  for (genvar c = 0; c < CHANNELS; c++) begin : g_head
    logic done_here;
    logic taken_here;
    logic start_here;

    assign done_here = pkt_done_valid && pkt_done_channel == 6'(c);
    assign taken_here = grant_head && head_pick_channel == 6'(c);
    assign start_here = start_valid && start_channel == 6'(c);
    assign head_request[c] = head_count[c] != 10'd0 || (wb_wait[c] && !wb_valid);

    always_ff @(posedge clk) begin
      if (reset || start_here) begin
        head_count[c] <= '0;
      end else if (taken_here) begin
        head_count[c] <= {9'd0, done_here};
      end else if (done_here) begin
        head_count[c] <= head_count[c] + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pick_valid <= 1'b0;
      head_pick_channel <= '0;
      head_last <= '0;
      head_granted <= 1'b0;
    end else begin
      head_pick_valid <= head_pick_next[6];
      head_pick_channel <= head_pick_next[5:0];
      head_granted <= grant_head;
      if (grant_head) begin
        head_last <= head_pick_channel;
      end
    end
  end

  assign head_pick_next = round_robin(head_request, head_last);

  // register accesses first, then doorbells, fetches and head advances in turn.
  // an operation never starts in the cycle after another one, nor in another one's write cycle
  assign load_ok = !op0_valid && !op2_valid;
  assign want_doorbell = db_head_valid && !db_head_drop;
  assign want_fetch = fetch_req_valid;
  // a pick made in the cycle of the last grant may name the same channel with its old count
  assign want_head = head_pick_valid && !(head_granted && head_pick_channel == head_last);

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
      op0_valid <= 1'b0;
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
    end else begin
      if (grant_doorbell) begin
        class_last <= KIND_DOORBELL;
      end else if (grant_fetch) begin
        class_last <= KIND_FETCH;
      end else if (grant_head) begin
        class_last <= KIND_HEAD;
      end
      op0_valid <= grant_reg || grant_doorbell || grant_fetch || grant_head;
      op1_valid <= op0_valid;
      op2_valid <= op1_valid;
      op3_valid <= op2_valid;
    end
  end

  always_ff @(posedge clk) begin
    op0 <= op_next;
    op1 <= op0;
    op1_size <= ring_size[4*op0.channel +: 4];
    op1_enabled <= chan_enable[op0.channel];
    op2 <= op1;
    op2_size <= op1_size;
    op2_enabled <= op1_enabled;
    op3_channel <= op2.channel;
  end

  // ring context, read in stage 0 and written back in stage 3
  assign sram_we = op3_valid && op3_write;
  assign sram_ce = op0_valid || sram_we;
  assign sram_addr = sram_we ? op3_channel : op0.channel;

  rdma_sram_sp #(
    .WORDS(64),
    .BITS(256)
  ) u_ring_ctx (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(write_entry),
    .rdata(sram_rdata)
  );

  // stage 1 captures the entry, or the one being written back for the same channel
  assign bypass = op3_valid && op3_write && op3_channel == op1.channel;
  assign entry_in = bypass ? write_entry : sram_rdata;
  assign entry_in_producer = entry_in[5*32 +: 16];
  assign entry_in_fetch = entry_in[6*32 +: 16];
  assign op1_mask = 14'(((17'd1 << op1_size) - 17'd1) >> 2);

  rdma_clock_gate u_read_gate (
    .clk(clk),
    .enable(op1_valid | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= entry_in;
    available <= entry_in_producer - entry_in_fetch;
    near_end <= &(entry_in_fetch[15:2] | ~op1_mask);
  end

  // stage 2 modifies the entry
  for (genvar k = 0; k < 8; k++) begin : g_word
    assign word_in[k] = read_entry[32*k +: 32];
    assign modified_entry[32*k +: 32] = word_out[k];
  end

  assign fetch_index = word_in[6][15:0];
  assign head_index = word_in[6][31:16];
  assign new_head = head_index + {6'd0, op2.data[9:0]};
  assign channel_active = op2_enabled && !word_in[7][0];
  assign enabling = op2.kind == KIND_REG && op2.flag && op2.word == 3'd4 && op2.data[31] && !op2_enabled;
  assign fetch_mask = 15'((17'd1 << op2_size) - 17'd1);

  // descriptors to fetch, limited by the room asked for, those posted and the ring's end
  always_comb begin
    available_small = available[15:3] == 13'd0;
    if (available_small && available[2:0] < op2.data[2:0]) begin
      limited_room = available[2:0];
    end else begin
      limited_room = op2.data[2:0];
    end
    if (op2_size == 4'd1) begin
      to_end = 3'd2 - {2'd0, fetch_index[0]};
    end else begin
      to_end = 3'd4 - {1'd0, fetch_index[1:0]};
    end
    if (!channel_active) begin
      fetch_count = 3'd0;
    end else if (near_end && to_end < limited_room) begin
      fetch_count = to_end;
    end else begin
      fetch_count = limited_room;
    end
    fetch_more = channel_active && !(available_small && available[2:0] == fetch_count);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_out[k] = word_in[k];
    end
    modify_write = 1'b0;
    case (op2.kind)
      KIND_REG: begin
        if (op2.flag && op2.word <= 3'd4) begin
          word_out[op2.word] = op2.data;
          modify_write = 1'b1;
        end
        if (enabling) begin
          word_out[5] = '0;
          word_out[6] = '0;
          word_out[7] = '0;
        end
      end
      KIND_DOORBELL: begin
        word_out[5] = op2.data;
        modify_write = 1'b1;
      end
      KIND_FETCH: begin
        if (op2.flag) begin
          word_out[7] = 32'd1;
          modify_write = 1'b1;
        end else if (op2.word[0]) begin
          word_out[6][15:0] = fetch_index - {13'd0, op2.data[2:0]};
          modify_write = 1'b1;
        end else begin
          word_out[6][15:0] = fetch_index + {13'd0, fetch_count};
          modify_write = fetch_count != 3'd0;
        end
      end
      default: begin
        word_out[6][31:16] = new_head;
        modify_write = op2.data[9:0] != 10'd0;
      end
    endcase
  end

  // register read data, with the enable bit from the configuration mirror
  always_comb begin
    reg_rdata = word_in[op2.word];
    if (op2.word == 3'd4) begin
      reg_rdata[31] = op2_enabled;
    end
  end

  rdma_clock_gate u_write_gate (
    .clk(clk),
    .enable(op2_valid | reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= modified_entry;
    op3_position <= fetch_index[14:0] & fetch_mask;
    op3_count <= fetch_count;
    op3_more <= fetch_more;
    chan_done_rdata <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op3_write <= 1'b0;
      op3_fetch <= 1'b0;
      chan_done_valid <= 1'b0;
      doorbell_event_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      op3_write <= op2_valid && modify_write;
      op3_fetch <= op2_valid && op2.kind == KIND_FETCH && !op2.flag && !op2.word[0];
      chan_done_valid <= op2_valid && op2.kind == KIND_REG;
      doorbell_event_valid <= op2_valid && op2.kind == KIND_DOORBELL;
      start_valid <= op2_valid && enabling;
    end
  end

  assign doorbell_event_channel = op3_channel;
  assign start_channel = op3_channel;

  // descriptor address, in the write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= op3_valid && op3_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (op3_fetch) begin
      fetch_rsp_channel <= op3_channel;
      fetch_rsp_count <= op3_count;
      fetch_rsp_more <= op3_more;
      fetch_rsp_addr <= {write_entry[32 +: 32], write_entry[31:4], 4'd0} + {45'd0, op3_position, 4'd0};
    end
  end

  // head write-back, one waiting per channel, a newer head replacing the one not yet taken
  assign head_writeback = op2_valid && op2.kind == KIND_HEAD && (op2.data[9:0] != 10'd0 || op2.flag);
  assign wb_free = !wb_valid || wb_ready;
  assign wb_load = head_writeback && wb_free;
  assign wb_replace = head_writeback && !wb_free && wb_channel == op2.channel;
  assign entry_wb_addr = {word_in[3], word_in[2][31:2], 2'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
      wb_wait <= '0;
    end else begin
      if (wb_load) begin
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end

      // cleared when a head operation is granted, so the channel is not picked again for it
      if (grant_head) begin
        wb_wait[head_pick_channel] <= 1'b0;
      end
      if (head_writeback) begin
        wb_wait[op2.channel] <= !(wb_load || wb_replace);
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
      wb_channel <= op2.channel;
      wb_addr <= entry_wb_addr;
    end
    wb_head <= new_head;
  end

endmodule
