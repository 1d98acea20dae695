R29 ring crossing repair, four levels, commit 1aa8145
======================================================

A clean clone of commit 1aa8145, with an empty build folder, rebuilt both
release layouts from the locked sources, applied the ECO with the ring
crossing repair to each and signed off all four levels with ``--record``,
on a machine with 15 cores and 48 GB. The hand-off of the two ECO levels
followed.

================================================================ =========== ==================
Step                                                             Time        Result
================================================================ =========== ==================
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``:         49 min      SIGNOFF PASS at
release levels side by side (build, own checks, proof of the                 both
final netlist, sign-off)
then ``clary_fdu_eco`` alone (ECO, views, own checks, proof,     45 min      SIGNOFF PASS
sign-off)
then ``clary_fdu_l4_eco`` alone                                  56 min        SIGNOFF PASS
``make handoff``, ``make handoff-bad`` at ``clary_fdu_eco``      passed      19 views, 10 bad
                                                                             cases fail
``make handoff``, ``make handoff-bad`` at ``clary_fdu_l4_eco``   passed      19 views, 10 bad
                                                                             cases fail
================================================================ =========== ==================

The least memory left free was 6 GB, while both release levels were being
signed off.

::

    clary_fdu: SIGNOFF PASS clary_fdu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    clary_fdu_l4: SIGNOFF PASS clary_fdu_l4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    clary_fdu_eco: SIGNOFF PASS clary_fdu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    clary_fdu_l4_eco: SIGNOFF PASS clary_fdu_l4_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Each level wrote its rows in ``runs/signoff.csv`` (17 figures a level), so
the record check had nothing to compare. The release levels' rows came out
equal to R23's. The lock check had no locked copy beside the clone to
compare with, and ``signoff lock`` on the working tree of the same commit
passed (45 locked files unchanged).

The own checks passed at every level: the 16 chains shift, the four-state
reset check on netlist and RTL, the SLVT share (18.23% and 15.59% at the ECO
levels), and at the ECO levels the floorplan check on the release
floorplan with the ECO's final chains and the flow settings against the
targets. Each broken input of these checks failed as it should. The proofs
of the final netlists passed with 1,963 and 2,272 points at the ECO levels,
each with the three changed ring registers under the names that synthesis
gives them. Each ``make handoff`` wrote 19 views and read each back, the
lane check found 3 and 4 lanes, and each ``make handoff-bad`` saw all ten
load checks fail on their broken copies.

Figures of the ECO levels, each from that level's sign-off report
(``report.json``) unless the source column names another:

================================ =============== =============== ==========================
Figure                           Three lanes     Four lanes      Source
================================ =============== =============== ==========================
setup, func, SS / TT / FF (ps)   +18.5 / +219    +31.2 / +212    slack
                                 / +268          / +280
hold, func, SS / TT / FF (ps)    +19.7 / +12.3   +19.0 / +10.8   slack
                                 / +6.9          / +5.1
setup, shift, SS (ns)            +3.54           +3.13           slack
VDD drop, worst cell             0.73%, 4.6 mV   1.02%, 6.4 mV   ir
VSS drop, worst cell             1.16%, 7.3 mV   0.99%, 6.2 mV   ir
power at SS, workload            76.8 mW         96.2 mW         power
memories' share                  46.4 mW         60.4 mW         power
synthesised cells (patched RTL)  67,515          80,700          size
placed cells                     78,199          91,111          placement
die                              238.36 x        258.17 x        layout, goals
                                 122.04 um       132.84 um
utilisation, final               56.3%           55.4%           report
signal wire                      642,203 um      763,017 um      routing
hold buffers                     2,377           2,670           ``make path-report``
coverage, lines / branches       100 / 99.8%     100 / 99.8%     coverage
mutants, all / control           26/30, 17/20    28/30, 18/20    mutants
DRC windows drawn                63 of 312       73 of 364       drc
cells added, removed, resized,   72, 0, 0, 0     94, 0, 0, 0     frozen, goals
moved
nets rerouted                    245             290             frozen, goals
fillers removed, placed          352, 38         473, 58         ``eco_summary.rpt``
================================ =============== =============== ==========================

Against release 1.2 (R26), the repair added one cell and 8 rerouted nets
at each level. Setup at SS moved by -0.3 and 0.0 ps, and hold at FF by
+0.1 and -0.5 ps. The synthesis of the patched RTL, which only the
equivalence check reads, came out 561 and 121 cells smaller than release
1.2's; the ECO netlist is the release netlist with the ECO's cells.
Coverage reached every line and all but one branch at both lane counts
(the ``else`` of ``rate_prep.sv`` line 298), against 99.3% and 98.5% at
three lanes in R26. The three-lane draw leaves the survivors of release
1.2: 22, 24, 25 and 34 and control 102, 103 and 110. At four lanes the
sign-off now proves mutant 0 equivalent, which survived undecided in R25
and R26, and its draw leaves 26 and 32 and control 102 and 110, the
survivors of the release level's draw. Two mutants fall in the ring's RTL
at both levels, and both are caught. Each survivor is named in the
README's open items.

The notes of the sign-off reports stay as in R26: DRC judges only the
drawn windows and leaves markers of 17 stock rules unjudged, and the
memory paths, power and drop are estimates from typical-only views.

``make readme-picture`` drew both pictures of each ECO level from this
build, and they are the committed ones.
