R03 retimed RTL, through global route
=====================================

The four path classes of R02 were shortened in the RTL: a stage between
the transform's butterfly and adder tree, the lambda multiplier split into
two partial products with its weights and prefix sums registered before
their fan-out, the lane's position decode, signed levels and compares
formed a stage earlier for each previous decision, the zero-level squarer
split in three, and the decision's pairwise compares registered. The bench
passed unchanged with one block per 64 cycles.

================ ===================== =====================
Placed, SS       Before (R02)          After
================ ===================== =====================
WNS, LVT+SLVT    -33.2 ps              0 (worst end +30 ps)
TNS, LVT+SLVT    -450 ps               0
SLVT share       30.2%                 17.4%
WNS, LVT alone   -150.9 ps             0 (worst end +25 ps)
cells, synthesis 60,185                66,276
================ ===================== =====================

The flow went on through the clock tree and global route on this netlist:

::

    stage   corner  setup_ps  hold_ps
    cts     SS        21.7     13.5
    cts     FF       260.9      5.7
    groute  SS        15.8     20.2
    groute  FF       252.3      7.1

Global route found no gcell edge short of real tracks; 751 edges were over
the adjusted capacity by 814 tracks in all, mostly on M2 (647). The clk tree
put the register leaves between 120 and 282 ps, the lane loop gates being
the earliest. Detailed routing was not started on this floorplan, because a
trial on the same floorplan had stopped on memory pin access (R04).
