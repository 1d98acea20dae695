R26 release 1.2, four levels, commit 309bb49
============================================

A clean clone of commit 309bb49, with an empty build folder, ran the
release steps of release 1.2 on a machine with 15 cores and 48 GB. One
``make signoff`` built both release layouts from the locked sources and
signed them off side by side, then applied the ECO to each routed release
database and signed off the two ECO levels one at a time. Every sign-off
run had the release bars (``--release``): nothing may stand on the pending
list, only the design's own bench counts for mutants, and each recorded
figure is held to its row in ``runs/signoff.csv``. The hand-off of each
level followed its sign-off.

================================================================ =========== ==================
Step                                                             Time        Result
================================================================ =========== ==================
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``:        78 min      SIGNOFF PASS at both,
release levels side by side (build, own checks, proof of the                 release: true
final netlist, sign-off)
then ``clary_fdu_eco`` alone (ECO, views, own checks, proof,     67 min      SIGNOFF PASS,
sign-off)                                                                    release: true
then ``clary_fdu_l4_eco`` alone                                  85 min      SIGNOFF PASS,
                                                                             release: true
``make handoff``, ``make handoff-bad``                           70 s, 66 s  passed
``make handoff LEVEL=clary_fdu_l4``, ``make handoff-bad``        84 s, 79 s  passed
``make handoff LEVEL=clary_fdu_eco``, ``make handoff-bad``       70 s, 72 s  passed
``make handoff LEVEL=clary_fdu_l4_eco``, ``make handoff-bad``    92 s, 79 s  passed
================================================================ =========== ==================

The mutant proofs of R27 ran beside it, at the lowest priority. The least
memory left free in the whole run was 6 GB, while both release levels were
being routed.

The record check held each level to its rows: the release levels to R23's,
which R25 had written again unchanged, and the ECO levels to R25's, which
a clean checkout of commit ef8c7a0 wrote with the same RTL, flow and ECO
script. Only the bench (the one-bit-short blocks) and the vectors have
changed since, and the recorded figures that come from the bench (block
and stall cycles, the power of the workload run) came out equal. The
release commit wrote no rows of its own: the sign-off command takes no
record in a release run.

::

    clary_fdu: PASS  record       19 of 19 items passed, 0 s
    clary_fdu: SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clary_fdu_l4: PASS  record       19 of 19 items passed, 0 s
    clary_fdu_l4: SIGNOFF PASS clary_fdu_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clary_fdu_eco: PASS  record       19 of 19 items passed, 0 s
    clary_fdu_eco: SIGNOFF PASS clary_fdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clary_fdu_l4_eco: PASS  record       19 of 19 items passed, 0 s
    clary_fdu_l4_eco: SIGNOFF PASS clary_fdu_l4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed at every level: the 16 chains shift, the four-state
reset check on netlist and RTL, the SLVT share (18.25%, 15.61%, 18.23%
and 15.59%), and at the ECO levels the floorplan check on the release
floorplan with the ECO's final chains. Each broken input of these checks
failed as it should (a cut chain, a register without reset, an SLVT-heavy
netlist). The proofs of the final netlists passed with 1,963, 2,272, 1,963
and 2,272 points. Each ``make handoff`` wrote 19 views and read each back,
the lane check found 3 lanes at the three-lane levels and 4 at the
four-lane ones, and each ``make handoff-bad`` saw all ten load checks fail
on their broken copies.

``make readme-picture LEVEL=clary_fdu_eco`` on this build drew both
pictures of the three-lane ECO layout with no pixel different from the
committed ``doc/layout_eco.png`` and ``doc/layout_eco_routed.png``, which
R25's build drew (ImageMagick's compare, AE metric 0); the four-lane
pictures were not redrawn.

The release levels' figures equal R23's (the table in
``runs/r23_release_1_1.rst``). Figures of the ECO levels, each from that
level's sign-off report (``report.json``) unless the source column names
another:

================================ =============== =============== ==========================
Figure                           Three lanes     Four lanes      Source
================================ =============== =============== ==========================
setup, func, SS / TT / FF (ps)   +18.8 / +219    +31.2 / +212    slack
                                 / +269          / +280
hold, func, SS / TT / FF (ps)    +19.7 / +12.3   +18.2 / +10.4   slack
                                 / +6.8          / +5.6
setup, shift, SS (ns)            +3.54           +3.13           slack
VDD drop, worst cell             0.73%, 4.6 mV   1.02%, 6.4 mV   ir
VSS drop, worst cell             1.16%, 7.3 mV   0.99%, 6.2 mV   ir
power at SS, workload            76.8 mW         96.2 mW         power
memories' share                  46.4 mW         60.4 mW         power
synthesised cells (patched RTL)  68,076          80,821          size
placed cells                     78,198          91,110          placement
die                              238.36 x        258.17 x        layout, goals
                                 122.04 um       132.84 um
utilisation, final               56.3%           55.4%           report
signal wire                      642,216 um      763,011 um      routing
hold buffers                     2,377           2,670           ``make path-report``
coverage, lines / branches       99.3 / 98.5%    99.3 / 98.9%    coverage
mutants, all / control           26/30, 17/20    28/30, 18/20    mutants
DRC windows drawn                63 of 312       73 of 364       drc
cells added, removed, resized,   71, 0, 0, 0     93, 0, 0, 0     frozen, goals
moved
nets rerouted                    237             282             frozen, goals
fillers removed, placed          348, 36         470, 58         ``eco_summary.rpt``
================================ =============== =============== ==========================

The hold buffers are the release layout's: the ECO added no hold delay
cell. The figures equal R25's. The mutant draws of the patched RTL leave
at three lanes 22, 24, 25 and 34 and control 102, 103 and 110, and at four
lanes 0 and 26 and control 102 and 110, each named in the README's open
items.
The notes of the sign-off reports stay as in R25: DRC judges only the
drawn windows and leaves markers of 17 stock rules unjudged, the memory
paths, power and drop are estimates from typical-only views, and the rtl
check leaves 1,217 (three lanes) and 1,518 (four lanes) compare points to random
cycles.
