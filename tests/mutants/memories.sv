// the memory macros with one register a word, so that the words of two copies pair by name
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0][63:0] words;

  for (genvar i = 0; i < 64; i++) begin : g_word
    logic [63:0] word;

    always_ff @(posedge wclk) begin
      if (wen_in && waddr_in == 6'(i)) begin
        word <= (word & ~wmask_in) | (wdata_in & wmask_in);
      end
    end

    assign words[i] = word;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [127:0][63:0] words;

  for (genvar i = 0; i < 128; i++) begin : g_word
    logic [63:0] word;

    always_ff @(posedge clk) begin
      if (ce_in && we_in && addr_in == 7'(i)) begin
        word <= wd_in;
      end
    end

    assign words[i] = word;
  end

  // the read word is lost on a write, as in the simulation model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= we_in ? 64'bx : words[addr_in];
    end
  end

endmodule
