// Node prefetch engine reference model

`timescale 1ns / 1ps

package npe_ref;
  import npe_pkg::*;

  typedef logic [NODE_W-1:0] node_t;
  typedef logic [511:0] node_data_t;

  localparam int REGION_SHIFT = 22;
  localparam longint RANGE_LIMIT = 64'd1 << 26;
  localparam int MAX_ERRORS = 12;
  localparam int SMEM_KILOBYTES = 512;

  // Bound on the time from a read's last beat at the AXI ports to staging, in core cycles. A walk
  // that asks for the node within it may still meet the read's tracker entry.
  localparam real STAGING_MARGIN = 60.0;

  // L2 error kinds
  localparam int READ_FINE = 0;
  localparam int READ_SLVERR_BEAT0 = 1;
  localparam int READ_SLVERR_BEAT1 = 2;
  localparam int READ_DECERR_BEAT0 = 3;
  localparam int READ_DECERR_BEAT1 = 4;
  localparam int READ_LAST_EARLY = 5;
  localparam int READ_LAST_MISSING = 6;

  int unsigned error_count = 0;
  bit trace = 0;

  // Judge no port before the first reset has acted on the engine
  bit ports_live = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int popcount_below(logic [7:0] mask, int index);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < index; bit_index++) begin
      count += int'(mask[bit_index]);
    end
    return count;
  endfunction

  function automatic bit out_of_range(node_t child, node_t root);
    longint difference;
    difference = longint'({30'd0, child}) - longint'({30'd0, root});
    if (difference < 0) begin
      difference = -difference;
    end
    return difference >= RANGE_LIMIT;
  endfunction

  // Draw pseudo-random values
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next64() >> 33;
      return (limit == 0) ? 0 : int'(value % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Hold one configuration packet's settings
  class engine_config;
    int window_base = 0;
    int window_blocks_m1 = 7;
    int block_size = 2;
    int depth_limit = 7;
    bit enable = 0;
    bit reuse_enable = 1;
    int arcache = 0;
    int arprot = 0;

    function engine_config copy();
      engine_config other;
      other = new();
      other.window_base = window_base;
      other.window_blocks_m1 = window_blocks_m1;
      other.block_size = block_size;
      other.depth_limit = depth_limit;
      other.enable = enable;
      other.reuse_enable = reuse_enable;
      other.arcache = arcache;
      other.arprot = arprot;
      return other;
    endfunction

    function int nodes();
      return 16 << block_size;
    endfunction

    function int blocks();
      return window_blocks_m1 + 1;
    endfunction

    function int first_beat();
      return window_base * 32;
    endfunction

    function int end_beat();
      return first_beat() + blocks() * nodes() * 2;
    endfunction

    // check the window against the end of shared memory
    function bit fits();
      return window_base + (blocks() << block_size) <= SMEM_KILOBYTES;
    endfunction

    function bit same_window(engine_config other);
      return (window_base == other.window_base) && (window_blocks_m1 == other.window_blocks_m1)
          && (block_size == other.block_size);
    endfunction

    function void decode(logic [127:0] packet);
      window_base = int'(packet[8:0]);
      window_blocks_m1 = int'(packet[14:9]);
      block_size = int'(packet[16:15]);
      depth_limit = int'(packet[19:17]);
      enable = packet[20];
      reuse_enable = packet[21];
      arcache = int'(packet[25:22]);
      arprot = int'(packet[28:26]);
    endfunction

    function logic [127:0] encode(logic [15:0] tag);
      logic [127:0] packet;
      packet = '0;
      packet[127:124] = PKT_CONFIG;
      packet[49:34] = tag;
      packet[8:0] = 9'(window_base);
      packet[14:9] = 6'(window_blocks_m1);
      packet[16:15] = 2'(block_size);
      packet[19:17] = 3'(depth_limit);
      packet[20] = enable;
      packet[21] = reuse_enable;
      packet[25:22] = 4'(arcache);
      packet[28:26] = 3'(arprot);
      return packet;
    endfunction

    function string image();
      return $sformatf("base %0d blocks %0d size %0d depth %0d enable %0d reuse %0d cache %0d prot %0d",
                       window_base, blocks(), nodes(), depth_limit, enable, reuse_enable, arcache, arprot);
    endfunction
  endclass

  // BVH forest in L2
  //
  // Each region of 2^22 nodes holds one implicit tree. The node at index n
  // lies at region base + ((n + salt) mod 2^22), and its children start at
  // index 8n+1, packed in child order. The salt spreads the roots over the
  // residency sets. Overrides place shared subtrees, cycles and far pointers
  // on top of that layout.
  class node_image;
    longint unsigned seed;
    node_t override_base[node_t];
    logic [7:0] override_mask[node_t];
    int error_kind[node_t];
    int style_of_region[int];
    int default_style = 3;

    function new(longint unsigned seed_value);
      seed = seed_value;
    endfunction

    function void set_node(node_t address, node_t child_base, logic [7:0] mask);
      override_base[address] = child_base;
      override_mask[address] = mask;
    endfunction

    function void set_style(int region, int style);
      style_of_region[region] = style;
    endfunction

    function int style(node_t address);
      int region;
      region = int'(address >> REGION_SHIFT);
      return style_of_region.exists(region) ? style_of_region[region] : default_style;
    endfunction

    function longint salt(int region);
      return longint'(mix64(longint'(region) ^ (seed << 20)) & 64'hFFFF);
    endfunction

    function node_t root(int region);
      return (node_t'(region) << REGION_SHIFT) + node_t'(salt(region));
    endfunction

    function logic [7:0] implicit_mask(node_t address);
      longint unsigned hash;
      logic [7:0] mask;
      hash = mix64({30'd0, address} ^ (seed << 36));
      case (style(address))
        0: mask = 8'hFF;
        1: mask = 8'(hash) | 8'(hash >> 8) | 8'(hash >> 16);
        2: begin
          mask = 8'd1 << (hash[2:0]);
          if (hash[5:3] < 3) begin
            mask = mask | (8'd1 << hash[8:6]);
          end
          if (hash[11:9] == 0) begin
            mask = 8'h00;
          end
        end
        default: begin
          case (hash[13:11])
            0, 1: mask = 8'h00;
            2: mask = 8'hFF;
            default: mask = 8'(hash >> 20) & 8'(hash >> 28);
          endcase
        end
      endcase
      return mask;
    endfunction

    function void header(node_t address, output node_t child_base, output logic [7:0] mask);
      int region;
      longint index;
      longint first;
      if (override_base.exists(address)) begin
        child_base = override_base[address];
        mask = override_mask[address];
        return;
      end
      region = int'(address >> REGION_SHIFT);
      index = (longint'(address[REGION_SHIFT-1:0]) - salt(region)) & ((64'd1 << REGION_SHIFT) - 1);
      first = index * 8 + 1 + salt(region);
      mask = implicit_mask(address);
      child_base = (node_t'(region) << REGION_SHIFT) + node_t'(first);
      if (first + 8 >= (64'd1 << REGION_SHIFT)) begin
        mask = 8'h00;
        child_base = '0;
      end
    endfunction

    function node_t child(node_t address, int index);
      node_t child_base;
      logic [7:0] mask;
      header(address, child_base, mask);
      return child_base + node_t'(popcount_below(mask, index));
    endfunction

    function node_data_t data(node_t address);
      node_data_t value;
      node_t child_base;
      logic [7:0] mask;
      for (int word = 0; word < 8; word++) begin
        value[word*64 +: 64] = mix64({30'd0, address} * 16 + longint'(word) + (seed << 40));
      end
      header(address, child_base, mask);
      value[33:0] = child_base;
      value[41:34] = mask;
      value[97:64] = address;
      return value;
    endfunction

    function bit fails(node_t address);
      return error_kind.exists(address) && (error_kind[address] != READ_FINE);
    endfunction
  endclass

  // Hold one treelet's expected block
  class treelet;
    node_t root;
    int depth;
    int size;
    node_t places[$];
    int place_depth[$];
    int parent_place[$];
    bit range_hit = 0;
    bit range_cut = 0;
    bit read_error = 0;
    int uses[node_t];
    node_t parents[node_t][$];

    function string key();
      return $sformatf("%09h/%0d/%0d", root, depth, size);
    endfunction

    function bit same_key(treelet other);
      return (root == other.root) && (depth == other.depth) && (size == other.size);
    endfunction
  endclass

  // Walk a treelet breadth-first, taking lost nodes as leaves
  function automatic treelet walk_with_losses(node_image image, node_t root, int depth, int size,
                                              bit with_errors, bit lost[node_t]);
    treelet result;
    node_t child_base;
    logic [7:0] mask;
    node_t child;
    result = new();
    result.root = root;
    result.depth = depth;
    result.size = size;
    result.places.push_back(root);
    result.place_depth.push_back(0);
    result.parent_place.push_back(-1);
    for (int place = 0; place < result.places.size(); place++) begin
      node_t node;
      node = result.places[place];
      if (lost.exists(node)) begin
        continue;
      end
      if (with_errors && image.fails(node)) begin
        result.read_error = 1;
        continue;
      end
      image.header(node, child_base, mask);
      for (int index = 0; index < 8; index++) begin
        if (!mask[index]) begin
          continue;
        end
        child = child_base + node_t'(popcount_below(mask, index));

        // Accept either status where a far child would have been cut by place or depth anyway
        if (out_of_range(child, root)) begin
          if ((result.place_depth[place] < depth) && (result.places.size() < size)) begin
            result.range_hit = 1;
          end
          else begin
            result.range_cut = 1;
          end
          continue;
        end
        if ((result.place_depth[place] < depth) && (result.places.size() < size)) begin
          result.places.push_back(child);
          result.place_depth.push_back(result.place_depth[place] + 1);
          result.parent_place.push_back(place);
          result.parents[child].push_back(node);
        end
      end
    end
    foreach (result.places[place]) begin
      result.uses[result.places[place]] = 1;
    end
    return result;
  endfunction

  function automatic treelet walk(node_image image, node_t root, int depth, int size, bit with_errors);
    bit none[node_t];
    return walk_with_losses(image, root, depth, size, with_errors, none);
  endfunction

  // Track one packet until its completion
  class packet_record;
    logic [15:0] tag;
    logic [3:0] kind;
    logic [127:0] packet;
    realtime accepted;
    engine_config settings;
    engine_config applied;
    bit malformed = 0;
    bit changes_window = 0;
    bit fresh = 0;
    bit exposed = 0;
    int depth_field;
    treelet expected;
    treelet widened;

    // Known losses of a settled fabric reset
    bit settled_loss = 0;
    bit lost[node_t];
    treelet exact;
    bit allowed_after[node_t];

    function string image();
      if (kind == PKT_DESCRIPTOR && !malformed) begin
        return $sformatf("descriptor tag %04h root %09h depth %0d (treelet %s)", tag, expected.root,
                         depth_field, expected.key());
      end
      else if (kind == PKT_CONFIG && !malformed) begin
        return $sformatf("configuration tag %04h (%s)", tag, applied.image());
      end
      return $sformatf("malformed packet tag %04h type %0d", tag, kind);
    endfunction
  endclass

  // Remember a read lost to a fabric reset
  class loss_requirement;
    treelet expected;
    node_t address;
    bit met = 0;
  endclass

  // Check completions, blocks and reads
  class scoreboard;
    node_image image;
    bit with_errors = 0;
    realtime core_period = 1.176;

    engine_config current;
    engine_config live[$];
    packet_record outstanding[logic [15:0]];
    int needed[node_t];
    int needed_before_reset[node_t];
    int pins[int];
    logic [15:0] next_tag = 16'h0001;

    // mirror shared memory
    logic [255:0] memory[int];
    realtime written_at[int];

    // count reads at the AXI ports
    int reads_in_flight[node_t];
    int reads_total[node_t];
    int reads_issued = 0;
    realtime read_ok_at[node_t];
    realtime read_ok_times[node_t][$];
    realtime read_times[node_t][$];

    // A test sets this while the engine is settled: every request it can make has been made, no read
    // is between the ports and staging, and the tracker is not full. The reads in flight at the L2
    // are then exactly the reads that a fabric reset loses.
    bit settled = 0;
    int settled_losses = 0;

    // track fabric resets
    realtime exposed_until = -1.0;
    int losses_checked = 0;
    loss_requirement losses[$];

    // keep results by tag
    int result_status[logic [15:0]];
    int result_block[logic [15:0]];
    int result_count[logic [15:0]];
    realtime accepted_at[logic [15:0]];

    // count for the summary
    longint beats_written = 0;
    int completions[8];
    int descriptors_accepted = 0;

    function new(node_image image_value);
      image = image_value;
      current = new();
      live.push_back(current.copy());
      foreach (completions[index]) begin
        completions[index] = 0;
      end
    endfunction

    function logic [15:0] take_tag();
      logic [15:0] tag;
      tag = next_tag;
      next_tag = next_tag + 1;
      return tag;
    endfunction

    function logic [127:0] descriptor(node_t root, int depth);
      logic [127:0] packet;
      logic [15:0] tag;
      tag = take_tag();
      packet = '0;
      packet[127:124] = PKT_DESCRIPTOR;
      packet[52:50] = 3'(depth);
      packet[49:34] = tag;
      packet[33:0] = root;
      return packet;
    endfunction

    // take a packet from the descriptor channel
    function void accept(logic [127:0] packet, realtime now);
      packet_record record;
      record = new();
      record.packet = packet;
      record.tag = packet[49:34];
      record.kind = packet[127:124];
      record.accepted = now;
      record.settings = current;
      accepted_at[record.tag] = now;
      if (outstanding.exists(record.tag)) begin
        fail($sformatf("bench sent tag %04h twice", record.tag));
      end
      if (record.kind == PKT_CONFIG) begin
        record.applied = new();
        record.applied.decode(packet);
        if (record.applied.block_size == 3 || !record.applied.fits()) begin
          record.malformed = 1;
        end
        else begin
          record.changes_window = !record.applied.same_window(current);
          current = record.applied;
          live.push_back(current);
        end
      end
      else if (record.kind == PKT_DESCRIPTOR) begin
        int effective;
        descriptors_accepted++;
        record.depth_field = int'(packet[52:50]);
        effective = (record.depth_field < current.depth_limit) ? record.depth_field : current.depth_limit;
        record.expected = walk(image, packet[33:0], effective, current.nodes(), with_errors);
        if (current.enable) begin
          foreach (record.expected.uses[address]) begin
            needed[address] = needed.exists(address) ? needed[address] + 1 : 1;
          end
        end

        // Expect fresh writes without reuse, because no walk of the key can be active
        record.fresh = !current.reuse_enable;
        if (now <= exposed_until) begin
          if (settled) begin
            expose_root(record);
          end
          else begin
            expose(record);
          end
        end
        foreach (outstanding[tag]) begin
          packet_record other;
          other = outstanding[tag];
          if (other.kind == PKT_DESCRIPTOR && !other.malformed && other.expected.same_key(record.expected)) begin
            record.fresh = 0;
            if (other.exposed && other.settled_loss) begin
              expose_root(record);
            end
            else if (other.exposed) begin
              expose(record);
            end
          end
        end
      end
      else begin
        record.malformed = 1;
      end
      outstanding[record.tag] = record;
      if (trace) begin
        note($sformatf("accepted %s%s", record.image(),
                       (record.kind == PKT_DESCRIPTOR && !record.malformed)
                       ? $sformatf(", %0d places", record.expected.places.size()) : ""));
        if (record.kind == PKT_DESCRIPTOR && !record.malformed) begin
          string text;
          text = "";
          foreach (record.expected.places[place]) begin
            text = {text, $sformatf(" %0h%s", record.expected.places[place],
                                    image.fails(record.expected.places[place]) ? "!" : "")};
          end
          note($sformatf("places:%s", text));
        end
      end
    endfunction

    // A walk that lost reads to a fabric reset takes the lost nodes as leaves, so later
    // nodes of its breadth-first order move up into the block.
    function void expose(packet_record record);
      record.exposed = 1;
      if (record.kind == PKT_DESCRIPTOR && !record.malformed && record.widened == null) begin
        record.widened = walk(image, record.expected.root, record.expected.depth, record.expected.size * 9,
                              with_errors);
      end
    endfunction

    // A walk accepted while the fabric is in reset can lose only its root, because no read ends
    // before the reset does.
    function void expose_root(packet_record record);
      record.exposed = 1;
      record.widened = record.expected;
    endfunction

    function void release_needs(packet_record record);
      if (record.kind != PKT_DESCRIPTOR || record.malformed || !record.settings.enable) begin
        return;
      end
      foreach (record.expected.uses[address]) begin
        if (needed.exists(address)) begin
          needed[address] = needed[address] - 1;
          if (needed[address] <= 0) begin
            needed.delete(address);
          end
        end
      end
    endfunction

    // compare a block with its treelet
    function bit check_block(packet_record record, int block, int count, string moment);
      engine_config settings;
      int mismatches;
      settings = record.settings;
      mismatches = 0;
      for (int place = 0; place < count && place < record.expected.places.size(); place++) begin
        node_data_t wanted;
        wanted = image.data(record.expected.places[place]);
        for (int half = 0; half < 2; half++) begin
          int beat;
          beat = settings.first_beat() + (block * settings.nodes() + place) * 2 + half;
          if (!memory.exists(beat)) begin
            if (mismatches < 3) begin
              fail($sformatf("%s: %s block %0d place %0d beat %0d holds no valid data", moment,
                             record.image(), block, place, half));
            end
            mismatches++;
          end
          else if (memory[beat] !== wanted[half*256 +: 256]) begin
            if (mismatches < 3) begin
              fail($sformatf("%s: %s block %0d place %0d beat %0d holds node %09h, expected node %09h",
                             moment, record.image(), block, place, half, memory[beat][97:64],
                             record.expected.places[place]));
            end
            mismatches++;
          end
          else if (record.fresh && written_at[beat] < record.accepted) begin
            if (mismatches < 3) begin
              fail($sformatf("%s: %s block %0d place %0d was last written before the descriptor without reuse",
                             moment, record.image(), block, place));
            end
            mismatches++;
          end
        end
      end
      return mismatches == 0;
    endfunction

    // first OK end of a node's read at or after a time, or -1
    function realtime read_ok_after(node_t address, realtime time_value);
      realtime ends[$];
      if (!read_ok_times.exists(address)) begin
        return -1.0;
      end
      ends = read_ok_times[address];
      foreach (ends[index]) begin
        if (ends[index] >= time_value) begin
          return ends[index];
        end
      end
      return -1.0;
    endfunction

    // A walk that shares its key with no other descriptor gets every node from a read that was
    // still open when it asked for the node. It can ask for the root once accepted, and for a child
    // once a read of its parent has ended.
    function void check_reads_in_time(packet_record record);
      realtime margin;
      realtime asked[$];
      margin = STAGING_MARGIN * core_period;
      foreach (record.expected.places[place]) begin
        node_t node;
        realtime ended;
        node = record.expected.places[place];
        if (place == 0) begin
          asked.push_back(record.accepted);
        end
        else begin
          asked.push_back(read_ok_after(record.expected.places[record.expected.parent_place[place]],
                                        asked[record.expected.parent_place[place]] - margin));
        end
        ended = read_ok_after(node, asked[place] - margin);
        if (asked[place] < 0.0 || ended < 0.0) begin
          fail($sformatf("%s place %0d: node %09h came from no read that ended after the walk could ask for it",
                         record.image(), place, node));
          return;
        end
      end
    endfunction

    // check a completion, returning the record of an OK one
    function packet_record complete(logic [31:0] word, realtime now);
      packet_record record;
      logic [15:0] tag;
      int status;
      int count;
      int block;
      tag = word[15:0];
      status = int'(word[31:29]);
      count = int'(word[28:22]);
      block = int'(word[21:16]);
      if (trace) begin
        note($sformatf("completion tag %04h status %0d count %0d block %0d", tag, status, count, block));
      end
      completions[status]++;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("completion %08h carries tag %04h, which no outstanding packet has", word, tag));
        return null;
      end
      record = outstanding[tag];
      outstanding.delete(tag);
      release_needs(record);
      result_status[tag] = status;
      result_block[tag] = block;
      result_count[tag] = count;

      if (record.malformed) begin
        if (status != int'(STATUS_MALFORMED) || count != 0 || block != 0) begin
          fail($sformatf("%s completed as %08h, expected MALFORMED with count and block 0", record.image(), word));
        end
        return null;
      end
      if (record.kind == PKT_CONFIG) begin
        if (status != int'(STATUS_CONFIG) || count != 0 || block != 0) begin
          fail($sformatf("%s completed as %08h, expected CONFIG with count and block 0", record.image(), word));
        end

        // drop settings older than this one
        while (live.size() > 1 && live[0] != record.applied) begin
          void'(live.pop_front());
        end

        // Forget the old window's data here, because no walk writes between applying
        // a window change and its completion while the SM takes completions at once.
        if (record.changes_window) begin
          memory.delete();
          written_at.delete();
        end
        return null;
      end
      if (!record.settings.enable) begin
        if (status != int'(STATUS_DISABLED) || count != 0 || block != 0) begin
          fail($sformatf("%s completed as %08h, expected DISABLED with count and block 0", record.image(), word));
        end
        return null;
      end

      if (block > record.settings.window_blocks_m1) begin
        fail($sformatf("%s completed in block %0d, outside a window of %0d blocks", record.image(), block,
                       record.settings.blocks()));
        return null;
      end
      if (record.settled_loss && status != int'(STATUS_READ_ERROR)) begin
        fail($sformatf("%s completed with status %0d after losing %0d reads to a fabric reset", record.image(),
                       status, record.lost.size()));
        return null;
      end
      case (status)
        int'(STATUS_OK): begin
          if (record.expected.read_error || record.expected.range_hit) begin
            fail($sformatf("%s completed OK, expected %s", record.image(),
                           record.expected.read_error ? "READ_ERROR" : "RANGE_ERROR"));
          end
          if (count != record.expected.places.size()) begin
            fail($sformatf("%s completed OK with count %0d, expected %0d", record.image(), count,
                           record.expected.places.size()));
          end
          void'(check_block(record, block, count, "at completion"));
          if (record.fresh && !record.exposed) begin
            check_reads_in_time(record);
          end
          pins[block] = pins.exists(block) ? pins[block] + 1 : 1;
          return record;
        end
        int'(STATUS_RANGE_ERROR): begin
          if (!(record.expected.range_hit || record.expected.range_cut)) begin
            fail($sformatf("%s completed with RANGE_ERROR, but no child of the treelet is out of range",
                           record.image()));
          end
          else if (!record.expected.read_error) begin
            if (count != record.expected.places.size()) begin
              fail($sformatf("%s completed RANGE_ERROR with count %0d, expected %0d", record.image(), count,
                             record.expected.places.size()));
            end
            void'(check_block(record, block, count, "at completion"));
          end
        end
        int'(STATUS_READ_ERROR): begin
          if (!record.expected.read_error && !record.exposed) begin
            fail($sformatf("%s completed with READ_ERROR, but none of its reads failed", record.image()));
          end
          if (count > record.settings.nodes()) begin
            fail($sformatf("%s completed READ_ERROR with count %0d above the block size", record.image(), count));
          end
          if (record.settled_loss && count != record.exact.places.size()) begin
            fail($sformatf("%s completed READ_ERROR with count %0d after losing %0d reads, expected %0d places",
                           record.image(), count, record.lost.size(), record.exact.places.size()));
          end

          // check the places of a walk whose failing reads are known
          if (!record.exposed && record.expected.read_error && count != record.expected.places.size()) begin
            fail($sformatf("%s completed READ_ERROR with count %0d, expected %0d places with failed nodes as leaves",
                           record.image(), count, record.expected.places.size()));
          end
          foreach (losses[index]) begin
            if (losses[index].expected.same_key(record.expected)) begin
              losses[index].met = 1;
            end
          end
        end
        default: begin
          fail($sformatf("%s completed with status %0d", record.image(), status));
        end
      endcase
      return null;
    endfunction

    // check a block before its release
    function void release_block(packet_record record, int block);
      void'(check_block(record, block, record.expected.places.size(), "before release"));
      if (pins.exists(block)) begin
        pins[block] = pins[block] - 1;
        if (pins[block] == 0) begin
          pins.delete(block);
        end
      end
    endfunction

    // store a beat
    function void write_beat(int beat, logic [255:0] data, realtime now);
      bit in_window;
      in_window = 0;
      foreach (live[index]) begin
        if (live[index].enable && beat >= live[index].first_beat() && beat < live[index].end_beat()) begin
          in_window = 1;
        end
      end
      if (!in_window) begin
        fail($sformatf("beat written to shared-memory address %0d, outside the configured window", beat));
      end
      memory[beat] = data;
      written_at[beat] = now;
      beats_written++;
    endfunction

    // A child is read on a walk's account only once its parent's read has ended OK for that walk.
    function bit parent_read(packet_record record, treelet tree, node_t address);
      node_t parent_list[$];
      if (address == record.expected.root) begin
        return 1;
      end
      if (!tree.parents.exists(address)) begin
        return 0;
      end
      parent_list = tree.parents[address];
      foreach (parent_list[index]) begin
        node_t parent;
        parent = parent_list[index];
        if (read_ok_at.exists(parent)
            && read_ok_at[parent] >= record.accepted - STAGING_MARGIN * core_period) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // find a walk that may read a node now
    function int read_reason(node_t address);
      int reason;
      reason = 0;
      foreach (outstanding[tag]) begin
        packet_record record;
        treelet tree;
        record = outstanding[tag];
        if (record.kind != PKT_DESCRIPTOR || record.malformed || !record.settings.enable) begin
          continue;
        end
        if (record.settled_loss) begin
          if (!record.allowed_after.exists(address)) begin
            continue;
          end
          tree = record.exact;
        end
        else begin
          tree = record.exposed ? record.widened : record.expected;
          if (!tree.uses.exists(address)) begin
            continue;
          end
        end
        reason = 1;
        if (parent_read(record, tree, address)) begin
          return 2;
        end
      end
      return reason;
    endfunction

    // check a read request
    function void read_issued(node_t address, int cache, int prot, bit before_reset);
      bit attributes_fit;
      if (trace) begin
        note($sformatf("read of node %09h", address));
      end
      reads_issued++;
      reads_total[address] = reads_total.exists(address) ? reads_total[address] + 1 : 1;
      read_times[address].push_back($realtime);
      if (reads_in_flight.exists(address) && reads_in_flight[address] > 0) begin
        fail($sformatf("second read of node %09h while an earlier read of it is outstanding", address));
      end
      reads_in_flight[address] = reads_in_flight.exists(address) ? reads_in_flight[address] + 1 : 1;
      if (before_reset) begin
        if (!needed_before_reset.exists(address)) begin
          fail($sformatf("read of node %09h, which no treelet needed before the core reset", address));
        end
      end
      else begin
        case (read_reason(address))
          0: fail($sformatf("read of node %09h, which no outstanding treelet needs", address));
          1: fail($sformatf("read of node %09h before a read of its parent ended OK for a walk that needs it",
                            address));
          default: ;
        endcase
      end
      attributes_fit = 0;
      foreach (live[index]) begin
        if (live[index].arcache == cache && live[index].arprot == prot) begin
          attributes_fit = 1;
        end
      end
      if (!attributes_fit && !before_reset) begin
        fail($sformatf("read of node %09h with arcache %0d arprot %0d, which no configuration in force sets",
                       address, cache, prot));
      end
    endfunction

    function void read_done(node_t address, bit ok, realtime now);
      if (reads_in_flight.exists(address)) begin
        reads_in_flight[address] = reads_in_flight[address] - 1;
        if (reads_in_flight[address] <= 0) begin
          reads_in_flight.delete(address);
        end
      end
      if (ok) begin
        read_ok_at[address] = now;
        read_ok_times[address].push_back(now);
      end
    endfunction

    // forget packets, pins and settings at a core reset
    function void core_reset(realtime now);
      needed_before_reset = needed;
      outstanding.delete();
      needed.delete();
      pins.delete();
      memory.delete();
      written_at.delete();
      losses.delete();
      current = new();
      live.push_back(current);
    endfunction

    // mark walks that may lose reads to a fabric reset
    function void fabric_reset(node_t lost[$], bit core_in_reset, realtime rise_estimate);
      if (trace) begin
        foreach (lost[index]) begin
          note($sformatf("read of node %09h lost to the fabric reset", lost[index]));
        end
      end
      exposed_until = rise_estimate;
      if (settled && !core_in_reset) begin
        settle_losses(lost);
      end
      else begin
        foreach (outstanding[tag]) begin
          expose(outstanding[tag]);
        end
      end
      reads_in_flight.delete();
      if (core_in_reset) begin
        return;
      end

      // Require READ_ERROR where exactly one outstanding treelet needs a lost node
      foreach (lost[index]) begin
        treelet owner;
        int owners[string];
        foreach (outstanding[tag]) begin
          packet_record record;
          record = outstanding[tag];
          if (record.kind == PKT_DESCRIPTOR && !record.malformed && record.settings.enable
              && record.expected.uses.exists(lost[index])) begin
            owners[record.expected.key()] = 1;
            owner = record.expected;
          end
        end
        if (owners.size() == 1) begin
          loss_requirement requirement;
          requirement = new();
          requirement.expected = owner;
          requirement.address = lost[index];
          losses.push_back(requirement);
        end
      end
    endfunction

    // In a settled engine each walk loses exactly the nodes of its block whose reads are in flight. It
    // then holds the walk with those nodes as leaves, and reads only the nodes that this moves up into
    // its block. A node in flight that the walk may already hold from an earlier read leaves it unsure,
    // which the test must avoid.
    function void settle_losses(node_t lost[$]);
      bit in_flight[node_t];
      foreach (lost[index]) begin
        in_flight[lost[index]] = 1;
      end
      foreach (outstanding[tag]) begin
        packet_record record;
        treelet previous;
        treelet after;
        bit losses_here[node_t];
        bit unsure;
        record = outstanding[tag];
        if (record.kind != PKT_DESCRIPTOR || record.malformed || !record.settings.enable) begin
          continue;
        end
        if (record.exposed && !record.settled_loss && record.widened != record.expected) begin
          fail($sformatf("settled fabric reset: %s lost reads before, at an unsettled reset", record.image()));
          continue;
        end
        previous = record.settled_loss ? record.exact : record.expected;
        losses_here = record.lost;
        foreach (previous.uses[address]) begin
          if (in_flight.exists(address)) begin
            losses_here[address] = 1;
          end
        end
        if (losses_here.size() == record.lost.size()) begin
          continue;
        end
        unsure = 0;
        foreach (losses_here[address]) begin
          if (!record.lost.exists(address) && read_ok_at.exists(address)
              && read_ok_at[address] >= record.accepted - STAGING_MARGIN * core_period) begin
            unsure = 1;
          end
        end
        if (unsure) begin
          fail($sformatf("settled fabric reset: %s may hold a node in flight from an earlier read", record.image()));
          continue;
        end
        after = walk_with_losses(image, record.expected.root, record.expected.depth, record.expected.size,
                                 with_errors, losses_here);
        record.allowed_after.delete();
        foreach (after.uses[address]) begin
          if (!previous.uses.exists(address)) begin
            record.allowed_after[address] = 1;
          end
        end
        record.lost = losses_here;
        record.exact = after;
        record.exposed = 1;
        record.settled_loss = 1;
        settled_losses++;
        if (trace) begin
          note($sformatf("%s lost %0d reads and now takes %0d places, %0d of them new", record.image(),
                         losses_here.size(), after.places.size(), record.allowed_after.size()));
        end
      end
    endfunction

    function void check_losses();
      losses_checked += losses.size();
      foreach (losses[index]) begin
        if (!losses[index].met) begin
          fail($sformatf("read of node %09h was lost to the fabric reset, but treelet %s never completed with READ_ERROR",
                         losses[index].address, losses[index].expected.key()));
        end
      end
      losses.delete();
    endfunction

    // Judge a walk whose root's last R beat was taken just before a fabric reset. The reset either
    // lost the root or spared it, and nothing in between. A spared root is written into place 0 and
    // keeps its children, so the walk, which lost nothing else, completes OK with its whole block. A
    // lost root is never written, and its walk completes READ_ERROR with the root as its one place
    // and reads no child. Returns 1 for a spared root.
    function bit race_outcome(logic [15:0] tag, node_t root, int depth, realtime read_end);
      treelet whole;
      treelet leaf;
      bit lost_root[node_t];
      int status;
      int count;
      int beat;
      bit written;
      bit child_read;
      if (!result_status.exists(tag)) begin
        fail($sformatf("walk of root %09h across the fabric reset has no completion", root));
        return 0;
      end
      status = result_status[tag];
      count = result_count[tag];
      whole = walk(image, root, depth, current.nodes(), with_errors);
      lost_root[root] = 1;
      leaf = walk_with_losses(image, root, depth, current.nodes(), with_errors, lost_root);

      // look for a write of place 0 and a read of a child since the root's read ended
      beat = current.first_beat() + result_block[tag] * current.nodes() * 2;
      written = 0;
      for (int half = 0; half < 2; half++) begin
        if (memory.exists(beat + half) && written_at[beat + half] >= read_end) begin
          written = 1;
        end
      end
      child_read = 0;
      for (int place = 1; place < whole.places.size(); place++) begin
        realtime times[$];
        if (read_times.exists(whole.places[place])) begin
          times = read_times[whole.places[place]];
        end
        foreach (times[index]) begin
          if (times[index] >= read_end) begin
            child_read = 1;
          end
        end
      end

      case (status)
        int'(STATUS_OK): begin
          if (!written) begin
            fail($sformatf("root %09h completed OK, but place 0 of block %0d was not written after its read",
                           root, result_block[tag]));
          end
          return 1;
        end
        int'(STATUS_READ_ERROR): begin
          if (written) begin
            fail($sformatf({"root %09h was written into place 0 of block %0d after its last R beat, so the fabric ",
                            "reset did not lose it, but its walk completed READ_ERROR"}, root, result_block[tag]));
          end
          if (count != leaf.places.size()) begin
            fail($sformatf("root %09h was lost to the fabric reset, but its walk completed READ_ERROR with count %0d",
                           root, count));
          end
          if (child_read) begin
            fail($sformatf("root %09h was lost to the fabric reset, but a child of it was read afterwards", root));
          end
          return 0;
        end
        default: begin
          fail($sformatf("root %09h across the fabric reset completed with status %0d", root, status));
          return 0;
        end
      endcase
    endfunction

    function int pinned_blocks();
      return pins.size();
    endfunction
  endclass

  // share the image and scoreboard
  node_image bench_image;
  scoreboard bench_board;

endpackage
