Third rebuild of both levels from a clean checkout
==================================================

Run ``rebuild-3``: ``make signoff`` on a clean clone of commit 09cd2ef with an empty build
folder, started at 11:13 UTC. The tile's flow and the top's flow ran on 8 threads each, the
tile's sign-off with ``-j 4`` beside the top's flow and the top's sign-off with ``-j 13``; then
the own checks ran. Both levels end in **SIGNOFF PASS** with ``--record``, and every own check
passes, so the command ends without a failure::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS forcepipe: 30 passed; not applicable: frozen, antenna, faults, record
    make signoff: end 2026-12-21T15:14:17Z, 240 minutes
    make signoff: every step passed

``record`` reads N/A because ``--record`` writes the figures to ``runs/signoff.csv`` rather than
comparing them. The file committed with this record is the one this run wrote.

Beside the build, CI ran on 6 threads for its first 18 minutes, and the tile's ``--release`` run
(``-j 3``) from 12:35 to 13:10, so the stage times below are a little longer than an idle
machine gives.

==================================  ============  ==========
stage                               threads       minutes
==================================  ============  ==========
tile, synthesis to GDS and views    8             51
tile, sign-off (beside the top)     4             21
top, synthesis to placement         8             15
top, clock tree                     8             26
top, global route                   8             16
top, detailed route and fill        8             41
top, timing ECO                     8             30
top, fill, report, GDS and views    8             10
top, sign-off                       13            29
own checks                          2 x 4         23
==================================  ============  ==========

What changed against run ``rebuild-2`` (commit 0e3ab6d), record ``closure-tile-clock``, third
attempt:

- The tile's fast Liberty view times its outputs by their earliest paths, and its view session
  writes the tile's mean insertion delay per corner.
- The top's timing ECO buffers the eleven outputs driven from more than 40 um away, keeps every
  tile control input at least 30 ps after the tile's mean clock arrival, and repairs setup and
  hold on the extraction before any placement estimate.
- The top's views are written in two sessions a corner, the port slews taken under a BUFx2.

The tile is bit for bit the tile of ``rebuild-2``: its sign-off figures, its Vt shares and its
layout figures are equal. The top is equal to ``rebuild-2`` up to its detailed route.

Top, step by step (flow's estimates until the ECO, sign-off's figures after it):

==================================  ================================================
step                                result
==================================  ================================================
placement                           32,946 cells placed (taps left out), +71.9 ps
clock tree                          tiles -10.8 to +12.7 ps from their goals at FF;
                                    +5.9 ps setup, -51.7 ps hold before repair,
                                    -0.1 ps and +9.7 ps after
global route                        no overflow
detailed route                      0 violations after 8 iterations
timing ECO                          routed: +28.6 ps setup, -10.4 ps hold;
                                    11 outputs buffered; 16 tile control pins
                                    buffered in round 1 (earliest 20.7 ps), none
                                    short in round 2 (earliest 30.4 ps);
                                    158 hold buffers; repaired +28.6 / +10.1 ps;
                                    376 nets routed again, 0 violations after 6
                                    iterations
sign-off, setup at SS               +42.3 ps (``host_valid`` to ``host_ready_q``)
sign-off, hold at FF                +9.6 ps, both modes
                                    (``east_flags[3]`` to ``g_entry[17]``, scan input)
port-register skew, clk             42.3 ps at SS, 47.1 ps at FF (limit 62.5)
clock slew                          34.6 ps at TT (limit 60)
slew and load                       0 pins over; worst 302.3 ps (limit 320)
static IR drop                      VDD 0.90%, VSS 1.36% (each at most 2.25%),
                                    both at the microcode SRAM
DRC, LVS, routing                   pass (DRC on 194 of 968 windows)
Vt shares                           20.39% SLVT, 67.80% RVT
power at SS on the workload         99.9 mW, 93.7 mW of it in the macros
                                    (tiles 30.1 mW, SRAMs 63.6 mW)
outline                             434.70 x 217.35 um (94,482 um2)
==================================  ================================================

Own checks on the same databases: xcheck 6 of 6, scan shift 18 of 18 chains (the top's eight
through the tiles by connectivity), Vt shares 4 of 4, layout figures 13 of 13 (tile 58.9% with
taps, channels 11.83 um), IR per level and summed 6 of 6 (VDD 1.01%, VSS 1.46%), and flat
timing 4 of 4, with both netlists and every tile copy's parasitics::

    mode   corner  setup (ps)   hold (ps)  verdict
    func   SS            17.2        29.0  PASS
    func   FF           308.2         9.6  PASS
    shift  SS          2273.5        29.0  PASS
    shift  FF          3769.8         9.6  PASS

    hold at FF, between tile and top:  14.8  u_tile_6/psum[22]$_SDFF_PP0_/QN  ->  u_reduction_2/value_out[22]$_DFF_P_/D
    ucode     27.6 ps at u_tile_2/hold2063/A, hold 56.5 ps
    jword     40.4 ps at u_tile_0/hold1786/A, hold 69.2 ps
    rst_n     70.0 ps at u_tile_5/input133/A, hold 108.4 ps

Against ``rebuild-2``, the worst hold between tile and top at FF rises from -1.0 to +14.8 ps,
and the earliest ``ucode`` from 18.3 to 27.6 ps after the tile's mean clock arrival (budget 25
ps). Flat timing's worst hold, +9.6 ps inside the top, equals sign-off's.

Not checked in this run: sign-off's DRC ran on 194 of the top's 968 windows and 36 of the
tile's 70. The hand-off views and their check are in record ``handoff-rebuild-3``.
