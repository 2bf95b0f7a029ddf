Two-lane tile through global placement, first run
=================================================

Run ``tile_dual-place-1``: the two-lane tile of the dual-lane derivative (``tile_dual``, the tile
at ``LANES`` = 2) from the derivative's patched copy through global placement, built by the tile's
own flow with ``TILE_MASTER=tile_dual`` (``make tile_dual-synth tile_dual-floorplan
tile_dual-place``, flow variant ``base``, 8 threads) on commit 9b3ab02 with the flow changes that
land with this record. We then ran ``make tile_dual-report``, ``make tile_dual-check-floorplan``,
``make tile_dual-early`` and ``make tile_dual-picture`` on ``3_3_place_gp.odb``. The derivative's
RTL patch is the one of commit 9b3ab02.

Synthesis gives 38,649 cells and 5,280.8 um² (``synth_stat.txt``, chip area of ``tile_dual``),
which are exactly the two-lane counts of run ``tile-synth-lanes``. The netlist holds 6,937 flops,
941 at the tile level and 2,998 in each lane, and 97 clock gates.

Outline
-------

The floorplan script sizes the tile from its synthesized cells and gives a die of
125.982 x 83.970 um (10,579 um², 1.5003 : 1) with a core of 123.822 x 81.810 um (303 rows)::

    Tile cells 5642.0 um2: synthesized 5280.8, scan +505.7, buffers -217.0, ports +19.5, taps +53.0
    Tile die 125.982 x 83.970 um (1.5003 : 1), core 123.822 x 81.810 um, utilization 55.70% placed, 57.92% final
    Tile pins: 268 on M5 at the north edge, about 0.437 um apart

The specification derives 126.36 x 84.24 um by the same steps (Specification, section Tile
outline). The difference lies in two inputs of that derivation, not in the flow. It counts 7,162
flops, while this run's netlist, with the cell count and area of run ``tile-synth-lanes``, has
6,937, as the one-lane tile's 3,939 predict (941 at the tile level and 2,998 a lane). It also
scales the buffers of synthesis with the area (204 um²) where the netlist has 217 um². With the
measured counts the cells to place come to 5,642 um² instead of 5,672, and the core needs one row
and seven sites less. Nothing in the flow was changed to reach the derived size.

=======================================  ==================  ==================
item                                     derived             tile_dual-place-1
=======================================  ==================  ==================
flops swapped for scan flops             7,162, +522 um²     6,937, +505.7 um²
buffers of synthesis removed             -204 um²            -217.0 um²
buffers on 267 ports, taps               +20, +53 um²        +19.5, +53.0 um²
cells to place                           5,672 um²           5,642.0 um²
core at 58% after the 4% growth          10,171 um²          10,116.7 um²
die                                      126.36 x 84.24 um   125.982 x 83.970 um
die area (goal at most 10,900 um²)       10,645 um²          10,579 um²
=======================================  ==================  ==================

The top's floorplan takes its column pitch and spine from the tile's size. By the rules of its
plan script this tile gives a pitch of 319 x 0.432 = 137.808 um (channels of 11.826 um), columns of
539.406 um and an outline of 539.46 x 269.73 um with a spine of 101.79 um and no west section,
where the derived tile gives 541.08 x 270.54 um and 102.06 um. These top figures are computed by
hand from the plan script's rules. The top's flow was not run on this tile here.

Placement
---------

The placed tile holds 37,349 cells of 5,688.2 um² (taps left out), among them 6,937 scan flops
(``SDFHx1``) in four chains of 1,734 or 1,735 flops and 97 clock gates, and 1,216 taps and end
caps of 35.5 um². They fill 56.50% of the core with the taps. Global placement's timing-driven
passes added 1,096 buffers (96.9 um²), which the outline leaves to its 4% growth, and the taps
came to 35.5 um² of the 53.0 um² that the outline allows for them. Whether the final database
comes to 58% within a point (Design review, D1) shows only after the later stages.

Timing at SS with ideal clocks, placement parasitics, the flow's SDC with the test controls free,
40 ps of setup uncertainty and 5% derates, from ``flow/tile/report_place.tcl``. The one-lane
column is the same script on the one-lane tile's global placement, rebuilt with the default
master into a scratch work home and equal to release 1.2's by SHA-256:

===========================================  ==============  ==============
figure                                       one lane        two lanes
===========================================  ==============  ==============
die                                          93.15 x 62.10   125.982 x 83.970
utilization with taps                        56.63%          56.50%
worst setup slack                            +157.9 ps       +116.0 ps
worst register-to-register setup slack       +273.3 ps       +220.6 ps
total negative slack                         0               0
worst hold slack at FF, before the tree      -1.5 ps         +0.1 ps
===========================================  ==============  ==============

The worst endpoints are again the chain ends and ``psum``, then ``scan_en`` to the lanes' scan
enables::

    116.0  u_tile/psum[61]$_SDFF_PP0_/QN  ->  scan_out[3]
    147.6  u_tile/psum[61]$_SDFF_PP0_/QN  ->  psum[61]
    186.9  u_tile/jword_q[98]$_DFF_P_/QN  ->  scan_out[2]
    188.1  scan_en  ->  u_tile/g_lane[0].g_present.u_lane/i_x[20]$_DFF_P_/SE

The worst path between registers is the front-end j-position, which now feeds both lanes'
subtractors. ``position_j[32]`` drives 13 inputs through one inverter (102 ps) on its way to lane
0's first front-end stage and arrives at 949.3 ps against 1,169.9 ps required. The control word
reaches the tile's edge registers with at least +482.9 ps (``ucode[55]`` to ``drain[1]``) and the
copies in both lanes with +487.9 ps (``ucode[10]`` to ``mul_a_source[0]``), and ``jword`` reaches
its edge register with +522.0 ps. Timing therefore asks for no copy of the tile's edge registers
per lane, and the RTL patch was left as it is. The two-lane tile starts with 41.9 ps less setup
slack than the one-lane tile, and 52.7 ps less between registers.

Checks and picture
------------------

``scripts/check_floorplan.py --level tile_dual`` passed all 17 items: the outline at 1.5003 : 1,
utilization 56.50% (58% within 2 points at placement, as for the one-lane tile), all 268 signal
pins on M5 at the north edge in the order ``ucode``, ``jword``, ``psum``, the routing layers
within M6, and 6,937 of 6,937 scan flops on the four ``clk`` chains. The ``tile_dual`` entry uses
only the checks of the ``tile`` entry. ``signoff run signoff/tile_dual.toml --early`` ended in
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed (35,112 timed
endpoints, 3 exceptions).

``tile_dual-place.png`` in this folder is the placed tile with its cells coloured by unit, lane 0
in the strong shades and lane 1 in the light ones, written by ``flow/tile/place_picture.py``. Each
lane keeps its units together, and the tile's edge registers and staging lie along the north
edge beside the pins.

Run times
---------

=========================  ==============  =====================================
step                       wall time       its stages
=========================  ==============  =====================================
synthesis                  3 min 14 s      Yosys 2 min 41 s
floorplan                  1 min 56 s      2_1 53 s, macro, tap and grid 53 s
global placement           4 min 54 s      3_3 4 min 7 s
placed report              59 s
early sign-off             1 min 31 s
=========================  ==============  =====================================

The tile takes about 10 minutes from RTL to global placement on 8 threads. The scratch rebuild
of the one-lane tile above took 8 min 28 s for the same stages, with other jobs on the machine.

Not run
-------

Resizing and detailed placement, the clock tree, routing, hold repair and the Vt return were not
run, nor a whole sign-off run. The ``[[retimed]]`` names of ``signoff/tile_dual.toml`` follow the
synthesized netlist's registers and are judged only once the equivalence checks run on a final
netlist. The slack above is with ideal clocks, so the clock gates' delay and the tree's skew are
not in it.
