R18 placement guided to the plan's floorplan
============================================

The plan drew the lanes as columns with the transform and rate unit at the
north centre, and the layouts of both levels show neither. To see what the
plan's arrangement costs, ``flow/unit_guides.tcl`` gives each lane, the
transform, the rate unit and the residual input a region for global
placement. The regions are sized from the core, the fences and the macro
positions, each for 90% of the placement density, and are removed after the
incremental placement that follows scan stitching, because the detailed
placer moves every cell that is not a member out of every region, whatever
its type. ``FLOW_UNIT_GUIDES=1`` turns them on (commit 7dfee11), and the
default flow gives a byte-identical placement without them.

Both levels ran to global route with and without guides, from the RTL and
flow of commit 7cb6eb5. Power is ``report_power`` at SS on the global-route
parasitics with default activity, the same script for every run, so only
the differences mean anything.

============================== ============= ============= ============= =============
Figure at global route         3 lanes free  3 lanes       4 lanes free  4 lanes
                                             guided                      guided
============================== ============= ============= ============= =============
routed wire (um)               822,905       995,962       967,305       1,136,976
overflowing edges (tracks)     454 (512)     729 (865)     152 (164)     703 (790)
setup WNS / TNS at SS (ps)     +10.5 / 0     +10.7 / 0     +10.9 / 0     +10.9 / 0
hold WNS at SS / FF (ps)       +8.4 / +4.9   +11.8 / +5.1  +11.4 / +5.1  +10.8 / +4.6
hold buffers at global route   2,232         2,152         2,536         2,639
clock buffers (root / leaf)    260 / 1,504   245 / 1,398   217 / 1,308   229 / 1,286
cells without taps             78,035        79,862        90,511        91,867
power at SS (mW)               191           199           230           220
============================== ============= ============= ============= =============

A first try left the residual input unguided. It spread through the gaps
round the transform, and at four lanes setup missed by 2.7 ps inside lane 1,
with 1,477 edges over capacity in that lane's column. Giving the residual
input the north gap above the transform and rate unit mended both, and the
table shows that second try.

The wire length at global placement, split by net class, shows where the
extra wire goes (thousands of um):

============================== ============= =============
Net class                      3 lanes       4 lanes
                               free / guided free / guided
============================== ============= =============
nets shared by the lanes       49.5 / 125.5  71.5 / 166.9
transform to residual input    5.8 / 18.9    5.6 / 25.8
between other units            37.3 / 48.6   39.4 / 52.5
within a unit                  436.5 / 474.9 513.5 / 527.1
============================== ============= =============

About 60% of the increase is the rate unit's broadcast, which must span
every column once the lanes are held apart. Free placement gathers the
lanes round the rate unit instead, and leaves the transform, which is tied
to the residual input by 1,556 nets and to the rate unit by 75, on the free
west side. Its write bus reaches every lane's memory and pulls it nowhere.

Placement stays free on both levels, and the plan's floorplan section now
describes where each unit lands. The guided layouts were not routed in
detail or signed off, and only one placement seed was tried.
