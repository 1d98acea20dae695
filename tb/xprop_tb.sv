`timescale 1ns/10ps

module xprop_tb;

  localparam int RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 64;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         lvl_ready = 0;
  logic         pt_in_valid = 0;
  logic [511:0] pt_in_data = '0;

  logic         res_ready;
  logic         ctx_ready;
  logic         lvl_valid;
  logic [63:0]  lvl_data;
  logic [1:0]   lvl_cand;
  logic         lvl_last;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         ring_out;
  logic [15:0]  scan_out;

  clary_fdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(1'b0),
    .res_data('0),
    .res_mvbits('0),
    .res_slot('0),
    .res_first(1'b0),
    .res_last(1'b0),
    .res_ready(res_ready),
    .ctx_valid(1'b0),
    .ctx_data('0),
    .ctx_slot('0),
    .ctx_first(1'b0),
    .ctx_last(1'b0),
    .ctx_ready(ctx_ready),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .lvl_cand(lvl_cand),
    .lvl_last(lvl_last),
    .lvl_ready(lvl_ready),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #7 ring_clk = ~ring_clk;

  int unknowns;
  int checks;

  task automatic expect_known(string name, logic [511:0] value, int edge_count);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      $display("xprop_tb: unknown %s after clk edge %0d", name, edge_count);
    end
  endtask

  // pass-through values by the falling edge at which they were applied
  logic [512:0] pt_applied [RESET_CYCLES + RUN_CYCLES + 1];
  int           seed = 7;

  // resets and ready: outputs are read and inputs change at falling edges
  initial begin
    static int edge_count = 0;

    // a run that does not start from X proves nothing
    #1;
    if (!$isunknown({res_ready, ctx_ready, lvl_valid, ring_out})) begin
      unknowns++;
      $display("xprop_tb: the control outputs are known before the first edge, so the run did not start from X");
    end

    pt_applied[0] = {pt_in_valid, pt_in_data};
    repeat (RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
      edge_count++;

      // ready, valid and the framing outputs are set on the first edge of the reset
      expect_known("res_ready", res_ready, edge_count);
      expect_known("ctx_ready", ctx_ready, edge_count);
      expect_known("lvl_valid", lvl_valid, edge_count);
      expect_known("lvl_last and lvl_cand", {lvl_last, lvl_cand}, edge_count);

      // the pass-through registers are on no reset
      if (edge_count >= 3) begin
        expect_known("pt_out_valid", pt_out_valid, edge_count);
        checks++;
        if ({pt_out_valid, pt_out_data} !== pt_applied[edge_count - 2]) begin
          unknowns++;
          $display("xprop_tb: pt_out differs from pt_in two edges before, after clk edge %0d", edge_count);
        end
      end

      pt_in_valid = $random(seed);
      for (int word = 0; word < 16; word++) pt_in_data[32 * word +: 32] = $random(seed);
      pt_applied[edge_count] = {pt_in_valid, pt_in_data};
      if (edge_count == RESET_CYCLES) rst_n = 1;
      if (edge_count == RESET_CYCLES + 4) lvl_ready = 1;
    end
    $display("xprop_tb: scan_out %b, lvl_last %b, lvl_cand %b at the end", scan_out, lvl_last, lvl_cand);
    $display("xprop_tb: done, %0d checks, %0d unknown", checks, unknowns);
    $finish;
  end

  initial begin
    static int edge_count = 0;
    forever begin
      @(negedge ring_clk);
      edge_count++;
      if ($isunknown(ring_out)) begin
        unknowns++;
        $display("xprop_tb: unknown ring_out after ring_clk edge %0d", edge_count);
      end
      checks++;
      if (edge_count == RESET_CYCLES) ring_rst_n = 1;
    end
  end

endmodule
