module snap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  output logic [63:0] snap_rd_data,
  output logic [7:0]  snap_slot_valid,
  input  logic        snap_lock,
  input  logic [2:0]  snap_lock_slot
);

  logic        rst_q_n;
  logic        move;
  logic        discard;
  logic [3:0]  beat_index;

  // port registers
  logic        in_valid;
  logic [63:0] in_data;
  logic [2:0]  in_slot;
  logic        in_first;
  logic [3:0]  in_word;
  logic [2:0]  block_slot;
  logic [2:0]  beat_slot;

  // staging buffer
  logic [63:0] stage_data [4];
  logic [2:0]  stage_slot [4];
  logic [3:0]  stage_word [4];
  logic [3:0]  stage_clk;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;

  // memory port
  logic        write_ok;
  logic        mem_en;
  logic [6:0]  mem_addr;
  logic [63:0] mem_rd_data;
  logic        read_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // port and framing
  assign move = ctx_valid & ctx_ready;

  always_ff @(posedge clk) begin
    in_data  <= ctx_data;
    in_slot  <= ctx_slot;
    in_first <= beat_index == 4'd0;
    in_word  <= beat_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_valid   <= 1'b0;
      discard    <= 1'b1;
      beat_index <= '0;
    end else begin
      in_valid <= move & (~discard | ctx_first);
      // after reset, beats are dropped up to the next first beat
      if (move && (!discard || ctx_first)) begin
        discard    <= 1'b0;
        beat_index <= ctx_last ? '0 : beat_index + 4'd1;
      end
    end
  end

  assign beat_slot = in_first ? in_slot : block_slot;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_slot <= in_slot;
    end
  end

  // staging buffer
  for (genvar i = 0; i < 4; i++) begin : g_stage
    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_ptr == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[i])
    );

    logic [63:0] stored_data;
    logic [2:0]  stored_slot;
    logic [3:0]  stored_word;

    always_ff @(posedge stage_clk[i]) begin
      stored_data <= in_data;
      stored_slot <= beat_slot;
      stored_word <= in_word;
    end

    assign stage_data[i] = stored_data;
    assign stage_slot[i] = stored_slot;
    assign stage_word[i] = stored_word;
  end

  // reads go first, and a locked slot is never written
  assign write_ok   = count != 3'd0 && !snap_rd_en && !(snap_lock && stage_slot[read_ptr] == snap_lock_slot);
  assign count_next = count + 3'(in_valid) - 3'(write_ok);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      count <= count_next;
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (write_ok) begin
        read_ptr <= read_ptr + 2'd1;
      end
    end
  end

  // one beat may sit in the port register, so two free entries are needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_ready <= 1'b0;
    end else begin
      ctx_ready <= rst_q_n && (count_next + 3'(ctx_ready) <= 3'd2);
    end
  end

  // slot flags, a new first beat wins over a finishing write
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      snap_slot_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (in_valid && in_first && in_slot == 3'(s)) begin
          snap_slot_valid[s] <= 1'b0;
        end else if (write_ok && stage_word[read_ptr] == 4'd15 && stage_slot[read_ptr] == 3'(s)) begin
          snap_slot_valid[s] <= 1'b1;
        end
      end
    end
  end

  // snapshot memory
  assign mem_en   = snap_rd_en | write_ok;
  assign mem_addr = snap_rd_en ? {snap_rd_slot, snap_rd_word} : {stage_slot[read_ptr], stage_word[read_ptr]};

  sram_128x64 u_snap_mem (
    .clk    (clk),
    .en     (mem_en),
    .wr_en  (~snap_rd_en),
    .addr   (mem_addr),
    .wr_data(stage_data[read_ptr]),
    .rd_data(mem_rd_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      read_q        <= 1'b0;
      snap_rd_valid <= 1'b0;
    end else begin
      read_q        <= snap_rd_en;
      snap_rd_valid <= read_q;
    end
  end

  clock_gate u_gate_data (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    snap_rd_data <= mem_rd_data;
  end

endmodule
