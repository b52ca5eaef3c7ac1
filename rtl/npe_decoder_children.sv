// Decoder child generation

module npe_decoder_children
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic [COUNT_W-1:0]            block_nodes_count,

  // headers from dedup
  input  logic                          dec_valid,
  output logic                          dec_ready,
  input  logic [WALK_W-1:0]             dec_walk,
  input  logic [DEPTH_W-1:0]            dec_depth,
  input  logic [NODE_W-1:0]             dec_base,
  input  logic [7:0]                    dec_mask,
  input  logic                          dec_error,

  // walk table
  input  logic [WALKS-1:0][NODE_W-1:0]  walk_root,
  input  logic [WALKS-1:0][DEPTH_W-1:0] walk_limit,
  input  logic [WALKS-1:0][COUNT_W-1:0] walk_pushed,
  output logic                          header_valid,
  output logic [WALKS-1:0]              header_walk,
  output logic [COUNT_W-1:0]            header_pushed,
  output logic                          header_read_error,
  output logic                          header_range_error,

  // frontier
  input  logic                          root_push,
  input  logic [3:0]                    buffer_room,
  input  logic                          priority_ready,
  output logic                          push_valid,
  output logic [7:0]                    push_candidates,
  output logic [7:0]                    push_mask,
  output logic [7:0][2:0]               push_prefix,
  output logic [3:0]                    push_count,
  output logic [WALK_W-1:0]             push_walk,
  output logic [DEPTH_W-1:0]            push_depth,
  output logic [7:0][OFFSET_W-1:0]      push_offset,
  output logic [NODE_W-1:0]             push_base,
  output logic                          push_base_first,
  output logic                          push_priority
);

  // skid register, so that dec_ready comes from a register
  logic                 skid_valid;
  logic [WALK_W-1:0]    skid_walk;
  logic [DEPTH_W-1:0]   skid_depth;
  logic [NODE_W-1:0]    skid_base;
  logic [7:0]           skid_mask;
  logic                 skid_error;

  // take stage: the header with its walk's root and depth limit
  logic                 take_valid;
  logic [WALK_W-1:0]    take_walk;
  logic [DEPTH_W-1:0]   take_depth;
  logic [NODE_W-1:0]    take_base;
  logic [7:0]           take_mask;
  logic                 take_error;
  logic [NODE_W-1:0]    take_root;
  logic [DEPTH_W-1:0]   take_limit;

  // difference stage: child base minus root, moved up by 2^26
  logic                 diff_valid;
  logic [WALK_W-1:0]    diff_walk;
  logic [WALKS-1:0]     diff_walk_onehot;
  logic [DEPTH_W-1:0]   diff_depth;
  logic                 diff_error;
  logic [NODE_W-1:0]    diff_base;
  logic [NODE_W-1:0]    diff_shifted;
  logic [7:0][2:0]      diff_index;
  logic [7:0]           diff_candidates;

  // place stage: children in range, cut to the walk's remaining places
  logic                 place_valid;
  logic [WALK_W-1:0]    place_walk;
  logic [WALKS-1:0]     place_walk_onehot;
  logic [DEPTH_W-1:0]   place_depth;
  logic                 place_error;
  logic [NODE_W-1:0]    place_base;
  logic                 place_base_first;
  logic [7:0]           place_ok;
  logic [7:0]           place_bad;
  logic [7:0][2:0]      place_prefix;
  logic [3:0]           place_total;
  logic [7:0][OFFSET_W-1:0] place_offset;
  logic [COUNT_W-1:0]   place_pushed;
  logic [COUNT_W-1:0]   place_remaining;
  logic [3:0]           place_forward;

  logic stall;
  logic to_priority;
  logic accept;
  logic skid_load;
  logic take_load;
  logic diff_load;
  logic place_load;
  logic place_fire;
  logic skid_clk;
  logic take_clk;
  logic diff_clk;
  logic place_clk;
  logic [3:0] count;

  // pipeline control
  // The place stage holds while walk start pushes a root, or while its queue
  // lacks room for the children. The children of a root go to the priority
  // queue when it has a free run, else to the push buffer, which counts the
  // entries that leave it in this cycle. A header that arrives during a hold
  // waits in the skid register.
  assign to_priority = (place_depth == 3'd1) && priority_ready;
  assign stall = root_push || (place_valid && !to_priority && (buffer_room < count));
  assign dec_ready = !skid_valid;
  assign accept = dec_valid && !skid_valid;

  assign skid_load = accept && stall;
  assign take_load = (skid_valid || accept) && !stall;
  assign diff_load = take_valid && !stall;
  assign place_load = diff_valid && !stall;
  assign place_fire = place_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      take_valid <= 1'b0;
      diff_valid <= 1'b0;
      place_valid <= 1'b0;
    end
    else if (!stall) begin
      skid_valid <= 1'b0;
      take_valid <= skid_valid || accept;
      diff_valid <= take_valid;
      place_valid <= diff_valid;
    end
    else begin
      skid_valid <= skid_valid || accept;
    end
  end

  // skid register
  npe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_walk <= dec_walk;
    skid_depth <= dec_depth;
    skid_base <= dec_base;
    skid_mask <= dec_mask;
    skid_error <= dec_error;
  end

  // take stage
  logic [WALK_W-1:0] source_walk;

  assign source_walk = skid_valid ? skid_walk : dec_walk;

  npe_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_load),
    .test_enable (test_enable),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_walk <= source_walk;
    take_depth <= skid_valid ? skid_depth : dec_depth;
    take_base <= skid_valid ? skid_base : dec_base;
    take_mask <= skid_valid ? skid_mask : dec_mask;
    take_error <= skid_valid ? skid_error : dec_error;
    take_root <= walk_root[source_walk];
    take_limit <= walk_limit[source_walk];
  end

  // form the difference, the packing index of each child and the candidates
  logic [7:0][2:0] take_index;
  logic [7:0]      take_candidates;
  logic            take_depth_ok;

  logic [2:0] take_running;

  always_comb begin
    take_running = 3'd0;
    for (int i = 0; i < 8; i++) begin
      take_index[i] = take_running;
      take_running = take_running + 3'(take_mask[i]);
    end
  end

  assign take_depth_ok = take_depth < take_limit;
  assign take_candidates = take_mask & {8{take_depth_ok && !take_error}};

  npe_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (diff_load),
    .test_enable (test_enable),
    .gclk        (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_walk <= take_walk;
    diff_walk_onehot <= WALKS'(1) << take_walk;
    diff_depth <= take_depth + DEPTH_W'(1);
    diff_error <= take_error;
    diff_base <= take_base;
    diff_shifted <= take_base - take_root + (NODE_W'(1) << (OFFSET_W - 1));
    diff_index <= take_index;
    diff_candidates <= take_candidates;
  end

  // test each child against the frontier's reach
  // A child is in reach when child - root lies strictly between -2^26 and
  // 2^26, that is when diff_shifted + index lies strictly between 0 and 2^27.
  logic                     high_zero;
  logic                     high_ones;
  logic                     middle_ones;
  logic                     low_zero;
  logic [7:0]               in_range;
  logic [7:0][OFFSET_W-1:0] child_offset;
  logic [7:0]               diff_ok;
  logic [7:0][2:0]          diff_prefix;
  logic [3:0]               diff_total;
  logic [COUNT_W-1:0]       diff_pushed;

  assign high_zero = (diff_shifted[33:27] == 7'd0);
  assign high_ones = (diff_shifted[33:27] == 7'h7f);
  assign middle_ones = &diff_shifted[26:3];
  assign low_zero = (diff_shifted[26:0] == 27'd0);

  logic [7:0][3:0]          low_sum;
  logic [7:0]               carry;
  logic [7:0]               sum_zero;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_sum[i] = {1'b0, diff_shifted[2:0]} + {1'b0, diff_index[i]};
      carry[i] = middle_ones && low_sum[i][3];
      sum_zero[i] = carry[i] ? (low_sum[i][2:0] == 3'd0) : (low_zero && (diff_index[i] == 3'd0));
      in_range[i] = (carry[i] ? high_ones : high_zero) && !sum_zero[i];
      child_offset[i] = (diff_shifted[OFFSET_W-1:0] + OFFSET_W'(diff_index[i])) ^ (OFFSET_W'(1) << (OFFSET_W - 1));
    end
  end

  assign diff_ok = diff_candidates & in_range;

  // count the children in range ahead of each child
  always_comb begin
    diff_total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      diff_prefix[i] = diff_total[2:0];
      diff_total = diff_total + 4'(diff_ok[i]);
    end
  end

  // read the walk's count of pushed places
  // A header of the same walk in the place stage has not been counted yet, so
  // its count is forwarded and taken off in the next stage.
  logic [COUNT_W-1:0] diff_remaining;
  logic               forward;

  always_comb begin
    diff_pushed = '0;
    for (int w = 0; w < WALKS; w++) begin
      diff_pushed = diff_pushed | (walk_pushed[w] & {COUNT_W{diff_walk_onehot[w]}});
    end
  end

  assign diff_remaining = block_nodes_count - diff_pushed;
  assign forward = place_fire && (place_walk == diff_walk);

  npe_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_load),
    .test_enable (test_enable),
    .gclk        (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_walk <= diff_walk;
    place_walk_onehot <= diff_walk_onehot;
    place_depth <= diff_depth;
    place_error <= diff_error;
    place_base <= diff_base;
    place_base_first <= (diff_candidates != 8'd0) && high_zero && !low_zero;
    place_ok <= diff_ok;
    place_bad <= diff_candidates & ~in_range;
    place_prefix <= diff_prefix;
    place_total <= diff_total;
    place_offset <= child_offset;
    place_pushed <= diff_pushed;
    place_remaining <= diff_remaining;
    place_forward <= forward ? count : 4'd0;
  end

  // cut to the remaining places
  // A child out of reach takes no place, and it marks the walk only if it
  // would have had a place.
  logic [COUNT_W-1:0] remaining;
  logic [7:0]         room;

  assign remaining = place_remaining - COUNT_W'(place_forward);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      room[i] = remaining > COUNT_W'(place_prefix[i]);
    end
  end

  assign count = (remaining < COUNT_W'(place_total)) ? remaining[3:0] : place_total;

  assign header_valid = place_fire;
  assign header_walk = place_walk_onehot;
  assign header_pushed = place_pushed + COUNT_W'(place_forward) + COUNT_W'(count);
  assign header_read_error = place_error;
  assign header_range_error = |(place_bad & room);

  assign push_valid = place_fire;
  assign push_candidates = place_ok;
  assign push_mask = place_ok & room;
  assign push_prefix = place_prefix;
  assign push_count = count;
  assign push_walk = place_walk;
  assign push_depth = place_depth;
  assign push_offset = place_offset;
  assign push_base = place_base;
  assign push_base_first = place_base_first;
  assign push_priority = to_priority;

  // pushes stay within the block and match the count
  // Checks wait for a known reset, because registers hold no known value before the first synchronized reset.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) place_fire |-> (header_pushed <= block_nodes_count));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) place_fire |-> ($countones(push_mask) == int'(count)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) place_valid |-> (place_remaining <= block_nodes_count));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) place_valid |-> (COUNT_W'(place_forward) <= place_remaining));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) place_fire |-> (header_pushed == walk_pushed[place_walk] + COUNT_W'(count)));

  // a root's children are the only frontier entries of their walk
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (place_fire && (place_depth == 3'd1)) |-> (place_pushed == COUNT_W'(1)) && (place_forward == 4'd0));

endmodule
