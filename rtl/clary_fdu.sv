`ifndef CLARY_FDU_LANES
`define CLARY_FDU_LANES 3
`endif

module clary_fdu #(
  parameter int LANES = `CLARY_FDU_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_valid,
  input  logic [87:0]  res_data,
  input  logic [7:0]   res_mvbits,
  input  logic [2:0]   res_slot,
  input  logic         res_first,
  input  logic         res_last,
  output logic         res_ready,

  input  logic         ctx_valid,
  input  logic [63:0]  ctx_data,
  input  logic [2:0]   ctx_slot,
  input  logic         ctx_first,
  input  logic         ctx_last,
  output logic         ctx_ready,

  output logic         lvl_valid,
  output logic [63:0]  lvl_data,
  output logic [1:0]   lvl_cand,
  output logic         lvl_last,
  input  logic         lvl_ready,

  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // hold enables
  logic             adv_xform;
  logic             adv_rate;
  logic [LANES-1:0] adv_lane;
  logic             adv_out;

  // parameter sets
  logic [343:0] param_sets;
  logic         sets_valid;

  // residual buffer to transform
  logic               row_valid;
  logic [87:0]        row_data;
  logic               row_last;
  logic               row_take;
  logic [2:0]         desc_slot;
  logic [42:0]        desc_params;
  logic [8*LANES-1:0] desc_mvbits;

  // coefficient writes and block descriptors
  logic [LANES-1:0]   coef_we;
  logic [5:0]         coef_waddr;
  logic [63:0]        coef_wdata;
  logic               blk_push;
  logic [1:0]         blk_region;
  logic [2:0]         blk_slot;
  logic [42:0]        blk_params;
  logic [8*LANES-1:0] blk_mvbits;
  logic               region_free;

  // snapshot reads
  logic        snap_rd_en;
  logic [2:0]  snap_rd_slot;
  logic [3:0]  snap_rd_word;
  logic        snap_rd_valid;
  logic [63:0] snap_rd_data;
  logic [7:0]  snap_slot_valid;
  logic        snap_lock;
  logic [2:0]  snap_lock_slot;

  // lane sequence and rate broadcast
  logic               seq_valid;
  logic [5:0]         seq_n;
  logic [1:0]         seq_region;
  logic               seq_half;
  logic [42:0]        seq_params;
  logic [8*LANES-1:0] seq_mvbits;
  logic [143:0]       rate_sig;
  logic [27:0]        rate_last;
  logic [383:0]       rate_gt1;
  logic [95:0]        rate_gt2;
  logic [95:0]        rate_csbf;

  // totals, decision and level reads
  logic [40*LANES-1:0] lane_total;
  logic [LANES-1:0]    lane_total_valid;
  logic [LANES-1:0]    lane_total_half;
  logic                dec_valid;
  logic [1:0]          dec_cand;
  logic                dec_half;
  logic                lvl_rd_en;
  logic [5:0]          lvl_rd_addr;
  logic [64*LANES-1:0] lvl_rdata;
  logic                lvl_done;

  // scan chains are stitched after placement
  assign scan_out = '0;

  res_in #(.LANES(LANES)) u_res_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adv_xform  (adv_xform),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_mvbits (res_mvbits),
    .res_slot   (res_slot),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .param_sets (param_sets),
    .sets_valid (sets_valid),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_last   (row_last),
    .row_take   (row_take),
    .desc_slot  (desc_slot),
    .desc_params(desc_params),
    .desc_mvbits(desc_mvbits)
  );

  xform #(.LANES(LANES)) u_xform (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adv_xform  (adv_xform),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_last   (row_last),
    .row_take   (row_take),
    .desc_slot  (desc_slot),
    .desc_params(desc_params),
    .desc_mvbits(desc_mvbits),
    .region_free(region_free),
    .coef_we    (coef_we),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .blk_push   (blk_push),
    .blk_region (blk_region),
    .blk_slot   (blk_slot),
    .blk_params (blk_params),
    .blk_mvbits (blk_mvbits)
  );

  snap_store u_snap_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctx_valid      (ctx_valid),
    .ctx_data       (ctx_data),
    .ctx_slot       (ctx_slot),
    .ctx_first      (ctx_first),
    .ctx_last       (ctx_last),
    .ctx_ready      (ctx_ready),
    .snap_rd_en     (snap_rd_en),
    .snap_rd_slot   (snap_rd_slot),
    .snap_rd_word   (snap_rd_word),
    .snap_rd_valid  (snap_rd_valid),
    .snap_rd_data   (snap_rd_data),
    .snap_slot_valid(snap_slot_valid),
    .snap_lock      (snap_lock),
    .snap_lock_slot (snap_lock_slot)
  );

  rate_prep #(.LANES(LANES)) u_rate_prep (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adv_rate       (adv_rate),
    .blk_push       (blk_push),
    .blk_region     (blk_region),
    .blk_slot       (blk_slot),
    .blk_params     (blk_params),
    .blk_mvbits     (blk_mvbits),
    .region_free    (region_free),
    .snap_rd_en     (snap_rd_en),
    .snap_rd_slot   (snap_rd_slot),
    .snap_rd_word   (snap_rd_word),
    .snap_rd_valid  (snap_rd_valid),
    .snap_rd_data   (snap_rd_data),
    .snap_slot_valid(snap_slot_valid),
    .snap_lock      (snap_lock),
    .snap_lock_slot (snap_lock_slot),
    .lvl_done       (lvl_done),
    .seq_valid      (seq_valid),
    .seq_n          (seq_n),
    .seq_region     (seq_region),
    .seq_half       (seq_half),
    .seq_params     (seq_params),
    .seq_mvbits     (seq_mvbits),
    .rate_sig       (rate_sig),
    .rate_last      (rate_last),
    .rate_gt1       (rate_gt1),
    .rate_gt2       (rate_gt2),
    .rate_csbf      (rate_csbf)
  );

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    lane u_core (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .adv        (adv_lane[k]),
      .coef_we    (coef_we[k]),
      .coef_waddr (coef_waddr),
      .coef_wdata (coef_wdata),
      .seq_valid  (seq_valid),
      .seq_n      (seq_n),
      .seq_region (seq_region),
      .seq_half   (seq_half),
      .seq_params (seq_params),
      .seq_mvbits (seq_mvbits[8*k +: 8]),
      .rate_sig   (rate_sig),
      .rate_last  (rate_last),
      .rate_gt1   (rate_gt1),
      .rate_gt2   (rate_gt2),
      .rate_csbf  (rate_csbf),
      .lvl_rd_en  (lvl_rd_en),
      .lvl_rd_addr(lvl_rd_addr),
      .lvl_rdata  (lvl_rdata[64*k +: 64]),
      .total_valid(lane_total_valid[k]),
      .total      (lane_total[40*k +: 40]),
      .total_half (lane_total_half[k])
    );
  end

  // a coefficient write must miss the region of every block that is complete but not yet started
  assert property (@(posedge clk) disable iff (!rst_n)
    !(coef_we != '0 && blk_push && coef_waddr[5:4] == blk_region))
    else $error("coefficient write into region %0d, which holds a block on its way to the queue",
                $sampled(coef_waddr[5:4]));

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(coef_we != '0 && u_rate_prep.queue_count > 2'((entry + 3 - u_rate_prep.queue_rd) % 3)
        && coef_waddr[5:4] == u_rate_prep.queue_region[entry]))
      else $error("coefficient write into region %0d, which holds a queued block", $sampled(coef_waddr[5:4]));
  end

  // the lanes run in lockstep, so lane 0 speaks for all
  decide #(.LANES(LANES)) u_decide (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adv_out    (adv_out),
    .lane_total (lane_total),
    .total_valid(lane_total_valid[0]),
    .total_half (lane_total_half[0]),
    .dec_valid  (dec_valid),
    .dec_cand   (dec_cand),
    .dec_half   (dec_half)
  );

  lvl_out #(.LANES(LANES)) u_lvl_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lvl_ready  (lvl_ready),
    .adv_xform  (adv_xform),
    .adv_rate   (adv_rate),
    .adv_lane   (adv_lane),
    .adv_out    (adv_out),
    .dec_valid  (dec_valid),
    .dec_cand   (dec_cand),
    .dec_half   (dec_half),
    .lvl_rd_en  (lvl_rd_en),
    .lvl_rd_addr(lvl_rd_addr),
    .lvl_rdata  (lvl_rdata),
    .lvl_done   (lvl_done),
    .lvl_valid  (lvl_valid),
    .lvl_data   (lvl_data),
    .lvl_cand   (lvl_cand),
    .lvl_last   (lvl_last)
  );

  ring u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .param_sets (param_sets),
    .sets_valid (sets_valid)
  );

  pass_through u_pass_through (
    .clk         (clk),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data)
  );

endmodule
