// Child-pointer decoder and frontier

module npe_decoder
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // intake
  input  logic                          desc_valid,
  output logic                          desc_ready,
  // the spare bits of the descriptor and the fields of the configuration
  // that belong to intake and fetch are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                   desc,
  input  config_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          cfg_restart,
  input  logic                          release_valid,
  input  logic [BLOCK_W-1:0]            release_block,
  output logic                          walks_idle,
  output logic                          blocks_pinned,
  output logic                          sweep_busy,
  output logic                          dcpl_valid,
  input  logic                          dcpl_ready,
  output logic [31:0]                   dcpl_data,

  // dedup
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [WALK_W-1:0]             req_walk,
  output logic [PLACE_W-1:0]            req_place,
  output logic [DEPTH_W-1:0]            req_depth,
  output logic [NODE_W-1:0]             req_addr,
  output logic                          walk_start_valid,
  output logic [WALK_W-1:0]             walk_start_walk,
  output logic                          res_ce,
  output logic [3:0]                    res_we,
  output logic [SET_W-1:0]              res_set,
  output logic [63:0]                   res_wdata,
  input  logic [255:0]                  res_rdata,
  input  logic                          dec_valid,
  output logic                          dec_ready,
  input  logic [WALK_W-1:0]             dec_walk,
  input  logic [DEPTH_W-1:0]            dec_depth,
  input  logic [NODE_W-1:0]             dec_base,
  input  logic [7:0]                    dec_mask,
  input  logic                          dec_error,
  input  logic                          err_valid,
  input  logic [WALK_W-1:0]             err_walk,
  input  logic                          retire_valid,
  input  logic [WALK_W-1:0]             retire_walk,

  // staging
  input  logic                          drain_done_valid,
  input  logic [WALK_W-1:0]             drain_done_walk,
  output logic [WALKS-1:0][BLOCK_W-1:0] walk_block
);

  logic [COUNT_W-1:0] block_nodes_count;

  assign block_nodes_count = block_nodes(cfg.block_size);

  // walk table
  logic                          start_valid;
  logic [WALK_W-1:0]             start_walk;
  logic [NODE_W-1:0]             start_root;
  logic [TAG_W-1:0]              start_tag;
  logic [DEPTH_W-1:0]            start_limit;
  logic [BLOCK_W-1:0]            start_block;
  logic                          end_valid;
  logic [WALK_W-1:0]             end_walk;
  logic                          header_valid;
  logic [WALKS-1:0]              header_walk;
  logic [COUNT_W-1:0]            header_pushed;
  logic                          header_read_error;
  logic                          header_range_error;
  logic                          pop_valid;
  logic [WALK_W-1:0]             pop_walk;
  logic [WALKS-1:0]              walk_active;
  logic [WALKS-1:0]              walk_done;
  logic [WALKS-1:0][NODE_W-1:0]  walk_root;
  logic [WALKS-1:0][TAG_W-1:0]   walk_tag;
  logic [WALKS-1:0][DEPTH_W-1:0] walk_limit;
  logic [WALKS-1:0]              walk_read_error;
  logic [WALKS-1:0]              walk_range_error;
  logic [WALKS-1:0][COUNT_W-1:0] walk_pushed;
  logic [WALKS-1:0][COUNT_W-1:0] walk_popped;

  npe_decoder_walks u_walks (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .block_nodes_count  (block_nodes_count),
    .start_valid        (start_valid),
    .start_walk         (start_walk),
    .start_root         (start_root),
    .start_tag          (start_tag),
    .start_limit        (start_limit),
    .start_block        (start_block),
    .end_valid          (end_valid),
    .end_walk           (end_walk),
    .header_valid       (header_valid),
    .header_walk        (header_walk),
    .header_pushed      (header_pushed),
    .header_read_error  (header_read_error),
    .header_range_error (header_range_error),
    .pop_valid          (pop_valid),
    .pop_walk           (pop_walk),
    .drain_done_valid   (drain_done_valid),
    .drain_done_walk    (drain_done_walk),
    .retire_valid       (retire_valid),
    .retire_walk        (retire_walk),
    .err_valid          (err_valid),
    .err_walk           (err_walk),
    .active             (walk_active),
    .done               (walk_done),
    .root               (walk_root),
    .tag                (walk_tag),
    .limit              (walk_limit),
    .block              (walk_block),
    .read_error         (walk_read_error),
    .range_error        (walk_range_error),
    .pushed             (walk_pushed),
    .popped             (walk_popped)
  );

  // pins and reverse pointers
  logic                             pin_valid;
  logic [BLOCK_W-1:0]               pin_block;
  logic                             pointer_clear_all;
  logic                             pointer_set_valid;
  logic [BLOCK_W-1:0]               pointer_set_block;
  logic [SET_W-1:0]                 pointer_set_set;
  logic [WAY_W-1:0]                 pointer_set_way;
  logic                             pointer_drop_valid;
  logic [BLOCK_W-1:0]               pointer_drop_block;
  logic [MAX_BLOCKS-1:0]            pin_zero;
  logic [MAX_BLOCKS-1:0]            pin_full;
  logic [MAX_BLOCKS-1:0]            pointer_valid;
  logic [MAX_BLOCKS-1:0][SET_W-1:0] pointer_set;
  logic [MAX_BLOCKS-1:0][WAY_W-1:0] pointer_way;

  npe_decoder_blocks u_blocks (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .release_valid      (release_valid),
    .release_block      (release_block),
    .pin_valid          (pin_valid),
    .pin_block          (pin_block),
    .pointer_clear_all  (pointer_clear_all),
    .pointer_set_valid  (pointer_set_valid),
    .pointer_set_block  (pointer_set_block),
    .pointer_set_set    (pointer_set_set),
    .pointer_set_way    (pointer_set_way),
    .pointer_drop_valid (pointer_drop_valid),
    .pointer_drop_block (pointer_drop_block),
    .pin_zero           (pin_zero),
    .pin_full           (pin_full),
    .pointer_valid      (pointer_valid),
    .pointer_set        (pointer_set),
    .pointer_way        (pointer_way)
  );

  // A completion taken but not yet counted already pins its block.
  assign blocks_pinned = (pin_zero != '1) || pin_valid;

  // walk start
  logic       root_ready;
  logic [3:0] buffer_room;
  logic       priority_ready;

  npe_decoder_walkstart u_walkstart (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_root          (desc.root),
    .desc_tag           (desc.tag),
    .desc_depth         (desc.depth),
    .window_blocks_m1   (cfg.window_blocks_m1),
    .reuse_enable       (cfg.reuse_enable),
    .block_nodes_count  (block_nodes_count),
    .cfg_restart        (cfg_restart),
    .walks_idle         (walks_idle),
    .sweep_busy         (sweep_busy),
    .dcpl_valid         (dcpl_valid),
    .dcpl_ready         (dcpl_ready),
    .dcpl_data          (dcpl_data),
    .res_ce             (res_ce),
    .res_we             (res_we),
    .res_set            (res_set),
    .res_wdata          (res_wdata),
    .res_rdata          (res_rdata),
    .walk_active        (walk_active),
    .walk_done          (walk_done),
    .walk_root          (walk_root),
    .walk_tag           (walk_tag),
    .walk_limit         (walk_limit),
    .walk_block         (walk_block),
    .walk_read_error    (walk_read_error),
    .walk_range_error   (walk_range_error),
    .walk_pushed        (walk_pushed),
    .walk_popped        (walk_popped),
    .pop_valid          (pop_valid),
    .start_valid        (start_valid),
    .start_walk         (start_walk),
    .start_root         (start_root),
    .start_tag          (start_tag),
    .start_limit        (start_limit),
    .start_block        (start_block),
    .end_valid          (end_valid),
    .end_walk           (end_walk),
    .root_ready         (root_ready),
    .pin_zero           (pin_zero),
    .pin_full           (pin_full),
    .pointer_valid      (pointer_valid),
    .pointer_set        (pointer_set),
    .pointer_way        (pointer_way),
    .pin_valid          (pin_valid),
    .pin_block          (pin_block),
    .pointer_clear_all  (pointer_clear_all),
    .pointer_set_valid  (pointer_set_valid),
    .pointer_set_block  (pointer_set_block),
    .pointer_set_set    (pointer_set_set),
    .pointer_set_way    (pointer_set_way),
    .pointer_drop_valid (pointer_drop_valid),
    .pointer_drop_block (pointer_drop_block)
  );

  assign walk_start_valid = start_valid;
  assign walk_start_walk = start_walk;

  // child generation
  logic                     push_valid;
  logic [7:0]               push_candidates;
  logic [7:0]               push_mask;
  logic [7:0][2:0]          push_prefix;
  logic [3:0]               push_count;
  logic [WALK_W-1:0]        push_walk;
  logic [DEPTH_W-1:0]       push_depth;
  logic [7:0][OFFSET_W-1:0] push_offset;
  logic [NODE_W-1:0]        push_base;
  logic                     push_base_first;
  logic                     push_priority;

  npe_decoder_children u_children (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .block_nodes_count  (block_nodes_count),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_walk           (dec_walk),
    .dec_depth          (dec_depth),
    .dec_base           (dec_base),
    .dec_mask           (dec_mask),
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
    .push_valid         (push_valid),
    .push_candidates    (push_candidates),
    .push_mask          (push_mask),
    .push_prefix        (push_prefix),
    .push_count         (push_count),
    .push_walk          (push_walk),
    .push_depth         (push_depth),
    .push_offset        (push_offset),
    .push_base          (push_base),
    .push_base_first    (push_base_first),
    .push_priority      (push_priority)
  );

  // frontier
  npe_decoder_frontier u_frontier (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .push_valid         (push_valid),
    .push_candidates    (push_candidates),
    .push_mask          (push_mask),
    .push_prefix        (push_prefix),
    .push_count         (push_count),
    .push_walk          (push_walk),
    .push_depth         (push_depth),
    .push_offset        (push_offset),
    .push_base          (push_base),
    .push_base_first    (push_base_first),
    .push_priority      (push_priority),
    .root_push          (start_valid),
    .root_walk          (start_walk),
    .root_ready         (root_ready),
    .buffer_room        (buffer_room),
    .priority_ready     (priority_ready),
    .walk_root          (walk_root),
    .walk_popped        (walk_popped),
    .pop_valid          (pop_valid),
    .pop_walk           (pop_walk),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_walk           (req_walk),
    .req_place          (req_place),
    .req_depth          (req_depth),
    .req_addr           (req_addr)
  );

endmodule
