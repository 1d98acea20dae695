R28 ring crossing repair as an ECO, first passes
=================================================

Three cases broke the parameter-set handshake at both lane counts on the
ECO levels of release 1.2: a ring_update made while rst_n was low reached
the blocks late, a load shifted into R across the release of rst_n reached
them half shifted, and a core released before the ring's first edge raised
res_ready with the ring's power-up state. The core side held its request
synchroniser in reset through rst_q_n and kept the acknowledge low, so a
request raised during rst_n stayed unanswered for the whole reset. The
transfer then outlasted its 8-cycle bound, a second update waited behind
it, and after the reset the core copied the first update's sets and the
ring took the second update's copy from R only when the handshake ended.
Before the ring's first edge the request holds its power-up value, which a
core already out of reset took for a transfer.

Patch 05 of the series changes ``ring.sv``: the request synchroniser has no
reset, the acknowledge follows the synchronised request in and out of reset,
and the copy and the valid flag wait for rst_q_n. Every transfer then ends
within its bound, the core asks again through need after the reset, and a
request that powers up high is acknowledged before the reset ends. Patch 06
adds the three cases to the bench runs ``core_reset`` (the update during
rst_n) and ``ring_reset`` (the load across rst_n, and the power-up, for
which that run now starts from all ones with rst_n low for the minimum three
clk edges and the first ring_clk edge at 9.3 ns). The work is in commits
14cd7f1 to 1aa8145, on the release layouts that the locked sources rebuild.

Bench
-----

The sign-off's bench check on a copy of the series without patch 05 (the
patched sources of release 1.2 with the new bench) failed both runs at
both lane counts::

    fail run/test=core_reset: BENCH FAIL: ring update during rst_n: block 240 (reload block 56) beat 2:
      data 0000000000000000 cand 0 last 0, expected 0002000000000000 cand 0 last 0
    fail run/test=ring_reset,verilator+rand+reset+1: BENCH FAIL: core released before the ring at
      power-up: res_ready high at 7.140 ns, before the first ring_update after ring_rst_n

The power-up case stops ``ring_reset`` before the load case, which was seen
to fail in the same run started from zeros::

    BENCH FAIL: ring load during rst_n: block 234 (reload block 56) beat 2: data 0000000000000000 ...

On that copy the load case fails through the stale first update, as the
update case does. A ring copy that re-took R whenever it sent the sets
again also failed it, so the case catches the half-shifted copy too. The
load case cannot see a copy taken exactly 43 or 86 bits into the load, and
the power-up case shows only when the ring powers up with a request
standing: always from all ones, never from zeros, and in 5 of 8 random
starts on the faulty copy.

With patch 05 all twelve runs pass at both lane counts (bench 16 of 16,
block_cycles 64, stall cycles 167 and 157), ``ring_reset`` and
``core_reset`` pass from six random power-up states each, and the gate
simulation of both netlists of the three-lane ECO level passed 24 of 24
runs. A copy of the bench that printed the time from each rise of rst_n to
the next rise of res_ready, where the ring held valid sets, measured 25 to
34 ns over both runs and both lane counts, against the interface's bound of
8 ring_clk cycles and 4 clk cycles (84 ns). The committed bench does not
check that bound.

ECO
---

The ECO script moves the reset input of each of three gates to the gate's
other input, which leaves the gate as a buffer of that input, and puts an
AND2 of the old copy enable and rst_q_n on the enable of the copy's clock
gate. Synthesis had mapped the three gates as AND2 with rst_q_n at three
lanes and as NOR2 with its complement at four, and the script finds each by
the register that it drives::

    eco: u_ring.u_sync_req.stage1 from u_ring.u_sync_req._07_ with B on u_ring.u_sync_req._02_
    eco: u_ring.u_sync_req.stage2 from u_ring.u_sync_req._06_ with A on u_ring.u_sync_req._01_
    eco: u_ring.ack from u_ring._2797_ with A on u_ring._0714_
    eco: 72 cells added, 9 of them flip-flops, 6 compares keyed

Routed slack at the ends of the change (ps, the ECO's own report)::

    end                                       three lanes        four lanes
                                              setup SS  hold FF  setup SS  hold FF
    u_ring.u_sync_req.stage2$_SDFF_PP0_/D       800.5     21.9     800.0     21.2
    u_ring.ack$_DFFE_PP_/D                      771.3     37.8     791.5     29.3
    u_ring.u_gate_sets.u_icg/ENA                561.0    111.8     569.5    131.0

The registers keep their release names in the layout. The project's proof
of the final netlist takes its hints from the patched RTL's synthesis, which
names the three registers ``$_DFF_P_``, and it found no register relation
in its 1,200 s budget at either level (0 of 1,963 and 0 of 2,272 points).
The proof's copy of the netlist now takes the names that synthesis gives,
and both levels prove every point (1,963 in 45 s, 2,272 in 59 s). The copy
with one output inverted still fails at that output.

================================ =============== =============== =====================
ECO report                       Three lanes     Four lanes      Release 1.2 (R26)
================================ =============== =============== =====================
logic cells added                72              94              71, 93
flip-flops added                 9               12              9, 12
delay cells added                0               0               0, 0
fillers removed, placed          352, 38         473, 58         348, 36; 470, 58
release cells moved, removed     0, 0            0, 0            0, 0
nets touched                     197             254
================================ =============== =============== =====================

The frozen goals of the ECO configurations now count the AND2 and the six
release nets that change pins (cells added at most 81 and 106, nets
rerouted at most 248 and 323).

Early sign-off of the three-lane ECO level
------------------------------------------

``signoff run --only`` with every check but the function checks, antenna,
power, DRC and LVS passed on the three-lane ECO level: lock, design, size,
structure, crossings (the request synchroniser and the qualified copy),
frozen, grid, placement, macros, electrical, parasitics, slack, corners,
routing, equiv, ir, exceptions, clocks, constrained and sdc. The run was
stopped before its last checks, and its figures are left to R29.
Coverage, gate simulation and mutants passed on their own run: the draw
leaves the survivors of release 1.2 (22, 24, 25 and 34, control 102, 103 and
110), and no mutant of the new lines survives.

Other work in this run
----------------------

The floorplan check now holds the layout to the targets typed into it
(ratio 2:1 east-west within 10%, 52% at the start within 2 points, a 4 um
channel, 16 chains) and the flow settings to the same targets.
``make check-floorplan-bad`` moves each setting off its target in turn
(aspect 1.4, utilisation 0.60, macro_channel 3.0, scan_chains 12) and each
fails the settings check, while the released settings pass at both levels.

The release layouts that the locked sources rebuild hold 370 SLVT flops of
19,278 and 98 SLVT clock gates of 147 at three lanes, and 751 of 21,650 and
104 of 154 at four lanes, counted in their final DEF. No clock buffer is
SLVT.

The landing checks (``.ci/run`` on a clean clone of 1aa8145 with a bare
environment and an empty home folder) passed 15 steps and failed none, in
6 min 36 s.

Not run here: the four-lane ECO level's checks after placement, DRC, LVS
and power at either level, and the record. The clean sign-off of all four
levels is R29.
