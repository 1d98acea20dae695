R10 make signoff on a clean checkout
====================================

A clean clone of commit cb249f8, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``: synthesis, the flow to
GDS and its views, the project's own checks and the whole sign-off
command, in 57 minutes. The run ended in SIGNOFF PASS. Against R09 the
flow places each macro clock buffer under the nearest VDD strap clear of
its memory, and hold repair no longer pads ends that already meet the
5 ps margin.

::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
            note: 52218 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1115 of 58790 compare points rest on 20000 random cycles
    SIGNOFF PASS clary_fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============ ============ ============
Slack (ns)                   SS           TT           FF
============================ ============ ============ ============
setup, func                  0.0169       0.1993       0.2570
hold, func                   0.0087       0.0068       0.0043
setup, shift                 3.3584       3.5209       3.6020
hold, shift                  0.0087       0.0068       0.0043
============================ ============ ============ ============

============================== ============ ============ ============
Figure                         R08          R09          R10
============================== ============ ============ ============
setup at SS, func (ps)         +19.9        +17.4        +16.9
hold at FF, func (ps)          +5.7         +8.5         +4.3
placed cells                   84,014       88,763       81,347
hold buffers                   n/a          13,315       6,048
utilisation, final             57.5%        58.7%        57.1%
VDD drop                       1.60%        2.15%        1.57% (9.9 mV)
VSS drop                       1.01%        n/a          1.06% (6.7 mV)
power at SS, workload          76.8 mW      76.8 mW      76.5 mW
============================== ============ ============ ============

The drop at the lane 1 level memory's clock buffer fell from 13.6 mV to
about 3 mV. The worst VDD cells are now the clock buffer of the lane 2
coefficient memory and the row ends beside it, under the strap that is
cut short at that memory's narrow channel, with 2.7 mV of margin. The
worst VSS cell is the clock buffer of the lane 0 level memory. The flow's
own timing after the ECO read +14.2 ps setup at SS and +5.1 ps hold at
FF. The ECO mended 29 fast-corner hold ends of the route (worst -6.1 ps)
with 201 hold buffers and touched 403 nets.

The die is 238.36 x 122.04 um (29,089 um2), the core 234.04 x 117.72 um.
Synthesis gave 67,214 cells and 19,278 registers. Coverage was 98.9% of
lines and 98.3% of branches, the mutant draws 27 of 30 and 16 of 20, and
the bench figures block_cycles 64, stall_cycles 167 and
stall_lost_blocks 2.609375 (excess 0). The own checks passed: all 16
chains shift their patterns, no control output is unknown after reset in
445 checks on the netlist and on the RTL, and 15.6% of the cells are
SLVT. Each bad twin failed as it should.

The mutants that survive are the same seven as in R08's draw where the
RTL is unchanged. None changes an output that a test can see:

* 22, the reset value of the last-sub-block register: the first coded
  level overwrites it before any read.
* 24 and 102, a lane's position valid stuck or reset high: the stray
  positions write level words that the next block overwrites before they
  are read, and the decision reads lane 0's valid only.
* 25, bit 10 of the ceiling-to-zero cost difference of lane 0 stuck at 0:
  the comparison with zero reads only the sign bit, bit 42.
* 103, a clock-gate enable of the transform's staging pair 3 stuck on:
  while held, the pair captures the value it would take on the next edge.
* 107, the snapshot lock stuck off: under the interface's ordering rules
  no write can reach a slot that is being read.
* 110, lane 0's capture of the tail flags taken on every cycle instead of
  at n = 15: at their one use, at n = 1, they differ only when the first
  non-zero level lies in sub-block 0, and both coded-flag rates are then
  0 either way.

The figures were recorded in runs/signoff.csv by this run, so its record
check compared nothing.
