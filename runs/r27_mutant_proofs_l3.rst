R27 three-lane surviving mutants against the RTL, current proof commands
========================================================================

``make mutant-proofs`` (level ``clary_fdu``) ran from a checkout of commit
309bb49, whose proof commands (``flow/mutants.mk`` and the tool files it
names, ``tests/mutants/``) are those of commit 4a01483, beside run R26 and
at the lowest priority. The first nine cases' targets were named on the
command line, so that the cases that had no current verdict ran first;
``make mutant-proofs`` then ran the other nine in the same build folder
and wrote the table below. Each block proof synthesises the mutated RTL
and proves it against the golden with a wall budget of 900 s; a difference
at a memory pin leaves the outputs open, and the four cases with a unit
stand-in then prove the unit that holds the change (budget 1,800 s). The
whole run took 4 hours 2 minutes and ended with exit 2, since nine cases
have no full result.

::

    case           block      at       unit       verdict
    bad_lvl_last   not-equal  output   not-equal  not-equal
    default_102    not-equal  memory   -          not-equal
    default_103    undecided  -        undecided  undecided
    default_107    undecided  -        -          undecided
    default_110    undecided  -        -          undecided
    default_22     undecided  -        equal      equal
    default_24     not-equal  memory   -          not-equal
    default_25     equal      -        -          equal
    seed2_101      not-equal  memory   -          not-equal
    seed2_104      not-equal  memory   -          not-equal
    seed2_19       equal      -        -          equal
    seed2_2        undecided  -        -          undecided
    seed2_20       not-equal  memory   equal      equal
    seed3_102      undecided  -        -          undecided
    seed3_13       undecided  -        -          undecided
    seed3_19       undecided  -        -          undecided
    seed3_25       undecided  -        -          undecided
    seed3_7        undecided  -        -          undecided

Per case, the block proof's verdict, its time and the synthesis time (s),
and the change:

::

    bad_lvl_last   not-equal      547      28  lvl_last inverted at the port, which must come out not equal
    default_102    not-equal      563      25  default draw, mutant 102: lane 2, g_valid loads 1 in every cycle, in reset too
    default_103    undecided      892      31  default draw, mutant 103: the clock gate of staging pair 3 ignores adv_xform
    default_107    undecided      891      31  default draw, mutant 107: the snapshot store sees snap_lock at 0
    default_110    undecided      900      31  default draw, mutant 110: lane 0, tail_seen loads st_seen in every cycle, not only at n = 15
    default_22     undecided      901      30  default draw, mutant 22: lane 0, nx_last_sub[0] takes 2 instead of 0 at the start of a block
    default_24     not-equal      613      30  default draw, mutant 24: lane 1, e_valid held at 1
    default_25     equal           51      28  default draw, mutant 25: lane 0, bit 10 of the difference behind spec_cz[1] stuck at 0
    seed2_101      not-equal      615      30  seed 2, mutant 101: beat_index and discard update on every context beat, discarded or not
    seed2_104      not-equal      775      28  seed 2, mutant 104: lane 1, p_valid set in every cycle out of reset
    seed2_19       equal           53      28  seed 2, mutant 19: lane 0, bit 28 of the difference behind spec_fz[2] inverted
    seed2_2        undecided      901      30  seed 2, mutant 2: snap_slot_valid[6] is set in every cycle in which slot 6 is not cleared
    seed2_20       not-equal      778      28  seed 2, mutant 20: bit 15 of the snapshot write data stuck at 1 while staging entry 0 is read
    seed3_102      undecided      900      28  seed 3, mutant 102: lane 1, a_region loads seq_region in every cycle, not only at n = 63
    seed3_13       undecided      893      56  seed 3, mutant 13: lane 1, bit 27 of h_rate_floor[1] stored as 0
    seed3_19       undecided      892      28  seed 3, mutant 19: lane 1, bit 4 of h_diff_cf stored as 0
    seed3_25       undecided      892      33  seed 3, mutant 25: seq_n resets to 1 instead of 0
    seed3_7        undecided      909     245  seed 3, mutant 7: for slot 5 the set test of snap_slot_valid reads stage_slot at read_ptr with bit 1 inverted

The unit proofs: default 22 equal by k-induction at depth 4 (188 s, the
lane view, 12,165 asserts); seed 2 mutant 20 equal (68 s, the snapshot
view); default 103 with no difference from the zero state within 4 steps,
but an induction step that does not close; the check case unequal at
lvl_last. The four differences at memory pins are at lane 2's level
memory write enable (default 102), lane 1's level memory write enable
(default 24), the snapshot memory's address (seed 2 mutant 101) and lane
1's level memory write data (seed 2 mutant 104).

Four cases are equal (default 22 and seed 2 mutant 20 by their unit
proofs), four differ only at memory pins and have no unit proof, the check
case differs at an output in both proofs, and nine are undecided: default 103, 107 and 110, seed 2
mutant 2, and seed 3 mutants 7, 13, 19, 25 and 102. The verdicts agree
with the thirteen cases that a run stopped beside R25 had decided, and
the target does not pass.
