Tile placement, first one-lane run
==================================

Run ``tile-place-1``: ``make tile-place`` (flow variant ``base``, 8 threads) on commit 1d1038d,
from RTL through global placement, then ``scripts/check_floorplan.py`` and
``signoff run signoff/tile.toml --early`` on ``3_3_place_gp.odb``.

The tile is 91.53 x 61.02 um (1.5 : 1) with a core of 89.37 x 58.86 um. It holds 19,930 cells
and 766 taps, among them 3,939 scan flops (``SDFHx1``) in four chains of 984 or 985 flops and 52
clock gates. Utilization is 58.68%. All 268 signal pins are on M5 along the north edge.

Timing at SS with ideal clocks, 40 ps uncertainty and 5% derates:

===========================================  ==========
worst setup slack                            +186 ps
worst register-to-register setup slack       +257.5 ps
total negative slack                         0
worst hold slack at FF                       +1.0 ps
===========================================  ==========

The worst endpoints are ports (``psum`` to ``scan_out[3]``), then ``scan_en`` to the register
file's scan enables. The worst internal path runs from the lane's front-end operand register
through the 64-bit subtractor to the front end's first stage. Vt shares on the placed database are
69.9% RVT, 8.1% LVT and 22.0% SLVT.

``check_floorplan.py`` passed all 17 items. It failed, as it must, on a copy with ``psum[5]``
moved to the east edge on M4 (2 failures) and on settings with ``MAX_ROUTING_LAYER = M7``. The
early sign-off passed every group once the scan ports had budgets in ``signoff/tile.toml``.

A trial of the later stages (not a result) built a clock tree with 157 to 416 ps of latency and
240 ps of skew, because the register-file rows behind clock gates were clocked late, and added
2,922 hold buffers. The tree is the next work.
