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
