`timescale 1ns/1ps

module tb_out_fifo;

  localparam int CHANNELS = 64;
  localparam int USED_CHANNELS = 6;

  logic clk_core = 1'b0;
  logic clk_ilk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ilk_n = 1'b0;
  logic reset_core;
  logic reset_ilk;

  logic         ofifo_valid;
  logic [255:0] ofifo_data;
  logic [5:0]   ofifo_channel;
  logic         ofifo_sop;
  logic         ofifo_eop;
  logic         ofifo_err;
  logic [8:0]   ofifo_bytes;
  logic [6:0]   ofifo_space;
  logic         ofifo_flush;

  logic         pop;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_channel;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_err;
  logic [8:0]   beat_bytes;
  logic         core_reset_seen;

  logic [255:0]        ilk_data;
  logic [5:0]          ilk_channel;
  logic                ilk_sop;
  logic                ilk_eop;
  logic                ilk_err;
  logic [8:0]          ilk_bytes;
  logic                ilk_valid_unit;
  logic                ilk_valid;
  logic                ilk_ready = 1'b0;
  logic [CHANNELS-1:0] ilk_xon = '0;
  logic [CHANNELS-1:0] xon_core;

  always #0.5 clk_core = !clk_core;
  always #0.6206 clk_ilk = !clk_ilk;

  rdma_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .reset(reset_core));
  rdma_reset_sync u_ilk_reset (.clk(clk_ilk), .rst_n(rst_ilk_n), .scan_mode(1'b0), .reset(reset_ilk));

  rdma_out_fifo u_fifo (
    .clk_core(clk_core),
    .reset_core(reset_core),
    .clk_ilk(clk_ilk),
    .reset_ilk(reset_ilk),
    .scan_en(1'b0),
    .ofifo_valid(ofifo_valid),
    .ofifo_data(ofifo_data),
    .ofifo_channel(ofifo_channel),
    .ofifo_sop(ofifo_sop),
    .ofifo_eop(ofifo_eop),
    .ofifo_err(ofifo_err),
    .ofifo_bytes(ofifo_bytes),
    .ofifo_space(ofifo_space),
    .ofifo_flush(ofifo_flush),
    .pop(pop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_channel(beat_channel),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_err(beat_err),
    .beat_bytes(beat_bytes),
    .core_reset_seen(core_reset_seen)
  );

  rdma_ilk_out #(.CHANNELS(CHANNELS)) u_ilk (
    .clk(clk_ilk),
    .reset(reset_ilk),
    .scan_en(1'b0),
    .clk_core(clk_core),
    .pop(pop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_channel(beat_channel),
    .beat_sop(beat_sop),
    .beat_eop(beat_eop),
    .beat_err(beat_err),
    .beat_bytes(beat_bytes),
    .core_reset_seen(core_reset_seen),
    .ilk_data(ilk_data),
    .ilk_channel(ilk_channel),
    .ilk_sop(ilk_sop),
    .ilk_eop(ilk_eop),
    .ilk_err(ilk_err),
    .ilk_bytes(ilk_bytes),
    .ilk_valid(ilk_valid_unit),
    .ilk_ready(ilk_ready),
    .ilk_xon(ilk_xon),
    .xon_core(xon_core)
  );

  // the top forces the valid low from the reset pin
  assign ilk_valid = ilk_valid_unit && rst_ilk_n;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // writer: a segmenter stand-in, one burst at a time, never past ofifo_space
  int unsigned write_seq = 0;
  int unsigned reset_mark_seq = 0;
  int          packet_left [USED_CHANNELS];
  int          packet_beat [USED_CHANNELS];
  int          packet_id [USED_CHANNELS];
  bit          traffic = 1'b0;
  int          burst_beats = 0;
  int          burst_channel = 0;
  int          burst_bytes = 0;
  int          burst_index = 0;
  bit          burst_last = 1'b0;
  int unsigned written = 0;

  always @(posedge clk_core) begin
    ofifo_valid <= 1'b0;
    if (reset_core) begin
      for (int c = 0; c < USED_CHANNELS; c++) begin
        packet_left[c] = 0;
        packet_beat[c] = 0;
      end
      burst_beats = 0;
    end else if (ofifo_flush) begin
      // packets with a beat in the FIFO are dropped; the next starts with sop
      for (int c = 0; c < USED_CHANNELS; c++) begin
        packet_left[c] = 0;
        packet_beat[c] = 0;
      end
      burst_beats = 0;
    end else begin
      if (burst_beats == 0 && traffic && ($urandom % 4) != 0) begin
        int c;
        int bytes;
        c = $urandom % USED_CHANNELS;
        if (packet_left[c] == 0) begin
          packet_left[c] = 1 + ($urandom % 1200);
          packet_beat[c] = 0;
          packet_id[c]++;
        end
        bytes = packet_left[c] > 256 ? 256 : packet_left[c];
        // the beat written in this cycle is not yet in ofifo_space
        if ((bytes + 31) / 32 + int'(ofifo_valid) <= int'(ofifo_space)) begin
          burst_channel = c;
          burst_bytes = bytes;
          burst_beats = (bytes + 31) / 32;
          burst_index = 0;
          burst_last = bytes == packet_left[c];
          packet_left[c] -= bytes;
        end
      end
      if (burst_beats != 0) begin
        write_seq++;
        written++;
        ofifo_valid <= 1'b1;
        ofifo_data <= {$urandom, $urandom, $urandom, $urandom, 32'(packet_beat[burst_channel]), 32'(packet_id[burst_channel]), 32'(burst_channel), write_seq};
        ofifo_channel <= 6'(burst_channel);
        ofifo_sop <= packet_beat[burst_channel] == 0;
        ofifo_eop <= burst_last && burst_beats == 1;
        ofifo_err <= 1'b0;
        ofifo_bytes <= 9'(burst_bytes);
        packet_beat[burst_channel]++;
        burst_index++;
        burst_beats--;
      end
    end
  end

  // ready pattern, with long stalls at times
  int ready_mode = 0;
  bit measuring = 1'b0;
  int measured_cycles = 0;
  int measured_beats = 0;

  // the writer is faster than the Interlaken side, so with ilk_ready high a beat must go out every cycle
  always @(posedge clk_ilk) begin
    if (measuring) begin
      measured_cycles++;
      if (ilk_valid && ilk_ready) begin
        measured_beats++;
      end
    end
  end

  always @(posedge clk_ilk) begin
    case (ready_mode)
      0: ilk_ready <= 1'b1;
      1: ilk_ready <= ($urandom % 3) != 0;
      default: ilk_ready <= ($urandom % 16) == 0;
    endcase
  end

  // receiver
  bit          rx_open [CHANNELS];
  int unsigned rx_next_beat [CHANNELS];
  int unsigned rx_last_seq = 0;
  bit          rx_gap_allowed = 1'b0;
  int unsigned gap_mark = 0;
  bit          closing_expected = 1'b0;
  bit          close_seen = 1'b0;
  int unsigned received = 0;
  int unsigned close_beats = 0;
  bit          held_valid = 1'b0;
  logic [280:0] held_fields;

  // no unknown control output once out of reset (seen only in a four-state simulator)
  always @(negedge clk_ilk) begin
    if (rst_ilk_n && !reset_ilk && (^{ilk_valid, ilk_channel, ilk_sop, ilk_eop, ilk_err, ilk_bytes}) === 1'bx) begin
      fail("unknown Interlaken control output");
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && !reset_core && (^{ofifo_space, ofifo_flush}) === 1'bx) begin
      fail("unknown ofifo_space or ofifo_flush");
    end
  end

  always @(posedge clk_ilk) begin
    if (!rst_ilk_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        rx_open[c] = 1'b0;
      end
      rx_gap_allowed = 1'b1;
      gap_mark = write_seq;
      closing_expected = 1'b0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && !(ilk_valid && {ilk_data, ilk_channel, ilk_sop, ilk_eop, ilk_err, ilk_bytes, 1'b1} == held_fields)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      held_valid = ilk_valid && !ilk_ready;
      held_fields = {ilk_data, ilk_channel, ilk_sop, ilk_eop, ilk_err, ilk_bytes, 1'b1};

      if (ilk_valid && ilk_ready) begin
        if (ilk_err) begin
          close_beats++;
          if (!closing_expected) begin
            fail($sformatf("closing beat on channel %0d without a core reset", ilk_channel));
          end
          if (!(ilk_eop && !ilk_sop && ilk_bytes == 9'd1)) begin
            fail("closing beat fields");
          end
          if (!rx_open[ilk_channel]) begin
            fail($sformatf("closing beat for channel %0d with no open packet", ilk_channel));
          end
          rx_open[ilk_channel] = 1'b0;
          close_seen = 1'b1;
        end else begin
          int unsigned seq;
          int unsigned beat;
          seq = ilk_data[31:0];
          beat = ilk_data[127:96];
          received++;
          if (ilk_data[63:32] != 32'(ilk_channel)) begin
            fail("channel does not match the data");
          end
          if (seq <= rx_last_seq) begin
            fail($sformatf("beat %0d after %0d", seq, rx_last_seq));
          end else if (seq != rx_last_seq + 1 && !rx_gap_allowed) begin
            fail($sformatf("beats lost: %0d after %0d", seq, rx_last_seq));
          end
          if (closing_expected && seq > reset_mark_seq) begin
            // first beat written after the core reset: every packet must have been closed
            for (int c = 0; c < CHANNELS; c++) begin
              if (rx_open[c]) begin
                fail($sformatf("channel %0d still open after a core reset", c));
              end
            end
            closing_expected = 1'b0;
          end
          if (closing_expected && close_seen) begin
            fail("old beat after the closing beats started");
          end
          if (ilk_sop) begin
            if (rx_open[ilk_channel]) begin
              fail($sformatf("sop on channel %0d with a packet open", ilk_channel));
            end
            if (beat != 0) begin
              fail("sop not on the first beat");
            end
          end else begin
            if (!rx_open[ilk_channel]) begin
              fail($sformatf("beat on channel %0d without sop", ilk_channel));
            end else if (beat != rx_next_beat[ilk_channel]) begin
              fail($sformatf("channel %0d beat %0d, expected %0d", ilk_channel, beat, rx_next_beat[ilk_channel]));
            end
          end
          rx_next_beat[ilk_channel] = beat + 1;
          rx_open[ilk_channel] = !ilk_eop;
          rx_last_seq = seq;
          if (seq > gap_mark) begin
            rx_gap_allowed = 1'b0;
          end
        end
      end
    end
  end

  task automatic core_reset_pulse(input int length);
    rst_core_n = 1'b0;
    reset_mark_seq = write_seq;
    closing_expected = 1'b1;
    close_seen = 1'b0;
    rx_gap_allowed = 1'b1;
    gap_mark = write_seq;
    $display("%0t core reset for %0d ns", $time, length);
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic ilk_reset_pulse(input int length);
    $display("%0t ilk reset for %0d ns", $time, length);
    rst_ilk_n = 1'b0;
    #(length);
    rst_ilk_n = 1'b1;
  endtask

  int unsigned phase_written;

  initial begin
    #20;
    rst_core_n = 1'b1;
    #3;
    rst_ilk_n = 1'b1;
    #10;

    // plain traffic under three ready patterns
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      traffic = 1'b1;
      if (mode == 0) begin
        #500;
        measuring = 1'b1;
        #3000;
        measuring = 1'b0;
        #500;
        $display("output beats in %0d of %0d clk_ilk cycles with ilk_ready high", measured_beats, measured_cycles);
        if (measured_beats != measured_cycles) begin
          fail("a clk_ilk cycle without a beat while the FIFO was full");
        end
      end else begin
        #4000;
      end
    end

    // resets of one side alone, in mid-traffic
    for (int round = 0; round < 24; round++) begin
      ready_mode = round % 3;
      #(200 + $urandom % 900);
      @(negedge clk_core);
      #($urandom % 7);
      if (round % 2 == 0) begin
        core_reset_pulse(2 + $urandom % 40);
      end else begin
        ilk_reset_pulse(2 + $urandom % 40);
      end
      #(1000 + $urandom % 2000);
    end

    // drain and compare counts
    ready_mode = 0;
    #3000;
    traffic = 1'b0;
    #2000;
    if (rx_last_seq != write_seq) begin
      fail($sformatf("last beat received %0d, last written %0d", rx_last_seq, write_seq));
    end
    $display("written %0d beats, received %0d, closing beats %0d", written, received, close_beats);
    if (errors == 0 && received > 10000 && close_beats > 0) begin
      $display("PASS tb_out_fifo");
    end else begin
      $display("FAIL tb_out_fifo (%0d errors)", errors);
    end
    $finish;
  end

endmodule
