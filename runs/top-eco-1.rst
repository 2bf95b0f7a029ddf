Timing ECO on the routed top, second whole sign-off run
=======================================================

Run ``top-eco-1``: ``make top-eco`` (``flow/forcepipe/eco.tcl``, 12 threads) on the filled route
of ``top-route-2``, then the final stage, the views and
``signoff run signoff/forcepipe.toml -j 13 --record``.

The stage extracts the routed wires in a session of its own and reads them at both corners.
With them it read the same slack as sign-off had (+17.7 ps of setup at SS, -7.3 ps of hold at
FF). It then

- moved the clock pin of ``res_data[61]`` from ``clkleaf_clk_free_92_net`` to
  ``clkleaf_clk_free_95_net``, the free leaf 20 um away that clocks most of ``res_data``,
- ran ``repair_design`` (7 buffers on 7 nets, one cell resized),
- ran ``repair_timing`` for setup with 5 ps of margin (nothing to do) and for hold with the
  flow's 10 ps (55 hold buffers, +10.1 ps of hold at FF by the extracted wires),
- legalized only the new cells, with every routed cell locked,
- removed the wires of the 132 nets whose pins changed or moved, and of the four nets of the
  clock gate under the DRC marker at (419.04, 86.23) um, and routed them again (0 violations after
  the third pass, 11 minutes).

The flow's final report then read +18.0 ps of setup and +7.2 ps of hold, and 8 pins over their
slew limit. ``repair_design`` ran without estimated parasitics on the new nets (EST-0027), so
its own buffers (``wire7963``, ``load_slew7962``) and the clock-gate enables of
``g_entry[25]`` in the result port still exceed 320 ps. A first try of the stage ran on three
threads while sign-off used the rest and spent over 25 minutes in pin access; it was stopped and
started again on twelve.

Sign-off
--------

The whole run (``-j 13 --record``, 35 minutes) ended in SIGNOFF FAIL with two open items and no
other failure on the design. The pending rows of the unrouted top that it reported as empty were
removed.

=========================  ================================  ================================
item                       ``top-route-2``                   ``top-eco-1``
=========================  ================================  ================================
setup, SS                  +25.6 ps                          +23.8 ps
hold, FF (func / shift)    -7.3 / -7.3 ps, 5 endpoints       +9.0 / +2.5 ps
port-register skew, clk    64.0 ps over at res_data[61]      passes
slew, SS                   20 pins over, worst 372 ps        8 pins over, worst 377 ps
VSS drop                   2.47%                             2.47%
DRC (194 windows)          1 marker, V1.S.2                  0
cells                      41,630                            41,692
=========================  ================================  ================================

Clock slew at TT reads 59.4 ps against the kit's 60 ps. Power is 100.1 mW at SS on the workload,
93.8 mW of it in the macros. The IR failure is unchanged, since the ECO does not touch the grid.
The eight pins over their slew limit are the next ECO's work: the buffers it adds need wire
estimates, or the drivers of those nets a larger size.
