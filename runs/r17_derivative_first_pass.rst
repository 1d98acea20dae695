R17 four-lane derivative, first full pass
=========================================

The derivative ``clary_fdu_l4`` is the RTL of the release with
``CLARY_FDU_LANES`` defined as 4, built by the same scripts into
``build/l4`` (``make ... LEVEL=clary_fdu_l4``). A clean clone of commit
38fb784 ran ``make signoff LEVEL=clary_fdu_l4 SIGNOFF_CORES=4`` with no
build folder: synthesis to GDS, views, path reports, the project's own
checks, the proof of the final netlist and ``signoff run
signoff/clary_fdu_l4.toml``, in 102 minutes. The bench of that commit still
read three-candidate vectors, so the function checks were run again on the
same layout from commit 1f0b70d, which carries the four-lane bench and the
coefficient-region assertions and changes no netlist.

Synthesis and floorplan
-----------------------

================================ ===================== =====================
Figure                           Three lanes (R15)     Four lanes
================================ ===================== =====================
synthesised cells                67,214                80,587
cell area at scan-flop size      12,468.7 um2          14,514.3 um2
macros                           7, 1,765.6 um2        9, 2,233.8 um2
core                             234.04 x 117.72 um    253.85 x 128.52 um
die                              238.36 x 122.04 um    258.17 x 132.84 um
utilisation at the floorplan     52.1%                 51.8%
================================ ===================== =====================

The synthesis has 12,941 cells in each lane, 10,100 in the transform and
7,710 in the rate unit, 80,596 instances in all against the plan's estimate
of about 84,000 and the specification's 52,000 (1.55 times). The floorplan
script derived the outline from these cells, raising the core by six rows
to put the north memory pins on M4 tracks. The floorplan check passed on
both the floorplan and the placement: ratio 1.94, 51.8% at the start, nine
macros flush with their edges with 4 um channels on their pin sides, and
1,312 ports on their planned edges.

Placement and routing
---------------------

================================ ============ ============ ===========
Stage (SS setup, SS and FF hold) Setup (ps)   Hold SS (ps) Hold FF (ps)
================================ ============ ============ ===========
placement, ideal clocks          +35.2        n/a          n/a
clock tree                       +25.9        +12.1        +5.1
global route                     +10.9        +11.4        +5.1
detailed route                   +24.0        +8.6         -1.1
ECO                              +24.0        +14.0        +5.1
sign-off extraction              +30.5        +16.0        +2.0
================================ ============ ============ ===========

Placed timing was met with 35 ps to spare, so no path needed a fix before
routing. The worst placed paths are the lane's quantiser product
(``e_prod``) and the loop's rate gather, as at three lanes. Global route
left no gcell edge short of tracks and 152 edges over the adjusted
capacity by 164 tracks, against 454 by 512 at three lanes, and detailed
routing ended clean. Of those edges 142 are horizontal, each one to three
tracks over, and they gather south of the middle, at the pins of the lane 1
and lane 2 level memories (53 edges in the 20 um squares there), and in
the middle of lane 2 (32). The ECO stage mended the one FF hold miss of the
router's extraction. The classes that grow with the lane count were read
on the final layout at SS (``make path-report``)::

    rate unit broadcast          lane 0  199.1 ps to u_lane[0].u_core.r_gt2[1][1][10]$_DFF_P_/D
    rate unit broadcast          lane 3  227.2 ps to u_lane[3].u_core.r_sig[0][1][15]$_DFF_P_/D
    level output to lane         lane 2  396.6 ps to u_lane[2].u_core.u_coef_mem.u_macro/ren_in
    lvl_ready port                       72.5 ps to u_lvl_out.slot[0][25]$_DFFE_PP_/D
    pass-through stage 1 to 2            459.0 ps to u_pass_through.stage2_data[219]$_DFF_P_/D

The final layout has 90,557 placed cells, 2,582 hold buffers (1,358 on
input ports, 921 into the memories, 145 on scan links), 55.5% utilisation
and 762,640 um of wire.

Sign-off, first pass
--------------------

::

    PASS  structure    6 of 6      PASS  lvs          7 of 7
    PASS  placement    4 of 4      PASS  equiv        6 of 6
    PASS  grid         7 of 7      PASS  slack        36 of 36
    PASS  crossings    5 of 5      PASS  routing      6 of 6
    PASS  rtl          7 of 7      PASS  drc          3 of 3
    FAIL  bench        0 of 12     ERROR power, ir, mutants, coverage
    FAIL  gatesim      0 of 24     ERROR goals, record
    SIGNOFF FAIL clary_fdu_l4 (not signed off): 21 passed; failed: bench,
      coverage, mutants, gatesim, power, ir, goals, record
    figures: synth_cells=80587 die_area_um2=34296 setup_slack_ns=0.030488
      hold_slack_ns=0.001964 wire_length_um=7.6264e+05

============================ ===================================================
Class                        Result of the first pass
============================ ===================================================
layout, timing, DRC, LVS     pass: setup +30.5 ps SS, +191 ps TT, +252 ps FF;
                             hold +16.0 ps SS, +9.3 ps TT, +2.0 ps FF; shift
                             setup +3.40 ns; DRC 0 markers judged in 73 of 364
                             windows
function (bench, gatesim,    fail: the bench of commit 38fb784 read the
coverage, mutants)           three-candidate vectors, and block 0 came out with
                             candidate 3
power and drop               not judged: both need the workload run
goals                        not judged: no bench figures
record                       fail: runs/signoff.csv has no row for clary_fdu_l4
own checks                   pass: 15 scan chains of 1,397 clk flops and one of
                             695 ring_clk flops, reset check on netlist and
                             RTL, SLVT 18.35%
final netlist proof          pass: 2,272 of 2,272 points in 86 s
============================ ===================================================

Hold at FF is 2.0 ps, the thinnest margin of any layout of the block, from
the transform's coefficient write data into the lane 1 coefficient memory
(``u_xform.coef_wdata[20]`` to ``wdata_in[20]``). In the router's
extraction no hold end at FF had less than 4.5 ps, so the difference
between the two extractions took this end under the ECO's 5 ps margin. The record row of the derivative is
written once its sign-off passes, so the record check fails until then.

Function checks on the four-lane bench
--------------------------------------

``signoff run signoff/clary_fdu_l4.toml --only
bench,coverage,mutants,gatesim,power,ir,goals -j 4`` ran on the same layout
from commit 1f0b70d and passed every check, in 30 minutes::

    PASS  bench        16 of 16      PASS  power        4 of 4
    PASS  coverage     3 of 3        PASS  ir           2 of 2
    PASS  gatesim      24 of 24      PASS  goals        2 of 2
    PASS  mutants      2 of 2
    figures: bench_block_cycles=64 bench_stall_cycles=157
      bench_stall_lost_blocks=2.4531 power_mw=96.294 stall_excess_blocks=0

============================ ==================== ====================
Figure                       Three lanes (R15)    Four lanes
============================ ==================== ====================
block_cycles                 64                   64
stall excess blocks          0 (167 cycles)       0 (157 cycles)
coverage, lines / branches   99.3% / 98.5%        99.3% / 98.9%
mutants, all / control       27 of 30 / 17 of 20  28 of 30 / 18 of 20
power at SS, workload        77.7 mW              96.3 mW (memories 60.4)
VDD drop                     1.50% (9.5 mV)       1.92% (12.1 mV)
VSS drop                     1.07%                0.63%
============================ ==================== ====================

The four survivors are argued in the bench's notes: mutant 26 (the start
value of ``last_sub``) is overwritten before any read, 32 (lane 1
``e_valid`` stuck at 1) re-decides position 63 with the start state between
blocks and writes no level word, 102 (pair 3 of the transform's staging
loads in a held cycle) loads what the next edge would, and 110 (lane 2
``g_valid`` after reset) writes one word into a half that the next block
rewrites before it is read. A probe counted 239 early loads of pair 3 over
the twelve runs, none while the pair held data to drain.

A second draw (``--only mutants --seed 2``) first caught 27 of 30 and 19 of
20. Its survivor 2, a slot flag of the snapshot store stuck at 1, lets a
table build start on a slot that is still being written. It changed the
ports in run ``reuse``, but the bench checks only level data there, and at
four lanes the two slow rewrite trials had written the slot's fifth word
before the read locked it. Those trials now space their beats by the lane
count (review row R23, commit 514efe2), and the draw catches 28 of 30 and
19 of 20, with the default draw unchanged at 28 of 30 and 18 of 20 and
coverage at 99.3% and 98.9%. The three-lane runs give the same output as
before. The three survivors left cannot reach a port. Mutant 19 sets bit 7
of a context byte, which the rate unit drops. Mutant 24 inverts bit 28 of a
43-bit difference that is only compared with zero, which reads bit 42. Mutant
108 lets lane 0's ``t_half`` follow ``i_half`` while ``t_valid`` is low, and
every later copy of it is read only while its valid bit is set. A
simulation that compared all ports of each mutant with the RTL in every
cycle of the twelve runs found no difference for these three.

The VDD drop passes with 0.5 mV to spare. Its worst cell is the clock
buffer of the lane 3 coefficient memory at (236.4, 104.5). Only part of a
VDD strap lies over that memory, the case of review finding D5. With
equal lanes the memories of the four-lane die fall at phases that no single
strap offset serves, so the memories must move to the strap pitch, or the
straps to them, before this level can be closed.
