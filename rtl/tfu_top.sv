// ============================================================================
// tfu_top.sv  Lilypad-TFU top level with four slices
// ============================================================================

module tfu_top (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [191:0] hit_data,

  output logic         bvh_out_valid,
  output logic [575:0] bvh_out_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [47:0]  l2_req_addr,
  output logic [5:0]   l2_req_id,
  input  logic         l2_fill_valid,
  input  logic [5:0]   l2_fill_id,
  input  logic [511:0] l2_fill_data,

  input  logic         bvh_in_valid,
  input  logic [575:0] bvh_in_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [95:0]  ret_data,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic slice_rst_n;
  logic core_rst;
  logic reg_rst;
  logic reg_rst_core;

  tfu_top_reset u_reset (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .slice_rst_n  (slice_rst_n),
    .core_rst     (core_rst),
    .reg_rst      (reg_rst),
    .reg_rst_core (reg_rst_core)
  );

  // Assertions rest while a reset pin or its synchronized reset is asserted,
  // because a random start state holds until the reset reaches the logic.
  logic core_check_off;
  logic reg_check_off;

  assign core_check_off = !core_rst_n || core_rst;
  assign reg_check_off  = !reg_rst_n || reg_rst_core;

  // Scan chains are stitched in layout.
  assign scan_out = 9'd0;

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic         request;
  logic         request_write;
  logic [9:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_rdata;
  logic         access_start;
  logic         access_write;
  logic [9:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         engine_idle;
  logic         hit_accepted;
  logic         result_returned;
  logic         request_accepted;
  logic         fill_dropped;
  logic         intake_open;
  logic [7:0]   lod_bias;
  logic         intake_empty;
  logic         clear_request;
  logic         clear_complete;
  logic         ram_request;
  logic         ram_request_next;
  logic         ram_write;
  logic [7:0]   ram_index;
  logic [127:0] ram_write_data;
  logic [127:0] descriptor;

  tfu_top_reg_port u_reg_port (
    .clk               (reg_clk),
    .rst               (reg_rst),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  tfu_top_reg_bridge u_reg_bridge (
    .clk               (core_clk),
    .reg_rst           (reg_rst_core),
    .core_rst          (core_rst),
    .check_off         (reg_check_off),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .engine_idle       (engine_idle)
  );

  tfu_top_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .check_off        (core_check_off),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .engine_idle      (engine_idle),
    .hit_event        (hit_accepted),
    .result_event     (result_returned),
    .request_event    (request_accepted),
    .drop_event       (fill_dropped),
    .intake_open      (intake_open),
    .lod_bias         (lod_bias),
    .intake_empty     (intake_empty),
    .clear_request    (clear_request),
    .clear_complete   (clear_complete),
    .ram_request      (ram_request),
    .ram_request_next (ram_request_next),
    .ram_write        (ram_write),
    .ram_index        (ram_index),
    .ram_write_data   (ram_write_data),
    .descriptor       (descriptor)
  );

  // ==========================================================================
  // Intake and distribution
  // ==========================================================================

  logic         slice_available;
  logic         slice_available_next;
  logic [1:0]   slice_choice;
  logic         reserve;
  logic         word_valid;
  logic [1:0]   word_slice;
  logic [255:0] word_data;
  logic [3:0]   dist_valid;
  logic         dist_clear;
  logic [255:0] dist_data;
  logic [3:0]   dist_credit;
  logic [3:0]   dist_clear_done;

  tfu_top_intake u_intake (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .check_off            (core_check_off),
    .scan_en              (scan_en),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .hit_data             (hit_data),
    .intake_open          (intake_open),
    .lod_bias             (lod_bias),
    .hit_accepted         (hit_accepted),
    .intake_empty         (intake_empty),
    .ram_request          (ram_request),
    .ram_request_next     (ram_request_next),
    .ram_write            (ram_write),
    .ram_index            (ram_index),
    .ram_write_data       (ram_write_data),
    .descriptor           (descriptor),
    .slice_available      (slice_available),
    .slice_available_next (slice_available_next),
    .slice_choice         (slice_choice),
    .reserve              (reserve),
    .word_valid           (word_valid),
    .word_slice           (word_slice),
    .word_data            (word_data)
  );

  tfu_top_dist u_dist (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .check_off            (core_check_off),
    .scan_en              (scan_en),
    .slice_available      (slice_available),
    .slice_available_next (slice_available_next),
    .slice_choice         (slice_choice),
    .reserve              (reserve),
    .word_valid           (word_valid),
    .word_slice           (word_slice),
    .word_data            (word_data),
    .clear_request        (clear_request),
    .clear_complete       (clear_complete),
    .dist_valid           (dist_valid),
    .dist_clear           (dist_clear),
    .dist_data            (dist_data),
    .dist_credit          (dist_credit),
    .dist_clear_done      (dist_clear_done)
  );

  // ==========================================================================
  // Misses, staging and fills
  // ==========================================================================

  logic [3:0]       miss_valid;
  logic [3:0][47:0] miss_addr;
  logic [3:0]       miss_credit;
  logic             alloc_ready;
  logic [5:0]       alloc_slot;
  logic             allocate;
  logic [1:0]       allocate_slice;
  logic             fill_check;
  logic [5:0]       fill_slot;
  logic             fill_outstanding;
  logic [3:0]       forward_ready;
  logic [3:0][5:0]  head_slot;
  logic [3:0]       forward_pop;
  logic [5:0]       forward_slot;
  logic [3:0]       fill_valid;
  logic [511:0]     fill_data;
  logic [3:0]       fill_credit;

  tfu_top_miss u_miss (
    .clk              (core_clk),
    .rst              (core_rst),
    .check_off        (core_check_off),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .miss_credit      (miss_credit),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .allocate         (allocate),
    .allocate_slice   (allocate_slice),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .request_accepted (request_accepted)
  );

  tfu_top_slots u_slots (
    .clk              (core_clk),
    .rst              (core_rst),
    .check_off        (core_check_off),
    .allocate         (allocate),
    .allocate_slice   (allocate_slice),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .request_accepted (request_accepted),
    .request_slot     (l2_req_id),
    .fill_check       (fill_check),
    .fill_slot        (fill_slot),
    .fill_outstanding (fill_outstanding),
    .forward_ready    (forward_ready),
    .head_slot        (head_slot),
    .forward_pop      (forward_pop),
    .forward_slot     (forward_slot)
  );

  tfu_top_fill u_fill (
    .clk              (core_clk),
    .rst              (core_rst),
    .check_off        (core_check_off),
    .scan_en          (scan_en),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .fill_check       (fill_check),
    .fill_slot        (fill_slot),
    .fill_outstanding (fill_outstanding),
    .fill_dropped     (fill_dropped),
    .forward_ready    (forward_ready),
    .head_slot        (head_slot),
    .forward_pop      (forward_pop),
    .forward_slot     (forward_slot),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit)
  );

  // ==========================================================================
  // Return
  // ==========================================================================

  logic [3:0]       tex_valid;
  logic [3:0][95:0] tex_data;
  logic [3:0]       tex_credit;

  tfu_top_return u_return (
    .clk             (core_clk),
    .rst             (core_rst),
    .check_off       (core_check_off),
    .scan_en         (scan_en),
    .tex_valid       (tex_valid),
    .tex_data        (tex_data),
    .tex_credit      (tex_credit),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .result_returned (result_returned)
  );

  // ==========================================================================
  // BVH pass-through
  // ==========================================================================

  tfu_top_bvh u_bvh (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .bvh_in_valid  (bvh_in_valid),
    .bvh_in_data   (bvh_in_data),
    .bvh_out_valid (bvh_out_valid),
    .bvh_out_data  (bvh_out_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Chains 0 to 7 of the top pass through chain k of every slice before the
  // top's own core_clk flops, in the order slice 0, 1, 3, 2, which keeps the
  // links between the slices' scan pins on the spine edges short. The top's
  // own part of each chain is stitched in layout behind slice 2.
  logic [3:0][7:0] slice_scan_out;

  // Slice 0, north-west
  tfu_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (slice_scan_out[0]),
    .dist_valid      (dist_valid[0]),
    .dist_clear      (dist_clear),
    .dist_data       (dist_data),
    .dist_credit     (dist_credit[0]),
    .dist_clear_done (dist_clear_done[0]),
    .miss_valid      (miss_valid[0]),
    .miss_addr       (miss_addr[0]),
    .miss_credit     (miss_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[0]),
    .tex_valid       (tex_valid[0]),
    .tex_data        (tex_data[0]),
    .tex_credit      (tex_credit[0])
  );

  // Slice 1, north-east
  tfu_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[0]),
    .scan_out        (slice_scan_out[1]),
    .dist_valid      (dist_valid[1]),
    .dist_clear      (dist_clear),
    .dist_data       (dist_data),
    .dist_credit     (dist_credit[1]),
    .dist_clear_done (dist_clear_done[1]),
    .miss_valid      (miss_valid[1]),
    .miss_addr       (miss_addr[1]),
    .miss_credit     (miss_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[1]),
    .tex_valid       (tex_valid[1]),
    .tex_data        (tex_data[1]),
    .tex_credit      (tex_credit[1])
  );

  // Slice 2, south-west
  tfu_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[3]),
    .scan_out        (slice_scan_out[2]),
    .dist_valid      (dist_valid[2]),
    .dist_clear      (dist_clear),
    .dist_data       (dist_data),
    .dist_credit     (dist_credit[2]),
    .dist_clear_done (dist_clear_done[2]),
    .miss_valid      (miss_valid[2]),
    .miss_addr       (miss_addr[2]),
    .miss_credit     (miss_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[2]),
    .tex_valid       (tex_valid[2]),
    .tex_data        (tex_data[2]),
    .tex_credit      (tex_credit[2])
  );

  // Slice 3, south-east
  tfu_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_out[1]),
    .scan_out        (slice_scan_out[3]),
    .dist_valid      (dist_valid[3]),
    .dist_clear      (dist_clear),
    .dist_data       (dist_data),
    .dist_credit     (dist_credit[3]),
    .dist_clear_done (dist_clear_done[3]),
    .miss_valid      (miss_valid[3]),
    .miss_addr       (miss_addr[3]),
    .miss_credit     (miss_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[3]),
    .tex_valid       (tex_valid[3]),
    .tex_data        (tex_data[3]),
    .tex_credit      (tex_credit[3])
  );

endmodule
