// Tracker and AXI read probe around the testbench

`timescale 1ns / 1ps

module npe_bench_probe;
  import npe_pkg::*;

  npe_tb bench ();

  real allocated_at [TRACKER_ENTRIES];
  real request_at [TRACKER_ENTRIES];
  real last_beat_at [TRACKER_ENTRIES];
  real popped_at [TRACKER_ENTRIES];
  bit live [TRACKER_ENTRIES];

  // report the sizing once the bench has read its plusargs
  initial begin
    #0.5;
    $display("PROBE sizing depth %0d engine_entries %0d core_period_ns %0.4f", TRACKER_DEPTH,
             TRACKER_ENGINE_ENTRIES, bench.core_period);
  end

  // Sample the tracker before each core edge. An entry that is freed and named again in the
  // same cycle ends one life and starts the next, so the free is taken first.
  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1) begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (live[entry] && bench.dut.u_dedup.entry_valid[entry] === 1'b1
            && bench.dut.u_dedup.available[entry] === 1'b1) begin
          $display("PROBE entry %0d allocated %0.3f request %0.3f last_beat %0.3f popped %0.3f freed %0.3f window %0d",
                   entry, allocated_at[entry], request_at[entry], last_beat_at[entry], popped_at[entry], $realtime,
                   bench.u_l2.measure);
          live[entry] = 0;
        end
        if (bench.dut.u_dedup.allocate === 1'b1 && bench.dut.u_dedup.free_entry[entry] === 1'b1) begin
          allocated_at[entry] = $realtime;
          request_at[entry] = -1.0;
          last_beat_at[entry] = -1.0;
          popped_at[entry] = -1.0;
          live[entry] = 1;
        end
        if (bench.dut.u_dedup.beat1_pop === 1'b1 && int'(bench.dut.u_dedup.ret_id) == entry) begin
          popped_at[entry] = $realtime;
        end
      end
    end
    else begin
      foreach (live[entry]) begin
        live[entry] = 0;
      end
    end
  end

  // Sample the AXI read channels at each fabric edge
  always @(posedge bench.fab_clk) begin
    if (bench.fab_rst_n === 1'b1) begin
      if (bench.axi_arvalid === 1'b1 && bench.axi_arready === 1'b1 && int'(bench.axi_arid) < TRACKER_ENTRIES) begin
        request_at[bench.axi_arid] = $realtime;
      end
      if (bench.axi_rvalid === 1'b1 && bench.axi_rready === 1'b1 && bench.axi_rlast === 1'b1
          && int'(bench.axi_rid) < TRACKER_ENTRIES) begin
        last_beat_at[bench.axi_rid] = $realtime;
      end
      $display("PROBE fabric %0.3f %0d", $realtime, bench.axi_rvalid === 1'b1 && bench.axi_rready === 1'b1);
    end
  end

endmodule
