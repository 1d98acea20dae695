R08 whole sign-off of the final layout
======================================

The layout with the grid of R07 was built stage by stage, its views and
the project's own checks were made, and the sign-off command ran in full
with ``--record`` (12 cores, 48 minutes). The run ended in SIGNOFF PASS.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
            note: 51570 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS clary_fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============ ============ ============
Slack (ns)                   SS           TT           FF
============================ ============ ============ ============
setup, func                  0.0199       0.2165       0.2778
hold, func                   0.0207       0.0105       0.0057
setup, shift                 3.3816       3.5506       3.6433
hold, shift                  0.0207       0.0105       0.0057
============================ ============ ============ ============

================================ =========================
Figure                           R08
================================ =========================
die, core                        236.95 x 122.04 um, 232.63 x 117.72 um
utilisation                      57.5% (cells, taps, macros)
placed cells, registers          84,014, 19,062
static drop                      VDD 1.60% (10.1 mV), VSS 1.01% (6.35 mV)
power at SS, workload            76.8 mW, of which memories 46.4 mW
clock latency, skew (clk, SS)    259 ps, 24 ps
bench                            block_cycles 64, stall excess 0
coverage                         98.9% lines, 98.5% branches
mutants                          27 of 30, 16 of 20
================================ =========================

The own checks on the final netlist passed: 16 chains of 1,225 flops
(chains 0 to 13), 1,217 (chain 14) and 695 (chain 15, ring_clk) shift
their patterns with the expected inversion, no control output is unknown
after either reset in 445 checks, and 15.6% of the 84,014 standard cells
are SLVT. Each bad twin failed as it should.

The rtl check proved all but 1,321 of 58,826 compare points and covered
those (the lane multipliers and the decision's compare registers) with
20,000 random cycles. It needed the lane registers that synthesis names
by two indices listed as retimed; the landing equivalence job proves the
placed netlist equal to the RTL.

Surviving mutants, with the analysis made so far:

* 22, the reset value of the last-sub-block register: the first coded
  level overwrites it before any read.
* 24 and 102, a lane's position valid stuck or reset high: the stray
  positions write level words that the next block overwrites before they
  are read, and the decision reads lane 0's valid only.
* 103, a clock-gate enable of the transform's staging pair 3 stuck on:
  while held, the pair captures the value it would take on the next edge.
* 107, the snapshot lock stuck off: under the interface's ordering rules
  no write can reach a slot that is being read.
* 25, bit 10 of the ceiling-to-zero cost difference of lane 0 stuck at 0,
  and 110, the tail condition of lane 2 stuck at 0: not analysed in full,
  and listed as weaknesses of the bench.
