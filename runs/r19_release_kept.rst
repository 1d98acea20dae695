R19 release 1.0 kept while the derivative was added
===================================================

The derivative changed shared files: the top's lane count now comes from a
define, the RTL gained assertions, and the Makefile, settings, floorplan
script and CI take a level. Two checks show that the released block did
not move.

The three-lane netlist synthesised from the RTL of commit 3e277fc, whose
RTL equals that of commit a4dfeaf, is byte-identical to release 1.0's
(``cmp`` against the synthesis of commit 7f2f019). ``make
equivalence-release`` proves it equal to the RTL of commit 7f2f019 with
the equivalence tool::

    netlist    build/synth/clary_fdu.v
    verdict    equivalent (exit 0)
    points     1963
    proved     1963
    time       40 s
    result     pass

A clean clone of commit a4dfeaf with no build folder then ran ``make
signoff SIGNOFF_CORES=4``, without ``--record``, in 89 minutes beside the
derivative's runs. The own checks and the proof of the final netlist
(1,963 of 1,963 points in 60 s) passed, and the sign-off run's record check
held every figure to R15's row of ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed
    figures: bench_block_cycles=64 bench_stall_cycles=167 synth_cells=67214
      die_area_um2=29089 wire_length_um=6.4847e+05 power_mw=77.682
      setup_slack_ns=0.021231 hold_slack_ns=0.003905 stall_excess_blocks=0
    SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Every figure equals R15's: setup +21.2 ps at SS, hold +3.9 ps at FF, VDD
1.50%, 67,214 synthesised cells, 29,089 um2 of die, 77.7 mW. Later commits
change documents, runs, pictures, the path report, and the spacing of two
bench trials at four lanes only, which gives every three-lane run the same
output (commit 514efe2).

Not checked here: ``make handoff`` and the release bars, which R15 ran on
the same layout.
