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

Checks on the held top
----------------------

At commit d805b89, on the same databases and sign-off runs (``tile_dual`` of run
``dual-rebuild-1``, ``forcepipe_dual_held`` of this run):

* ``make dual-own-checks DUAL_FLAT_JOBS=1``: 10 of 11 passed at the first try. Scan shift failed
  with ``scan_chains_cts.txt not found``, because the build folder of this run holds the top's
  held round beside a link to run ``dual-rebuild-1``'s results, and the chain list of that run's
  clock-tree stage was not linked. With the list linked, ``make dual-own-scan-shift`` passed 18 of
  18 chains. The first try had also read ``/6_final.odb`` for the top, since the paths of
  ``mk/dual_checks.mk`` were expanded before the held round's results folder was set; commit
  d805b89 mends that.

  ====================  ===================================================================
  check                 result
  ====================  ===================================================================
  xcheck                6 of 6 on the two-lane RTL with the held-phase patch
  scan shift            18 of 18: 4 chains of ``tile_dual``, 4 of the top, 8 through the tiles
  Vt shares             ``tile_dual`` 3.42% SLVT, 95.40% RVT; top 19.44% SLVT, 68.27% RVT
  layout figures        7 of 7 (6 reported): ``tile_dual`` at 58.7%, channels 11.88 um
  flat timing           4 of 4: +18.8 ps setup at SS, +3.5 ps hold at FF, in both modes
  IR budget             6 of 6: tile and top 6.61 mV on VDD, 9.71 mV on VSS (at most 18.9)
  port paths            0 on both levels
  floorplan checks      both final databases pass
  tile instances        3 of 3 (``tile_dual`` at ``u_tile_0`` to ``u_tile_7``)
  ====================  ===================================================================

  Flat timing's worst hold is the path that sign-off reports, ``ahb_hwdata[0]`` to
  ``u_ahb_slave/slave_state[0]$_DFF_P_`` at +3.5 ps; the next is +9.7 ps.
* ``make forcepipe_dual-held-views NUM_CORES=4``: the LEF abstract and the late and early Liberty
  views at SS, TT and FF of the held top, each corner in sessions of its own.
* ``make dual-handoff`` (34 files) and ``make dual-check-views DUAL_VIEWS_JOBS=1``: 17 of 17.
  ``tile_dual``'s port arcs lie within 3.7 ps of its netlist (``ucode[13]``), the top's input
  arcs within 0.05 ps and its output arcs within 3.0 ps (``res_data[6]`` at SS), at all three
  corners; both damaged views are caught.
* ``signoff run signoff/forcepipe_dual_held.toml --release -j 6`` at commit d805b89: SIGNOFF PASS,
  33 passed (antenna not applicable), ``levels`` 1 of 1, ``record`` 19 of 19, beside
  ``make signoff`` in another clone.
* ``signoff run signoff/tile_dual.toml --release -j 4`` at commit d805b89, on run
  ``dual-rebuild-1``'s tile: SIGNOFF PASS, 28 passed, ``record`` 18 of 18. Its first try failed
  ``design`` and the checks that read the design's files, because this work folder had no copy
  of the derivative's sources; ``make dual-source`` wrote it, and the second try passed.

Not run: ``make dual-signoff`` in one piece from a clean checkout, and a hold repair of the
+3.5 ps path.
