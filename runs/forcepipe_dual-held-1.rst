Runs dual-rebuild-1 and forcepipe_dual-held-1: the derivative rebuilt, and its held-phase ECO
=============================================================================================

Run ``dual-rebuild-1``: in a clean clone of commit 7712fc2 with an empty build folder, ``make
dual-build-tile`` and then ``make -j 2 dual-tile-runs dual-build-top`` (flow threads 8, the
tile's sign-off on 4 jobs), beside run ``rebuild-7``, from 21:59 UTC. The tile's final database
was written at 23:14 and the top's, after its three timing-ECO rounds, at 01:47.

* ``signoff run signoff/tile_dual.toml --record`` passed, and ``runs/signoff.csv`` came out
  unchanged in the clone, so every recorded figure of ``tile_dual`` equals run
  ``dual-release-1``'s.
* The third round found entry 7's result-port clock gate where run ``dual-release-1`` had it and
  moved it to its gap, as scripted::

      moved u_result_port/g_entry\[7\].u_gate/u_icg from (519.912, 124.470) to (520.884, 129.060) um, R0
      detailed route after the ECO: 0 violations

  So the rebuild repeated the placement that the round's coordinates belong to. The SHA-256 of
  run ``dual-release-1``'s databases was not recorded, so they were not compared.
* The base views (``forcepipe_dual-views``) were stopped, since the held round writes its own.

Run ``forcepipe_dual-held-1``: ``make forcepipe_dual-held-synth forcepipe_dual-held-route
forcepipe_dual-held-final`` on that database, then ``signoff run
signoff/forcepipe_dual_held.toml --record -j 8`` at commit 577ad52, beside the one-lane top's
sign-off and release runs and a CI run.

The derivative's database names the HREADYOUT register as its own synthesis did
(``ahb_hreadyout$_DFFE_PP_``), so its endpoints need no rename.

=========================================  ============================
item                                       result
=========================================  ============================
cells added (cones)                        158
gates of the old cones removed             33
fill taken out                             1,225
nets routed again                          250, 0 violations
cells of the signed-off database moved     0
Vt shares                                  19.44% SLVT, 68.27% RVT
=========================================  ============================

Sign-off: SIGNOFF PASS with ``--record`` (32 passed; antenna and record not applicable, since
the configuration's rows were new), with ``levels`` on run ``dual-rebuild-1``'s ``tile_dual`` run
and both lane faults caught on the held round's copy.

=========================  =======================  ========================
figure                     ``forcepipe_dual-eco-3``  ``forcepipe_dual-held-1``
=========================  =======================  ========================
setup slack at SS          +32.0 ps                 +31.5 ps
hold slack at FF           +9.7 ps                  +3.5 ps
power at SS, workload      126.7 mW                 126.7 mW
=========================  =======================  ========================

The hold figure fell because the copied cones take the AHB inputs without the hold buffers that
the old cones had: the worst path runs from ``ahb_hwdata[0]`` to
``u_ahb_slave/slave_state[0]$_DFF_P_`` at FF in ``func``, +3.5 ps. It passes, with less margin
than the one-lane top's +9.6 ps. Every other hold path is +9.7 ps or better, as before the round.

Not run on this database: the derivative's own checks, its views and the view check, and
``signoff run --release``.
