Top routed to GDS, first whole sign-off run
===========================================

Run ``top-route-2``: the frozen RTL of the top (commit b018a4b) from synthesis to GDS on the
track-aligned floorplan of ``top-route-1`` and the routed tile's views (run ``tile-final-1``),
then ``signoff run signoff/forcepipe.toml -j 12 --record``. Synthesis to placement ran on 8
threads, global and detailed routing and the final stage on 14.

Placement
---------

The flow's metrics at the global route of ``top-route-1`` counted 6,890 pins over their slew
limit, the worst 284 us over. All of them were the SE pins of the scan flops: the top's SDC held
``scan_en`` at 0 in the flow as in the functional mode, so no repair buffered the net, and it
reached 6,889 pins from the port. The flow now leaves ``scan_en`` free with a hold check only
(sign-off times its setup in the shift mode) and holds ``test_mode`` at 0 as the functional
mode does. Freeing ``test_mode`` as well was tried first: the tree stage then timed ``rst_n``
through the reset bypass against the functional period and read -485 ps to ``res_valid``.

Placement then left no pin over its slew limit, with +81.2 ps of setup at SS on ideal clocks and
32,665 standard cells, and the floorplan check passed. The placement stage ran with the
intermediate SDC that kept ``test_mode`` free but not timed (commit 8196426); the tree stage and
all after it read the committed SDC. The bypass paths that the two differ in had over 80 ps of
slack at placement, so a rebuild from the committed files is expected to place alike, but that
rebuild was not run.

Clock tree
----------

On this placement ``u_tile_2`` again found only a leaf net within the 60 um tap reach and was
clocked 188 ps after its goal. Tiles now reach trunk taps up to 120 um away
(``CLOCK_TILE_TAP_REACH``), and every tile was clocked within 20 ps of its goal:

====================  =========================  =========================
                      first tree                 tiles reach 120 um
====================  =========================  =========================
``u_tile_2`` pin      188.0 ps after its goal    13.3 ps after its goal
tile registers, SS    600.8 to 922.0 ps          600.8 to 665.0 ps
tile input hold, FF   -76.2 ps, 192 inputs       +39.7 ps
setup before repair   -482.3 ps                  -15.7 ps
====================  =========================  =========================

After repair the tree stage ended at +2.5 ps of setup at SS and +10.0 ps of hold at FF, with 373
hold buffers. The registers of clk arrive at 581 to 707 ps at SS (mean 643) and 360 to 456 ps at
FF; every SRAM input keeps at least +42.8 ps of hold.

Routing
-------

Global route ended without overflow, at +5.1 ps of setup and +9.5 ps of hold by the flow's
estimate, with 104 more hold buffers and 41,630 standard cells. Detailed routing converged in
seven passes (12,518 violations after the first, 0 after the seventh) in 20 minutes on 14
threads, with 487,460 um of wire and 397,793 vias. No DRT-0206 came up: the j-buffers on the M4
track grid removed the cause found in ``top-route-1``. The final report read +17.7 ps of setup
and -5.9 ps of hold, and 20 pins over their slew limit.

Sign-off
--------

The whole run (``signoff run signoff/forcepipe.toml -j 12 --record``, 45 minutes) ended in
SIGNOFF FAIL. Most of its failures were pending rows of the unrouted top with nothing left under
them. Five checks failed on the design::

    slack       hold/func/FF -7.3 ps, stored[61] to res_data[61]; 5 of 14,712 endpoints miss, 20.3 ps in all
    clocks      port_skew/func/SS/clk 64.0 ps (at most 62.5), res_data[61] at 721.8 ps, mean 657.8
    electrical  slew/func/SS 20 pins over, worst u_column_2/ram_ce_upper SI 372 ps (at most 320)
    ir          drop/VSS 2.47% (at most 2.25), 15.6 mV at u_ucode; VDD 1.43%
    drc         rule/V1.S.2, one marker at (419.04, 86.23) um on 194 of the die's 968 windows

Setup passed with +25.6 ps at SS, and gatesim, equiv, rtl, lvs, crossings, structure, power and
the rest passed. ``res_data[61]`` hung on a free leaf of the late quadrant, 70 ps after the leaf
that clocks most of ``res_data``, which explains both the hold miss and the port skew. The IR
failure at the microcode SRAM on the west edge has not been analyzed.

The project's flat timing read 154,673 drivers without parasitics on this run's files, because
sign-off's SPEF takes ``|`` as divider while the Verilog reader keeps the flattened names as
escaped identifiers. It now reads a copy in the netlist's names; func at SS then reads +15.7 ps
of setup and +24.3 ps of hold with one unannotated driver (``ahb_htrans[0]``, which drives
nothing). The IR budget reads this run's drop as 9.71 mV on VDD and 16.41 mV on VSS with the
tile's, 1.54% and 2.60% against 3%.
