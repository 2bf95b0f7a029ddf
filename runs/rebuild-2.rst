Second rebuild of both levels from a clean checkout
===================================================

Run ``rebuild-2``: ``make signoff`` on a clean clone of commit 0e3ab6d with an empty build
folder, started at 01:53 UTC. The tile's flow and the top's flow ran on 8 threads each, the
tile's sign-off with ``-j 4`` beside the top's flow and the top's sign-off with ``-j 13``; then
the own checks ran. Both levels end in **SIGNOFF PASS** with ``--record``:

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS forcepipe: 30 passed; not applicable: frozen, antenna, faults, record

(``record`` reads N/A because ``--record`` writes the figures to ``runs/signoff.csv`` rather than
comparing them; the file committed with this record is the one this run wrote.)

==================================  ============  ==========
stage                               threads       minutes
==================================  ============  ==========
tile, synthesis to GDS and views    8             65
tile, sign-off (beside the top)     4             about 30
top, synthesis to placement         8             19
top, clock tree                     8             35
top, global route                   8             21
top, detailed route and fill        8             45
top, timing ECO                     8             32
top, fill, report, GDS and views    8             13
top, sign-off                       13            41
own checks                          2 x 4         30
==================================  ============  ==========

What changed against run ``rebuild-1`` (commit f3351d1):

- The microcode SRAM stands on the M4 track grid (commit 1b26f74). The top's detailed route
  reported 13,181, 1,587, 1,161, 35, 3, 3 and 0 violations and ended clean after 7 of its 8
  iterations (44 minutes); ``rebuild-1`` had kept 10 to 25 violations at the SRAM's pins.
- ``test_mode`` is repaired with its case released after global placement; the route stops after
  8 iterations; the ECO routes again the nets that the router's report names.
- Each tile's clock pin is fitted by the timer (commit 0e3ab6d, record ``closure-tile-clock``).

The tile is bit for bit the tile of ``rebuild-1``: its sign-off figures, its Vt shares and its
layout picture are equal, so the build is repeatable from the committed files.

Top, step by step (flow's estimates until the ECO, sign-off's figures after it):

==================================  ================================================
step                                result
==================================  ================================================
placement                           36,097 cells placed, no failure
clock tree                          tiles -10.8 to +12.7 ps from their goals at FF;
                                    +5.9 ps setup, -51.7 ps hold before repair,
                                    -0.1 ps and +9.7 ps after
global route                        no overflow, +23.4 ps setup
detailed route                      0 violations after 7 iterations
timing ECO                          routed: +29.3 ps setup, -10.5 ps hold; repaired:
                                    +29.3 / +10.1 ps; 281 nets routed again,
                                    0 violations after 4 iterations
sign-off, setup at SS               +40.6 ps (``res_ready`` to ``res_data[12]``)
sign-off, hold at FF                +6.4 ps, both modes
                                    (``u_column_1/read_out`` to ``u_column_2``)
port-register skew, clk             45.1 ps at SS, 48.9 ps at FF (limit 62.5)
clock slew                          35.7 ps at TT (limit 60)
slew and load                       0 pins over; worst 306.9 ps (limit 320)
static IR drop                      VDD 0.90%, VSS 1.36% (each at most 2.25%),
                                    both at the microcode SRAM
DRC, LVS, routing                   pass (DRC on 194 of 968 windows)
Vt shares                           20.45% SLVT, 67.69% RVT
power at SS on the workload         99.9 mW, 93.7 mW of it in the SRAMs
outline                             434.70 x 217.35 um (94,482 um2)
==================================  ================================================

``make signoff`` logged 305 minutes from its start to the end of the own checks, and ended with
``make signoff: failed: own-checks``, because flat timing fails (below).

Own checks on the same databases: xcheck 6 of 6, scan shift 18 of 18 chains (the top's eight
through the tiles by connectivity), Vt shares 4 of 4, layout figures 13 of 13 (tile 58.9% with
taps, channels 11.83 um), IR per level and summed 6 of 6 (VDD 1.01%, VSS 1.46%). Flat timing,
with both netlists and every tile copy's parasitics::

    mode   corner  setup (ps)   hold (ps)  verdict
    func   SS            17.2        29.2  PASS
    func   FF           310.3        -1.0  FAIL negative slack, tile inputs ucode earlier than 25 ps
    shift  SS          2259.6        29.2  PASS
    shift  FF          3756.3        -1.0  FAIL negative slack, tile inputs ucode earlier than 25 ps

    hold, between tile and top:  -1.0  u_tile_6/psum[33]$_SDFF_PP0_/QN  ->  u_reduction_2/value_out[33]$_DFF_P_/D
    hold, inside the top:         0.7  res_ready  ->  u_result_port/res_data[61]$_DFFE_PP_/D
    ucode     18.3 ps at u_tile_4/hold1868/A, hold 46.0 ps at u_tile_4/...mul_a_source[0]$_DFF_P_/D
    jword     40.6 ps at u_tile_0/hold1786/A, hold 69.0 ps at u_tile_0/jword_q[1]$_DFF_P_/D
    rst_n     71.5 ps at u_tile_5/input133/A, hold 110.4 ps at u_tile_5/...select_pipe[0][3]$_SDFF_PN0_/D

The top's sign-off reads the tiles through their Liberty views and finds +6.4 ps of hold at
worst; flat timing finds -1.0 ps on a tile output into the reduction. The view gives each output
pin one clock-to-output table, from its latest path, so the tile's earliest ``psum`` bits look
later to the top than they are, and the flow's hold repair at the top, which also reads the
views, leaves the path short. The ``res_ready`` path lies inside the top; why flat timing reads
it 5.7 ps below sign-off has not been analysed. Neither is fixed in this run.
