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

Four j-buffer read nets (bit 50 of buffers 2, 4, 5 and 7) fail every time. The objects that the
check could not reach are the whole route from the load up to a via on the M5 track at
x = 262.428 um, 12 nm short of the SRAM pin (``rd_out[50]``, a 24 x 24 nm shape on M4 at
x = 262.440 to 262.464 um), so it is the last step into the SRAM pin that is not connected.
Four more attempts from the same global route gave the same four nets:

=========================================================  ==================================
attempt                                                    result
=========================================================  ==================================
stock settings, 14 threads                                 DRT-0206 after the first pass
loads moved two sites, nets routed again globally          DRT-0206 on the same four nets
``OR_SEED`` = 42                                           DRT-0206 on the same four nets
``-min_access_points 6``                                   DRT-0206 on the same four nets
via in pin on M4 only                                      DRT-0073, no access point for
                                                           ``rd_out[0]``, at once
=========================================================  ==================================

The SRAMs in R0 stand at x = 55.944 + k x 103.248 um and the mirrored ones 20.79 um further east,
on the site grid but off the M5 tracks, which lie at 0.012 + 0.048 n um. No M5 track then crosses any read pin, and the M4 track
nearest a pin runs along its lower edge, so each pin is reached only off its centre. Where the
neighbouring wires leave the router no planar M4 approach, it takes the M5 track beside the pin
and the connection fails. The four buffers that fail are those where that happened; the other
four route with the same geometry. The next floorplan should put the read pins on tracks. For an
SRAM in R0, an x on a multiple of 0.432 um puts an M5 track through the centre of every pin, as
the tiles already stand for their own M5 pins. A mirrored SRAM cannot meet both the site grid and
the M5 tracks, so it needs a y that puts an M4 track through the pin centres (12 nm up from
today), or the R0 orientation. The move of the loads did not help and was taken out of the flow.

``flow/forcepipe/plan.tcl`` now drops the j-buffers by 12 nm to y = 65.328 um, where an M4
track runs through the centre of every pin (the microcode SRAM at y = 108 um already stood so, and
its pins routed), and stands the R0 ones on the 0.432 um grid. Floorplan and placement were run
again with that plan: +95.7 ps of setup at SS with ideal clocks, 32,481 standard cells, and the
floorplan check passes. Its tree and repair then ended at +7.2 ps of setup at SS and -38.9 ps of
hold at FF, with the registers spread wider than on the first placement (359 to 473 ps at FF
against 369 to 430 ps) and every macro input above +23 ps of hold. Global route then ended
without overflow (549 mm of wire) and its repair at +1.8 ps of setup and +9.5 ps of hold by the
flow's estimate, with 286 more hold buffers. The flow's metrics of that stage also count 6,890
pins over their slew limit, the worst by 887 ps, which was not examined further; the first
placement's figure was not kept for comparison. Detailed routing of this floorplan has not run.

The top therefore has no routed database in this run, and its GDS, Vt shares, IR drop and whole
sign-off run are still to come. Figures of this run:

==========================================  ================================
figure                                      value
==========================================  ================================
standard cells after placement              32,526
setup WNS at SS, placement, ideal clocks    +89.8 ps
setup WNS at SS after the tree              -1.1 ps
hold WNS at FF after the tree               +8.6 ps
hold buffers after the tree                 1,667
setup / hold at global route (flow)         +1.4 ps / +9.8 ps
hold buffers at global route                119
global-route overflow                       0
cells after global route                    41,773 standard cells, 17 macros
detailed route                              stops after the first pass, DRT-0206
==========================================  ================================
