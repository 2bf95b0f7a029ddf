Tile from RTL to GDS, first whole sign-off run
==============================================

Run ``tile-final-1``: the frozen tile RTL (commit b018a4b) from synthesis to GDS on an empty build
folder (``make tile-final``, 8 threads), then its views (``make tile-views``, 4 threads) and
``signoff run signoff/tile.toml`` (4 threads). The flow is the one of run ``tile-cts-1`` with three
changes: the hold margin rose from 12 to 18 ps, the Vt return reads its parasitics from a SPEF
written in a session of its own, and it leaves alone any cell whose output slew is above 200 ps.

Synthesis gave 20,514 cells, as before. The own clock tree balanced to 168.8 ps at placement,
repair added 1,044 hold buffers after the tree and 39 after global routing, and global routing
ended without overflow::

    Clock tree balance: target 168.8 ps, 163.1 to 180.1 ps, 0 of 68 resized
    [INFO RSZ-0032] Inserted 1044 hold buffers.
    [INFO GRT-0018] Total wirelength: 156871 um

Detailed routing converged to 0 violations in 31 minutes. The Vt return then moved 5,623 of the
5,989 LVT and SLVT cells back to RVT in seven rounds, with the worst setup slack held at 15.7 ps::

    Vt return: 5989 LVT and SLVT cells, worst setup slack 163.3 ps, worst hold slack 10.4 ps
    Vt return: worst setup slack 15.7 ps, worst hold slack 10.4 ps, flavours after R 20907 L 51 SL 315

The first sign-off run passed 26 checks. Only ``record`` stayed open, because ``runs/signoff.csv``
had no row for the tile yet. A second run with ``--record`` wrote the row and failed ``record``
only on the stale pending row, and a third run, with the row removed, gave SIGNOFF PASS::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: synth_cells=20514 die_area_um2=5585.2 core_area_um2=5260.3 cell_area_um2=3219 wire_length_um=1.1696e+05 power_mw=3.7826 period_ns=1.25 setup_slack_ns=0.015655 hold_slack_ns=0.010434

==========================================  =========================  ==========================
figure                                      run ``tile-cts-1``         this run
==========================================  =========================  ==========================
setup WNS in ``func`` at SS                 +164 ps at global route    +15.7 ps, signed-off parasitics
hold WNS at FF                              +9.6 ps at global route    +10.4 ps, signed-off parasitics
hold buffers                                865                        1,083
detailed-route violations                   0 after 7 iterations       0
cells (RVT / LVT / SLVT)                    not built                  20,907 / 51 / 315
SLVT share, RVT share                       not built                  1.48%, 98.28%
power at SS on the workload                 not measured               3.78 mW
mean clock arrival SS / TT / FF (views)     222 / - / 129 ps           201.5 / 149.3 / 119.1 ps
==========================================  =========================  ==========================

The DRC deck ran on 36 of the die's 70 windows, as sign-off samples them, and found nothing in
the judged rules. The 24,523 markers in twelve rules that stock blocks also break are not judged
by sign-off and were not examined one by one. The kit has no antenna rules, so ``antenna`` was not
applicable.
