Run rebuild-5: the one-lane block rebuilt by make signoff at release 1.3's scripts
==================================================================================

Release 1.2's databases are not on this build machine, so the one-lane block was rebuilt from a
clean clone with ``make signoff`` instead of running each changed stage from release 1.2's own
inputs (``make one-lane-equality RELEASE_BUILD=...``). ``scripts/stage_scripts.py --old eecc626
--new 633edcd --changed`` lists all 21 stages of ``make signoff`` as changed, from
``tile-synth`` to ``eco-views``, because the Makefile and its fragments changed; no stage's files
are all unchanged, so the record lists no stage as unchanged.

The clone was of commit 5f35c8c, with an empty build folder, from 23:00 UTC beside run
``dual-release-1`` and a CI run (``nice`` 5). The log::

    make signoff: start 2026-12-22T23:00:17Z, flow threads tile 8, top 8, sign-off jobs 4
    tile: "verdict": "PASS"
    forcepipe_eco: "verdict": "PASS"
    make signoff: end 2026-12-23T01:58:06Z, 177 minutes
    make signoff: every step passed

The top's sign-off ran with 6 jobs (``SIGNOFF_TOP_JOBS=6``) since the derivative's run shared
the machine; the job count changes no result.

Results:

- Both levels SIGNOFF PASS with ``--record`` (tile 27 passed, ``forcepipe_eco`` 31 passed), and
  ``runs/signoff.csv`` came out unchanged (``git diff`` empty): every recorded figure of
  ``tile`` and ``forcepipe_eco`` equals release 1.2's, among them setup +17.2 and +44.2 ps at
  SS, hold +15.2 and +9.6 ps at FF, 5,784.6 and 94,482.0 um2, 3.766 and 99.862 mW.
- The 18 files of ``tests/cases/one_lane_release_1.2.sha256``, written from release 1.2's build
  folder, check OK by SHA-256: the tile's netlist and its databases through global placement, the
  top's netlist and databases through the floorplan with its bump list, and the ECO's patched
  netlist.
- Every own check passed: xcheck 6 of 6, scan shift 18 of 18, Vt shares 2 and 2, layout figures 7
  of 7 (6 reported), flat timing 4 of 4, IR 6 of 6, port paths 0 on both levels.

The stages after global placement have no hash of release 1.2 to compare with; their sign-off
figures are equal, which is what this run shows for them.

Commits after 5f35c8c up to the release commit change ``flow/tile/vt_return.tcl`` and
``flow/tile/eco.tcl`` (new code behind derivative-only settings; the Vt return also counts the
overloaded drivers before its rounds, a timing query that writes nothing), the derivative's make
fragment and a picture script. The one-lane tile's route stage (``tile-route``: global route,
detailed route, Vt return and fill) was run again at commit 633edcd from this run's
``5_1_grt.odb`` on 8 threads by ``make one-lane-stage STAGE=tile-route
RELEASE_BUILD=<this run's build>``; its outputs are compared with this run's below.
That stage ran beside the derivative's runs, and every output is equal::

    tile/results/asap7/tile/base/5_2_route.odb: OK
    tile/results/asap7/tile/base/5_3_fillcell.odb: OK
    tile/results/asap7/tile/base/5_route.odb: OK
    tile/results/asap7/tile/base/5_route.sdc.sorted: OK

``flow/tile/eco.tcl`` is not run by the one-lane block, and the other files that changed after
5f35c8c are read by no one-lane stage. The later stages of the one-lane block were not run again
at the release commit.
