==============================================
Releases of the Hermite gravity pipeline block
==============================================

The forcepipe block holds eight one-lane FP32 tiles, hardened once as ``tile`` and placed eight
times, and the top ``forcepipe`` with its spine, nine SRAMs and two clocks (``clk`` at 800 MHz,
``hclk`` at 400 MHz), in ASAP7. The RTL is frozen at commit b018a4b.

Release 1.2.1
=============

Release 1.2.1 is commit c1499f7. It is a second functional ECO of the top, on the routed
database of release 1.2, made by the same rules: ``rtl/``, ``tb/``, the tile and the released
flows stay as they are, and the change is a patch applied to a copy and to the routed database.

* The AHB slave keeps an address phase sampled at the first hclk edge after ``hresetn`` rises,
  one edge before its own reset ends, and serves it from the third edge with two wait states.
  Release 1.2 took that phase into its held state and dropped it at the second edge, so the
  transfer ended OKAY with nothing done (Design review, R25). The slave learns that ``hresetn``
  has risen from the first flop of its reset synchronizer. Every other cycle of the reset
  behaves as in release 1.2.
* ``eco/held_phase.patch`` changes the RTL, and ``eco/hreadyout_bench.patch`` adds scenario
  ``ahb_first_edge_after_release``: a staging write read back and a read of ``ID``, each with
  ``ahb_hready`` from the interconnect and from this slave. It fails on release 1.2's RTL.
* ``make held-route`` copies the cones of the slave's seven state flops and its HREADYOUT
  register from the patched synthesis into the routed database, sweeps the old gates, places
  the new cells with every other cell locked and routes the changed nets again.
  ``signoff/forcepipe_held.toml`` signs the result off with the released limits and a
  ``[frozen]`` table that keeps the ports, pins, pin order, outline, placement and clock tree.
* The synchronizer's first flop now feeds logic besides the second flop, which sign-off's reset
  scheme does not allow. Sign-off therefore takes the ``hresetn`` crossing on its written reason
  (scheme other) and does not verify it.
* The scan test captures one clock at a time and moves the resets only while both clocks are
  stopped (integration notes, section Scan). The constraints' hold exceptions between the clocks
  and from the reset pins give that reason for ``shift``.

The round on release 1.2's database (rebuilt byte for byte, run ``rebuild-7``) added 154 cells,
removed 36 and routed 245 nets again with no violation. The top then passes sign-off as
``forcepipe_held`` with +43.4 ps of setup at SS and +9.6 ps of hold at FF (run ``held-1``).
``make signoff`` rebuilt the release from a clean clone, in two parts: the tile and the released
top at commit 1966396, and from release 1.2's ECO round on at c1499f7, which changes no file that
the first part reads (run ``rebuild-8``). Every database and view came out equal byte for byte to
release 1.2's and to run ``held-1``'s; both levels pass sign-off, every own check passes, and
``signoff run --release`` passes on ``tile`` and on ``forcepipe_held`` at c1499f7 (record
``release-1.2.1``). Release 1.2's round keeps its script, ``eco/eco.tcl``, as released; the held
rounds run ``eco/held_eco.tcl``.

Release 1.2
===========

Release 1.2 is commit eecc626. It is a functional ECO of the top on the routed database of
release 1.1, made by the rules for an ECO of a frozen design: ``rtl/``, ``tb/``, the tile and the
released top's flow and constraints stay those of release 1.1, so that make still rebuilds its
databases, and the change is applied to a copy and to the released database.

* ``ahb_hreadyout`` comes from the AHB slave's register alone, through one inverter and the
  output buffer as ``ahb_hresp`` does. In release 1.1 a gate drove it from the ``hresetn`` pin,
  so the top had a path from an asynchronous input to an output (Design review, R18). The port
  now changes only at a rising hclk edge. It is high from the first hclk edge of an
  ``hresetn`` reset, and an address phase sampled at the second hclk edge after ``hresetn``
  rises is held with one wait state and served, whichever slave drives ``ahb_hready``.
* ``scan_in[8]`` to ``scan_in[11]`` have a BUFx4f beside their pins. Their nets ran 110 um to
  the first buffer, so the views' lumped pins and the extraction differed by up to 4.9 ps.
* ``eco/hreadyout_register.patch`` and ``eco/hreadyout_bench.patch`` change the RTL and the
  testbench. The bench asserts that ``ahb_hreadyout`` changes only at a rising hclk edge, which
  release 1.1's RTL fails in scenarios ``reset_ahb`` and ``hresetn_start_sweep``.
* ``make eco-route`` synthesises the patched copy, copies the changed output's cone into the
  released database, sweeps the old gates, places the new cells with every other cell locked
  and routes the changed nets again. ``signoff/forcepipe_eco.toml`` signs the result off with
  the released top's limits and a ``[frozen]`` table that keeps its ports, pins, pin order,
  outline, placement and clock tree.
* ``make own-port-paths`` finds every path from an input port to an output port of a level's
  netlist. It finds ``hresetn`` to ``ahb_hreadyout`` on release 1.1's top and none on the ECO's.

The top's figures after the ECO are release 1.1's within 2 ps (run ``eco-2``, record
``eco-1.2``). ``signoff run --release`` passes on the tile and on ``forcepipe_eco`` at the
release commit (record ``release-1.2``). The steps of ``make signoff`` from a clean clone rebuilt
every database of the release byte for byte and passed sign-off, every own check and the view
check (run ``rebuild-4``, in two parts at two commits with the same flows).

Release 1.1
===========

Release 1.1 is commit 2cb64da. It corrects the hand-off timing views
and changes nothing in the design. Its databases are those of release 1.0, from run ``rebuild-3``.

Release 1.0 shipped one Liberty view a corner, whose outputs had the clock-to-output of their
latest paths only, so the chip could not time hold at the registers that receive the block's
outputs. Release 1.1 ships a late and an early view a corner for each level. They are read with
``read_liberty -max`` and ``-min`` and differ only at the outputs, where the early view gives the
earliest paths. The integration notes, section Timing views, say which file serves which
analysis. Along with that:

* The top's views are timed flat, with each tile copy's own netlist and extraction, where 1.0
  timed the tiles by their views.
* The top's input arcs hold BUFx2's delay into the block's extracted input net, which a chip's
  timer would otherwise take into the pin's lumped capacitance.
* ``scan_en`` has setup and hold arcs to both clocks, for the chip's shift mode.
* The tile's hand-off views are written at the input slews that BUFx2 gives, as the top's are.
  The tile views that the top's flow reads are unchanged, byte for byte.
* ``make check-views`` times the late and early views of both levels at SS, TT and FF against
  their netlists and sign-off's extraction, and judges all four kinds of arc within 5 ps. Its
  damaged-view test has a second case, on an early arc.
* ``scripts/layout_figures.py`` reports its clock figures from the extraction of the routed
  databases, as figures without a target, where it passed them on placement parasitics.
* The manifest says that the three SPEF files of a level are one extraction.

The databases stand because the top's flow reads only views that are byte for byte those of
run ``rebuild-3``. Record ``handoff-1.1`` gives the SHA-256 of those views and of both final
databases. ``signoff run --release`` passes on both levels on these databases at the release
commit (record ``release-1.1``). ``make signoff`` was not run again from a clean checkout of
release 1.1.

What the release holds
======================

The views of release 1.2's hand-off come from ``make handoff`` on the tile's database of run
``rebuild-3`` and the top's of run ``eco-2``, with the tile's timing views of run ``views-1.1``
and the top's of run ``views-1.2``. The manifest lists each file with its source and SHA-256.

==============================  ==========================================================
View                            Contents
==============================  ==========================================================
GDS                             tile, and the top with the tile's layout merged in
LEF                             abstracts of both levels; the top's opens the M7 bands left
                                to the chip
Liberty                         a late and an early view at SS, TT and FF for both levels,
                                each corner written with one corner loaded and the clock
                                ports undriven, with the insertion delay in the arcs
Netlists                        the routed netlist with physical cells, and the netlist for
                                simulation without them, for both levels
SPEF                            both levels, from sign-off's extraction, one RC corner
                                copied to SS, TT and FF
SDC                             ``func`` and ``shift`` of both levels, as sign-off read them
Reports                         Vt shares of both levels, static IR drop per rail of each
                                level and their sum
==============================  ==========================================================

Figures at release
==================

Releases 1.0 and 1.1 have the same databases, so they have the same figures. Release 1.2 has
the tile of both and the top after its ECO. Every figure comes from run ``eco-2`` for the top and
from run ``rebuild-3`` for the tile, unless a run is named.

==================================  ====================================================
Item                                Result
==================================  ====================================================
setup at SS, extracted              tile +17.2 ps, top +44.2 ps (+42.3 ps before the
                                    ECO), flat +17.2 ps
hold at FF, extracted               tile +15.2 ps, top +9.6 ps, flat +9.6 ps
tile control inputs at FF           ``ucode`` 27.6 ps after the tile's mean clock
                                    arrival, against 25 ps
kernel rate                         48 cycles per interaction per lane
sustained rate                      125.2 million interactions per second on passes
                                    of 336 records
tile                                93.15 x 62.10 um, 58.5% utilization,
                                    1.49% SLVT, 98.25% RVT
top                                 434.70 x 217.35 um (94,482 um2), channels
                                    11.83 um, 20.39% SLVT, 67.80% RVT
static IR drop, tile and top        VDD 1.01%, VSS 1.46% (limit 3%)
power at SS on the workload         99.9 mW, of which 30.1 mW in the tiles
                                    and 63.6 mW in the SRAMs
port-register skew of ``clk``       47.1 ps at FF (limit 62.5 ps)
port arcs of the timing views       tile within 1.2 ps of its netlist, top within
                                    1.6 ps, late and early at SS, TT and FF (run
                                    ``views-1.2``; ``scan_in[8]`` to ``scan_in[11]``
                                    within 4.9 ps before the ECO)
paths from input to output ports    none (``hresetn`` to ``ahb_hreadyout`` before the
                                    ECO)
cells of the ECO                    5 added, 2 removed, 14 nets routed again
==================================  ====================================================

Release 1.2.1 changes these figures of the top (run ``held-1``): setup +43.4 ps at SS, hold
+9.6 ps at FF, 20.47% SLVT and 67.72% RVT, 99.9 mW at SS on the workload, and its own round adds
154 cells, removes 36 and routes 245 nets again. The tile and every other figure are release
1.2's.


Release 1.0
===========

Release 1.0 is commit 09cd2ef. A clean checkout of it rebuilds both levels to GDS with ``make signoff`` in about four hours
(run ``rebuild-3``, 240 minutes on 15 cores). On those databases both levels pass ``signoff
run`` and ``signoff run --release``, and every check of the project's own passes.

Known weaknesses
================

* The block runs one lane per tile, half the rate of the plan (Design review, R19).
* The tile control inputs meet their budget through buffers that the top's timing ECO adds in
  front of the pins that come too early. The clock tree alone lands the tiles from 10.8 ps
  before to 12.7 ps after their goals.
* The views carry no on-chip variation, so the chip applies its own 5%, and they list VDD and
  VSS as plain pins. Their input arcs are exact for a BUFx2 driver. Releases 1.0 and 1.1 asked
  for 5 ps of extra hold margin on ``scan_in[8]`` to ``scan_in[11]``, which release 1.2 no
  longer needs.
* The views are written with ``test_mode`` at 0, so the scan test's pass-through of the resets
  is in no view.
* Sign-off's DRC ran on a sample of windows (the top's 194 of 968, the tile's 36 of 70).
* ``ahb_hreadyout`` was combinational from ``hresetn`` during the reset in releases 1.0 and 1.1
  (Design review, R18). Since release 1.2 it is high from the first hclk edge of the reset, or
  the second if the fall of ``hresetn`` meets the first, and an address phase that a master
  offers during the reset, which AHB-Lite forbids, pulls it low for one cycle.
* The AHB slave reads the first flop of the ``hresetn`` synchronizer (Design review, R25).
  After an asynchronous release that flop can be metastable for part of the cycle in which the
  slave reads it, and sign-off takes this crossing on its reason without verifying it.
* The ``shift`` mode times no hold between ``clk`` and ``hclk`` or from the reset pins, so ATPG
  must capture one clock at a time with the resets still (integration notes, section Scan).
* The SRAMs are timed from their typical views with 10% of derate. Sign-off adds each SRAM's
  ``macro_mw`` (the specification's 5 or 3 mW) to its Liberty power, as the key is documented
  (``signoff help layout``, section power), and the static IR analysis runs at that same power
  (section ir). The SRAMs' 63.6 mW and their share of the IR drop are therefore upper estimates.

Release 1.0 had one more: its Liberty views gave each output the clock-to-output of its latest
path only, so hold at the chip's receiving registers could not be taken from them.
