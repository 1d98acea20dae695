`timescale 1ns/10ps

module scan_shift_tb;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  clary_fdu dut (
    .clk(clk),
    .rst_n(1'b1),
    .res_valid(1'b0),
    .res_data('0),
    .res_mvbits('0),
    .res_slot('0),
    .res_first(1'b0),
    .res_last(1'b0),
    .res_ready(),
    .ctx_valid(1'b0),
    .ctx_data('0),
    .ctx_slot('0),
    .ctx_first(1'b0),
    .ctx_last(1'b0),
    .ctx_ready(),
    .lvl_valid(),
    .lvl_data(),
    .lvl_cand(),
    .lvl_last(),
    .lvl_ready(1'b1),
    .pt_in_valid(1'b0),
    .pt_in_data('0),
    .pt_out_valid(),
    .pt_out_data(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_in(1'b0),
    .ring_out(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the clocks differ in period, so a flop on the wrong clock breaks its chain
  always #5 clk = ~clk;
  always #7 ring_clk = ~ring_clk;

  int          cycles;
  string       trace;
  int          file;
  logic [31:0] state [16];
  logic [15:0] clk_sample;
  logic [15:0] ring_sample;
  bit          clk_done;
  bit          ring_done;

  // one xorshift generator per chain, since the low bits of $random repeat early
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    foreach (state[chain]) state[chain] = 32'h9e3779b9 * (chain + 1);
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "scan_shift_tb: +cycles and +trace are required");
    end
    file = $fopen(trace, "w");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot write %s", trace);
  end

  // inputs change and outputs are read at the falling edge of each chain's clock
  initial begin
    #1;
    repeat (cycles) begin
      @(negedge clk);
      clk_sample = scan_out;
      for (int chain = 0; chain < 15; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      $fwrite(file, "clk %b %b\n", scan_in, clk_sample);
    end
    clk_done = 1;
  end

  initial begin
    #1;
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_sample = scan_out;
      state[15] = next_state(state[15]);
      scan_in[15] = state[15][31];
      $fwrite(file, "ring %b %b\n", scan_in, ring_sample);
    end
    ring_done = 1;
  end

  initial begin
    wait (clk_done && ring_done);
    $fclose(file);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
