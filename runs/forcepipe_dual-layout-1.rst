Top of the derivative from RTL to GDS, first whole run
======================================================

Run ``forcepipe_dual-layout-1``: the top ``forcepipe_dual`` built by the one-lane top's flow and
scripts with the derivative's names, on the routed ``tile_dual`` of run ``tile_dual-final-1``.
Synthesis and placement ran at commit 4e49aa2 with the targets of commit 56340b6 (``make
forcepipe_dual-place``, 6 threads, on the tile's views from its routed database before the hold
ECO), the clock tree at commit d8c13c7 (6 threads), and global routing, detailed routing, the
timing ECO and the final stage with the settings of the commit that lands with this record (8
threads). The tile's hold ECO changed only the area line of its Liberty views, so the top's
stages stand on the final tile's timing; its views were copied in before the ECO stage and
sign-off read them.

Placement
---------

::

    die 539.460 x 269.730 um, core 539.460 x 269.730 um
    macros 17, standard cells 33022 (taps left out), flops 6624 of which 6612 scan
    worst setup slack at SS: 77.8 ps
    worst hold slack at FF (before the clock tree): -7.5 ps

The worst path is the host stream's budget, as in the one-lane top (``host_valid`` to
``host_ready_q``, +77.8 ps), then ``res_valid`` (+120.7 ps) and the reduction between columns
(+191.2 ps). The control word now crosses a column pitch of 137.8 um a cycle, and
``flow/forcepipe/report_control.tcl`` (``make forcepipe_dual-control-report``) gives its slack at
SS with placement parasitics:

=============================  ================  =====================
path                           worst slack       where
=============================  ================  =====================
column 0 to column 1 hop       +690.4 ps         ``word_out[5]``
column 1 to column 2 hop       +727.8 ps         ``word_out[1]``
column 2 to column 3 hop       +766.9 ps         ``word_out[2]``
into a tile's ``ucode``        +821.4 ps         ``u_tile_0``
into a tile's ``jword``        +490.5 ps         ``u_tile_7``
into a tile's ``rst_n``        +397.4 ps         ``u_tile_7``
=============================  ================  =====================

Placed timing is far inside 5% of the period, so neither the floorplan nor the RTL needed a
change for the longer hop.

Clock tree
----------

The top's own trees are built as in the one-lane top, 115 trunk buffers in 7 levels for ``clk``,
and the macros then join them. The tile pins aim 164.3 ps at FF ahead of the registers that they
talk to, the tile's mean insertion delay from its views (123.0 ps on the one-lane tile). Three
tries were made:

==================================  =====================  =====================  =====================
                                    cts-1, buffer at pin   cts-2, buffer at tap   this run, tap reach
                                                                                  250 um
==================================  =====================  =====================  =====================
top registers at FF, free clk       480 to 542 ps          473 to 531 ps          436 to 545 ps
tile registers at FF                446 to 564 ps          463 to 564 ps          489 to 565 ps
tile pins from their goals at FF    +9 to +135 ps          -1 to +99 ps           +2 to +78 ps
tiles within 20 ps of their goal    2 of 8                 4 of 8                 5 of 8
after the tree's repair, SS / FF    +12.8 / +10.0 ps       +15.1 / +10.1 ps       +1.9 / +10.1 ps
==================================  =====================  =====================  =====================

A trial tree on views of the tile's global placement, before the tile was routed, is not in
the table: those views put the tile's whole unbuilt clock net on its pin, and hold repair stopped
at the buffer limit (RSZ-0060, 7,925 buffers). In the first try the tiles' buffers stood beside their pins and hung on the first trunk levels up
to 100 um away. Those wires loaded the trunks, and the top's registers came 88 ps later at FF than
when the goals were set. With the buffer at the tap the trunk sees one buffer input, and the goals
are taken again once the macros are in (``CLOCK_TILE_BUFFER_AT_TAP``, derivative only). The west
column's tiles still found no tap within 120 um that reached them in time, so the reach went to
250 um. In this run ``u_tile_2`` lands 78 ps and ``u_tile_3`` and ``u_tile_7`` 49 ps after their
goals. The cause is the trunk's own delay: the tiles need a tap 164 ps before the spine's
registers, and the trunk levels near these tiles are later than that. 1,173 hold buffers went in
at the tree stage.

Global and detailed routing
---------------------------

Global routing ended without overflow, at 11.9% of the resources (M2 11.8%, M3 13.7%, M4 7.8%, M5
13.4%, M6 19.3%, M7 1.4%), 566,577 um of wire, +6.4 ps of setup after its repair. Detailed routing
reached 0 violations in 5 iterations (11,801, 1,444, 1,089, 34, 0).

Timing ECO
----------

``flow/forcepipe/eco.tcl`` on the filled route, against the extraction::

    routed: worst setup 19.4 ps at SS, worst hold -0.5 ps at FF
    4 outputs buffered beside their pins
    tile control inputs, round 1: earliest -68.2 ps after the tile's mean at slow (u_tile_5/jword[122]), 630 pins under 30 ps
    tile control inputs, round 2: earliest -5.5 ps after the tile's mean at slow (u_tile_5/jword[102]), 239 pins under 30 ps
    tile control inputs, round 3: earliest 30.0 ps after the tile's mean at fast (u_tile_0/jword[79]), 0 pins under 30 ps
    repaired, wires of the routed cells: worst setup 19.4 ps at SS, worst hold 10.0 ps at FF
    1474 nets routed again
    detailed route after the ECO: 0 violations

The late tiles make their control inputs arrive too early for them, so the ECO delays those
inputs until each arrives 30 ps after its tile's mean clock arrival. Earlier tries of this ECO
failed:

=========  =======================================================  ===================================
try        result                                                   cause and fix
=========  =======================================================  ===================================
1          the router stopped with DRT-1231 on an untouched flop's  the ECO now routes that net again
           scan enable                                              and retries
2          382 violations left after 8 iterations, 290 of them      the tree of cts-2 left the west
           shorts in the west spine, mostly on ``tile_jword`` nets  tiles 99 ps late, and 349 BUFx2
                                                                    stages piled up at their pins; the
                                                                    tap reach went to 250 um
3          203 tile pins still under 30 ps after four BUFx2 rounds  ``u_tile_2`` was 78 ps late; the
                                                                    derivative's stages are HB4xp67,
                                                                    about 35 ps at FF each
4          this run: two rounds of 869 HB4xp67 cells in all, 0
           violations after 4 iterations
=========  =======================================================  ===================================

Sign-off after the first round found one hold miss of -3.4 ps at FF, from
``u_reduction_2/info_out[6]`` to the scan input of ``u_column_3/data_out[49]``, on a net that the
round had routed again; every other check passed. A second round (``make forcepipe_dual-eco-2``)
started from the first round's database, whose extraction read the same -3.4 ps, added its delay
and routed 17 nets again without a violation.

Sign-off
--------

``signoff run signoff/forcepipe_dual.toml --record -j 13`` (26 minutes)::

    SIGNOFF PASS forcepipe_dual: 31 passed; not applicable: frozen, antenna, record
    figures: synth_cells=32802 die_area_um2=1.4551e+05 cell_area_um2=5253.9 wire_length_um=5.0304e+05
      power_mw=126.79 period_ns=1.25 setup_slack_ns=0.055112 hold_slack_ns=0.002402 timed_endpoints=39223

=========================================  ===========================  ===========================
figure                                     one-lane top (eco-2)          ``forcepipe_dual``
=========================================  ===========================  ===========================
setup WNS at SS, both modes                +44.2 ps                      +55.1 ps
hold WNS at FF, both modes                 +9.6 ps                       +2.4 ps (``scan_in[2]`` to a
                                                                         host FIFO scan input)
mean ``clk`` arrival SS / FF               635.3 / 391.6 ps              676.6 / 431.1 ps
port-register skew of ``clk`` SS/TT/FF     42.3 / - / 47.1 ps            13.8 / 14.5 / 14.8 ps
clock slew at TT (limit 60 ps)             34.6 ps                       51.9 ps
worst slew (limit 320 ps)                  302.3 ps                      317.1 ps
static IR drop VDD / VSS (limit 2.25%)     0.90% / 1.36%                 0.91% / 1.45%, at the
                                                                         microcode SRAM
with the tile's (limit 3%)                 1.01% / 1.46%                 1.13% / 1.67% (own check)
Vt shares                                  20.39% SLVT, 67.80% RVT       19.84% SLVT, 67.97% RVT
power at SS on the workload                99.9 mW                       126.8 mW: tiles 57.7, SRAMs
                                                                         63.6, own logic 5.5
cells in the final database                36,360                        36,096 (taps and fill out)
=========================================  ===========================  ===========================

``levels`` found ``tile_dual``'s run PASS on the same GDS and RTL, ``goals`` met 145,508 um² (at
most 150,000), 48 cycles and 16 interactions, and both lane faults failed the bench. The DRC deck
ran on a sample of the windows, as sign-off draws them, and LVS traced the tiles and SRAMs to
their pins.

Own checks on the final databases (``make dual-own-*``): floorplan check PASS (outline 2.0000 : 1,
channels 11.83 um), scan shift 18 of 18 (the top's own four chains simulated, its eight chains
through the tiles by connectivity), Vt shares 2 of 2, IR budget 6 of 6, port paths 0 on both
levels, the D2 tile check 3 of 3 (with its bad case caught), xcheck 6 of 6 on the two-lane RTL.
The layout-figures check fails only on the tile's utilization (59.2% with taps, design review
D1).

``forcepipe_dual-final.png`` in this folder is the final GDS, M4 to M7, with the tiles merged in.

Not done
--------

- The placed top's picture: the GUI's offscreen picture shows only the macros at this size, and
  the tile's picture script does not serve the top.
- Flat timing across the hierarchy (``make dual-own-flat-timing``, both netlists and every tile
  copy's parasitics from the two sign-off runs) finds one miss: hold at FF in ``func`` of
  -1.3 ps from ``scan_in[6]``, which the top passes straight to ``u_tile_0``'s first scan flop
  (``jword_q[56]``, scan input). The top's sign-off, which times the tile by its views, reads
  +2.4 ps on its worst scan-input path. Within the tile and within the top flat timing agrees
  with the level runs (setup +15.2 and +54.7 ps at SS, hold +6.3 and +3.7 ps at FF in
  ``func``); across the boundary setup is +60.4 ps. The shift mode at FF had not finished when
  this record was written. A delay stage on that scan input, by a third ECO round, would
  remove the miss.
- The top's hand-off views and the view check, and ``make dual-signoff`` as one command.
- The tiles' clock pins: ``u_tile_2`` comes 78 ps and ``u_tile_3`` and ``u_tile_7`` 49 ps after
  their goals, and hold at FF is +2.4 ps with the late tiles' inputs delayed by 869 HB4xp67
  stages.
