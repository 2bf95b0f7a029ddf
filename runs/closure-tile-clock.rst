Top: the tiles' clock pins against their goals
==============================================

Cause
-----

The tile's constraints let its control inputs (``ucode``, ``jword``, ``rst_n``) arrive as early
as 25 ps after its mean clock arrival at FF (Specification, tile boundary). That holds only if
the top clocks each tile near its goal: the mean arrival of the registers the tile talks to, less
the tile's own insertion delay (R12). In run ``top-final-1`` the tree stage hung each tile's
clock buffer on the trunk net that its estimate put nearest to the goal, counting 20 ps for the
buffer and 0.25 ps a micron of wire, and measured the result only for the report:

    u_tile_6               clock pin at  314.5 ps at FF,   36.8 from its goal, from clktrunk_clk_1_0_0_0_net

Flat timing then read ``jword`` of ``u_tile_6`` 3.2 ps and ``ucode`` 7.9 ps after the tile's mean
arrival, and ``rst_n`` of ``u_tile_5`` (12.2 ps late) 17.5 ps, against the 25 ps.

Fix
---

Commit 0e3ab6d (``post_cts.tcl``, ``CLOCK_TILE_*`` in the top's configuration). Each tile now aims
5 ps before its goal and is fitted by the timer. A tile that lands after its aim tries its four
best taps, each measured with the placement estimate, and keeps the one that lands nearest to
the aim without passing it; then every tile takes BUFx2 stages before its buffer as long as one
more stage still lands at or before the aim.

Result
------

Run ``rebuild-2``, tree stage (FF, placement estimate):

====================  ===============================  ===============================
tile                  ``rebuild-1`` / ``top-final-1``  ``rebuild-2``
====================  ===============================  ===============================
u_tile_0              +18.9 ps                         +11.3 ps
u_tile_1              -9.2 ps                          -5.0 ps
u_tile_2              +13.4 ps                         +9.2 ps
u_tile_3              +7.1 ps                          -10.8 ps (one stage)
u_tile_4              +15.8 ps                         +12.7 ps
u_tile_5              +12.2 ps                         -5.0 ps
u_tile_6              +36.8 ps                         +7.5 ps
u_tile_7              +2.5 ps                          -1.0 ps
====================  ===============================  ===============================

The spread falls from 46 ps to 23.5 ps, and no tile is more than 12.7 ps late. Three tiles stay
late because none of their four measured taps landed before the aim, and the tap of one tile
loads the taps of its neighbours.

Flat timing on run ``rebuild-2``'s routed databases, earliest control input after the tile's mean
clock arrival at FF:

====================  ===============================  ===============================
input                 ``top-final-1``                  ``rebuild-2``
====================  ===============================  ===============================
``ucode``             7.9 ps (``u_tile_6``)            18.3 ps (``u_tile_4``)
``jword``             3.2 ps (``u_tile_6``)            40.6 ps (``u_tile_0``)
``rst_n``             17.5 ps (``u_tile_5``)           71.5 ps (``u_tile_5``)
====================  ===============================  ===============================

``ucode`` still misses the 25 ps, at the tile that the fit left latest. The item stays open
(``signoff/pending``, row ``flat_timing``). Two attempts have been made on it: the delay stages
of the top's tree that balance the spine registers (record ``closure-top-clock``) and this fit.

Third attempt: the interface timed where it is built
----------------------------------------------------

Cause. Two things kept the tile boundary from closing at the top. First, the tree stage fits
each tile's clock pin by the placement estimate, and the routed tree moves it again; no stage
after the route looked at the control inputs at all. Second, for the ``psum`` path, the top's
hold repair and its sign-off saw each tile through its Liberty view, and the fast view gave each
output one clock-to-output table taken from its latest path (latest clock arrival, largest pin
load), about 13 ps later at FF than the earliest path that flat timing finds; so neither saw the
-1.0 ps of run ``rebuild-2``. A third, smaller cause sat in the top's timing ECO: it repaired
timing after ``estimate_parasitics``, and so read routed nets with their placement estimate
(a ``psum`` net of ``u_tile_2`` at 15.9 fF where sign-off extracts 12.3 fF) and passed a hold
path that sign-off then found at +0.4 ps.

Fix. Commits ec51bf4, 1d8da4c, 584dd7e and 230e80e:

- The tile's fast view takes its clock-to-output tables from the earliest paths, and the view
  session writes the tile's mean insertion delay per corner beside the Liberty
  (``flow/tile/views.tcl``).
- The top's timing ECO, on the routed database and its extraction, measures every tile control
  pin at every corner: its earliest data arrival less the tile's clock pin arrival and the
  tile's mean insertion delay from its view. A pin under 30 ps (5 ps above the tile's 25 ps
  budget) gets a BUFx2 stage in front of it, and the pins are timed again, up to five rounds; the
  stage fails if a pin is still short (``flow/forcepipe/eco.tcl``).
- The ECO repairs setup and hold on the extraction before any placement estimate, and the slew
  and load repair runs last.

Result, run ``rebuild-3`` (``make signoff`` from a clean checkout of 09cd2ef). The ECO report::

    tile control inputs, round 1: earliest 20.7 ps after the tile's mean at fast (u_tile_4/ucode[14]), 16 pins under 30 ps
    tile control inputs, round 2: earliest 30.4 ps after the tile's mean at fast (u_tile_6/ucode[27]), 0 pins under 30 ps
    repaired, wires of the routed cells: worst setup 28.6 ps at SS, worst hold 10.0 ps at FF

Flat timing at FF on the routed databases, both netlists and every tile copy's parasitics:

=======================================  ========================  ========================
figure                                   ``rebuild-2``             ``rebuild-3``
=======================================  ========================  ========================
earliest ``ucode`` after the tile's      18.3 ps (``u_tile_4``)    27.6 ps (``u_tile_2``)
mean clock arrival (budget 25 ps)
earliest ``jword``                       40.6 ps                   40.4 ps
earliest ``rst_n``                       71.5 ps                   70.0 ps
worst hold between tile and top          -1.0 ps                   +14.8 ps
worst hold, whole block                  -1.0 ps                   +9.6 ps, inside the top
=======================================  ========================  ========================

The flat timing check passes in both modes at SS and FF, and the item is closed. The ECO's 30
ps goal leaves 2.4 ps of the 5 ps margin between the ECO's measure (the tile's view insertion
delay) and flat timing's (the tile's own registers with every copy's parasitics).
