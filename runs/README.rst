Runs
====

One row a run that decided something. WNS and TNS are setup slack at SS, hold is the worst hold
slack at FF, overflow is global-route overflow and DRC the router's violation count. Figures
before the clock tree are with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``tile-synth-lanes``
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 2,820 um2 cells at one lane, 5,281 at two
   * - ``tile-place-1``
     - tile
     - global placement
     - +186 ps
     - 0
     - +1.0 ps
     -
     -
     - 91.53 x 61.02 um, 58.68%
   * - ``tile-route-trial``
     - tile
     - detailed route, stopped
     -
     -
     -
     - 0
     - 12,322 after iteration 0
     - stock later stages
   * - ``top-place-1``
     - forcepipe
     - detailed placement
     - +76.8 ps
     - 0
     - -7.3 ps
     -
     -
     - 430.38 x 215.19 um
   * - ``tile-cts-1``
     - tile
     - detailed route
     - +164 ps at global route
     - 0
     - +9.6 ps at global route
     - 0
     - 0 after 7 iterations
     - 61% utilization
   * - ``top-cts-1``
     - forcepipe
     - global route
     - +13.5 ps
     - 0
     - -82.6 ps, -145.1 ps at global route
     - 0
     -
     - 430.38 x 215.19 um, 0.432 um tile grid
   * - ``top-cts-2``
     - forcepipe
     - global route
     - -175.2 ps at global route (tile outputs), +23.3 ps inside the spine
     - -9,890 ps (tile outputs)
     - +2.2 ps after the tree, +3.1 ps at global route
     - 0
     -
     - 430.38 x 215.19 um, placed tile views
   * - ``tile-final-1``
     - tile
     - GDS, whole sign-off run: SIGNOFF PASS
     - +15.7 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 3,219 um2 of cells, 21,273 cells
   * - ``top-route-1``
     - forcepipe
     - detailed route, stopped (DRT-0206)
     - +1.4 ps at global route
     - 0
     - +9.8 ps at global route
     - 0
     - 10,593 after the first pass, then DRT-0206
     - 41,773 cells, 430.38 x 215.19 um
   * - ``top-route-2``
     - forcepipe
     - GDS, whole sign-off run: SIGNOFF FAIL (hold, port skew, slew, IR, one DRC marker)
     - +25.6 ps
     - 0
     - -7.3 ps
     - 0
     - 0 after 7 iterations
     - 41,630 cells, 430.38 x 215.19 um
   * - ``top-eco-1``
     - forcepipe
     - timing ECO, GDS, whole sign-off run: SIGNOFF FAIL (8 slew pins, VSS drop)
     - +23.8 ps
     - 0
     - +2.5 ps
     -
     - 0 after 3 iterations
     - 41,692 cells
   * - ``equivalence-1``
     - tile, forcepipe
     - equivalence proofs of the six surviving mutants: 10 of 10 pass, 4 of them non-equivalent changes caught
     -
     -
     -
     -
     -
     -
   * - ``rebuild-1``
     - tile
     - GDS from a clean checkout, whole sign-off run: SIGNOFF PASS
     - +17.2 ps
     - 0
     - +15.2 ps
     - 0
     - 0
     - 3,189 um2 of cells, 93.15 x 62.10 um, 58.5%
   * - ``rebuild-1``
     - forcepipe
     - detailed route, stopped (10 to 25 violations for 18 iterations)
     - +23.2 ps at global route
     - 0
     - +10.0 ps at global route
     - 0
     - 12 after 7 iterations
     - 41,709 cells, 434.70 x 217.35 um
   * - ``top-final-1``
     - forcepipe
     - GDS from rebuild-1's global route, whole sign-off run: SIGNOFF FAIL (routing and LVS at the microcode SRAM's pins, record)
     - +54.8 ps
     - 0
     - +5.7 ps
     - 0
     - 12 after 8 iterations and after the ECO
     - 94,482 um2, 434.70 x 217.35 um
   * - ``rebuild-2``
     - tile
     - GDS from a clean checkout, whole sign-off run: SIGNOFF PASS (equal to ``rebuild-1``)
     - +17.2 ps
     - 0
     - +15.2 ps
     - 0
     - 0
     - 3,189 um2 of cells, 93.15 x 62.10 um, 58.5%
   * - ``rebuild-2``
     - forcepipe
     - GDS from a clean checkout, timing ECO, whole sign-off run: SIGNOFF PASS
     - +40.6 ps
     - 0
     - +6.4 ps
     - 0
     - 0 after 7 iterations and after the ECO
     - 94,482 um2, 434.70 x 217.35 um
   * - ``rebuild-3``
     - tile
     - GDS from a clean checkout, whole sign-off run: SIGNOFF PASS (equal to ``rebuild-2``); ``--release``: SIGNOFF PASS
     - +17.2 ps
     - 0
     - +15.2 ps
     - 0
     - 0
     - 3,189 um2 of cells, 93.15 x 62.10 um, 58.5%
   * - ``rebuild-3``
     - forcepipe
     - GDS from a clean checkout, timing ECO, whole sign-off run: SIGNOFF PASS; own checks and view check pass; ``--release``: SIGNOFF PASS
     - +42.3 ps
     - 0
     - +9.6 ps
     - 0
     - 0 after 8 iterations and 0 after the ECO
     - 94,482 um2, 434.70 x 217.35 um
   * - ``views-1.1``
     - both
     - timing views written again on the databases of ``rebuild-3``, view check 17 of 17; ``--release``: SIGNOFF PASS on both levels
     -
     -
     -
     -
     -
     - databases of ``rebuild-3``, unchanged
   * - ``eco-1``
     - forcepipe
     - functional ECO on the database of ``rebuild-3``: routed clean, but the scan input buffers landed 16 um from their pins; not signed off
     -
     -
     -
     -
     - 0 after 4 passes
     - 94,482 um2, unchanged
   * - ``eco-2``
     - forcepipe
     - functional ECO on the database of ``rebuild-3``, whole sign-off run as ``forcepipe_eco``: 30 passed, frozen failed on its except list alone and passed on its own run after the list was fixed; own checks pass
     - +44.2 ps
     - 0
     - +9.6 ps
     - 0
     - 0 after 3 passes
     - 94,482 um2, unchanged; 5 cells added, 2 removed, 14 nets rerouted
   * - ``views-1.2``
     - forcepipe
     - timing views of ``eco-2``, hand-off and view check 17 of 17
     -
     -
     -
     -
     -
     - database of ``eco-2``
   * - ``release-1.2``
     - both
     - ``--release`` at eecc626 on the tile of ``rebuild-3`` and the top of ``eco-2``: SIGNOFF PASS, tile 28 checks, ``forcepipe_eco`` 32
     - +44.2 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - databases of ``rebuild-3`` and ``eco-2``, unchanged
   * - ``rebuild-4``
     - both
     - GDS from a clean clone in two parts (base at a9eb781, ECO at eecc626), ECO, whole sign-off runs: SIGNOFF PASS on the tile and ``forcepipe_eco``; own checks and view check pass; every database equal to ``rebuild-3`` and ``eco-2``
     - +44.2 ps
     - 0
     - +9.6 ps
     - 0
     - 0 after 3 passes of the ECO
     - databases equal byte for byte
   * - ``dual-synth-1``
     - tile_dual, forcepipe_dual
     - synthesis of the derivative's copy
     -
     -
     -
     -
     -
     - tile 38,649 cells, 5,280.8 um2; top's own 32,802 cells, 4,316.8 um2
   * - ``tile_dual-place-1``
     - tile_dual
     - global placement; floorplan check 17 of 17, early sign-off passes
     - +116.0 ps
     - 0
     - +0.1 ps, before the tree
     -
     -
     - 125.982 x 83.970 um, 56.50% with taps
   * - ``forcepipe_dual-floorplan-1``
     - forcepipe_dual
     - floorplan; floorplan check 59 of 59, early sign-off passes
     -
     -
     -
     -
     -
     - 539.46 x 269.73 um, spine 101.79 um
   * - ``one-lane-equality``
     - tile, forcepipe
     - synthesis to global placement (tile), floorplan (top), ECO synthesis, clock tree of the top, all with the scripts that serve the derivative: every file equal to release 1.2's; placed tile's views by the changed view script equal the old script's
     -
     -
     -
     -
     -
     - databases equal byte for byte
   * - ``equivalence-2``
     - tile_dual, forcepipe_dual
     - equivalence proofs of the derivative's three surviving mutants with the six one-lane ones: 19 of 19 pass, 10 of them non-equivalent changes caught
     -
     -
     -
     -
     -
     -
   * - ``tile_dual-final-1``
     - tile_dual
     - GDS, hold ECO (two buffers), SIGNOFF PASS with ``--record``; layout-figures check fails on 59.2% utilization with taps
     - +15.2 ps
     - 0
     - +6.3 ps
     - 0
     - 0
     - 5,959 um2 cells, 59.18% with taps, 58.83% without
   * - ``forcepipe_dual-layout-1``
     - forcepipe_dual
     - GDS on the routed tile_dual, two timing ECO rounds, SIGNOFF PASS with ``--record`` (round 1 missed hold by 3.4 ps)
     - +55.1 ps
     - 0
     - +2.4 ps
     - 0
     - 0
     - 539.46 x 269.73 um, 36,096 cells
   * - ``rebuild-5``
     - tile, forcepipe_eco
     - ``make signoff`` from a clean clone with release 1.3's scripts: both levels SIGNOFF PASS, ``runs/signoff.csv`` unchanged, 18 of 18 files equal to release 1.2's
     - +17.2 and +44.2 ps
     - 0
     - +15.2 and +9.6 ps
     - 0
     - 0
     - as release 1.2
   * - ``dual-release-1``
     - tile_dual
     - ``make dual-signoff`` from a clean clone (three parts): GDS, slew ECO (5 buffers), SIGNOFF PASS with ``--record``
     - +18.8 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 126.792 x 84.510 um, 5,988 um2 cells, 58.69% with taps
   * - ``dual-release-1``
     - forcepipe_dual
     - ``make dual-signoff`` from a clean clone (three parts): GDS on the routed tile_dual, three timing ECO rounds; sign-off fails DRC on one V1.S.2 marker, every other check passes; own checks 11 of 11, view check 15 of 17
     - +35.3 ps
     - 0
     - +8.9 ps
     - 0
     - 0
     - 543.24 x 271.62 um, 37,106 cells
   * - ``forcepipe_dual-eco-3``
     - forcepipe_dual
     - third timing-ECO round again on ``dual-release-1``'s second-round database, with the clock gate under the DRC marker moved 4.6 um: SIGNOFF PASS with ``--record``; own checks 11 of 11; view check 17 of 17 with the views' input delay read from slack
     - +32.0 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 543.24 x 271.62 um, 37,106 cells
   * - ``rebuild-6``
     - tile, forcepipe_eco
     - ``make signoff`` from a clean clone of 844da9a: both levels SIGNOFF PASS, ``runs/signoff.csv`` unchanged, own checks pass
     - +44.2 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 434.70 x 217.35 um
   * - ``dual-repeat-1``
     - tile_dual
     - rebuild probe from a clean clone of 50d2e72, stopped in the tile's final stage: the tile's stages through ``6_final.odb`` equal run ``dual-release-1``'s by SHA-256
     -
     -
     -
     -
     -
     -
   * - ``rebuild-7``
     - tile, forcepipe_eco
     - the steps of ``make signoff`` from a clean clone of 7712fc2 without the sign-off runs: tile, released top and release 1.2's ECO equal release 1.2's databases by SHA-256; tile SIGNOFF PASS
     - +17.2 ps (tile)
     - 0
     - +15.2 ps (tile)
     - 0
     - 0
     - 93.15 x 62.10 um
   * - ``held-1``
     - forcepipe_held
     - held-phase ECO on release 1.2's routed top: 154 cells added, 36 removed, 245 nets routed again; SIGNOFF PASS with ``--record`` (31 passed) and with ``--release`` (32 passed)
     - +43.4 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 434.70 x 217.35 um
   * - ``rebuild-8``
     - tile, forcepipe_held
     - ``make signoff SIGNOFF_RELEASE=1`` from a clean clone, in two parts at 1966396 and c1499f7: every database and view equal to release 1.2's and ``held-1``'s by SHA-256; both levels SIGNOFF PASS with ``--record`` and ``--release``, own checks 8 of 8
     - +43.4 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 434.70 x 217.35 um
   * - ``dual-rebuild-1``
     - tile_dual, forcepipe_dual
     - from a clean clone of 7712fc2 to the top's third timing-ECO round: ``tile_dual`` SIGNOFF PASS with ``runs/signoff.csv`` unchanged; the third round moved the clock gate as scripted
     - +18.8 ps (tile)
     - 0
     - +8.0 ps (tile)
     - 0
     - 0
     - 543.24 x 271.62 um
   * - ``forcepipe_dual-held-1``
     - forcepipe_dual_held
     - held-phase ECO on ``dual-rebuild-1``'s routed top: 158 cells added, 33 removed, 250 nets routed again; SIGNOFF PASS with ``--record`` (32 passed) and with ``--release`` (33 passed); own checks 11 of 11, view check 17 of 17
     - +31.5 ps
     - 0
     - +3.5 ps
     - 0
     - 0
     - 543.24 x 271.62 um
   * - ``reset-sweep-1``
     - forcepipe_held, forcepipe_dual_held
     - reset-sweep bench as the extra bench of both held tops in ``.ci/run``: BENCH PASS on both; with ``fetch_release``'s reset removed, the main bench passes and the reset-sweep bench fails on both
     -
     -
     -
     -
     -
     -
   * - ``reset-sweep-2``
     - forcepipe_held, forcepipe_dual_held
     - reset-sweep bench over the whole pass (257 and 268 cuts) with port checks: BENCH PASS on both; with ``fetch_end``'s or ``fetch_release``'s reset removed, the main bench passes and the reset-sweep bench fails on both; lost-reset probe 36 and 38 of 88 caught
     -
     -
     -
     -
     -
     -
