R09 RTL for the second review's cases
=====================================

The RTL changes of review findings R15, R16, R17 and R19 (first-beat
markers, the hold only while a level beat waits, the ring's update
registers kept through ring_rst_n, and the uncoded sub-blocks' rates)
went through the unchanged flow, stage by stage, and the sign-off command
ran in full with ``--record`` (10 cores, 52 minutes, sources of commit
3007f0d).

::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.1544 % (at most 2), 13.6 mV at clk_macro_312046 (116.64, 27.81)
    SIGNOFF FAIL clary_fdu (not signed off): 27 passed; failed: ir

Everything but the VDD drop passed. The worst cells are the clock buffer
of the lane 1 level memory, a slew buffer and a hold buffer, at the end of
a row in the channel west of that memory. The clock buffer draws about
41 uA at the workload (25.8 uW), the most of any standard cell, and stood
at the end of a rail that the memory cuts off, 7.6 um east of the VDD
strap at x = 108.58 um whose stack fed it. The same channel held the worst VDD cells of R08, with 2.5 mV of
margin. The seven macro clock buffers read 1.1 to 13.6 mV of VDD drop,
depending only on their distance from a VDD stack.

Hold repair also added 13,315 buffers, 15% of the placed cells. Of these,
about 6,600 came from global route and the ECO, where the repair pads
ends that already meet the 5 ps margin. The ECO, called for by 3 fast
corner ends at -3.8 ps, touched 6,601 nets.

============================== ============ ============
Figure                         R08          R09
============================== ============ ============
setup at SS, func (ps)         +19.9        +17.4
hold at FF, func (ps)          +5.7         +8.5
synthesised cells              66,171       67,214
placed cells                   84,014       88,763
utilisation, final             57.5%        58.7%
power at SS, workload          76.8 mW      76.8 mW
VDD drop                       1.60%        2.15%
stall_cycles, lost blocks      547, 8.55    167, 2.61
============================== ============ ============

The die grew to 238.36 x 122.04 um, since the floorplan sizes it from the
synthesised area. stall_cycles now counts only cycles in which a level
beat waited, and the excess stays 0. Coverage was 98.9% of lines and 98.3%
of branches, and the mutant draws 27 of 30 and 16 of 20.

Fix, in R10: each macro clock buffer is placed under the nearest VDD
strap clear of its memory, and hold repair no longer pads ends that meet
the margin.
