Tile synthesis at one and two lanes
===================================

Run ``tile-synth-lanes``: the tile's first synthesis in the project flow (``make tile-synth``,
flow variant ``base``), repeated with ``VERILOG_TOP_PARAMS='LANES 1'`` as variant ``lanes1``.
The specification sets ``LANES`` to the value whose count comes nearest the planned 28,000 cells.

=====================  ===============  ===============
RTL                    LANES = 2        LANES = 1
=====================  ===============  ===============
first synthesis        45,270 cells     23,367 cells
                       5,779 um2        3,027 um2
after the first fixes  38,649 cells     20,514 cells
                       5,281 um2        2,820 um2
=====================  ===============  ===============

The counts come from Yosys's ``synth_stat.txt`` (``Chip area for top module``), with the
hierarchical ORFS script, an empty adder map and ``-noabc``. Both sets give one lane: 20,514 is
7,486 cells from 28,000 and 38,649 is 10,649 away. The block therefore ships with eight lanes,
one i-particle per pass and 8 interactions per 48 cycles.

The two-lane tile is 1.4 times the plan's estimate mainly because of flops (7,162 against 6,200 planned)
and the speed-mapped FP32 units, which alone take about 7,100 cells a lane.
