Run dual-release-1: make dual-signoff from a clean clone
========================================================

``make dual-signoff`` ran in a clean clone of commit 5f35c8c with an empty build folder, on the
15-core build machine, from 23:00 UTC, beside ``make signoff`` of the one-lane block (run
``rebuild-5``) and a CI run. Its log gives the thread counts: flows on 8 threads (tile and
top), the tile's sign-off on 4 beside the top's flow, the top's sign-off on 8, flat timing on
2 x 4, the view check on 3 x 4. It did not run through in one go:

1. Part 1 (5f35c8c): the tile's Vt return stopped, because the detailed route had left one
   scan-enable driver of lane 1 over its slew limit (46 pins at 323 to 360 ps at SS, limit
   320 ps) and the stage refuses any overloaded driver. Commit 633edcd leaves such drivers to the
   tile's ECO stage, which now repairs slew and load on the extracted wires (derivative only).
2. Part 2 (``git pull`` to 633edcd in the same clone, ``make dual-signoff`` again, 23:54 UTC):
   the tile's stages from the Vt return on and every later stage. Every file that the stages
   before the Vt return read is equal at both commits. The top's sign-off found one DRC marker
   and passed every other check; the run was stopped in the own checks.
3. Part 3 (commit 173efa3, same clone): a third timing-ECO round for that marker, the top's
   final stage, views, sign-off, own checks, hand-off and view check.

So this is not one uninterrupted command: the wall times of the parts are given below, and
the release commit holds all three commits' scripts.

tile_dual
---------

Floorplan (``flow/tile/floorplan.tcl`` with ``TILE_FINAL_GROWTH`` = 5.6)::

    Tile cells 5642.3 um2: synthesized 5280.8, scan +505.7, buffers -217.0, ports +19.5, taps +53.4
    Tile die 126.792 x 84.510 um (1.5003 : 1), core 124.632 x 82.350 um, utilization 54.97% placed, 58.05% final

The die is 10,715 um2 (goal 10,900), 0.8 um wider and 0.5 um taller than in run
``tile_dual-final-1``.

Clock tree (the project's tree, ``flow/tile/clock_tree.tcl``)::

    Clock tree: 2337 free registers on 129 leaves and 32 branches, 97 gates, 8 trunks
    Clock tree balance: target 205.8 ps, 190.2 to 228.0 ps, 0 of 473 resized

Closure rounds, by class of violation:

=====================  =========================================  ==========================================
stage                  violations                                 fix and the cause it removes
=====================  =========================================  ==========================================
after the tree         684 hold endpoints at the 18 ps margin     1,087 hold buffers; the tree's skew
                                                                  between neighbouring lanes
global route           50 setup endpoints, 547 hold endpoints     2 buffers removed, 12 cells resized, 873
                                                                  hold buffers; the global route's wires
detailed route         2,991, 114, 4, 0 after iterations          router
Vt return              12,193 LVT and SLVT cells                  10,361 to RVT with setup kept at 18.9 ps;
                                                                  one scan-enable driver over its slew limit
                                                                  left to the ECO
ECO on the filled      46 scan-enable pins at 323 to 360 ps of    5 buffers (``load_slew``, ``wire``), 9
route                  slew at SS (limit 320)                     nets routed again, 0 violations; the
                                                                  detailed route lengthened that net
=====================  =========================================  ==========================================

Global route, no overflow::

    M2    166584    95969    57.61%
    M3    246320   124221    50.43%
    M4    275641   106092    38.49%
    M5    234490    56011    23.89%
    M6    172600    31872    18.47%
    total          414165    37.80%, wire length 320,097 um

Sign-off with ``--record`` (``make dual-signoff-tile``, 4 jobs)::

    SIGNOFF PASS tile_dual: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38649 die_area_um2=10715 core_area_um2=10263 cell_area_um2=5988.4
      wire_length_um=2.4632e+05 power_mw=7.2374 period_ns=1.25 setup_slack_ns=0.018847 hold_slack_ns=0.007994

Five worst setup paths at SS, all inside the lanes' arithmetic: +18.8 ps (front end
``fraction_s2[0]`` to ``result[28]``, lane 0), +19.4 ps (``mul_a_q[27]`` to the multiplier's
``rows_s1[0][24]``), +27.1 and +28.2 ps (``acc_pipe[4][0]`` to ``u_to_fixed/integer_s1``, lane 1),
+29.9 ps (adder ``shift_s1[0]`` to ``raw_sum_s2[19]``). Worst hold at FF +8.0 ps
(``jword_q[6]`` to ``staging_vz[6]``), in both modes.

=========================================  ===========================  ===========================
figure                                     ``tile_dual-final-1``         this run
=========================================  ===========================  ===========================
setup WNS at SS, both modes                +15.2 ps                      +18.8 ps
hold WNS at FF, both modes                 +6.3 ps                       +8.0 ps
die                                        125.982 x 83.970 um           126.792 x 84.510 um
                                           (10,579 um2)                  (10,715 um2, goal 10,900)
utilization with taps (own check)          59.18%                        58.69%
Vt shares                                  3.89% SLVT, 95.27% RVT        3.42% SLVT, 95.40% RVT
mean clock arrival SS / TT / FF            267.8 / 202.3 / 163.9 ps     278.7 / 211.0 / 170.9 ps
port-register skew SS / TT / FF            28.5 / 23.1 / 20.6 ps        39.4 / 31.5 / 27.2 ps (limit 62.5)
clock slew at TT (limit 60 ps)             58.7 ps                       47.8 ps
worst data slew at SS (limit 320 ps)       -                             283.2 ps
static IR drop VDD / VSS (limit 0.75%)     0.22% / 0.22%                 0.15% / 0.20%
power at SS on the workload                7.22 mW                       7.24 mW (plan about 7.5)
=========================================  ===========================  ===========================

The one-lane tile's clock figures, for comparison: 213.2 / 155.9 / 123.0 ps of mean arrival.
``signoff run signoff/tile_dual.toml --release`` on this database at commit 633edcd passed
(record ``release-1.3``).

forcepipe_dual
--------------

Built on the routed tile's views (``make tile_dual-views``, one corner a session), which give
the tile an insertion delay of 261.3 ps at SS and 167.8 ps at FF.

Placement (``forcepipe_place.txt``)::

    die 543.240 x 271.620 um, core 542.808 x 271.620 um
    macros 17, standard cells 33051 (taps left out), flops 6624 of which 6612 scan
    worst setup slack at SS: 97.4 ps
    worst hold slack at FF (before the clock tree): -7.0 ps

The worst placed paths are port paths (``host_valid`` to ``host_ready_q`` +97.4 ps,
``u_clk_reset_sync`` to ``res_valid`` +144.7 ps, ``res_ready`` into ``res_data`` +167 ps), so
placed timing is 7.8% of the period to the good and no floorplan or RTL change was needed. The
placed picture is ``forcepipe_dual-place.png`` (``make forcepipe_dual-place-picture``).

Clock tree: the tiles' clock buffers stand at their taps (``CLOCK_TILE_BUFFER_AT_TAP``, reach
250 um). The tiles' clock pins came within -7.1 to +18.6 ps of their goals at FF (u_tile_1
+18.6, u_tile_5 +9.6, the others within 7.1 ps), where run ``forcepipe_dual-layout-1`` left
u_tile_2 78 ps and u_tile_3 and u_tile_7 49 ps late. The SRAMs hang on the register tree's
trunk nets. After the tree, 1 setup endpoint was repaired by resizing and 649 hold endpoints
took 1,306 hold buffers; global routing found no setup miss and took 39 more hold buffers for
38 endpoints. Global route, no overflow::

    M2  12.98%   M3  14.40%   M4  9.36%   M5  12.01%   M6  18.19%   M7  1.77%
    total 907,839 of 7,454,923, wire length 592,933 um

Detailed route: 13,436, 1,820, 1,106, 20, 7, 7 and 0 violations after its iterations.

Timing ECO rounds (``flow/forcepipe/eco.tcl`` with the derivative's settings), by class:

=========  =====================================================  ===========================================
round      violations found                                       fix and the cause it removes
=========  =====================================================  ===========================================
1          hold -6.8 ps at FF on the extraction; 1,077 tile       1,547 HB4xp67 stages in three passes (the
           control pins under 30 ps after their tile's mean       spine's registers clock before the tiles'
           (earliest -61.5 ps, ``u_tile_1/rst_n``); 10 outputs    own insertion), 10 output buffers beside
           driven from 40 to 90 um; tile scan inputs at +23.4 ps  their pins, hold repaired to +10.1 ps;
           (at least 20 ps, no stage)                             2,473 nets routed again, 32 router
                                                                  violations left
2          26 tile control pins under 30 ps (earliest +20.7 ps)   26 HB4xp67 stages; 57 nets routed again;
                                                                  the whole-die route cleared round 1's 32
                                                                  violations: 0 left
3          sign-off's DRC: one V1.S.2 marker (corner-to-corner    the nets of the cells under the marker
           spacing of two V1 cuts) at (522.24, 124.57) um         routed again (``make forcepipe_dual-eco-3``)
=========  =====================================================  ===========================================

With the port budgets counted from the extracted tree's mean (``ECO_PORT_SDC``), round 1 read
hold at -6.8 ps as routed, where run ``forcepipe_dual-layout-1``'s ECO had read +10 ps on the
stale register and sign-off then found +2.4 ps.

Sign-off after round 2 (``make dual-signoff-forcepipe``, 8 jobs, part 2)::

    FAIL  drc          3 of 4 items passed, 1970 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (522.24, 124.57)
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    SIGNOFF FAIL forcepipe_dual (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, record

Every other check passed in that run: setup +31.8 ps at SS, hold +10.1 ps at FF in both modes
(``u_result_port`` scan path), ``clk`` port-register skew 23.8 / 17.0 / 13.5 ps at SS / TT / FF,
clock slew 43.3 ps at TT, worst data slew 307.0 ps at SS, IR 0.90% on VDD and 1.34% on VSS,
126.7 mW at SS (121.5 mW in the macros), die 147,555 um2, levels (``tile_dual`` PASS), goals
and both lane faults.

Round 3 (``make forcepipe_dual-eco-3``, part 3) routed 10 nets again, those of the clock gate
``u_result_port/g_entry[7].u_gate/u_icg`` under the marker, among them the clock trunk net
``clktrunk_clk_1_1_1_1_0_net``, with 0 router violations. The final stage, the views and the
top's sign-off followed (10 jobs)::

    FAIL  drc          3 of 4 items passed, 1746 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (522.24, 124.57)
    SIGNOFF FAIL forcepipe_dual (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, record

The marker stands where it stood: the router put the same V1 on the trunk net's access to the
clock gate's CLK pin (at 522.225, 124.551 um). Routing the net again does not move it; moving
the clock gate by a site or changing its size, so that the pin's access point moves, is the next
fix, and was not run. Every other check passed on the final database:

=========================================  ===========================  ===========================
figure                                     ``forcepipe_dual-layout-1``   this run (after round 3)
=========================================  ===========================  ===========================
setup WNS at SS, both modes                +55.1 ps                      +35.3 ps (``host_valid`` to
                                                                         ``host_ready_q``)
hold WNS at FF, both modes                 +2.4 ps                       +8.9 ps (a result-port
                                                                         scan path)
tile clock pins from their goals at FF     up to +78 ps                  -7.1 to +18.6 ps
mean ``clk`` arrival SS / TT / FF          676.6 / - / 431.1 ps          595.5 / 460.4 / 376.1 ps
port-register skew of ``clk`` SS/TT/FF     13.8 / 14.5 / 14.8 ps         23.7 / 16.9 / 13.5 ps
clock slew at TT (limit 60 ps)             51.9 ps                       43.3 ps
worst slew at SS (limit 320 ps)            317.1 ps                      307.0 ps
IR drop VDD / VSS (limit 2.25%)            0.91% / 1.45%                 0.90% / 1.34%
power at SS on the workload                126.8 mW                      126.7 mW: tiles 57.9 (8 x 7.24,
                                                                         each by its own run), SRAMs
                                                                         63.6, the top's own logic 5.3
die                                        539.46 x 269.73 um            543.24 x 271.62 um
                                                                         (147,555 um2, goal 150,000)
HB4xp67 stages on tile control inputs      869                           1,573
DRC                                        pass (sampled windows)        1 marker, V1.S.2 (open)
=========================================  ===========================  ===========================

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote, from a run that
failed its DRC.

Own checks, hand-off and views
------------------------------

After the final sign-off (part 3, from 03:21 UTC, 60 minutes with the views beside the sign-off):

- ``make dual-own-checks``: 11 of 11 pass. xcheck 6 of 6 on the two-lane RTL; scan shift 18 of
  18 chains (the top's eight through four tiles each, by connectivity); Vt shares 3.42% SLVT and
  95.40% RVT on the tile, 19.33% and 68.37% on the top; layout figures 7 of 7 with
  ``tile_dual`` at 58.7% with taps (6,024 of 10,263 um2) and channels of 11.88 um; flat timing
  4 of 4 (below); IR 6 of 6 with the levels summed to 1.05% on VDD and 1.54% on VSS; port paths
  0 on both levels; the floorplan checks on both final databases; design review D2 3 of 3.
- Flat timing, both netlists and every tile copy's extraction::

      mode   corner  setup (ps)   hold (ps)  verdict
      func   SS            18.8        27.5  PASS
      func   FF           295.6         8.0  PASS
      shift  SS          1093.1        27.5  PASS
      shift  FF          3098.9         8.0  PASS
      tile control inputs: ucode 30.4 ps, jword 27.6 ps, rst_n 44.7 ps after the tile's mean

  Between tile and top, hold at FF is +13.8 ps (``scan_in[9]`` into ``u_tile_4``) and setup at
  SS +38.0 ps (``u_tile_1``'s ``psum[41]`` into ``u_reduction_1``).
- ``make dual-handoff``: 34 files in ``build/handoff-dual``.
- ``make dual-check-views``: 15 of 17. Every view reads with the kit's libraries alone, the
  tile's arcs are within 5 ps at SS, TT and FF, and the top's at TT and FF, but at SS
  ``res_ready`` is off by -5.3 ps (hold, fall) and +5.4 ps (setup, fall) and ``scan_in[11]`` by
  +5.0 ps (setup, fall). The damaged late view is caught, and that check fails too because it
  also sees ``res_ready``; the damaged early view is caught. On the databases of run
  ``forcepipe_dual-layout-1`` the same check had passed 17 of 17. Open.

Wall time: part 1 from 23:00 to 23:54 UTC, part 2 from 23:54 to 03:02 UTC (stopped in the
own checks), part 3 from 03:02 to 04:22 UTC, about 5 h 20 min in all beside the one-lane
rebuild, a CI run and a route stage of the one-lane tile.

Not run: ``signoff run --release`` on ``forcepipe_dual`` to its end, and a fourth ECO round that
would move the clock gate under the marker.
