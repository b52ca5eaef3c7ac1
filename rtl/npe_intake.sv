// Descriptor intake

module npe_intake
  import npe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // SM descriptor channel
  input  logic               dsc_valid,
  output logic               dsc_ready,
  // Bits 123:53 carry no field, so lint must not flag them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       dsc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               dsc_release_valid,
  input  logic [BLOCK_W-1:0] dsc_release_block,

  // SM completion channel
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [31:0]        cpl_data,

  // descriptor queue head
  output logic               desc_valid,
  input  logic               desc_ready,
  output descriptor_t        desc,

  // configuration and releases
  output config_t            cfg,
  output logic               cfg_restart,
  output logic               release_valid,
  output logic [BLOCK_W-1:0] release_block,

  // decoder state
  input  logic               walks_idle,
  input  logic               blocks_pinned,
  input  logic               sweep_busy,

  // decoder completions
  input  logic               dcpl_valid,
  output logic               dcpl_ready,
  input  logic [31:0]        dcpl_data
);

  // Keep the type and bits 52:0 only, since no field lies elsewhere
  typedef struct packed {
    logic [3:0]  kind;
    logic [52:0] body;
  } packet_t;

  localparam int QUEUE_DEPTH = 64;

  // buffer two packets at the pins
  logic [1:0] channel_valid;
  logic [1:0] channel_valid_next;
  logic       channel_write;
  logic       channel_read;
  packet_t    channel_packet [2];
  logic [1:0] channel_config;
  logic       push;
  logic       pop;

  assign push = dsc_valid && dsc_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_channel
    logic    load;
    logic    gclk;
    packet_t packet;

    assign load = push && (channel_write == 1'(entry));

    npe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      packet <= {dsc_data[127:124], dsc_data[52:0]};
    end

    assign channel_packet[entry] = packet;

    // mark configuration packets, including the one arriving now
    always_comb begin
      if (load) begin
        channel_config[entry] = dsc_data[127:124] == PKT_CONFIG;
      end
      else begin
        channel_config[entry] = packet.kind == PKT_CONFIG;
      end
    end
  end

  always_comb begin
    channel_valid_next = channel_valid;
    if (push) begin
      channel_valid_next[channel_write] = 1'b1;
    end
    if (pop) begin
      channel_valid_next[channel_read] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= '0;
      channel_write <= 1'b0;
      channel_read <= 1'b0;
    end
    else begin
      channel_valid <= channel_valid_next;
      if (push) begin
        channel_write <= !channel_write;
      end
      if (pop) begin
        channel_read <= !channel_read;
      end
    end
  end

  // Wait for the residency sweep that follows a reset or a window change.
  // The decoder raises sweep_busy a cycle or two late, so ready stays low until the sweep has been seen.
  logic sweep_seen;
  logic sweep_done;
  logic restart;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      sweep_seen <= 1'b0;
    end
    else if (sweep_busy) begin
      sweep_seen <= 1'b1;
    end
  end

  assign sweep_done = sweep_seen && !sweep_busy;

  // Drop ready while a configuration packet waits, so that no packet is taken behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_ready <= 1'b0;
    end
    else begin
      dsc_ready <= !(&channel_valid_next) && !(|(channel_valid_next & channel_config)) && sweep_done && !restart;
    end
  end

  // decode the head packet
  packet_t          head;
  logic             head_valid;
  logic [TAG_W-1:0] head_tag;
  logic             is_descriptor;
  logic             is_config;
  config_t          new_cfg;
  descriptor_t      new_desc;

  assign head = channel_packet[channel_read];
  assign head_tag = head.body[49:34];

  assign new_cfg.window_base = head.body[8:0];
  assign new_cfg.window_blocks_m1 = head.body[14:9];
  assign new_cfg.block_size = head.body[16:15];
  assign new_cfg.depth_limit = head.body[19:17];
  assign new_cfg.enable = head.body[20];
  assign new_cfg.reuse_enable = head.body[21];
  assign new_cfg.arcache = head.body[25:22];
  assign new_cfg.arprot = head.body[28:26];

  // A window that runs past the end of shared memory (512 KB) is malformed.
  // The check of the head packet is registered, so a packet whose type has
  // bit 1 set, the configuration type among them, is answered only once it
  // has been at the head for a cycle. A configuration waits at intake in
  // any case, the other such types are malformed, and descriptors pass as
  // before.
  logic [6:0] window_blocks;
  logic [9:0] window_end;
  logic       window_over;
  logic       head_over;
  logic       head_was_valid;
  logic       head_was_read;
  logic       head_checked;

  assign window_blocks = {1'b0, new_cfg.window_blocks_m1} + 7'd1;
  assign window_end = {1'b0, new_cfg.window_base} + ({3'd0, window_blocks} << new_cfg.block_size);
  assign window_over = window_end > 10'd512;

  always_ff @(posedge clk) begin
    head_over <= window_over;
    head_was_valid <= channel_valid[channel_read];
    head_was_read <= channel_read;
  end

  assign head_checked = head_was_valid && (head_was_read == channel_read);
  assign head_valid = channel_valid[channel_read] && (head_checked || !head.kind[1]);

  assign is_descriptor = head.kind == PKT_DESCRIPTOR;
  assign is_config = (head.kind == PKT_CONFIG) && (new_cfg.block_size != 2'd3) && !head_over;

  assign new_desc.spare = '0;
  assign new_desc.tag = head_tag;
  assign new_desc.root = head.body[NODE_W-1:0];

  // cut the depth to the configured limit
  always_comb begin
    if (head.body[52:50] < cfg.depth_limit) begin
      new_desc.depth = head.body[52:50];
    end
    else begin
      new_desc.depth = cfg.depth_limit;
    end
  end

  // track the descriptor queue
  logic [5:0] queue_write_addr;
  logic [5:0] queue_read_addr;
  logic [6:0] queue_count;
  logic       read_pending;
  logic       head_free;
  logic       queue_read;
  logic       bypass;
  logic       queue_room;
  logic       queue_empty;
  logic       enqueue;
  logic       sram_write;

  assign head_free = !desc_valid || desc_ready;
  assign queue_read = (queue_count != 7'd0) && head_free && !read_pending;
  assign bypass = (queue_count == 7'd0) && !read_pending && head_free;
  assign queue_room = bypass || ((queue_count != 7'(QUEUE_DEPTH)) && !queue_read);
  assign queue_empty = (queue_count == 7'd0) && !read_pending && !desc_valid;
  assign sram_write = enqueue && !bypass;

  // Hold a configuration for two cycles after a queue pop or a configuration,
  // because walks_idle and sweep_busy follow those a cycle or two late.
  logic [1:0] settle;
  logic       window_change;
  logic       config_allowed;
  logic       apply;

  assign window_change = (new_cfg.window_base != cfg.window_base)
                      || (new_cfg.window_blocks_m1 != cfg.window_blocks_m1)
                      || (new_cfg.block_size != cfg.block_size);
  assign config_allowed = queue_empty
                       && walks_idle
                       && !sweep_busy
                       && (settle == 2'b00)
                       && !(window_change && blocks_pinned);

  // choose the action for the head packet
  logic             answer_valid;
  logic             answer_ready;
  logic [31:0]      answer_data;
  completion_t      answer;

  assign enqueue = head_valid && is_descriptor && cfg.enable && queue_room;

  always_comb begin
    if (is_descriptor) begin
      answer_valid = head_valid && !cfg.enable;
    end
    else if (is_config) begin
      answer_valid = head_valid && config_allowed;
    end
    else begin
      answer_valid = head_valid;
    end
  end

  always_comb begin
    answer.count = '0;
    answer.block = '0;
    answer.tag = head_tag;
    if (is_descriptor) begin
      answer.status = STATUS_DISABLED;
    end
    else if (is_config) begin
      answer.status = STATUS_CONFIG;
    end
    else begin
      answer.status = STATUS_MALFORMED;
    end
  end

  assign answer_data = answer;
  assign apply = answer_valid && answer_ready && is_config;
  assign restart = apply && window_change;
  assign pop = enqueue || (answer_valid && answer_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
    end
    else begin
      settle <= {settle[0], (desc_valid && desc_ready) || apply};
    end
  end

  // apply the configuration
  logic cfg_gclk;

  npe_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (apply || rst),
    .test_enable (test_enable),
    .gclk        (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    if (rst) begin
      cfg.window_base <= 9'd0;
      cfg.window_blocks_m1 <= 6'd7;
      cfg.block_size <= BLOCK_64;
      cfg.depth_limit <= 3'd7;
      cfg.enable <= 1'b0;
      cfg.reuse_enable <= 1'b1;
      cfg.arcache <= 4'd0;
      cfg.arprot <= 3'd0;
    end
    else begin
      cfg <= new_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_restart <= 1'b0;
    end
    else begin
      cfg_restart <= restart;
    end
  end

  // store bits 27:0 and 55:28 of each descriptor
  logic              queue_ce;
  logic [5:0]        queue_addr;
  logic [27:0]       queue_rdata_low;
  logic [27:0]       queue_rdata_high;
  logic [55:0]       queue_wdata;

  assign queue_ce = queue_read || sram_write;
  assign queue_addr = sram_write ? queue_write_addr : queue_read_addr;
  assign queue_wdata = new_desc;

  npe_sram_64x28 u_queue_low (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (sram_write),
    .addr  (queue_addr),
    .wdata (queue_wdata[27:0]),
    .rdata (queue_rdata_low)
  );

  npe_sram_64x28 u_queue_high (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (sram_write),
    .addr  (queue_addr),
    .wdata (queue_wdata[55:28]),
    .rdata (queue_rdata_high)
  );

  // advance the queue pointers
  logic pointer_gclk;

  npe_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (sram_write || queue_read || rst),
    .test_enable (test_enable),
    .gclk        (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk) begin
    if (rst) begin
      queue_write_addr <= '0;
      queue_read_addr <= '0;
      queue_count <= '0;
    end
    else begin
      if (sram_write) begin
        queue_write_addr <= queue_write_addr + 6'd1;
      end
      if (queue_read) begin
        queue_read_addr <= queue_read_addr + 6'd1;
      end
      queue_count <= queue_count + 7'(sram_write) - 7'(queue_read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= queue_read;
    end
  end

  // load the head from the macros, or straight from the channel when the queue is empty
  logic head_load;
  logic head_gclk;

  assign head_load = read_pending || (bypass && enqueue);

  npe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (read_pending) begin
      desc <= {queue_rdata_high, queue_rdata_low};
    end
    else begin
      desc <= new_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end
    else begin
      desc_valid <= head_load || (desc_valid && !desc_ready);
    end
  end

  // register releases
  logic release_gclk;

  npe_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (dsc_release_valid),
    .test_enable (test_enable),
    .gclk        (release_gclk)
  );

  always_ff @(posedge release_gclk) begin
    release_block <= dsc_release_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= dsc_release_valid;
    end
  end

  // merge the completions
  npe_intake_completion u_completion (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .dcpl_valid   (dcpl_valid),
    .dcpl_ready   (dcpl_ready),
    .dcpl_data    (dcpl_data),
    .answer_valid (answer_valid),
    .answer_ready (answer_ready),
    .answer_data  (answer_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  // check the queue and channel invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 7'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sram_write && (queue_count == 7'(QUEUE_DEPTH))));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_read && sram_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_read && (queue_count == 7'd0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_load |-> head_free);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> !channel_valid[channel_write]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(enqueue && answer_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cfg.block_size != 2'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) desc_valid |-> (desc.depth <= cfg.depth_limit));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) desc_valid && !desc_ready |=> desc_valid && $stable(desc));

endmodule
