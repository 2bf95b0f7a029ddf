Top placement with the one-lane tile
====================================

Run ``top-place-1``: ``make top-place`` (flow variant ``base``, 4 threads, about 22 minutes) on
commit 4f645af, with the tile's views written from its placed database (run ``tile-place-1``)
by ``flow/forcepipe/tile_abstract.sh``. The figures are estimates, because the tile's views are
from placement and the SRAMs have typical views only.

The die is 430.38 x 215.19 um (2 : 1). The spine runs from 61.02 to 154.17 um (93.15 um tall),
the channels between tiles are 11.99 um, and the one-lane tile, 61.02 um tall, leaves a west
section of 28.30 um for the sequencer, the AHB slave and the microcode SRAM (design review R7).
The top's own logic is 32,494 standard cells with 6,604 flops, of which 6,594 are scan flops in
three clk chains of 1,913 and one hclk chain of 855. The other ten are the synchronizer flops. Of
the M7 tracks, 2,253 of 6,725 (33.5%) are blocked for the chip's buses.

Timing at SS with ideal clocks and placement parasitics:

===========================================  ==========
worst setup slack                            +76.8 ps
total negative slack                         0
worst hold slack at FF, before the tree      -7.3 ps
===========================================  ==========

The ten worst paths all start at ``res_ready`` and end in the result port's read pointer and
output register (``u_result_port/read_pointer[1]`` at +76.8 ps, ``res_data[*]`` at +95 to +98 ps).
``report_place.tcl`` found no ``check_setup`` finding, no supply pin off its net and no break in
the grid. ``signoff run --early`` was run on this database.

The synthesized top has 32,981 cells against the specification's estimate of 16,000. The
reduction (about 6,000 cells), the result FIFO (4,700) and the staging and pass-queue registers
(3,900) are the largest parts. The count is within the size check's ceiling of 48,000.

``scripts/vt_share.py`` on ``3_place.odb`` counted 24.33% SLVT, 11.62% LVT and 64.05% RVT of
the 32,494 standard cells (5,798 taps and 17 macros left out).
