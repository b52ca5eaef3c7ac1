// SM model: descriptors, completions and releases

`timescale 1ns / 1ps

module npe_tb_sm
  import npe_pkg::*;
  import npe_ref::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,
  output logic         dsc_release_valid,
  output logic [5:0]   dsc_release_block,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data
);

  class block_hold;
    packet_record record;
    int block;
    longint due;
  endclass

  // set by the tests
  int send_gap_percent = 0;
  int cpl_ready_percent = 100;
  int hold_min = 4;
  int hold_max = 40;
  bit release_enable = 1;
  bit release_with_completion = 0;
  int recheck_period = 0;
  longint unsigned seed = 3;

  // count for the report
  longint cycle = 0;
  longint last_progress = 0;
  int accepted = 0;
  int completed = 0;
  int released = 0;
  int paired = 0;
  int completed_by_block[64];

  random_source random;
  logic [127:0] send_queue[$];
  int release_queue[$];
  block_hold holds[$];
  bit pair_release = 0;

  initial begin
    random = new(seed);
    dsc_valid = 0;
    dsc_data = '0;
    dsc_release_valid = 0;
    dsc_release_block = '0;
    cpl_ready = 0;
    foreach (completed_by_block[block]) begin
      completed_by_block[block] = 0;
    end
  end

  function automatic void reseed(longint unsigned value);
    seed = value;
    random = new(value);
  endfunction

  function automatic void send(logic [127:0] packet);
    send_queue.push_back(packet);
  endfunction

  function automatic int held(int block);
    int count;
    count = 0;
    foreach (holds[index]) begin
      if (holds[index].block == block) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit window_change_pending();
    foreach (bench_board.outstanding[tag]) begin
      if (bench_board.outstanding[tag].changes_window) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int hold_due(int block);
    foreach (holds[index]) begin
      if (holds[index].block == block) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // take the last cycle's handshakes
    if (dsc_valid === 1'b1 && dsc_ready === 1'b1 && ports_live) begin
      bench_board.accept(dsc_data, $realtime);
      void'(send_queue.pop_front());
      accepted++;
      last_progress = cycle;
    end
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1 && ports_live) begin
      packet_record record;
      if ($isunknown(cpl_data)) begin
        fail("cpl_data is unknown with cpl_valid");
      end
      else begin
        record = bench_board.complete(cpl_data, $realtime);
        completed++;
        completed_by_block[cpl_data[21:16]]++;
        last_progress = cycle;
        if (record != null) begin
          block_hold hold;
          hold = new();
          hold.record = record;
          hold.block = int'(cpl_data[21:16]);
          hold.due = cycle + longint'(random.range(hold_min, hold_max));
          holds.push_back(hold);
        end
      end
    end

    if (core_rst_n !== 1'b1) begin
      dsc_valid <= 1'b0;
      dsc_release_valid <= 1'b0;
      cpl_ready <= 1'b0;
      holds.delete();
      release_queue.delete();
      pair_release = 0;
    end
    else begin
      // offer the next packet
      if (dsc_valid === 1'b1 && dsc_ready !== 1'b1) begin
      end
      else if (send_queue.size() > 0 && !random.chance(send_gap_percent)) begin
        dsc_valid <= 1'b1;
        dsc_data <= send_queue[0];
      end
      else begin
        dsc_valid <= 1'b0;
      end

      // Take completions at once while a window change is pending, so that its completion marks the change.
      pair_release = 0;
      if (window_change_pending()) begin
        cpl_ready <= 1'b1;
      end
      else if (release_with_completion && cpl_valid === 1'b1 && cpl_ready !== 1'b1
               && cpl_data[31:29] == STATUS_OK && hold_due(int'(cpl_data[21:16])) >= 0) begin
        // pair a completion with a release
        cpl_ready <= 1'b1;
        pair_release = 1;
      end
      else begin
        cpl_ready <= random.chance(cpl_ready_percent);
      end

      // release one block
      dsc_release_valid <= 1'b0;
      if (pair_release) begin
        int index;
        index = hold_due(int'(cpl_data[21:16]));
        bench_board.release_block(holds[index].record, holds[index].block);
        dsc_release_valid <= 1'b1;
        dsc_release_block <= 6'(holds[index].block);
        holds.delete(index);
        released++;
        paired++;
        last_progress = cycle;
      end
      else if (release_queue.size() > 0) begin
        dsc_release_valid <= 1'b1;
        dsc_release_block <= 6'(release_queue.pop_front());
      end
      else if (release_enable) begin
        int chosen;
        chosen = -1;
        foreach (holds[index]) begin
          if (holds[index].due <= cycle && (chosen < 0 || holds[index].due < holds[chosen].due)) begin
            chosen = index;
          end
        end
        if (chosen >= 0) begin
          bench_board.release_block(holds[chosen].record, holds[chosen].block);
          dsc_release_valid <= 1'b1;
          dsc_release_block <= 6'(holds[chosen].block);
          holds.delete(chosen);
          released++;
          last_progress = cycle;
        end
      end

      // recheck held blocks
      if (recheck_period > 0 && cycle % recheck_period == 0) begin
        foreach (holds[index]) begin
          void'(bench_board.check_block(holds[index].record, holds[index].block,
                                        holds[index].record.expected.places.size(), "while pinned"));
        end
      end
    end
  end

endmodule
