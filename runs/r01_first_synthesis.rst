R01 first synthesis with four lanes
===================================

The first synthesis of the full RTL (LVT cells, four lanes) gave 82,082
cells against the estimate of 52,600. Each lane took 13,728 cells, about
twice its estimate of 7,000, while the other units came close to theirs.

=============== ======== ==========
Unit            Cells    Estimate
=============== ======== ==========
u_lane[k], each 13,728   7,000
u_xform         9,181    7,500
u_rate_prep     7,259    7,000
u_res_in        2,323    3,000
u_ring          1,763    2,000
u_pass_through  1,539    1,600
u_lvl_out       895      700
u_snap_store    853      1,500
u_decide        463      800
top             2,894    500
total           82,082   52,600
=============== ======== ==========

Two causes make up the lane's excess. The loop's three speculative cost
sets with their bypass products take about 1,800 cells, and every flop is
followed by an inverter (2,363 INVx1 in a lane of 2,270 flops), because the
kit's scan flops have only an inverted output and registers keep their
polarity for the equivalence check.

The plan sets ``LANES`` from this count, to come nearest 52,000 placed
cells. Three lanes came to 65,889 cells in the next synthesis, so the
block is built with three lanes and seven macros.
