Top from RTL to GDS, first routed database
==========================================

Run ``top-route-1``: the frozen RTL (commit b018a4b) of the top from synthesis to GDS on the
routed tile's views (run ``tile-final-1``), with the clock tree recipe of run ``top-cts-2``.
Synthesis, floorplan and placement ran on 4 threads, the tree and global route on 6, detailed
routing and the final stage on 14. The tree stage ran with ``flow/forcepipe/clock_tree.tcl`` as it
stood at 09:30 on the day of the run. The script was edited once more at 09:48 and committed in
that form. The tree stage was therefore run again on the same placement with the committed
scripts (one thread, in a scratch folder): it built the same tree, moved the same 5,043 scan
inputs and ended at the same -1.1 ps of setup and +8.6 ps of hold.

Placement and tree
------------------

Placement gave +89.8 ps of setup slack at SS with ideal clocks and 32,526 standard cells. With the
routed tile's views (insertion delay 204.6 ps at SS and 120.1 ps at FF) the tree and its repair
ended at -1.1 ps of setup at SS and +8.6 ps of hold at FF::

    slow  clk , free 1333 at 598.7 to 689.3, mean 637.4, gated 4408 at 561.4 to 699.4, mean 634.3
    fast  clk , free 1333 at 368.7 to 430.3, mean 397.2, gated 4408 at 347.3 to 445.1, mean 395.8
    tile             worst hold slack at its inputs -0.364930 ps, 2 inputs below 0
    worst setup slack -1.1 ps at SS, worst hold slack 8.6 ps at FF

Seven tiles hang on trunk taps within 2 to 37 ps of their goal. ``u_tile_2`` found no trunk tap
within 60 um and hangs on a branch, 150 ps after its goal at FF, so its registers are clocked
about 145 ps after the top's. Repair covered it, but it costs hold buffers on that tile's inputs
and setup on its ``psum`` outputs, and the tap search must allow a trunk further away.

Global route ended without overflow (551 mm of wire, M7 at 2.4%) and the repair after it left
+1.4 ps of setup and +9.8 ps of hold by the flow's estimate, with 119 more hold buffers.

Detailed route
--------------

The first detailed route stopped after its first pass::

    Error: jbuf_rd\[306\] 1 pin not visited #guides = 13
    INSTTERM: (INST/CELL/TERM/NET) u_column_3/_0836_ AO21x1_ASAP7_75t_SL A1 jbuf_rd\[946\]
    [ERROR DRT-0206] checkConnectivity error.

Four j-buffer read nets (bit 50 of buffers 2, 4, 5 and 7) reached their SRAM pin but not their
one load, which the placer had put beside the SRAM. ``flow/forcepipe/route_access.tcl`` moves
those loads two sites along their row and routes their nets again globally, and detailed routing
was started again from that database.
