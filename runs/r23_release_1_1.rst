R23 release 1.1, both levels
============================

A clean clone of commit 8eaa561, with an empty build folder, ran the
release steps of both levels. The two levels' sign-off ran side by side
in one ``make signoff``, six cores each, and the hand-off and release runs
of each level followed as soon as its sign-off had ended.

================================================================ =========== ============
Step                                                             Time        Result
================================================================ =========== ============
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``          82 min      SIGNOFF PASS
                                                                             at both levels
``make handoff``, ``make handoff-bad``                           80 s, 77 s  passed
``make handoff LEVEL=clary_fdu_l4``, ``make handoff-bad``        114 s, 95 s passed
``signoff run signoff/clary_fdu.toml --release -j 6``            74 min      SIGNOFF PASS
``signoff run signoff/clary_fdu_l4.toml --release -j 6``         76 min      SIGNOFF PASS
================================================================ =========== ============

The first step built both layouts from the RTL, ran the project's own
checks and the proof of each final netlist, and then the whole sign-off
command, whose figures it wrote to ``runs/signoff.csv`` (the three-lane
row replacing R15's). Its peak memory was 44.9 GB of the machine's 48, with the mutant proofs of R20 running beside it, when
the two levels' LVS ran together. The final layouts are byte-identical to
R22's, which were built from the same RTL and flow.

::

    clary_fdu: PASS scan shift: every chain delivers its pattern after its length
    clary_fdu: PASS netlist: 445 checks, no control output unknown after reset (1.5 s)
    clary_fdu: PASS slvt share 18.25% is within 32%
    clary_fdu: equivalence-final: run ended with exit 0 in 58 s (1963 of 1963 proved)
    clary_fdu: SIGNOFF PASS clary_fdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clary_fdu_l4: PASS scan shift: every chain delivers its pattern after its length
    clary_fdu_l4: PASS netlist: 445 checks, no control output unknown after reset (2.2 s)
    clary_fdu_l4: PASS slvt share 15.61% is within 32%
    clary_fdu_l4: equivalence-final: run ended with exit 0 in 74 s (2272 of 2272 proved)
    clary_fdu_l4: SIGNOFF PASS clary_fdu_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hand-off of each level wrote its 19 views and read each back (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, both SDC files, the timing
reports and the scan chains), and the lane check found 3 and 4 lanes. Each
``make handoff-bad`` saw all ten checks fail on their broken copies.

The release runs then judged the same builds against the release bars,
with nothing on the pending list, and held every figure to the record
rows that the first step wrote. Both reports give ``release: true``::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  record       19 of 19 items passed
    SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  record       19 of 19 items passed
    SIGNOFF PASS clary_fdu_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two release runs shared the machine with each other and, for their
last 20 minutes, with a second sign-off (below), so their times are longer
than R15's 55 minutes.

Figures, each from the first step's report of its level (``report.json``)
unless the source column names another:

================================ ============= ============= ==========================
Figure                           Three lanes   Four lanes    Source
================================ ============= ============= ==========================
setup, func, SS / TT / FF (ps)   +18.7 / +219  +31.1 / +212  slack
                                 / +268        / +281
hold, func, SS / TT / FF (ps)    +19.7 / +12.3 +16.8 / +10.7 slack
                                 / +6.8        / +6.1
setup, shift, SS (ns)            +3.54         +3.13         slack
VDD drop, worst cell             0.73%, 4.6 mV 1.02%, 6.4 mV ir
                                 memory clock  slew buffer,
                                 buffer, lane  north-west
                                 2 coef        corner
VSS drop, worst cell             1.15%, 7.3 mV 1.00%, 6.3 mV ir
                                 memory clock  clock buffer,
                                 buffer, lane  lane 2
                                 2 level
power at SS, workload            76.7 mW       96.1 mW       power
memories' share                  46.4 mW       60.4 mW       power
synthesised cells                67,214        80,587        size
placed cells                     78,127        91,017        placement
die                              238.36 x      258.17 x      layout, goals
                                 122.04 um     132.84 um
utilisation, floorplan / final   52.1 / 56.3%  51.8 / 55.4%  floorplan check, report
signal wire                      640,319 um    760,622 um    routing
hold buffers                     2,377         2,670         ``make path-report``
coverage, lines / branches       99.3 / 98.4%  99.3 / 98.9%  coverage
mutants, all / control           27/30, 17/20  28/30, 18/20  mutants
DRC windows drawn                63 of 312     73 of 364     drc
SLVT share                       18.25%        15.61%        own check
final netlist proof              1,963 points  2,272 points  ``make equivalence-final``
================================ ============= ============= ==========================

Hold buffers by class (``make path-report``, ``hold_buffers_final.rpt``):
port input 1,398 and 1,347, memory input 644 and 909, functional 140 and
177, scan shift 194 and 237, ring crossing 1 and 0, at three and four
lanes. The notes of the sign-off report stay as in R15: DRC judges only the
drawn windows and leaves markers of 17 stock rules unjudged, the memory
paths, power and drop are estimates from typical-only views, and the rtl
check leaves 1,217 and 1,391 compare points to random cycles.

A second clean clone, of commit 0230297, which holds the record rows,
then ran ``make signoff SIGNOFF_CORES=4`` for both levels in 94 minutes,
beside the end of the release runs and a CI run. Both levels ended in
SIGNOFF PASS with 29 passed, their record checks 19 of 19 against the
committed rows::

    clary_fdu: PASS  record       19 of 19 items passed, 0 s
    clary_fdu: SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clary_fdu_l4: PASS  record       19 of 19 items passed, 0 s
    clary_fdu_l4: SIGNOFF PASS clary_fdu_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
