module decide #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                adv_out,

  input  logic [40*LANES-1:0] lane_total,
  input  logic                total_valid,
  input  logic                total_half,

  output logic                dec_valid,
  output logic [1:0]          dec_cand,
  output logic                dec_half
);

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  logic clk_held;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (adv_out),
    .test_enable(scan_en),
    .gated_clk  (clk_held)
  );

  // a missing fourth lane never wins
  logic [39:0] totals [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      totals[k] = (k < LANES) ? lane_total[40*k +: 40] : {40{1'b1}};
    end
  end

  // pairs, then the final compare, ties to the lower index
  logic        pair_valid;
  logic        pair_half;
  logic        pair_low_pick;
  logic        pair_high_pick;
  logic [39:0] pair_low_total;
  logic [39:0] pair_high_total;
  logic        high_wins;

  assign high_wins = pair_high_total < pair_low_total;

  always_ff @(posedge clk_held) begin
    if (!rst_q_n) begin
      pair_valid <= 1'b0;
      dec_valid  <= 1'b0;
    end else begin
      pair_valid <= total_valid;
      dec_valid  <= pair_valid;
    end

    pair_half       <= total_half;
    pair_low_pick   <= totals[1] < totals[0];
    pair_low_total  <= (totals[1] < totals[0]) ? totals[1] : totals[0];
    pair_high_pick  <= totals[3] < totals[2];
    pair_high_total <= (totals[3] < totals[2]) ? totals[3] : totals[2];

    dec_half <= pair_half;
    dec_cand <= high_wins ? {1'b1, pair_high_pick} : {1'b0, pair_low_pick};
  end

endmodule
