module rdma_tag_table #(
  parameter int CHANNELS = 64
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       alloc_valid,
  input  logic [5:0] alloc_slot,
  input  logic [9:0] alloc_start,
  input  logic [9:0] alloc_end,
  input  logic       dalloc_valid,
  input  logic [5:0] dalloc_channel,
  input  logic [6:0] dalloc_start,
  input  logic [6:0] dalloc_bytes,
  input  logic       free_valid,
  input  logic [5:0] free_slot,

  input  logic [7:0] lookup_tag,
  output logic       lookup_outstanding,
  output logic       lookup_bad,
  output logic [6:0] lookup_next,
  output logic [7:0] lookup_remaining,
  output logic [2:0] lookup_read,

  input  logic       update_valid,
  input  logic       update_descriptor,
  input  logic [5:0] update_slot,
  input  logic [2:0] update_read,
  input  logic       update_outstanding,
  input  logic       update_bad,
  input  logic [6:0] update_next
);

  // data reads, one per slot, in DWs of the block: the next DW expected and
  // the last DW of the request
  logic [63:0] slot_outstanding;
  logic [63:0] slot_bad;
  logic [6:0]  slot_next [64];
  logic [6:0]  slot_last [64];
  logic [6:0]  alloc_last;

  assign alloc_last = 7'(alloc_end[9:2] - 8'd1);

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic       allocate;
    logic       update;
    logic       state_clk;
    logic       request_clk;
    logic       outstanding;
    logic       bad;
    logic [6:0] next;
    logic [6:0] last;

    assign allocate = alloc_valid && alloc_slot == 6'(s);
    assign update = update_valid && !update_descriptor && update_slot == 6'(s);

    rdma_clock_gate u_state_gate (
      .clk,
      .enable(allocate | update | reset),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    rdma_clock_gate u_request_gate (
      .clk,
      .enable(allocate | reset),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge state_clk)
      if (reset)
        outstanding <= 1'b0;
      else
        outstanding <= allocate | update_outstanding;

    always_ff @(posedge state_clk) begin
      bad <= !allocate && update_bad;
      next <= allocate ? alloc_start[8:2] : update_next;
    end

    always_ff @(posedge request_clk)
      last <= alloc_last;

    assign slot_outstanding[s] = outstanding;
    assign slot_bad[s] = bad;
    assign slot_next[s] = next;
    assign slot_last[s] = last;
  end

  // descriptor reads, tag 64 + channel. At most eight are outstanding, so
  // they are kept in eight entries found by channel. Offsets are DWs modulo
  // 32 (address bits 6:2).
  localparam int READS = 8;

  logic [READS-1:0] read_outstanding;
  logic [READS-1:0] read_bad;
  logic [5:0]       read_channel [READS];
  logic [4:0]       read_next [READS];
  logic [4:0]       read_last [READS];
  logic [READS-1:0] read_pick;
  logic [4:0]       dalloc_last;

  assign read_pick = ~read_outstanding & (read_outstanding + 1'b1);
  assign dalloc_last = 5'(dalloc_start[6:2] + dalloc_bytes[6:2] - 5'd1);

  for (genvar r = 0; r < READS; r++) begin : g_read
    logic       allocate;
    logic       update;
    logic       state_clk;
    logic       request_clk;
    logic       outstanding;
    logic       bad;
    logic [5:0] channel;
    logic [4:0] next;
    logic [4:0] last;

    assign allocate = dalloc_valid && read_pick[r];
    assign update = update_valid && update_descriptor && update_read == 3'(r);

    rdma_clock_gate u_state_gate (
      .clk,
      .enable(allocate | update | reset),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    rdma_clock_gate u_request_gate (
      .clk,
      .enable(allocate | reset),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge state_clk)
      if (reset)
        outstanding <= 1'b0;
      else
        outstanding <= allocate | update_outstanding;

    always_ff @(posedge state_clk) begin
      bad <= !allocate && update_bad;
      next <= allocate ? dalloc_start[6:2] : update_next[4:0];
    end

    always_ff @(posedge request_clk) begin
      channel <= dalloc_channel;
      last <= dalloc_last;
    end

    assign read_outstanding[r] = outstanding;
    assign read_bad[r] = bad;
    assign read_channel[r] = channel;
    assign read_next[r] = next;
    assign read_last[r] = last;
  end

  // lookup; tags 128 and up are never outstanding
  logic [5:0]       index;
  logic             data_tag;
  logic             descriptor_tag;
  logic [READS-1:0] read_hit;
  logic [4:0]       hit_next;
  logic [4:0]       hit_last;
  logic [3:0]       hit_span;
  logic [6:0]       slot_span;

  assign index = lookup_tag[5:0];
  assign data_tag = lookup_tag[7:6] == 2'b00;
  assign descriptor_tag = lookup_tag[7:6] == 2'b01;

  always_comb begin
    hit_next = '0;
    hit_last = '0;
    lookup_read = '0;
    for (int r = 0; r < READS; r++) begin
      read_hit[r] = read_outstanding[r] && read_channel[r] == index;
      hit_next |= read_hit[r] ? read_next[r] : 5'd0;
      hit_last |= read_hit[r] ? read_last[r] : 5'd0;
      lookup_read |= read_hit[r] ? 3'(r) : 3'd0;
    end
  end

  assign slot_span = slot_last[index] - slot_next[index];
  assign hit_span = 4'(hit_last - hit_next);

  always_comb
    if (data_tag) begin
      lookup_outstanding = slot_outstanding[index];
      lookup_bad = slot_bad[index];
      lookup_next = slot_next[index];
      lookup_remaining = {1'b0, slot_span} + 8'd1;
    end else begin
      lookup_outstanding = descriptor_tag && read_hit != '0;
      lookup_bad = (read_hit & read_bad) != '0;
      lookup_next = {2'b00, hit_next};
      lookup_remaining = {4'b0000, hit_span} + 8'd1;
    end

  // a descriptor read is allocated only for a channel with none outstanding
  logic [READS-1:0] read_busy;

  always_comb
    for (int r = 0; r < READS; r++)
      read_busy[r] = read_outstanding[r] && read_channel[r] == dalloc_channel;

  assert property (@(posedge clk) disable iff (reset)
    free_valid |-> !slot_outstanding[free_slot]);

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid |-> !slot_outstanding[alloc_slot]);

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid && update_valid && !update_descriptor |-> update_slot != alloc_slot);

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid |-> alloc_start[1:0] == 2'b00 && alloc_end[1:0] == 2'b00 && alloc_start < alloc_end && alloc_end <= 10'd512);

  assert property (@(posedge clk) disable iff (reset)
    dalloc_valid |-> read_pick != '0 && read_busy == '0 && 32'(dalloc_channel) < CHANNELS);

  assert property (@(posedge clk) disable iff (reset)
    dalloc_valid |-> dalloc_start[1:0] == 2'b00 && dalloc_bytes[1:0] == 2'b00 && dalloc_bytes >= 7'd16 && dalloc_bytes <= 7'd64);

endmodule
