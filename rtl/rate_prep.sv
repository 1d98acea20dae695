module rate_prep #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               adv_rate,

  input  logic               blk_push,
  input  logic [1:0]         blk_region,
  input  logic [2:0]         blk_slot,
  input  logic [42:0]        blk_params,
  input  logic [8*LANES-1:0] blk_mvbits,
  output logic               region_free,

  output logic               snap_rd_en,
  output logic [2:0]         snap_rd_slot,
  output logic [3:0]         snap_rd_word,
  input  logic               snap_rd_valid,
  input  logic [63:0]        snap_rd_data,
  input  logic [7:0]         snap_slot_valid,
  output logic               snap_lock,
  output logic [2:0]         snap_lock_slot,

  input  logic               lvl_done,

  output logic               seq_valid,
  output logic [5:0]         seq_n,
  output logic [1:0]         seq_region,
  output logic               seq_half,
  output logic [42:0]        seq_params,
  output logic [8*LANES-1:0] seq_mvbits,

  output logic [143:0]       rate_sig,
  output logic [27:0]        rate_last,
  output logic [383:0]       rate_gt1,
  output logic [95:0]        rate_gt2,
  output logic [95:0]        rate_csbf
);

  // fractional bits per state, as given by fracbits_table() of the model
  localparam logic [14:0] FRAC_MPS [64] = '{
    15'd2048, 15'd1902, 15'd1769, 15'd1649, 15'd1539, 15'd1438, 15'd1345, 15'd1260,
    15'd1181, 15'd1108, 15'd1041, 15'd978, 15'd920, 15'd866, 15'd815, 15'd768,
    15'd723, 15'd682, 15'd643, 15'd607, 15'd573, 15'd541, 15'd511, 15'd483,
    15'd456, 15'd431, 15'd408, 15'd386, 15'd365, 15'd345, 15'd327, 15'd309,
    15'd293, 15'd277, 15'd262, 15'd249, 15'd235, 15'd223, 15'd211, 15'd200,
    15'd190, 15'd180, 15'd170, 15'd161, 15'd153, 15'd145, 15'd138, 15'd130,
    15'd124, 15'd117, 15'd111, 15'd105, 15'd100, 15'd95, 15'd90, 15'd85,
    15'd81, 15'd77, 15'd73, 15'd69, 15'd65, 15'd62, 15'd59, 15'd56
  };

  localparam logic [14:0] FRAC_LPS [64] = '{
    15'd2048, 15'd2202, 15'd2356, 15'd2510, 15'd2664, 15'd2818, 15'd2972, 15'd3126,
    15'd3280, 15'd3434, 15'd3588, 15'd3742, 15'd3896, 15'd4050, 15'd4204, 15'd4358,
    15'd4512, 15'd4666, 15'd4820, 15'd4974, 15'd5128, 15'd5282, 15'd5436, 15'd5590,
    15'd5744, 15'd5898, 15'd6052, 15'd6206, 15'd6360, 15'd6514, 15'd6668, 15'd6822,
    15'd6976, 15'd7130, 15'd7284, 15'd7438, 15'd7592, 15'd7746, 15'd7900, 15'd8054,
    15'd8208, 15'd8362, 15'd8516, 15'd8670, 15'd8824, 15'd8978, 15'd9131, 15'd9285,
    15'd9439, 15'd9593, 15'd9747, 15'd9901, 15'd10055, 15'd10209, 15'd10363, 15'd10517,
    15'd10671, 15'd10825, 15'd10979, 15'd11133, 15'd11287, 15'd11441, 15'd11595, 15'd11749
  };

  localparam int TAB_ENTRIES = 29;

  localparam logic [1:0] BANK_FREE     = 2'd0;
  localparam logic [1:0] BANK_BUILDING = 2'd1;
  localparam logic [1:0] BANK_READY    = 2'd2;
  localparam logic [1:0] BANK_INUSE    = 2'd3;

  localparam logic [1:0] BUILD_IDLE = 2'd0;
  localparam logic [1:0] BUILD_LOCK = 2'd1;
  localparam logic [1:0] BUILD_RUN  = 2'd2;

  localparam logic [31:0] POS_X = 32'b11111011100111100100100100010000;
  localparam logic [31:0] POS_Y = 32'b11101101101100011011000110000100;

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // held clocks
  logic clk_queue;
  logic clk_seq;

  clock_gate u_gate_queue (
    .clk        (clk),
    .enable     (adv_rate),
    .test_enable(scan_en),
    .gated_clk  (clk_queue)
  );

  clock_gate u_gate_seq (
    .clk        (clk),
    .enable     (adv_rate),
    .test_enable(scan_en),
    .gated_clk  (clk_seq)
  );

  // descriptor queue
  logic [1:0]         queue_region [3];
  logic [2:0]         queue_slot [3];
  logic [42:0]        queue_params [3];
  logic [8*LANES-1:0] queue_mvbits [3];
  logic [1:0]        queue_wr;
  logic [1:0]        queue_rd;
  logic [1:0]        queue_count;
  logic              start;

  always_ff @(posedge clk_queue) begin
    if (blk_push) begin
      queue_region[queue_wr] <= blk_region;
      queue_slot[queue_wr]   <= blk_slot;
      queue_params[queue_wr] <= blk_params;
      queue_mvbits[queue_wr] <= blk_mvbits;
    end

    if (!rst_q_n) begin
      queue_wr    <= 2'd0;
      queue_rd    <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (blk_push) begin
        queue_wr <= (queue_wr == 2'd2) ? 2'd0 : queue_wr + 2'd1;
      end
      if (start) begin
        queue_rd <= (queue_rd == 2'd2) ? 2'd0 : queue_rd + 2'd1;
      end
      queue_count <= queue_count + {1'b0, blk_push} - {1'b0, start};
    end
  end

  // block start and position sequence
  logic [1:0] bank_state [2];
  logic       use_bank;
  logic [1:0] outstanding;

  assign start = (queue_count != 2'd0) && (bank_state[use_bank] == BANK_READY)
               && (!seq_valid || seq_n == 6'd0) && (outstanding != 2'd2);

  always_ff @(posedge clk_seq) begin
    if (!rst_q_n) begin
      seq_valid   <= 1'b0;
      seq_n       <= 6'd0;
      use_bank    <= 1'b0;
      outstanding <= 2'd0;
      region_free <= 1'b0;
    end else begin
      if (start) begin
        seq_valid <= 1'b1;
        seq_n     <= 6'd63;
      end else if (seq_valid) begin
        seq_valid <= seq_n != 6'd0;
        seq_n     <= seq_n - 6'd1;
      end
      if (start) begin
        use_bank <= !use_bank;
      end
      outstanding <= outstanding + {1'b0, start} - {1'b0, lvl_done};
      region_free <= seq_valid && seq_n == 6'd0;
    end

    if (start) begin
      seq_half   <= use_bank;
      seq_region <= (queue_rd == 2'd2) ? queue_region[2] : (queue_rd == 2'd1) ? queue_region[1] : queue_region[0];
      seq_params <= (queue_rd == 2'd2) ? queue_params[2] : (queue_rd == 2'd1) ? queue_params[1] : queue_params[0];
      seq_mvbits <= (queue_rd == 2'd2) ? queue_mvbits[2] : (queue_rd == 2'd1) ? queue_mvbits[1] : queue_mvbits[0];
    end
  end

  // broadcast position, seven cycles behind the sequence
  logic [7:1] bc_valid;
  logic [5:0] bc_n [1:7];
  logic [7:1] bc_bank;

  always_ff @(posedge clk_seq) begin
    if (!rst_q_n) begin
      bc_valid <= 7'd0;
    end else begin
      bc_valid <= {bc_valid[6:1], seq_valid};
    end
    bc_bank <= {bc_bank[6:1], seq_half};
    bc_n[1] <= seq_n;
    for (int i = 2; i < 8; i++) begin
      bc_n[i] <= bc_n[i-1];
    end
  end

  // table builder, never held
  logic [1:0]  build_state;
  logic [5:0]  build_timer;
  logic [2:0]  build_slot;
  logic [15:0] build_lambda;
  logic        build_bank;
  logic [1:0]  ready_count;
  logic [2:0]  build_ahead;
  logic [1:0]  build_index;
  logic        start_taken;
  logic        bank_release;

  logic [55:0] byte_buffer;
  logic [3:0]  bytes_left;
  logic [5:0]  context_index;
  logic        byte_take;

  logic        conv_valid;
  logic [5:0]  conv_index;
  logic [14:0] conv_bits0;
  logic [14:0] conv_bits1;
  logic        part_valid;
  logic [5:0]  part_index;
  logic [23:0] part_low0;
  logic [22:0] part_high0;
  logic [23:0] part_low1;
  logic [22:0] part_high1;
  logic        weight_valid;
  logic [5:0]  weight_index;
  logic [23:0] weight0;
  logic [23:0] weight1;
  logic [23:0] chain0;
  logic [23:0] chain1;
  logic        build_done;

  assign ready_count = {1'b0, bank_state[0] == BANK_READY} + {1'b0, bank_state[1] == BANK_READY};
  assign build_ahead = {1'b0, queue_rd} + {1'b0, ready_count};
  assign build_index = (build_ahead >= 3'd3) ? 2'(build_ahead - 3'd3) : build_ahead[1:0];
  assign start_taken  = start && adv_rate;
  assign bank_release = bc_valid[7] && bc_n[7] == 6'd0 && adv_rate;
  assign build_done   = weight_valid && weight_index == 6'd34;

  assign snap_rd_en   = (build_state == BUILD_RUN) && build_timer[2:0] == 3'd0 && build_timer[5:3] <= 3'd4;
  assign snap_rd_slot = build_slot;
  assign snap_rd_word = {1'b0, build_timer[5:3]};
  assign byte_take    = (build_state == BUILD_RUN) && bytes_left != 4'd0 && context_index <= 6'd34;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      build_state    <= BUILD_IDLE;
      build_bank     <= 1'b0;
      bank_state[0]  <= BANK_FREE;
      bank_state[1]  <= BANK_FREE;
      snap_lock      <= 1'b0;
    end else begin
      // bank hand-over from the held side
      if (start_taken) begin
        bank_state[use_bank] <= BANK_INUSE;
      end
      if (bank_release) begin
        bank_state[bc_bank[7]] <= BANK_FREE;
      end

      case (build_state)
        BUILD_IDLE: begin
          if (queue_count > ready_count && bank_state[build_bank] == BANK_FREE) begin
            build_state              <= BUILD_LOCK;
            bank_state[build_bank]   <= BANK_BUILDING;
            snap_lock                <= 1'b1;
          end
        end
        BUILD_LOCK: begin
          if (snap_slot_valid[build_slot]) begin
            build_state <= BUILD_RUN;
          end else begin
            build_state            <= BUILD_IDLE;
            bank_state[build_bank] <= BANK_FREE;
            snap_lock              <= 1'b0;
          end
        end
        default: begin
          if (build_done) begin
            build_state            <= BUILD_IDLE;
            bank_state[build_bank] <= BANK_READY;
            build_bank             <= !build_bank;
            snap_lock              <= 1'b0;
          end
        end
      endcase
    end

    if (build_state == BUILD_IDLE) begin
      build_slot   <= (build_index == 2'd2) ? queue_slot[2] : (build_index == 2'd1) ? queue_slot[1] : queue_slot[0];
      build_lambda <= (build_index == 2'd2) ? queue_params[2][42:27]
                    : (build_index == 2'd1) ? queue_params[1][42:27] : queue_params[0][42:27];
    end
  end

  assign snap_lock_slot = build_slot;

  // snapshot words to one context a cycle
  always_ff @(posedge clk) begin
    if (build_state != BUILD_RUN) begin
      build_timer   <= 6'd0;
      bytes_left    <= 4'd0;
      context_index <= 6'd0;
    end else begin
      if (build_timer != 6'd63) begin
        build_timer <= build_timer + 6'd1;
      end
      if (snap_rd_valid) begin
        bytes_left <= 4'd8;
      end else if (bytes_left != 4'd0) begin
        bytes_left <= bytes_left - 4'd1;
      end
      if (byte_take) begin
        context_index <= context_index + 6'd1;
      end
    end

    // bit 7 of a context byte is not kept
    if (snap_rd_valid) begin
      for (int i = 0; i < 8; i++) begin
        byte_buffer[7*i +: 7] <= snap_rd_data[8*i +: 7];
      end
    end else begin
      byte_buffer <= {7'd0, byte_buffer[55:7]};
    end
  end

  // fractional bits, then weighted rates
  logic [5:0] sigma;
  logic       mps;

  assign sigma = byte_buffer[5:0];
  assign mps   = byte_buffer[6];

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      conv_valid   <= 1'b0;
      part_valid   <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      conv_valid   <= byte_take;
      part_valid   <= conv_valid;
      weight_valid <= part_valid;
    end

    conv_index <= context_index;
    conv_bits0 <= mps ? FRAC_LPS[sigma] : FRAC_MPS[sigma];
    conv_bits1 <= mps ? FRAC_MPS[sigma] : FRAC_LPS[sigma];

    // lambda times the low and high bytes, added a cycle later
    part_index <= conv_index;
    part_low0  <= {8'd0, build_lambda} * {16'd0, conv_bits0[7:0]};
    part_high0 <= {7'd0, build_lambda} * {16'd0, conv_bits0[14:8]};
    part_low1  <= {8'd0, build_lambda} * {16'd0, conv_bits1[7:0]};
    part_high1 <= {7'd0, build_lambda} * {16'd0, conv_bits1[14:8]};

    weight_index <= part_index;
    weight0      <= 24'(({8'd0, part_high0, 8'd0} + {15'd0, part_low0}) >> 7);
    weight1      <= 24'(({8'd0, part_high1, 8'd0} + {15'd0, part_low1}) >> 7);

    // own copy for the prefix sums, away from the table load
    chain0 <= 24'(({8'd0, part_high0, 8'd0} + {15'd0, part_low0}) >> 7);
    chain1 <= 24'(({8'd0, part_high1, 8'd0} + {15'd0, part_low1}) >> 7);
  end

  // rate table, two banks
  // contexts 27 to 32 live only in the last-position prefixes
  logic [47:0] weight_table [2][TAB_ENTRIES];
  logic [4:0]  table_entry;
  logic        table_write;

  assign table_write = weight_valid && (weight_index < 6'd27 || weight_index > 6'd32);
  assign table_entry = (weight_index > 6'd32) ? 5'(weight_index - 6'd6) : weight_index[4:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < TAB_ENTRIES; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (table_write && build_bank == 1'(b) && table_entry == 5'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      logic [47:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= {weight1, weight0};
      end

      assign weight_table[b][e] = entry;
    end
  end

  // last-position prefixes, P(v) for the six groups of each coordinate
  logic [26:0] prefix_table [2][2][6];
  logic [26:0] prefix_sum;
  logic        prefix_write;
  logic        prefix_coord;
  logic [1:0]  prefix_step;
  logic [26:0] prefix_base;
  logic [26:0] prefix_low;
  logic [26:0] prefix_high;
  logic [26:0] bypass_rate;

  assign prefix_write = weight_valid && weight_index >= 6'd27 && weight_index <= 6'd32;
  assign prefix_coord = weight_index >= 6'd30;
  assign prefix_step  = prefix_coord ? 2'(weight_index - 6'd30) : 2'(weight_index - 6'd27);
  assign bypass_rate  = {7'd0, build_lambda, 4'd0};
  assign prefix_base  = (prefix_step == 2'd0) ? 27'd0 : prefix_sum;
  assign prefix_low   = prefix_base + {3'd0, chain0} + ((prefix_step == 2'd2) ? bypass_rate : 27'd0);
  assign prefix_high  = prefix_base + {3'd0, chain1} + ((prefix_step == 2'd2) ? bypass_rate : {3'd0, chain0});

  always_ff @(posedge clk) begin
    if (prefix_write) begin
      prefix_sum <= prefix_base + {2'd0, chain1, 1'b0};
    end
  end

  // the sums are registered once before they fan out to the prefix groups
  logic        store_write;
  logic        store_bank;
  logic        store_coord;
  logic [1:0]  store_step;
  logic [26:0] store_low;
  logic [26:0] store_high;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= prefix_write;
    end
    store_bank  <= build_bank;
    store_coord <= prefix_coord;
    store_step  <= prefix_step;
    store_low   <= prefix_low;
    store_high  <= prefix_high;
  end

  for (genvar b = 0; b < 2; b++) begin : g_prefix_bank
    for (genvar c = 0; c < 2; c++) begin : g_coord
      for (genvar q = 0; q < 3; q++) begin : g_step
        logic step_clk;

        clock_gate u_gate (
          .clk        (clk),
          .enable     (store_write && store_bank == 1'(b) && store_coord == 1'(c) && store_step == 2'(q)),
          .test_enable(scan_en),
          .gated_clk  (step_clk)
        );

        logic [26:0] low;
        logic [26:0] high;

        always_ff @(posedge step_clk) begin
          low  <= store_low;
          high <= store_high;
        end

        assign prefix_table[b][c][2*q]   = low;
        assign prefix_table[b][c][2*q+1] = high;
      end
    end
  end

  // broadcast for the position entering the lanes' gather stage
  logic [5:0] cast_n;
  logic       cast_bank;
  logic [1:0] cast_sub;
  logic [4:0] pair_base;

  assign cast_n    = bc_n[7];
  assign cast_bank = bc_bank[7];
  assign cast_sub  = cast_n[5:4];
  assign pair_base = (cast_sub == 2'd0) ? 5'd0 : 5'd2;

  // last-position rate, a cycle ahead so that it leaves from a register
  logic [5:0] early_n;
  logic [2:0] early_x;
  logic [2:0] early_y;
  logic [26:0] prefix_by_pos [2][2][8];

  // positions 4, 5 and 6, 7 share a prefix
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 2; c++) begin
        for (int v = 0; v < 8; v++) begin
          prefix_by_pos[b][c][v] = prefix_table[b][c][(v < 4) ? v : 4 + v / 6];
        end
      end
    end
  end

  assign early_n = bc_n[6];
  assign early_x = {early_n[5], POS_X[2*early_n[3:0] +: 2]};
  assign early_y = {early_n[4], POS_Y[2*early_n[3:0] +: 2]};

  always_ff @(posedge clk_seq) begin
    rate_last <= {1'b0, prefix_by_pos[bc_bank[6]][0][early_x]} + {1'b0, prefix_by_pos[bc_bank[6]][1][early_y]};
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [4:0] sig_entry;
      if (cast_n == 6'd0) begin
        sig_entry = 5'd0;
      end else if (cast_sub == 2'd0) begin
        sig_entry = 5'(1 + t);
      end else begin
        sig_entry = 5'(4 + t);
      end
      rate_sig[48*t +: 48] = weight_table[cast_bank][sig_entry];
    end

    for (int cs = 0; cs < 2; cs++) begin
      for (int c1 = 0; c1 < 4; c1++) begin
        rate_gt1[192*cs + 48*c1 +: 48] = weight_table[cast_bank][5'd7 + {pair_base[2:0] + 3'(cs), 2'b00} + 5'(c1)];
      end
      rate_gt2[48*cs +: 48]  = weight_table[cast_bank][5'd23 + pair_base + 5'(cs)];
      rate_csbf[48*cs +: 48] = weight_table[cast_bank][5'd27 + 5'(cs)];
    end
  end

endmodule
