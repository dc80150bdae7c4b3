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

  output logic                desc_valid,
  output logic [5:0]          desc_channel,
  output logic [63:0]         desc_addr,
  output logic [14:0]         desc_length,
  input  logic                desc_ready,
  input  logic [CHANNELS-1:0] desc_want,

  output logic                evt_descriptor
);

  localparam int MAX_READS = 8;

  typedef struct packed {
    logic [5:0]  channel;
    logic        last;
    logic        bad;
    logic [63:0] addr;
    logic [14:0] length;
  } staged_t;

  typedef struct packed {
    logic [5:0]  channel;
    logic [63:0] addr;
    logic [2:0]  count;
  } dreq_t;

  typedef struct packed {
    logic [5:0]  channel;
    logic [63:0] addr;
    logic [14:0] length;
  } desc_t;

  // per-channel state
  logic [2:0]          cached [CHANNELS];
  logic [1:0]          first [CHANNELS];
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] failed;
  logic [CHANNELS-1:0] discard;
  logic [CHANNELS-1:0] report;
  logic [CHANNELS-1:0] delivering;

  // fetch requests
  logic [CHANNELS-1:0] fetch_candidate;
  logic                fetch_ok;
  logic [6:0]          fetch_pick_next;
  logic                fetch_pick_valid;
  logic [5:0]          fetch_pick_channel;
  logic [5:0]          fetch_last;
  logic                fetch_load;
  logic                return_load;
  logic                returning;
  logic [5:0]          return_channel;
  logic [2:0]          return_count;
  logic                fetch_load_error;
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
  staged_t    staged [8];
  staged_t    staged_head;
  logic [2:0] stage_write_pointer;
  logic [2:0] stage_read_pointer;
  logic [3:0] stage_count;
  logic       stage_push;
  logic       stage_pop;
  logic [5:0] stage_channel;
  logic       stage_discard;
  logic       stage_write;
  logic       stage_fail;
  logic       stage_end;
  logic [1:0] stage_slot;

  // cache access
  logic        cache_valid;
  logic        cache_we;
  logic [7:0]  cache_addr;
  logic [63:0] cache_wdata_lo;
  logic [63:0] cache_wdata_hi;
  logic [63:0] cache_rdata_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cache_rdata_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cache_clk;

  // delivery
  logic [CHANNELS-1:0] deliver_candidate;
  logic [6:0]          deliver_pick_next;
  logic                deliver_pick_valid;
  logic [5:0]          deliver_pick_channel;
  logic [5:0]          deliver_last;
  logic                deliver_issued;
  logic                deliver_issue;
  logic                read1_valid;
  logic [5:0]          read1_channel;
  logic                read2_valid;
  logic [5:0]          read2_channel;
  desc_t               desc_entry [2];
  desc_t               desc_head;
  logic [1:0]          desc_count_entries;
  logic                desc_write_pointer;
  logic                desc_read_pointer;
  logic                desc_pop;
  logic [1:0]          desc_inflight;
  logic                accepted;
  logic [5:0]          accepted_channel;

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

  // error reports first, then channels with posted descriptors and room in the cache.
  // at most two fetches are between the ring and the issuer, and eight reads outstanding
  assign fetch_ok = fetches < 2'd2 && reads < 4'(MAX_READS);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    assign fetch_candidate[c] = report[c] || (fetch_ok && enable && chan_enable[c] && pending[c] && !busy[c] && !failed[c] && cached[c] != 3'd4);
  end

  assign fetch_pick_next = round_robin(fetch_candidate, fetch_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pick_valid <= 1'b0;
      fetch_pick_channel <= '0;
    end else begin
      fetch_pick_valid <= fetch_pick_next[6];
      fetch_pick_channel <= fetch_pick_next[5:0];
    end
  end

  // the request register is loaded only while empty, so a pick is never older than the last load.
  // descriptors fetched for a channel disabled before its read was issued are given back first
  assign return_load = !fetch_req_valid && returning;
  assign fetch_load = !fetch_req_valid && !returning && fetch_pick_valid;
  assign fetch_load_error = report[fetch_pick_channel];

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
      fetch_req_error <= fetch_load_error;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      fetches <= '0;
      reads <= '0;
    end else begin
      fetches <= fetches + {1'b0, fetch_load && !fetch_load_error} - {1'b0, rsp_empty} - {1'b0, dreq_pop};
      reads <= reads + {3'd0, fetch_load && !fetch_load_error} - {3'd0, rsp_empty} - {3'd0, dreq_drop} - {3'd0, stage_pop && stage_end};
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

  // staging, written to the cache ahead of any read
  assign stage_push = dcpl_valid;
  assign stage_pop = stage_count != 4'd0;
  assign staged_head = staged[stage_read_pointer];
  assign stage_channel = staged_head.channel;
  assign stage_end = staged_head.last;
  assign stage_discard = discard[stage_channel];
  assign stage_fail = stage_pop && !stage_discard && staged_head.bad;
  assign stage_write = stage_pop && !stage_discard && !staged_head.bad;
  assign stage_slot = first[stage_channel] + cached[stage_channel][1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      evt_descriptor <= 1'b0;
    end else begin
      stage_count <= stage_count + {3'd0, stage_push} - {3'd0, stage_pop};
      if (stage_push) begin
        stage_write_pointer <= stage_write_pointer + 3'd1;
      end
      if (stage_pop) begin
        stage_read_pointer <= stage_read_pointer + 3'd1;
      end
      evt_descriptor <= stage_fail;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_stage_entry
    logic entry_clk;
    staged_t entry;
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
      entry.addr <= dcpl_data[63:0];
      entry.length <= length[14:0];
    end

    assign staged[e] = entry;
  end

  // a channel is skipped while its descriptor is on the way, and in the cycle after the
  // issuer took it, until desc_want has caught up
  for (genvar c = 0; c < CHANNELS; c++) begin : g_deliver
    assign deliver_candidate[c] = desc_want[c] && cached[c] != 3'd0 && !delivering[c] && !(accepted && accepted_channel == 6'(c));
  end

  assign deliver_pick_next = round_robin(deliver_candidate, deliver_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      deliver_pick_valid <= 1'b0;
      deliver_pick_channel <= '0;
      deliver_last <= '0;
      deliver_issued <= 1'b0;
    end else begin
      deliver_pick_valid <= deliver_pick_next[6];
      deliver_pick_channel <= deliver_pick_next[5:0];
      deliver_issued <= deliver_issue;
      if (deliver_issue) begin
        deliver_last <= deliver_pick_channel;
      end
    end
  end

  // a pick made in the cycle of the last issue may name the same channel with its old count
  assign deliver_issue = !stage_pop && deliver_pick_valid && cached[deliver_pick_channel] != 3'd0 &&
                         !(deliver_issued && deliver_pick_channel == deliver_last) &&
                         3'(desc_count_entries) + 3'(desc_inflight) < 3'd2;

  // cache access register
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_valid <= 1'b0;
      cache_we <= 1'b0;
    end else begin
      cache_valid <= stage_write || deliver_issue;
      cache_we <= stage_write;
    end
  end

  rdma_clock_gate u_cache_gate (
    .clk(clk),
    .enable(stage_write | deliver_issue | reset),
    .test_enable(scan_en),
    .gated_clk(cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    if (stage_write) begin
      cache_addr <= {stage_channel, stage_slot};
    end else begin
      cache_addr <= {deliver_pick_channel, first[deliver_pick_channel]};
    end
    cache_wdata_lo <= staged_head.addr;
    cache_wdata_hi <= {49'd0, staged_head.length};
  end

  rdma_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_desc_cache_lo (
    .clk(clk),
    .ce(cache_valid),
    .we(cache_we),
    .addr(cache_addr),
    .wdata(cache_wdata_lo),
    .rdata(cache_rdata_lo)
  );

  rdma_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_desc_cache_hi (
    .clk(clk),
    .ce(cache_valid),
    .we(cache_we),
    .addr(cache_addr),
    .wdata(cache_wdata_hi),
    .rdata(cache_rdata_hi)
  );

  // read data is captured in the cycle after the access
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      desc_count_entries <= '0;
      desc_write_pointer <= 1'b0;
      desc_read_pointer <= 1'b0;
      accepted <= 1'b0;
    end else begin
      read1_valid <= deliver_issue;
      read2_valid <= read1_valid;
      desc_count_entries <= desc_count_entries + {1'b0, read2_valid} - {1'b0, desc_pop};
      if (read2_valid) begin
        desc_write_pointer <= !desc_write_pointer;
      end
      if (desc_pop) begin
        desc_read_pointer <= !desc_read_pointer;
      end
      accepted <= desc_pop;
    end
  end

  always_ff @(posedge clk) begin
    read1_channel <= deliver_pick_channel;
    read2_channel <= read1_channel;
    accepted_channel <= desc_channel;
  end

  assign desc_inflight = {1'b0, read1_valid} + {1'b0, read2_valid};

  for (genvar e = 0; e < 2; e++) begin : g_desc_entry
    logic entry_clk;
    desc_t entry;

    rdma_clock_gate u_gate (
      .clk(clk),
      .enable((read2_valid && desc_write_pointer == 1'(e)) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.channel <= read2_channel;
      entry.addr <= cache_rdata_lo;
      entry.length <= cache_rdata_hi[14:0];
    end

    assign desc_entry[e] = entry;
  end

  assign desc_valid = desc_count_entries != 2'd0;
  assign desc_head = desc_entry[desc_read_pointer];
  assign desc_channel = desc_head.channel;
  assign desc_addr = desc_head.addr;
  assign desc_length = desc_head.length;
  assign desc_pop = desc_valid && desc_ready;

  // per-channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic start_here;
    logic load_here;
    logic rsp_here;
    logic stage_here;
    logic issue_here;
    logic pop_here;
    logic drop_here;

    assign start_here = start_valid && start_channel == 6'(c);
    assign load_here = fetch_load && fetch_pick_channel == 6'(c);
    assign rsp_here = fetch_rsp_valid && fetch_rsp_channel == 6'(c);
    assign stage_here = stage_pop && stage_channel == 6'(c);
    assign issue_here = deliver_issue && deliver_pick_channel == 6'(c);
    assign pop_here = desc_pop && desc_channel == 6'(c);
    assign drop_here = dreq_drop && dreq_channel == 6'(c);

    always_ff @(posedge clk) begin
      if (reset) begin
        cached[c] <= '0;
        first[c] <= '0;
        busy[c] <= 1'b0;
        pending[c] <= 1'b0;
        failed[c] <= 1'b0;
        discard[c] <= 1'b0;
        report[c] <= 1'b0;
        delivering[c] <= 1'b0;
      end else begin
        if (start_here) begin
          cached[c] <= '0;
          first[c] <= '0;
        end else if (stage_here && stage_write) begin
          cached[c] <= cached[c] + 3'd1;
        end else if (issue_here) begin
          cached[c] <= cached[c] - 3'd1;
          first[c] <= first[c] + 2'd1;
        end

        if (load_here && !fetch_load_error) begin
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

        // the rest of a read is dropped after a bad descriptor
        if (stage_here && stage_end) begin
          discard[c] <= 1'b0;
        end else if (stage_here && stage_fail) begin
          discard[c] <= 1'b1;
        end

        if (issue_here) begin
          delivering[c] <= 1'b1;
        end else if (pop_here) begin
          delivering[c] <= 1'b0;
        end
      end
    end
  end

endmodule
