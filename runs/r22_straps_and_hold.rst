R22 memories on whole straps, and hold repaired by class
========================================================

Two changes were judged together on both levels, from the RTL of commit
ce092ee and the flow of commit cad4814, with ``signoff run --only
bench,power,ir,slack,electrical`` on each final layout (four cores each,
22 and 30 minutes).

Memories and straps (review finding D5). In R17 seven of the nine
memories at four lanes, and four of seven at three, carried only part of a
VDD strap, and the worst VDD cell of the derivative left 0.5 mV of the
12.6 mV limit::

    R17   FAIL-free, but  drop/VDD  1.92 % (at most 2), 12.1 mV at the clock buffer of the lane 3 coefficient memory

The M9 straps alternate every 5 um, so a 64x64 macro holds one whole
strap of each net only where its west edge lies within 1.76 um below a
strap edge, and no single strap offset served four equal lanes. The
floorplan now moves each memory from its planned x to the nearest position
centred on two neighbouring straps, towards its lane where it hugs a lane
edge, and the grid stage lists the whole straps over each memory and stops
on a rail without one (guard ``memory_off_straps`` in ``make
check-guards``). No memory moved more than 2.5 um, and the channels and pin
sides pass the floorplan check on both levels::

    power grid: u_lane[3].u_core.u_coef_mem.u_macro x 236.880-245.240, whole M9 straps: VDD 237.780-239.380; VSS 242.780-244.380
    check_floorplan: all passed

Hold at FF. The ECO stage started only on negative slack, so the routed
four-lane layout went on with +0.8 ps at FF in the router's own
extraction, and sign-off reads up to 4.8 ps less than that (R21). The
stage now repairs every end short of the margin of its class.

================================ ============== ============== ============== ==============
Figure                           3 lanes, R19   3 lanes, R22   4 lanes, R17   4 lanes, R22
================================ ============== ============== ============== ==============
VDD drop, worst cell             1.50%, 9.5 mV  0.73%, 4.6 mV  1.92%, 12.1 mV 1.02%, 6.4 mV
VSS drop                         1.07%, 6.8 mV  1.15%, 7.3 mV  0.63%          1.00%, 6.3 mV
margin to 12.6 mV, worse rail    3.1 mV         5.3 mV         0.5 mV         6.2 mV
setup at SS, func                +21.2 ps       +18.7 ps       +30.5 ps       +31.1 ps
hold at SS / TT / FF, func       +5.7 / +8.0 /  +19.7 / +12.3  +16.0 / +9.3 / +16.8 / +10.7
                                 +3.9 ps        / +6.8 ps      +2.0 ps        / +6.1 ps
power at SS, workload            77.7 mW        76.7 mW        96.3 mW        96.1 mW
global route, edges over         454 (512)      259 (289)      152 (164)      151 (154)
(tracks)
ECO: ends short of margin        n/a            243            n/a            134
ECO: delay cells at pins         n/a            78             n/a            48
================================ ============== ============== ============== ==============

Hold buffers by class in the final layouts (``make path-report``):

================= ============ ============ ============ ============
Class             3 lanes, R19 3 lanes, R22 4 lanes, R17 4 lanes, R22
================= ============ ============ ============ ============
port input        1,404        1,398        1,358        1,347
memory input      663          644          921          909
functional        81           140          158          177
scan shift        114          194          145          237
ring crossing     0            1            0            0
total             2,262        2,377        2,582        2,670
================= ============ ============ ============ ============

The wider margins cost 115 and 88 hold buffers, mostly on scan shift and
functional paths, which had ended closest to zero. At three lanes the
worst cells are still the memory clock buffers, of the lane 2 coefficient
memory for VDD and of the lane 2 level memory for VSS, now with whole
straps above them. At four lanes the worst VDD cell is a slew buffer at
the north-west corner, away from every memory, and the worst VSS cell a
clock buffer in lane 2.

Not judged here: DRC, LVS, function beyond the bench, and the record.
The full sign-off of both levels is R23.
