R11 make signoff again, against the record
==========================================

A second clean clone, of commit 6150b46, ran ``make signoff
SIGNOFF_CORES=8`` without ``--record``, in 59 minutes. Since R10 only
documents, ``runs/`` and the CI script's default tool paths had changed.
The run ended in SIGNOFF PASS, and its record check held the figures to
those that R10 wrote to ``runs/signoff.csv``.

::

    PASS  rtl          7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS clary_fdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure came out equal to R10's: setup +16.9 ps at SS, hold +8.7 ps
at SS and +4.3 ps at FF, VDD drop 1.57%, 81,347 placed cells, 76.5 mW.
The flow repeats exactly from a clean checkout with its pinned thread
counts.
