Release 1.2, RTL: each lane forms an exclusion flag where it loads its mv_bits register
at block start, carries it with the half flag into the tail and presents it beside its total.
The select stage of the decision orders candidates by flag, then total, then index.

diff -ruN a/rtl/clary_fdu.sv b/rtl/clary_fdu.sv
--- a/rtl/clary_fdu.sv
+++ b/rtl/clary_fdu.sv
@@ -103,6 +103,7 @@
   logic [40*LANES-1:0] lane_total;
   logic [LANES-1:0]    lane_total_valid;
   logic [LANES-1:0]    lane_total_half;
+  logic [LANES-1:0]    lane_excluded;
   logic                dec_valid;
   logic [1:0]          dec_cand;
   logic                dec_half;
@@ -238,7 +239,8 @@
       .lvl_rdata  (lvl_rdata[64*k +: 64]),
       .total_valid(lane_total_valid[k]),
       .total      (lane_total[40*k +: 40]),
-      .total_half (lane_total_half[k])
+      .total_half (lane_total_half[k]),
+      .total_excluded(lane_excluded[k])
     );
   end
 
@@ -262,6 +264,7 @@
     .scan_en    (scan_en),
     .adv_out    (adv_out),
     .lane_total (lane_total),
+    .lane_excluded(lane_excluded),
     .total_valid(lane_total_valid[0]),
     .total_half (lane_total_half[0]),
     .dec_valid  (dec_valid),
diff -ruN a/rtl/decide.sv b/rtl/decide.sv
--- a/rtl/decide.sv
+++ b/rtl/decide.sv
@@ -7,6 +7,7 @@
   input  logic                adv_out,
 
   input  logic [40*LANES-1:0] lane_total,
+  input  logic [LANES-1:0]    lane_excluded,
   input  logic                total_valid,
   input  logic                total_half,
 
@@ -39,15 +40,36 @@
     end
   end
 
+  // a missing fourth lane counts as excluded
+  logic [3:0] excluded;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      excluded[k] = (k < LANES) ? lane_excluded[k] : 1'b1;
+    end
+  end
+
   // pairwise compares, then a select, ties to the lower index
   logic       pair_valid;
   logic       pair_half;
   logic       less_10;
   logic       less_32;
   logic [1:0] less_high [2];
+  logic       key_10;
+  logic       key_32;
+  logic [1:0] key_high [2];
   logic       high_wins;
 
-  assign high_wins = less_high[less_32][less_10];
+  // The flag ranks above the total: where two flags differ the excluded candidate loses,
+  // else the compare of the totals stands. A lane's flag holds from its tail until the next
+  // block's, so the select reads the flags directly and the total compares keep their stage.
+  assign key_10         = (excluded[1] != excluded[0]) ? excluded[0] : less_10;
+  assign key_32         = (excluded[3] != excluded[2]) ? excluded[2] : less_32;
+  assign key_high[0][0] = (excluded[2] != excluded[0]) ? excluded[0] : less_high[0][0];
+  assign key_high[0][1] = (excluded[2] != excluded[1]) ? excluded[1] : less_high[0][1];
+  assign key_high[1][0] = (excluded[3] != excluded[0]) ? excluded[0] : less_high[1][0];
+  assign key_high[1][1] = (excluded[3] != excluded[1]) ? excluded[1] : less_high[1][1];
+  assign high_wins      = key_high[key_32][key_10];
 
   always_ff @(posedge clk_held) begin
     if (!rst_q_n) begin
@@ -65,7 +87,7 @@
     less_high[1] <= {totals[3] < totals[1], totals[3] < totals[0]};
 
     dec_half <= pair_half;
-    dec_cand <= high_wins ? {1'b1, less_32} : {1'b0, less_10};
+    dec_cand <= high_wins ? {1'b1, key_32} : {1'b0, key_10};
   end
 
 endmodule
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -27,7 +27,8 @@
 
   output logic         total_valid,
   output logic [39:0]  total,
-  output logic         total_half
+  output logic         total_half,
+  output logic         total_excluded
 );
 
   localparam logic [31:0] POS_X = 32'b11111011100111100100100100010000;
@@ -138,6 +139,7 @@
   logic [7:0]  mv_bits;
   logic [27:0] mv_step;
   logic [27:0] mv_cost;
+  logic        mv_excluded;
 
   always_ff @(posedge clk_read) begin
     if (!rst_q_n) begin
@@ -163,6 +165,7 @@
     // mvbits times the bypass rate, one bit a cycle
     if (a_valid && a_n == 6'd63) begin
       mv_bits <= seq_mvbits;
+      mv_excluded <= seq_mvbits == 8'hff;
       mv_step <= {8'd0, a_params[42:27], 4'd0};
       mv_cost <= 28'd0;
     end else begin
@@ -698,6 +701,7 @@
   logic        i_first;
   logic        i_counted;
   logic        i_half;
+  logic        i_excluded;
   logic [15:0] i_level;
   logic [39:0] i_dist;
   logic [29:0] i_rate;
@@ -762,6 +766,7 @@
     i_rate  <= (pick == PICK_ZERO) ? {6'd0, sel_zero} : (pick == PICK_FLOOR) ? sel_floor : sel_ceil;
     if (h_valid && h_n == 6'd63) begin
       i_half <= a_half;
+      i_excluded <= mv_excluded;
     end
 
     // rates of sub-blocks 1 and 2 wait in the account for their coded flags
@@ -788,6 +793,7 @@
   logic [47:0] level_pack;
   logic        t_valid;
   logic        t_half;
+  logic        t_excluded;
   logic [40:0] tail_sum;
   logic [23:0] csbf_one;
   logic [23:0] csbf_two;
@@ -816,6 +822,7 @@
     endcase
     if (i_valid && i_n == 6'd0) begin
       t_half <= i_half;
+      t_excluded <= i_excluded;
     end
 
     // rates of the sub-block so far, and whether it is coded
@@ -858,4 +865,7 @@
   assign csbf_two = (tail_seen && tail_last_sub == 2'd3) ? tail_rate[tail_csbf[3]][tail_csbf[2]] : 24'd0;
   assign tail_sum = {1'b0, total_run} + {5'd0, tail_add};
 
+  // the block's exclusion flag holds from its tail until the next block's tail
+  assign total_excluded = t_excluded;
+
 endmodule
