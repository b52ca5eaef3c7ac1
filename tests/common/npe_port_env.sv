// Port models for the own checks

`timescale 1ns / 1ps

module npe_port_env (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,
  output logic         dsc_release_valid,
  output logic [5:0]   dsc_release_block,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data,
  input  logic         smem_valid,
  output logic         smem_credit,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // set by the testbench
  int read_delay = 20;
  int fanout = 1;

  // counts for the testbench
  int accepted = 0;
  int completed = 0;
  int completed_ok = 0;
  int reads = 0;
  int beats = 0;
  logic [15:0] next_tag = 16'h0100;

  logic [127:0] packets[$];
  logic [5:0] releases[$];
  int credits_owed = 0;

  typedef struct {
    logic [33:0] node;
    logic [5:0]  id;
    longint      due;
  } read_t;

  read_t pending[$];
  longint fab_cycle = 0;
  int beat_index = 0;

  // build packets

  function automatic logic [15:0] take_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic void send_config(int blocks, int size_code, int depth_limit, bit reuse);
    logic [127:0] packet;
    packet = '0;
    packet[127:124] = 4'h2;
    packet[49:34] = take_tag();
    packet[8:0] = 9'd0;
    packet[14:9] = 6'(blocks - 1);
    packet[16:15] = 2'(size_code);
    packet[19:17] = 3'(depth_limit);
    packet[20] = 1'b1;
    packet[21] = reuse;
    packets.push_back(packet);
  endfunction

  function automatic void send_descriptor(logic [33:0] root, int depth);
    logic [127:0] packet;
    packet = '0;
    packet[127:124] = 4'h1;
    packet[49:34] = take_tag();
    packet[52:50] = 3'(depth);
    packet[33:0] = root;
    packets.push_back(packet);
  endfunction

  // One child sits at node + 1, two children at node + 8 and node + 9.
  function automatic logic [255:0] node_beat(logic [33:0] node, int beat);
    logic [255:0] data;
    data = {8{node[31:0] ^ (32'h5A5A_0000 + 32'(beat))}};
    if (beat == 0) begin
      if (fanout == 1) begin
        data[33:0] = node + 34'd1;
        data[41:34] = 8'h01 << node[2:0];
      end
      else begin
        data[33:0] = node + 34'd8;
        data[41:34] = 8'h03;
      end
    end
    return data;
  endfunction

  // SM side: descriptors, completions and releases

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      packets.delete();
      releases.delete();
      dsc_valid <= 1'b0;
      dsc_data <= '0;
      dsc_release_valid <= 1'b0;
      dsc_release_block <= '0;
      cpl_ready <= 1'b0;
    end
    else begin
      cpl_ready <= 1'b1;
      if (dsc_valid && dsc_ready) begin
        accepted++;
        void'(packets.pop_front());
      end
      if (packets.size() > 0) begin
        dsc_valid <= 1'b1;
        dsc_data <= packets[0];
      end
      else begin
        dsc_valid <= 1'b0;
      end
      if (cpl_valid === 1'b1 && cpl_ready) begin
        completed++;
        if (cpl_data[31:29] == 3'd0) begin
          completed_ok++;
          releases.push_back(cpl_data[21:16]);
        end
      end
      dsc_release_valid <= releases.size() > 0;
      dsc_release_block <= releases.size() > 0 ? releases[0] : 6'd0;
      if (releases.size() > 0) begin
        void'(releases.pop_front());
      end
    end
  end

  // shared memory: one credit back for every beat, one a cycle

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      credits_owed = 0;
      smem_credit <= 1'b0;
    end
    else begin
      if (smem_valid === 1'b1) begin
        credits_owed++;
        beats++;
      end
      smem_credit <= credits_owed > 0;
      if (credits_owed > 0) begin
        credits_owed--;
      end
    end
  end

  // L2: accept every AR, return both beats after a fixed delay

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (fab_rst_n !== 1'b1) begin
      pending.delete();
      beat_index = 0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rid <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
    end
    else begin
      axi_arready <= 1'b1;
      if (axi_arvalid === 1'b1 && axi_arready) begin
        pending.push_back('{node: axi_araddr[39:6], id: axi_arid, due: fab_cycle + read_delay});
        reads++;
      end
      if (axi_rvalid && axi_rready) begin
        if (beat_index == 1) begin
          void'(pending.pop_front());
          beat_index = 0;
        end
        else begin
          beat_index = 1;
        end
      end
      if (pending.size() > 0 && pending[0].due <= fab_cycle) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= node_beat(pending[0].node, beat_index);
        axi_rid <= pending[0].id;
        axi_rresp <= 2'b00;
        axi_rlast <= beat_index == 1;
      end
      else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

endmodule
