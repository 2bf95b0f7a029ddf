Release 1.2: signoff run --release on the tile and on the ECO'd top
===================================================================

``signoff run signoff/LEVEL.toml --release`` ran on ``tile`` and on ``forcepipe_eco`` at commit
eecc626, in a clean worktree of that commit whose build folder holds the tile's database of run
``rebuild-3`` and the top's of run ``eco-2``, each with its own output folder. The tile's ran
with ``-j 2`` and the top's with ``-j 4``, from 02:33 UTC, beside the clean rebuild and a CI run,
so the top's took 108 minutes, 103 of them in its DRC windows. Both pass, and ``record``
compares each figure with ``runs/signoff.csv`` as run ``eco-2`` wrote it for the top and run
``rebuild-3`` for the tile::

    PASS  drc          3 of 3 items passed, 3057 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 461 s
    PASS  drc          3 of 3 items passed, 6174 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS forcepipe_eco: 32 passed; not applicable: antenna, faults

The tile's figures equal release 1.1's (setup +17.2 ps, hold +15.2 ps, 5,784.6 um2, 3.766 mW).
The top's are those of ``eco-2``: setup +44.2 ps at SS, hold +9.6 ps at FF, 94,482 um2, 99.862
mW, and the ECO's goals at 5 cells added, 2 removed and 14 nets rerouted. Frozen compares the
ECO's database with the top's released database of ``rebuild-3``.

The control mutants pass at 19 of 20, with survivor 92 (``frontend_load`` stuck at 1), which
record ``equivalence-1`` proves unobservable at the ports. The N/A items: the kit has no
antenna rules, the tile holds no macro and lists no ``[[rebuilt]]`` view and is no ECO, and no
fault test is listed. The DRC deck ran on a sample of windows (the top's 194 of 968, the tile's
36 of 70).
