Clary-FDU runs
==============

One row for each run that decided something. Timing is at SS with 5%
derate and 30 ps uncertainty for setup, and hold is the worse of SS and FF.
Placed figures use ideal clocks. Each run has a record of its own.

The RTL was frozen at commit 8bf7544, whose last change (the reset of
lvl_last and lvl_cand) the four-state reset check called for. Every later
RTL change must cite the report, review finding or failing test that calls
for it. The changes of commits c62e877 and 2f28905 answer review findings
R15, R16, R17 and R19, each with the bench run that failed before them.
Later commits add the define ``CLARY_FDU_LANES`` for the lane count and
assertions that synthesis ignores (review finding D3). The three-lane
netlist stays byte-identical to release 1.0's. From release 1.2 the
sources of release 1.1 are locked, and a change is a patch in ``eco/``
made as an ECO on the routed release layouts. Patch 05, the ring crossing
repair, answers the three bench cases of patch 06, which fail without it
(R28).

=== ============================ ============ ========= ========= ======== =========== ====== ========= ===================================
Run Design                       Stage        WNS (ps)  TNS (ps)  Hold     Overflow    DRC    Area      Outcome
=== ============================ ============ ========= ========= ======== =========== ====== ========= ===================================
R01 4 lanes, LVT                 synthesis    n/a       n/a       n/a      n/a         n/a    82,082    three lanes (r01_first_synthesis)
                                                                                              cells
R02 3 lanes, LVT                 placement    -150.9    -56,294   n/a      n/a         n/a    56%       SLVT added (r02_placement_vt)
R02 3 lanes, LVT and SLVT        placement    -33.2     -450      n/a      n/a         n/a    58%       RTL retimed (r02_placement_vt)
R03 retimed RTL                  placement    0         0         n/a      n/a         n/a    54%       17.4% SLVT (r03_retimed_rtl)
R03 retimed RTL                  global route +15.8     0         +7.1     0 short     n/a    54%       detailed route waits for R04
R04 before retiming, memories    detailed     n/a       n/a       n/a      n/a         1,378  n/a       memories unturned
    turned                       route                                                 pins             (r04_memory_pin_access)
R04 before retiming, memories    sign-off     -184      n/a       met      0           24,279 n/a       power-grid vias changed
    unturned                     DRC                                                                    (r04_memory_pin_access)
R05 retimed RTL, memories        ECO          +15.0     0         +7.7     0 short     0      51.8%     routed, DRC clean
    unturned, one-pass grid                                                                     start     (r05_routed_layout)
R06 layout of R05                sign-off     +21.8     0         +7.6     0           0      13,982    IR drop 40.8% fails
                                                                                              um2 cells (r06_first_signoff)
R07 grid with M9 at 10 um,       sign-off     n/a       n/a       n/a      0           0      n/a       VDD 1.60%, VSS 1.01%
    memory M5 and M8 bars        ir, drc                                                                (r07_power_grid)
R08 layout of R07                sign-off     +19.9     0         +5.7     0           0      57.5%     SIGNOFF PASS
                                                                                                        (r08_signoff_pass)
R09 RTL of review cases R15 to   sign-off     +17.4     0         +8.5     0           0      58.7%     VDD drop 2.15% fails
    R19, flow of R08                                                                                    (r09_review_cases)
R10 R09 with clock buffers under sign-off     +16.9     0         +4.3     0           0      57.1%     SIGNOFF PASS, clean
    VDD straps, no hold padding                                                                         checkout (r10_signoff_clean_checkout)
R11 R10 again, clean checkout    sign-off     +16.9     0         +4.3     0           0      57.1%     SIGNOFF PASS, record
                                                                                                        check equal (r11_signoff_repeat)
R12 R10 with the outline goal,   sign-off     +16.9     0         +4.3     0           0      29,089    SIGNOFF PASS, goal met
    new machine                                                                               um2 die   (r12_outline_goal)
R13 scan stitched one clock net  sign-off     +21.2     0         +3.9     0           n/a    56.6%     hold buffers 6,048 to
    at a time                    slack                                                                  2,262 (r13_scan_stitch_by_clock)
R14 layout of R13, seeds 2 and 3 sign-off     n/a       n/a       n/a      n/a         0      n/a       all passed, survivors
                                 drc, mutants                                                           listed (r14_other_draws)
                                 and rtl
R15 release 1.0, commit 7f2f019  sign-off,    +21.2     0         +3.9     0           0      56.6%     SIGNOFF PASS at release
                                 hand-off,                                                              (r15_release)
                                 release
R16 surviving mutants against    equivalence  n/a       n/a       n/a      n/a         n/a    n/a       4 proved equal, 9 undecided
    the RTL                                                                                             (r16_mutant_proofs)
R17 four lanes, first full pass, sign-off     +30.5     0         +2.0     0           0      34,296    function, power and drop
    commit 38fb784                                                                            um2 die   failed or unjudged
                                                                                                        (r17_derivative_first_pass)
R18 placement guided to the plan global route +10.7,    0         +5.1,    729, 703    n/a    n/a       +21% and +18% wire, placement
    on both levels                            +10.9               +4.6     edges                        stays free (r18_unit_guides)
R19 release kept: three lanes,   sign-off     +21.2     0         +3.9     0           0      56.6%     SIGNOFF PASS, record
    clean checkout of a4dfeaf                                                                           equal to R15 (r19_release_kept)
R20 four-lane surviving mutants  equivalence  n/a       n/a       n/a      n/a         n/a    n/a       5 proved equal, 2 differ at
    against the RTL                                                                                     memory pins (r20_mutant_proofs_l4)
R21 router extraction against    extraction   n/a       n/a       n/a      n/a         n/a    n/a       gap up to 4.8 ps at FF, margins
    sign-off's, R17 and R19      report                                                                 by class (r21_extraction_hold)
R22 memories on whole straps,    sign-off     +18.7,    0         +6.8,    259, 151    n/a    n/a       VDD 0.73% and 1.02%, VSS 1.15%
    hold by class, both levels   slack, ir    +31.1               +6.1     edges                        and 1.00% (r22_straps_and_hold)
R23 release 1.1, both levels,    sign-off,    +18.7,    0         +6.8,    0           0      56.3%,    SIGNOFF PASS at release on both
    commit 8eaa561               hand-off,    +31.1               +6.1                          55.4%     levels (r23_release_1_1)
                                 release
R24 candidate exclusion as an    ECO, --only  +13.8,    0         n/a      n/a         0      n/a       flags keyed at the select stage,
    ECO, both levels             checks       +23.1                                                       missing lane keyed (r24_exclusion_eco)
                                              (router)
R25 release 1.2 candidate, four  sign-off     +18.8,    0         +6.8,    0           0      56.3%,    SIGNOFF PASS at all four levels, the
    levels, commit ef8c7a0                    +31.2               +5.6                          55.4%     three-lane ECO alone after running
                                                                                                          out of memory (r25_release_1_2_signoff)
R26 release 1.2, four levels,    sign-off,    +18.8,    0         +6.8,    0           0      56.3%,    SIGNOFF PASS at release on all four
    commit 309bb49               hand-off,    +31.2               +5.6                          55.4%     levels, record equal to R23 and R25
                                 release                                                                  (r26_release_1_2)
R27 three-lane surviving         equivalence  n/a       n/a       n/a      n/a         n/a    n/a       4 equal, 4 differ at memory pins,
    mutants, current commands                                                                           9 undecided; target fails
                                                                                                        (r27_mutant_proofs_l3)
R28 ring crossing repair as an   ECO, --only  n/a       0         n/a      n/a         0      n/a       bench cases fail without the repair,
    ECO, both levels             checks                                                                 pass with it; proof names mended
                                                                                                        (r28_ring_crossing)
R29 ring crossing repair, four   sign-off,    +18.5,    0         +6.9,    0           0      56.3%,    SIGNOFF PASS at all four levels,
    levels, commit 1aa8145       record,      +31.2               +5.1                        55.4%     rows written (r29_signoff)
                                 hand-off
=== ============================ ============ ========= ========= ======== =========== ====== ========= ===================================
