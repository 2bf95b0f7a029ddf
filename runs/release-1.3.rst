Release 1.3 candidate: signoff run --release on tile_dual and forcepipe_dual
============================================================================

``signoff run signoff/LEVEL.toml --release`` ran on the databases of run ``dual-release-1``, in
that run's clone, each with its own output folder, after the level's ``--record`` run, so that
``record`` compares every figure with the rows that run wrote to ``runs/signoff.csv``.

``tile_dual``, at commit 633edcd, 4 jobs, 22 minutes beside the top's flow::

    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile_dual: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The not-applicable checks: nothing is frozen, the tile holds no macro and lists no rebuilt view,
the kit has no antenna rules, and no fault is listed for the tile.

``forcepipe_dual``: its ``--record`` run at commit 173efa3 fails DRC on one marker (record
``dual-release-1``), so ``--release``, where nothing may be open, cannot pass; a ``--release``
run started beside the own checks was stopped unfinished. Release 1.3 is not made.

Second try, at commit 844da9a
-----------------------------

After the third ECO round of run ``forcepipe_dual-eco-3``, both levels ran ``--release`` again in
run ``dual-release-1``'s clone, pulled to commit 844da9a, on the same databases: the tile's of
run ``dual-release-1`` and the top's of run ``forcepipe_dual-eco-3``. They ran side by side
(tile 3 jobs, top 6) beside ``make signoff`` of the one-lane block.

``tile_dual``, 26 minutes::

    PASS  drc          3 of 3 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile_dual: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``forcepipe_dual``, 48 minutes::

    PASS  lvs          7 of 7 items passed, 533 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  drc          3 of 3 items passed, 2741 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 124 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS forcepipe_dual: 32 passed; not applicable: frozen, antenna

Both release runs pass at commit 844da9a. Release 1.3 is still not named: its databases were not
built by one ``make dual-signoff`` from a clean clone of that commit, which the release needs.
