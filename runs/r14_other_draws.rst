R14 two more draws of DRC windows, mutants and random cycles
============================================================

The default draw of the sign-off command judges 63 of the die's 312 DRC
windows, 50 mutants and 20,000 random cycles for the compare points that
the rtl check does not prove. Two more draws were run on the final layout
of commit 49cb279, with the bench of commit 665e5cd, each in a folder of
its own::

    signoff run signoff/clary_fdu.toml --only drc,mutants,rtl --seed 2 -j 4 --out build/signoff/draw_seed2
    signoff run signoff/clary_fdu.toml --only drc,mutants,rtl --seed 3 -j 4 --out build/signoff/draw_seed3

The layout is the one that the release run R15 signed off: its DEF and
synthesised netlist are byte-identical, and its GDS differs only in the
time stamps of the library and cell records. Both draws passed every
check that they ran.

============================== ================= =================
Check                          seed 2            seed 3
============================== ================= =================
drc, windows judged            63 of 312         63 of 312
drc, markers judged            0                 0
drc, stock-rule markers        53,673            55,205
mutants, all modules           28 of 30 (93%)    26 of 30 (87%)
mutants, control               19 of 20 (95%)    19 of 20 (95%)
rtl, points on random cycles   1,130 of 58,796   1,204 of 59,243
rtl, mismatches                0                 0
============================== ================= =================

The drc report names neither the windows it drew nor their places. It
gives the count, and ``drc/violations.txt`` lists only the markers of the
17 stock rules that are not judged, so which parts of the die the three
draws (the default one and these two) covered together is not known. No
marker of a judged rule was found in any of them.

The survivors of the two draws, with the bench of R20 to R22:

============ ======================================================= =====================
Mutant       Change                                                  Status
============ ======================================================= =====================
seed 2, 19   bit 28 of lane 0's floor-to-zero difference inverted    argued: only bit 42
                                                                     is read
seed 2, 20   bit 207 of a snapshot staging word stuck at 1           argued: bit 7 of a
                                                                     context byte, which
                                                                     the rate unit drops
seed 2, 104  lane 1's position valid stuck at 1 where the p stage     argued, as default 24
             clears it
seed 3, 7    bit 1 of the staged slot inverted where a slot is       argued: the staging
             marked valid                                            count stays below 3
seed 3, 13   bit 27 of a lane 1 floor rate stuck at 0                argued: the largest
                                                                     rate is below 2^27
seed 3, 19   bit 4 of lane 1's ceiling-to-floor difference stuck 0   argued: the
                                                                     difference is a
                                                                     multiple of 128
seed 3, 25   the reset value of the rate unit's position count       argued: unused until
             inverted in bit 0                                       the first start
seed 3, 102  lane 1's address region reloaded on every read edge     argued: it changes
                                                                     only where the
                                                                     original loads it
============ ======================================================= =====================

Seed 2's mutants 2 (a slot marked valid too early) and 101 (leftover
beats counted after a reset) survived the bench of commit 49cb279 and are
caught by the bench of R21 and R22. The arguments are the bench
engineer's reading of the RTL, each with the signal and the condition
that an equivalence proof would need. ``make mutant-proofs`` tries to
prove each survivor equal to the RTL; its results are in run R16.
