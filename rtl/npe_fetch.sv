// Fetch unit

module npe_fetch
  import npe_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               fab_clk,
  input  logic               fab_rst,
  input  logic               test_enable,

  input  logic [3:0]         cfg_arcache,
  input  logic [2:0]         cfg_arprot,

  // requests from dedup
  input  logic               fq_valid,
  output logic               fq_ready,
  input  logic [ID_W-1:0]    fq_id,
  input  logic [NODE_W-1:0]  fq_addr,

  // return beats to dedup
  output logic               ret_valid,
  input  logic               ret_ready,
  output logic [ID_W-1:0]    ret_id,
  output logic [1:0]         ret_resp,
  output logic               ret_last,
  output logic [255:0]       ret_data,
  output logic               fab_lost,

  // AXI4 read master
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [39:0]        axi_araddr,
  output logic [5:0]         axi_arid,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,
  output logic [3:0]         axi_arcache,
  output logic [2:0]         axi_arprot,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [255:0]       axi_rdata,
  input  logic [5:0]         axi_rid,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast
);

  localparam int REQUEST_W = 47;
  localparam int RETURN_W = 265;
  localparam int FIFO_DEPTH = 8;

  // core domain
  logic                 fabric_reset_in_core;
  logic                 fabric_reset_in_core_last;
  logic                 core_reset_echo;
  logic                 core_request;
  logic                 fabric_request_in_core;
  logic                 core_clear;
  logic                 request_w_ready;
  logic                 return_r_valid;
  logic [RETURN_W-1:0]  return_r_data;

  // fabric domain
  logic                 core_reset_in_fabric;
  logic                 fabric_reset_echo;
  logic                 fabric_request;
  logic                 core_request_in_fabric;
  logic                 fabric_clear;
  logic                 request_r_valid;
  logic                 request_r_ready;
  logic [REQUEST_W-1:0] request_r_data;
  logic                 return_w_valid;
  logic                 return_w_ready;
  logic [RETURN_W-1:0]  return_w_data;

  // Cross each reset into the other domain
  // These synchronizers carry the resets themselves, so no reset clears them.
  npe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fab_rst),
    .q   (fabric_reset_in_core)
  );

  npe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_reset_in_fabric)
  );

  // Rebuild the other side's request from the two reset crossings instead of
  // crossing its OR gate, so that every synchronizer samples a single flop.
  npe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_echo (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_reset_in_fabric),
    .q   (core_reset_echo)
  );

  npe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_echo (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (fabric_reset_in_core),
    .q   (fabric_reset_echo)
  );

  // Freeze and clear the core side
  assign core_request = core_rst || fabric_reset_in_core;
  assign fabric_request_in_core = fabric_reset_in_core || core_reset_echo;
  assign core_clear = core_request && fabric_request_in_core;

  // Freeze and clear the fabric side
  assign fabric_request = fab_rst || core_reset_in_fabric;
  assign core_request_in_fabric = core_reset_in_fabric || fabric_reset_echo;
  assign fabric_clear = fabric_request && core_request_in_fabric;

  // Report a fabric reset to dedup
  always_ff @(posedge core_clk) begin
    fabric_reset_in_core_last <= fabric_reset_in_core;
  end

  assign fab_lost = fabric_reset_in_core && !fabric_reset_in_core_last;

  // Send requests to the fabric
  assign fq_ready = request_w_ready && !core_request;

  npe_async_fifo #(
    .WIDTH (REQUEST_W),
    .DEPTH (FIFO_DEPTH)
  ) u_request_fifo (
    .test_enable (test_enable),
    .wclk        (core_clk),
    .wrst        (core_clear),
    .w_valid     (fq_valid && !core_request),
    .w_ready     (request_w_ready),
    .w_data      ({cfg_arprot, cfg_arcache, fq_id, fq_addr}),
    .rclk        (fab_clk),
    .rrst        (fabric_clear),
    .r_valid     (request_r_valid),
    .r_ready     (request_r_ready),
    .r_data      (request_r_data)
  );

  // Return beats to the core
  npe_async_fifo #(
    .WIDTH (RETURN_W),
    .DEPTH (FIFO_DEPTH)
  ) u_return_fifo (
    .test_enable (test_enable),
    .wclk        (fab_clk),
    .wrst        (fabric_clear),
    .w_valid     (return_w_valid),
    .w_ready     (return_w_ready),
    .w_data      (return_w_data),
    .rclk        (core_clk),
    .rrst        (core_clear),
    .r_valid     (return_r_valid),
    .r_ready     (ret_ready && !core_request),
    .r_data      (return_r_data)
  );

  assign ret_valid = return_r_valid && !core_request;
  assign ret_data = return_r_data[264:9];
  assign ret_id = return_r_data[8:3];
  assign ret_resp = return_r_data[2:1];
  assign ret_last = return_r_data[0];

  // Drive the AXI read channels
  npe_fetch_master u_master (
    .clk         (fab_clk),
    .rst         (fab_rst),
    .test_enable (test_enable),
    .freeze      (fabric_request),
    .core_reset  (core_reset_in_fabric),
    .req_valid   (request_r_valid),
    .req_ready   (request_r_ready),
    .req_data    (request_r_data),
    .ret_valid   (return_w_valid),
    .ret_ready   (return_w_ready),
    .ret_data    (return_w_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // Check the core side
  assert property (@(posedge core_clk) fab_lost |=> !fab_lost);
  assert property (@(posedge core_clk) (fq_ready || ret_valid) |-> !core_request);

endmodule
