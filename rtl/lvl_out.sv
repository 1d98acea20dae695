module lvl_out #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                lvl_ready,
  output logic                adv_xform,
  output logic                adv_rate,
  output logic [LANES-1:0]    adv_lane,
  output logic                adv_out,

  input  logic                dec_valid,
  input  logic [1:0]          dec_cand,
  input  logic                dec_half,

  output logic                lvl_rd_en,
  output logic [5:0]          lvl_rd_addr,
  input  logic [64*LANES-1:0] lvl_rdata,
  output logic                lvl_done,

  output logic                lvl_valid,
  output logic [63:0]         lvl_data,
  output logic [1:0]          lvl_cand,
  output logic                lvl_last
);

  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // ready port register, one copy per load; on during reset. A low ready
  // holds only while a beat waits, so a receiver may wait for lvl_valid.
  logic advance;

  assign advance = lvl_ready || !lvl_valid || !rst_n;

  always_ff @(posedge clk) begin
    adv_xform <= advance;
    adv_rate  <= advance;
    adv_lane  <= {LANES{advance}};
    adv_out   <= advance;
  end

  logic clk_held;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (adv_out),
    .test_enable(scan_en),
    .gated_clk  (clk_held)
  );

  // winners waiting for their level reads
  logic [1:0] queue_valid;
  logic [1:0] queue_cand [2];
  logic       queue_half [2];
  logic [3:0] read_word;
  logic       read_issue;
  logic       read_end;
  logic       beat_valid;
  logic [1:0] beat_cand;
  logic       beat_last;

  assign read_issue  = queue_valid[0];
  assign read_end    = read_issue && read_word == 4'd15;
  assign lvl_rd_en   = read_issue && adv_out;
  assign lvl_rd_addr = {1'b0, queue_half[0], read_word};

  always_ff @(posedge clk_held) begin
    if (!rst_q_n) begin
      queue_valid <= 2'b00;
      read_word   <= 4'd0;
      beat_valid  <= 1'b0;
      lvl_done    <= 1'b0;
    end else begin
      if (read_end) begin
        queue_valid <= {dec_valid && queue_valid[1], dec_valid || queue_valid[1]};
      end else if (dec_valid) begin
        queue_valid <= {queue_valid[0], 1'b1};
      end
      if (read_issue) begin
        read_word <= read_word + 4'd1;
      end
      beat_valid <= read_issue;
      lvl_done   <= read_end;
    end

    if (read_end) begin
      queue_cand[0] <= queue_valid[1] ? queue_cand[1] : dec_cand;
      queue_half[0] <= queue_valid[1] ? queue_half[1] : dec_half;
      queue_cand[1] <= dec_cand;
      queue_half[1] <= dec_half;
    end else if (dec_valid) begin
      if (queue_valid[0]) begin
        queue_cand[1] <= dec_cand;
        queue_half[1] <= dec_half;
      end else begin
        queue_cand[0] <= dec_cand;
        queue_half[0] <= dec_half;
      end
    end

    beat_cand <= queue_cand[0];
    beat_last <= read_word == 4'd15;
  end

  // port register and two-entry skid, steered by the raw ready
  logic        slot_valid_1;
  logic        slot_valid_2;
  logic        push;
  logic        pop;
  logic [63:0] push_data;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic [66:0] slot [3];
  logic [66:0] slot_next [3];

  assign push      = beat_valid && adv_out;
  assign pop       = lvl_valid && lvl_ready;
  assign push_data = lvl_rdata[64*beat_cand +: 64];
  assign fill      = {slot_valid_2, slot_valid_1, lvl_valid};

  always_comb begin
    logic [2:0] shifted;
    shifted = pop ? {1'b0, fill[2:1]} : fill;
    for (int i = 0; i < 3; i++) begin
      slot_next[i] = slot[i];
    end
    if (pop) begin
      slot_next[0] = slot[1];
      slot_next[1] = slot[2];
    end
    fill_next = shifted;
    if (push) begin
      if (!shifted[0]) begin
        slot_next[0] = {beat_cand, beat_last, push_data};
        fill_next[0] = 1'b1;
      end else if (!shifted[1]) begin
        slot_next[1] = {beat_cand, beat_last, push_data};
        fill_next[1] = 1'b1;
      end else begin
        slot_next[2] = {beat_cand, beat_last, push_data};
        fill_next[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
    end else begin
      lvl_valid <= fill_next[0];
    end
    if (!rst_q_n) begin
      slot_valid_1 <= 1'b0;
      slot_valid_2 <= 1'b0;
    end else begin
      slot_valid_1 <= fill_next[1];
      slot_valid_2 <= fill_next[2];
    end
    for (int i = 0; i < 3; i++) begin
      slot[i] <= slot_next[i];
    end

    // framing outputs are known from reset on, like lvl_valid
    if (!rst_n) begin
      slot[0][66:64] <= 3'd0;
    end
  end

  assign lvl_data = slot[0][63:0];
  assign lvl_last = slot[0][64];
  assign lvl_cand = slot[0][66:65];

endmodule
