module pass_through (
  input  logic         clk,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data
);

  // west column
  logic         stage1_valid;
  logic [511:0] stage1_data;

  // east column
  logic         stage2_valid;
  logic [511:0] stage2_data;

  always_ff @(posedge clk) begin
    stage1_valid <= pt_in_valid;
    stage1_data  <= pt_in_data;
  end

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign pt_out_valid = stage2_valid;
  assign pt_out_data  = stage2_data;

endmodule
