R05 first routed layout of the retimed RTL
==========================================

The memories were placed unturned, with their pin edge towards the centre
of their lane and every pin on an M4 and an M5 track. The north row is
mirrored in y, because the two macro heights differ by 6.4 um, which is not
a multiple of the 48 nm pin pitch, and only the mirrored pins meet the core
top on the track grid for both. The core grew from 431 to 436 rows for
that, to 51.8% utilisation at the start.

The power grid was rebuilt in one pass. The M2 to M9 via stacks are limited
to four columns at a 114 nm cut pitch, so the M7 part of each stack is
0.374 um wide and the V6 cuts 114 nm apart, and the memories got M5 straps
over their horizontal M4 bars.

=========================== ============= ==========
Item                        R04           R05
=========================== ============= ==========
detailed route markers      stopped       0
M7.W.2 markers              1,265         0
V6.S.1-2-3 markers          23,014        0
sign-off drc, lvs, grid     fail          pass
=========================== ============= ==========

Timing along the flow, setup at SS and hold at FF::

    stage   setup_ps  hold_ps
    cts       +17.2    (SS +13.0)
    route     +15.0    -3.2 (4 endpoints, -8.3 ps total)
    eco       +15.0    +7.7

The scripted ECO on the routed database repaired the four hold endpoints
at FF. The sign-off DRC deck sampled 63 of the die's 312 windows and found
no marker of a rule that stock blocks keep; 35,604 markers fell in 17 rules
that stock blocks also break, of which M8.W.2 (2,160) and M8.S.8 and
M8.S.6 (95 and 47) come from the new grid's stacks under the thin M8
straps.

A sign-off ``ir`` run on this layout failed: 40.8% on VDD and 38.8% on VSS,
257 mV at the lane 2 coefficient memory. The memory current runs along the
0.1 um M8 straps, with two-cut vias, to the nearest M9 strap of its net, and
1,226 VDD and 305 VSS cells near the memory edges are over 12.6 mV.
