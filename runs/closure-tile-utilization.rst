Tile utilization and the control inputs' hold budget
====================================================

The tile was placed at 58.68% and ended at 61.6% of its core (run ``tile-final-1``), against
the specification's 58%. Its outline had been sized for the cells that placement starts with,
and the clock tree, repair and 1,083 hold buffers then grew the cells by 5.6% (3,049 to
3,219 um2). 702 of those hold buffers sat on ``ucode`` and ``jword``, because the tile's SDC gave
them a minimum input delay of 0 ps from its mean clock arrival, counting no clock-to-output of
the spine register that drives them.

Fix
---

The minimum now comes from what the top guarantees at FF (Specification, section Tile
boundary). The earliest source of ``ucode``, ``jword`` and ``rst_n`` is a spine register, with
37 ps of clock to output for SDFHx1 with the 0.95 derate (run ``top-eco-1``). The top's tree now
delays early branches until they are within half a delay stage (10 ps) of the late end, so the
data comes at least 27 ps after the tile's mean arrival, and the SDC and ``signoff/tile.toml``
take 25 ps. The SRAM paths of ``jword`` add the macro's 218 ps and are never the earliest. In
``top-eco-1`` flat timing read the earliest ``ucode`` bit 13.6 ps after the tile's mean arrival,
because the top's tree of that run clocked some spine registers up to 60 ps early. Flat timing
now measures this margin on every build and fails below 25 ps.

The outline is sized for the final database: ``flow/tile/floorplan.tcl`` adds
``TILE_FINAL_GROWTH`` (4%) to the cells that placement starts with before it divides by 58%.

Result
------

Run ``rebuild-1`` (``make signoff`` from a clean checkout of commit f3351d1, tile flow on 8
threads, sign-off with ``-j 4``)::

    Tile cells 3049.9 um2: synthesized 2820.0, scan +287.2, buffers -109.0, ports +19.5, taps +32.4
    Tile die 93.150 x 62.100 um (1.5000 : 1), core 90.990 x 59.940 um, utilization 55.92% placed, 58.16% final
    [INFO RSZ-0032] Inserted 630 hold buffers.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=5784.6 core_area_um2=5453.9 cell_area_um2=3189 ... power_mw=3.7664 period_ns=1.25 setup_slack_ns=0.017242 hold_slack_ns=0.015174

==========================================  =====================  =====================
figure                                      ``tile-final-1``       ``rebuild-1``
==========================================  =====================  =====================
outline                                     91.53 x 61.02 um       93.15 x 62.10 um
die area (goal at most 5,900 um2)           5,585 um2              5,785 um2
utilization when placed (CI check)          58.68%                 56.63%
cells in the final database                 3,219 um2              3,189 um2
utilization, final (sign-off's cells)       61.2%                  58.5%
utilization, final (with taps, own check)   61.6%                  58.9%
hold buffers                                1,083 (1,057 kept)     654 (639 kept)
setup at SS / hold at FF, sign-off          +15.7 / +10.4 ps       +17.2 / +15.2 ps
SLVT / RVT share                            1.48% / 98.28%         1.49% / 98.25%
power at SS on the workload                 3.78 mW                3.77 mW
view insertion delay SS / TT / FF           201.5 / 149.3 / 119.1  197.5 / 145.4 / 115.7 ps
==========================================  =====================  =====================

The cells grew by 4.6% from placement to the final database, a little more than the 4% that
sized the outline, so the final reads 58.5% rather than 58.2%. That is inside the one point
that the own check allows. The placed tile reads 56.63% and keeps the CI floorplan check
(58% +- 2 points) with a margin of 0.6 points. The top's side of the budget is shown by flat
timing on the same build (record ``rebuild-1``).
