R13 hold buffers by class, and scan stitching by clock net
==========================================================

``make path-report`` sorts every hold buffer of the final layout by the
class of the path that it delays, from the end it feeds and the start
behind it, and gives the corner with less hold slack at that end. On the
layout of R12, scan shift links took 3,859 of the 6,048 hold buffers.

A scan link runs from one flop's QN straight to the next flop's SI. Its
delay at FF is the clock-to-output alone, about 34 ps, against 8 ps of
uncertainty, about 4.5 ps of hold time, the 5 ps repair margin and the
skew between the two flops. The stitch followed a snake through bands of
rows, so neighbours in a chain often sat on different clock-gate
subtrees. One such link, from ``u_lane[2].u_core.r_gt2[1][0][7]`` on the
tree behind the lane's pair gate to ``u_lane[2].u_core.h_floor_ok`` behind
its gather gate, saw the capture clock 24 ps after the launch clock and
needed a delay cell::

    143.97 ^ u_lane[2].u_core.r_gt2[1][0][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    177.93 v u_lane[2].u_core.r_gt2[1][0][7]$_DFF_P_/QN
    199.91 v hold13323/Y (HB2xp67_ASAP7_75t_L)
    168.19 ^ u_lane[2].u_core.h_floor_ok$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     23.30   slack (MET)

The stitch now walks the flops of one clock net (the clock root or one
gate's output) before it moves to the next. The 146 nets are taken in a
snake of their centres through 20 um bands, and each net's flops in the
5 um snake as before. The chains keep their lengths (1,239 flops in
chains 0 to 13, 1,237 in chain 14, 695 on ring_clk). Commit 49cb279
holds the change, and the flow was run from global placement to GDS.

=================================== ============ ============
Hold buffers (SS and FF binding)    R12          R13
=================================== ============ ============
scan shift                          3,859        114
port inputs                         1,394        1,404
memory inputs (lanes, snapshot)     747          663
functional, all units               48           84
total                               6,048        2,262
placed cells                        81,347       78,065
=================================== ============ ============

The layout was judged with ``signoff run --only slack,electrical,clocks``,
and all three checks passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.952 setup_slack_ns=0.021231 hold_slack_ns=0.003905


=============================== ============ ============
Slack (ps)                      R12          R13
=============================== ============ ============
setup at SS, func               +16.9        +21.2
hold at SS, func                +8.7         +5.7
hold at TT, func                +6.8         +8.0
hold at FF, func                +4.3         +3.9
=============================== ============ ============

Every remaining class has its own cause. The input ports are timed from
the mean clock arrival with no minimum input delay, so each port register
whose clock arrives late needs one or two delay cells. The memories need
about 50 ps of hold at their pins at every corner. Neither is changed
here, because both follow from the specification's port budgets and the
memory views. All but 9 of the buffers bind at FF.

The five worst paths of each mode, from ``build/flow/reports/worst_paths.txt``
(flow timing with the router's extraction; depth counts cells after the
launch flop, and the wire share is the net delay between pins, since a
wire's load shows in the delay of the cell that drives it)::

    report                 slack  from        to          depth   data  cell  wire  endpoint
    worst_func_SS_max       16.5  u_xform     u_xform        28  866.1   99%    1%  u_xform.result[6][15]
    worst_func_SS_max       16.7  u_lane[2]   u_lane[2]      29  880.4  100%    0%  u_lane[2].u_core.mv_cost[27]
    worst_func_SS_max       17.6  u_lane[1]   u_lane[1]      30  872.4  100%    0%  u_lane[1].u_core.mv_cost[27]
    worst_func_SS_max       17.8  u_xform     u_xform        28  865.6   99%    1%  u_xform.result[6][14]
    worst_func_SS_max       18.2  u_lane[2]   u_lane[2]      32  872.1   99%    1%  u_lane[2].u_core.e_prod[31]
    worst_func_FF_min        5.1  port scan_in u_res_in       1   39.5   88%   12%  u_res_in.g_entry[14].stored[46]
    worst_func_FF_min        5.1  u_ring      u_ring          0   30.3  100%    0%  u_ring.shift_reg[294]
    worst_func_FF_min        5.1  u_ring      u_ring          0   29.9  100%    0%  u_ring.shift_reg[239]
    worst_func_FF_min        5.1  u_ring      u_ring          0   29.9  100%    0%  u_ring.shift_reg[166]
    worst_func_FF_min        5.2  u_xform     u_xform         0   22.7   99%    1%  u_xform.m_odd_18[3][4]

In shift mode the hold paths are the same as in func, because the scan
flops' hold arcs on SI and D do not depend on scan_en. Setup in shift
mode has more than 3.3 ns to spare; its worst paths run from ring_rst_n
into the ring's shift register (9 cells, 608 ps). The setup paths of func
are adder and compressor chains of 28 to 32 cells in the transform and
the lanes. The sign-off slack check reads hold at FF 0.4 ps lower than
before, at a scan link of the ring chain, still above zero.
