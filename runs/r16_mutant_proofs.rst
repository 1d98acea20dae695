R16 surviving mutants against the RTL
=====================================

``make mutant-proofs`` applies each surviving mutant to a copy of the RTL
as a patch of its own (``tests/mutants/``), synthesises the copy, and
asks the equivalence tool whether it equals the RTL at every output and
memory pin, from a reset of four cycles, with scan_en held low and a wall
budget of 900 s. A case that must differ, lvl_last inverted at the port,
shows that the job finds a real difference. The cases ran one at a time
on the RTL of commit 7f2f019, with four threads, beside the release run.

=============== =========== ======= ==============================================
Case            Result      Time    Where it differs, or why there is no answer
=============== =========== ======= ==============================================
bad_lvl_last    not equal   704 s   lvl_last in frame 9, as it must
default 22      undecided   901 s   the budget ran out
default 24      not equal   619 s   lane 1 level memory, write enable, frame 20
default 25      equal       71 s
default 102     not equal   768 s   lane 2 level memory, write enable, frame 14
default 103     undecided   893 s   no relation between the registers found
default 107     undecided   891 s   no relation between the registers found
default 110     undecided   891 s   no relation between the registers found
seed 2, 2       undecided   900 s   the budget ran out
seed 2, 19      equal       62 s
seed 2, 101     not equal   670 s   snapshot memory address, frame 18
seed 2, 104     not equal   816 s   lane 1 level memory, write data, frame 18
seed 2, 20      not equal   786 s   snapshot memory, write data
seed 3, 102     undecided   900 s   the budget ran out
=============== =========== ======= ==============================================

Two survivors are proved equal to the RTL: default 25 and seed 2
mutant 19, the bits of the two cost differences whose comparison with
zero reads only the sign. The five that differ all differ at a memory
pin, not at a block output. For 24, 102 and 104 that is the extra
level-memory write that the argument of R14 expects, into a half that the
next block writes again before it is read, and for seed 2's 20 the
snapshot bit that the rate unit drops, so these results neither confirm
nor refute the arguments. Mutants 107, seed 2's 2 and seed 2's 101 are
caught by the bench of R21 and R22. The undecided cases 22, 103, 110 and
seed 3's 102 stay weaknesses of the bench, with the arguments of R14.

Not run to a result by the time the release landed: four survivors of
seed 3 (7, 13, 19 and 25), and the stand-in proofs with the open tools
(``tests/mutants/*.standin``) for the cases left undecided. Their patches are in
``tests/mutants/`` and the target runs them, but each case takes up to
15 minutes. ``make mutant-proofs`` fails while any case lacks a full
result, so it does not pass today.
