R20 four-lane surviving mutants against the RTL
===============================================

``make mutant-proofs LEVEL=clary_fdu_l4`` runs the proofs of R16 on the
survivors of the derivative's two mutant draws (R17), with
``CLARY_FDU_LANES`` defined as 4 in the golden, in the synthesis of each
mutated copy and in the unit proofs, and writes to
``build/l4/mutant_proofs``. Each level lists its own cases in
``tests/mutants/clary_fdu.cases`` and ``tests/mutants/clary_fdu_l4.cases``.
The three-lane list holds the eighteen cases of R16, so ``make
mutant-proofs`` without LEVEL runs what it ran before. The four-lane list
holds lvl_last inverted at the port and the seven survivors. The block
proofs ran one at a time with four threads and the 900 s budget, and the
unit proofs beside them on two cores, on the RTL of commit 73d378c, which
is the RTL of every commit from 7cb6eb5 to 8eaa561.

Until this run the four-lane golden could not be written, because its
command gave the lane count as a parameter of the top instead of a define,
and the top has no such parameter. It now takes the define, as the
reference of the placed and final netlists does.

Cases
-----

A draw numbers its mutants over the design as read, so the numbers move
with the lane count. Six of the seven four-lane survivors are changes that
three-lane cases already carry under other numbers, and a number shared by
both levels names two different changes: default 102 at three lanes is the
change of default 110 at four lanes. The changes were matched by the cell
that each mutant alters in the draws' mutated netlists, not by the
descriptions alone.

============= ============================================== ==============
Four lanes    Change                                         Three lanes
============= ============================================== ==============
default 26    lane 0, nx_last_sub[0] takes 2 at a block      default 22
              start
default 32    lane 1, e_valid held at 1                      default 24
default 102   the clock gate of staging pair 3 ignores       default 103
              adv_xform
default 110   lane 2, g_valid loads 1 in every cycle         default 102
seed 2, 19    snapshot write data bit 15 stuck at 1 while    seed 2, 20
              staging entry 0 is read
seed 2, 24    lane 0, bit 28 of the difference behind        seed 2, 19
              spec_fz[2] inverted
seed 2, 108   lane 0, t_half loads i_half in every cycle     none
============= ============================================== ==============

The four-lane patches (``tests/mutants/l4_*.patch``) carry the diffs of
the three-lane cases at the current line numbers, and the first line of
each names the four-lane draw. Mutant 32 of the draw forces the value that
readers of e_valid see, while the patch forces the register, which then
reads 1 from the first clock edge of reset on. After the four reset cycles
of the proof the two are the same.

Results
-------

=============== =========== ============= ===========================================
Case            Block proof Unit proof    Where it differs, or why there is no answer
=============== =========== ============= ===========================================
bad_lvl_last    not equal   not equal     lvl_last in frame 9, as it must
                (858 s)     (1 s)
default 26      undecided   equal (190 s) no relation between the registers found,
                (891 s)                   unit proof with the helpers of default 22
default 32      not equal                 lane 1 level memory, write enable,
                (847 s)                   frame 20
default 102     undecided   equal (22 s)  no relation between the registers found
                (891 s)
default 110     not equal                 lane 2 level memory, write data bit 14,
                (832 s)                   frame 14
seed 2, 19      not equal   equal (108 s) snapshot memory write data bit 15, frame
                (844 s)                   16, a bit that the rate unit drops
seed 2, 24      equal, 81 s
seed 2, 108     undecided   equal (199 s) no relation between the registers found
                (893 s)
=============== =========== ============= ===========================================

Every case is decided, and ``make mutant-proofs LEVEL=clary_fdu_l4``
passes. Five survivors are proved equal to the RTL: seed 2 mutant 24 by
the block proof, and default 26, default 102, seed 2 mutant 19 and seed 2
mutant 108 by unit proofs. Default 32 and 110 write a level memory
otherwise than the RTL, as their three-lane twins did in R16. That is the
extra write that the arguments of R17 expect, into a half that the next
block writes again before it is read, so these two results neither confirm
nor refute the arguments. No survivor was shown to differ at a block
output, so this run gives no stimulus for a bench test.

Synthesis took 18 to 55 s a case. The block proofs ran from 21:03 to 22:50
(107 minutes for the eight cases). The unit proofs ran beside them, and
once more, all five in a row, in the last call of the target (10 minutes),
after a change to the unit proof script. The table gives the times of that
call. bad_lvl_last was found unequal at 858 s, 154 s later than at three
lanes and 42 s inside the budget, so on a slower machine it may end
undecided and fail the target.

Unit proofs
-----------

The lane and the snapshot store do not depend on the lane count, so
default 26 and seed 2 mutant 19 take the unit proofs of default 22 and
seed 2 mutant 20 unchanged.

Seed 2 mutant 108 lets lane 0's t_half follow i_half in every cycle. The
decision samples the lane's total_half in the same cycle as its
total_valid, and the output stage reads the decided half only into a queue
entry that becomes valid, so the top reads total_half only beside
total_valid. The view ``lane_view_half`` gives the half flag in that form,
and two helper invariants hold t_half equal while t_valid is set and
total_half equal while total_valid is set. sby proves all 12,298 asserts
in 199 s.

Default 102 lets staging pair 3 load in a cycle in which the transform is
held. The stage b registers that it loads from are held too, so the
original loads the same values at the next edge, and the only question is
whether pair 3 is read in between. Two new keys of the ``.standin`` files
serve this proof. ``apart`` names the signals that may part, in place of
the whole forward cone of ``from``, so every other register and wire of the
transform is paired and asserted equal. ``holds`` asserts a one-bit check
that the view computes, in both copies where the join keeps two, and the
condition of an invariant is read from the original in that case. The view ``xform_view_written`` gives the
coefficient write address and data only beside a write, as the memories
take them, and computes three checks on the staging:

* the staged words and the columns in stages a, m and b never pass the
  eight words of the four pairs, because a column issues only at six or
  fewer (``room_kept``)
* read_half is the low bit of stage_count, and the pair pointers differ by
  the number of pairs that hold words (``count_kept``)
* pair 3 equals the original's except while stage b holds a column for
  pair 3 (``pair_three_idle``, a condition of four invariants).

While a column waits for pair 3, the first two checks show that pair 3
holds no word still to be drained, and that the drain points at pair 3
only when the staging is empty, when it writes no memory. Three more
invariants hold the write data and address equal beside a write and at
write_end. sby proves all 4,800 asserts in 22 s. Run outside the make
target on the three-lane copy of default 103, the same file proves it in
24 s too, but ``default_103.standin`` is left as R16 had it, so the
three-lane results stay those of R16.

Checks seen to fail
-------------------

The new views, keys and helpers were run on inputs that must not come out
equal. Each did not:

================================================ ==========================
Input                                            Unit proof
================================================ ==========================
default 102 without the two ``holds`` checks      undecided, induction open
default 102 without the pair 3 invariants        undecided, induction open
default 102 without the write invariants         undecided, induction open
pair 3 loading on every staged column, in        undecided, induction open
advancing cycles too (a real fault)
seed 2 mutant 108 with total_half read bare      undecided, induction open
                                                 (``lane_view``)
lvl_last inverted (bad_lvl_last)                 not equal at lvl_last
================================================ ==========================

The base case starts from the all-zero state and covers two clock cycles,
so a fault that needs a filled pipeline shows as an open induction rather
than as a trace, which is why only bad_lvl_last comes out not equal.

The target itself was run once with an empty case list and a folder of its
own, and it failed, naming the empty list and the missing bad case. The
golden written with the lane count as a parameter stopped with an error,
which is the fault that the changed reference command mends.

What is open
------------

* Default 32 and 110 differ only at level memory pins. Whether the extra
  word can reach a port rests on the arguments of R17. A unit proof cannot
  settle it, because with the lane's read port free it reads the extra
  word at once.
* The unit proofs start from the state in which every register is 0 and
  take every input of the unit free, not the block's reset and the inputs
  that the rest of the block gives. The two new views read the top as the
  RTL of the decision, the output stage and the memories does (the half
  flag beside its valid bit, write address and data beside a write), and
  that reading is argued above from the RTL, not proved for the block.
* The three-lane cases were not run again. The reference command, the
  unit proof script and the views changed, so the next ``make
  mutant-proofs`` without LEVEL runs all eighteen cases again, about four
  and a half hours at the 900 s budget. For the three-lane level the
  commands are the same as before, since its define list is empty.
* ``default_103.standin`` was not changed, although the new unit proof
  decides that case too.
