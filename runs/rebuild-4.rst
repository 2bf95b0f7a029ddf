Fourth rebuild from a clean checkout, with the top's ECO
=========================================================

Run ``rebuild-4``: the steps of ``make signoff`` on a clean clone with an empty build folder, in
two parts.

1. From 23:27 UTC, at commit a9eb781 (release 1.1's records): ``make signoff-build-tile``, then
   ``make -j 2 signoff-tile signoff-build-top``. That commit's RTL, bench, flows, constraints
   and the tile's sign-off configuration are those of release 1.2's commit eecc626 (``git diff
   a9eb781 eecc626`` touches none of them), so this part built what ``make signoff`` at eecc626
   builds first. Its last stage, the released top's views, is no step of the new ``make
   signoff`` and was stopped. The part took 218 minutes, on 8 threads for the flows and 4 for
   the tile's sign-off, while the ECO was developed on the same machine.
2. From 03:05 UTC, at commit eecc626 in the same folder: ``make eco-route eco-final``, then
   ``make eco-views`` and the own checks that need no sign-off run beside ``make
   signoff-forcepipe`` (``signoff run signoff/forcepipe_eco.toml --record -j 10``), then the
   other own checks, ``make handoff`` and ``make check-views``.

Both levels end in SIGNOFF PASS, and every own check passes::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 262 s
    PASS  drc          3 of 3 items passed, 2476 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS forcepipe_eco: 30 passed; not applicable: lock, antenna, faults, record

``lock`` reads N/A because the clone lies outside the folder that holds the locked limits; the
release runs, in a worktree beside the project, pass it (record ``release-1.2``). ``record``
reads N/A because ``--record`` writes ``runs/signoff.csv``, and the file it wrote equals the
committed one byte for byte.

Every database equals the one that the ECO was developed on, byte for byte (SHA-256):

==============================  ====================================================================
database                        SHA-256, equal in ``rebuild-3`` or ``eco-2`` and ``rebuild-4``
==============================  ====================================================================
tile ``6_final.odb``            77ed8fceacb0de8d5cb4f5ef23352a3fb0809e7517a9641cdd77624eb9a291fb
released top ``6_final.odb``    25dfa346f5f09487dc6b0306837e1924e000c718cd9e5695fe8b9177c0bbb3b1
patched synthesis               666d88fc8ce95ad2cb001359beb5272b8164bf0bf4bdddae4547862a4f0469e5
ECO'd top ``6_final.odb``       41c10419e74825b1210af46cbe8edafdaaac865d6f5aa34f487f458ddc9055ab
==============================  ====================================================================

The GDS files differ from the earlier ones only as streamed files do, and the ECO'd top's LEF and
its six Liberty views are equal to those of run ``views-1.2``. The ECO round repeated ``eco-2``:
89, 2 and 0 router violations, 13 nets torn up, 189 cells added and 186 removed with fill, and
the same except list.

==================================  ============  ==========
step                                threads       minutes
==================================  ============  ==========
tile, synthesis to GDS and views    8             about 50
released top, synthesis to GDS      8             about 160
ECO round and final report          8             42
ECO sign-off (views, own checks     10, 4, 1      41
beside it)
flat timing, IR, port paths         2 x 4         17
hand-off and view check             4             4
==================================  ============  ==========

Own checks on the ECO'd database: xcheck 6 of 6 on the patched RTL, scan shift 18 of 18, Vt
shares 4 of 4, layout figures 7 of 7 (6 reported), flat timing 4 of 4 (+17.2 ps setup at SS,
+9.6 ps hold at FF), IR 6 of 6, port paths 2 of 2. ``make handoff`` collects 34 files, and ``make check-views`` passes 17 of 17 on them, as on the
hand-off of ``views-1.2``.

Not done as one command: the two parts ran at two commits, so no single ``make signoff`` log
covers the run, and its wall time is the sum of the parts, 218 and 103 minutes (321 in all), with
other work on the machine. The first part's tile sign-off ran at a9eb781, whose tile
configuration is that of eecc626.
