// Shared-memory model

`timescale 1ns / 1ps

module npe_tb_smem
  import npe_pkg::*;
  import npe_ref::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         smem_valid,
  input  logic [13:0]  smem_addr,
  input  logic [255:0] smem_data,
  output logic         smem_credit
);

  // set by the tests
  int delay_min = 1;
  int delay_max = 1;
  bit hold_credits = 0;
  bit spurious_credit_after_reset = 0;
  longint unsigned seed = 2;

  // count for the report
  longint cycle = 0;
  longint beats = 0;
  int used = 0;
  int used_max = 0;

  random_source random;
  longint due[$];
  bit credit_sent = 0;
  bit expect_odd = 0;
  int last_even = 0;
  int rise_edges = 100;

  initial begin
    random = new(seed);
    smem_credit = 0;
  end

  function automatic void reseed(longint unsigned value);
    seed = value;
    random = new(value);
  endfunction

  function automatic bit settled();
    return used == 0 && due.size() == 0 && !expect_odd;
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // Charge the last cycle's beat before the credit that the engine sampled in that cycle.
    if (smem_valid === 1'b1 && ports_live) begin
      int beat;
      beat = int'(smem_addr);
      if ($isunknown(smem_addr)) begin
        fail("smem_addr is unknown with smem_valid");
      end
      if (used >= SMEM_CREDITS) begin
        fail($sformatf("beat to %0d written with no credit left (%0d beats unanswered)", beat, used));
      end
      used++;
      if (used > used_max) begin
        used_max = used;
      end
      beats++;
      if (expect_odd && beat != last_even + 1) begin
        fail($sformatf("beat to %0d follows the even beat %0d of an unfinished node", beat, last_even));
      end
      else if (!expect_odd && beat[0]) begin
        fail($sformatf("beat to odd address %0d does not follow the node's even beat", beat));
      end
      expect_odd = !beat[0];
      last_even = beat;
      bench_board.write_beat(beat, smem_data, $realtime);
      due.push_back(cycle + longint'(random.range(delay_min, delay_max)));
    end
    if (credit_sent) begin
      used--;
    end

    // The shared memory is reset with the core, so every credit in flight is forgotten. Beats of the
    // engine's last cycles before its own reset acts are still checked.
    if (core_rst_n !== 1'b1) begin
      due.delete();
      rise_edges = 0;
      smem_credit <= 1'b0;
      credit_sent = 0;
    end
    else begin
      if (rise_edges == 0) begin
        used = 0;
        expect_odd = 0;
      end
      rise_edges++;

      // send a credit that the reset must drop
      if (rise_edges == 1 && spurious_credit_after_reset) begin
        smem_credit <= 1'b1;
        credit_sent = 0;
      end
      else if (!hold_credits && due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        smem_credit <= 1'b1;
        credit_sent = 1;
      end
      else begin
        smem_credit <= 1'b0;
        credit_sent = 0;
      end
    end
  end

endmodule
