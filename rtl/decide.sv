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

  // pairwise compares, then a select, ties to the lower index
  logic       pair_valid;
  logic       pair_half;
  logic       less_10;
  logic       less_32;
  logic [1:0] less_high [2];
  logic       high_wins;

  assign high_wins = less_high[less_32][less_10];

  always_ff @(posedge clk_held) begin
    if (!rst_q_n) begin
      pair_valid <= 1'b0;
      dec_valid  <= 1'b0;
    end else begin
      pair_valid <= total_valid;
      dec_valid  <= pair_valid;
    end

    pair_half    <= total_half;
    less_10      <= totals[1] < totals[0];
    less_32      <= totals[3] < totals[2];
    less_high[0] <= {totals[2] < totals[1], totals[2] < totals[0]};
    less_high[1] <= {totals[3] < totals[1], totals[3] < totals[0]};

    dec_half <= pair_half;
    dec_cand <= high_wins ? {1'b1, less_32} : {1'b0, less_10};
  end

endmodule
