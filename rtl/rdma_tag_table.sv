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
  output logic [7:0] lookup_next,
  output logic [7:0] lookup_remaining,

  input  logic       update_valid,
  input  logic [6:0] update_tag,
  input  logic       update_outstanding,
  input  logic       update_bad,
  input  logic [7:0] update_next,
  input  logic [7:0] update_remaining
);

  // offsets and counts are kept in DWs, the next offset is 0 to 128 in a
  // slot and 0 to 47 in a descriptor read
  logic       slot_outstanding [64];
  logic       slot_bad [64];
  logic [7:0] slot_next [64];
  logic [7:0] slot_remaining [64];
  logic [7:0] alloc_remaining;

  logic       channel_outstanding [CHANNELS];
  logic       channel_bad [CHANNELS];
  logic [5:0] channel_next [CHANNELS];
  logic [4:0] channel_remaining [CHANNELS];

  assign alloc_remaining = alloc_end[9:2] - alloc_start[9:2];

  // data read tags
  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic       allocate;
    logic       update;
    logic       release_slot;
    logic       slot_clk;
    logic       outstanding;
    logic       bad;
    logic [7:0] next;
    logic [7:0] remaining;

    assign allocate = alloc_valid && alloc_slot == 6'(s);
    assign update = update_valid && update_tag == 7'(s);
    assign release_slot = free_valid && free_slot == 6'(s);

    rdma_clock_gate u_gate (
      .clk,
      .enable(allocate | update | release_slot | reset),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk)
      if (reset)
        outstanding <= 1'b0;
      else if (allocate)
        outstanding <= 1'b1;
      else if (update)
        outstanding <= update_outstanding;
      else
        outstanding <= 1'b0;

    // a release loads junk here, which the next allocation overwrites
    always_ff @(posedge slot_clk)
      if (allocate) begin
        bad <= 1'b0;
        next <= alloc_start[9:2];
        remaining <= alloc_remaining;
      end else begin
        bad <= update_bad;
        next <= update_next;
        remaining <= update_remaining;
      end

    assign slot_outstanding[s] = outstanding;
    assign slot_bad[s] = bad;
    assign slot_next[s] = next;
    assign slot_remaining[s] = remaining;
  end

  // descriptor read tags, 64 + channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       allocate;
    logic       update;
    logic       channel_clk;
    logic       outstanding;
    logic       bad;
    logic [5:0] next;
    logic [4:0] remaining;

    assign allocate = dalloc_valid && dalloc_channel == 6'(c);
    assign update = update_valid && update_tag == 7'(64 + c);

    rdma_clock_gate u_gate (
      .clk,
      .enable(allocate | update | reset),
      .test_enable(scan_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk)
      if (reset)
        outstanding <= 1'b0;
      else if (allocate)
        outstanding <= 1'b1;
      else
        outstanding <= update_outstanding;

    always_ff @(posedge channel_clk)
      if (allocate) begin
        bad <= 1'b0;
        next <= {1'b0, dalloc_start[6:2]};
        remaining <= dalloc_bytes[6:2];
      end else begin
        bad <= update_bad;
        next <= update_next[5:0];
        remaining <= update_remaining[4:0];
      end

    assign channel_outstanding[c] = outstanding;
    assign channel_bad[c] = bad;
    assign channel_next[c] = next;
    assign channel_remaining[c] = remaining;
  end

  // lookup, tags 128 and up and channels past CHANNELS are never outstanding
  always_comb begin
    lookup_outstanding = 1'b0;
    lookup_bad = 1'b0;
    lookup_next = '0;
    lookup_remaining = '0;
    if (lookup_tag[7:6] == 2'b00) begin
      lookup_outstanding = slot_outstanding[lookup_tag[5:0]];
      lookup_bad = slot_bad[lookup_tag[5:0]];
      lookup_next = slot_next[lookup_tag[5:0]];
      lookup_remaining = slot_remaining[lookup_tag[5:0]];
    end else if (lookup_tag[7:6] == 2'b01 && 32'(lookup_tag[5:0]) < CHANNELS) begin
      lookup_outstanding = channel_outstanding[lookup_tag[5:0]];
      lookup_bad = channel_bad[lookup_tag[5:0]];
      lookup_next = {2'b00, channel_next[lookup_tag[5:0]]};
      lookup_remaining = {3'b000, channel_remaining[lookup_tag[5:0]]};
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    free_valid |-> !slot_outstanding[free_slot]);

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid |-> !slot_outstanding[alloc_slot]);

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid && update_valid |-> update_tag != {1'b0, alloc_slot});

  assert property (@(posedge clk) disable iff (reset)
    dalloc_valid && update_valid |-> update_tag != {1'b1, dalloc_channel});

  assert property (@(posedge clk) disable iff (reset)
    alloc_valid |-> alloc_start[1:0] == 2'b00 && alloc_end[1:0] == 2'b00 && alloc_start < alloc_end);

  assert property (@(posedge clk) disable iff (reset)
    dalloc_valid |-> dalloc_start[1:0] == 2'b00 && dalloc_bytes[1:0] == 2'b00);

endmodule
