=================================================
Release 1.0 of the Hermite gravity pipeline block
=================================================

Release 1.0 is the forcepipe block at commit 09cd2ef: eight one-lane FP32 tiles, hardened once
as ``tile`` and placed eight times, and the top ``forcepipe`` with its spine, nine SRAMs and two
clocks (``clk`` at 800 MHz, ``hclk`` at 400 MHz), in ASAP7. The RTL is frozen at commit b018a4b.

A clean checkout of 09cd2ef rebuilds both levels to GDS with ``make signoff`` in about four hours
(run ``rebuild-3``, 240 minutes on 15 cores). On those databases both levels pass ``signoff
run`` and ``signoff run --release``, and every check of the project's own passes. Later commits
change only records, documents and the recorded sign-off figures, so a clean checkout of any of
them rebuilds the same databases and figures.

What the release holds
======================

The views of the hand-off come from ``make handoff`` on the databases of run ``rebuild-3``. The
manifest lists each file with its source and SHA-256.

==============================  ==========================================================
View                            Contents
==============================  ==========================================================
GDS                             tile, and the top with the tile's layout merged in
LEF                             abstracts of both levels; the top's opens the M7 bands left
                                to the chip
Liberty                         SS, TT and FF for both levels, each written with one corner
                                loaded and the clock ports undriven, with the insertion
                                delay in the clock-to-output and setup arcs
Netlists                        the routed netlist with physical cells, and the netlist for
                                simulation without them, for both levels
SPEF                            both levels, from sign-off's extraction
SDC                             ``func`` and ``shift`` of both levels, as sign-off read them
Reports                         Vt shares of both levels, static IR drop per rail of each
                                level and their sum
==============================  ==========================================================

Figures at release
==================

Every figure comes from run ``rebuild-3`` unless a run is named.

==================================  ====================================================
Item                                Result
==================================  ====================================================
setup at SS, extracted              tile +17.2 ps, top +42.3 ps, flat +17.2 ps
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
==================================  ====================================================

Known weaknesses
================

* The block runs one lane per tile, half the rate of the plan (Design review, R19).
* The tile control inputs meet their budget through buffers that the top's timing ECO adds in
  front of the pins that come too early. The clock tree alone lands the tiles from 10.8 ps
  before to 12.7 ps after their goals.
* The top's Liberty view has one clock-to-output table per output, from its latest path. The
  earliest arrival is up to 213.6 ps earlier at SS (``res_valid``), so hold at the chip's
  receiving registers must not be taken from the view. The views carry no on-chip variation and
  list VDD and VSS as plain pins.
* Sign-off's DRC ran on a sample of windows (the top's 194 of 968, the tile's 36 of 70).
* ``ahb_hreadyout`` is combinational from ``hresetn`` during the reset (Design review, R18).
* The SRAMs are timed and powered from their typical views, so paths through them and their
  share of power and IR drop are estimates. Sign-off adds the specification's 5 or 3 mW an SRAM
  to the power of its Liberty, so the SRAMs' 63.6 mW may count about 20 mW twice.
