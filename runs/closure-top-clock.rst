Top: clock tree spread by group
===============================

The top's registers took their clock between 581 and 707 ps at SS (360 to 456 ps at FF), and the
port-register skew was 86.9 ps (runs ``top-route-2`` and ``top-eco-1``). The tree sized every
level towards the mean of its entries, but sizing runs out at both ends: the middle level of
gates and branch buffers ended 95 ps apart (464 to 559 ps, the mean of SS and FF), the late
entries at the largest size and the early ones at the smallest::

    Clock tree clk middle balance: target 506.1 ps, 464.7 to 558.9 ps, 0 of 288 resized
    Clock tree clk leaves balance: target 506.1 ps, 464.4 to 559.9 ps, 3 of 713 resized

Not all of this spread is planned. The planned skews are the SRAM clocks, 60 ps ahead of their
input registers for the SRAMs' hold (R13), and the tile pins, which lead the registers around
them by the tile's insertion delay (R12). The spine's and the ports' own registers should all
arrive together.

Fix
---

``flow/forcepipe/clock_tree.tcl`` now aims the middle level at the 90th percentile of its
entries instead of their mean, and gives every entry that stays more than half a stage early at
its smallest size a delay buffer (``BUFx4f``, about 20 ps, ``CLOCK_DELAY_STEP``) at its input,
one stage a pass, before sizing evens out the rest. The leaves then do the same. The late end
is left as it is, since the largest sizes are already in place there. The tree stage's report
(``forcepipe_cts.txt``) now lists the port registers and the spine registers that feed the
tiles' control inputs as groups of their own.

Result
------

Run ``rebuild-1``, after the SRAM and tile taps and the tree stage's repair::

    Clock tree clk middle delay: 176 stages added before entries earlier than 509.7 ps
    Clock tree clk leaves delay: 15 stages added before entries earlier than 509.7 ps
    slow  clk , free 1333 at 621.1 to 693.9, mean 643.3, gated 4408 at 621.7 to 710.1, mean 640.0, tile registers 595.3 to 682.0, port 340 at 621.6 to 688.5, tile feed 784 at 621.1 to 710.1
    fast  clk , free 1333 at 382.3 to 449.5, mean 400.0, gated 4408 at 379.4 to 452.0, mean 398.4, tile registers 378.2 to 430.1, port 340 at 386.2 to 445.8, tile feed 784 at 382.3 to 452.0

=====================================  ============================  ============================
group, clk                             ``top-route-2``, SS / FF       ``rebuild-1``, SS / FF
=====================================  ============================  ============================
spine registers, free                  581.1 to 706.9 / 359.9 to     621.1 to 693.9 / 382.3 to
                                       455.8 ps                      449.5 ps
spine registers, gated                 569.5 to 708.6 / 350.6 to     621.7 to 710.1 / 379.4 to
                                       450.2 ps                      452.0 ps
port registers (host\_, res\_)         not listed                    621.6 to 688.5 / 386.2 to
                                                                     445.8 ps
spine registers feeding the tiles      not listed                    621.1 to 710.1 / 382.3 to
                                                                     452.0 ps
tile registers (pin + view delay)      600.8 to 665.0 / 382.6 to     595.3 to 682.0 / 378.2 to
                                       427.9 ps                      430.1 ps
SRAM clock pins against their goal     -27.5 to +15.7 ps at FF       +1.6 to +38.5 ps at FF
tile clock pins against their goal     +2.3 to +19.7 ps at FF        -9.2 to +36.8 ps at FF
=====================================  ============================  ============================

The spread of the spine registers fell from 126 to 73 ps at SS among the free ones and from 139
to 88 ps among the gated ones. What remains is the late end: about a tenth of the gates and
branch buffers drive long or heavy nets and stay late at their largest size, and the delay
stages lift the rest only up to them. The planned skews stay as they were: every SRAM pin is
ahead of its input registers, by 22 to 58 ps at FF instead of 60, and every tile's pin within
37 ps of its goal. The tile taps are the coarsest part: a tile pin hangs on an existing trunk
net up to 120 um away, so it lands on the trunk level nearest its goal, and ``u_tile_6`` came
36.8 ps late. The flat timing of the finished top measures what this leaves at the tiles'
control inputs.
