Top clock tree built by the project
===================================

Run ``top-cts-2``: the top from a fresh synthesis through its own clock trees, repair and global
routing (``make top-synth top-floorplan top-place top-cts top-grt FORCEPIPE_CORES=4``, the clock
tree stage finished by hand as described under "What is open"). The tile's
views came from the tile's global placement (``3_3_place_gp.odb`` of the tile's current flow,
written by ``flow/forcepipe/tile_abstract.sh`` with ``TILE_STAGE=3_3_place_gp``). That tile has no
clock tree yet, so its views put the whole clock net on the clock pin (812 fF) and give clock tree
paths of 0 to 181 ps at FF and 0 to 379 ps at SS. Every figure at the tile's pins is therefore an
estimate that the routed tile's views will change, and the figures inside the spine are the ones
that judge the tree.

Cause
-----

In run ``top-cts-1`` the stock builder left the registers 117 ps apart at FF, and after global
routing 1,804 endpoints missed hold by up to 145 ps. Three things caused it. The result FIFO's
clock gates are ``ICGx1`` cells and each entry's 65 flops spread over up to 180 um, so one gate
drove 8.8 fF and its neighbour 1.4 fF. The scan chains were stitched by location
before the tree and joined flops of different branches. The builder's long-wire repair put SLVT
buffers on the root.

Fix
---

``flow/forcepipe/clock_tree.tcl`` builds both trees itself, as the tile's own tree does, and the
stock builder is given only the two port nets, which then drive one root buffer each:

* Every register is the same number of stages from its pin: leaf buffer (at most 24 sinks within
  40 um), then a branch buffer or its clock gate, then a trunk.
* A gate whose leaves spread further than 8 leaves within 60 um is copied, with the same enable and
  test enable, one copy for each group. The 41 clk gates became 243, and the 24 hclk gates 26.
  Every gate is sized with the buffers, from ``ICGx2`` to ``ICGx8DC``.
* Above the gates and branches an H-tree halves the area of the loads down to boxes of at most
  110 um, and in each box a median tree leaves at most 12 loads to a trunk, with as many levels in
  every box as the fullest one needs.
* The trunks, then the gates and branch buffers, then the leaves are sized one step at a time
  towards the mean arrival. Every clock cell is RVT (1,372 cells, none LVT or SLVT).
* After the tree the top's chains 0 to 3 are stitched again in leaf order
  (``flow/common/scan_reorder.tcl``); 5,058 scan inputs moved. No synchroniser flop is a scan flop,
  so no chain can start or end on one.
* ``post_cts.tcl`` hangs each macro's clock pin on a tap of its own registers' ungated clock paths
  through a buffer beside the pin. An SRAM's pin aims 60 ps ahead of its earliest input register at
  FF (design review R13). A tile's pin aims ahead of the mean of the registers that it talks to by
  the midpoint of the clock tree paths in its Liberty view (R12). A tap must lie within 60 um of the
  pin. Without that limit the placed tile's 812 fF sent all eight tiles to the root, whose extra
  load delayed the whole tree by 400 ps.

Antenna repair is left out after global and detailed routing (``SKIP_ANTENNA_REPAIR`` and
``SKIP_ANTENNA_REPAIR_POST_DRT``). ASAP7's technology LEF has no antenna rules, so the repair can
add no diode and every ``check_antennas`` finds nothing, while one check took 16 minutes at the top.
The detailed-route stage still runs its own final check once.

Results
-------

The tree step reports::

    Clock tree clk: 1333 free registers on 99 leaves and 31 branches, 41 gates and 202 copies, 206 trunk buffers in 8 levels
    Clock tree hclk: 135 free registers on 8 leaves and 3 branches, 24 gates and 2 copies, 7 trunk buffers in 3 levels
    Clock tree clk: 5741 registers at 606.2 to 701.9 ps at SS (late), 330.0 to 382.7 ps at FF (early)

and after the macros join the tree and repair (``forcepipe_cts.txt``)::

    fakeram_256x128  worst hold slack at its inputs 29.753838 ps, 0 inputs below 0
    fakeram_256x64   worst hold slack at its inputs 10.007300 ps, 0 inputs below 0
    tile             worst hold slack at its inputs 2.231715 ps, 0 inputs below 0
    fast  clk , free 1333 at 375.7 to 427.5, mean 398.9, gated 4408 at 349.7 to 428.9, mean 400.0
    fast  hclk, free 135 at 132.5 to 141.7, mean 135.3, gated 748 at 131.9 to 142.8, mean 136.6
    worst setup slack -126.0 ps at SS, worst hold slack 2.2 ps at FF

Global routing reached no overflow after three extra iterations (M2 14.5%, M3 19.9%, M4 10.7%,
M5 15.9%, M6 22.7%, M7 2.8%, 563 mm of wire). Pin access alone took 1,125 s of the stage's 43
minutes, and the repair after routing 967 s::

    [INFO RSZ-0046] Found 729 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1480 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.

Every failing setup path starts at a tile's output and ends in the reduction, for example
``u_tile_2`` to ``u_reduction_2/value_out[66]`` at -126.0 ps after the tree. The placed tile's
812 fF clock pin makes its buffer slow, so the tile pins arrive 146 to 316 ps after their goal at
FF even from the earliest tap within reach, and the view adds up to 379 ps of clock tree path at
SS. Inside the spine, with the tiles' pins left out, the worst setup path at global route is
``res_ready`` to ``u_result_port/res_data[14]`` at +23.3 ps and the worst hold path is a scan input
of the result FIFO at +10.0 ps.

============================================  ======================  ======================
figure                                        ``top-cts-1``           ``top-cts-2``
============================================  ======================  ======================
clk registers at SS, min to max (mean)        725.7 to 898.5 (787.1)  568.3 to 680.5 (639.3)
clk registers at FF, min to max (mean)        410.1 to 527.4 (441.7)  349.7 to 428.9 (399.7)
gated and free clk registers, mean at FF      not measured            400.0 and 398.9
hclk registers at FF                          not measured            131.9 to 142.8
clock cells other than RVT                    SLVT on the root        0 of 1,372
hold buffers after the tree                   4,337                   4,520
worst hold at FF after the tree               -82.6 ps                +2.2 ps
worst setup at SS after the tree              +13.5 ps                -126.0 ps (tile outputs)
SRAM inputs, worst hold at FF after the tree  +10.1 ps                +10.0 ps
hold buffers after global route               not reached             1,480
worst hold at FF at global route              -145.1 ps               +3.1 ps
worst setup at SS at global route, TNS        not reached             -175.2 ps, -9,890 ps
the same inside the spine                     not reached             +23.3 ps, 0
global-route overflow                         0                       0
============================================  ======================  ======================

The register arrivals are from the placement estimate after the tree, with clock wires at M5
resistance. The endpoints of the hold buffers at global route are tile inputs (487), scan inputs
(284), flop data inputs (257) and the scan-in port buffers and the chains of buffers before them
(316).

What is open
------------

The CTS figures above are from the tree database (``4_1_tree.odb``, written by the stage) with
the final ``post_cts.tcl`` run on it by hand, because the stage's first run sent the tiles to the
root as described above. ``make top-cts`` has not been run once from start to end with the
final scripts. The stage takes about 25 minutes, about ten of them in the tree's balance passes
and the chain ordering, and five in finding each macro's registers.

The tree is not yet as even as the tile's. The clk registers spread over 79 ps at FF (the tile's
own tree: 19 ps), and the top of the tree is slow: the root at the west pin reaches the centre of
the spine 75 ps later at SS, and the median trees in the crowded east box (result FIFO) leave its
trunks about 45 ps behind the sparse boxes even at their largest size. A tree with repeaters on
its top wires and a box split by the number of loads as well as by area is the next step. Of the
1,350 endpoints that end a chain of hold buffers at global route, 487 are tile inputs, which the
routed tile's views will change. Most of the others lie where neighbours on a chain or a data
path change leaf, and the scan-in ports take their share, because their minimum input delay is
0 ps from the mean arrival.

The tile boundary (design review R12) cannot be judged with these views. The routed tile's views,
with its own tree, put a single buffer input on the clock pin, and the tap choice will then meet
its goal as the SRAMs' do. Their pins came 16 to 46 ps later than the goal, a lead of 14 to 44 ps
instead of 60, and no SRAM input needed a hold buffer before repair. Detailed routing was not run.
Its own pin access should take about as long as global routing's (19 minutes), and its final
``check_antennas`` still runs once.
