R25 release 1.2 candidate, four levels from a clean checkout
=============================================================

A clean clone of commit ef8c7a0, with an empty build folder, ran ``make
signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``: both release levels
built from the locked sources and signed off side by side, then both ECO
levels applied the ECO to the routed release databases and signed off side
by side.

================================================================ =========== ==================
Step                                                             Time        Result
================================================================ =========== ==================
release levels, side by side (build, own checks, proofs,         106 min     SIGNOFF PASS at both
sign-off)
ECO levels, side by side                                         77 min      clary_fdu_l4_eco
                                                                             SIGNOFF PASS;
                                                                             clary_fdu_eco ended
                                                                             by the kernel
``make signoff LEVEL=clary_fdu_eco`` again, same checkout        68 min      SIGNOFF PASS
================================================================ =========== ==================

The release layouts are byte-identical to R23's, and so are their figures:
the record rows that the run wrote for ``clary_fdu`` and ``clary_fdu_l4``
equal R23's.

The two ECO sign-off runs went past the machine's memory 11 minutes after
they started, and the kernel ended the three-lane one::

    Out of memory: Killed process 24922 (python3) total-vm:17243828kB, anon-rss:13175912kB
    08:04:04 46769 MB used, 1561 MB available: sign-off processes of 12.3 and 10.2 GB, layout tool 3.7 GB

Two release runs side by side had peaked at 45 GB (R23). ``make signoff``
now runs the ECO levels one at a time after the release pair (commit
fad664b). The three-lane ECO level was signed off again alone
from the same checkout and build folder, whose layouts the first attempt
had already made.

Both ECO levels passed 29 checks, with antenna, rebuilt, levels, faults and
record not applicable, and their figures were recorded in
``runs/signoff.csv``. The own checks passed at both: the 16 chains shift,
the four-state reset check, the SLVT share, the floorplan check on the
release floorplan and the ECO's final chains, and the proof of each final
netlist against the patched RTL.

================================ ================ ======================== ========================
Target (specification)           Limit            Three lanes (ECO)        Four lanes (ECO)
================================ ================ ======================== ========================
block_cycles, ready held high    at most 64       64                       64
stall excess blocks, 10% stalls  at most 0        0 (2.609375 - 167/64)    0 (2.453125 - 157/64)
setup at SS, func, 952 ps        met              +18.8 ps                 +31.2 ps
setup at TT / FF, func           met              +219 / +269 ps           +212 / +280 ps
hold at SS / TT / FF, func       met              +19.7 / +12.3 / +6.8 ps  +18.2 / +10.4 / +5.6 ps
shift mode, 5 ns                 met              +3.54 ns setup           +3.13 ns setup
static IR drop per rail          at most 2%       VDD 0.73% (4.6 mV),      VDD 1.02% (6.4 mV),
                                                  VSS 1.16% (7.3 mV)       VSS 0.99% (6.2 mV)
SLVT share                       at most 32%      18.23% (own check)       15.59% (own check)
utilisation, final               52% at the start 56.3%                    55.4%
outline (die area, about 2:1)    goal of release  238.36 x 122.04 um,      258.17 x 132.84 um,
                                                  29,089 um2               34,296 um2
cells (estimate 52,000)          at most 104,000  68,076 synthesised,      80,821 synthesised,
                                                  78,198 placed            91,110 placed
coverage, lines and branches     at least 90%     99.3% / 98.5%            99.3% / 98.9%
mutants, all and control         85% / 70%        87% (26 of 30) /         93% (28 of 30) /
                                                  85% (17 of 20)           90% (18 of 20)
DRC, LVS, routing                clean            pass, 63 of 312 DRC      pass, 73 of 364 DRC
                                                  windows drawn            windows drawn
scan chains                      16, shift        16 chains pass the       16 chains pass the
                                                  shift run                shift run
final netlist against RTL        equal            1,963 of 1,963 points    2,272 of 2,272 points
power at SS, workload            estimate         76.8 mW (memories 46.4)  96.2 mW (memories 60.4)
hold buffers                                      2,377 (as released)      2,670 (as released)
ECO goals (own estimate)
cells added                      at most 80 / 105 71                       93
cells removed, resized, moved    moved 0          0, 0, 0                  0, 0, 0
nets rerouted                    at most 240/315  237                      282
================================ ================ ======================== ========================

The synthesised cells are those of the patched RTL's own synthesis, which
the equivalence check compares the ECO netlist with; the ECO netlist is
the release netlist with the ECO's cells. The ECO added no hold delay
cell. Power is an estimate, because the memories' views are typical only
(``doc/integration.rst``).


Not run here: the release runs of the ECO levels (``signoff run
--release``), their hand-off from this checkout, and a second clean run
with the record check.
