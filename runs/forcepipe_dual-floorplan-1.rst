Top of the dual-lane derivative through its floorplan, first run
=================================================================

Run ``forcepipe_dual-floorplan-1``: the top of the dual-lane derivative (``forcepipe_dual``, with
eight ``tile_dual`` macros) from the derivative's patched copy through its floorplan, built by the
one-lane top's own flow (``flow/forcepipe``) with the level, the tile master, the RTL folder and the
build folder given by ``mk/forcepipe_dual.mk``. We ran ``make forcepipe_dual-tile-views
forcepipe_dual-synth forcepipe_dual-floorplan forcepipe_dual-check-floorplan forcepipe_dual-early
forcepipe_dual-picture`` (flow variant ``base``, 6 threads) on commit e3cbac2 with the flow changes
that land with this record. The tile's views come from ``3_3_place_gp.odb`` of run
``tile_dual-place-1``, so every timing figure that rests on them is an estimate.

The one-lane block is unchanged by the flow's new variables. Its top and its ECO's top were
synthesized again with the defaults into a scratch build folder, and the top's floorplan after
them, and all came out equal to release 1.2's (section One-lane block).

Synthesis
---------

The derivative's top synthesizes with the one-lane top's settings to nearly the same logic. Only
the AHB slave (``ID`` carries the lane count) and the sequencer (credits for 17 result words)
differ from the one-lane top's modules. The counts are Yosys's ``synth_stat.txt`` without the 17
macros, and sign-off's ``size`` check (``signoff run --only size``) on both netlists.

=========================================  ===========================  ========================
figure                                     ``forcepipe`` (patched RTL)  ``forcepipe_dual``
=========================================  ===========================  ========================
cells after synthesis                      32,765                       32,802
area of those cells                        4,323.8 um²                  4,316.8 um²
of which AHB slave                         3,421 cells, 465.9 um²       3,473 cells, 459.5 um²
of which sequencer                         3,416 cells, 396.9 um²       3,401 cells, 396.2 um²
sign-off's logic cells (no buffers, ties)  30,302                       30,316
registers                                  6,631                        6,631
=========================================  ===========================  ========================

The derivative's limits hold the top's own cells at 32,000, as the one-lane top's do. Sign-off
counts 30,316 logic cells against that figure and passes its size check (at most 48,000). The
synthesized netlist has 32,802 cells, 2.5% above it, and the one-lane top's 32,765 are 2.4%
above it. Each tile macro has 5,687.3 um² in its view, against 3,189.2 um² for the one-lane
tile.

Outline and spine
-----------------

The plan script derives the outline from the tile's size, and the placed ``tile_dual`` is
125.982 x 83.970 um (run ``tile_dual-place-1``), not the 126.36 x 84.24 um of the
Specification's derivation. The top follows it::

    forcepipe outline: 539.46 x 269.73 um, tile 125.982 x 83.97, spine 83.97 to 185.76, west section 0.0, channel 11.826
    forcepipe M7: 2813 of 8429 tracks reserved (33.4%)
    forcepipe grid: 98 VDD and 78 VSS bumps, feed points in .../forcepipe_dual/base/power_sources.toml

=============================  ====================================  =====================
figure                         from the Specification's tile         this run
=============================  ====================================  =====================
tile                           126.36 x 84.24 um                     125.982 x 83.970 um
column pitch                   320 x 0.432 = 138.24 um               319 x 0.432 = 137.808 um
channels                       11.88 um                              11.826 um
columns                        541.08 um                             539.406 um
outline (2:1)                  541.08 x 270.54 um, 146,384 um²       539.46 x 269.73 um, 145,508 um²
spine                          102.06 um (378 rows)                  101.79 um (377 rows)
west section                   none                                  none
=============================  ====================================  =====================

The outline stays within the goal of 150,000 um². The columns take all but 0.054 um of the width,
so there is no west section and the core and the spine's rows start at the west edge. The rows
across the tile rows are removed.

Macros and pins
---------------

All 17 macros are found by master and instance name and placed from the plan, on the 0.432 um grid
for the tiles and on the M4 tracks for the SRAMs.

======================  ===================  ======  ====================================
macros                  master               orient  lower left corner (um)
======================  ===================  ======  ====================================
``u_tile_0`` to ``_3``  ``tile_dual``        R0      x = 0 + n x 137.808, y = 0
``u_tile_4`` to ``_7``  ``tile_dual``        MX      x = 0 + n x 137.808, y = 185.76
``u_jbuf_0`` to ``_3``  ``fakeram_256x128``  R0      x = 44.064 + n x 137.808, y = 92.592
``u_jbuf_4`` to ``_7``  ``fakeram_256x128``  MY      x = 65.016 + n x 137.808, y = 92.592
``u_ucode``             ``fakeram_256x64``   MY      x = 2.052, y = 139.584
======================  ===================  ======  ====================================

The microcode SRAM stands at the west end of column 0's spine, 25.3 um west of that column's two
j-buffers, two halos below the upper tiles and facing east. The j-buffers stand in the middle of
the spine, 8.6 um above the lower tiles.

=========================================  ======  =====  ===================
pins                                       edge    count  y (um), on M4
=========================================  ======  =====  ===================
``host_*``                                 west    130    86.06 to 113.93
scan, clocks, resets, ``test_mode``        west    19     114.10 to 118.01
``ahb_*``                                  west    90     118.22 to 137.45
``res_*``                                  east    67     86.54 to 169.32
``scan_out`` of chains 0 to 2 and 4 to 11  east    11     170.54 to 183.14
=========================================  ======  =====  ===================

The 239 west pins stand 0.216 um apart below the microcode SRAM's halo, the 78 east pins
1.254 um apart over the spine.

``forcepipe_dual-floorplan.png`` in this folder shows the floorplan: the eight tiles, the two
j-buffers in each column's spine section and the microcode SRAM at the west end. It is taken in
the OpenROAD GUI (``flow/forcepipe/plan_picture.tcl``), because the layout picture script draws
a macro without GDS as an empty cell, which ``tile_dual`` is until it is routed and the SRAMs
always are.

Floorplan check
---------------

``scripts/check_floorplan.py --level forcepipe_dual`` on ``2_floorplan.odb`` passed all 59
items. Beside the one-lane top's checks (outline at 2:1, pin edges, routing layers, scan flops and
synchronizers, macro orientations and keep-outs, channels) the level derives the outline, the
column positions and the spine from the tile master in the database, by the Specification's
rules and independently of the plan script, and holds the microcode SRAM to the west end of
column 0's spine and each interface to its edge::

    note: from tile_dual of 125.982 x 83.970 um: column pitch 137.808, channel 11.826, outline 539.460 x 269.730, spine 101.790, west section 0.000 um
    pass: outline 539.460 x 269.730 um, derived 539.460 x 269.730
    pass: 8 tile_dual at the derived columns, x = 0.000 + n * 137.808 um, and rows, y = 0 and 185.760 um
    pass: microcode SRAM at x = 2.052 to 18.772 um, in column 0's spine west of its 2 j-buffers (from x = 44.064 um)
    pass: 220 pins host_*, ahb_* on the west edge at the spine
    pass: 67 pins res_* on the east edge at the spine

The same derivation, tried on the released top's placed database, gives its 434.70 x 217.35 um,
columns from x = 26.352 um and its west section. The ``forcepipe`` level itself keeps its
checks, and its output on that database is the same as before the change.

The first run of the check failed on the keep-out of ``u_tile_0``, with 13 cells inside. They
were the tie cells that the floorplan adds. Before global placement they stand at the origin,
where their unplaced loads are, and the derivative's tile 0 stands there too. The check now holds
only the taps to the keep-outs while a database has unplaced cells, and says so in a note.

The new checks failed, as they must, on a copy of the floorplan with the microcode SRAM moved
80 um east, ``u_tile_5`` one grid step east and ``res_data[0]`` on the west edge (6 failures)::

    FAIL: u_tile_5: keep-out of 2.0 um clear (8 cells inside)
    FAIL: u_ucode/u_macro: keep-out of 2.0 um clear (163 cells inside)
    FAIL: channel of 12.26 um between tiles at y = 185.76 um, at most 12.0 um
    FAIL: 8 tile_dual at the derived columns, x = 0.000 + n * 137.808 um, and rows, y = 0 and 185.760 um; not: (138.240, 185.760)
    FAIL: microcode SRAM at x = 82.052 to 98.772 um, in column 0's spine west of its 2 j-buffers (from x = 44.064 um)
    FAIL: 67 pins res_* on the east edge at the spine; not: res_data[0]

Early sign-off
--------------

``signoff run signoff/forcepipe_dual.toml --early`` on the synthesized netlist ends in SIGNOFF
PARTIAL with no failed check::

    N/A   placement    a netlist has no taps to judge
    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 71 s
    PASS  exceptions   3 of 3 items passed, 71 s
    PASS  sdc          21 of 21 items passed, 71 s
    figures: timed_endpoints=19153 exceptions=11 excepted_endpoints=13676 max_delays_ns=13.75

On ``2_floorplan.odb`` it also passes, with the taps judged by the rows (5 passed, 25,751 timed
endpoints, 108 s). The grid's bump list is committed as ``signoff/forcepipe_dual_bumps.toml``,
which ``signoff/forcepipe_dual.toml`` includes and holds to the built one by ``[[rebuilt]]``
(``--only rebuilt`` passes).

``scripts/port_paths.py --level forcepipe_dual --tile-master tile_dual`` finds no path from an
input to an output port on the synthesized netlist in ``func`` (45 s), since the ECO's registered
``ahb_hreadyout`` carries over into the derivative.

Run times
---------

=====================================  ==========  ============================================
step                                   wall time   its parts
=====================================  ==========  ============================================
``tile_dual`` views from placement     3 min 30 s  one flow and one hand-off session a corner
synthesis                              3 min 1 s   Yosys 2 min 25 s, ``1_synth`` 30 s
floorplan                              2 min 52 s  2_1 1 min 14 s, macros, taps, grid 1 min 26 s
floorplan check                        4 s
early sign-off on the netlist          1 min 2 s
early sign-off on the floorplan        1 min 48 s
=====================================  ==========  ============================================

With the tile's synthesis and global placement (about 10 minutes, run ``tile_dual-place-1``),
the derivative's top reaches its early sign-off on the netlist about 18 minutes after RTL, one
step after the other, and its floorplan check about 20 minutes after. The times vary by a fifth
with the other jobs on the machine (the first floorplan took 3 min 23 s). ``make
forcepipe_dual-early`` takes the synthesized netlist, as CI's early run on the one-lane top does.
The floorplan's three minutes would add the taps' judgement and the floorplan check.

One-lane block
--------------

The one-lane top and the ECO's top were synthesized with the defaults into
``build/equality/forcepipe`` (``make top-synth`` and ``make eco-synth`` with ``FORCEPIPE_BUILD``
and the ECO's copy redirected there), and ``make top-floorplan`` followed:

==================================  ================================================================  ===========
file                                SHA-256                                                           release 1.2
==================================  ================================================================  ===========
``base/1_2_yosys.v``                52b568da6396c930b9650fa0101b743dc3103bd5ec1bc8b3cf40ffcac212eb53  equal
``eco/1_2_yosys.v``                 666d88fc8ce95ad2cb001359beb5272b8164bf0bf4bdddae4547862a4f0469e5  equal
``base/1_synth.odb``                301ca72045081699e77b294ec14ef2867efa2fb489d070e21b15ea953f80c68e  equal
``base/2_1_floorplan.odb``          3ec904fac3790707f6669f65d26d0568c27e80697fda3b0e8e0bb1889652137a  equal
``base/2_2_floorplan_macro.odb``    29d9356a901648cfbdc44f20fd93a7fd599eac4961fa618244cc4b7a71fa3931  equal
``base/2_3_floorplan_tapcell.odb``  9fb3a4dfde7c77f0c75ba1d665f97fe9eb28b7d2845fe8efa14fa9309dd249dd  equal
``base/2_4_floorplan_pdn.odb``      a44fc384a5192f544f5e16839fc0ab81600ce0c5809db3a52ae5ed07323707c4  equal
``base/2_floorplan.odb``            a44fc384a5192f544f5e16839fc0ab81600ce0c5809db3a52ae5ed07323707c4  equal
bump list, ``power_sources.toml``   that of ``signoff/forcepipe_bumps.toml``                          equal
==================================  ================================================================  ===========

The clock-tree stage, whose scripts (``pre_cts.tcl``, ``post_cts.tcl``) now take the tile
master's name, was run too (``make top-cts``, 33 minutes) from a copy of release 1.2's
``3_place.odb``, ``3_place.sdc`` and scan chain list. ``4_1_tree.odb`` (19516773...),
``4_1_cts.odb`` and ``4_cts.odb`` (0a9e8548...), ``4_cts.sdc``, ``scan_chains_cts.txt`` and the
tree report came out equal to release 1.2's.

The SDC files that the flow writes up to the floorplan (``1_synth.sdc`` to ``2_floorplan.sdc``)
hold the same lines as release 1.2's, with the two SRAMs' derate lines in the other order. The
flow's own SDC input is the same file. ``make -n`` of every target of the top's flow, the ECO,
the one-lane CI targets, ``make signoff`` and the hand-off prints the same commands as before, but
for the names now passed with their one-lane values.

The own check scripts that now take the names (``pin_table.py``, ``layout_figures.py`` without
clocks, ``port_paths.py`` on both levels, ``ir_budget.py``, ``flat_timing.py`` in ``func`` at SS,
``check_views.py`` on release 1.2's hand-off, ``check_floorplan.py``) print the same output as the
committed ones on release 1.2's databases and sign-off runs.

Not run
-------

The top's placement, clock tree, routing and views were not run on the derivative. Of the
one-lane top's later stages, only the clock tree was rebuilt. The timing ECO (``eco.tcl``) and the
hand-off views (``views*.tcl``) now take the tile master's and the top's names with the one-lane
names as defaults, and were not run again.

``flow/tile/views.tcl`` names every view ``tile``, so ``flow/forcepipe/tile_abstract.sh`` renames
another master's views and writes that master's name into their Liberty library and cell. The
abstract, the netlist and the extraction carry the database's own name already.
