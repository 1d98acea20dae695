R04 route trials: memory pin access and power-grid DRC
======================================================

Trial runs of the stages after placement were made on copies of the
layout before the retiming of R03.

With the memories turned R90 and R270, so that their pin edge faced the
lane, detailed routing stopped at once::

    [ERROR DRT-0073] No access point for ... (1,378 memory pins)

The memory pins are 24 nm squares on M4, 48 nm apart, along one edge. Turned
by 90 degrees they all fall on one M4 track. A copy with the memories in R0,
moved so that each pin centre sits on an M4 track and an M5 track, routed
with no marker, and its sign-off run passed placement, routing, clocks and
electrical. Its DRC failed on two rules, both from the M2 to M9 via stacks
under the 1.6 um M9 straps::

    M7.W.2 (max horizontal width of M7, 640 nm)   1,265 markers
    V6.S.1-2-3 (V6 spacing, 45 nm)                23,014 markers

The floorplan was changed to keep the memories unturned with their pin edge
towards the lane, and the grid to straps and cut pitches that the deck
accepts (R05).
