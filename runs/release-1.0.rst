Release 1.0: signoff run --release on both levels
=================================================

``signoff run signoff/LEVEL.toml --release`` ran on both levels in the build folder of run
``rebuild-3``, on the databases that ``make signoff`` had rebuilt from a clean checkout of commit
09cd2ef, each with its own output folder. The tile's ran at 09cd2ef with ``-j 3`` beside the top's
flow, the top's at e17d9b2 (09cd2ef with ``runs/signoff.csv`` as ``rebuild-3`` wrote it) with
``-j 7`` beside the own checks. Both pass, and ``record`` now compares each figure with
``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2751 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS forcepipe: 31 passed; not applicable: frozen, antenna, faults

Their figures equal those of the ``--record`` runs of ``rebuild-3``: setup +17.2 ps and hold
+15.2 ps for the tile, setup +42.3 ps and hold +9.6 ps for the top, 5,785 and 94,482 um2.

The items that read N/A do so for these reasons, which the runs print: the configurations freeze
nothing (``frozen``), the kit has no antenna rules, the tile holds no macro and so has no level
below it (``macros``, ``levels``) and lists no ``[[rebuilt]]`` view, and no fault test is listed
(``faults``).

Not rerun for the release: the DRC deck again ran on a sample of windows (the top's 194 of 968,
the tile's 36 of 70), as in every run.
