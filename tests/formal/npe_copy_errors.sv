// Tracker, child generation and walk table with the copy errors cut

module npe_copy_errors
  import npe_pkg::*;
#(
  // 1: claim instead that no watched walk ends with a read error, which the prover must refute
  parameter bit REACH = 1'b0
)
(
  input  logic                 clk,

  // free inputs, registered below so that they change only at a rising edge
  input  logic                 rst_in,
  input  logic                 req_valid_in,
  input  logic [WALK_W-1:0]    req_walk_in,
  input  logic [DEPTH_W-1:0]   req_depth_in,
  input  logic [NODE_W-1:0]    req_addr_in,
  input  logic                 start_valid_in,
  input  logic [WALK_W-1:0]    start_walk_in,
  input  logic [NODE_W-1:0]    start_root_in,
  input  logic [DEPTH_W-1:0]   start_limit_in,
  input  logic                 end_valid_in,
  input  logic [WALK_W-1:0]    end_walk_in,
  input  logic                 ret_valid_in,
  input  logic [ID_W-1:0]      ret_id_in,
  input  logic [1:0]           ret_resp_in,
  input  logic                 ret_last_in,
  input  logic [41:0]          ret_header_in,
  input  logic                 fab_lost_in,
  input  logic                 fq_ready_in,
  input  logic                 stg_wr_ready_in,
  input  logic                 drain_done_valid_in,
  input  logic [WALK_W-1:0]    drain_done_walk_in,
  input  logic [3:0]           buffer_room_in,
  input  logic                 priority_ready_in,
  input  logic [1:0]           block_size_in,
  input  logic                 err_keep_in,
  input  logic [NODE_W-1:0]    child_base_in,
  input  logic [7:0]           child_mask_in,
  input  logic [WALK_W-1:0]    watched_in,
  input  logic [PLACE_W-1:0]   other_place_in,

  output logic                 reads_differ
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int SUM_W = 8;

  // register the free inputs
  // The first rising edge resets every unit.
  logic                 rst = 1'b1;
  logic                 req_valid;
  logic [WALK_W-1:0]    req_walk;
  logic [DEPTH_W-1:0]   req_depth;
  logic [NODE_W-1:0]    req_addr;
  logic                 start_valid;
  logic [WALK_W-1:0]    start_walk;
  logic [NODE_W-1:0]    start_root;
  logic [DEPTH_W-1:0]   start_limit;
  logic                 end_valid;
  logic [WALK_W-1:0]    end_walk;
  logic                 ret_valid;
  logic [ID_W-1:0]      ret_id;
  logic [1:0]           ret_resp;
  logic                 ret_last;
  logic [41:0]          ret_header;
  logic                 fab_lost;
  logic                 fq_ready;
  logic                 stg_wr_ready;
  logic                 drain_done_valid;
  logic [WALK_W-1:0]    drain_done_walk;
  logic [3:0]           buffer_room;
  logic                 priority_ready;
  logic [1:0]           block_size;
  logic                 err_keep;
  logic [NODE_W-1:0]    child_base;
  logic [7:0]           child_mask;
  logic [WALKS-1:0]     walk_active;
  logic [WALK_W-1:0]    watched;
  logic [PLACE_W-1:0]   other_place;

  always_ff @(posedge clk) begin
    rst <= rst_in;
    req_valid <= req_valid_in;
    req_walk <= req_walk_in;
    req_depth <= req_depth_in;
    req_addr <= req_addr_in;
    start_valid <= start_valid_in;
    start_walk <= start_walk_in;
    start_root <= start_root_in;
    start_limit <= start_limit_in;
    end_valid <= end_valid_in;
    end_walk <= end_walk_in;
    ret_valid <= ret_valid_in;
    ret_id <= ret_id_in;
    ret_resp <= ret_resp_in;
    ret_last <= ret_last_in;
    ret_header <= ret_header_in;
    fab_lost <= fab_lost_in;
    fq_ready <= fq_ready_in;
    stg_wr_ready <= stg_wr_ready_in;
    drain_done_valid <= drain_done_valid_in;
    drain_done_walk <= drain_done_walk_in;
    buffer_room <= buffer_room_in;
    priority_ready <= priority_ready_in;
    // Change the block size only while no walk is active, as a configuration packet does.
    if (walk_active == '0) begin
      block_size <= block_size_in;
    end
    err_keep <= err_keep_in;
    child_base <= child_base_in;
    child_mask <= child_mask_in;
    other_place <= other_place_in;
    // Pick the watched walk at reset and keep it.
    if (rst) begin
      watched <= watched_in;
    end
  end

  // tracker
  logic                 req_ready;
  logic [PLACE_W-1:0]   req_place;
  logic                 dec_valid;
  logic                 dec_ready;
  logic [WALK_W-1:0]    dec_walk;
  logic [DEPTH_W-1:0]   dec_depth;
  logic                 dec_error;
  logic                 err_valid;
  logic [WALK_W-1:0]    err_walk;
  logic                 retire_valid;
  logic [WALK_W-1:0]    retire_walk;
  logic                 stg_wr_valid;
  logic [WALK_W-1:0]    stg_wr_walk;

  npe_dedup u_dedup (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_walk         (req_walk),
    .req_place        (req_place),
    .req_depth        (req_depth),
    .req_addr         (req_addr),
    .walk_start_valid (start_valid),
    .walk_start_walk  (start_walk),
    .res_ce           (1'b0),
    .res_we           (4'd0),
    .res_set          ('0),
    .res_wdata        ('0),
    .res_rdata        (),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_walk         (dec_walk),
    .dec_depth        (dec_depth),
    .dec_base         (),
    .dec_mask         (),
    .dec_error        (dec_error),
    .err_valid        (err_valid),
    .err_walk         (err_walk),
    .retire_valid     (retire_valid),
    .retire_walk      (retire_walk),
    .fq_valid         (),
    .fq_ready         (fq_ready),
    .fq_id            (),
    .fq_addr          (),
    .ret_valid        (ret_valid),
    .ret_ready        (),
    .ret_id           (ret_id),
    .ret_resp         (ret_resp),
    .ret_last         (ret_last),
    .ret_data         ({214'd0, ret_header}),
    .fab_lost         (fab_lost),
    .stg_beat0_load   (),
    .stg_beat1_load   (),
    .stg_wr_valid     (stg_wr_valid),
    .stg_wr_ready     (stg_wr_ready),
    .stg_wr_walk      (stg_wr_walk),
    .stg_wr_place     (),
    .drain_done_valid (drain_done_valid)
  );

  // child generation
  // The header's base and mask are cut into free inputs, because only the
  // number of children that they give reaches the walk table.
  logic [COUNT_W-1:0]            block_nodes_count;
  logic [WALKS-1:0][NODE_W-1:0]  walk_root;
  logic [WALKS-1:0][DEPTH_W-1:0] walk_limit;
  logic [WALKS-1:0][COUNT_W-1:0] walk_pushed;
  logic                          header_valid;
  logic [WALKS-1:0]              header_walk;
  logic [COUNT_W-1:0]            header_pushed;
  logic                          header_read_error;
  logic                          header_range_error;

  assign block_nodes_count = block_nodes(block_size);

  npe_decoder_children u_children (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .block_nodes_count  (block_nodes_count),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_walk           (dec_walk),
    .dec_depth          (dec_depth),
    .dec_base           (child_base),
    .dec_mask           (child_mask),
    .dec_error          (dec_error),
    .walk_root          (walk_root),
    .walk_limit         (walk_limit),
    .walk_pushed        (walk_pushed),
    .header_valid       (header_valid),
    .header_walk        (header_walk),
    .header_pushed      (header_pushed),
    .header_read_error  (header_read_error),
    .header_range_error (header_range_error),
    .root_push          (start_valid),
    .buffer_room        (buffer_room),
    .priority_ready     (priority_ready),
    .push_valid         (),
    .push_candidates    (),
    .push_mask          (),
    .push_prefix        (),
    .push_count         (),
    .push_walk          (),
    .push_depth         (),
    .push_offset        (),
    .push_base          (),
    .push_base_first    (),
    .push_priority      ()
  );

  // walk table, which sees only the error reports that err_keep lets through
  logic [WALKS-1:0] walk_done;
  logic [WALKS-1:0] walk_read_error;

  npe_decoder_walks u_walks (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .block_nodes_count  (block_nodes_count),
    .start_valid        (start_valid),
    .start_walk         (start_walk),
    .start_root         (start_root),
    .start_tag          ('0),
    .start_limit        (start_limit),
    .start_block        ('0),
    .end_valid          (end_valid),
    .end_walk           (end_walk),
    .header_valid       (header_valid),
    .header_walk        (header_walk),
    .header_pushed      (header_pushed),
    .header_read_error  (header_read_error),
    .header_range_error (header_range_error),
    .pop_valid          (1'b0),
    .pop_walk           ('0),
    .drain_done_valid   (drain_done_valid),
    .drain_done_walk    (drain_done_walk),
    .retire_valid       (retire_valid),
    .retire_walk        (retire_walk),
    .err_valid          (err_valid && err_keep),
    .err_walk           (err_walk),
    .active             (walk_active),
    .done               (walk_done),
    .root               (walk_root),
    .tag                (),
    .limit              (walk_limit),
    .block              (),
    .read_error         (walk_read_error),
    .range_error        (),
    .pushed             (walk_pushed),
    .popped             ()
  );

  // count the events of the watched walk since its start
  logic        watched_start;
  logic        watched_active;
  logic        write_fire;
  logic        advancing;
  logic [COUNT_W-1:0] accepted;
  logic [COUNT_W-1:0] delivered;
  logic [COUNT_W-1:0] delivered_now;
  logic [COUNT_W-1:0] copied;
  logic [COUNT_W-1:0] retired;
  logic [COUNT_W-1:0] drained;
  logic        retiring;
  logic        all_errors;
  logic        done_seen;

  assign watched_start = start_valid && (start_walk == watched);
  assign watched_active = walk_active[watched];
  assign write_fire = stg_wr_valid && stg_wr_ready;
  assign advancing = u_dedup.advance && (dec_walk == watched);
  assign retiring = retire_valid && (retire_walk == watched);
  assign delivered_now = delivered + COUNT_W'(advancing);

  always_ff @(posedge clk) begin
    if (rst || watched_start) begin
      accepted <= '0;
      delivered <= '0;
      copied <= '0;
      retired <= '0;
      drained <= '0;
      all_errors <= 1'b0;
      done_seen <= 1'b0;
    end
    else begin
      accepted <= accepted + COUNT_W'(req_valid && req_ready && (req_walk == watched));
      delivered <= delivered_now;
      copied <= copied + COUNT_W'(write_fire && (stg_wr_walk == watched));
      retired <= retired + COUNT_W'(retiring);
      drained <= drained + COUNT_W'(drain_done_valid && (drain_done_walk == watched));
      all_errors <= all_errors || (err_valid && (err_walk == watched)) || retiring
        || (header_valid && header_walk[watched] && header_read_error);
      done_seen <= done_seen || walk_done[watched];
    end
  end

  // The frontier gives each request the next place of its walk.
  assign req_place = (req_walk == watched) ? accepted[PLACE_W-1:0] : other_place;

  // rules of the neighbouring units
  always_comb begin
    assume (32'(watched) < WALKS);
    if (req_valid) begin
      assume (32'(req_walk) < WALKS);
      assume (walk_active[req_walk]);
      if (req_walk == watched) begin
        assume (accepted < walk_pushed[watched]);
      end
    end
    if (start_valid) begin
      assume (32'(start_walk) < WALKS);
      assume (!walk_active[start_walk]);
    end
    if (end_valid) begin
      assume (32'(end_walk) < WALKS);
      assume (walk_done[end_walk]);
    end
    if (drain_done_valid) begin
      assume (32'(drain_done_walk) < WALKS);
      if (drain_done_walk == watched) begin
        assume (drained < copied);
      end
    end
    if (watched_active) begin
      assume (accepted <= walk_pushed[watched]);
    end
  end

  // tracker entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] header_taken;
  logic [ENTRIES-1:0] read_done;
  logic [ENTRIES-1:0] owner_decoded;
  logic [ENTRIES-1:0] waiter_decoded;
  logic [ENTRIES-1:0] waiter_valid;
  logic [ENTRIES-1:0] owner_next;
  logic [ENTRIES-1:0] waiter_next;
  logic [ENTRIES-1:0] owner_retire;
  logic [ENTRIES-1:0] waiter_retire;
  logic [ENTRIES-1:0][WALK_W-1:0] owner_walk;
  logic [ENTRIES-1:0][WALK_W-1:0] waiter_walk;
  logic [ENTRIES-1:0][PLACE_W-1:0] owner_place;
  logic [ENTRIES-1:0][PLACE_W-1:0] waiter_place;
  logic [ENTRIES-1:0][NODE_W-1:0] entry_address;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_valid[e] = u_dedup.g_entry[e].u_entry.valid;
    assign entry_error[e] = u_dedup.g_entry[e].u_entry.error;
    assign entry_closed[e] = u_dedup.g_entry[e].u_entry.closed;
    assign header_taken[e] = u_dedup.g_entry[e].u_entry.header_valid;
    assign read_done[e] = u_dedup.g_entry[e].u_entry.read_done;
    assign owner_decoded[e] = u_dedup.g_entry[e].u_entry.owner_decoded;
    assign waiter_decoded[e] = u_dedup.g_entry[e].u_entry.waiter_decoded;
    assign waiter_valid[e] = u_dedup.g_entry[e].u_entry.waiter_valid;
    assign owner_next[e] = u_dedup.g_entry[e].u_entry.owner_next;
    assign waiter_next[e] = u_dedup.g_entry[e].u_entry.waiter_next;
    assign owner_retire[e] = u_dedup.g_entry[e].u_entry.owner_retire;
    assign waiter_retire[e] = u_dedup.g_entry[e].u_entry.waiter_retire;
    assign owner_walk[e] = u_dedup.g_entry[e].u_entry.owner_walk;
    assign waiter_walk[e] = u_dedup.g_entry[e].u_entry.waiter_walk;
    assign owner_place[e] = u_dedup.g_entry[e].u_entry.owner_place;
    assign waiter_place[e] = u_dedup.g_entry[e].u_entry.waiter_place;
    assign entry_address[e] = u_dedup.g_entry[e].u_entry.address;
  end

  assign entry_open = entry_valid & ~entry_closed;

  // slots of the watched walk
  // A slot waits until its header is decoded, and is pending until its copy
  // is written or retired.
  logic [ENTRIES-1:0] owner_watched;
  logic [ENTRIES-1:0] waiter_watched;
  logic [ENTRIES-1:0] owner_waiting;
  logic [ENTRIES-1:0] waiter_waiting;
  logic [ENTRIES-1:0] owner_pending;
  logic [ENTRIES-1:0] waiter_pending;
  logic [1:0]         copy_state;
  logic [ENTRIES-1:0] copy_select;

  assign copy_state = u_dedup.copy_state;
  assign copy_select = u_dedup.copy_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      owner_watched[e] = entry_valid[e] && (owner_walk[e] == watched);
      waiter_watched[e] = entry_valid[e] && waiter_valid[e] && (waiter_walk[e] == watched);
      owner_waiting[e] = owner_watched[e] && !owner_decoded[e];
      waiter_waiting[e] = waiter_watched[e] && !waiter_decoded[e];
      owner_pending[e] = owner_watched[e] && (!entry_closed[e] || owner_retire[e]);
      waiter_pending[e] = waiter_watched[e]
        && (!entry_closed[e] || ((copy_state == 2'd3) && copy_select[e]) || waiter_retire[e]);
    end
  end

  // headers of the watched walk in flight, pending copies and errors that no header has reported yet
  logic [SUM_W-1:0] flight;
  logic [SUM_W-1:0] pending;
  logic             flight_error;
  logic             waiting_error;

  always_comb begin
    flight = SUM_W'(dec_valid && (dec_walk == watched))
      + SUM_W'(u_children.skid_valid && (u_children.skid_walk == watched))
      + SUM_W'(u_children.take_valid && (u_children.take_walk == watched))
      + SUM_W'(u_children.diff_valid && (u_children.diff_walk == watched))
      + SUM_W'(u_children.place_valid && (u_children.place_walk == watched));
    flight_error = (dec_valid && (dec_walk == watched) && dec_error)
      || (u_children.skid_valid && (u_children.skid_walk == watched) && u_children.skid_error)
      || (u_children.take_valid && (u_children.take_walk == watched) && u_children.take_error)
      || (u_children.diff_valid && (u_children.diff_walk == watched) && u_children.diff_error)
      || (u_children.place_valid && (u_children.place_walk == watched) && u_children.place_error);
    pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pending = pending + SUM_W'(owner_pending[e]) + SUM_W'(waiter_pending[e]);
    end
    waiting_error = |((owner_waiting | waiter_waiting) & entry_error);
  end

  // compare the read error from the cycle in which the watched walk is first done
  assign reads_differ = done_seen && (walk_read_error[watched] != all_errors);

  // Strengthen the induction
  // Each group below holds in every reachable state. The prover gets their
  // conjunction with the reads as one property, which is then inductive.

  // tracker state
  logic tracker_holds;

  always_comb begin
    tracker_holds = 1'b1;
    tracker_holds &= ((u_dedup.free_entry & (u_dedup.free_entry - ENTRIES'(1))) == '0);
    tracker_holds &= (u_dedup.free_any == (u_dedup.free_entry != '0));
    tracker_holds &= ((u_dedup.free_entry & ~u_dedup.available) == '0);
    tracker_holds &= ((copy_state == 2'd1) == ((u_dedup.beat_state == 2'd1) && u_dedup.pending_keep));
    tracker_holds &= (u_dedup.beat_state[1] == 1'b0);
    if (copy_state != 2'd0) begin
      tracker_holds &= (copy_select != '0);
      tracker_holds &= ((copy_select & (copy_select - ENTRIES'(1))) == '0);
      tracker_holds &= ((copy_select & ~entry_valid) == '0);
    end
    if (copy_state == 2'd1) begin
      tracker_holds &= ((copy_select & (entry_closed | ~header_taken | read_done)) == '0);
    end
    if (copy_state == 2'd2) begin
      tracker_holds &= ((copy_select & (entry_closed | ~header_taken)) == '0);
    end
    if (copy_state == 2'd3) begin
      tracker_holds &= ((copy_select & ~entry_closed) == '0);
      tracker_holds &= ((copy_select & (owner_retire | waiter_retire)) == '0);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        tracker_holds &= (32'(owner_walk[e]) < WALKS);
        tracker_holds &= (!waiter_valid[e] || (32'(waiter_walk[e]) < WALKS));
        tracker_holds &= (!read_done[e] || header_taken[e]);
        tracker_holds &= (!entry_closed[e] || read_done[e]);
        tracker_holds &= (!owner_decoded[e] || read_done[e]);
        tracker_holds &= (!waiter_decoded[e] || (read_done[e] && waiter_valid[e]));
        tracker_holds &= (!owner_retire[e] || entry_closed[e]);
        tracker_holds &= (!waiter_retire[e] || (entry_closed[e] && waiter_valid[e]));
        tracker_holds &= (!(read_done[e] && !entry_closed[e]) || ((copy_state == 2'd2) && copy_select[e]));
      end
      for (int other = e + 1; other < ENTRIES; other++) begin
        tracker_holds &= !(entry_open[e] && entry_open[other] && (entry_address[e] == entry_address[other]));
      end
    end
  end

  // decode order of the watched walk
  logic order_holds;

  always_comb begin
    order_holds = 1'b1;
    if (advancing) begin
      order_holds &= dec_valid;
      order_holds &= (u_dedup.dec_place == delivered[PLACE_W-1:0]);
      order_holds &= (delivered < accepted);
    end
    order_holds &= (u_dedup.next_place[watched] == delivered[PLACE_W-1:0]);
    order_holds &= (delivered_now <= accepted);
    for (int e = 0; e < ENTRIES; e++) begin
      if (owner_waiting[e]) begin
        order_holds &= (delivered_now <= COUNT_W'(owner_place[e]));
        order_holds &= (COUNT_W'(owner_place[e]) < accepted);
        order_holds &= (!owner_next[e] || (COUNT_W'(owner_place[e]) == delivered_now));
      end
      if (waiter_waiting[e]) begin
        order_holds &= (delivered_now <= COUNT_W'(waiter_place[e]));
        order_holds &= (COUNT_W'(waiter_place[e]) < accepted);
        order_holds &= (!waiter_next[e] || (COUNT_W'(waiter_place[e]) == delivered_now));
        order_holds &= !(owner_waiting[e] && (owner_place[e] == waiter_place[e]));
      end
      for (int other = 0; other < ENTRIES; other++) begin
        if (other > e) begin
          order_holds &= !(owner_waiting[e] && owner_waiting[other] && (owner_place[e] == owner_place[other]));
          order_holds &= !(waiter_waiting[e] && waiter_waiting[other] && (waiter_place[e] == waiter_place[other]));
        end
        if (other != e) begin
          order_holds &= !(owner_waiting[e] && waiter_waiting[other] && (owner_place[e] == waiter_place[other]));
        end
      end
    end
  end

  // child generation and the walk table
  logic walks_holds;
  logic [WALKS-1:0][COUNT_W-1:0] slot_decoded;
  logic [WALKS-1:0][COUNT_W-1:0] slot_retired;
  logic [WALKS-1:0]              slot_done;
  logic [COUNT_W-1:0]            walk_decoded;
  logic [COUNT_W-1:0]            walk_retired;
  logic                          walk_done_q;

  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    assign slot_decoded[w] = u_walks.g_slot[w].decoded_q;
    assign slot_retired[w] = u_walks.g_slot[w].retired_q;
    assign slot_done[w] = u_walks.g_slot[w].done_q;
  end

  assign walk_decoded = slot_decoded[watched];
  assign walk_retired = slot_retired[watched];
  assign walk_done_q = slot_done[watched];

  always_comb begin
    walks_holds = 1'b1;
    if (dec_valid) begin
      walks_holds &= (32'(dec_walk) < WALKS);
    end
    if (u_children.skid_valid) begin
      walks_holds &= (32'(u_children.skid_walk) < WALKS);
    end
    if (u_children.take_valid) begin
      walks_holds &= (32'(u_children.take_walk) < WALKS);
    end
    if (u_children.diff_valid) begin
      walks_holds &= (32'(u_children.diff_walk) < WALKS);
      walks_holds &= (u_children.diff_walk_onehot == (WALKS'(1) << u_children.diff_walk));
    end
    if (u_children.place_valid) begin
      walks_holds &= (32'(u_children.place_walk) < WALKS);
      walks_holds &= (u_children.place_walk_onehot == (WALKS'(1) << u_children.place_walk));
    end
    if (u_children.place_valid && (u_children.place_walk == watched)) begin
      walks_holds &= (u_children.place_pushed + COUNT_W'(u_children.place_forward) == walk_pushed[watched]);
      walks_holds &= (u_children.place_pushed + u_children.place_remaining == block_nodes_count);
      walks_holds &= (COUNT_W'(u_children.place_forward) <= u_children.place_remaining);
    end
    walks_holds &= (accepted <= COUNT_W'(64));
    walks_holds &= (copied <= accepted);
    walks_holds &= (retired <= accepted);
    walks_holds &= (drained <= copied);
    walks_holds &= (walk_retired == drained + retired);
    walks_holds &= (SUM_W'(delivered_now) == SUM_W'(walk_decoded) + flight);
    walks_holds &= (SUM_W'(accepted) == SUM_W'(copied) + SUM_W'(retired) + SUM_W'(retiring) + pending);
    if (watched_active) begin
      walks_holds &= (walk_pushed[watched] <= block_nodes_count);
    end
    if (!watched_active || walk_done_q) begin
      walks_holds &= (pending == '0);
      walks_holds &= ((owner_waiting | waiter_waiting) == '0);
      walks_holds &= (flight == '0);
      walks_holds &= !advancing;
    end
    if (watched_active && walk_done_q) begin
      walks_holds &= (walk_decoded == walk_pushed[watched]);
      walks_holds &= (walk_retired == walk_pushed[watched]);
    end
    if (done_seen && watched_active) begin
      walks_holds &= walk_done_q;
    end
  end

  // errors that no header has reported yet
  logic errors_holds;

  always_comb begin
    errors_holds = 1'b1;
    errors_holds &= (!walk_read_error[watched] || all_errors);
    errors_holds &= (!(all_errors && !walk_read_error[watched]) || waiting_error || flight_error);
    if (err_valid && (err_walk == watched)) begin
      errors_holds &= (walk_read_error[watched] || waiting_error || flight_error);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_error[e] && ((owner_pending[e] && owner_decoded[e]) || (waiter_pending[e] && waiter_decoded[e]))) begin
        errors_holds &= (walk_read_error[watched] || flight_error);
      end
    end
  end

  // prove the reads together with their strengthening
  always_comb begin
    if (!rst) begin
      if (REACH) begin
        assert (!(done_seen && walk_read_error[watched]));
      end
      else begin
        assert (!reads_differ && tracker_holds && order_holds && walks_holds && errors_holds);
      end
    end
  end

endmodule
