// L2 model, AXI4 read slave

`timescale 1ns / 1ps

module npe_tb_l2
  import npe_pkg::*;
  import npe_ref::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  class l2_read;
    node_t address;
    int id;
    realtime issued;
    realtime ready_at;
    realtime deadline;
    int error;
    bit old;
    int beat;
  endclass

  // set by the tests
  int arready_gap_percent = 0;
  int arready_gap_max = 1;
  int rvalid_gap_percent = 0;
  int rvalid_gap_max = 1;
  real latency_min_ns = 20.0;
  real latency_max_ns = 20.0;
  int ready_cycles_min = 0;
  int ready_cycles_max = 0;
  bit random_order = 0;
  real round_trip_ns = 0.0;
  real round_trip_jitter_ns = 0.0;
  real deadline_margin_ns = 6.0;
  bit hold_returns = 0;
  bit hold_requests = 0;
  bit junk_beat_after_reset = 0;
  real slow_node_ns[node_t];
  bit hold_second_beat[node_t];
  int last_id[node_t];
  real fab_period = 1.0;
  longint unsigned seed = 1;

  // count for the report
  bit measure = 0;
  real round_trip_sum = 0.0;
  real round_trip_max = 0.0;
  int round_trip_count = 0;
  int reads_done = 0;
  int late_reads = 0;
  int ids_lost_settled[int];
  int rready_stalls = 0;

  random_source random;
  l2_read reads[$];
  l2_read active;
  bit id_busy[64];
  int old_reads = 0;
  bit pending_is_old = 0;
  bit ar_waiting = 0;
  logic [39:0] waiting_addr;
  logic [5:0] waiting_id;
  logic [3:0] waiting_cache;
  logic [2:0] waiting_prot;
  int arready_gap = 0;
  int rvalid_gap = 0;
  int edges_since_reset = 0;
  bit junk_offered = 0;
  int quiet_edges = 0;

  initial begin
    random = new(seed);
    active = null;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    foreach (id_busy[id]) begin
      id_busy[id] = 0;
    end
  end

  function automatic void reseed(longint unsigned value);
    seed = value;
    random = new(value);
  endfunction

  function automatic void dump();
    note($sformatf("L2: %0d reads queued, active %s, %0d from before the core reset", reads.size(),
                   (active == null) ? "none" : $sformatf("id %0d beat %0d", active.id, active.beat), old_reads));
    foreach (reads[index]) begin
      if (index < 4) begin
        note($sformatf("L2: read of %09h id %0d issued %0.3f ready %0.3f", reads[index].address, reads[index].id,
                       reads[index].issued, reads[index].ready_at));
      end
    end
  endfunction

  // let every held read return now
  function automatic void release_held();
    foreach (reads[index]) begin
      if (reads[index].ready_at > $realtime) begin
        reads[index].ready_at = $realtime;
      end
    end
  endfunction

  // let one held read return now
  function automatic void release_node(node_t address);
    foreach (reads[index]) begin
      if (reads[index].address == address) begin
        reads[index].ready_at = $realtime;
      end
    end
  endfunction

  // ID of the outstanding read of a node, or -1
  function automatic int id_of(node_t address);
    foreach (reads[index]) begin
      if (reads[index].address == address) begin
        return reads[index].id;
      end
    end
    return (active != null && active.address == address) ? active.id : -1;
  endfunction

  function automatic int outstanding();
    return reads.size() + ((active != null) ? 1 : 0);
  endfunction

  // mark reads issued before the core reset
  always @(posedge core_rst_n) begin
    foreach (reads[index]) begin
      if (!reads[index].old) begin
        reads[index].old = 1;
        old_reads++;
      end
    end
    if (active != null && !active.old) begin
      active.old = 1;
      old_reads++;
    end
    pending_is_old = (axi_arvalid === 1'b1);
  end

  function automatic void finish_read(l2_read read);
    real round_trip;
    id_busy[read.id] = 0;
    if (read.old) begin
      old_reads--;
    end
    reads_done++;
    round_trip = $realtime - read.issued;
    if (measure) begin
      round_trip_sum += round_trip;
      round_trip_count++;
      if (round_trip > round_trip_max) begin
        round_trip_max = round_trip;
      end
    end
    bench_board.read_done(read.address, read.error == READ_FINE && !read.old, $realtime);
  endfunction

  // test one read against every deadline
  function automatic bit deadline_feasible(int first);
    realtime deadlines[$];
    realtime finish;
    finish = $realtime + 2.0 * fab_period + deadline_margin_ns;
    if (finish > reads[first].deadline) begin
      return 0;
    end
    foreach (reads[index]) begin
      if (index != first) begin
        deadlines.push_back(reads[index].deadline);
      end
    end
    deadlines.sort();
    foreach (deadlines[index]) begin
      finish += 2.0 * fab_period;
      if (finish > deadlines[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Hold each read close to its deadline. A random ready read goes early where that is safe,
  // and the earliest deadline goes once waiting longer would make some read late.
  function automatic l2_read pick_by_deadline();
    int candidates[$];
    int choice;
    if (reads.size() == 0) begin
      return null;
    end
    foreach (reads[index]) begin
      if (reads[index].ready_at <= $realtime) begin
        candidates.push_back(index);
      end
    end
    candidates.shuffle();
    choice = -1;
    foreach (candidates[index]) begin
      if (choice < 0 && deadline_feasible(candidates[index])) begin
        choice = candidates[index];
      end
    end
    if (choice < 0) begin
      realtime deadlines[$];
      realtime finish;
      bit urgent;
      choice = 0;
      foreach (reads[index]) begin
        deadlines.push_back(reads[index].deadline);
        if (reads[index].deadline < reads[choice].deadline) begin
          choice = index;
        end
      end
      deadlines.sort();
      finish = $realtime + fab_period + deadline_margin_ns;
      urgent = 0;
      foreach (deadlines[index]) begin
        finish += 2.0 * fab_period;
        if (finish > deadlines[index]) begin
          urgent = 1;
        end
      end
      if (!urgent) begin
        return null;
      end
    end
    pick_by_deadline = reads[choice];
    reads.delete(choice);
  endfunction

  function automatic l2_read pick_read();
    int candidates[$];
    int choice;
    if (round_trip_ns > 0.0) begin
      return pick_by_deadline();
    end
    foreach (reads[index]) begin
      if (reads[index].ready_at <= $realtime) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    if (random_order) begin
      choice = candidates[random.below(candidates.size())];
    end
    else begin
      choice = candidates[0];
      foreach (candidates[index]) begin
        if (reads[candidates[index]].ready_at < reads[choice].ready_at) begin
          choice = candidates[index];
        end
      end
    end
    pick_read = reads[choice];
    reads.delete(choice);
  endfunction

  function automatic void drive_beat(l2_read read);
    node_data_t data;
    data = bench_image.data(read.address);
    axi_rvalid <= 1'b1;
    axi_rid <= 6'(read.id);
    axi_rdata <= data[read.beat*256 +: 256];
    axi_rresp <= 2'b00;
    axi_rlast <= (read.beat == 1);
    case (read.error)
      READ_SLVERR_BEAT0: if (read.beat == 0) axi_rresp <= 2'b10;
      READ_SLVERR_BEAT1: if (read.beat == 1) axi_rresp <= 2'b10;
      READ_DECERR_BEAT0: if (read.beat == 0) axi_rresp <= 2'b11;
      READ_DECERR_BEAT1: if (read.beat == 1) axi_rresp <= 2'b11;
      READ_LAST_EARLY: axi_rlast <= 1'b1;
      READ_LAST_MISSING: axi_rlast <= 1'b0;
      default: ;
    endcase
    if (trace && read.error != READ_FINE) begin
      note($sformatf("beat %0d of node %09h id %0d returned with error kind %0d", read.beat, read.address, read.id,
                     read.error));
    end
  endfunction

  // The L2 side is reset with the AXI interface. A beat taken on the edge that first sees the
  // pin low still counts, because the engine's own reset acts three cycles later.
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1 && edges_since_reset > 0 && ports_live) begin
      automatic node_t lost[$];
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && !junk_offered) begin
        if (active.beat == 0) begin
          active.beat = 1;
        end
        else begin
          finish_read(active);
          active = null;
        end
      end
      foreach (reads[index]) begin
        lost.push_back(reads[index].address);
      end
      if (active != null) begin
        lost.push_back(active.address);
      end
      if (axi_arvalid === 1'b1 && axi_arready !== 1'b1) begin
        lost.push_back(axi_araddr[39:6]);
      end
      if (bench_board != null) begin
        // check that a settled reset finds the ports quiet and the tracker not full
        if (bench_board.settled && (quiet_edges < 100 || lost.size() >= TRACKER_ENTRIES)) begin
          fail($sformatf("settled fabric reset with %0d quiet fabric cycles and %0d reads in flight", quiet_edges,
                         lost.size()));
        end
        if (bench_board.settled) begin
          foreach (reads[index]) begin
            ids_lost_settled[reads[index].id] = 1;
          end
        end
        bench_board.fabric_reset(lost, core_rst_n !== 1'b1, $realtime + 60.0 * bench_board.core_period);
      end
    end
    if (fab_rst_n !== 1'b1 || !ports_live) begin
      reads.delete();
      active = null;
      old_reads = 0;
      pending_is_old = 0;
      ar_waiting = 0;
      foreach (id_busy[id]) begin
        id_busy[id] = 0;
      end
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      edges_since_reset = 0;
      junk_offered = 0;
      quiet_edges = 0;
    end
    else begin
      edges_since_reset++;

      // count cycles without AXI traffic
      if (axi_arvalid === 1'b1 || axi_rvalid === 1'b1) begin
        quiet_edges = 0;
      end
      else begin
        quiet_edges++;
      end

      // take a read request
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        l2_read read;
        bit old;
        old = pending_is_old;
        if (!ar_waiting && !pending_is_old && old_reads > 0) begin
          fail($sformatf("AR of node %09h issued while %0d reads from before the core reset are outstanding",
                         axi_araddr[39:6], old_reads));
        end
        if (axi_arlen !== AXI_LEN || axi_arsize !== AXI_SIZE || axi_arburst !== AXI_BURST_INCR) begin
          fail($sformatf("AR with arlen %0d arsize %0d arburst %0d", axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_araddr[5:0] !== 6'd0) begin
          fail($sformatf("AR address %010h is not 64-byte aligned", axi_araddr));
        end
        if (int'(axi_arid) >= TRACKER_ENTRIES) begin
          fail($sformatf("AR with arid %0d beyond the %0d tracker entries", axi_arid, TRACKER_ENTRIES));
        end
        if (id_busy[axi_arid]) begin
          fail($sformatf("AR with arid %0d while a read with that ID is outstanding", axi_arid));
        end
        read = new();
        read.address = axi_araddr[39:6];
        read.id = int'(axi_arid);
        read.issued = $realtime;
        read.ready_at = $realtime + latency_min_ns
                      + real'(random.below(int'((latency_max_ns - latency_min_ns) * 1000.0) + 1)) / 1000.0;
        if (ready_cycles_max > 0) begin
          // Aim half a cycle early, so that the read is ready exactly on the chosen edge.
          read.ready_at = $realtime + (real'(random.range(ready_cycles_min, ready_cycles_max)) - 0.5) * fab_period;
        end
        if (slow_node_ns.exists(read.address)) begin
          read.ready_at += slow_node_ns[read.address];
        end
        read.deadline = $realtime + round_trip_ns;
        if (round_trip_ns > 0.0) begin
          read.ready_at = read.deadline - 2.0 * fab_period
                        - real'(random.below(int'(round_trip_jitter_ns * 1000.0) + 1)) / 1000.0;
        end
        read.error = bench_image.error_kind.exists(read.address) ? bench_image.error_kind[read.address] : 0;
        read.old = old;
        if (old) begin
          old_reads++;
        end
        read.beat = 0;
        last_id[read.address] = read.id;
        id_busy[axi_arid] = 1;
        reads.push_back(read);
        if (trace) begin
          note($sformatf("AR id %0d", read.id));
        end
        bench_board.read_issued(read.address, int'(axi_arcache), int'(axi_arprot), old);
        ar_waiting = 0;
        pending_is_old = 0;
      end
      else if (axi_arvalid === 1'b1) begin
        if (ar_waiting && edges_since_reset > 1
            && (axi_araddr !== waiting_addr || axi_arid !== waiting_id
                || axi_arcache !== waiting_cache || axi_arprot !== waiting_prot)) begin
          fail("AR payload changed while arvalid waited for arready");
        end
        if (!ar_waiting && !pending_is_old && old_reads > 0) begin
          fail($sformatf("arvalid raised while %0d reads from before the core reset are outstanding", old_reads));
        end
        ar_waiting = 1;
        waiting_addr = axi_araddr;
        waiting_id = axi_arid;
        waiting_cache = axi_arcache;
        waiting_prot = axi_arprot;
      end
      else begin
        if (ar_waiting && edges_since_reset > 1) begin
          fail("arvalid fell before arready");
        end
        ar_waiting = 0;
        pending_is_old = 0;
      end

      if (arready_gap > 0) begin
        arready_gap--;
        axi_arready <= 1'b0;
      end
      else if (hold_requests) begin
        axi_arready <= 1'b0;
      end
      else if (random.chance(arready_gap_percent)) begin
        arready_gap = random.range(1, arready_gap_max) - 1;
        axi_arready <= 1'b0;
      end
      else begin
        axi_arready <= 1'b1;
      end

      // withdraw the beat offered after the reset
      if (junk_offered) begin
        junk_offered = 0;
        if (axi_rready === 1'b1) begin
          fail("R beat taken in the first cycle after the fabric reset");
        end
        axi_rvalid <= 1'b0;
      end
      else if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (active.beat == 1 && round_trip_ns > 0.0 && $realtime > active.deadline + 0.01) begin
          late_reads++;
        end
        if (active.beat == 0) begin
          active.beat = 1;
        end
        else begin
          finish_read(active);
          active = null;
        end
        axi_rvalid <= 1'b0;
      end

      // offer the next beat
      if (edges_since_reset == 1 && junk_beat_after_reset) begin
        junk_offered = 1;
        axi_rvalid <= 1'b1;
        axi_rid <= 6'(random.below(64));
        axi_rdata <= {4{64'hDEAD_0000_BAD0_0000}};
        axi_rresp <= 2'b00;
        axi_rlast <= 1'b1;
      end
      else if (axi_rvalid === 1'b1 && axi_rready !== 1'b1) begin
        if (measure) begin
          rready_stalls++;
        end
      end
      else if (rvalid_gap > 0) begin
        rvalid_gap--;
        axi_rvalid <= 1'b0;
      end
      else if (random.chance(rvalid_gap_percent)) begin
        rvalid_gap = random.range(1, rvalid_gap_max) - 1;
        axi_rvalid <= 1'b0;
      end
      else if (active != null && active.beat == 1 && hold_second_beat.exists(active.address)) begin
        axi_rvalid <= 1'b0;
      end
      else if (active != null) begin
        drive_beat(active);
      end
      else if (!hold_returns) begin
        active = pick_read();
        if (active != null) begin
          drive_beat(active);
        end
        else begin
          axi_rvalid <= 1'b0;
        end
      end
      else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
