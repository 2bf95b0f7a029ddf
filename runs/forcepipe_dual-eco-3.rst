Run forcepipe_dual-eco-3: the clock gate under the DRC marker moved
===================================================================

Run ``dual-release-1`` left ``forcepipe_dual`` with one DRC marker, V1.S.2 (corner-to-corner
spacing of two V1 cuts) at (522.24, 124.57) um. It sits where the clock trunk net
``clktrunk_clk_1_1_1_1_0_net`` reaches the CLK pin of ``u_result_port/g_entry[7].u_gate/u_icg``
(an ICGx8DC at 519.912, 124.470 um, flipped). Routing that gate's ten nets again had put the same
via back, because the router takes the pin's access point from the cell's place, and the
detailed router's own rules do not hold this corner spacing.

The fix moves the clock gate, so that its pin's access point changes. ``flow/forcepipe/eco.tcl``
takes ``ECO_CELL_MOVES`` (cell and target in um). The cell is unlocked, set at the target, and the
legaliser takes it to the nearest gap while every other routed cell stays locked. Its nets are then
routed again with the round's other changed nets. The nearest gap of 2.6 um or more lay 17 rows
up, at (520.884, 129.060) um, where the rows run the other way. The gate drives four leaf buffers
whose middle is (521.6, 124.1) um, so its output net grows by about 5 um.

Commit d58b161 makes this the third round (``make forcepipe_dual-eco-3``) and adds it to
``make dual-signoff``. The round ran in run ``dual-release-1``'s clone, pulled forward to that
change, from the second round's routed database (``5_5_eco_start.odb``, which that run's third
round had started from), on 8 threads.

Round 3, from ``forcepipe_eco.txt``::

    routed: worst setup 31.8 ps at SS, worst hold 10.1 ps at FF
    tile control inputs, round 1: earliest 24.9 ps after the tile's mean at fast (u_tile_7/jword[35]), 3 pins under 30 ps
    tile control inputs, round 2: earliest 30.1 ps after the tile's mean at fast (u_tile_3/jword[99]), 0 pins under 30 ps
    moved u_result_port/g_entry\[7\].u_gate/u_icg from (519.912, 124.470) to (520.884, 129.060) um, R0
    10 nets routed again
    detailed route after the ECO: 0 violations

=========  =====================================================  ===========================================
round      violations found                                       fix and the cause it removes
=========  =====================================================  ===========================================
3          sign-off's DRC: one V1.S.2 marker at (522.24,          clock gate moved 4.6 um, so that its CLK
           124.57) um; 3 tile control pins under 30 ps after      pin's access point moved; its 4 nets and
           their tile's mean at FF (earliest +24.9 ps)            the 3 new stages' nets routed again;
                                                                  3 HB4xp67 stages
=========  =====================================================  ===========================================

The final stage took 4 min 38 s. Sign-off (``make dual-signoff-forcepipe``, 8 jobs, 29 minutes,
the views beside it)::

    PASS  lvs          7 of 7 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1595 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 150 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS forcepipe_dual: 31 passed; not applicable: frozen, antenna, record

The deck's sampled windows covered the old place and the new one: 1,677 markers of the rules that
stock blocks break too (M1.S.2, LIG.S.4-5 and others, not judged) lie between x = 515 and 528 um
and y = 118 and 135 um, and no judged marker.

=========================================  ===========================  ===========================
figure                                     run ``dual-release-1``       this run
=========================================  ===========================  ===========================
DRC                                        1 marker, V1.S.2             0
setup WNS at SS, both modes                +35.3 ps                     +32.0 ps (``host_valid`` to
                                                                        ``host_ready_q``)
hold WNS at FF, both modes                 +8.9 ps                      +9.7 ps (``g_entry[15]`` to
                                                                        ``g_entry[23]``, scan path)
mean ``clk`` arrival SS / TT / FF          595.5 / 460.4 / 376.1 ps     595.6 / 460.4 / 376.1 ps
port-register skew of ``clk`` SS/TT/FF     23.7 / 16.9 / 13.5 ps        23.9 / 17.1 / 13.6 ps
clock slew at TT (limit 60 ps)             43.3 ps                      43.3 ps
worst slew at SS (limit 320 ps)            307.0 ps                     307.0 ps
IR drop VDD / VSS (limit 2.25%)            0.90% / 1.34%                0.90% / 1.34%
power at SS on the workload                126.7 mW                     126.7 mW
die                                        147,555 um2                  147,555 um2
=========================================  ===========================  ===========================

The worst setup path is the port budget of ``host_valid``, counted from the port registers' mean
arrival. The round routed a clock trunk net again, so that register's clock and the mean can
move; the 3.3 ps loss was not traced further.

Own checks and views
--------------------

``make dual-own-checks`` on the new database, with the tile's final database of run
``dual-release-1``: 11 of 11 pass. Flat timing 4 of 4: setup +18.8 ps at SS, hold +8.0 ps at FF
(inside the tiles, ``jword_q[6]`` to ``staging_vz[6]``); IR summed with the tile 1.05% on VDD and
1.54% on VSS; D2 3 of 3.

``make dual-handoff`` and ``make dual-check-views`` with the view scripts of commit d58b161: 15
of 17, as in run ``dual-release-1``. At SS ``res_ready`` was off by -5.3 ps (hold, fall) and
+5.4 ps (setup, fall) and ``scan_in[11]`` by +5.0 ps (setup, fall).

The views' own extraction equals sign-off's SPEF on these nets, so the extraction is not the cause.
The model's input arcs are written with a fixed slew at each port, the slew that BUFx2 gives
there, and the boundary session then adds BUFx2's delay into the extracted net. That delay was
read at the net's loads. ``res_ready`` runs 3.5 kohm and 13.8 fF to its port buffer, and without
the driving cell the timer degrades the fixed slew once more along that wire:

==========================  ========================  ====================  ====================
``res_ready`` at SS         slew at the port buffer   arrival at the loads  slack, fall, setup
==========================  ========================  ====================  ====================
no driving cell             183.8 / 154.5 ps          1245.9 ps             +109.34 ps
BUFx2                       141.7 / 117.8 ps          1276.9 ps             +83.69 ps
difference                                            +31.0 ps              -25.6 ps
==========================  ========================  ====================  ====================

The 5.4 ps left between 31.0 and 25.6 ps is the slower edge's extra delay in the port buffer,
which only the slack carries. Commit c78227c reads BUFx2's delay from each input's slack
(``VIEW_DRIVE_BY_SLACK``, set only by ``make forcepipe_dual-views``). The views written again on
the same database, the hand-off collected again, and the check::

    PASS forcepipe_dual port arcs at SS: 1246 setup, hold, clock-to-output and early output arcs within 5 ps of the netlist
      worst forcepipe_dual hold: host_data[106] fall at SS, +0.0 ps
      worst forcepipe_dual setup: host_data[55] fall at SS, +0.0 ps
    PASS damaged late view (res_data[5] clock-to-output x 1.1 at SS): caught, res_data[5] clock-to-output (rise) off by +80.5 ps
    PASS damaged early view (res_data[5] early output x 0.9 at FF): caught, res_data[5] early output (rise) off by -46.3 ps
    17 passed, 0 failed

The output arcs are unchanged (``res_data[6]`` -3.0 ps at SS). The one-lane top's views do not set
the variable and are written as before; a run of the changed scripts without it wrote SS views
equal to the old scripts' byte for byte. The 4.9 ps that the one-lane top's ``scan_in[8]`` to
``[11]`` showed in run ``views-1.1`` was put down to the two extractions, and is likely the same
cost; the one-lane views were not written again.

The CI script passed on a clean clone of commit d58b161 in 21 min 27 s.

Not run here: ``make dual-signoff`` from a clean clone of the release commit.

``forcepipe_dual-final.png`` in this folder is now this run's final GDS (``make
forcepipe_dual-final``), M4 to M7 with the tiles merged in; at that scale it looks as run
``dual-release-1``'s did.
