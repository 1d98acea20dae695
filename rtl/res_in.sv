module res_in #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 adv_xform,

  input  logic                 res_valid,
  input  logic [87:0]          res_data,
  input  logic [7:0]           res_mvbits,
  input  logic [2:0]           res_slot,
  input  logic                 res_first,
  input  logic                 res_last,
  output logic                 res_ready,

  input  logic [343:0]         param_sets,
  input  logic                 sets_valid,

  output logic                 row_valid,
  output logic [87:0]          row_data,
  output logic                 row_last,
  input  logic                 row_take,
  output logic [2:0]           desc_slot,
  output logic [42:0]          desc_params,
  output logic [8*LANES-1:0]   desc_mvbits
);

  localparam int DEPTH = 16;

  logic               rst_q_n;
  logic               move;
  logic               discard;
  logic [4:0]         beat_index;

  // port registers
  logic               in_valid;
  logic [87:0]        in_data;
  logic [7:0]         in_mvbits;
  logic [2:0]         in_slot;
  logic               in_last;
  logic [42:0]        in_params;
  logic               in_first;
  logic               in_row0;
  logic [1:0]         in_cand;

  // residual buffer
  logic [88:0]        entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [3:0]         write_ptr;
  logic [3:0]         read_ptr;
  logic [4:0]         count;
  logic [4:0]         count_next;
  logic               pop;

  // block descriptors
  logic [2:0]         block_slot [2];
  logic [42:0]        block_params [2];
  logic [8*LANES-1:0] block_mvbits [2];
  logic               desc_write;
  logic               desc_read;
  logic               read_clk;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // port and framing
  assign move = res_valid & res_ready;

  always_ff @(posedge clk) begin
    in_data   <= res_data;
    in_mvbits <= res_mvbits;
    in_slot   <= res_slot;
    in_last   <= res_last;
    in_params <= param_sets[43*res_slot +: 43];
    in_first  <= beat_index == 5'd0;
    in_row0   <= beat_index[2:0] == 3'd0;
    in_cand   <= beat_index[4:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_valid   <= 1'b0;
      discard    <= 1'b1;
      beat_index <= '0;
    end else begin
      in_valid <= move & (~discard | res_first);
      // after reset, beats are dropped up to the next first beat
      if (move && (!discard || res_first)) begin
        discard    <= 1'b0;
        beat_index <= res_last ? '0 : beat_index + 5'd1;
      end
    end
  end

  // buffer write side
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_ptr == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [88:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {in_last, in_data};
    end

    assign entry[i] = stored;
  end

  assign pop        = row_take & adv_xform & row_valid;
  assign count_next = count + 5'(in_valid) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr  <= '0;
      count      <= '0;
      desc_write <= 1'b0;
    end else begin
      count <= count_next;
      if (in_valid) begin
        write_ptr <= write_ptr + 4'd1;
        if (in_last) begin
          desc_write <= ~desc_write;
        end
      end
    end
  end

  // one beat may sit in the port register, so two free entries are needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= sets_valid && (count_next + 5'(res_ready) <= 5'd14);
    end
  end

  // descriptor write
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_slot[desc_write]   <= in_slot;
      block_params[desc_write] <= in_params;
    end
    for (int k = 0; k < LANES; k++) begin
      if (in_valid && in_row0 && in_cand == 2'(k)) begin
        block_mvbits[desc_write][8*k +: 8] <= in_mvbits;
      end
    end
  end

  // read side, held with the transform
  clock_gate u_gate_read (
    .clk        (clk),
    .enable     (adv_xform),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_q_n) begin
      read_ptr  <= '0;
      desc_read <= 1'b0;
    end else if (row_take && row_valid) begin
      read_ptr <= read_ptr + 4'd1;
      if (row_last) begin
        desc_read <= ~desc_read;
      end
    end
  end

  assign row_valid   = count != 5'd0;
  assign row_data    = entry[read_ptr][87:0];
  assign row_last    = entry[read_ptr][88];
  assign desc_slot   = block_slot[desc_read];
  assign desc_params = block_params[desc_read];
  assign desc_mvbits = block_mvbits[desc_read];

endmodule
