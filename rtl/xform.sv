module xform #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                adv_xform,

  input  logic                row_valid,
  input  logic [87:0]         row_data,
  input  logic                row_last,
  output logic                row_take,
  input  logic [2:0]          desc_slot,
  input  logic [42:0]         desc_params,
  input  logic [8*LANES-1:0]  desc_mvbits,

  input  logic                region_free,
  output logic [LANES-1:0]    coef_we,
  output logic [5:0]          coef_waddr,
  output logic [63:0]         coef_wdata,

  output logic                blk_push,
  output logic [1:0]          blk_region,
  output logic [2:0]          blk_slot,
  output logic [42:0]         blk_params,
  output logic [8*LANES-1:0]  blk_mvbits
);

  logic                     rst_q_n;
  logic                     ctrl_clk;
  logic                     stage_a_clk;
  logic                     stage_m_clk;
  logic                     stage_b_clk;
  logic                     drain_clk;
  logic                     desc_clk;
  logic                     blk_clk;

  // schedule
  logic                     col_slot;
  logic [3:0]               rows_done;
  logic [3:0]               cols_done;
  logic                     row_buf;
  logic [1:0]               row_cand;
  logic                     row_end;
  logic [1:0]               col_cand;
  logic                     col_end;
  logic                     row_issue;
  logic                     col_issue;
  logic                     col_room;
  logic                     phase_end;

  // operands and butterfly
  logic signed [15:0]       operand [8];
  logic [15:0]              column [8];
  logic [7:0]               forward;
  logic signed [16:0]       even_in [4];
  logic signed [16:0]       odd_in [4];

  // stage a
  logic                     a_valid;
  logic                     a_row;
  logic [2:0]               a_index;
  logic                     a_buf;
  logic [1:0]               a_lane;
  logic                     a_end;
  logic signed [16:0]       a_even [4];
  logic signed [16:0]       a_odd [4];

  // stage m, second butterfly and odd products
  logic                     m_valid;
  logic                     m_row;
  logic [2:0]               m_index;
  logic                     m_buf;
  logic [1:0]               m_lane;
  logic                     m_end;
  logic signed [18:0]       m_even_sum [2];
  logic signed [18:0]       m_even_diff [2];
  logic signed [20:0]       m_even_three [2];
  logic signed [22:0]       m_even_nine [2];
  logic signed [24:0]       m_odd_89 [4];
  logic signed [24:0]       m_odd_75 [4];
  logic signed [23:0]       m_odd_50 [4];
  logic signed [22:0]       m_odd_18 [4];

  // stage m to b
  logic signed [25:0]       ee0;
  logic signed [25:0]       ee1;
  logic signed [25:0]       eo0;
  logic signed [25:0]       eo1;
  logic signed [25:0]       eo0_three;
  logic signed [25:0]       eo1_three;
  logic signed [25:0]       eo0_nine;
  logic signed [25:0]       eo1_nine;
  logic signed [25:0]       o89 [4];
  logic signed [25:0]       o75 [4];
  logic signed [25:0]       o50 [4];
  logic signed [25:0]       o18 [4];
  logic signed [25:0]       rounding;
  logic signed [25:0]       sum [8];

  // stage b
  logic                     b_valid;
  logic                     b_row;
  logic [2:0]               b_index;
  logic                     b_buf;
  logic [1:0]               b_lane;
  logic                     b_end;
  logic [15:0]              result [8];

  // results
  logic [127:0]             result_word;

  // transpose buffers
  logic [15:0]              tbuf [2][8][8];
  logic [1:0][7:0]          tbuf_clk;

  // staging
  logic [127:0]             pair_data [4];
  logic [2:0]               pair_column [4];
  logic [1:0]               pair_lane [4];
  logic                     pair_end [4];
  logic [3:0]               pair_clk;
  logic [1:0]               write_pair;
  logic [1:0]               read_pair;
  logic                     read_half;
  logic [3:0]               stage_count;
  logic                     stage_write;
  logic                     drain;
  logic                     block_done;

  // regions
  logic [1:0]               free_count;
  logic [1:0]               region;
  logic                     have_region;
  logic                     claim;

  // memory write and descriptors
  logic [LANES-1:0]         write_lane;
  logic                     write_end;
  logic [2:0]               pend_slot;
  logic [42:0]              pend_params;
  logic [8*LANES-1:0]       pend_mvbits;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  clock_gate u_gate_ctrl (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  // slot schedule
  assign row_issue = ~col_slot & ~rows_done[3] & row_valid;
  assign col_room  = 5'(stage_count) + (a_valid && !a_row ? 5'd2 : 5'd0) + (m_valid && !m_row ? 5'd2 : 5'd0)
                   + (b_valid && !b_row ? 5'd2 : 5'd0) <= 5'd6;
  assign col_issue = col_slot & ~cols_done[3] & col_room;
  assign phase_end = col_slot & rows_done[3] & (cols_done[3] | (cols_done == 4'd7 & col_issue));
  assign row_take  = row_issue;

  // a phase always begins with a row slot, so the first column meets the
  // last row of the phase before in stage b and takes it from there
  always_ff @(posedge ctrl_clk) begin
    if (!rst_q_n) begin
      col_slot  <= 1'b0;
      rows_done <= '0;
      cols_done <= 4'd8;
      row_buf   <= 1'b0;
      row_cand  <= '0;
      row_end   <= 1'b0;
      col_cand  <= '0;
      col_end   <= 1'b0;
    end else begin
      col_slot <= ~col_slot;
      if (row_issue) begin
        rows_done <= rows_done + 4'd1;
        if (row_last) begin
          row_end <= 1'b1;
        end
      end
      if (phase_end) begin
        row_buf   <= ~row_buf;
        rows_done <= '0;
        cols_done <= '0;
        col_cand  <= row_cand;
        col_end   <= row_end;
        row_cand  <= row_end ? 2'd0 : row_cand + 2'd1;
        row_end   <= 1'b0;
      end else if (col_issue) begin
        cols_done <= cols_done + 4'd1;
      end
    end
  end

  // operand select
  for (genvar i = 0; i < 8; i++) begin : g_operand
    assign forward[i] = b_valid && b_row && b_buf != row_buf && b_index == 3'(i);
    assign column[i]  = forward[i] ? result[cols_done[2:0]] : tbuf[~row_buf][i][cols_done[2:0]];
    assign operand[i] = col_slot ? column[i] : 16'(signed'(row_data[11*i +: 11]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_butterfly
    assign even_in[i] = 17'(operand[i]) + 17'(operand[7-i]);
    assign odd_in[i]  = 17'(operand[i]) - 17'(operand[7-i]);
  end

  // stage a
  clock_gate u_gate_stage_a (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    if (!rst_q_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= row_issue | col_issue;
    end
    a_row   <= ~col_slot;
    a_index <= col_slot ? cols_done[2:0] : rows_done[2:0];
    a_buf   <= row_buf;
    a_lane  <= col_cand;
    a_end   <= col_end;
    a_even  <= even_in;
    a_odd   <= odd_in;
  end

  // stage m
  clock_gate u_gate_stage_m (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (stage_m_clk)
  );

  always_ff @(posedge stage_m_clk) begin
    if (!rst_q_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= a_valid;
    end
    m_row          <= a_row;
    m_index        <= a_index;
    m_buf          <= a_buf;
    m_lane         <= a_lane;
    m_end          <= a_end;
    for (int i = 0; i < 2; i++) begin
      m_even_sum[i]   <= 19'(a_even[i]) + 19'(a_even[3-i]);
      m_even_diff[i]  <= 19'(a_even[i]) - 19'(a_even[3-i]);
      m_even_three[i] <= (21'(a_even[i]) <<< 1) + 21'(a_even[i]) - (21'(a_even[3-i]) <<< 1) - 21'(a_even[3-i]);
      m_even_nine[i]  <= (23'(a_even[i]) <<< 3) + 23'(a_even[i]) - (23'(a_even[3-i]) <<< 3) - 23'(a_even[3-i]);
    end
    for (int i = 0; i < 4; i++) begin
      m_odd_89[i] <= (25'(a_odd[i]) <<< 6) + (25'(a_odd[i]) <<< 4) + (25'(a_odd[i]) <<< 3) + 25'(a_odd[i]);
      m_odd_75[i] <= (25'(a_odd[i]) <<< 6) + (25'(a_odd[i]) <<< 3) + (25'(a_odd[i]) <<< 1) + 25'(a_odd[i]);
      m_odd_50[i] <= (24'(a_odd[i]) <<< 5) + (24'(a_odd[i]) <<< 4) + (24'(a_odd[i]) <<< 1);
      m_odd_18[i] <= (23'(a_odd[i]) <<< 4) + (23'(a_odd[i]) <<< 1);
    end
  end

  // output sums
  assign rounding  = m_row ? 26'sd8 : 26'sd256;
  assign ee0       = 26'(m_even_sum[0]);
  assign ee1       = 26'(m_even_sum[1]);
  assign eo0       = 26'(m_even_diff[0]);
  assign eo1       = 26'(m_even_diff[1]);
  assign eo0_three = 26'(m_even_three[0]);
  assign eo1_three = 26'(m_even_three[1]);
  assign eo0_nine  = 26'(m_even_nine[0]);
  assign eo1_nine  = 26'(m_even_nine[1]);

  for (genvar i = 0; i < 4; i++) begin : g_odd
    assign o89[i] = 26'(m_odd_89[i]);
    assign o75[i] = 26'(m_odd_75[i]);
    assign o50[i] = 26'(m_odd_50[i]);
    assign o18[i] = 26'(m_odd_18[i]);
  end

  // each output is written as one flat sum, so that it stays one adder tree
  // (83 = 64 + 16 + 3, 36 = 4 * 9)
  assign sum[0] = (ee0 <<< 6) + (ee1 <<< 6) + rounding;
  assign sum[4] = (ee0 <<< 6) - (ee1 <<< 6) + rounding;
  assign sum[2] = (eo0 <<< 6) + (eo0 <<< 4) + eo0_three + (eo1_nine <<< 2) + rounding;
  assign sum[6] = (eo0_nine <<< 2) - (eo1 <<< 6) - (eo1 <<< 4) - eo1_three + rounding;
  assign sum[1] = o89[0] + o75[1] + o50[2] + o18[3] + rounding;
  assign sum[3] = o75[0] - o18[1] - o89[2] - o50[3] + rounding;
  assign sum[5] = o50[0] - o89[1] + o18[2] + o75[3] + rounding;
  assign sum[7] = o18[0] - o50[1] + o75[2] - o89[3] + rounding;

  // stage b, shifted results
  // with 11-bit residuals both passes stay within 16 bits after the shift
  // (rows reach -32768 to 32752, columns -32768 to 32760), so the clip of
  // the function never acts and is left out
  clock_gate u_gate_stage_b (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    if (!rst_q_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= m_valid;
    end
    b_row   <= m_row;
    b_index <= m_index;
    b_buf   <= m_buf;
    b_lane  <= m_lane;
    b_end   <= m_end;
    for (int v = 0; v < 8; v++) begin
      result[v] <= m_row ? sum[v][19:4] : sum[v][24:9];
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_result
    assign result_word[16*v +: 16] = result[v];
  end

  // transpose buffers, one gate a row
  for (genvar k = 0; k < 2; k++) begin : g_tbuf
    for (genvar y = 0; y < 8; y++) begin : g_row
      clock_gate u_gate (
        .clk        (clk),
        .enable     (adv_xform && b_valid && b_row && b_buf == k[0] && b_index == 3'(y)),
        .test_enable(scan_en),
        .gated_clk  (tbuf_clk[k][y])
      );

      logic [15:0] stored [8];

      always_ff @(posedge tbuf_clk[k][y]) begin
        stored <= result;
      end

      assign tbuf[k][y] = stored;
    end
  end

  // staging, two words a column
  assign stage_write = b_valid & ~b_row;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    clock_gate u_gate (
      .clk        (clk),
      .enable     (adv_xform && stage_write && write_pair == 2'(p)),
      .test_enable(scan_en),
      .gated_clk  (pair_clk[p])
    );

    logic [127:0] stored_data;
    logic [2:0]   stored_column;
    logic [1:0]   stored_lane;
    logic         stored_end;

    always_ff @(posedge pair_clk[p]) begin
      stored_data   <= result_word;
      stored_column <= b_index;
      stored_lane   <= b_lane;
      stored_end    <= b_end;
    end

    assign pair_data[p]   = stored_data;
    assign pair_column[p] = stored_column;
    assign pair_lane[p]   = stored_lane;
    assign pair_end[p]    = stored_end;
  end

  // drain into the coefficient memories
  assign drain      = stage_count != 4'd0 && (have_region || free_count != 2'd0);
  assign claim      = drain & ~have_region;
  assign block_done = drain & read_half & pair_end[read_pair] & pair_column[read_pair] == 3'd7;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign write_lane[k] = drain && pair_lane[read_pair] == 2'(k);
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_q_n) begin
      write_pair  <= '0;
      read_pair   <= '0;
      read_half   <= 1'b0;
      stage_count <= '0;
      free_count  <= 2'd3;
      region      <= '0;
      have_region <= 1'b0;
    end else begin
      if (stage_write) begin
        write_pair <= write_pair + 2'd1;
      end
      if (drain) begin
        read_half <= ~read_half;
        if (read_half) begin
          read_pair <= read_pair + 2'd1;
        end
      end
      stage_count <= stage_count + (stage_write ? 4'd2 : 4'd0) - 4'(drain);
      free_count  <= free_count - 2'(claim) + 2'(region_free);
      if (claim) begin
        have_region <= 1'b1;
      end
      if (block_done) begin
        have_region <= 1'b0;
        region      <= region == 2'd2 ? 2'd0 : region + 2'd1;
      end
    end
  end

  clock_gate u_gate_drain (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_q_n) begin
      write_end <= 1'b0;
      coef_we   <= '0;
      blk_push  <= 1'b0;
    end else begin
      write_end <= block_done;
      coef_we   <= write_lane;
      blk_push  <= write_end;
    end
    coef_waddr <= {region, pair_column[read_pair], read_half};
    coef_wdata <= read_half ? pair_data[read_pair][127:64] : pair_data[read_pair][63:0];
  end

  // descriptors
  clock_gate u_gate_desc (
    .clk        (clk),
    .enable     (adv_xform & row_issue & row_last),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    pend_slot   <= desc_slot;
    pend_params <= desc_params;
    pend_mvbits <= desc_mvbits;
  end

  clock_gate u_gate_blk (
    .clk        (clk),
    .enable     (adv_xform & write_end),
    .test_enable(scan_en),
    .gated_clk  (blk_clk)
  );

  always_ff @(posedge blk_clk) begin
    blk_region <= coef_waddr[5:4];
    blk_slot   <= pend_slot;
    blk_params <= pend_params;
    blk_mvbits <= pend_mvbits;
  end

endmodule
