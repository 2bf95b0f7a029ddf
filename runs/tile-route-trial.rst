Tile routing trial with the stock later stages
==============================================

Run ``tile-route-trial``: the one-lane tile (commit 1d1038d's RTL and floorplan) taken past
placement by the stock ORFS stages (clock tree, repair, global and detailed route) as flow
variant ``one`` with 6 threads, to learn how the tile routes before the tree and repair scripts
were written.

Global routing on M2 to M6 ended with no overflow, but only after ten extra iterations:

======  ============  ==========
layer   usage         overflow
======  ============  ==========
M2      50.90%        0
M3      43.27%        0
M4      28.26%        0
M5      10.01%        0
M6      7.61%         0
======  ============  ==========

Detailed routing took 53 minutes for its first iteration and ended it with 12,322 violations at
9.5 GB, so the run was stopped as not converging. The load sits on M2 and M3 while M5 and M6
stay nearly empty, which points at the layer balance of the global router's adjustments.
