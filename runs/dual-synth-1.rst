Synthesis of the dual-lane derivative
=====================================

Run ``dual-synth-1``: the first synthesis of both levels of the derivative from its patched copy
(``make dual-source``), each by its one-lane level's flow and settings (hierarchical Yosys, an
empty adder map, ``-noabc``, RVT first, the slow corner), at commits e3cbac2 and a701c72. The tile
was synthesized by ``make tile_dual-synth`` in run ``tile_dual-place-1`` and the top by ``make
forcepipe_dual-synth`` in run ``forcepipe_dual-floorplan-1``. The counts are Yosys's
``synth_stat.txt`` with the macros left out.

==========================  =====================  =======================  ========================
level                       one-lane block         derivative               reference
==========================  =====================  =======================  ========================
tile cells                  20,514 (``tile``)      38,649 (``tile_dual``)   38,649 at two lanes,
                                                                            run ``tile-synth-lanes``
tile cell area              2,820.0 um2            5,280.8 um2              5,281 um2
tile flops                  3,939                  6,937
top cells of its own        32,765 (patched RTL)   32,802                   planned 16,000
top cell area of its own    4,323.8 um2            4,316.8 um2
all levels, eight tiles     196,877 cells          341,994 cells            planned about 240,000
==========================  =====================  =======================  ========================

The two-lane tile synthesizes to exactly the cells and area of run ``tile-synth-lanes``, so the
wrapper adds nothing and the RTL patch changes nothing inside the tile. Its 6,937 flops are 941
at the tile level and 2,998 in each lane, 225 fewer than the 7,162 of the derivative's plan, and
the outline follows the synthesized figure (Specification, section Tile outline).

The derivative's top has 37 cells more than the one-lane top and 7 um2 less. Only two modules
differ: the AHB slave (+52 cells, ``ID`` with its lane field) and the sequencer (-15 cells,
credits for 17 result words). The top's own logic stays about twice the plan's 16,000, as in the
one-lane block (README, Known weaknesses). The derivative's limits set ``cells = 32000``; sign-off's
``size`` check counts 30,316 logic cells without buffers and ties and passes against its ceiling.

Not run: the derivative's clock trees, routing and sign-off beyond ``--early``, which are later
work. The counts after placement, repair and the tree are therefore not known yet.
