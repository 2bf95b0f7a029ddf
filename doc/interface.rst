=====================================================
Interface of the Hermite gravity pipeline block
=====================================================

The top (module ``forcepipe``) has three partners. An AHB-Lite master on
``hclk`` loads the microcode, stages each pass and starts it. A host streams the
j-records of the started passes into the block on ``clk``, and a consumer takes
the 64-bit result words on ``clk``. The function behind the ports is described
in the Specification. This document gives what a testbench sees.

The dual-lane derivative (module ``forcepipe_dual``) has the same ports,
registers and protocol. Its tiles have two lanes, so a pass computes the
i-particles of ``I0`` and ``I1`` together and sends 17 result words instead of
nine. It reads a different ``ID`` and needs its own kernel image (section Lane
count and kernel image). Its pins stand on the same edges of a larger outline,
539.46 x 269.73 um for the top and 125.982 x 83.970 um for the tile, as derived
in the Specification, section Floorplan.

A pass looks like this from the ports:

1. After both resets, the master reads ``ID``, writes the kernel image built
   for that lane count through the ``UCODE`` window, once, while no pass is
   queued, and clears ``RESET_SEEN`` in ``STATUS``.
2. The master writes ``PROG``, ``COUNT``, ``EPS2``, ``SCALE`` and ``I0`` (and
   ``I1`` on the derivative) and then ``CTRL`` with ``START`` set. The transfer
   completes when the pass is queued.
3. ``host_ready`` can rise as soon as the clk domain has queued the pass,
   before the ``START`` transfer completes, and the host sends 3 x ``COUNT``
   words, the records of that pass in order.
4. The block sends 9 result words (17 on the derivative), the last with
   ``res_last`` set, and ``PASSES_DONE`` in ``STATUS`` counts up.

The next pass may be staged and started while one runs, and its records may
follow the previous pass's records without a gap.


Ports of the top
================

Budgets are the part of the cycle used outside the block, counted from the mean
clock arrival at the port registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The Specification, section
Port budgets of the top, derives what is left inside.

=================  ====  =====  =====  ====  ==============================
Port               Dir   Width  Clock  Edge  Budget outside
=================  ====  =====  =====  ====  ==============================
``clk``            in    1             west  period 1.25 ns
``hclk``           in    1             west  period 2.5 ns
``rst_n``          in    1      async  west  asynchronous, active low
``hresetn``        in    1      async  west  asynchronous, active low
``host_valid``     in    1      clk    west  560 ps
``host_data``      in    128    clk    west  560 ps
``host_ready``     out   1      clk    west  500 ps
``res_valid``      out   1      clk    east  500 ps
``res_last``       out   1      clk    east  500 ps
``res_data``       out   64     clk    east  500 ps
``res_ready``      in    1      clk    east  560 ps
``ahb_hsel``       in    1      hclk   west  1,000 ps
``ahb_haddr``      in    16     hclk   west  1,000 ps
``ahb_htrans``     in    2      hclk   west  1,000 ps
``ahb_hwrite``     in    1      hclk   west  1,000 ps
``ahb_hsize``      in    3      hclk   west  1,000 ps
``ahb_hwdata``     in    32     hclk   west  1,000 ps
``ahb_hready``     in    1      hclk   west  1,000 ps
``ahb_hreadyout``  out   1      hclk   west  1,000 ps
``ahb_hresp``      out   1      hclk   west  1,000 ps
``ahb_hrdata``     out   32     hclk   west  1,000 ps
``test_mode``      in    1      none   west  static, 0 in ``func``, 1 in ``shift``
``scan_en``        in    1      both   west  0 in ``func``, 4,000 ps in ``shift``
``scan_in``        in    12     both   west  4,000 ps in ``shift``
``scan_out``       out   12     both   east  4,000 ps in ``shift``
=================  ====  =====  =====  ====  ==============================

In ``func`` the bench ties ``test_mode`` and ``scan_en`` to 0 and leaves
``scan_in`` at 0. ``host_ready``, ``res_valid``, ``res_last``,
``ahb_hreadyout`` and ``ahb_hresp`` come from registers (gated low by
``rst_n`` where noted below) and never depend in the same cycle on an input of
their interface. ``ahb_hreadyout`` comes from its register through one
inverter and the output buffer, as ``ahb_hresp`` does, so it changes only at a
rising edge of hclk, during ``hresetn`` too (section Resets at the ports).

Chain 3 is on ``hclk`` and its ``scan_out[3]`` stands on the west edge. In
``func`` the scan ports keep 40% of the period outside. Scan chains 0 to 3 hold
the top's own flops. Chains 4 to 7 run through tiles
0, 1, 2 and 3 in that order (tile chain c on top chain 4 + c), and chains 8 to
11 through tiles 4, 5, 6 and 7.


Ports of the tile
=================

All tile pins are on the north edge of the tile, on M5. The upper row is placed
mirrored, so the pins of all tiles face the spine. Budgets count from the mean
clock arrival at the tile's registers, as derived in the Specification,
section Tile boundary. The derivative's tile (module ``tile_dual``) has the same
ports on the north edge of its larger outline.

==============  ====  =====  =====  =====================================
Port            Dir   Width  Clock  Budget outside, max at SS / min at FF
==============  ====  =====  =====  =====================================
``clk``         in    1             clock, from the top's tree
``rst_n``       in    1      clk    600 ps / 25 ps
``ucode``       in    64     clk    600 ps / 25 ps
``jword``       in    128    clk    600 ps / 25 ps
``psum``        out   64     clk    800 ps / -10 ps
``scan_en``     in    1      clk    4,800 ps in ``shift``
``test_mode``   in    1      none   static
``scan_in``     in    4      clk    4,800 ps in ``shift``
``scan_out``    out   4      clk    6,400 ps in ``shift``
==============  ====  =====  =====  =====================================

``rst_n`` is synchronous and active low, already synchronized and registered by
the top. ``ucode`` takes one control word per cycle, and ``jword`` carries the
record, i-record or parameter word that the same cycle's control word loads.
Their format and the cycle rules of the tile are in the Specification,
sections Control word and Timing inside the tile. A drain word at ``ucode`` in
cycle T puts its word on ``psum`` in cycle T + 3, from a register. In other
cycles ``psum`` carries no meaning. The tile drives ``scan_out`` low until its
chains are stitched after placement.

The tile's flag word (drained with ``drain`` = 3) has bit l x 8 + a set when
the sticky flag of accumulator a (0 to 6) of lane l is set. Its other bits are
0. After ``rst_n`` the tile has no operation in flight. A bench must not rely on
the value of the register file, the accumulators, the flags or the
nearest-neighbour word after ``rst_n``. The prologue of each pass clears the
accumulators, the flags and the nearest-neighbour word, and a kernel that the
assembler accepts writes every register that a counted update depends on
within the pass. The top sends only all-zero control words to the tiles for at
least eight clk cycles after their ``rst_n`` rises, because it refuses a
``START`` until software has cleared ``RESET_SEEN``.


Host stream
===========

A word moves on each rising edge of ``clk`` at which ``host_valid`` and
``host_ready`` are both high. The host may lower ``host_valid`` between any two
words, inside a record too, and it may change ``host_data`` while
``host_valid`` is low. The block needs nothing else, so a host that holds its
word until it is taken also works.

The host sends the records of each started pass in order, three words per
record, and the passes in the order of their ``START``. Exactly
3 x ``COUNT`` words belong to a pass. The host sends no padding and nothing
between passes. A pass with ``COUNT`` = 0 takes no words and still produces its
result words.

``host_ready`` is low in these cases, and the block takes no word then:

* no queued pass still lacks records, which includes the time before the
  first ``START`` and after the last queued pass has all its records,
* the record ring holds 84 rounds that are written and not yet released, or
  the input FIFO is full,
* ``rst_n`` is low, from the moment it falls,
* after ``rst_n`` has risen, until a new pass is queued.

j-records
---------

=====  ==========  =========  ===========================================
Word   Bits        Field      Format
=====  ==========  =========  ===========================================
0      [63:0]      x          signed fixed point, 32 fraction bits
0      [127:64]    y          signed fixed point, 32 fraction bits
1      [63:0]      z          signed fixed point, 32 fraction bits
1      [95:64]     vx         FP32
1      [127:96]    vy         FP32
2      [31:0]      vz         FP32
2      [63:32]     m          FP32 mass
2      [95:64]     index      unsigned, 32 bits
2      [126:96]               zero, ignored by the block
2      [127]       null       1 for a null record
=====  ==========  =========  ===========================================

Record r of a pass goes to tile r mod 8. A null record changes no accumulator,
flag or nearest neighbour, and neither does a record whose index equals the
i-index of a lane, in that lane. The other records are counted. The host may
send null records itself, and they count in ``COUNT``.

i-records and the parameter word
--------------------------------

The i-particle and the pass parameters come from the AHB staging registers, not
from the host. The sequencer puts the i-particle on the tiles' ``jword`` port
in the layout of a j-record, with ``m`` and ``null`` ignored. The block is
built with one lane (``LANES`` = 1), so only ``I0`` is used. ``I1`` reads and
writes like the other staging registers and holds the i-particle of lane 1 in
a two-lane build, which the shipped kernel never loads. On the derivative the
two-lane image loads ``I1`` into lane 1 of every tile.
``X_LO`` and ``X_HI`` form x, and likewise for y and z, ``VX`` to ``VZ`` are
the FP32 velocities and ``INDEX`` is the i-index. The parameter word holds ``EPS2`` in bits
[31:0] and ``SCALE`` [23:0] in bits [55:32], that is ``scale_acc`` [39:32],
``scale_jerk`` [47:40] and ``scale_pot`` [55:48], each a signed 8-bit scale.
Its other bits are 0.


Result port
===========

A word moves on each rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, ``res_valid``,
``res_last`` and ``res_data`` stay unchanged until the word is taken, unless
``rst_n`` falls. The consumer may hold ``res_ready`` low for as long as it
likes, and nothing is lost.

Each pass produces 8 x ``LANES`` + 1 words, 9 for the shipped block and 17
for the derivative, in the order of the passes' ``START``:

=====  ========================================  ==================  =========
Word   Content                                   Scale               Across
                                                                     tiles
=====  ========================================  ==================  =========
0      acceleration x                            ``scale_acc``       sum
1      acceleration y                            ``scale_acc``       sum
2      acceleration z                            ``scale_acc``       sum
3      jerk x                                    ``scale_jerk``      sum
4      jerk y                                    ``scale_jerk``      sum
5      jerk z                                    ``scale_jerk``      sum
6      sum of mj / r                             ``scale_pot``       sum
7      nearest neighbour                                             minimum
8      flag word, with ``res_last`` = 1                              OR
=====  ========================================  ==================  =========

``res_last`` is high only with the flag word. A two-lane build, the
derivative, sends the words of lane 1, in the order of words 0 to 7, before the
flag word, 17 words in all. Words 8 to 15 then belong to ``I1`` and word 16 is
the flag word.

A sum word is a 64-bit two's complement value w standing for w x 2^-s, where s
is its scale. It is the sum over the counted records of the converted products,
accumulated with saturation in each tile, added exactly across the tiles and
clamped to 64 bits at the east end. The potential is the negative of word 6.
The conversion and the operation sequence are in the Specification, sections
Number formats and The interaction.

The nearest-neighbour word holds the FP32 bits of r2 (before softening) in
[63:32] and the index in [31:0] of the counted record with the smallest r2,
the lower index on a tie. It is all ones when no record was counted.

==========  =====================================================================
Flag bits   Meaning
==========  =====================================================================
[6:0]       accumulator 0 to 6: the sticky flag was set in at least one tile
            (a clamped conversion, an infinite or NaN product, or a clamped
            accumulation)
[31:7]      0
[38:32]     accumulator 0 to 6: the sum across the tiles was clamped at the
            east end
[63:39]     0
==========  =====================================================================

The flags cover one pass only. A two-lane build uses bits [14:8] and [46:40]
for lane 1 in the same way.


AHB-Lite slave
==============

The slave decodes ``ahb_haddr[15:0]``. A transfer is taken in an address phase
with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. NONSEQ and SEQ
are treated alike, and IDLE and BUSY get a zero-wait OKAY. Only word accesses
are served (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0).

Registers on the hclk side (``ID``, ``CTRL`` without ``START``, the staging
registers) are served without the handshake. ``START`` and all accesses to
``STATUS`` or ``UCODE`` cross to the clk domain by a four-phase handshake, and
the slave holds ``ahb_hreadyout`` low until the clk domain has answered,
typically for six to eight hclk cycles. A bench must accept any number of wait
states. ``ahb_hrdata`` is defined only in the last cycle of a read with an OKAY
response.

An ERROR response takes two cycles, with ``ahb_hresp`` high in both and
``ahb_hreadyout`` low in the first. An access that gets ERROR changes nothing,
except one that ``rst_n`` cuts (section Where requests meet). The slave
answers ERROR to:

* a transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other
  than 0,
* an unmapped offset,
* ``START``, ``STATUS`` or ``UCODE`` while the clk domain is in reset or the
  hclk side has not yet seen its reset end,
* ``START`` while two passes are queued, the running one included,
* ``START`` while ``RESET_SEEN`` in ``STATUS`` is set,
* any ``UCODE`` access while a pass runs or is queued.

The clk domain decides a ``START`` in the clk cycle in which it takes the
request, from the queue and ``RESET_SEEN`` as they are in that cycle.

Register map
------------

Bits not listed read as 0 and ignore writes.

================  ==========  ======  =============  ==================================
Offset            Name        Access  Reset          Content
================  ==========  ======  =============  ==================================
0x000             ID          RO      0x4650_0100    identification and lane count,
                                                     writes ignored
0x004             CTRL        WO      none           [0] ``START``, reads as 0
0x008             STATUS      RW      0x0000_0008    see below, in the clk domain
0x00C             PROG        RW      0              [7:0] ``loop_start``,
                                                     [15:8] ``loop_end``,
                                                     [23:16] ``prog_end``,
                                                     [27:24] ``loop_extra``
0x010             COUNT       RW      0              [23:0] records in the pass
0x014             EPS2        RW      0              softening squared, FP32
0x018             SCALE       RW      0              [7:0] ``scale_acc``,
                                                     [15:8] ``scale_jerk``,
                                                     [23:16] ``scale_pot``
0x020 to 0x044    I0          RW      0              i-particle of lane 0
0x060 to 0x084    I1          RW      0              i-particle of lane 1,
                                                     unused with one lane
0x400 to 0xBFF    UCODE       RW      not reset      microcode, in the clk domain
================  ==========  ======  =============  ==================================

``ID`` tells the two blocks apart. Its reset value is its only value.

=======  ==========================  ==============  ==============
Bits     ID field                    One-lane block  Derivative
=======  ==========================  ==============  ==============
[31:4]   block identification        0x4650_010      0x4650_010
[3:0]    lanes per tile minus one    0               1
[31:0]   whole register              0x4650_0100     0x4650_0101
=======  ==========================  ==============  ==============

``PROG`` to ``I1`` are the staging registers. ``hresetn`` clears them and
``rst_n`` leaves them alone. ``START`` copies them into the pass queue, and the
``PROG`` value of a kernel comes with its microcode image from the assembler.
Writing ``CTRL`` with bit 0 clear does nothing.

``I0`` and ``I1`` have the same layout, at offsets from 0x020 and from 0x060:

======  =======  ===============================
Offset  Name     Content
======  =======  ===============================
+0x00   X_LO     x [31:0]
+0x04   X_HI     x [63:32]
+0x08   Y_LO     y [31:0]
+0x0C   Y_HI     y [63:32]
+0x10   Z_LO     z [31:0]
+0x14   Z_HI     z [63:32]
+0x18   VX       vx, FP32
+0x1C   VY       vy, FP32
+0x20   VZ       vz, FP32
+0x24   INDEX    i-index of the lane
======  =======  ===============================

========  ============  ======  =====  ====================================================
Bits      STATUS field  Access  Reset  Meaning
========  ============  ======  =====  ====================================================
[0]       BUSY          RO      0      a pass is running, waiting for records included
[2:1]     QUEUED        RO      0      passes in the queue, the running one included
[3]       RESET_SEEN    W1C     1      set by every reset of the clk domain, cleared by
                                       writing 1
[15:8]    FIFO_LEVEL    RO      0      result words not yet taken, the one at the result
                                       port included, 0 to 32
[31:16]   PASSES_DONE   RO      0      passes completed, modulo 2^16
========  ============  ======  =====  ====================================================

``BUSY`` falls in the clk cycle after the sequencer has issued the last word of
a pass's program, and it rises again one cycle later when another pass is
queued. The finished pass leaves the queue four clk cycles after ``BUSY`` fell,
once its last word has left the fetch pipeline. In that cycle ``QUEUED`` drops,
``PASSES_DONE`` counts the pass and its entry is free for the next ``START``. The
last result words may still be on the way to the FIFO, so a bench collects
results from the result port and not by polling ``STATUS``.

``RESET_SEEN`` tells software that queued passes and streamed records were
lost. While it is set, every ``START`` gets ERROR and queues nothing, because the
host may still be sending records of a pass that the reset dropped, and the
block would take them as records of the new pass. Software must therefore
restart its stream source at record 0 of the next pass before it clears
``RESET_SEEN`` (by writing 1 to bit 3 of ``STATUS``). The power-on reset sets the
bit too, so software clears it once before the first ``START``.

Microcode word a (0 to 255) has its bits [31:0] at 0x400 + 8a and its bits
[63:32] at 0x404 + 8a. A write of the low half is held in the slave. A write of
the high half writes the high half and the held low half into word a, so
software writes the low half first. The held value is the last accepted
low-half write, whatever its address, and it is not reset. A read of either
half reads the SRAM word and returns that half. Any ``UCODE`` access, a
low-half write too, is decided in the clk domain and gets ERROR under the
conditions above.


Lane count and kernel image
===========================

Software must load the kernel image built for the block's lane count, which it
reads in ``ID[3:0]`` (lanes minus one). The assembler writes each image with
its ``PROG`` value, and both are committed in ``microcode/``.

======================  ================================  ================================
Item                    One-lane block                    Derivative
======================  ================================  ================================
top and tile modules    ``forcepipe``, ``tile``           ``forcepipe_dual``, ``tile_dual``
``ID``                  0x4650_0100                       0x4650_0101
image                   ``kernel.hex``                    ``kernel_dual.hex``
``PROG``                0x0243_3405 (``kernel.prog``)     0x024E_3708 (``kernel_dual.prog``)
i-particles a pass      ``I0``                            ``I0`` and ``I1``
result words a pass     9                                 17
flag bits in use        [6:0], [38:32]                    [6:0], [14:8], [38:32], [46:40]
======================  ================================  ================================

Both images have the same loop body and ``loop_extra`` of 2. The two-lane image
adds three i-loads to the prologue (``loop_start`` 8 instead of 5) and eight
drains to the epilogue (``prog_end`` 78 instead of 67).

The block does not check the image. The sequencer reserves FIFO room for its
own lane count but drains what the image asks for. A two-lane image on the
one-lane block sends 17 words a pass, of which words 8 to 14 are 0 and word
15, lane 1's nearest-neighbour word, is all ones. With ``res_ready`` held low,
a second such pass overruns the result FIFO and a word is lost (Design review,
D5). A one-lane image on the derivative sends 9 words. Lane 1 then computes
with the i-particle that it held before, bits [14:8] of the flag word come
from that lane, and its sums are never sent. A guard would change the released
block's RTL, so this stays a known weakness of both blocks.


Resets at the ports
===================

Each reset must stay low for at least four hclk cycles (10 ns) while both
clocks run. Section Resets of the Specification gives the effect inside.

==================  ================================  ==============================
Port                While the reset is low            After the reset
==================  ================================  ==============================
``host_ready``      ``rst_n``: low from the moment    low until a pass is queued
                    it falls
``res_valid``       ``rst_n``: low from the moment    low until a pass has results
                    it falls
``res_last``        ``rst_n``: low from the first     high only with a flag word
                    clk edge after the fall (the
                    second if the fall meets the
                    first)
``ahb_hreadyout``   ``hresetn``: high from the first  as for any transfer
                    hclk edge, with the bus idle
``ahb_hresp``       ``hresetn``: low (OKAY)           as for any transfer
==================  ================================  ==============================

The testbench checks that ``host_ready`` and ``res_valid`` are low whenever
``rst_n`` is asserted, in every scenario. Scenarios ``reset_clk`` and
``reset_ahb`` apply each reset in mid-traffic and at its minimum length, and
``ahb_first_cycle_after_reset`` and ``ahb_first_edge_after_release`` check
``ahb_hreadyout`` and the wait states after ``hresetn``.

A second bench, the reset sweep, cuts a running pass with ``rst_n`` after each
clk edge from the one that takes the pass's first host word to eight edges after
the one that takes its last result word, so a reset meets every event of the
pass: its host words, real and null rounds, epilogue, pass end and result drain.
Around each cut it checks ``host_ready``, ``res_valid`` and ``res_last`` as the
table above gives them. After each cut it checks that STATUS reads 0x0000_0008
and runs the same pass whole, checking that it takes all its records and gives
the model's result words.

During ``hresetn`` the master must keep the bus idle, as AHB-Lite requires, and
the slave ignores it. ``ahb_hreadyout`` comes from an hclk register, so it
changes only at a rising edge of hclk, never with ``hresetn`` alone. The slave's
reset asserts as soon as ``hresetn`` falls, and ``ahb_hreadyout`` is high from
the first hclk edge after the fall, or from the second if the fall meets the
first, whatever state the slave powered up in. Until that edge it keeps the
value it had, which is low if the reset came during a wait state.

The slave learns that ``hresetn`` has risen from the first flop of its reset
synchronizer. While ``hresetn`` is low, each hclk edge drops what the slave
held. An address phase offered then, which AHB-Lite forbids, still gets
``ahb_hreadyout`` low for one cycle and is dropped. With the bus idle,
``ahb_hreadyout`` stays high through the whole reset.

Below, E1 is the first rising hclk edge at which ``hresetn`` is high, and E2,
E3 and E4 are the edges after it. The slave's own reset ends at E2. An address
phase sampled at E1 or E2 with ``ahb_hready`` high is kept. ``ahb_hreadyout``
is low in the cycles after it until the reset has ended, and the transfer is
served from E3 as usual. A phase at E1 therefore gets two wait states
(``ahb_hreadyout`` low at E2 and E3) and a phase at E2 gets one (low at E3),
and a transfer to a register on the hclk side completes at E4 in both cases.
This holds whether ``ahb_hready`` comes from this slave or from another slave
or the interconnect. If ``ahb_hready`` is low at E1 and E2, the address phase
is taken at a later edge as any other transfer.

If a request was crossing to the clk domain when ``hresetn`` fell, the slave
stays in reset after E2 until that request is finished (section Where requests
meet) and holds a transfer offered meanwhile with wait states.

When ``rst_n`` falls, the hclk side sees it at the second hclk edge, or the
third if the fall meets the first edge. A ``START``, ``STATUS`` or ``UCODE``
access that is crossing then gets ERROR, unless the clk domain had already
answered it: ``ahb_hresp`` rises at the third (or fourth) hclk edge after the
fall, and the transfer ends two edges later.

After ``rst_n`` rises, the hclk side sees the end of the reset four or five
hclk edges later. A ``START``, ``STATUS`` or ``UCODE`` access whose address
phase is sampled at one of the first four hclk edges after ``rst_n`` rises gets
ERROR, one at the fifth edge may get ERROR, and one after that is served. A
``STATUS`` read then returns ``RESET_SEEN`` = 1, and a ``START`` gets ERROR
until software has cleared ``RESET_SEEN``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write and j-read of one buffer
     - They never meet. The distributor writes nothing in a cycle whose control
       word reads the buffer, a round is read only after it is written in every
       buffer, and a slot is written again only after its round was read. Nothing
       of this shows at the ports except ``host_ready``. No scenario aims at this case. Every scenario compares each result with the model, so a lost write would show.
   * - ``UCODE`` access while a pass runs or is queued
     - ERROR, and the microcode is unchanged. If the last pass leaves the queue
       while the access is decided, the order is free, and the access gets ERROR
       or is served. Software waits for ``QUEUED`` = 0. Scenario ``ahb_errors``.
   * - Any access while the clk domain is in reset
     - ``START``, ``STATUS`` and ``UCODE`` get ERROR, and hclk-side registers are
       served. The host stream and the result port take and give nothing. Scenario ``ahb_errors``.
   * - ``START`` with two passes queued
     - ERROR, and the queue and ``STATUS`` are unchanged. The running pass
       releases its entry four clk cycles after ``BUSY`` falls (section Register
       map). If that falls close to the cycle in which the clk domain takes the
       ``START``, the order is free, and the ``START`` gets ERROR or queues the
       pass. A bench that wants a served ``START`` waits for ``QUEUED`` below 2. Scenarios ``start_queue_full`` and ``ahb_errors``.
   * - ``START`` while ``RESET_SEEN`` is set
     - ERROR, nothing is queued and ``host_ready`` stays low. A ``STATUS`` write
       that clears ``RESET_SEEN`` and a ``START`` never overlap, because the
       crossing carries one request at a time, so a ``START`` that follows the
       write on the bus is served. Scenario ``start_after_reset_clk``.
   * - Result FIFO full
     - ``res_ready`` low holds the word at the port. A pass waits after its loop
       until the FIFO has room for its 9 words, then drains, so no word is lost.
       The 32-word FIFO holds three whole passes, and a fourth waits. The next pass waits behind it, and ``host_ready`` falls when
       the ring is full. On the derivative a pass waits for room for 17 words,
       so the FIFO holds one whole pass and the second waits. Scenario
       ``backpressure``.
   * - Staging write while a ``START`` is pending
     - The ``START`` is held with wait states until the clk domain has copied the
       descriptor. The next transfer waits in its address phase, so the write
       lands after the copy and prepares the next pass. Scenario ``back_to_back``.
   * - ``hresetn`` during a crossing request
     - The transfer is abandoned, because ``hresetn`` resets the master too
       and ``ahb_hreadyout`` reads high during the reset. A request that had been
       raised to the clk domain before the reset is carried out whole there, and
       one that had not is dropped. A microcode write writes its word, a
       ``STATUS`` write clears ``RESET_SEEN`` if it asked to, and a ``START``
       queues its pass with the descriptor as software wrote it, or is refused
       as usual. The staging registers are cleared only after the request has
       finished, and the slave leaves its reset only then. Software reads
       ``STATUS`` after ``hresetn`` to learn whether the pass was queued. Scenarios ``reset_ahb`` and ``hresetn_start_sweep``.
   * - ``rst_n`` during a crossing request
     - The hclk side ends the request with ERROR once it sees the reset, at the
       edges given in section Resets at the ports, unless the clk domain had
       already answered it. A microcode write writes its whole word or nothing,
       whether it gets ERROR or OKAY. A read gets ERROR, or OKAY with the data
       that the clk domain had already sent. A ``START`` may have queued its
       pass and taken host words before the reset drops them. Scenarios ``reset_clk`` and ``reset_clk_ahb_abort``.
   * - ``rst_n`` during a host transfer or a result
     - The word at the port is not taken. Words taken before are lost, and so are
       results not yet taken. The host starts again with record 0 of a new pass. Scenario ``reset_clk``.
   * - ``STATUS`` read while a pass ends
     - The order is free. The read shows the state at the moment the clk domain
       samples it. No scenario aims a read at that cycle.
