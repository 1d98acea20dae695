R24 candidate exclusion as an ECO, first passes
===============================================

The change of release 1.2 was made on the routed release databases of both
levels (R23's layouts, rebuilt byte for byte from the locked sources) and
judged with ``signoff run --only`` on each ECO level, from the patch series
and ECO script of commits 34f5136 to ef8c7a0.

First pass. The first ECO keyed the decision's compare registers at their
inputs, as the RTL then did, with a majority gate between each 40-bit
compare and its register. The compares set the clock there, and the router
read them short at SS::

    u_decide.less_10$_DFF_P_/D                                    -23.5       50.2
    u_decide.less_high[0][1]$_DFF_P_/D                            -82.1       72.6
    u_decide.less_high[0][0]$_DFF_P_/D                           -131.0       69.7

Their release slack was +55, +20 and +36 ps, and each gate sat between two
lanes, far from the register. The flags hold from a lane's tail until the
next block's, and every stage advances on the same enable, so the RTL now
keys the compares at the select stage, one cycle later, and the ECO moves
the select stage's inputs from each compare register to a gate of the
register and two flags. The select stage has over 400 ps of slack, and the
router's slack at SS is the release's (+13.8 ps at three lanes, +23.1 ps at
four).

Second pass. The sign-off's equivalence check failed at three lanes::

    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 19287 registers' next states differ from the synthesised netlist: u_decide.dec_cand[0], u_decide.dec_cand[1]

The missing fourth lane's compare registers never load a 1, and the ECO had
left them unkeyed. They are kept, though, and the next state of dec_cand is
compared from any state of its registers, where the RTL keys them. The ECO
now gives each of them an OR gate of the register and one flag. The
project's own proof had failed the same netlist by running out of time
(1,200 s, no register relation found); with the fix and the stages of the
patched RTL's synthesis as its guide it proves every point in 63 s at three
lanes and 74 s at four. Guided by the release synthesis, whose stages start
from the release RTL, it found no relation in 1,200 s.

===================================== ================ ================
Check                                 clary_fdu_eco    clary_fdu_l4_eco
===================================== ================ ================
design, bench (12 runs)               pass             pass
gate simulation, synthesis and final  24 of 24 pass    24 of 24 pass
equiv (ECO netlist against synthesis) pass             pass
frozen (ports, pins, outline, places) pass             pass
cells added, moved, removed, resized  71, 0, 0, 0      93, 0, 0, 0
nets rerouted                         237              282
own proof of the final netlist        1,963 points     2,272 points
scan shift, 16 chains                 19,287 flops     21,662 flops
placement, slack, electrical, LVS     pass (first      not run on the
                                      pass)            first pass
===================================== ================ ================

The frozen check leaves fill out of its counts: it reported 0 cells
removed where the ECO replaced 348 and 470 fillers, and it fails every name
under ``frozen.except`` that matches no change. The fillers are therefore
not listed there, and the ECO's report gives them (``eco_summary.rpt``,
``eco_removed_fillers.txt``).

Not run here: coverage and mutants of the patched RTL with its final
decision stage (run on the first version of it, with the same rule, and
in the clean sign-off of R25), and the full sign-off.
