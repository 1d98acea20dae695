R02 first placements: LVT alone, then LVT and SLVT
==================================================

Three lanes, scan flops swapped in after the floorplan and stitched after
global placement, timed at SS with ideal clocks, 5% derate and 30 ps
uncertainty.

With LVT logic alone the placed WNS was -150.9 ps (TNS -56,294 ps). The
synthesis report showed its worst path missing by over 350 ps, so
synthesis had relaxed the whole clock and built slow adders everywhere.
Adding SLVT for logic (flops and clock gates stay LVT) brought the placed
WNS to -33.2 ps, within the 48 ps allowed before routing, but with 30.2% of
the cells in SLVT against a cap of 32%.

::

    wns max -33.15
    tns max -450.40
    Design area 14658 um^2 58% utilization.
    slvt 22132 of 73201 cells (30.2%)

The worst classes were all inside one unit: the transform's butterfly to
adder tree (-33 ps, 25 to 33 levels), the lane's rate gather (-16 ps, up to
38 levels), the rate unit's lambda multiplier (-13 ps) and the decision's
compare (-3 ps). The cap left no room for the clock tree and routing, so
the paths were shortened in the RTL (R03).
