Release 1.1: signoff run --release on both levels
=================================================

``signoff run signoff/LEVEL.toml --release`` ran on both levels at commit 2cb64da, in a clean
worktree of that commit whose build folder holds the databases of
run ``rebuild-3`` (their SHA-256 in record ``handoff-1.1``), each with its own output folder. The
tile's ran with ``-j 3`` and the top's with ``-j 8``, side by side, while the view check and a CI
run shared the machine. Both pass, and ``record`` compares each figure with ``runs/signoff.csv``
as run ``rebuild-3`` wrote it::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3036 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS forcepipe: 31 passed; not applicable: frozen, antenna, faults

The figures equal those of release 1.0: setup +17.2 ps and hold +15.2 ps for the tile, setup
+42.3 ps and hold +9.6 ps for the top, 5,784.6 and 94,482 um2, 3.766 and 99.861 mW.

The top's sign-off reads the tile through the views that the top's flow reads
(``build/forcepipe/tile_views``), which release 1.1 left unchanged byte for byte. It does not read
the hand-off views. Those were judged by ``make check-views`` (record ``handoff-1.1``).

The N/A items have the reasons of release 1.0: nothing is frozen, the kit has no antenna rules,
the tile holds no macro and lists no ``[[rebuilt]]`` view, and no fault test is listed. The DRC
deck again ran on a sample of windows (the top's 194 of 968, the tile's 36 of 70).
