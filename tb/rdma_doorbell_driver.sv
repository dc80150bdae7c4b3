module rdma_doorbell_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] db_data,
  output logic        db_valid,
  input  logic        db_ready
);

  import rdma_tb_pkg::*;

  logic [31:0] pending[$];
  longint accepted = 0;
  longint valid_cycles = 0;
  longint cycle = 0;
  longint first_accept_cycle = -1;
  longint release_cycle = -1;
  longint last_accept_time[CHANNELS];
  int last_producer[CHANNELS];
  bit stream = 0;
  bit flush_pending = 0;
  bit taken = 0;

  initial begin
    db_valid = 0;
    db_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      last_accept_time[c] = 0;
      last_producer[c] = 0;
    end
  end

  // reserved bits carry noise, since the block ignores them
  function automatic void ring(int channel, int producer);
    pending.push_back({16'(producer), 10'(7 * producer + 13 * channel), 6'(channel)});
  endfunction

  function automatic void flush();
    flush_pending = 1;
  endfunction

  function automatic int depth();
    return pending.size();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      release_cycle = -1;
      if (db_ready)
        bench_fail("db_ready high in core reset");
    end else if (release_cycle < 0)
      release_cycle = cycle;

    if (rst_n && db_valid)
      valid_cycles++;
    taken = rst_n && db_valid && db_ready;
    if (taken) begin
      note_progress();
      accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (int'(db_data[5:0]) < CHANNELS) begin
        last_accept_time[db_data[5:0]] = $time;
        last_producer[db_data[5:0]] = int'(db_data[31:16]);
      end
      void'(pending.pop_front());
    end

    // valid is held until the word is taken
    if (flush_pending) begin
      pending.delete();
      flush_pending = 0;
      db_valid <= 0;
    end else if (db_valid && !taken)
      db_valid <= 1;
    else if (pending.size() > 0 && (stream || !chance(doorbell_gap_pct))) begin
      db_valid <= 1;
      db_data <= pending[0];
    end else
      db_valid <= 0;
  end

endmodule
