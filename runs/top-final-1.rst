Top from the rebuild's global route to a whole sign-off run
===========================================================

Run ``top-final-1``: the top of run ``rebuild-1`` taken on from its global route in the same
build folder at commit d39ca96, with ``make top-route top-eco top-final top-views`` on 14 threads
and ``signoff run signoff/forcepipe.toml -j 12`` (without ``--record``, 37 minutes). Routing
stopped after 8 iterations (30 minutes) with 12 violations at the microcode SRAM's pins (record
``rebuild-1``). The ECO then

- repaired slew and load on the placement estimate with the 20% margins and ``test_mode`` free
  (9 buffers on 7 nets, ``test_mode`` among them) and hold at 10 ps of margin (72 hold buffers),
- routed again the nets of the changed cells and the 12 nets of the router's report: 415, 31, 24,
  12, 12 and 12 violations, the same 12 at the SRAM's pins.

A first try of this ECO still carried the clock move of run ``top-eco-1`` (``res_data[61]`` to
``clkleaf_clk_free_95_net``), which named a different leaf in the new tree, and would have gone
on routing to 64 iterations; it was stopped, and the moves now come from ``ECO_CLOCK_MOVES``.

Sign-off::

    SIGNOFF FAIL forcepipe (not signed off): 28 passed; failed: routing, lvs, record; not applicable: frozen, antenna, faults
    figures: ... die_area_um2=94482 ... cell_area_um2=5413.8 wire_length_um=4.8919e+05 power_mw=100.47 period_ns=1.25 setup_slack_ns=0.05481 hold_slack_ns=0.005727 ...

==============================  ================================  ================================
item                            ``top-eco-1``                     ``top-final-1``
==============================  ================================  ================================
setup, SS                       +23.8 ps                          +54.8 ps
hold, FF (both modes)           +2.5 ps                           +5.7 ps (``res_data[61]``)
slew, SS                        8 pins over, worst 377 ps         0 over, worst 306 ps
IR drop VDD / VSS               1.43% / 2.47%                     0.90% / 1.37%
port-register skew, clk, SS     passes                            61.9 ps (limit 62.5)
clock slew, TT                  59.4 ps                           38.6 ps
DRC (sampled windows)           passes                            passes
routing, LVS                    pass                              12 violations, 1 short
Vt SLVT / RVT                   20.66% / 67.79%                   20.53% / 67.64%
power at SS                     100.1 mW                          100.5 mW
outline                         430.38 x 215.19 um                434.70 x 217.35 um
==============================  ================================  ================================

Own checks on this database and the tile of ``rebuild-1``: scan shift 18 of 18, Vt shares pass,
layout figures 13 of 13 (tile 58.9% with taps, channels 11.83 um), IR per level and summed 6 of
6 (VDD 1.01%, VSS 1.46%), xcheck 6 of 6. Flat timing passes setup (+17.3 ps at SS) and hold
(+5.7 ps at FF) in both modes, and fails its check of the tile's control inputs at FF:

    ucode      7.9 ps at u_tile_6/hold1939/A, hold 40.4 ps at u_tile_6/dsel[1]$_DFF_P_/D
    jword      3.2 ps at u_tile_6/hold2195/A, hold 46.8 ps at u_tile_6/jword_q[127]$_DFF_P_/D
    rst_n     17.5 ps at u_tile_5/input133/A, hold 59.3 ps at u_tile_5/...select_pipe[0][3]$_SDFF_PN0_/D

The tree stage put ``u_tile_6``'s clock pin 36.8 ps after its goal, on the trunk net nearest
its goal within reach, so its registers run late against the spine registers that feed it. The
check was seen to fail once before, on run ``top-eco-1``'s databases, where ``ucode`` read
13.6 ps. The next step is a finer tap for the tiles, a trimming buffer on each tile's clock
pin, so that every tile lands within a few ps of its goal.
