// units as the top reads them, for the unit proofs
module lane_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv,
  input  logic         coef_we,
  input  logic [5:0]   coef_waddr,
  input  logic [63:0]  coef_wdata,
  input  logic         seq_valid,
  input  logic [5:0]   seq_n,
  input  logic [1:0]   seq_region,
  input  logic         seq_half,
  input  logic [42:0]  seq_params,
  input  logic [7:0]   seq_mvbits,
  input  logic [143:0] rate_sig,
  input  logic [27:0]  rate_last,
  input  logic [383:0] rate_gt1,
  input  logic [95:0]  rate_gt2,
  input  logic [95:0]  rate_csbf,
  input  logic         lvl_rd_en,
  input  logic [5:0]   lvl_rd_addr,
  output logic [63:0]  lvl_rdata,
  output logic         total_valid,
  output logic [39:0]  total,
  output logic         total_half
);

  lane u_core (
    .clk, .rst_n, .scan_en(1'b0), .adv, .coef_we, .coef_waddr, .coef_wdata, .seq_valid, .seq_n, .seq_region,
    .seq_half, .seq_params, .seq_mvbits, .rate_sig, .rate_last, .rate_gt1, .rate_gt2, .rate_csbf, .lvl_rd_en,
    .lvl_rd_addr, .lvl_rdata, .total_valid, .total, .total_half
  );

endmodule

// the decision reads the valid and half flags of lane 0 alone
module lane_view_upper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv,
  input  logic         coef_we,
  input  logic [5:0]   coef_waddr,
  input  logic [63:0]  coef_wdata,
  input  logic         seq_valid,
  input  logic [5:0]   seq_n,
  input  logic [1:0]   seq_region,
  input  logic         seq_half,
  input  logic [42:0]  seq_params,
  input  logic [7:0]   seq_mvbits,
  input  logic [143:0] rate_sig,
  input  logic [27:0]  rate_last,
  input  logic [383:0] rate_gt1,
  input  logic [95:0]  rate_gt2,
  input  logic [95:0]  rate_csbf,
  input  logic         lvl_rd_en,
  input  logic [5:0]   lvl_rd_addr,
  output logic [63:0]  lvl_rdata,
  output logic [39:0]  total
);

  lane u_core (
    .clk, .rst_n, .scan_en(1'b0), .adv, .coef_we, .coef_waddr, .coef_wdata, .seq_valid, .seq_n, .seq_region,
    .seq_half, .seq_params, .seq_mvbits, .rate_sig, .rate_last, .rate_gt1, .rate_gt2, .rate_csbf, .lvl_rd_en,
    .lvl_rd_addr, .lvl_rdata, .total_valid(), .total, .total_half()
  );

endmodule

// the decision takes the half flag of lane 0 only beside its valid bit
module lane_view_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv,
  input  logic         coef_we,
  input  logic [5:0]   coef_waddr,
  input  logic [63:0]  coef_wdata,
  input  logic         seq_valid,
  input  logic [5:0]   seq_n,
  input  logic [1:0]   seq_region,
  input  logic         seq_half,
  input  logic [42:0]  seq_params,
  input  logic [7:0]   seq_mvbits,
  input  logic [143:0] rate_sig,
  input  logic [27:0]  rate_last,
  input  logic [383:0] rate_gt1,
  input  logic [95:0]  rate_gt2,
  input  logic [95:0]  rate_csbf,
  input  logic         lvl_rd_en,
  input  logic [5:0]   lvl_rd_addr,
  output logic [63:0]  lvl_rdata,
  output logic         total_valid,
  output logic [39:0]  total,
  output logic         valid_half
);

  logic total_half;

  lane u_core (
    .clk, .rst_n, .scan_en(1'b0), .adv, .coef_we, .coef_waddr, .coef_wdata, .seq_valid, .seq_n, .seq_region,
    .seq_half, .seq_params, .seq_mvbits, .rate_sig, .rate_last, .rate_gt1, .rate_gt2, .rate_csbf, .lvl_rd_en,
    .lvl_rd_addr, .lvl_rdata, .total_valid, .total, .total_half
  );

  assign valid_half = total_valid && total_half;

endmodule

// the table builder keeps bits 0 to 6 of each byte of a snapshot word
module snap_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_valid,
  input  logic [63:0] ctx_data,
  input  logic [2:0]  ctx_slot,
  input  logic        ctx_first,
  input  logic        ctx_last,
  output logic        ctx_ready,
  input  logic        snap_rd_en,
  input  logic [2:0]  snap_rd_slot,
  input  logic [3:0]  snap_rd_word,
  output logic        snap_rd_valid,
  output logic [55:0] snap_rd_bytes,
  output logic [7:0]  snap_slot_valid,
  input  logic        snap_lock,
  input  logic [2:0]  snap_lock_slot
);

  logic [63:0] snap_rd_data;

  snap_store u_core (
    .clk, .rst_n, .scan_en(1'b0), .ctx_valid, .ctx_data, .ctx_slot, .ctx_first, .ctx_last, .ctx_ready,
    .snap_rd_en, .snap_rd_slot, .snap_rd_word, .snap_rd_valid, .snap_rd_data, .snap_slot_valid, .snap_lock,
    .snap_lock_slot
  );

  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign snap_rd_bytes[7*i +: 7] = snap_rd_data[8*i +: 7];
  end

endmodule

`ifndef CLARY_FDU_LANES
`define CLARY_FDU_LANES 3
`endif

// the transform at the level's lane count, every output read at the top, out of scan
module xform_view #(
  parameter int LANES = `CLARY_FDU_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv_xform,
  input  logic         row_valid,
  input  logic [87:0]  row_data,
  input  logic         row_last,
  output logic         row_take,
  input  logic [2:0]   desc_slot,
  input  logic [42:0]  desc_params,
  input  logic [8*LANES-1:0] desc_mvbits,
  input  logic         region_free,
  output logic [LANES-1:0] coef_we,
  output logic [5:0]   coef_waddr,
  output logic [63:0]  coef_wdata,
  output logic         blk_push,
  output logic [1:0]   blk_region,
  output logic [2:0]   blk_slot,
  output logic [42:0]  blk_params,
  output logic [8*LANES-1:0] blk_mvbits
);

  xform #(.LANES(LANES)) u_core (
    .clk, .rst_n, .scan_en(1'b0), .adv_xform, .row_valid, .row_data, .row_last, .row_take, .desc_slot,
    .desc_params, .desc_mvbits, .region_free, .coef_we, .coef_waddr, .coef_wdata, .blk_push, .blk_region,
    .blk_slot, .blk_params, .blk_mvbits
  );

endmodule

// the transform as the coefficient memories take it, address and data only beside a write,
// with the staging counts that the unit proof holds
module xform_view_written #(
  parameter int LANES = `CLARY_FDU_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv_xform,
  input  logic         row_valid,
  input  logic [87:0]  row_data,
  input  logic         row_last,
  output logic         row_take,
  input  logic [2:0]   desc_slot,
  input  logic [42:0]  desc_params,
  input  logic [8*LANES-1:0] desc_mvbits,
  input  logic         region_free,
  output logic [LANES-1:0] coef_we,
  output logic [5:0]   coef_waddr,
  output logic [63:0]  coef_wdata,
  output logic         blk_push,
  output logic [1:0]   blk_region,
  output logic [2:0]   blk_slot,
  output logic [42:0]  blk_params,
  output logic [8*LANES-1:0] blk_mvbits
);

  logic [5:0]  write_addr;
  logic [63:0] write_data;

  xform #(.LANES(LANES)) u_core (
    .clk, .rst_n, .scan_en(1'b0), .adv_xform, .row_valid, .row_data, .row_last, .row_take, .desc_slot,
    .desc_params, .desc_mvbits, .region_free, .coef_we, .coef_waddr(write_addr), .coef_wdata(write_data),
    .blk_push, .blk_region, .blk_slot, .blk_params, .blk_mvbits
  );

  assign coef_waddr = (coef_we != '0) ? write_addr : '0;
  assign coef_wdata = (coef_we != '0) ? write_data : '0;

  // staged words and columns in flight never pass the eight words of the staging pairs
  (* keep *) logic room_kept;
  (* keep *) logic count_kept;
  (* keep *) logic pair_three_idle;

  assign room_kept = 5'(u_core.stage_count) + ((u_core.a_valid && !u_core.a_row) ? 5'd2 : 5'd0)
                   + ((u_core.m_valid && !u_core.m_row) ? 5'd2 : 5'd0)
                   + ((u_core.b_valid && !u_core.b_row) ? 5'd2 : 5'd0) <= 5'd8;
  assign count_kept = u_core.read_half == u_core.stage_count[0]
                   && u_core.write_pair - u_core.read_pair == 2'((5'(u_core.stage_count) + 5'(u_core.read_half)) >> 1);
  assign pair_three_idle = !(u_core.stage_write && u_core.write_pair == 2'd3);

endmodule
