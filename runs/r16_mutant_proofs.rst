R16 surviving mutants against the RTL
=====================================

``make mutant-proofs`` applies each surviving mutant to a copy of the RTL
as a patch of its own (``tests/mutants/``), synthesises the copy, and
asks the equivalence tool whether it equals the RTL at every output and
memory pin, from a reset of four cycles, with scan_en held low and a wall
budget of 900 s. A case that must differ, lvl_last inverted at the port,
shows that the job finds a real difference. The cases ran one at a time
on the RTL of commit 7f2f019, with four threads, beside the release run,
except where the table says otherwise.

A unit proof stands in where the block proof gives no answer: Yosys pairs
the unit that holds the mutant with the original, asserts every pair and
every output that the top reads equal, and sby proves the asserts by
k-induction at depth 4 from the all-zero state with every input free
(``tests/mutants/*.standin``, ``tools/README.rst``).

=============== =========== ============= ===========================================
Case            Block proof Unit proof    Where it differs, or why there is no answer
=============== =========== ============= ===========================================
bad_lvl_last    not equal   not equal     lvl_last in frame 9, as it must
default 22      undecided   equal (187 s) induction closes with three helper
                                          invariants
default 24      not equal                 lane 1 level memory, write enable, frame 20
default 25      equal, 71 s
default 102     not equal                 lane 2 level memory, write enable, frame 14
default 103     undecided   undecided     no relation between the registers found,
                                          induction does not close
default 107     undecided                 no relation between the registers found
default 110     undecided                 no relation between the registers found
seed 2, 2       undecided                 the budget ran out
seed 2, 19      equal, 62 s
seed 2, 20      not equal   equal (82 s)  snapshot memory write data, a bit that the
                                          rate unit drops
seed 2, 101     not equal                 snapshot memory address, frame 18
seed 2, 104     not equal                 lane 1 level memory, write data, frame 18
seed 3, 7       undecided                 no answer in 893 s
seed 3, 13      undecided                 no answer in 901 s
seed 3, 19      undecided                 no answer in 901 s
seed 3, 25      undecided                 no answer in 891 s
seed 3, 102     undecided                 the budget ran out
=============== =========== ============= ===========================================

Four survivors are proved equal to the RTL: default 25 and seed 2
mutant 19 by the block proof, the bits of the two cost differences whose
comparison with zero reads only the sign, and default 22 and seed 2
mutant 20 by the unit proof. The four that differ all differ at a memory
pin, not at a block output. For 24, 102 and 104 that is the extra
level-memory write that the argument of R14 expects, into a half that the
next block writes again before it is read, so these results neither
confirm nor refute the arguments. Mutants 107, seed 2's 2 and seed 2's 101
are caught by the bench of R21 and R22.

The four survivors of seed 3 that the release left unrun (7, 13, 19 and 25)
ran on the RTL of commit a4dfeaf, two at a time with four threads each,
and all four ended undecided at the 900 s budget. With 103, 110 and seed
3's 102 they stay weaknesses of the bench, with the arguments of R14.
``make mutant-proofs`` fails while any case is undecided, so it does not
pass.
