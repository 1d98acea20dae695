R12 make signoff with the outline goal
======================================

The limits now hold the outline as a goal: a die area of 28,600 to
29,700 um2, which is 51% to 53% starting utilisation for the frozen RTL's
cells and macros. A clean clone of commit 948712e, which takes that goal
and changes nothing else, ran ``make signoff SIGNOFF_CORES=8`` on a newly
built machine, without ``--record``, in 74 minutes with other runs beside
it. The run ended in SIGNOFF PASS.

::

    PASS  goals        4 of 4 items passed
            die_area_um2/min   29089 (at least 28600)
            die_area_um2/max   29089 (at most 29700)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die is 238.356 x 122.04 um, 29,089 um2, near the middle of the goal.
Every other figure equals R10's: setup +16.9 ps at SS, hold +8.7 ps at SS
and +4.3 ps at FF, VDD drop 1.57% (9.9 mV), 81,347 placed cells with
6,048 hold buffers, and 76.5 mW. The flow repeats exactly on the new
machine.
