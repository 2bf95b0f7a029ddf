Run rebuild-8: make signoff from a clean clone, release 1.2.1 at commit c1499f7
================================================================================

In a clean clone with an empty build folder, ``make signoff SIGNOFF_RELEASE=1`` (flow threads 8
on both levels, the tile's sign-off on 4 jobs beside the top's build, the top's sign-off on 13,
the own checks on 2 x 4), in two parts at two commits.

Part 1, commit 1966396, from 04:02 UTC:

* The tile was built to GDS (``6_final.odb`` at 04:32). ``signoff run signoff/tile.toml --record``
  passed (26 passed), and ``runs/signoff.csv`` came out unchanged in the clone. The tile's
  ``--release`` run passed (27 passed).
* The released top was built to GDS (``6_final.odb`` at 06:02).
* Release 1.2's ECO round (``make eco-route``) then ran with the ECO script as the held round had
  changed it, and gave a database other than release 1.2's: SHA-256 5fdb7261299d1e53 where
  release 1.2's is 41c10419e74825b1. The patch's cones (``cones.tcl``) were equal but for their
  header line, so the script made the difference. The run was stopped during the held round, at
  06:37.

Commit c1499f7 puts ``eco/eco.tcl`` back as release 1.2 has it and gives the held rounds their
own script, ``eco/held_eco.tcl``, which is the script that made them. It changes no file that
the tile's or the released top's steps read.

Part 2, commit c1499f7, in the same clone, from 06:38 to 08:03 UTC (85 minutes): the steps of
``make signoff`` after the released top, in its order: ``eco-route``, ``eco-final``,
``held-synth`` (up to date from part 1, whose held patches are the same), ``held-route``,
``held-final``, ``held-views``, then ``signoff-forcepipe``, and ``own-checks`` beside
``signoff-release-forcepipe``. ``signoff run signoff/tile.toml --release -j 4`` ran once more at
c1499f7 on part 1's tile.

=================================  ==========================================================
file                               SHA-256, first 16 digits
=================================  ==========================================================
tile ``6_final.odb``               77ed8fceacb0de8d, as in ``rebuild-7`` and release 1.2
released top ``6_final.odb``       25dfa346f5f09487, as in ``rebuild-7`` and release 1.2
ECO'd top ``6_final.odb``          41c10419e74825b1, as in ``rebuild-7`` and release 1.2
held top ``1_2_yosys.v``           12f48b895685a559, as in ``held-1``
held top ``6_final.odb``           27d4fcecffa88b37, as in ``held-1``
held top views (LEF, six Liberty)  each equal to ``held-1``'s
=================================  ==========================================================

=================================  ==========================================================
step                               result
=================================  ==========================================================
``forcepipe_held`` ``--record``     SIGNOFF PASS, 30 passed: +43.4 ps setup at SS, +9.6 ps hold
                                   at FF, 99.9 mW; ``runs/signoff.csv`` unchanged
``forcepipe_held`` ``--release``    SIGNOFF PASS, 31 passed
``tile`` ``--release`` at c1499f7   SIGNOFF PASS, 27 passed
own checks                         8 of 8: xcheck 6 of 6, scan shift 18 of 18, Vt shares 2 and
                                   2, layout figures 7 of 7 (6 reported), flat timing 4 of 4
                                   (+17.2 ps setup at SS, +9.6 ps hold at FF), IR 6 of 6, port
                                   paths 0 on both levels
=================================  ==========================================================

In the clone, which lies outside the project's usual home, sign-off found no lock to compare and
marked ``lock`` not applicable; ``signoff lock`` in the project's home passes (48 locked files),
and c1499f7 changes none of them. Antenna is not applicable (the kit has no rules), and so are
faults on the held configuration, which names none.

Not run here: ``make signoff`` as one uninterrupted command at c1499f7 (the run is in two parts
at two commits, as above), and ``make handoff`` with ``make check-views`` on this clone's files.
The views are equal byte for byte to run ``held-1``'s, on which the view check passed 17 of 17.
