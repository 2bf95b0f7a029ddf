Two-lane tile from RTL to GDS, first whole sign-off run
=======================================================

Run ``tile_dual-final-1``: the two-lane tile of the derivative from the patched copy to GDS on an
empty build folder (``make tile_dual-final``, 8 threads, 48 minutes), with the tile's own flow and
scripts and ``TILE_MASTER=tile_dual``, at commit 4e49aa2 with the stage targets of commit
56340b6. Its first sign-off run passed every check but ``record``, with +4.3 ps of hold at FF,
below the 5 ps that the tile must keep for flat timing at the top. A hold ECO on the filled route
(``flow/tile/eco.tcl``, ``make tile_dual-eco``) took the tile to +6.3 ps, and the second sign-off
run, with ``--record``, ended in SIGNOFF PASS::

    SIGNOFF PASS tile_dual: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38649 die_area_um2=10579 core_area_um2=10130 cell_area_um2=5959.1 wire_length_um=2.4418e+05
      power_mw=7.2177 period_ns=1.25 setup_slack_ns=0.015244 hold_slack_ns=0.006311 timed_endpoints=35112

Stages
------

The placement equals run ``tile_dual-place-1``. The own clock tree balanced to 204.6 ps at
placement and the flow's repair with its 18 ps hold margin followed::

    Clock tree: 2337 free registers on 131 leaves and 33 branches, 97 gates, 8 trunks
    Clock tree balance: target 204.6 ps, 192.7 to 227.5 ps, 0 of 463 resized

Cell area went from 5,724 um² after placement to 5,874 um² after the tree and 5,994 um² after
the repair at global route, most of it hold buffers. Global routing ended without overflow:

=====  =========  ========  ========
layer  resource   demand    usage
=====  =========  ========  ========
M2     164,264    95,582    58.2%
M3     243,759    123,938   50.8%
M4     272,440    105,562   38.8%
M5     230,427    55,092    23.9%
M6     170,064    30,809    18.1%
=====  =========  ========  ========

Detailed routing reached 0 violations. The Vt return then moved 10,288 of the 12,155 LVT and
SLVT cells back to RVT in seven rounds, and held the worst setup slack at 15.2 ps::

    Vt return: 12155 LVT and SLVT cells, worst setup slack 142.2 ps, worst hold slack 4.3 ps
    Vt return: worst setup slack 15.2 ps, worst hold slack 4.3 ps, flavours after R 37635 L 329 SL 1538

Hold ECO
--------

The flow repairs hold at global route with an 18 ps margin, but after routing the skew between
two clock leaves of lane 0's adder was 42 ps, and ``both_zero_s2`` to ``both_zero_s3`` came out at
+4.3 ps (sign-off and the flow's own extraction agree to the tenth of a picosecond). The ECO
extracts the filled route in a session of its own, repairs hold at FF to a 6 ps margin with setup
protected, legalises only the new cells, routes their nets again and fills. It took six
attempts (logs ``tile_dual-eco`` to ``tile_dual-eco-6``):

=======  ======  ================================================  =====================================
attempt  margin  result                                            change for the next
=======  ======  ================================================  =====================================
1        10 ps   4 hold buffers; the router stopped with DRT-1231   route again the net of a pin without
                 on a flop's scan enable that the ECO had not       access point
                 touched
2        10 ps   routed, but 5 M2 violations beside two new         route the nets of leftover violations
                 buffers in lane 0's adder rows after 64            again
                 iterations
3        10 ps   6 violations; only the new nets were routed        one site of padding for new cells
                 again, because the script read the report's
                 escaped names as a Tcl list
4        10 ps   still 6 after the first round; stopped by hand     read the names as plain words
5        10 ps   6 violations with the neighbours' nets routed      three sites of padding, 6 ps margin
                 again twice
6        6 ps    2 hold buffers; 0 violations after the retry       none
                 for DRT-1231
=======  ======  ================================================  =====================================

The margin fell from 10 to 6 ps because the ECO's extraction reads exactly sign-off's hold
(4.3 ps on both), so 6 ps is the 5 ps requirement with a picosecond to spare; only two endpoints
lay below it. The tile's nine Liberty views after the ECO differ from those before it in the area
line alone (5,958.020 to 5,958.165 um²); the LEF and the clock files are equal byte for byte.

Sign-off figures
----------------

=========================================  ===========================  ===========================
figure                                     one-lane tile (rebuild-3)     ``tile_dual``, this run
=========================================  ===========================  ===========================
setup WNS at SS, both modes                +17.2 ps                      +15.2 ps in ``func``
hold WNS at FF, both modes                 +15.2 ps                      +6.3 ps
die                                        93.15 x 62.10 um              125.982 x 83.970 um
                                                                         (10,579 um², goal 10,900)
utilization, sign-off (taps in)            58.9%                         59.18%
cells in the final database                20,856                        39,504 (taps and fill out)
Vt shares                                  1.49% SLVT, 98.25% RVT        3.89% SLVT, 95.27% RVT
mean clock arrival SS / TT / FF            213.2 / 155.9 / 123.0 ps      267.8 / 202.3 / 163.9 ps
port-register skew SS / TT / FF            9.5 / - / 6.5 ps              28.5 / 23.1 / 20.6 ps
clock slew at TT (limit 60 ps)             48.0 ps                       58.7 ps
static IR drop VDD / VSS (limit 0.75%)     0.11% / 0.09%                 0.22% / 0.22% (1.4 mV)
power at SS on the workload                3.78 mW                       7.22 mW (plan about 7.5)
slew, capacitance, fanout                  pass                          pass, worst slew 303.2 ps
                                                                         of 320 at SS
DRC, LVS                                   pass                          pass (DRC on 36 of 117
                                                                         windows)
=========================================  ===========================  ===========================

The larger tile has a longer tree: eight trunks reach further, so the mean arrival is 40 to 55 ps
later than the one-lane tile's at each corner and the clock slew at TT comes within 1.3 ps of its
limit.

Open
----

- Utilization: the final database fills 59.18% of the core with the tap cells and 58.83% without
  them (5,959 of 10,130 um²). The project's layout-figures check, which counts taps, judges 58%
  within one point and fails on 59.2%. The outline allowed 4% growth from the cells that placement
  starts with, and this tile grew 5.6%, as the one-lane tile did in run ``tile-final-1`` before
  its control-input budget removed most of its hold buffers. A growth of 5.6% for ``tile_dual``
  would give about 58.2% with taps and a die of about 10,750 um², inside the 10,900 um² goal; that
  rebuild and the top's with it were not run.
- The clock slew of 58.7 ps at TT leaves 1.3 ps to the limit.
- The DRC deck ran on 36 of the die's 117 windows, as sign-off samples them. The 29,045 markers in
  14 rules that stock blocks also break are not judged and were not examined.
