// Decoder frontier queue

module npe_decoder_frontier
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // child pushes
  input  logic                          push_valid,
  input  logic [7:0]                    push_candidates,
  input  logic [7:0]                    push_mask,
  input  logic [7:0][2:0]               push_prefix,
  input  logic [3:0]                    push_count,
  input  logic [WALK_W-1:0]             push_walk,
  input  logic [DEPTH_W-1:0]            push_depth,
  input  logic [7:0][OFFSET_W-1:0]      push_offset,
  input  logic [NODE_W-1:0]             push_base,
  input  logic                          push_base_first,
  input  logic                          push_priority,

  // root pushes from walk start
  input  logic                          root_push,
  input  logic [WALK_W-1:0]             root_walk,
  output logic                          root_ready,
  output logic [3:0]                    buffer_room,
  output logic                          priority_ready,

  // walk table
  input  logic [WALKS-1:0][NODE_W-1:0]  walk_root,
  input  logic [WALKS-1:0][COUNT_W-1:0] walk_popped,
  output logic                          pop_valid,
  output logic [WALK_W-1:0]             pop_walk,

  // requests to dedup
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [WALK_W-1:0]             req_walk,
  output logic [PLACE_W-1:0]            req_place,
  output logic [DEPTH_W-1:0]            req_depth,
  output logic [NODE_W-1:0]             req_addr
);

  localparam int BUFFER = 8;
  localparam int RUNS = 4;
  localparam int RUN_W = $clog2(RUNS);
  localparam int HEAD = 2;

  // push buffer
  frontier_t [BUFFER-1:0] buffer_entry;
  logic [2:0]             buffer_head;
  logic [2:0]             buffer_tail;
  logic [3:0]             buffer_count;

  // priority queue of runs: a root, or the children that one root pushes,
  // which lie at consecutive offsets
  typedef struct packed {
    logic [WALK_W-1:0]   walk;
    logic [DEPTH_W-1:0]  depth;
    logic [OFFSET_W-1:0] offset;
    logic [3:0]          count;
  } run_t;

  run_t [RUNS-1:0]        run_entry;
  logic [RUN_W-1:0]       run_head;
  logic [RUN_W-1:0]       run_tail;
  logic [RUN_W:0]         run_count;
  logic [2:0]             run_taken;

  // macros, entry k in row k/2 of macro k%2
  logic [8:0]             write_pointer;
  logic [8:0]             read_pointer;
  logic [9:0]             stored;
  logic                   read_pending;
  logic                   read_pending_odd;
  frontier_t              even_rdata;
  frontier_t              odd_rdata;

  // head registers, each with its walk's root
  frontier_t [HEAD-1:0]   head_entry;
  logic [HEAD-1:0][NODE_W-1:0] head_root;
  logic                   head_first;
  logic                   head_last;
  logic [1:0]             head_count;

  // request register and its spare
  typedef struct packed {
    logic [WALK_W-1:0]  walk;
    logic [PLACE_W-1:0] place;
    logic [DEPTH_W-1:0] depth;
    logic [NODE_W-1:0]  addr;
  } request_t;

  logic                   req_valid_q;
  request_t               req_q;
  logic                   spare_valid_q;
  request_t               spare_q;

  // choose the moves of this cycle
  // Roots and the children of roots go to the priority queue when it has a
  // free run, and the head registers take from it first, so that a new walk
  // does not wait behind the deeper nodes of older walks. Each walk still
  // leaves in push order, because it has no other entry in the frontier when
  // its root or the root's children are pushed.
  logic macros_empty;
  logic priority_any;
  logic priority_take;
  logic read_issue;
  logic read_odd;
  logic bypass;
  logic write_first;
  logic write_second;
  logic direct_ready;
  logic shift;
  logic direct_take;
  logic head_leave;
  logic head_in;
  logic req_load;
  logic root_priority;

  assign macros_empty = (stored == 10'd0) && !read_pending;
  assign priority_any = (run_count != '0);
  assign priority_take = priority_any && !read_pending && (head_count != 2'd2);
  assign read_issue = !priority_any && (stored != 10'd0) && ((head_count == 2'd0) || ((head_count == 2'd1) && !read_pending));
  assign read_odd = read_pointer[0];
  assign bypass = !priority_any && macros_empty && (buffer_count != 4'd0) && (head_count != 2'd2);
  assign write_first = !bypass && (buffer_count != 4'd0) && !(read_issue && (read_odd == write_pointer[0]));
  assign write_second = write_first && (buffer_count >= 4'd2) && !read_issue;
  assign head_leave = (head_count != 2'd0) && !spare_valid_q;
  assign head_in = read_pending || bypass || priority_take;
  assign root_priority = root_push && (run_count != (RUN_W + 1)'(RUNS));

  // When the whole queue is empty, the child at the header's own child base
  // goes straight to the request register, because that child needs no root
  // addition.
  assign direct_ready = macros_empty && !priority_any && (buffer_count == 4'd0) && (head_count == 2'd0) && !req_valid_q && !spare_valid_q;
  assign shift = direct_ready && push_base_first;
  assign direct_take = shift && push_valid && (push_count != 4'd0);
  assign req_load = head_leave || direct_take;

  // place the pushed children behind the tail of their queue
  logic [7:0]                      to_queue;
  logic [7:0][2:0]                 slot_index;
  logic [7:0]                      to_buffer;
  logic [BUFFER-1:0]               slot_write;
  logic [BUFFER-1:0][OFFSET_W-1:0] slot_offset;
  frontier_t [BUFFER-1:0]          slot_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      to_queue[i] = push_valid && push_mask[i] && !(shift && (push_prefix[i] == 3'd0));
      slot_index[i] = buffer_tail + push_prefix[i] - 3'(shift);
      to_buffer[i] = to_queue[i] && !push_priority;
    end
  end

  always_comb begin
    for (int s = 0; s < BUFFER; s++) begin
      slot_write[s] = root_push && !root_priority && (buffer_tail == 3'(s));
      slot_offset[s] = '0;
      for (int i = 0; i < 8; i++) begin
        slot_write[s] = slot_write[s] || (to_buffer[i] && (slot_index[i] == 3'(s)));
        if (push_candidates[i] && (slot_index[i] == 3'(s))) begin
          slot_offset[s] = slot_offset[s] | push_offset[i];
        end
      end
      if (root_push) begin
        slot_data[s] = '{walk: root_walk, depth: '0, offset: '0};
      end
      else begin
        slot_data[s] = '{walk: push_walk, depth: push_depth, offset: slot_offset[s]};
      end
    end
  end

  for (genvar s = 0; s < BUFFER; s++) begin : g_buffer
    logic      entry_clk;
    frontier_t entry_q;

    npe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= slot_data[s];
    end

    assign buffer_entry[s] = entry_q;
  end

  // write a run behind the tail of the priority queue
  // The run starts at the first child that does not go straight to the
  // request register.
  logic [3:0]          run_push_count;
  logic                run_write;
  logic [OFFSET_W-1:0] run_first;
  run_t                run_data;

  assign run_push_count = push_count - 4'(direct_take);
  assign run_write = root_priority || (push_valid && push_priority && (run_push_count != 4'd0));

  always_comb begin
    run_first = '0;
    for (int i = 0; i < 8; i++) begin
      if (push_mask[i] && (push_prefix[i] == 3'(shift))) begin
        run_first = run_first | push_offset[i];
      end
    end
  end

  always_comb begin
    if (root_push) begin
      run_data = '{walk: root_walk, depth: '0, offset: '0, count: 4'd1};
    end
    else begin
      run_data = '{walk: push_walk, depth: push_depth, offset: run_first, count: run_push_count};
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic run_clk;
    run_t run_q;

    npe_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (run_write && (run_tail == RUN_W'(r))),
      .test_enable (test_enable),
      .gclk        (run_clk)
    );

    always_ff @(posedge run_clk) begin
      run_q <= run_data;
    end

    assign run_entry[r] = run_q;
  end

  // take the runs one entry at a time
  run_t      run_out;
  frontier_t priority_out;
  logic      run_done;

  assign run_out = run_entry[run_head];
  assign priority_out = '{walk: run_out.walk, depth: run_out.depth, offset: run_out.offset + OFFSET_W'(run_taken)};
  assign run_done = priority_take && (4'(run_taken) + 4'd1 == run_out.count);

  // move the buffer head into the macros, two entries a cycle at most
  frontier_t  first_entry;
  frontier_t  second_entry;
  logic       even_write;
  logic       odd_write;
  logic       even_read;
  logic       odd_read;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  assign first_entry = buffer_entry[buffer_head];
  assign second_entry = buffer_entry[buffer_head + 3'd1];

  assign even_write = (write_first && !write_pointer[0]) || (write_second && write_pointer[0]);
  assign odd_write = (write_first && write_pointer[0]) || (write_second && !write_pointer[0]);
  assign even_read = read_issue && !read_odd;
  assign odd_read = read_issue && read_odd;
  assign even_address = even_read ? read_pointer[8:1] : (write_pointer[8:1] + 8'(write_pointer[0]));
  assign odd_address = odd_read ? read_pointer[8:1] : write_pointer[8:1];

  npe_sram_256x34 u_frontier_even (
    .clk   (clk),
    .ce    (even_write || even_read),
    .we    (even_write),
    .addr  (even_address),
    .wdata (write_pointer[0] ? second_entry : first_entry),
    .rdata (even_rdata)
  );

  npe_sram_256x34 u_frontier_odd (
    .clk   (clk),
    .ce    (odd_write || odd_read),
    .we    (odd_write),
    .addr  (odd_address),
    .wdata (write_pointer[0] ? first_entry : second_entry),
    .rdata (odd_rdata)
  );

  // load the head registers from the macros or, when they are empty, the buffer
  // The root is looked up on the way in, so that the pop stage holds only the add.
  frontier_t         head_input;
  logic [NODE_W-1:0] head_input_root;

  always_comb begin
    if (read_pending) begin
      head_input = read_pending_odd ? odd_rdata : even_rdata;
    end
    else if (priority_any) begin
      head_input = priority_out;
    end
    else begin
      head_input = first_entry;
    end
  end

  assign head_input_root = walk_root[head_input.walk];

  for (genvar e = 0; e < HEAD; e++) begin : g_head
    logic              entry_clk;
    frontier_t         entry_q;
    logic [NODE_W-1:0] root_q;

    npe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (head_in && (head_last == 1'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= head_input;
      root_q <= head_input_root;
    end

    assign head_entry[e] = entry_q;
    assign head_root[e] = root_q;
  end

  // queue pointers and counts
  logic       control_load;
  logic       control_clk;
  logic [1:0] buffer_pop;
  logic [3:0] buffer_push;
  logic [1:0] macro_writes;

  assign control_load = rst || push_valid || root_push || (buffer_count != 4'd0) || priority_any || !macros_empty || (head_count != 2'd0) || req_valid_q || spare_valid_q;
  assign buffer_pop = 2'(bypass) + 2'(write_first) + 2'(write_second);
  assign buffer_push = ((push_valid && !push_priority) ? (push_count - 4'(direct_take)) : 4'd0) + 4'(root_push && !root_priority);
  assign macro_writes = 2'(write_first) + 2'(write_second);

  npe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      run_head <= '0;
      run_tail <= '0;
      run_count <= '0;
      run_taken <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_pending_odd <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      head_count <= '0;
      req_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end
    else begin
      buffer_head <= buffer_head + 3'(buffer_pop);
      buffer_tail <= buffer_tail + 3'(buffer_push);
      buffer_count <= buffer_count + buffer_push - 4'(buffer_pop);
      run_head <= run_head + RUN_W'(run_done);
      run_tail <= run_tail + RUN_W'(run_write);
      run_count <= run_count + (RUN_W + 1)'(run_write) - (RUN_W + 1)'(run_done);
      run_taken <= run_done ? 3'd0 : (run_taken + 3'(priority_take));
      write_pointer <= write_pointer + 9'(macro_writes);
      read_pointer <= read_pointer + 9'(read_issue);
      stored <= stored + 10'(macro_writes) - 10'(read_issue);
      read_pending <= read_issue;
      read_pending_odd <= read_odd;
      head_first <= head_first ^ head_leave;
      head_last <= head_last ^ head_in;
      head_count <= head_count + 2'(head_in) - 2'(head_leave);
      req_valid_q <= req_load || spare_valid_q || (req_valid_q && !req_ready);
      spare_valid_q <= spare_valid_q ? !req_ready : (req_load && req_valid_q && !req_ready);
    end
  end

  // pop stage: add the walk's root and assign the next place
  // The spare register takes a request that the output register cannot, so
  // that req_ready steers only these two registers.
  frontier_t          head_out;
  logic [NODE_W-1:0]  head_address;
  request_t           popped_request;
  logic               output_load;
  logic               spare_load;
  logic               output_clk;
  logic               spare_clk;

  assign head_out = head_entry[head_first];
  assign head_address = head_root[head_first] + {{(NODE_W - OFFSET_W){head_out.offset[OFFSET_W-1]}}, head_out.offset};
  assign pop_valid = req_load;
  assign pop_walk = direct_take ? push_walk : head_out.walk;

  assign popped_request.walk = pop_walk;
  assign popped_request.place = walk_popped[pop_walk][PLACE_W-1:0];
  assign popped_request.depth = direct_take ? push_depth : head_out.depth;
  assign popped_request.addr = direct_take ? push_base : head_address;

  assign output_load = (req_load && (!req_valid_q || req_ready)) || (spare_valid_q && req_ready);
  assign spare_load = req_load && req_valid_q && !req_ready;

  npe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    req_q <= spare_valid_q ? spare_q : popped_request;
  end

  npe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= popped_request;
  end

  assign req_valid = req_valid_q;
  assign req_walk = req_q.walk;
  assign req_place = req_q.place;
  assign req_depth = req_q.depth;
  assign req_addr = req_q.addr;
  assign root_ready = (buffer_count != 4'(BUFFER)) || (run_count != (RUN_W + 1)'(RUNS));
  assign priority_ready = (run_count != (RUN_W + 1)'(RUNS));

  // Slots that empty in this cycle can be written in the same cycle.
  assign buffer_room = 4'(BUFFER) - buffer_count + 4'(buffer_pop);

  // occupancy stays within the reservations
  // Checks wait for a known reset, because registers hold no known value before the first synchronized reset.
  int   run_entries;
  logic run_consecutive;

  always_comb begin
    run_consecutive = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (push_mask[i] && (push_prefix[i] >= 3'(shift))) begin
        run_consecutive = run_consecutive && (push_offset[i] == run_first + OFFSET_W'(push_prefix[i] - 3'(shift)));
      end
    end
  end

  logic run_same_walk;

  always_comb begin
    run_entries = -int'(run_taken);
    run_same_walk = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      if (RUN_W'(r - int'(run_head)) < run_count[RUN_W-1:0] || (run_count == (RUN_W + 1)'(RUNS))) begin
        run_entries = run_entries + int'(run_entry[r].count);
        run_same_walk = run_same_walk || (run_entry[r].walk == head_input.walk);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (run_entries + int'(buffer_count) + int'(stored) + int'(read_pending) + int'(head_count)) <= FRONTIER_ENTRIES);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) run_count <= (RUN_W + 1)'(RUNS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) priority_any |-> (run_out.count != 4'd0) && (run_out.count <= 4'd8) && (4'(run_taken) < run_out.count));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (push_valid && push_priority) |-> (push_depth == 3'd1) && (run_count != (RUN_W + 1)'(RUNS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (push_valid && push_priority) |-> run_consecutive);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_pending || bypass) |-> !run_same_walk);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) buffer_count <= 4'(BUFFER));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_count <= 2'(HEAD));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (push_valid && (push_count != 4'd0)) |-> (buffer_push <= buffer_room));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) root_push |-> (!push_valid && root_ready));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(head_in && (head_count == 2'(HEAD)) && !head_leave));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(head_leave && direct_take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) spare_valid_q |-> (req_valid_q && !req_load));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(even_read && even_write) && !(odd_read && odd_write));

endmodule
