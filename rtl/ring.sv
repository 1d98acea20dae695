module ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  output logic [343:0] param_sets,
  output logic         sets_valid
);

  // ring_clk side
  logic [343:0] shift_reg;
  logic [343:0] update_reg;
  logic         update_valid;
  logic         update_pending;
  logic         request;
  logic         ack_ring;
  logic         need_ring;
  logic         busy;
  logic         take_update;
  logic         resend;
  logic         shift_clk;
  logic         update_clk;

  // clk side
  logic         rst_q_n;
  logic         request_core;
  logic         ack;
  logic         need;
  logic         load;
  logic         sets_clk;

  // shift register
  clock_gate u_gate_shift (
    .clk        (ring_clk),
    .enable     (ring_shift | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else begin
      shift_reg <= {ring_in, shift_reg[343:1]};
    end
  end

  assign ring_out = shift_reg[0];

  // update registers
  assign busy        = request | ack_ring;
  assign take_update = (ring_update | update_pending) & ~busy;
  assign resend      = ~busy & need_ring & update_valid & ~ring_update & ~update_pending;

  // no reset here: the core can still be copying these for a few clk
  // cycles after a ring reset edge, and must see them stable
  clock_gate u_gate_update (
    .clk        (ring_clk),
    .enable     (take_update & ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_reg <= shift_reg;
  end

  // request side of the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update_valid   <= 1'b0;
      update_pending <= 1'b0;
      request        <= 1'b0;
    end else if (take_update) begin
      update_valid   <= 1'b1;
      update_pending <= 1'b0;
      request        <= 1'b1;
    end else begin
      if (ring_update) begin
        update_pending <= 1'b1;
      end
      if (request && ack_ring) begin
        request <= 1'b0;
      end else if (resend) begin
        request <= 1'b1;
      end
    end
  end

  sync_2ff u_sync_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (ack),
    .q    (ack_ring)
  );

  sync_2ff u_sync_need (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (need),
    .q    (need_ring)
  );

  // core side
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  sync_2ff u_sync_req (
    .clk  (clk),
    .rst_n(rst_q_n),
    .d    (request),
    .q    (request_core)
  );

  assign load = request_core & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ack        <= 1'b0;
      sets_valid <= 1'b0;
      need       <= 1'b0;
    end else begin
      if (load) begin
        ack        <= 1'b1;
        sets_valid <= 1'b1;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
      need <= ~(sets_valid | load);
    end
  end

  // the update registers hold still while request_core is high, so the
  // copy needs no synchroniser of its own
  clock_gate u_gate_sets (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (sets_clk)
  );

  always_ff @(posedge sets_clk) begin
    param_sets <= update_reg;
  end

endmodule
