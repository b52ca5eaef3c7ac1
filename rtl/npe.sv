// Node prefetch engine

module npe
  import npe_pkg::*;
(
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // SM descriptor channel
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [127:0] dsc_data,
  input  logic         dsc_release_valid,
  input  logic [5:0]   dsc_release_block,

  // SM completion channel
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // shared-memory write port
  output logic         smem_valid,
  output logic [13:0]  smem_addr,
  output logic [255:0] smem_data,
  input  logic         smem_credit,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // reset synchronizers
  logic core_rst;
  logic fab_rst;

  npe_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .test_mode  (test_mode),
    .rst        (core_rst)
  );

  npe_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n_pin  (fab_rst_n),
    .test_mode  (test_mode),
    .rst        (fab_rst)
  );

  // intake to decoder
  logic                   desc_valid;
  logic                   desc_ready;
  descriptor_t            desc;
  config_t                cfg;
  logic                   cfg_restart;
  logic                   release_valid;
  logic [BLOCK_W-1:0]     release_block;
  logic                   walks_idle;
  logic                   blocks_pinned;
  logic                   sweep_busy;
  logic                   dcpl_valid;
  logic                   dcpl_ready;
  logic [31:0]            dcpl_data;

  // decoder and dedup
  logic                   req_valid;
  logic                   req_ready;
  logic [WALK_W-1:0]      req_walk;
  logic [PLACE_W-1:0]     req_place;
  logic [DEPTH_W-1:0]     req_depth;
  logic [NODE_W-1:0]      req_addr;
  logic                   walk_start_valid;
  logic [WALK_W-1:0]      walk_start_walk;
  logic                   res_ce;
  logic [3:0]             res_we;
  logic [SET_W-1:0]       res_set;
  logic [63:0]            res_wdata;
  logic [255:0]           res_rdata;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [WALK_W-1:0]      dec_walk;
  logic [DEPTH_W-1:0]     dec_depth;
  logic [NODE_W-1:0]      dec_base;
  logic [7:0]             dec_mask;
  logic                   dec_error;
  logic                   err_valid;
  logic [WALK_W-1:0]      err_walk;
  logic                   retire_valid;
  logic [WALK_W-1:0]      retire_walk;

  // dedup and fetch
  logic                   fq_valid;
  logic                   fq_ready;
  logic [ID_W-1:0]        fq_id;
  logic [NODE_W-1:0]      fq_addr;
  logic                   ret_valid;
  logic                   ret_ready;
  logic [ID_W-1:0]        ret_id;
  logic [1:0]             ret_resp;
  logic                   ret_last;
  logic [255:0]           ret_data;
  logic                   fab_lost;

  // dedup, decoder and staging
  logic                   stg_beat0_load;
  logic                   stg_beat1_load;
  logic                   stg_wr_valid;
  logic                   stg_wr_ready;
  logic [WALK_W-1:0]      stg_wr_walk;
  logic [PLACE_W-1:0]     stg_wr_place;
  logic                   drain_done_valid;
  logic [WALK_W-1:0]      drain_done_walk;
  logic [WALKS-1:0][BLOCK_W-1:0] walk_block;

  npe_intake u_intake (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_data          (dsc_data),
    .dsc_release_valid (dsc_release_valid),
    .dsc_release_block (dsc_release_block),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .cfg               (cfg),
    .cfg_restart       (cfg_restart),
    .release_valid     (release_valid),
    .release_block     (release_block),
    .walks_idle        (walks_idle),
    .blocks_pinned     (blocks_pinned),
    .sweep_busy        (sweep_busy),
    .dcpl_valid        (dcpl_valid),
    .dcpl_ready        (dcpl_ready),
    .dcpl_data         (dcpl_data)
  );

  npe_decoder u_decoder (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .cfg               (cfg),
    .cfg_restart       (cfg_restart),
    .release_valid     (release_valid),
    .release_block     (release_block),
    .walks_idle        (walks_idle),
    .blocks_pinned     (blocks_pinned),
    .sweep_busy        (sweep_busy),
    .dcpl_valid        (dcpl_valid),
    .dcpl_ready        (dcpl_ready),
    .dcpl_data         (dcpl_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_walk          (req_walk),
    .req_place         (req_place),
    .req_depth         (req_depth),
    .req_addr          (req_addr),
    .walk_start_valid  (walk_start_valid),
    .walk_start_walk   (walk_start_walk),
    .res_ce            (res_ce),
    .res_we            (res_we),
    .res_set           (res_set),
    .res_wdata         (res_wdata),
    .res_rdata         (res_rdata),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_walk          (dec_walk),
    .dec_depth         (dec_depth),
    .dec_base          (dec_base),
    .dec_mask          (dec_mask),
    .dec_error         (dec_error),
    .err_valid         (err_valid),
    .err_walk          (err_walk),
    .retire_valid      (retire_valid),
    .retire_walk       (retire_walk),
    .drain_done_valid  (drain_done_valid),
    .drain_done_walk   (drain_done_walk),
    .walk_block        (walk_block)
  );

  npe_dedup u_dedup (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_walk          (req_walk),
    .req_place         (req_place),
    .req_depth         (req_depth),
    .req_addr          (req_addr),
    .walk_start_valid  (walk_start_valid),
    .walk_start_walk   (walk_start_walk),
    .res_ce            (res_ce),
    .res_we            (res_we),
    .res_set           (res_set),
    .res_wdata         (res_wdata),
    .res_rdata         (res_rdata),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_walk          (dec_walk),
    .dec_depth         (dec_depth),
    .dec_base          (dec_base),
    .dec_mask          (dec_mask),
    .dec_error         (dec_error),
    .err_valid         (err_valid),
    .err_walk          (err_walk),
    .retire_valid      (retire_valid),
    .retire_walk       (retire_walk),
    .fq_valid          (fq_valid),
    .fq_ready          (fq_ready),
    .fq_id             (fq_id),
    .fq_addr           (fq_addr),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_id            (ret_id),
    .ret_resp          (ret_resp),
    .ret_last          (ret_last),
    .ret_data          (ret_data),
    .fab_lost          (fab_lost),
    .stg_beat0_load    (stg_beat0_load),
    .stg_beat1_load    (stg_beat1_load),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_ready      (stg_wr_ready),
    .stg_wr_walk       (stg_wr_walk),
    .stg_wr_place      (stg_wr_place),
    .drain_done_valid  (drain_done_valid)
  );

  npe_fetch u_fetch (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .fab_clk           (fab_clk),
    .fab_rst           (fab_rst),
    .test_enable       (scan_en),
    .cfg_arcache       (cfg.arcache),
    .cfg_arprot        (cfg.arprot),
    .fq_valid          (fq_valid),
    .fq_ready          (fq_ready),
    .fq_id             (fq_id),
    .fq_addr           (fq_addr),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_id            (ret_id),
    .ret_resp          (ret_resp),
    .ret_last          (ret_last),
    .ret_data          (ret_data),
    .fab_lost          (fab_lost),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  npe_staging u_staging (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .cfg               (cfg),
    .walk_block        (walk_block),
    .ret_data          (ret_data),
    .stg_beat0_load    (stg_beat0_load),
    .stg_beat1_load    (stg_beat1_load),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_ready      (stg_wr_ready),
    .stg_wr_walk       (stg_wr_walk),
    .stg_wr_place      (stg_wr_place),
    .smem_valid        (smem_valid),
    .smem_addr         (smem_addr),
    .smem_data         (smem_data),
    .smem_credit       (smem_credit),
    .drain_done_valid  (drain_done_valid),
    .drain_done_walk   (drain_done_walk)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

endmodule
