module rdma_reorder #(
  parameter int CHANNELS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [255:0] rc_data,
  input  logic         rc_last,
  input  logic         rc_valid,
  output logic         rc_ready,

  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [9:0]   alloc_start,
  input  logic [9:0]   alloc_end,
  input  logic         dalloc_valid,
  input  logic [5:0]   dalloc_channel,
  input  logic [6:0]   dalloc_start,
  input  logic [6:0]   dalloc_bytes,

  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic [9:0]   fill_end,
  output logic         fill_bad,
  output logic         fill_done,

  output logic         dcpl_valid,
  output logic [5:0]   dcpl_channel,
  output logic [127:0] dcpl_data,
  output logic         dcpl_last,
  output logic         dcpl_error,

  input  logic         rd_valid,
  input  logic [9:0]   rd_line0,
  input  logic         rd_two,
  input  logic [9:0]   rd_line1,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,
  output logic [3:0]   rd_block,

  input  logic         free_valid,
  input  logic [5:0]   free_slot,

  output logic         evt_cpl_status,
  output logic         evt_unexpected,
  output logic         evt_malformed,
  output logic         evt_poisoned
);

  logic [7:0]   lookup_tag;
  logic         lookup_outstanding;
  logic         lookup_bad;
  logic [6:0]   lookup_next;
  logic [7:0]   lookup_remaining;
  logic [2:0]   lookup_read;
  logic         update_valid;
  logic         update_descriptor;
  logic [5:0]   update_slot;
  logic [2:0]   update_read;
  logic         update_outstanding;
  logic         update_bad;
  logic [6:0]   update_next;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         abort_valid;
  logic [5:0]   tlp_slot;
  logic [2:0]   tlp_rotate;
  logic [4:0]   tlp_line;
  logic [7:0]   tlp_end;
  logic         tlp_done;
  logic         tlp_bad;

  logic         entry_valid;
  logic         entry_fill;
  logic         entry_write;
  logic         entry_two;
  logic [9:0]   entry_line;
  logic         entry_lower_odd;
  logic [2:0]   entry_rotate;
  logic [7:0]   entry_end;
  logic         entry_done;
  logic         entry_bad;
  logic [255:0] entry_data;

  rdma_cpl_decode u_decode (
    .clk,
    .reset,
    .scan_en,
    .rc_data,
    .rc_last,
    .rc_valid,
    .rc_ready,
    .lookup_tag,
    .lookup_outstanding,
    .lookup_bad,
    .lookup_next,
    .lookup_remaining,
    .lookup_read,
    .update_valid,
    .update_descriptor,
    .update_slot,
    .update_read,
    .update_outstanding,
    .update_bad,
    .update_next,
    .beat_valid,
    .beat_first,
    .beat_last,
    .beat_data,
    .abort_valid,
    .tlp_slot,
    .tlp_rotate,
    .tlp_line,
    .tlp_end,
    .tlp_done,
    .tlp_bad,
    .dcpl_valid,
    .dcpl_channel,
    .dcpl_data,
    .dcpl_last,
    .dcpl_error,
    .evt_cpl_status,
    .evt_unexpected,
    .evt_malformed,
    .evt_poisoned
  );

  rdma_tag_table #(.CHANNELS(CHANNELS)) u_tags (
    .clk,
    .reset,
    .scan_en,
    .alloc_valid,
    .alloc_slot,
    .alloc_start,
    .alloc_end,
    .dalloc_valid,
    .dalloc_channel,
    .dalloc_start,
    .dalloc_bytes,
    .free_valid,
    .free_slot,
    .lookup_tag,
    .lookup_outstanding,
    .lookup_bad,
    .lookup_next,
    .lookup_remaining,
    .lookup_read,
    .update_valid,
    .update_descriptor,
    .update_slot,
    .update_read,
    .update_outstanding,
    .update_bad,
    .update_next
  );

  rdma_write_aligner u_aligner (
    .clk,
    .reset,
    .beat_valid,
    .beat_first,
    .beat_last,
    .beat_data,
    .abort_valid,
    .tlp_slot,
    .tlp_rotate,
    .tlp_line,
    .tlp_end,
    .tlp_done,
    .tlp_bad,
    .entry_valid,
    .entry_fill,
    .entry_write,
    .entry_two,
    .entry_line,
    .entry_lower_odd,
    .entry_rotate,
    .entry_end,
    .entry_done,
    .entry_bad,
    .entry_data
  );

  rdma_reorder_banks u_banks (
    .clk,
    .reset,
    .scan_en,
    .entry_valid,
    .entry_fill,
    .entry_write,
    .entry_two,
    .entry_line,
    .entry_lower_odd,
    .entry_rotate,
    .entry_end,
    .entry_done,
    .entry_bad,
    .entry_data,
    .rd_valid,
    .rd_line0,
    .rd_two,
    .rd_line1,
    .rd_data0,
    .rd_data1,
    .rd_block,
    .fill_valid,
    .fill_slot,
    .fill_end,
    .fill_bad,
    .fill_done
  );

endmodule
