R07 power grid for the drop limit
=================================

The drop of R06 came from the memories. With their Liberty power and the
specification's 1.2 mW (64x64) and 1.5 mW (128x64) added on top, each
memory draws about 11 mA at SS, and the sign-off extraction gives M8 and M9
0.4 ohm a square and 6.3 to 17 ohm a via cut. That current ran along 0.1 um
M8 straps, with two-cut vias, to the nearest M9 strap of its net. A second
fault lay beside the lane 1 memories, where the grid generator had dropped
every M2 to M9 stack under one VDD strap (216 PDN-0195 warnings), so the
cells there had no feed of their own.

The M9 straps went from a 20 um to a 10 um pitch, with an offset that puts
a whole VDD and a whole VSS strap over every memory and keeps strap edges
out of the channel beside the lane 2 coefficient memory. Each memory got
M5 straps across its M4 bars and 0.96 um M8 bars joined to the M9 straps
above it. A first trial without a cap on the M5 to M8 stacks failed DRC on
M6.W.2 (82 markers, 852 nm pads), so the stacks are capped at four rows.

=================== ===================== =======================
Item                R06                   R07 (trial sign-off)
=================== ===================== =======================
drop, VDD           40.76%, 257 mV        1.60%, 10.1 mV
drop, VSS           38.83%, 245 mV        1.01%, 6.35 mV
worst memory drop   257 mV                3.25 mV
cells over 12.6 mV  1,226 VDD, 305 VSS    0
grid, lvs, drc      pass                  pass
=================== ===================== =======================

The worst VDD cells sit in the 4 um channel west of the lane 1 memories,
which has no VDD strap of its own, and leave 2.5 mV of margin. The trial
checked ir, power, grid, drc, lvs, routing and macros only. The whole
sign-off of this layout is R08.
