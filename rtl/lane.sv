module lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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

  localparam logic [31:0] POS_X = 32'b11111011100111100100100100010000;
  localparam logic [31:0] POS_Y = 32'b11101101101100011011000110000100;
  localparam logic [20:0] Q6_MAX = 21'd2097087;
  localparam logic [39:0] COST_MAX = {40{1'b1}};

  localparam logic [1:0] PICK_ZERO  = 2'd0;
  localparam logic [1:0] PICK_FLOOR = 2'd1;
  localparam logic [1:0] PICK_CEIL  = 2'd2;

  // length of coeff_abs_level_remaining for a fixed rice parameter
  function automatic logic [5:0] rem_length(input logic [14:0] r, input int k);
    logic [14:0] escape;
    logic [3:0]  e;
    if ((r >> k) < 15'd3) begin
      rem_length = 6'(r >> k) + 6'(k + 1);
    end else begin
      escape = r - 15'(2 << k);
      e = 4'd0;
      for (int i = 0; i < 15; i++) begin
        if (escape[i]) begin
          e = 4'(i);
        end
      end
      rem_length = {1'b0, e, 1'b0} + 6'(4 - k);
    end
  endfunction

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // held clocks
  logic clk_read;
  logic clk_quant;
  logic clk_dist;
  logic clk_rate;
  logic clk_pair;
  logic clk_gather;
  logic clk_loop;

  clock_gate u_gate_read (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  clock_gate u_gate_quant (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_quant)
  );

  clock_gate u_gate_dist (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_dist)
  );

  clock_gate u_gate_rate (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_rate)
  );

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_pair)
  );

  clock_gate u_gate_gather (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_gather)
  );

  clock_gate u_gate_loop (
    .clk        (clk),
    .enable     (adv),
    .test_enable(scan_en),
    .gated_clk  (clk_loop)
  );

  // read
  logic        a_valid;
  logic [5:0]  a_n;
  logic [1:0]  a_region;
  logic        a_half;
  logic [42:0] a_params;
  logic        m_valid;
  logic [5:0]  m_n;
  logic        c_valid;
  logic [5:0]  c_n;
  logic [63:0] c_word;
  logic [63:0] coef_rdata;
  logic [3:0]  a_word;

  logic [7:0]  mv_bits;
  logic [27:0] mv_step;
  logic [27:0] mv_cost;

  always_ff @(posedge clk_read) begin
    if (!rst_q_n) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= seq_valid;
      m_valid <= a_valid;
      c_valid <= m_valid;
    end
    a_n <= seq_n;
    m_n <= a_n;
    c_n <= m_n;
    c_word <= coef_rdata;

    if (seq_valid && seq_n == 6'd63) begin
      a_region <= seq_region;
      a_half   <= seq_half;
      a_params <= seq_params;
    end

    // mvbits times the bypass rate, one bit a cycle
    if (a_valid && a_n == 6'd63) begin
      mv_bits <= seq_mvbits;
      mv_step <= {8'd0, a_params[42:27], 4'd0};
      mv_cost <= 28'd0;
    end else begin
      mv_bits <= {1'b0, mv_bits[7:1]};
      mv_step <= {mv_step[26:0], 1'b0};
      if (mv_bits[0]) begin
        mv_cost <= mv_cost + mv_step;
      end
    end
  end

  // word 2x + yS holds rows 4yS to 4yS+3 of column x
  assign a_word = {a_n[5], POS_X[2*a_n[3:0] +: 2], a_n[4]};

  regfile_64x64 u_coef_mem (
    .clk    (clk),
    .rd_en  (a_valid && adv),
    .rd_addr({a_region, a_word}),
    .rd_data(coef_rdata),
    .wr_en  (coef_we),
    .wr_addr(coef_waddr),
    .wr_data(coef_wdata)
  );

  // the transform must not write the region of the block that this lane reads or is about to start
  assert property (@(posedge clk) disable iff (!rst_n)
    !(coef_we && ((a_valid && coef_waddr[5:4] == a_region) || (seq_valid && coef_waddr[5:4] == seq_region))))
    else $error("coefficient write into region %0d, which the lane still reads", $sampled(coef_waddr[5:4]));

  // quantise
  logic [15:0] c_coef;
  logic        d_valid;
  logic [5:0]  d_n;
  logic        d_neg;
  logic [15:0] d_abs;
  logic [15:0] d_scale;
  logic        e_valid;
  logic [5:0]  e_n;
  logic        e_neg;
  logic [31:0] e_prod;
  logic [4:0]  e_qshift;
  logic [31:0] e_shifted;
  logic        f_valid;
  logic [5:0]  f_n;
  logic        f_neg;
  logic [20:0] f_q6;
  logic [5:0]  f_offset;

  assign c_coef    = c_word[16*POS_Y[2*c_n[3:0] +: 2] +: 16];
  assign e_shifted = e_prod >> e_qshift;

  always_ff @(posedge clk_quant) begin
    if (!rst_q_n) begin
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
      e_valid <= d_valid;
      f_valid <= e_valid;
    end

    d_n   <= c_n;
    d_neg <= c_coef[15];
    d_abs <= c_coef[15] ? 16'd0 - c_coef : c_coef;
    if (c_valid && c_n == 6'd63) begin
      d_scale <= a_params[15:0];
    end

    e_n    <= d_n;
    e_neg  <= d_neg;
    e_prod <= d_abs * d_scale;
    if (d_valid && d_n == 6'd63) begin
      e_qshift <= a_params[20:16];
    end

    f_n   <= e_n;
    f_neg <= e_neg;
    f_q6  <= (e_shifted > {11'd0, Q6_MAX}) ? Q6_MAX : e_shifted[20:0];
    if (e_valid && e_n == 6'd63) begin
      f_offset <= a_params[26:21];
    end
  end

  // distortion
  logic [5:0]  f_frac;
  logic [6:0]  f_frac_up;
  logic        p_valid;
  logic [5:0]  p_n;
  logic        p_neg;
  logic [14:0] p_floor;
  logic        p_ceil_ok;
  logic        p_saturated;
  logic [19:0] p_square_high;
  logic [19:0] p_square_cross;
  logic [19:0] p_square_low;
  logic [11:0] p_dist_floor;
  logic [12:0] p_dist_ceil;

  assign f_frac    = f_q6[5:0];
  assign f_frac_up = 7'd64 - {1'b0, f_frac};

  always_ff @(posedge clk_dist) begin
    if (!rst_q_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= f_valid;
    end
    p_n            <= f_n;
    p_neg          <= f_neg;
    p_floor        <= f_q6[20:6];
    p_ceil_ok      <= f_frac >= f_offset;
    p_dist_floor   <= f_frac * f_frac;
    p_dist_ceil    <= 13'(f_frac_up * f_frac_up);

    // square of q6 in three parts, summed in the next stage
    p_saturated    <= f_q6[20];
    p_square_high  <= f_q6[19:10] * f_q6[19:10];
    p_square_cross <= f_q6[19:10] * f_q6[9:0];
    p_square_low   <= f_q6[9:0] * f_q6[9:0];
  end

  // remainder lengths
  logic        g_valid;
  logic [5:0]  g_n;
  logic        g_neg;
  logic [14:0] g_floor;
  logic        g_floor_ok;
  logic        g_ceil_ok;
  logic        g_floor_gt1;
  logic        g_floor_gt2;
  logic [4:0]  g_floor_gtk;
  logic [4:0]  g_ceil_gtk;
  logic [39:0] g_dist_zero;
  logic [11:0] g_dist_floor;
  logic [12:0] g_dist_ceil;
  logic [5:0]  g_rem [4][5];
  logic        g_block_init;
  logic        g_sub_init;
  logic        g_sub_zero;
  logic        g_sub_one;
  logic        g_sub_two;
  logic [1:0]  g_ctx_t [4];
  logic [1:0]  p_xp;
  logic [1:0]  p_yp;
  logic [22:0] bypass_one;
  logic [22:0] bypass_three;
  logic [22:0] bypass_five;
  logic [22:0] bypass_seven;
  logic [22:0] g_bypass [8];
  logic [22:0] bypass_unit;

  assign bypass_unit = {3'd0, a_params[42:27], 4'd0};
  assign p_xp        = POS_X[2*p_n[3:0] +: 2];
  assign p_yp        = POS_Y[2*p_n[3:0] +: 2];

  // bypass rate times 0 to 7
  assign g_bypass[0] = 23'd0;
  assign g_bypass[1] = bypass_one;
  assign g_bypass[2] = {bypass_one[21:0], 1'b0};
  assign g_bypass[3] = bypass_three;
  assign g_bypass[4] = {bypass_one[20:0], 2'b00};
  assign g_bypass[5] = bypass_five;
  assign g_bypass[6] = {bypass_three[21:0], 1'b0};
  assign g_bypass[7] = bypass_seven;

  always_ff @(posedge clk_dist) begin
    if (!rst_q_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= p_valid;
    end
    g_n          <= p_n;
    g_neg        <= p_neg;
    g_floor      <= p_floor;
    g_floor_ok   <= p_floor != 15'd0;
    g_ceil_ok    <= p_ceil_ok;
    g_floor_gt1  <= p_floor > 15'd1;
    g_floor_gt2  <= p_floor > 15'd2;
    for (int k = 0; k < 5; k++) begin
      g_floor_gtk[k] <= p_floor > 15'(3 << k);
      g_ceil_gtk[k]  <= p_floor >= 15'(3 << k);
    end
    g_dist_zero  <= p_saturated ? COST_MAX
                  : {p_square_high, 20'd0} + {9'd0, p_square_cross, 11'd0} + {20'd0, p_square_low};
    g_dist_floor <= p_dist_floor;
    g_dist_ceil  <= p_dist_ceil;

    // remainder lengths plus one, for the bypass bin of the level itself
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 5; k++) begin
        g_rem[j][k] <= rem_length(p_floor - 15'(j), k) + 6'd1;
      end
    end

    // position decode for the gather stage
    g_block_init <= p_n == 6'd63;
    g_sub_init   <= p_n[3:0] == 4'hf;
    g_sub_zero   <= p_n[5:4] == 2'd0;
    g_sub_one    <= p_n[5:4] == 2'd1;
    g_sub_two    <= p_n[5:4] == 2'd2;
    g_ctx_t[0]   <= (p_xp == 2'd0 && p_yp == 2'd0) ? 2'd2 : (3'(p_xp) + 3'(p_yp) < 3'd3) ? 2'd1 : 2'd0;
    g_ctx_t[1]   <= (p_yp == 2'd0) ? 2'd2 : (p_yp == 2'd1) ? 2'd1 : 2'd0;
    g_ctx_t[2]   <= (p_xp == 2'd0) ? 2'd2 : (p_xp == 2'd1) ? 2'd1 : 2'd0;
    g_ctx_t[3]   <= 2'd2;
    if (p_valid && p_n == 6'd63) begin
      bypass_one   <= bypass_unit;
      bypass_three <= bypass_unit + {bypass_unit[21:0], 1'b0};
      bypass_five  <= bypass_unit + {bypass_unit[20:0], 2'b00};
      bypass_seven <= {bypass_unit[19:0], 3'b000} - bypass_unit;
    end
  end

  // broadcast rates, registered at the lane
  logic [23:0] r_sig [3][2];
  logic [27:0] r_last;
  logic [23:0] r_gt1 [2][4][2];
  logic [23:0] r_gt2 [2][2];

  always_ff @(posedge clk_rate) begin
    for (int t = 0; t < 3; t++) begin
      for (int b = 0; b < 2; b++) begin
        r_sig[t][b] <= rate_sig[48*t + 24*b +: 24];
      end
    end
    r_last <= rate_last;
  end

  always_ff @(posedge clk_pair) begin
    for (int cs = 0; cs < 2; cs++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c1 = 0; c1 < 4; c1++) begin
          r_gt1[cs][c1][b] <= rate_gt1[192*cs + 48*c1 + 24*b +: 24];
        end
        r_gt2[cs][b] <= rate_gt2[48*cs + 24*b +: 24];
      end
    end
  end

  // loop state and the position being decided
  logic        st_seen;
  logic [3:0]  st_csbf;
  logic [1:0]  st_last_sub;
  logic        st_g1last;
  logic        st_ctx_low;
  logic [1:0]  st_c1;
  logic [3:0]  st_g1n;
  logic        st_g2;
  logic [2:0]  st_k;
  logic [1:0]  pick_prev;

  logic        h_valid;
  logic [5:0]  h_n;
  logic [15:0] h_level_floor;
  logic [15:0] h_level_ceil;
  logic        h_floor_ok;
  logic        h_ceil_ok;
  logic        h_floor_gt1;
  logic        h_floor_gt2;
  logic [4:0]  h_floor_gtk;
  logic [4:0]  h_ceil_gtk;
  logic [39:0] h_dist_zero;
  logic [11:0] h_dist_floor;
  logic [12:0] h_dist_ceil;
  logic [42:0] h_diff_fz;
  logic [42:0] h_diff_cz;
  logic [13:0] h_diff_cf;
  logic [23:0] h_rate_zero [3];
  logic [29:0] h_rate_floor [3];
  logic [29:0] h_rate_ceil [3];

  // next states for each pick of the position in the loop
  logic        nx_seen [3];
  logic [3:0]  nx_csbf [3];
  logic [1:0]  nx_last_sub [3];
  logic        nx_g1last [3];
  logic        nx_ctx_low [3];
  logic [1:0]  nx_c1 [3];
  logic [3:0]  nx_g1n [3];
  logic        nx_g2 [3];
  logic [2:0]  nx_k [3];
  logic [23:0] rate_zero [3];
  logic [29:0] rate_floor [3];
  logic [29:0] rate_ceil [3];

  logic [1:0]  h_sub;
  logic [3:0]  h_sub_hot;
  logic        h_sub_end;
  logic        block_init;
  logic        sub_init;

  logic [7:0]  floor_gtk_wide;
  logic [7:0]  ceil_gtk_wide;
  logic [7:0][5:0] rem_row [4];

  // selects that need no loop state
  logic [23:0] sig_by_pattern [4][2];
  logic [23:0] gt1_floor_bin [2][4];
  logic [23:0] gt1_ceil_bin [2][4];
  logic [23:0] gt2_floor_bin [2];
  logic [23:0] gt2_ceil_bin [2];
  logic [7:0][5:0] rem_floor_row [3];
  logic [7:0][5:0] rem_ceil_row [3];

  // remainders for the rice parameter as it is and one up
  logic [2:0]  k_up_value;
  logic [5:0]  rem_floor_same [3];
  logic [5:0]  rem_floor_up [3];
  logic [5:0]  rem_ceil_same [3];
  logic [5:0]  rem_ceil_up [3];

  assign floor_gtk_wide = {3'd0, h_floor_gtk};
  assign ceil_gtk_wide  = {3'd0, h_ceil_gtk};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rem_row[j] = '0;
      for (int k = 0; k < 5; k++) begin
        rem_row[j][k] = g_rem[j][k];
      end
    end
  end

  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int b = 0; b < 2; b++) begin
        sig_by_pattern[pattern][b] = r_sig[g_ctx_t[pattern]][b];
      end
    end
    for (int cs = 0; cs < 2; cs++) begin
      for (int c1 = 0; c1 < 4; c1++) begin
        gt1_floor_bin[cs][c1] = r_gt1[cs][c1][g_floor_gt1];
        gt1_ceil_bin[cs][c1]  = r_gt1[cs][c1][g_floor_ok];
      end
      gt2_floor_bin[cs] = r_gt2[cs][g_floor_gt2];
      gt2_ceil_bin[cs]  = r_gt2[cs][g_floor_gt1];
    end

    // remainder rows past the greater-1 limit, after a greater-2 flag, before one
    rem_floor_row[0] = rem_row[1];
    rem_ceil_row[0]  = rem_row[0];
    for (int k = 0; k < 8; k++) begin
      rem_floor_row[1][k] = g_floor_gt1 ? rem_row[2][k] : 6'd1;
      rem_ceil_row[1][k]  = g_floor_ok ? rem_row[1][k] : 6'd1;
      rem_floor_row[2][k] = g_floor_gt2 ? rem_row[3][k] : 6'd1;
      rem_ceil_row[2][k]  = g_floor_gt1 ? rem_row[2][k] : 6'd1;
    end
  end

  assign k_up_value = st_k + 3'd1;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      rem_floor_same[step] = rem_floor_row[step][st_k];
      rem_floor_up[step]   = rem_floor_row[step][k_up_value];
      rem_ceil_same[step]  = rem_ceil_row[step][st_k];
      rem_ceil_up[step]    = rem_ceil_row[step][k_up_value];
    end
  end

  assign h_sub      = h_n[5:4];
  assign block_init = g_block_init;
  assign sub_init   = g_sub_init;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic        coded;
      logic        gt1;
      logic        gt2;
      logic        gtk;
      logic        g1c;
      logic        reach_base;
      logic        k_up;
      logic        post_seen;
      logic [3:0]  post_csbf;
      logic [1:0]  post_last_sub;
      logic [1:0]  post_c1;
      logic [3:0]  post_g1n;
      logic        post_g2;
      logic [2:0]  post_k;
      logic        post_g1last;
      logic        right;
      logic        below;
      logic [1:0]  rem_step;
      logic [23:0] sig0;
      logic [23:0] sig1;
      logic [27:0] first;
      logic        n_g1c;
      logic [5:0]  rem_floor;
      logic [5:0]  rem_ceil;
      logic [23:0] gt1_floor;
      logic [23:0] gt1_ceil;
      logic [23:0] gt2_floor;
      logic [23:0] gt2_ceil;
      logic [26:0] bypass_floor;
      logic [26:0] bypass_ceil;

      // decision d at position m = n + 1
      // decisions 1 and 2 are only picked at a valid position, so they take
      // h_valid as set and keep it out of the gather
      coded = d != 0;
      gt1   = (d == 1) ? h_floor_gt1 : h_floor_ok;
      gt2   = (d == 1) ? h_floor_gt2 : h_floor_gt1;
      gtk   = (d == 1) ? floor_gtk_wide[st_k] : ceil_gtk_wide[st_k];
      g1c   = !st_g1n[3];
      if (!g1c) begin
        reach_base = 1'b1;
      end else if (st_g2) begin
        reach_base = gt1;
      end else begin
        reach_base = gt2;
      end

      post_seen     = st_seen || coded;
      post_last_sub = (coded && !st_seen) ? h_sub : st_last_sub;
      post_csbf     = st_csbf | (coded ? h_sub_hot : 4'd0);
      post_g1n      = st_g1n;
      post_c1       = st_c1;
      post_g2       = st_g2;
      post_k        = st_k;
      if (coded && g1c) begin
        post_g1n = st_g1n + 4'd1;
        if (gt1) begin
          post_c1 = 2'd0;
        end else if (st_c1 == 2'd1 || st_c1 == 2'd2) begin
          post_c1 = st_c1 + 2'd1;
        end
        post_g2 = st_g2 || gt1;
      end
      k_up          = coded && reach_base && gtk && st_k != 3'd4;
      if (k_up) begin
        post_k = st_k + 3'd1;
      end
      post_g1last = st_g1last;
      if ((h_valid || coded) && h_sub_end && (post_csbf & h_sub_hot) != 4'd0) begin
        post_g1last = post_c1 == 2'd0;
      end

      // state at position n
      nx_seen[d]     = post_seen && !block_init;
      nx_csbf[d]     = block_init ? 4'd0 : post_csbf;
      nx_last_sub[d] = block_init ? 2'd0 : post_last_sub;
      nx_g1last[d]   = post_g1last && !block_init;
      nx_ctx_low[d]  = sub_init ? nx_g1last[d] : st_ctx_low;
      nx_c1[d]       = sub_init ? 2'd1 : post_c1;
      nx_g1n[d]      = sub_init ? 4'd0 : post_g1n;
      nx_g2[d]       = post_g2 && !sub_init;
      nx_k[d]        = sub_init ? 3'd0 : post_k;

      // significance context of n
      right = (g_sub_zero && nx_csbf[d][2]) || (g_sub_one && nx_csbf[d][3]);
      below = (g_sub_zero && nx_csbf[d][1]) || (g_sub_two && nx_csbf[d][3]);
      sig0  = sig_by_pattern[{below, right}][0];
      sig1  = sig_by_pattern[{below, right}][1];

      rate_zero[d] = nx_seen[d] ? sig0 : 24'd0;
      first        = nx_seen[d] ? {4'd0, sig1} : r_last;

      // greater-1, greater-2 and remainder of the floor and ceiling levels
      n_g1c     = !nx_g1n[d][3];
      gt1_floor = n_g1c ? gt1_floor_bin[nx_ctx_low[d]][nx_c1[d]] : 24'd0;
      gt1_ceil  = n_g1c ? gt1_ceil_bin[nx_ctx_low[d]][nx_c1[d]] : 24'd0;
      gt2_floor = (n_g1c && !nx_g2[d] && g_floor_gt1) ? gt2_floor_bin[nx_ctx_low[d]] : 24'd0;
      gt2_ceil  = (n_g1c && !nx_g2[d] && g_floor_ok) ? gt2_ceil_bin[nx_ctx_low[d]] : 24'd0;
      rem_step  = !n_g1c ? 2'd0 : nx_g2[d] ? 2'd1 : 2'd2;
      if (sub_init) begin
        rem_floor = rem_floor_row[rem_step][0];
        rem_ceil  = rem_ceil_row[rem_step][0];
      end else if (k_up) begin
        rem_floor = rem_floor_up[rem_step];
        rem_ceil  = rem_ceil_up[rem_step];
      end else begin
        rem_floor = rem_floor_same[rem_step];
        rem_ceil  = rem_ceil_same[rem_step];
      end
      bypass_floor = {4'd0, g_bypass[rem_floor[2:0]]} + {1'b0, g_bypass[rem_floor[5:3]], 3'd0};
      bypass_ceil  = {4'd0, g_bypass[rem_ceil[2:0]]} + {1'b0, g_bypass[rem_ceil[5:3]], 3'd0};

      rate_floor[d] = {2'd0, first} + {6'd0, gt1_floor} + {6'd0, gt2_floor} + {3'd0, bypass_floor};
      rate_ceil[d]  = {2'd0, first} + {6'd0, gt1_ceil} + {6'd0, gt2_ceil} + {3'd0, bypass_ceil};
    end
  end

  // the loop
  logic [23:0] sel_zero;
  logic [29:0] sel_floor;
  logic [29:0] sel_ceil;
  logic [2:0]  spec_fz;
  logic [2:0]  spec_cz;
  logic [2:0]  spec_cf;
  logic        less_fz;
  logic        less_cz;
  logic        less_cf;
  logic [1:0]  pick;

  assign sel_zero  = (pick_prev == PICK_CEIL) ? h_rate_zero[2] : (pick_prev == PICK_FLOOR) ? h_rate_zero[1] : h_rate_zero[0];
  assign sel_floor = (pick_prev == PICK_CEIL) ? h_rate_floor[2] : (pick_prev == PICK_FLOOR) ? h_rate_floor[1] : h_rate_floor[0];
  assign sel_ceil  = (pick_prev == PICK_CEIL) ? h_rate_ceil[2] : (pick_prev == PICK_FLOOR) ? h_rate_ceil[1] : h_rate_ceil[0];

  // compares for each previous pick, so that the loop selects single bits
  for (genvar d = 0; d < 3; d++) begin : g_spec
    assign spec_fz[d] = $signed(h_diff_fz) + $signed({13'd0, h_rate_floor[d]}) - $signed({19'd0, h_rate_zero[d]})
                      < 43'sd0;
    assign spec_cz[d] = $signed(h_diff_cz) + $signed({13'd0, h_rate_ceil[d]}) - $signed({19'd0, h_rate_zero[d]})
                      < 43'sd0;
    assign spec_cf[d] = $signed({{18{h_diff_cf[13]}}, h_diff_cf}) + $signed({2'd0, h_rate_ceil[d]})
                      - $signed({2'd0, h_rate_floor[d]}) < 32'sd0;
  end

  assign less_fz = (pick_prev == PICK_CEIL) ? spec_fz[2] : (pick_prev == PICK_FLOOR) ? spec_fz[1] : spec_fz[0];
  assign less_cz = (pick_prev == PICK_CEIL) ? spec_cz[2] : (pick_prev == PICK_FLOOR) ? spec_cz[1] : spec_cz[0];
  assign less_cf = (pick_prev == PICK_CEIL) ? spec_cf[2] : (pick_prev == PICK_FLOOR) ? spec_cf[1] : spec_cf[0];

  always_comb begin
    pick = PICK_ZERO;
    if (!h_valid) begin
      pick = PICK_ZERO;
    end else if (h_floor_ok && h_ceil_ok) begin
      if (less_fz) begin
        pick = less_cf ? PICK_CEIL : PICK_FLOOR;
      end else if (less_cz) begin
        pick = PICK_CEIL;
      end
    end else if (h_floor_ok) begin
      pick = less_fz ? PICK_FLOOR : PICK_ZERO;
    end else if (h_ceil_ok) begin
      pick = less_cz ? PICK_CEIL : PICK_ZERO;
    end
  end

  logic        i_valid;
  logic [5:0]  i_n;
  logic        i_first;
  logic        i_counted;
  logic        i_half;
  logic [15:0] i_level;
  logic [39:0] i_dist;
  logic [29:0] i_rate;
  logic [3:1]  tail_csbf;
  logic [1:0]  tail_last_sub;
  logic        tail_seen;
  logic [23:0] tail_rate [2][2];

  always_ff @(posedge clk_gather) begin
    if (!rst_q_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= g_valid;
    end
    h_n           <= g_n;
    h_sub_end     <= g_n[3:0] == 4'h0;
    h_sub_hot     <= 4'b0001 << g_n[5:4];
    h_level_floor <= g_neg ? 16'd0 - {1'b0, g_floor} : {1'b0, g_floor};
    h_level_ceil  <= g_neg ? ~{1'b0, g_floor} : {1'b0, g_floor} + 16'd1;
    h_floor_ok    <= g_floor_ok;
    h_ceil_ok     <= g_ceil_ok;
    h_floor_gt1   <= g_floor_gt1;
    h_floor_gt2   <= g_floor_gt2;
    h_floor_gtk   <= g_floor_gtk;
    h_ceil_gtk    <= g_ceil_gtk;
    h_dist_zero   <= g_dist_zero;
    h_dist_floor  <= g_dist_floor;
    h_dist_ceil   <= g_dist_ceil;
    h_diff_fz     <= {31'd0, g_dist_floor} - {3'd0, g_dist_zero};
    h_diff_cz     <= {30'd0, g_dist_ceil} - {3'd0, g_dist_zero};
    h_diff_cf     <= {1'b0, g_dist_ceil} - {2'd0, g_dist_floor};
    h_rate_zero   <= rate_zero;
    h_rate_floor  <= rate_floor;
    h_rate_ceil   <= rate_ceil;
  end

  always_ff @(posedge clk_loop) begin
    if (!rst_q_n) begin
      i_valid   <= 1'b0;
      pick_prev <= PICK_ZERO;
    end else begin
      i_valid   <= h_valid;
      pick_prev <= h_valid ? pick : PICK_ZERO;
    end

    // state update
    st_seen     <= (pick == PICK_CEIL) ? nx_seen[2] : (pick == PICK_FLOOR) ? nx_seen[1] : nx_seen[0];
    st_csbf     <= (pick == PICK_CEIL) ? nx_csbf[2] : (pick == PICK_FLOOR) ? nx_csbf[1] : nx_csbf[0];
    st_last_sub <= (pick == PICK_CEIL) ? nx_last_sub[2] : (pick == PICK_FLOOR) ? nx_last_sub[1] : nx_last_sub[0];
    st_g1last   <= (pick == PICK_CEIL) ? nx_g1last[2] : (pick == PICK_FLOOR) ? nx_g1last[1] : nx_g1last[0];
    st_ctx_low  <= (pick == PICK_CEIL) ? nx_ctx_low[2] : (pick == PICK_FLOOR) ? nx_ctx_low[1] : nx_ctx_low[0];
    st_c1       <= (pick == PICK_CEIL) ? nx_c1[2] : (pick == PICK_FLOOR) ? nx_c1[1] : nx_c1[0];
    st_g1n      <= (pick == PICK_CEIL) ? nx_g1n[2] : (pick == PICK_FLOOR) ? nx_g1n[1] : nx_g1n[0];
    st_g2       <= (pick == PICK_CEIL) ? nx_g2[2] : (pick == PICK_FLOOR) ? nx_g2[1] : nx_g2[0];
    st_k        <= (pick == PICK_CEIL) ? nx_k[2] : (pick == PICK_FLOOR) ? nx_k[1] : nx_k[0];

    // loop to account
    i_n     <= h_n;
    i_first <= h_n == 6'd63;
    i_level <= (pick == PICK_ZERO) ? 16'd0 : (pick == PICK_FLOOR) ? h_level_floor : h_level_ceil;
    i_dist  <= (pick == PICK_ZERO) ? h_dist_zero : (pick == PICK_FLOOR) ? {28'd0, h_dist_floor} : {27'd0, h_dist_ceil};
    i_rate  <= (pick == PICK_ZERO) ? {6'd0, sel_zero} : (pick == PICK_FLOOR) ? sel_floor : sel_ceil;
    if (h_valid && h_n == 6'd63) begin
      i_half <= a_half;
    end

    // rates of sub-blocks 1 and 2 wait in the account for their coded flags
    i_counted <= h_n[5] == h_n[4];

    // flags of sub-blocks 1 to 3 are final once n = 16 is decided
    if (h_valid && h_n == 6'd15) begin
      tail_seen     <= st_seen;
      tail_last_sub <= st_last_sub;
      tail_csbf     <= st_csbf[3:1];
    end
    if (p_valid && p_n == 6'd0) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 2; b++) begin
          tail_rate[c][b] <= rate_csbf[48*c + 24*b +: 24];
        end
      end
    end
  end

  // account
  logic [42:0] total_sum;
  logic [39:0] total_run;
  logic [47:0] level_pack;
  logic        t_valid;
  logic        t_half;
  logic [40:0] tail_sum;
  logic [23:0] csbf_one;
  logic [23:0] csbf_two;
  logic [33:0] held_rate;
  logic        held_coded;
  logic [35:0] tail_add;

  assign total_sum = (i_first ? {15'd0, mv_cost} : {3'd0, total_run}) + {3'd0, i_dist}
                   + (i_counted ? {13'd0, i_rate} : 43'd0);

  always_ff @(posedge clk_loop) begin
    if (!rst_q_n) begin
      t_valid     <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      t_valid     <= i_valid && i_n == 6'd0;
      total_valid <= t_valid;
    end

    total_run <= (total_sum > {3'd0, COST_MAX}) ? COST_MAX : total_sum[39:0];
    case (i_n[1:0])
      2'd3: level_pack[47:32] <= i_level;
      2'd2: level_pack[31:16] <= i_level;
      2'd1: level_pack[15:0]  <= i_level;
      default: ;
    endcase
    if (i_valid && i_n == 6'd0) begin
      t_half <= i_half;
    end

    // rates of the sub-block so far, and whether it is coded
    if (i_n[3:0] == 4'hf) begin
      held_rate  <= {4'd0, i_rate};
      held_coded <= i_level != 16'd0;
    end else begin
      held_rate  <= held_rate + {4'd0, i_rate};
      held_coded <= held_coded || i_level != 16'd0;
    end

    // an uncoded sub-block sends no significance flags, so the rates of sub-blocks
    // 2 and 1 are added only if coded, and the tail stays a two-input add
    if (i_valid && i_n == 6'd31) begin
      tail_add <= held_coded ? {2'd0, held_rate} : 36'd0;
    end
    if (i_valid && i_n == 6'd15 && held_coded) begin
      tail_add <= tail_add + {2'd0, held_rate};
    end
    if (i_valid && i_n == 6'd1) begin
      tail_add <= tail_add + {12'd0, csbf_one} + {12'd0, csbf_two};
    end

    total      <= (tail_sum > {1'b0, COST_MAX}) ? COST_MAX : tail_sum[39:0];
    total_half <= t_half;
  end

  regfile_64x64 u_level_mem (
    .clk    (clk),
    .rd_en  (lvl_rd_en),
    .rd_addr(lvl_rd_addr),
    .rd_data(lvl_rdata),
    .wr_en  (i_valid && i_n[1:0] == 2'd0 && adv),
    .wr_addr({1'b0, i_half, i_n[5:2]}),
    .wr_data({level_pack, i_level})
  );

  // coded sub-block flags of sub-blocks 1 and 2, before the last one
  assign csbf_one = (tail_seen && tail_last_sub >= 2'd2) ? tail_rate[tail_csbf[3]][tail_csbf[1]] : 24'd0;
  assign csbf_two = (tail_seen && tail_last_sub == 2'd3) ? tail_rate[tail_csbf[3]][tail_csbf[2]] : 24'd0;
  assign tail_sum = {1'b0, total_run} + {5'd0, tail_add};

endmodule
