Tile clock tree: stock tree against an own tree
===============================================

Run ``tile-cts-1``: the one-lane tile from its committed placement through clock tree synthesis,
repair and global routing (``make tile-cts tile-grt``), first with the stock TritonCTS options and
then with the project's own tree (``flow/tile/clock_tree.tcl``) and a second ordering of the scan
chains after it (``flow/common/scan_reorder.tcl``).

The stock builder puts the 52 clock gates on a tree of their own, builds two levels under each
gate and delays the free registers by two buffers to match, so every register ends up about
330 ps from the pin at SS. With 5% OCV on that depth, and with chains stitched by position that
put registers of different gates side by side, 1,672 scan inputs were below the 10 ps hold margin
and repair added 2,929 hold buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 52 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1323 sinks.
    [INFO RSZ-0032] Inserted 2929 hold buffers.

The own tree has a BUFx24 root, eight trunks, then a branch buffer for free registers or the clock
gate itself for gated ones, then leaves of at most 24 registers within 40 um, sized in steps
towards the mean arrival. The register-file gates move to the centre of their leaves, and the
chains are put in leaf order::

    Clock tree: 1323 free registers on 64 leaves and 16 branches, 52 gates, 8 trunks
    Clock tree balance: target 168.8 ps, 163.1 to 180.1 ps, 0 of 68 resized
    scan_reorder: 2640 scan inputs moved, 0 idle buffers removed
    [INFO RSZ-0032] Inserted 833 hold buffers.

==============================================  ================  ===============
figure                                          stock tree        own tree
==============================================  ================  ===============
latency at SS, min / mean / max                 310 / 331 / 348   210 / 222 / 233
latency at FF, min / mean / max                 164 / 179 / 189   120 / 129 / 139
skew at SS / FF                                 37 / 24 ps        24 / 19 ps
scan inputs below the hold margin               1,672             54
hold buffers                                    2,929             865
setup WNS in ``func`` at global route           not reached       +164 ps
hold WNS at global route                        not reached       +9.6 ps
global-route overflow                           0                 0
==============================================  ================  ===============

Of the 865 hold buffers, 702 sit on the ``ucode`` and ``jword`` inputs. Their budget has a
minimum of 0 ps from the mean clock arrival, so a register clocked 10 ps after the mean needs
35 to 45 ps of delay at FF behind a port buffer and a short wire.

Detailed routing on M1 to M6 then converged in 31 minutes on 8 threads (5.2 GB), against a first
iteration of 53 minutes that ended at 12,322 violations in the stock trial (run
``tile-route-trial``). Violations after each iteration: 8,984, 1,664, 1,458, 130, 5, 2 and 0.
The routed tile holds 116.3 mm of signal wire (M2 23.9, M3 39.6, M4 33.9, M5 12.7, M6 6.2 mm).
Fill, the Vt return, GDS, the views and the tile's whole sign-off run had not run when this
record was written.
