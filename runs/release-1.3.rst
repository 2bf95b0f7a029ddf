Release 1.3 candidate: signoff run --release on tile_dual and forcepipe_dual
=============================================================================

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
