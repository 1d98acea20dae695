R15 release 1.0
===============

A clean clone of commit 7f2f019, with an empty build folder, ran the
three release steps one after another:

=========================================================== =========== ============
Step                                                        Time        Result
=========================================================== =========== ============
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``     74 min      SIGNOFF PASS
``make handoff``, then ``make handoff-bad``                 87 s, 66 s  passed
``signoff run signoff/clary_fdu.toml --release -j 12``      55 min      SIGNOFF PASS
=========================================================== =========== ============

The first step built the layout from the RTL, ran the project's own
checks and the proof of the final netlist, and then the whole sign-off
command, whose figures it wrote to ``runs/signoff.csv``. Against R12 the
flow stitches the scan chains one clock net at a time (R13), the bench
has the cases of R20 to R22, and the hand-off views and the final-netlist
proof are new.

::

    PASS scan shift: every chain delivers its pattern after its length
    PASS netlist: 445 checks, no control output unknown after reset (1.5 s)
    PASS slvt share 18.48% is within 32%
    equivalence-final: run ended with exit 0 in 60 s
    points     1963
    proved     1963
    result     pass
    PASS  goals        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1229 of 59246 compare points rest on 20000 random cycles
    SIGNOFF PASS clary_fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run then judged the same build against the release bars,
with nothing on the pending list, and held every figure to the record
that the first step wrote::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
            note: 52610 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  record       19 of 19 items passed
    SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. The figures below are those of the
first step, which the release run repeated.

============================ ============ ============ ============
Slack (ns)                   SS           TT           FF
============================ ============ ============ ============
setup, func                  0.0212       0.1920       0.2507
hold, func                   0.0057       0.0080       0.0039
setup, shift                 3.3233       n/a          3.5923
hold, shift                  0.0057       0.0080       0.0039
============================ ============ ============ ============

============================== ============ ============
Figure                         R12          R15
============================== ============ ============
setup at SS, func (ps)         +16.9        +21.2
hold at FF, func (ps)          +4.3         +3.9
placed cells                   81,347       78,065
hold buffers                   6,048        2,262
utilisation, final             57.1%        56.6%
VDD drop                       1.57%        1.50% (9.5 mV)
VSS drop                       1.06%        1.07% (6.8 mV)
power at SS, workload          76.5 mW      77.7 mW
signal wire length             625,664 um   648,468 um
SLVT share                     15.6%        18.5%
coverage, lines / branches     98.9 / 98.3% 99.3 / 98.5%
mutants, all / control         27/30, 16/20 27/30, 17/20
============================== ============ ============

The die is 238.356 x 122.04 um (29,089 um2, inside the outline goal), the
core 234.04 x 117.72 um. Synthesis gave 67,214 cells. The worst VDD cell
is the clock buffer of the lane 2 coefficient memory, with 3.1 mV of
margin. Power rose by 1.2 mW, signal wire by 3.6% and the SLVT share by
2.9 points, with 3,786 fewer hold buffers. Neither the scan links' own wire
length nor the cause of the SLVT change was measured apart.

The mutants that survive the default draw are 22, 24, 25, 102, 103 and
110. Mutant 107 is caught by the rewrite trials of R21. The reasons given
for each survivor, and the proofs tried, are in R14 and R16.

``make handoff`` wrote 19 files with a manifest, and each view loaded in
the tool that takes it: the GDS in KLayout with its outline equal to the
DEF's die, the LEF and both Liberty views in a fresh timing session with
1,312 and 1,310 pins as in the DEF, and each SDC read back alone without a
warning and with every port's times equal to the project's constraints.
All 16 scan chains were traced: 1,239 flops in chains 0 to 13, 1,237 in
chain 14 and 695 on ring_clk, each inverting. ``make handoff-bad`` showed
every load check failing on its broken view.

Not checked by this run: DRC in the 249 windows that the default draw left
out (R14 judged two more draws of 63, whose places the report does not
give, so they may overlap), and 1,229 compare points of the
rtl check, which rest on random cycles. The final netlist itself was
proved in full.

The README's commands were also tried as a new user would run them. A
fresh clone of commit 8b2ac18 with no build folder ran ``.ci/run`` (which
calls ``make ci``) with an empty HOME and a bare environment: 7 checks
passed and none failed, in 22 minutes beside the release run. Another
fresh clone of commit 4565a59 ran ``make place`` with an empty HOME under
strace, and opened no file outside the checkout, the installed tools and
kits (``/opt``, ``/usr``), the system's own folders and ``/tmp``. The
release clone above ran ``make signoff`` and ``make handoff`` in that
order with no build folder but with the machine's HOME, and was not
traced.
