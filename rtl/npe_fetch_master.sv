// Fetch AXI read master

module npe_fetch_master
  import npe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         freeze,
  input  logic         core_reset,

  // request FIFO head
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [46:0]  req_data,

  // return FIFO tail
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [264:0] ret_data,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int IDS = 2 ** ID_W;
  localparam int BEAT_W = 265;

  logic                 flush;
  logic                 flush_next;
  logic [IDS-1:0]       outstanding;
  logic                 read_open;
  logic [IDS-1:0]       outstanding_next;
  logic                 outstanding_enable;
  logic                 outstanding_clk;

  logic                 ar_load;
  logic                 ar_handshake;
  logic                 ar_free;
  logic                 ar_clk;
  logic [46:0]          ar_payload;
  logic                 skid_valid;
  logic                 skid_load;
  logic                 skid_clk;
  logic [46:0]          skid_payload;

  logic                 r_accept;
  logic [1:0]           entry_valid;
  logic [1:0]           entry_valid_next;
  logic [1:0]           entry_load;
  logic [BEAT_W-1:0]    entry_beat [2];
  logic                 write_slot;
  logic                 read_slot;
  logic                 head_valid;
  logic [BEAT_W-1:0]    head_beat;
  logic                 head_leave;
  logic                 r_accepted;
  logic                 read_done;
  logic [ID_W-1:0]      read_done_id;

  // Hold the AR next to the pins, with a skid register behind it
  // The FIFO is read only while the skid register is empty, so that
  // axi_arready reaches no FIFO pointer. The AR register reloads in its
  // handshake cycle, from the skid register first, so that an AR can issue
  // in every fabric cycle. A core or fabric reset drops the skid entry,
  // because it was never offered.
  assign req_ready = req_valid && !freeze && !flush && !skid_valid;
  assign ar_handshake = axi_arvalid && axi_arready;
  assign ar_free = !axi_arvalid || axi_arready;
  assign ar_load = (skid_valid && !freeze && !flush && ar_free) || (req_ready && ar_free);
  assign skid_load = req_ready && !ar_free;

  npe_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (test_enable),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_payload <= skid_valid ? skid_payload : req_data;
  end

  npe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_payload <= req_data;
  end

  // An AR that was offered is held through a core reset until its handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      axi_arvalid <= ar_load || (axi_arvalid && !axi_arready);
      skid_valid <= !freeze && !flush && (skid_load || (skid_valid && !ar_free));
    end
  end

  assign axi_araddr = {ar_payload[NODE_W-1:0], 6'b0};
  assign axi_arid = ar_payload[NODE_W+ID_W-1:NODE_W];
  assign axi_arcache = ar_payload[43:40];
  assign axi_arprot = ar_payload[46:44];
  assign axi_arlen = AXI_LEN;
  assign axi_arsize = AXI_SIZE;
  assign axi_arburst = AXI_BURST_INCR;

  // Capture R beats in two entries loaded straight from the pins
  assign r_accept = axi_rvalid && axi_rready;
  assign head_valid = entry_valid[read_slot];
  assign head_beat = entry_beat[read_slot];

  // Drop every beat while flushing, else wait for the return FIFO.
  assign head_leave = head_valid && (flush || (ret_ready && !freeze));
  assign ret_valid = head_valid && !flush && !freeze;
  assign ret_data = head_beat;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic entry_clk;
    logic [BEAT_W-1:0] beat;

    // Gate on axi_rvalid so that idle cycles do not clock the entry. The
    // enable path from the pin is one AND gate.
    assign entry_load[slot] = r_accept && (write_slot == 1'(slot));

    npe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {axi_rdata, axi_rid, axi_rresp, axi_rlast};
    end

    assign entry_beat[slot] = beat;

    assign entry_valid_next[slot] = (entry_valid[slot] && !(head_leave && (read_slot == 1'(slot))))
                                    || entry_load[slot];
  end

  // Advance the skid pointers
  // axi_rready comes from a flop, so it rises only when a slot is free next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      axi_rready <= 1'b0;
      r_accepted <= 1'b0;
    end
    else begin
      entry_valid <= entry_valid_next;
      r_accepted <= r_accept;
      write_slot <= write_slot ^ r_accept;
      read_slot <= read_slot ^ head_leave;
      axi_rready <= !(&entry_valid_next);
    end
  end

  // Track one outstanding bit per ID
  // Clear from the beat accepted in the cycle before, which sits in the slot
  // behind write_slot, to keep the wide head mux off this path.
  // A read ends at its second beat, or earlier at a beat with rlast, so a wrong rlast cannot hold an ID.
  assign read_done = r_accepted && (entry_beat[!write_slot][0] || read_open);
  assign read_done_id = entry_beat[!write_slot][8:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open <= 1'b0;
    end
    else if (r_accepted) begin
      read_open <= !read_done;
    end
  end

  always_comb begin
    outstanding_next = outstanding;
    if (read_done) begin
      outstanding_next[read_done_id] = 1'b0;
    end
    if (ar_handshake) begin
      outstanding_next[axi_arid] = 1'b1;
    end
  end

  assign outstanding_enable = rst || ar_handshake || read_done;

  npe_clock_gate u_outstanding_gate (
    .clk         (clk),
    .enable      (outstanding_enable),
    .test_enable (test_enable),
    .gclk        (outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (rst) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding_next;
    end
  end

  // Flush the reads from before a core reset
  // Reads issued before the core reset return onto IDs that the core may
  // reuse, so drop their beats and hold new ARs until every one has ended.
  // The flag looks at the registered bits, to keep axi_arready off its path,
  // and also waits for the skid buffer to empty, so that the last old beat
  // is dropped before the flag falls.
  assign flush_next = core_reset || (flush && ((|outstanding) || axi_arvalid || (|entry_valid)));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end
    else begin
      flush <= flush_next;
    end
  end

  // Check the master
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ar_handshake |-> !outstanding[axi_arid]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) r_accept |-> !(&entry_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (axi_arvalid && !axi_arready) |=> (axi_arvalid && $stable(ar_payload)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ar_load |-> !flush && !freeze);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_valid |-> axi_arvalid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (flush && r_accept) |=> axi_rready);

endmodule
