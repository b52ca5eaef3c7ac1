// Node staging and drain

module npe_staging
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  // Only the window base and block size are used, so lint must not flag the rest
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WALKS-1:0][BLOCK_W-1:0] walk_block,

  // beats and copies from dedup
  input  logic [255:0]                  ret_data,
  input  logic                          stg_beat0_load,
  input  logic                          stg_beat1_load,
  input  logic                          stg_wr_valid,
  output logic                          stg_wr_ready,
  input  logic [WALK_W-1:0]             stg_wr_walk,
  input  logic [PLACE_W-1:0]            stg_wr_place,

  // shared-memory write port
  output logic                          smem_valid,
  output logic [13:0]                   smem_addr,
  output logic [255:0]                  smem_data,
  input  logic                          smem_credit,

  // drained copies
  output logic                          drain_done_valid,
  output logic [WALK_W-1:0]             drain_done_walk
);

  // hold the two beats of a node
  logic [255:0] beat0;
  logic [255:0] beat1;
  logic         beat0_gclk;
  logic         beat1_gclk;

  npe_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (stg_beat0_load),
    .test_enable (test_enable),
    .gclk        (beat0_gclk)
  );

  npe_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (stg_beat1_load),
    .test_enable (test_enable),
    .gclk        (beat1_gclk)
  );

  always_ff @(posedge beat0_gclk) begin
    beat0 <= ret_data;
  end

  always_ff @(posedge beat1_gclk) begin
    beat1 <= ret_data;
  end

  // register the returned credits
  logic       credit_in;
  logic [3:0] credits;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= smem_credit;
    end
  end

  // Take both credits of a node when it starts, so that its beats go out back to back
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(SMEM_CREDITS);
    end
    else begin
      credits <= credits + 4'(credit_in) - (start ? 4'd2 : 4'd0);
    end
  end

  // track the slots of each group
  logic               write_a;
  logic               write_b;
  logic               start_a;
  logic               start_b;
  logic [7:0]         write_slot_a;
  logic [7:0]         write_slot_b;
  logic [7:0]         read_slot_a;
  logic [7:0]         read_slot_b;
  logic               occupied_a;
  logic               occupied_b;
  logic               full_a;
  logic               full_b;
  logic [WALK_W-1:0]  head_walk_a;
  logic [WALK_W-1:0]  head_walk_b;
  logic [PLACE_W-1:0] head_place_a;
  logic [PLACE_W-1:0] head_place_b;

  npe_staging_ring u_ring_a (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .write       (write_a),
    .write_walk  (stg_wr_walk),
    .write_place (stg_wr_place),
    .read        (start_a),
    .write_slot  (write_slot_a),
    .read_slot   (read_slot_a),
    .occupied    (occupied_a),
    .full        (full_a),
    .head_walk   (head_walk_a),
    .head_place  (head_place_a)
  );

  npe_staging_ring u_ring_b (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .write       (write_b),
    .write_walk  (stg_wr_walk),
    .write_place (stg_wr_place),
    .read        (start_b),
    .write_slot  (write_slot_b),
    .read_slot   (read_slot_b),
    .occupied    (occupied_b),
    .full        (full_b),
    .head_walk   (head_walk_b),
    .head_place  (head_place_b)
  );

  // follow each node through its two reads
  logic               read0_valid;
  logic               read0_group;
  logic [7:0]         read0_slot;
  logic [WALK_W-1:0]  read0_walk;
  logic [PLACE_W-1:0] read0_place;
  logic               read1_valid;
  logic               read1_group;
  logic [WALK_W-1:0]  read1_walk;
  logic               last_group;
  logic               start_group;
  logic               can_start;

  // start a node at most every other cycle, alternating groups when both hold nodes
  assign can_start = !read0_valid && (credits >= 4'd2) && (occupied_a || occupied_b);
  assign start_group = (occupied_a && occupied_b) ? !last_group : occupied_b;
  assign start = can_start;
  assign start_a = can_start && !start_group;
  assign start_b = can_start && start_group;

  // write into a group that the drain leaves alone in this cycle
  logic busy_a;
  logic busy_b;
  logic free_a;
  logic free_b;
  logic next_write_group;
  logic write_group;
  logic write;

  assign busy_a = start_a || (read0_valid && !read0_group);
  assign busy_b = start_b || (read0_valid && read0_group);
  assign free_a = !busy_a && !full_a;
  assign free_b = !busy_b && !full_b;
  assign stg_wr_ready = !rst && (free_a || free_b);
  assign write_group = (free_a && free_b) ? next_write_group : free_b;
  assign write = stg_wr_valid && stg_wr_ready;
  assign write_a = write && !write_group;
  assign write_b = write && write_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= 1'b0;
      next_write_group <= 1'b0;
    end
    else begin
      if (start) begin
        last_group <= start_group;
      end
      if (write) begin
        next_write_group <= !write_group;
      end
    end
  end

  // Read beat 0 from macros 0 and 1 at the start, and beat 1 from macros 2 and 3 a cycle later
  logic       ce_low_a;
  logic       ce_high_a;
  logic       ce_low_b;
  logic       ce_high_b;
  logic [7:0] addr_low_a;
  logic [7:0] addr_high_a;
  logic [7:0] addr_low_b;
  logic [7:0] addr_high_b;

  assign ce_low_a = start_a || write_a;
  assign ce_high_a = (read0_valid && !read0_group) || write_a;
  assign ce_low_b = start_b || write_b;
  assign ce_high_b = (read0_valid && read0_group) || write_b;
  assign addr_low_a = start_a ? read_slot_a : write_slot_a;
  assign addr_high_a = (read0_valid && !read0_group) ? read0_slot : write_slot_a;
  assign addr_low_b = start_b ? read_slot_b : write_slot_b;
  assign addr_high_b = (read0_valid && read0_group) ? read0_slot : write_slot_b;

  // store word i of a node in macro i of its group
  logic [127:0] rdata_a0;
  logic [127:0] rdata_a1;
  logic [127:0] rdata_a2;
  logic [127:0] rdata_a3;
  logic [127:0] rdata_b0;
  logic [127:0] rdata_b1;
  logic [127:0] rdata_b2;
  logic [127:0] rdata_b3;

  npe_sram_256x128 u_stage_a0 (
    .clk   (clk),
    .ce    (ce_low_a),
    .we    (write_a),
    .addr  (addr_low_a),
    .wdata (beat0[127:0]),
    .rdata (rdata_a0)
  );

  npe_sram_256x128 u_stage_a1 (
    .clk   (clk),
    .ce    (ce_low_a),
    .we    (write_a),
    .addr  (addr_low_a),
    .wdata (beat0[255:128]),
    .rdata (rdata_a1)
  );

  npe_sram_256x128 u_stage_a2 (
    .clk   (clk),
    .ce    (ce_high_a),
    .we    (write_a),
    .addr  (addr_high_a),
    .wdata (beat1[127:0]),
    .rdata (rdata_a2)
  );

  npe_sram_256x128 u_stage_a3 (
    .clk   (clk),
    .ce    (ce_high_a),
    .we    (write_a),
    .addr  (addr_high_a),
    .wdata (beat1[255:128]),
    .rdata (rdata_a3)
  );

  npe_sram_256x128 u_stage_b0 (
    .clk   (clk),
    .ce    (ce_low_b),
    .we    (write_b),
    .addr  (addr_low_b),
    .wdata (beat0[127:0]),
    .rdata (rdata_b0)
  );

  npe_sram_256x128 u_stage_b1 (
    .clk   (clk),
    .ce    (ce_low_b),
    .we    (write_b),
    .addr  (addr_low_b),
    .wdata (beat0[255:128]),
    .rdata (rdata_b1)
  );

  npe_sram_256x128 u_stage_b2 (
    .clk   (clk),
    .ce    (ce_high_b),
    .we    (write_b),
    .addr  (addr_high_b),
    .wdata (beat1[127:0]),
    .rdata (rdata_b2)
  );

  npe_sram_256x128 u_stage_b3 (
    .clk   (clk),
    .ce    (ce_high_b),
    .we    (write_b),
    .addr  (addr_high_b),
    .wdata (beat1[255:128]),
    .rdata (rdata_b3)
  );

  // hold the started node for its second read
  logic read0_gclk;

  npe_clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (read0_gclk)
  );

  always_ff @(posedge read0_gclk) begin
    read0_group <= start_group;
    if (start_group) begin
      read0_slot <= read_slot_b;
      read0_walk <= head_walk_b;
      read0_place <= head_place_b;
    end
    else begin
      read0_slot <= read_slot_a;
      read0_walk <= head_walk_a;
      read0_place <= head_place_a;
    end
  end

  logic read1_gclk;

  npe_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read0_valid),
    .test_enable (test_enable),
    .gclk        (read1_gclk)
  );

  always_ff @(posedge read1_gclk) begin
    read1_group <= read0_group;
    read1_walk <= read0_walk;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
    end
    else begin
      read0_valid <= start;
      read1_valid <= read0_valid;
    end
  end

  // Form the beat address by concatenation, since B is a power of two and place is below B
  logic [BLOCK_W-1:0] block;
  logic [8:0]         node_high;
  logic [13:0]        beat0_addr;

  assign block = walk_block[read0_walk];

  always_comb begin
    case (cfg.block_size)
      BLOCK_16: node_high = {3'b000, block};
      BLOCK_32: node_high = {2'b00, block, read0_place[4]};
      default:  node_high = {1'b0, block, read0_place[5:4]};
    endcase
  end

  assign beat0_addr = {cfg.window_base + node_high, read0_place[3:0], 1'b0};

  // drive the port from registers
  logic smem_gclk;

  npe_clock_gate u_smem_gate (
    .clk         (clk),
    .enable      (read0_valid || read1_valid || rst),
    .test_enable (test_enable),
    .gclk        (smem_gclk)
  );

  always_ff @(posedge smem_gclk) begin
    if (rst) begin
      smem_addr <= '0;
      smem_data <= '0;
    end
    else if (read0_valid) begin
      smem_addr <= beat0_addr;
      if (read0_group) begin
        smem_data <= {rdata_b1, rdata_b0};
      end
      else begin
        smem_data <= {rdata_a1, rdata_a0};
      end
    end
    else begin
      smem_addr <= {smem_addr[13:1], 1'b1};
      if (read1_group) begin
        smem_data <= {rdata_b3, rdata_b2};
      end
      else begin
        smem_data <= {rdata_a3, rdata_a2};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smem_valid <= 1'b0;
      drain_done_valid <= 1'b0;
    end
    else begin
      smem_valid <= read0_valid || read1_valid;
      drain_done_valid <= read1_valid;
    end
  end

  logic done_gclk;

  npe_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (read1_valid),
    .test_enable (test_enable),
    .gclk        (done_gclk)
  );

  always_ff @(posedge done_gclk) begin
    drain_done_walk <= read1_walk;
  end

  // check credits, port use and the address formula
  assert property (@(posedge clk) disable iff (rst !== 1'b0) 5'(credits) + 5'(credit_in) <= 5'd15);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> credits >= 4'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read0_valid && read1_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_a && busy_a) && !(write_b && busy_b));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_a && write_b));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read0_valid |-> 7'(read0_place) < block_nodes(cfg.block_size));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read0_valid |-> beat0_addr
    == 14'(32 * int'(cfg.window_base) + 2 * (int'(block) * int'(block_nodes(cfg.block_size)) + int'(read0_place))));

endmodule
