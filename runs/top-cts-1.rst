Top clock tree and global route, first attempts
===============================================

Run ``top-cts-1``: the top from its placement through clock tree synthesis, repair and global
routing (``make top-cts top-grt``, 4 threads), with the tile's views taken from the tile's stock
trial tree because the tile's own tree was not routed yet. TritonCTS builds the tree with BUFx12
buffers and clock wires at M5 resistance; the SRAMs are held off the macro tree and hung on taps
after it (design review R13); the tiles stay on the macro tree, balanced by their Liberty latency
(R12).

Second tree, on the first placement::

    CTS-0011  Clock net "clk" for macros has 49 sinks.
    CTS-0011  Clock net "clk_regs" for registers has 1335 sinks.
    [INFO RSZ-0032] Inserted 4337 hold buffers.

Repair closed setup (+2.4 ps) and hold (+7.5 ps at FF), with the j-buffer inputs at +7.5 ps and
the tile inputs at +13.8 ps. Most of the 4,337 hold buffers went on scan inputs: the chains were
stitched by location before the tree, and neighbours sit on branches up to 120 ps apart at FF.

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile_0/clk (tile).

Every tile pin stood 24 nm off the top's M5 tracks, because the column pitch of 103.518 um is
30 nm off a multiple of the 48 nm M5 pitch. The tiles now stand on a grid of 0.432 um, the least
common multiple of the site width and the M5 pitch: the column pitch is 103.248 um, the channels
11.718 um and the west section 28.944 um. Floorplan and placement were run again.

Third tree, on the new placement:

===================================================  ===========================
clk register arrival at SS                           725.7 to 898.5 ps, mean 787.1
clk register arrival at FF                           410.1 to 527.4 ps, mean 441.7
tile clock pins at SS / FF                           393.9 to 461.9 / 241.1 to 308.4 ps
SRAM lead at FF (pin ahead of its first register)    48 to 63 ps (12 ps at ``u_jbuf_0``)
hold at SRAM and tile inputs after repair            +10.1 and +11.8 ps
worst setup at SS after repair                       +13.5 ps
worst hold at FF after repair                        -82.6 ps
===================================================  ===========================

Global routing reached no overflow after seven extra iterations (M2 16%, M3 20%, M4 12%, M5 16%,
M6 21%, M7 2.3%, 573 mm of wire), and the repair after it found 1,804 hold endpoints at up to
-145.1 ps. The cause is the clock gates: the wrapper's ICGx1 drives its subtree through 8.8 fF
with 59 ps of slew while a neighbouring gate drives 1.4 fF, so gated branches of the result FIFO
differ by over 100 ps, and the chains join flops of both. The tree step's own long-wire repair
also put SLVT buffers on the clock root. The next tree sizes the gates up before the tree, keeps
LVT and SLVT buffers out of it and orders the chains by clock branch, as the tile's own tree does
(run ``tile-cts-1``).
