// Decoder walk start

module npe_decoder_walkstart
  import npe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  // descriptor queue and configuration
  input  logic                             desc_valid,
  output logic                             desc_ready,
  input  logic [NODE_W-1:0]                desc_root,
  input  logic [TAG_W-1:0]                 desc_tag,
  input  logic [DEPTH_W-1:0]               desc_depth,
  input  logic [5:0]                       window_blocks_m1,
  input  logic                             reuse_enable,
  input  logic [COUNT_W-1:0]               block_nodes_count,
  input  logic                             cfg_restart,
  output logic                             walks_idle,
  output logic                             sweep_busy,

  // completions
  output logic                             dcpl_valid,
  input  logic                             dcpl_ready,
  output logic [31:0]                      dcpl_data,

  // residency table
  output logic                             res_ce,
  output logic [3:0]                       res_we,
  output logic [SET_W-1:0]                 res_set,
  output logic [63:0]                      res_wdata,
  // the bits of each way above the residency entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                     res_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // walk table
  input  logic [WALKS-1:0]                 walk_active,
  input  logic [WALKS-1:0]                 walk_done,
  input  logic [WALKS-1:0][NODE_W-1:0]     walk_root,
  input  logic [WALKS-1:0][TAG_W-1:0]      walk_tag,
  input  logic [WALKS-1:0][DEPTH_W-1:0]    walk_limit,
  input  logic [WALKS-1:0][BLOCK_W-1:0]    walk_block,
  input  logic [WALKS-1:0]                 walk_read_error,
  input  logic [WALKS-1:0]                 walk_range_error,
  input  logic [WALKS-1:0][COUNT_W-1:0]    walk_pushed,
  input  logic [WALKS-1:0][COUNT_W-1:0]    walk_popped,
  input  logic                             pop_valid,
  output logic                             start_valid,
  output logic [WALK_W-1:0]                start_walk,
  output logic [NODE_W-1:0]                start_root,
  output logic [TAG_W-1:0]                 start_tag,
  output logic [DEPTH_W-1:0]               start_limit,
  output logic [BLOCK_W-1:0]               start_block,
  output logic                             end_valid,
  output logic [WALK_W-1:0]                end_walk,

  // frontier room for the root
  input  logic                             root_ready,

  // pins and reverse pointers
  input  logic [MAX_BLOCKS-1:0]            pin_zero,
  input  logic [MAX_BLOCKS-1:0]            pin_full,
  input  logic [MAX_BLOCKS-1:0]            pointer_valid,
  input  logic [MAX_BLOCKS-1:0][SET_W-1:0] pointer_set,
  input  logic [MAX_BLOCKS-1:0][WAY_W-1:0] pointer_way,
  output logic                             pin_valid,
  output logic [BLOCK_W-1:0]               pin_block,
  output logic                             pointer_clear_all,
  output logic                             pointer_set_valid,
  output logic [BLOCK_W-1:0]               pointer_set_block,
  output logic [SET_W-1:0]                 pointer_set_set,
  output logic [WAY_W-1:0]                 pointer_set_way,
  output logic                             pointer_drop_valid,
  output logic [BLOCK_W-1:0]               pointer_drop_block
);

  typedef enum logic [3:0] {
    IDLE,
    SWEEP,
    END_CHECK,
    END_READ,
    END_LATCH,
    END_WRITE,
    SEND_OWNER,
    NEXT_ATTACHED,
    SEND_ATTACHED,
    HEAD_READ,
    HEAD_LATCH,
    HEAD_COMPARE,
    HEAD_DECIDE,
    START_PUSH,
    SEND_HIT
  } state_t;

  // the fields of a residency way that walk start uses
  typedef struct packed {
    logic                resident;
    logic [25:0]         root_high;
    logic [DEPTH_W-1:0]  depth;
    logic [BLOCK_W-1:0]  block;
    logic [COUNT_W-1:0]  count;
  } way_t;

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    first_of_4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_4 = 2'(i);
      end
    end
  endfunction

  state_t state;
  state_t state_next;

  logic                   sweep_pending;
  logic [SET_W-1:0]       sweep_index;
  logic [BLOCK_W-1:0]     ring;
  logic [9:0]             reserved;
  logic [WAY_W-1:0]       victim;

  logic [NODE_W-1:0]      head_root;
  logic [TAG_W-1:0]       head_tag;
  logic [DEPTH_W-1:0]     head_depth;
  logic [WALKS-1:0]       walk_match;
  way_t [3:0]             ways;
  logic                   hit;
  logic [BLOCK_W-1:0]     hit_block;
  logic [COUNT_W-1:0]     hit_count;
  logic                   hit_pin_full;
  logic [WALK_W-1:0]      slot;
  logic [WALK_W-1:0]      end_slot;

  logic                   res_ce_q;
  logic [3:0]             res_we_q;
  logic [SET_W-1:0]       res_set_q;
  logic [63:0]            res_wdata_q;

  logic                   dcpl_valid_q;
  completion_t            dcpl_data_q;
  logic                   pin_valid_q;
  logic [BLOCK_W-1:0]     pin_block_q;

  logic [ATTACH_ENTRIES-1:0]              attach_valid;
  logic [ATTACH_ENTRIES-1:0][WALK_W-1:0]  attach_walk;
  logic [ATTACH_ENTRIES-1:0][TAG_W-1:0]   attach_tag;

  // choose between clearing, ending and starting
  logic idle;
  logic sweep_begin;
  logic end_begin;
  logic head_begin;

  assign idle = (state == IDLE);
  assign sweep_begin = idle && sweep_pending;
  assign end_begin = idle && !sweep_pending && (walk_done != '0);
  assign head_begin = idle && !sweep_pending && (walk_done == '0) && desc_valid;

  // status of the ending walk; a read error wins
  logic [STATUS_W-1:0] end_status;
  logic                end_store;

  always_comb begin
    if (walk_read_error[end_slot]) begin
      end_status = STATUS_READ_ERROR;
    end
    else if (walk_range_error[end_slot]) begin
      end_status = STATUS_RANGE_ERROR;
    end
    else begin
      end_status = STATUS_OK;
    end
  end

  assign end_store = (end_status == STATUS_OK) && reuse_enable;

  // pick a way for the ending walk: an empty one, else the round-robin victim
  logic [3:0]       way_empty;
  logic             empty_any;
  logic [WAY_W-1:0] store_way;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      way_empty[j] = !ways[j].resident;
    end
  end

  assign empty_any = (way_empty != 4'd0);
  assign store_way = empty_any ? first_of_4(way_empty) : victim;

  // compare the head's key with the active walks and the four ways
  logic [WALKS-1:0] key_match;
  logic [3:0]       way_match;
  logic [1:0]       way_hit;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      key_match[w] = walk_active[w] && (walk_root[w] == head_root) && (walk_limit[w] == head_depth);
    end
    for (int j = 0; j < 4; j++) begin
      way_match[j] = ways[j].resident && (ways[j].root_high == head_root[33:8]) && (ways[j].depth == head_depth);
    end
  end

  assign way_hit = first_of_4(way_match);

  // A hit waits while its block holds 63 pins or gains one now.
  logic [3:0] way_pin_full;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      way_pin_full[j] = pin_full[ways[j].block] || (pin_valid_q && (pin_block_q == ways[j].block));
    end
  end

  // decide for the head
  logic             attach_case;
  logic             attach_free_any;
  logic [3:0]       attach_free_index;
  logic             hit_pin_ok;
  logic             ring_owned;
  logic             start_ok;
  logic [10:0]      reserved_after;

  assign attach_case = (walk_match != '0);
  assign attach_free_any = (attach_valid != '1);
  assign attach_free_index = first_of_16(~attach_valid);
  assign hit_pin_ok = !hit_pin_full && !(pin_valid_q && (pin_block_q == hit_block));

  always_comb begin
    ring_owned = 1'b0;
    for (int w = 0; w < WALKS; w++) begin
      ring_owned = ring_owned || (walk_active[w] && (walk_block[w] == ring));
    end
  end

  assign reserved_after = 11'(reserved) + 11'(block_nodes_count);
  assign start_ok = (walk_active != '1)
                 && !ring_owned
                 && pin_zero[ring]
                 && !(pin_valid_q && (pin_block_q == ring))
                 && (reserved_after <= 11'(FRONTIER_ENTRIES));

  // find the attached descriptors of the ending walk
  logic [ATTACH_ENTRIES-1:0] attach_hit;
  logic                      attach_hit_any;
  logic [3:0]                attach_hit_index;

  always_comb begin
    for (int e = 0; e < ATTACH_ENTRIES; e++) begin
      attach_hit[e] = attach_valid[e] && (attach_walk[e] == end_slot);
    end
  end

  assign attach_hit_any = (attach_hit != '0);
  assign attach_hit_index = first_of_16(attach_hit);

  // the next state and the actions of this cycle
  logic               access_valid;
  logic [3:0]         access_we;
  logic [SET_W-1:0]   access_set;
  residency_t         access_data;
  logic               completion_load;
  completion_t        completion_next;
  logic               attach_write;
  logic               attach_clear;
  logic               choose_slot;
  logic               head_accept;
  logic               dcpl_handshake;

  assign dcpl_handshake = dcpl_valid_q && dcpl_ready;

  always_comb begin
    state_next = state;
    access_valid = 1'b0;
    access_we = 4'd0;
    access_set = res_set_q;
    access_data = '0;
    completion_load = 1'b0;
    completion_next = '{status: end_status, count: walk_pushed[end_slot], block: walk_block[end_slot], tag: walk_tag[end_slot]};
    attach_write = 1'b0;
    attach_clear = 1'b0;
    choose_slot = 1'b0;
    head_accept = 1'b0;
    start_valid = 1'b0;
    end_valid = 1'b0;
    pointer_set_valid = 1'b0;
    pointer_drop_valid = 1'b0;
    pointer_drop_block = ring;

    case (state)
      IDLE: begin
        if (sweep_begin) begin
          state_next = SWEEP;
          access_valid = 1'b1;
          access_we = 4'hf;
          access_set = '0;
        end
        else if (end_begin) begin
          state_next = END_CHECK;
        end
        else if (head_begin) begin
          state_next = HEAD_READ;
          access_valid = reuse_enable;
          access_set = residency_set(desc_root, desc_depth);
        end
      end

      // write zero to all four ways of every set
      SWEEP: begin
        if (sweep_index == 8'hff) begin
          state_next = IDLE;
        end
        else begin
          access_valid = 1'b1;
          access_we = 4'hf;
          access_set = sweep_index + 8'd1;
        end
      end

      // enter the treelet as resident, or go straight to the completions
      END_CHECK: begin
        if (end_store) begin
          state_next = END_READ;
          access_valid = 1'b1;
          access_set = residency_set(walk_root[end_slot], walk_limit[end_slot]);
        end
        else begin
          state_next = SEND_OWNER;
          completion_load = 1'b1;
        end
      end

      END_READ: begin
        state_next = END_LATCH;
      end

      END_LATCH: begin
        state_next = END_WRITE;
      end

      END_WRITE: begin
        state_next = SEND_OWNER;
        access_valid = 1'b1;
        access_we = 4'(1) << store_way;
        access_data.resident = 1'b1;
        access_data.depth = walk_limit[end_slot];
        access_data.root_high = walk_root[end_slot][33:8];
        access_data.block = walk_block[end_slot];
        access_data.count = walk_pushed[end_slot];
        completion_load = 1'b1;
        pointer_set_valid = 1'b1;
        pointer_drop_valid = !empty_any;
        pointer_drop_block = ways[store_way].block;
      end

      SEND_OWNER: begin
        if (dcpl_handshake) begin
          state_next = NEXT_ATTACHED;
        end
      end

      // send the attached descriptors one by one, then free the slot
      NEXT_ATTACHED: begin
        if (attach_hit_any) begin
          state_next = SEND_ATTACHED;
          completion_load = 1'b1;
          completion_next.tag = attach_tag[attach_hit_index];
          attach_clear = 1'b1;
        end
        else begin
          state_next = IDLE;
          end_valid = 1'b1;
        end
      end

      SEND_ATTACHED: begin
        if (dcpl_handshake) begin
          state_next = NEXT_ATTACHED;
        end
      end

      HEAD_READ: begin
        state_next = HEAD_LATCH;
      end

      HEAD_LATCH: begin
        state_next = HEAD_COMPARE;
      end

      HEAD_COMPARE: begin
        state_next = HEAD_DECIDE;
      end

      // attach, complete from the table, or start; go back to idle to wait
      HEAD_DECIDE: begin
        state_next = IDLE;
        if (attach_case) begin
          attach_write = attach_free_any;
          head_accept = attach_free_any;
        end
        else if (hit) begin
          if (hit_pin_ok) begin
            state_next = SEND_HIT;
            completion_load = 1'b1;
            completion_next = '{status: STATUS_OK, count: hit_count, block: hit_block, tag: head_tag};
            head_accept = 1'b1;
          end
        end
        else if (start_ok) begin
          state_next = START_PUSH;
          choose_slot = 1'b1;
          access_valid = pointer_valid[ring];
          access_we = 4'(1) << pointer_way[ring];
          access_set = pointer_set[ring];
          pointer_drop_valid = pointer_valid[ring];
        end
      end

      START_PUSH: begin
        if (root_ready) begin
          state_next = IDLE;
          start_valid = 1'b1;
          head_accept = 1'b1;
        end
      end

      SEND_HIT: begin
        if (dcpl_handshake) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end
    else begin
      state <= state_next;
    end
  end

  // The table must be cleared after every reset, so the request starts set.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b1;
    end
    else if (cfg_restart) begin
      sweep_pending <= 1'b1;
    end
    else if ((state == SWEEP) && (sweep_index == 8'hff)) begin
      sweep_pending <= 1'b0;
    end
  end

  // ring, victim and sweep position
  logic ring_load;
  logic ring_clk;

  assign ring_load = rst || cfg_restart || sweep_begin || (state == SWEEP) || start_valid || (pointer_set_valid && !empty_any);

  npe_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (test_enable),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring <= '0;
      victim <= '0;
      sweep_index <= '0;
    end
    else begin
      if (cfg_restart) begin
        ring <= '0;
      end
      else if (start_valid) begin
        ring <= (ring == window_blocks_m1) ? '0 : ring + BLOCK_W'(1);
      end
      if (pointer_set_valid && !empty_any) begin
        victim <= victim + WAY_W'(1);
      end
      if (sweep_begin) begin
        sweep_index <= '0;
      end
      else if (state == SWEEP) begin
        sweep_index <= sweep_index + 8'd1;
      end
    end
  end

  // frontier reservations
  // A walk reserves B entries at its start and gives one back with each pop,
  // because it can never again hold more than B minus its pops. The pop is
  // counted a cycle late, which only overstates the sum for that cycle. An
  // ending walk returns the places that it never pushed, taken while its
  // completion is being formed.
  logic               pop_seen;
  logic [COUNT_W-1:0] end_unused;
  logic               end_unused_clk;
  logic               reserved_load;
  logic               reserved_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_seen <= 1'b0;
    end
    else begin
      pop_seen <= pop_valid;
    end
  end

  npe_clock_gate u_end_unused_gate (
    .clk         (clk),
    .enable      (state == END_CHECK),
    .test_enable (test_enable),
    .gclk        (end_unused_clk)
  );

  always_ff @(posedge end_unused_clk) begin
    end_unused <= block_nodes_count - walk_pushed[end_slot];
  end

  assign reserved_load = rst || start_valid || end_valid || pop_seen;

  npe_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      (reserved_load),
    .test_enable (test_enable),
    .gclk        (reserved_clk)
  );

  always_ff @(posedge reserved_clk) begin
    if (rst) begin
      reserved <= '0;
    end
    else if (start_valid) begin
      reserved <= reserved + 10'(block_nodes_count) - 10'(pop_seen);
    end
    else if (end_valid) begin
      reserved <= reserved - 10'(end_unused) - 10'(pop_seen);
    end
    else begin
      reserved <= reserved - 10'(pop_seen);
    end
  end

  // head descriptor
  logic head_clk;

  npe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_begin),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_root <= desc_root;
    head_tag <= desc_tag;
    head_depth <= desc_depth;
  end

  // lookup results
  residency_t [3:0] read_ways;
  logic             match_clk;
  logic             ways_clk;
  logic             hit_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_ways[j] = res_rdata[64 * j +: $bits(residency_t)];
    end
  end

  npe_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (state == HEAD_READ),
    .test_enable (test_enable),
    .gclk        (match_clk)
  );

  always_ff @(posedge match_clk) begin
    walk_match <= key_match;
  end

  npe_clock_gate u_ways_gate (
    .clk         (clk),
    .enable      ((state == HEAD_LATCH) || (state == END_LATCH)),
    .test_enable (test_enable),
    .gclk        (ways_clk)
  );

  always_ff @(posedge ways_clk) begin
    for (int j = 0; j < 4; j++) begin
      ways[j].resident <= read_ways[j].resident;
      ways[j].depth <= read_ways[j].depth;
      ways[j].root_high <= read_ways[j].root_high;
      ways[j].block <= read_ways[j].block;
      ways[j].count <= read_ways[j].count;
    end
  end

  npe_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (state == HEAD_COMPARE),
    .test_enable (test_enable),
    .gclk        (hit_clk)
  );

  // A lookup with reuse disabled read nothing, so its ways are not looked at.
  always_ff @(posedge hit_clk) begin
    hit <= reuse_enable && (way_match != 4'd0);
    hit_block <= ways[way_hit].block;
    hit_count <= ways[way_hit].count;
    hit_pin_full <= way_pin_full[way_hit];
  end

  // walk slot and ending walk
  logic slot_load;
  logic slot_clk;

  assign slot_load = choose_slot || end_begin;

  npe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (choose_slot) begin
      slot <= first_of_16(~walk_active);
    end
    if (end_begin) begin
      end_slot <= first_of_16(walk_done);
    end
  end

  // residency access register
  logic access_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ce_q <= 1'b0;
      res_we_q <= 4'd0;
    end
    else begin
      res_ce_q <= access_valid;
      res_we_q <= access_valid ? access_we : 4'd0;
    end
  end

  npe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    res_set_q <= access_set;
    res_wdata_q <= 64'(access_data);
  end

  // completion register
  logic completion_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dcpl_valid_q <= 1'b0;
    end
    else if (completion_load) begin
      dcpl_valid_q <= 1'b1;
    end
    else if (dcpl_handshake) begin
      dcpl_valid_q <= 1'b0;
    end
  end

  npe_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (completion_load),
    .test_enable (test_enable),
    .gclk        (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    dcpl_data_q <= completion_next;
  end

  // An OK completion pins its block in the cycle after it is taken.
  logic pin_load;
  logic pin_clk;

  assign pin_load = rst || dcpl_handshake || pin_valid_q;

  npe_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (test_enable),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
      pin_block_q <= '0;
    end
    else begin
      pin_valid_q <= dcpl_handshake && (dcpl_data_q.status == STATUS_OK);
      pin_block_q <= dcpl_data_q.block;
    end
  end

  // attach table
  // Walk and tag load whenever an entry's gate opens; they matter only while valid.
  for (genvar e = 0; e < ATTACH_ENTRIES; e++) begin : g_attach
    logic              write_here;
    logic              clear_here;
    logic              entry_clk;
    logic              valid_q;
    logic [WALK_W-1:0] walk_q;
    logic [TAG_W-1:0]  tag_q;

    assign write_here = attach_write && (attach_free_index == 4'(e));
    assign clear_here = attach_clear && (attach_hit_index == 4'(e));

    npe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst || write_here || clear_here),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end
      else begin
        valid_q <= write_here;
      end
    end

    always_ff @(posedge entry_clk) begin
      walk_q <= first_of_16(walk_match);
      tag_q <= head_tag;
    end

    assign attach_valid[e] = valid_q;
    assign attach_walk[e] = walk_q;
    assign attach_tag[e] = tag_q;

    // Checks wait for a known reset, because registers hold no known value before the first synchronized reset.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) write_here |-> !valid_q);
  end

  // outputs
  assign desc_ready = head_accept;
  assign walks_idle = (walk_active == '0) && idle;
  assign sweep_busy = sweep_pending || cfg_restart;

  assign dcpl_valid = dcpl_valid_q;
  assign dcpl_data = dcpl_data_q;

  assign res_ce = res_ce_q;
  assign res_we = res_we_q;
  assign res_set = res_set_q;
  assign res_wdata = res_wdata_q;

  assign start_walk = slot;
  assign start_root = head_root;
  assign start_tag = head_tag;
  assign start_limit = head_depth;
  assign start_block = ring;
  assign end_walk = end_slot;

  assign pin_valid = pin_valid_q;
  assign pin_block = pin_block_q;
  assign pointer_clear_all = cfg_restart;
  assign pointer_set_block = walk_block[end_slot];
  assign pointer_set_set = res_set_q;
  assign pointer_set_way = store_way;

  // invariants
  int reserved_sum;

  always_comb begin
    reserved_sum = 0;
    for (int w = 0; w < WALKS; w++) begin
      if (walk_active[w]) begin
        reserved_sum = reserved_sum + int'(block_nodes_count) - int'(walk_popped[w]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) reserved <= 10'(FRONTIER_ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reserved_sum == (32'(reserved) - 32'(pop_seen)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(walk_match) || (state != HEAD_DECIDE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) completion_load |-> !dcpl_valid_q);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_valid |-> !walk_active[slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) end_valid |-> walk_done[end_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == END_WRITE) |-> (empty_any || pointer_valid[ways[store_way].block]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == END_WRITE) |-> !pointer_valid[walk_block[end_slot]]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cfg_restart |-> (walk_active == '0));

endmodule
