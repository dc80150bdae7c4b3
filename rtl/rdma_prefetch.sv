module rdma_prefetch #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                enable,
  input  logic [CHANNELS-1:0] chan_enable,

  output logic                fetch_req_valid,
  input  logic                fetch_req_ready,
  output logic [5:0]          fetch_req_channel,
  output logic [2:0]          fetch_req_room,
  output logic                fetch_req_error,
  output logic                fetch_req_return,
  input  logic                fetch_rsp_valid,
  input  logic [5:0]          fetch_rsp_channel,
  input  logic [2:0]          fetch_rsp_count,
  input  logic                fetch_rsp_more,
  input  logic [63:0]         fetch_rsp_addr,
  input  logic                doorbell_event_valid,
  input  logic [5:0]          doorbell_event_channel,
  input  logic                start_valid,
  input  logic [5:0]          start_channel,

  output logic                dreq_valid,
  output logic [5:0]          dreq_channel,
  output logic [63:0]         dreq_addr,
  output logic [2:0]          dreq_count,
  input  logic                dreq_ready,

  input  logic                dcpl_valid,
  input  logic [5:0]          dcpl_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        dcpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                dcpl_last,
  input  logic                dcpl_error,

  output logic [CHANNELS-1:0] desc_avail,
  input  logic                desc_read_valid,
  input  logic [5:0]          desc_read_channel,
  output logic                desc_read_ready,
  output logic                desc_data_valid,
  output logic [5:0]          desc_data_channel,
  output logic [63:0]         desc_addr,
  output logic [14:0]         desc_length,
  input  logic                desc_pop_valid,
  input  logic [5:0]          desc_pop_channel,

  output logic                evt_descriptor
);

  localparam int MAX_READS = 8;

  typedef struct packed {
    logic [5:0]  channel;
    logic        last;
    logic        bad;
  } staged_t;

  typedef struct packed {
    logic [63:0] addr;
    logic [14:0] length;
  } descriptor_t;

  typedef struct packed {
    logic [5:0]  channel;
    logic [63:0] addr;
    logic [2:0]  count;
  } dreq_t;

  // per-channel state
  logic [2:0]          cached [CHANNELS];
  logic [1:0]          first [CHANNELS];
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] failed;
  logic [CHANNELS-1:0] report;

  // fetch pick, two levels over groups of eight
  logic [CHANNELS-1:0] fetch_candidate;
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
  logic                fetch_pick_valid;
  logic [5:0]          fetch_pick_channel;
  logic [5:0]          fetch_last;

  // fetch requests
  logic                pick_still;
  logic                pick_report;
  logic                fetch_ok;
  logic                fetch_load;
  logic                return_load;
  logic                returning;
  logic [5:0]          return_channel;
  logic [2:0]          return_count;
  logic [1:0]          fetches;
  logic [3:0]          reads;
  logic                rsp_empty;
  logic                rsp_queue;

  // descriptor read queue
  dreq_t      dreq_entry [2];
  dreq_t      dreq_head;
  logic [1:0] dreq_count_entries;
  logic       dreq_write_pointer;
  logic       dreq_read_pointer;
  logic       dreq_pop;
  logic       dreq_drop;

  // staging
  staged_t     staged [8];
  descriptor_t staged_descriptor [8];
  staged_t     staged_head;
  descriptor_t staged_write;
  logic [2:0] stage_write_pointer;
  logic [2:0] stage_read_pointer;
  logic [3:0] stage_count;
  logic       stage_push;
  logic       stage_pop;
  logic       stage_valid;
  staged_t    stage;
  logic [2:0] stage_entry;
  logic [5:0] stage_channel;
  logic       stage_discard;
  logic       stage_write;
  logic       stage_fail;
  logic       stage_end;
  logic [1:0] stage_slot;

  // cache access
  logic        write_pending;
  logic [7:0]  write_addr;
  logic [2:0]  write_entry;
  logic        read_accept;
  logic        cache_ce;
  logic [7:0]  cache_addr;
  logic [63:0] cache_rdata_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cache_rdata_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_valid;
  logic [5:0]  read_channel;
  logic        data_clk;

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

  // fetch candidates: error reports, and channels with posted descriptors and room in the cache
  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    assign fetch_candidate[c] = report[c] || (chan_enable[c] && pending[c] && !busy[c] && !failed[c] && cached[c] != 3'd4);
  end

  assign pick_request = 64'(fetch_candidate);

  // pick stage 1: the lowest request of each group, and the lowest above the last pick in its group
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |pick_request[8*g +: 8];
    assign group_lowest[g] = lowest(pick_request[8*g +: 8]);
  end

  assign last_group_request = pick_request[8*fetch_last[5:3] +: 8] & above(fetch_last[2:0]);
  assign upper_any = |last_group_request;
  assign upper_lowest = lowest(last_group_request);

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_lowest_q <= group_lowest;
    upper_any_q <= upper_any;
    upper_lowest_q <= upper_lowest;
    last_group_q <= fetch_last[5:3];
  end

  // pick stage 2: the last group's upper part, then the groups after it, then from group 0
  assign later_groups = group_any_q & above(last_group_q);
  assign pick_group = (|later_groups) ? lowest(later_groups) : lowest(group_any_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pick_valid <= 1'b0;
      fetch_pick_channel <= '0;
    end else begin
      fetch_pick_valid <= upper_any_q || (|group_any_q);
      if (upper_any_q) begin
        fetch_pick_channel <= {last_group_q, upper_lowest_q};
      end else begin
        fetch_pick_channel <= {pick_group, group_lowest_q[pick_group]};
      end
    end
  end

  // a pick is two cycles old, so it is taken only if the channel is still a candidate.
  // at most two fetches are between the ring and the issuer, and eight reads outstanding
  assign pick_still = fetch_candidate[fetch_pick_channel];
  assign pick_report = report[fetch_pick_channel];
  assign fetch_ok = enable && fetches < 2'd2 && reads < 4'(MAX_READS);

  // the request register is loaded only while empty.
  // descriptors fetched for a channel disabled before its read was issued are given back first
  assign return_load = !fetch_req_valid && returning;
  assign fetch_load = !fetch_req_valid && !returning && fetch_pick_valid && pick_still && (pick_report || fetch_ok);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_req_valid <= 1'b0;
      fetch_last <= '0;
    end else begin
      if (fetch_load || return_load) begin
        fetch_req_valid <= 1'b1;
      end else if (fetch_req_ready) begin
        fetch_req_valid <= 1'b0;
      end
      if (fetch_load) begin
        fetch_last <= fetch_pick_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      fetch_req_channel <= return_channel;
      fetch_req_error <= 1'b0;
      fetch_req_return <= 1'b1;
      fetch_req_room <= return_count;
    end else if (fetch_load) begin
      fetch_req_channel <= fetch_pick_channel;
      fetch_req_error <= pick_report;
      fetch_req_return <= 1'b0;
      fetch_req_room <= 3'd4 - cached[fetch_pick_channel];
    end
  end

  // an empty response ends the fetch, the others wait for the issuer
  assign rsp_empty = fetch_rsp_valid && fetch_rsp_count == 3'd0;
  assign rsp_queue = fetch_rsp_valid && fetch_rsp_count != 3'd0;

  // a read for a channel disabled since its fetch is dropped here, since the issuer never takes it,
  // and its descriptors are returned to the ring's fetch index
  assign dreq_drop = dreq_valid && !chan_enable[dreq_channel] && !returning;
  assign dreq_pop = dreq_valid && (dreq_ready || dreq_drop);

  always_ff @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
    end else if (dreq_drop) begin
      returning <= 1'b1;
    end else if (return_load) begin
      returning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dreq_drop) begin
      return_channel <= dreq_channel;
      return_count <= dreq_count;
    end
  end

  // reads are outstanding from the fetch until dcpl_last
  always_ff @(posedge clk) begin
    if (reset) begin
      fetches <= '0;
      reads <= '0;
    end else begin
      fetches <= fetches + {1'b0, fetch_load && !pick_report} - {1'b0, rsp_empty} - {1'b0, dreq_pop};
      reads <= reads + {3'd0, fetch_load && !pick_report} - {3'd0, rsp_empty} - {3'd0, dreq_drop} - {3'd0, dcpl_valid && dcpl_last};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dreq_count_entries <= '0;
      dreq_write_pointer <= 1'b0;
      dreq_read_pointer <= 1'b0;
    end else begin
      dreq_count_entries <= dreq_count_entries + {1'b0, rsp_queue} - {1'b0, dreq_pop};
      if (rsp_queue) begin
        dreq_write_pointer <= !dreq_write_pointer;
      end
      if (dreq_pop) begin
        dreq_read_pointer <= !dreq_read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_dreq_entry
    logic entry_clk;
    dreq_t entry;

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable((rsp_queue && dreq_write_pointer == 1'(e)) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.channel <= fetch_rsp_channel;
      entry.addr <= fetch_rsp_addr;
      entry.count <= fetch_rsp_count;
    end

    assign dreq_entry[e] = entry;
  end

  assign dreq_valid = dreq_count_entries != 2'd0;
  assign dreq_head = dreq_entry[dreq_read_pointer];
  assign dreq_channel = dreq_head.channel;
  assign dreq_addr = dreq_head.addr;
  assign dreq_count = dreq_head.count;

  // staging, emptied one descriptor a cycle into the cache
  assign stage_push = dcpl_valid;
  assign stage_pop = stage_count != 4'd0;
  assign staged_head = staged[stage_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
    end else begin
      stage_count <= stage_count + {3'd0, stage_push} - {3'd0, stage_pop};
      if (stage_push) begin
        stage_write_pointer <= stage_write_pointer + 3'd1;
      end
      if (stage_pop) begin
        stage_read_pointer <= stage_read_pointer + 3'd1;
      end
    end
  end

  // a popped descriptor is checked against its channel in the next cycle, and written
  // in the cycle after from its staging register, which no push reaches before
  // seven more descriptors have arrived
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_pop) begin
      stage <= staged_head;
      stage_entry <= stage_read_pointer;
    end
  end

  assign stage_channel = stage.channel;
  assign stage_end = stage.last;
  // the rest of a read is dropped after a bad descriptor, until its last
  assign stage_discard = failed[stage_channel] && busy[stage_channel];
  assign stage_fail = stage_valid && !stage_discard && stage.bad;
  assign stage_write = stage_valid && !stage_discard && !stage.bad;
  assign stage_slot = first[stage_channel] + cached[stage_channel][1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_descriptor <= 1'b0;
    end else begin
      evt_descriptor <= stage_fail;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_stage_entry
    logic        entry_clk;
    staged_t     entry;
    descriptor_t descriptor;
    logic [15:0] length;

    assign length = dcpl_data[79:64];

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable((stage_push && stage_write_pointer == 3'(e)) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // only the address and the length of a descriptor are kept
    always_ff @(posedge entry_clk) begin
      entry.channel <= dcpl_channel;
      entry.last <= dcpl_last;
      entry.bad <= dcpl_error || length == 16'd0 || length > 16'd16384;
      descriptor.addr <= dcpl_data[63:0];
      descriptor.length <= length[14:0];
    end

    assign staged[e] = entry;
    assign staged_descriptor[e] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      write_addr <= {stage_channel, stage_slot};
      write_entry <= stage_entry;
    end
  end

  assign staged_write = staged_descriptor[write_entry];

  // cache writes come first, so the issuer's read waits in a write cycle
  assign desc_read_ready = !write_pending;
  assign read_accept = desc_read_valid && !write_pending;
  assign cache_ce = write_pending || desc_read_valid;
  assign cache_addr = write_pending ? write_addr : {desc_read_channel, first[desc_read_channel]};

  rdma_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_desc_cache_lo (
    .clk(clk),
    .ce(cache_ce),
    .we(write_pending),
    .addr(cache_addr),
    .wdata(staged_write.addr),
    .rdata(cache_rdata_lo)
  );

  rdma_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_desc_cache_hi (
    .clk(clk),
    .ce(cache_ce),
    .we(write_pending),
    .addr(cache_addr),
    .wdata({49'd0, staged_write.length}),
    .rdata(cache_rdata_hi)
  );

  // read data, registered in the cycle after the access
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      desc_data_valid <= 1'b0;
    end else begin
      read_valid <= read_accept;
      desc_data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_channel <= desc_read_channel;
    end
  end

  rdma_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_valid | reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    desc_data_channel <= read_channel;
    desc_addr <= cache_rdata_lo;
    desc_length <= cache_rdata_hi[14:0];
  end

  // per-channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic start_here;
    logic load_here;
    logic rsp_here;
    logic stage_here;
    logic pop_here;
    logic drop_here;

    assign start_here = start_valid && start_channel == 6'(c);
    assign load_here = fetch_load && fetch_pick_channel == 6'(c);
    assign rsp_here = fetch_rsp_valid && fetch_rsp_channel == 6'(c);
    assign stage_here = stage_valid && stage_channel == 6'(c);
    assign pop_here = desc_pop_valid && desc_pop_channel == 6'(c);
    assign drop_here = dreq_drop && dreq_channel == 6'(c);
    assign desc_avail[c] = cached[c] != 3'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        cached[c] <= '0;
        first[c] <= '0;
        busy[c] <= 1'b0;
        pending[c] <= 1'b0;
        failed[c] <= 1'b0;
        report[c] <= 1'b0;
      end else begin
        // a write and a pop of one channel in one cycle leave the count as it was
        if (start_here) begin
          cached[c] <= '0;
        end else if (stage_here && stage_write && !pop_here) begin
          cached[c] <= cached[c] + 3'd1;
        end else if (pop_here && !(stage_here && stage_write)) begin
          cached[c] <= cached[c] - 3'd1;
        end

        if (start_here) begin
          first[c] <= '0;
        end else if (pop_here) begin
          first[c] <= first[c] + 2'd1;
        end

        if (load_here && !pick_report) begin
          busy[c] <= 1'b1;
        end else if ((rsp_here && fetch_rsp_count == 3'd0) || drop_here || (stage_here && stage_end)) begin
          busy[c] <= 1'b0;
        end

        // a doorbell applied after the fetch read the entry sets the bit again
        if (start_here) begin
          pending[c] <= 1'b0;
        end else if (doorbell_event_valid && doorbell_event_channel == 6'(c)) begin
          pending[c] <= 1'b1;
        end else if (rsp_here) begin
          pending[c] <= fetch_rsp_more;
        end

        if (start_here) begin
          failed[c] <= 1'b0;
        end else if (stage_here && stage_fail) begin
          failed[c] <= 1'b1;
        end

        if (start_here) begin
          report[c] <= 1'b0;
        end else if (stage_here && stage_fail) begin
          report[c] <= 1'b1;
        end else if (load_here) begin
          report[c] <= 1'b0;
        end
      end
    end
  end

endmodule
