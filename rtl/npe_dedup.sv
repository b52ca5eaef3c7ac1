// Residency table, node tracker and return path

module npe_dedup
  import npe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // frontier requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [WALK_W-1:0]     req_walk,
  input  logic [PLACE_W-1:0]    req_place,
  input  logic [DEPTH_W-1:0]    req_depth,
  input  logic [NODE_W-1:0]     req_addr,
  input  logic                  walk_start_valid,
  input  logic [WALK_W-1:0]     walk_start_walk,

  // residency table
  input  logic                  res_ce,
  input  logic [3:0]            res_we,
  input  logic [SET_W-1:0]      res_set,
  input  logic [63:0]           res_wdata,
  output logic [255:0]          res_rdata,

  // headers in place order
  output logic                  dec_valid,
  input  logic                  dec_ready,
  output logic [WALK_W-1:0]     dec_walk,
  output logic [DEPTH_W-1:0]    dec_depth,
  output logic [NODE_W-1:0]     dec_base,
  output logic [7:0]            dec_mask,
  output logic                  dec_error,
  output logic                  err_valid,
  output logic [WALK_W-1:0]     err_walk,
  output logic                  retire_valid,
  output logic [WALK_W-1:0]     retire_walk,

  // request and return FIFOs
  output logic                  fq_valid,
  input  logic                  fq_ready,
  output logic [ID_W-1:0]       fq_id,
  output logic [NODE_W-1:0]     fq_addr,
  input  logic                  ret_valid,
  output logic                  ret_ready,
  input  logic [ID_W-1:0]       ret_id,
  input  logic [1:0]            ret_resp,
  input  logic                  ret_last,
  // Only the header bits are read here, staging takes the whole beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          ret_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  fab_lost,

  // staging
  output logic                  stg_beat0_load,
  output logic                  stg_beat1_load,
  output logic                  stg_wr_valid,
  input  logic                  stg_wr_ready,
  output logic [WALK_W-1:0]     stg_wr_walk,
  output logic [PLACE_W-1:0]    stg_wr_place,
  input  logic                  drain_done_valid
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int SLOT_W = $clog2(STAGING_SLOTS + 1);

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_SECOND
  } beat_state_t;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_BEAT1,
    COPY_OWNER,
    COPY_WAITER
  } copy_state_t;

  // Find the lowest set bit with a logarithmic prefix OR
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] below;
    below = request << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest = request & ~below;
  endfunction

  // Encode a one-hot vector
  function automatic logic [ID_W-1:0] index_of(input logic [ENTRIES-1:0] one_hot);
    index_of = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index_of = index_of | ID_W'(entry);
      end
    end
  endfunction

  // entry outputs
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] header_wanted;
  logic [ENTRIES-1:0] closing_free;
  logic [ENTRIES-1:0] owner_ready;
  logic [ENTRIES-1:0] waiter_ready;
  logic [ENTRIES-1:0] owner_retiring;
  logic [ENTRIES-1:0] waiter_retiring;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] waiter_valid;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0][WALK_W-1:0] owner_walk;
  logic [ENTRIES-1:0][PLACE_W-1:0] owner_place;
  logic [ENTRIES-1:0][DEPTH_W-1:0] owner_depth;
  logic [ENTRIES-1:0][WALK_W-1:0] waiter_walk;
  logic [ENTRIES-1:0][PLACE_W-1:0] waiter_place;
  logic [ENTRIES-1:0][DEPTH_W-1:0] waiter_depth;
  logic [ENTRIES-1:0][NODE_W-1:0] entry_base;
  logic [ENTRIES-1:0][7:0] entry_mask;

  // request side
  logic [ENTRIES-1:0] free_entry;
  logic free_any;
  logic [ENTRIES-1:0] attach_blocked;
  logic hit;
  logic hit_blocked;
  logic fq_room;
  logic slot_free;
  logic accept;
  logic allocate;
  logic req_next;
  logic [SLOT_W-1:0] slot_count;

  // return side
  beat_state_t beat_state;
  logic pending_keep;
  copy_state_t copy_state;
  logic [ENTRIES-1:0] return_select;
  logic [ENTRIES-1:0] copy_select;
  logic return_pop;
  logic beat0_pop;
  logic beat1_pop;
  logic beat0_keep;
  logic beat0_error;
  logic beat1_error;
  logic beat1_take;
  logic copy_owner;
  logic copy_waiter;
  logic copy_waiter_valid;
  logic copy_error;
  logic [WALK_W-1:0] copy_owner_walk;
  logic [PLACE_W-1:0] copy_owner_place;
  logic [WALK_W-1:0] copy_waiter_walk;
  logic [PLACE_W-1:0] copy_waiter_place;
  logic owner_write;
  logic write_fire;
  logic last_write;
  logic staging_free;

  // decode side
  logic [ENTRIES-1:0] decode_first;
  logic [ENTRIES-1:0] decode_owner;
  logic [ENTRIES-1:0] decode_waiter;
  logic decode_any;
  logic decode_load;
  logic advance;
  logic [PLACE_W-1:0] dec_place;
  logic [PLACE_W-1:0] advance_place;
  logic [WALKS-1:0][PLACE_W-1:0] next_place;

  // retirement
  logic [ENTRIES-1:0] retire_first;
  logic [ENTRIES-1:0] retire_owner;
  logic [ENTRIES-1:0] retire_waiter;

  // Residency table, one macro for each way
  npe_sram_256x64 u_res_way0 (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we[0]),
    .addr  (res_set),
    .wdata (res_wdata),
    .rdata (res_rdata[63:0])
  );

  npe_sram_256x64 u_res_way1 (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we[1]),
    .addr  (res_set),
    .wdata (res_wdata),
    .rdata (res_rdata[127:64])
  );

  npe_sram_256x64 u_res_way2 (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we[2]),
    .addr  (res_set),
    .wdata (res_wdata),
    .rdata (res_rdata[191:128])
  );

  npe_sram_256x64 u_res_way3 (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we[3]),
    .addr  (res_set),
    .wdata (res_wdata),
    .rdata (res_rdata[255:192])
  );

  // Decode the return ID
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      return_select[entry] = (ret_id == ID_W'(entry));
    end
  end

  // Clock the entries' own gates from a gate that opens only while an entry is live or a
  // request is offered. Every entry gate's enable needs one of the two, so the tree to the
  // entry gates stands still while the tracker is empty.
  logic entry_clk;

  npe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (rst || req_valid || (|entry_valid)),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  // Tracker entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    npe_dedup_entry u_entry (
      .clk             (entry_clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .req_valid       (req_valid),
      .req_walk        (req_walk),
      .req_place       (req_place),
      .req_depth       (req_depth),
      .req_addr        (req_addr),
      .req_next        (req_next),
      .free            (free_entry[entry]),
      .allocate        (allocate),
      .accept          (accept),
      .match           (match[entry]),
      .return_select   (return_select[entry]),
      .beat0_take      (beat0_pop),
      .beat0_error     (beat0_error),
      .return_header   (ret_data[41:0]),
      .copy_select     (copy_select[entry]),
      .beat1_take      (beat1_take),
      .beat1_error     (beat1_error),
      .copy_owner      (copy_owner),
      .copy_waiter     (copy_waiter),
      .owner_write     (owner_write),
      .fab_lost        (fab_lost),
      .header_wanted   (header_wanted[entry]),
      .closing_free    (closing_free[entry]),
      .advance         (advance),
      .advance_walk    (dec_walk),
      .advance_place   (advance_place),
      .decode_owner    (decode_owner[entry]),
      .decode_waiter   (decode_waiter[entry]),
      .owner_ready     (owner_ready[entry]),
      .waiter_ready    (waiter_ready[entry]),
      .retire_owner    (retire_owner[entry]),
      .retire_waiter   (retire_waiter[entry]),
      .owner_retiring  (owner_retiring[entry]),
      .waiter_retiring (waiter_retiring[entry]),
      .valid           (entry_valid[entry]),
      .available       (available[entry]),
      .waiter_valid    (waiter_valid[entry]),
      .error           (entry_error[entry]),
      .owner_walk      (owner_walk[entry]),
      .owner_place     (owner_place[entry]),
      .owner_depth     (owner_depth[entry]),
      .waiter_walk     (waiter_walk[entry]),
      .waiter_place    (waiter_place[entry]),
      .waiter_depth    (waiter_depth[entry]),
      .base            (entry_base[entry]),
      .mask            (entry_mask[entry])
    );
  end

  // Compare and allocate
  // An entry whose owner copy is written while beat 0 of the next node loads
  // takes no waiter in that cycle, because a waiter copy would read the new beat.
  assign attach_blocked = copy_select & {ENTRIES{copy_owner && beat0_pop}};
  assign hit = |match;
  assign hit_blocked = |(match & (waiter_valid | attach_blocked));
  assign fq_room = !fq_valid || fq_ready;
  assign req_ready = !fab_lost && slot_free && !hit_blocked && (hit || (free_any && fq_room));
  assign accept = req_valid && req_ready;
  assign allocate = accept && !hit;

  // Check the request against the walk's next decode place
  always_comb begin
    if (walk_start_valid && (walk_start_walk == req_walk)) begin
      req_next = (req_place == '0);
    end
    else begin
      req_next = (req_place == next_place[req_walk])
        || (advance && (dec_walk == req_walk) && (advance_place == req_place));
    end
  end

  // Choose the next free entry from this cycle's state
  // When nothing else is free, an entry whose owner copy is written in a cycle
  // that also loads beat 0 is named at once, because no waiter can attach to
  // it then. This saves a cycle of its life when the tracker is full.
  logic [ENTRIES-1:0] free_other;
  logic [ENTRIES-1:0] free_pick;
  logic free_pick_any;
  logic free_closing;
  logic free_enable;
  logic free_clk;

  assign free_other = available & ~free_entry;
  assign free_closing = owner_write && beat0_pop && (|closing_free);

  always_comb begin
    if (allocate) begin
      free_pick = lowest(free_other);
      free_pick_any = |free_other;
    end
    else begin
      free_pick = lowest(available);
      free_pick_any = |available;
    end
    if (!free_pick_any && free_closing) begin
      free_pick = closing_free;
      free_pick_any = 1'b1;
    end
  end

  assign free_enable = rst || req_valid || !free_any;

  npe_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free_enable),
    .test_enable (test_enable),
    .gclk        (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      free_entry <= '0;
      free_any <= 1'b0;
    end
    else begin
      free_entry <= free_pick;
      free_any <= free_pick_any;
    end
  end

  // Count staging reservations
  // The reservation of an accepted request is added one cycle late, so that
  // the counter's carry chain does not follow the compare.
  logic reserved;
  logic [SLOT_W-1:0] slot_next;
  logic slot_enable;
  logic slot_clk;

  assign slot_free = !slot_count[SLOT_W-1] && !(reserved && (slot_count == SLOT_W'(STAGING_SLOTS - 1)));
  assign slot_next = slot_count + SLOT_W'(reserved) - SLOT_W'(drain_done_valid) - SLOT_W'(retire_valid);
  assign slot_enable = rst || reserved || drain_done_valid || retire_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end
    else begin
      reserved <= accept;
    end
  end

  npe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_count <= '0;
    end
    else begin
      slot_count <= slot_next;
    end
  end

  // Register the request for the fetch unit
  // The request FIFO is written the cycle after the compare, because its write
  // pointer and full flag cannot follow the compare within one cycle.
  logic fq_enable;
  logic fq_clk;

  always_ff @(posedge clk) begin
    if (rst || fab_lost) begin
      fq_valid <= 1'b0;
    end
    else begin
      fq_valid <= allocate || (fq_valid && !fq_ready);
    end
  end

  assign fq_enable = req_valid && free_any && fq_room;

  npe_clock_gate u_fq_gate (
    .clk         (clk),
    .enable      (fq_enable),
    .test_enable (test_enable),
    .gclk        (fq_clk)
  );

  always_ff @(posedge fq_clk) begin
    fq_id <= index_of(free_entry);
    fq_addr <= req_addr;
  end

  // Select the copy entry's fields
  always_comb begin
    copy_waiter_valid = 1'b0;
    copy_error = 1'b0;
    copy_owner_walk = '0;
    copy_owner_place = '0;
    copy_waiter_walk = '0;
    copy_waiter_place = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      copy_waiter_valid = copy_waiter_valid | (copy_select[entry] & waiter_valid[entry]);
      copy_error = copy_error | (copy_select[entry] & entry_error[entry]);
      copy_owner_walk = copy_owner_walk | ({WALK_W{copy_select[entry]}} & owner_walk[entry]);
      copy_owner_place = copy_owner_place | ({PLACE_W{copy_select[entry]}} & owner_place[entry]);
      copy_waiter_walk = copy_waiter_walk | ({WALK_W{copy_select[entry]}} & waiter_walk[entry]);
      copy_waiter_place = copy_waiter_place | ({PLACE_W{copy_select[entry]}} & waiter_place[entry]);
    end
  end

  // Request copies from staging
  assign copy_owner = (copy_state == COPY_OWNER);
  assign copy_waiter = (copy_state == COPY_WAITER);
  assign stg_wr_valid = copy_owner || (copy_waiter && copy_waiter_valid);
  assign stg_wr_walk = copy_owner ? copy_owner_walk : copy_waiter_walk;
  assign stg_wr_place = copy_owner ? copy_owner_place : copy_waiter_place;
  assign write_fire = stg_wr_valid && stg_wr_ready;
  assign owner_write = copy_owner && stg_wr_ready;

  // Staging can take a new beat 0 in the cycle of the node's last copy write
  assign last_write = stg_wr_ready && ((copy_owner && !copy_waiter_valid) || (copy_waiter && copy_waiter_valid));
  assign staging_free = (copy_state == COPY_IDLE) || (copy_waiter && !copy_waiter_valid) || last_write;

  // Pop return beats
  assign ret_ready = !fab_lost && ((beat_state != BEAT_FIRST) || staging_free);
  assign return_pop = ret_valid && ret_ready;
  assign beat0_pop = return_pop && (beat_state == BEAT_FIRST);
  assign beat1_pop = return_pop && (beat_state == BEAT_SECOND);
  assign beat0_keep = |(return_select & header_wanted);
  assign beat0_error = (ret_resp != 2'b00) || ret_last;
  assign beat1_error = (ret_resp != 2'b00) || !ret_last;
  assign beat1_take = beat1_pop && pending_keep;
  assign stg_beat0_load = beat0_pop;
  assign stg_beat1_load = beat1_pop;

  // Follow the beats of each read
  always_ff @(posedge clk) begin
    if (rst || fab_lost) begin
      beat_state <= BEAT_FIRST;
      pending_keep <= 1'b0;
    end
    else if (return_pop) begin
      case (beat_state)
        BEAT_FIRST: begin
          beat_state <= ret_last ? BEAT_FIRST : BEAT_SECOND;
          pending_keep <= beat0_keep;
        end
        default: begin
          beat_state <= BEAT_FIRST;
          pending_keep <= 1'b0;
        end
      endcase
    end
  end

  // A read that ends on beat 0 goes straight to its copies
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_state <= COPY_IDLE;
    end
    else if (beat0_pop && beat0_keep) begin
      copy_state <= ret_last ? COPY_OWNER : COPY_BEAT1;
    end
    else if (beat1_take) begin
      copy_state <= COPY_OWNER;
    end
    else if (fab_lost && (copy_state == COPY_BEAT1)) begin
      copy_state <= COPY_IDLE;
    end
    else if (owner_write) begin
      copy_state <= COPY_WAITER;
    end
    else if (copy_waiter && (!copy_waiter_valid || stg_wr_ready)) begin
      copy_state <= COPY_IDLE;
    end
  end

  // Keep the copy entry one-hot, because it selects fields on the beat-pop path
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = rst || (beat0_pop && beat0_keep);

  npe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (test_enable),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      copy_select <= '0;
    end
    else begin
      copy_select <= return_select;
    end
  end

  // Report copies written with a read error
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_walk <= '0;
    end
    else begin
      err_valid <= write_fire && copy_error;
      err_walk <= stg_wr_walk;
    end
  end

  // Select the next header in place order
  assign decode_first = lowest(owner_ready | waiter_ready);
  assign decode_any = |(owner_ready | waiter_ready);
  assign decode_load = decode_any && (!dec_valid || dec_ready);
  assign decode_owner = decode_first & owner_ready & {ENTRIES{decode_load}};
  assign decode_waiter = decode_first & ~owner_ready & {ENTRIES{decode_load}};

  // Carry the chosen header through a priority tree, lower entries first
  typedef struct packed {
    logic [WALK_W-1:0] walk;
    logic [PLACE_W-1:0] place;
    logic [DEPTH_W-1:0] depth;
    logic [NODE_W-1:0] base;
    logic [7:0] mask;
    logic error;
  } header_t;

  localparam int TREE_LEVELS = $clog2(ENTRIES);
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  header_t tree_header [TREE_LEVELS + 1][TREE_LEAVES];
  logic tree_found [TREE_LEVELS + 1][TREE_LEAVES];
  header_t decode_header;

  always_comb begin
    for (int leaf = 0; leaf < ENTRIES; leaf++) begin
      tree_found[0][leaf] = owner_ready[leaf] || waiter_ready[leaf];
      tree_header[0][leaf].walk = owner_ready[leaf] ? owner_walk[leaf] : waiter_walk[leaf];
      tree_header[0][leaf].place = owner_ready[leaf] ? owner_place[leaf] : waiter_place[leaf];
      tree_header[0][leaf].depth = owner_ready[leaf] ? owner_depth[leaf] : waiter_depth[leaf];
      tree_header[0][leaf].base = entry_base[leaf];
      tree_header[0][leaf].mask = entry_mask[leaf];
      tree_header[0][leaf].error = entry_error[leaf];
    end
    for (int leaf = ENTRIES; leaf < TREE_LEAVES; leaf++) begin
      tree_found[0][leaf] = 1'b0;
      tree_header[0][leaf] = '0;
    end
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int node = 0; node < TREE_LEAVES; node++) begin
        if (node < (TREE_LEAVES >> level)) begin
          tree_found[level][node] = tree_found[level - 1][2 * node] || tree_found[level - 1][2 * node + 1];
          tree_header[level][node] = tree_found[level - 1][2 * node] ? tree_header[level - 1][2 * node]
                                                                    : tree_header[level - 1][2 * node + 1];
        end
        else begin
          tree_found[level][node] = 1'b0;
          tree_header[level][node] = '0;
        end
      end
    end
    decode_header = tree_header[TREE_LEVELS][0];
  end

  // Hold the header until the decoder takes it
  logic decode_enable;
  logic decode_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      advance <= 1'b0;
    end
    else begin
      dec_valid <= decode_load || (dec_valid && !dec_ready);
      advance <= decode_load;
    end
  end

  assign decode_enable = rst || decode_load;

  npe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (test_enable),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      dec_walk <= '0;
      dec_place <= '0;
      dec_depth <= '0;
      dec_base <= '0;
      dec_mask <= '0;
      dec_error <= 1'b0;
    end
    else begin
      dec_walk <= decode_header.walk;
      dec_place <= decode_header.place;
      dec_depth <= decode_header.depth;
      dec_base <= decode_header.base;
      dec_mask <= decode_header.mask;
      dec_error <= decode_header.error;
    end
  end

  // Advance the walk's decode place the cycle after selection
  assign advance_place = dec_place + PLACE_W'(1);

  for (genvar walk = 0; walk < WALKS; walk++) begin : g_walk
    logic start;
    logic step;
    logic place_enable;
    logic place_clk;
    logic [PLACE_W-1:0] place;

    assign start = walk_start_valid && (walk_start_walk == WALK_W'(walk));
    assign step = advance && (dec_walk == WALK_W'(walk));
    assign place_enable = rst || start || step;

    npe_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_enable),
      .test_enable (test_enable),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (rst || start) begin
        place <= '0;
      end
      else begin
        place <= advance_place;
      end
    end

    assign next_place[walk] = place;
  end

  // Retire the copies of lost reads, one a cycle
  assign retire_first = lowest(owner_retiring | waiter_retiring);
  assign retire_owner = retire_first & owner_retiring;
  assign retire_waiter = retire_first & ~owner_retiring;

  logic [WALK_W-1:0] retire_pick_walk;

  always_comb begin
    retire_pick_walk = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retire_pick_walk = retire_pick_walk | ({WALK_W{retire_owner[entry]}} & owner_walk[entry])
        | ({WALK_W{retire_waiter[entry]}} & waiter_walk[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
      retire_walk <= '0;
    end
    else begin
      retire_valid <= |retire_first;
      retire_walk <= retire_pick_walk;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) allocate |-> !(|(free_entry & ~available)))
    else $error("dedup: allocated an entry in use");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|(free_entry & ~available)))
    else $error("dedup: free register names an entry in use");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(free_entry) && (free_any == (|free_entry)))
    else $error("dedup: free register is not one-hot");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(match))
    else $error("dedup: request matches two open entries");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (32'(slot_count) + 32'(reserved)) <= STAGING_SLOTS)
    else $error("dedup: staging slot count above %0d", STAGING_SLOTS);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (32'(slot_count) + 32'(reserved)) >= (32'(drain_done_valid) + 32'(retire_valid)))
    else $error("dedup: staging slot count below zero");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (beat0_pop && beat0_keep) |-> (copy_state != COPY_BEAT1))
    else $error("dedup: second beat 0 pending");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (copy_state == COPY_BEAT1) == ((beat_state == BEAT_SECOND) && pending_keep))
    else $error("dedup: beat tracking and copy state disagree");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) beat1_take |-> (return_select == copy_select))
    else $error("dedup: beat 1 of another ID between the beats of a read");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stg_wr_valid |-> |(copy_select & entry_valid))
    else $error("dedup: copy of a free entry");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(walk_start_valid && advance && (walk_start_walk == dec_walk)))
    else $error("dedup: walk start while its header is selected");

endmodule
