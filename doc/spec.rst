==========================================================
Specification of the Hermite gravity pipeline block
==========================================================

The forcepipe block computes what a fourth-order Hermite integrator needs for
each particle: the softened gravitational acceleration and its time derivative
(the jerk), the potential, and the nearest neighbour. It works on one
i-particle at a time against a stream of j-particles. Sixteen of these blocks
sit on the die, and each is built in ASAP7 for a compute clock of 800 MHz.

Eight identical tiles (module ``tile``) do the arithmetic. Each tile has one
lane, which holds the i-particle of the pass, so all tiles work on the same
i-particle while each tile sees one eighth of the j-particles. A sequencer
in the top (module ``forcepipe``) fetches one 64-bit control word per cycle
from a microcode SRAM and sends it to all eight lanes, which run one statically
scheduled kernel in lock step. The top adds the eight partial results of each
lane exactly in fixed point, takes the minimum for the nearest neighbour, and
sends the results out on a 64-bit stream. Configuration, the i-particles and
the microcode arrive over a 32-bit AHB-Lite port on a separate clock.

A lane completes one interaction every 48 cycles. Eight lanes at 800 MHz
therefore give 8 interactions per 48 cycles, about 133 million interactions
per second, half the rate of the planned two-lane tile. This kernel rate of at
most 48 cycles per interaction per lane is the limit that the bench measures at
the ports. Each pass also costs a fixed overhead, which is given in section
Throughput of a pass.

The dual-lane derivative is the same block with two lanes in every tile. Its
16 lanes give 16 interactions per 48 cycles, about 267 million a second. It is
built from a copy of the released sources under names of its own, so that both
blocks can stand in one library (section Dual-lane derivative).

The RTL is frozen at commit b018a4b. A later change of the RTL needs a reason
from a report, a review or a failing test, and the commit that makes it names
that reason. Sizes and delays that were measured name their run, and the others
are estimates from the cell library. Figures that rest on the SRAM timing
model, which exists for the typical corner only, are marked as estimates and
stay so.


Levels, clocks and modes
========================

=====  ==============  ============================  ==========================
Level  Module          Instances                     Hardened
=====  ==============  ============================  ==========================
tile   ``tile``        ``u_tile_0`` to ``u_tile_7``  once, then placed eight times
top    ``forcepipe``   one                           with the tiles as macros
=====  ==============  ============================  ==========================

The tile has one parameter, ``LANES`` (1 or 2, default 1). It is the sizing
parameter of the requirements, and one lane halves the arithmetic of a tile and
the throughput together. Nothing else in the design is scaled.

``LANES`` was set from the cell count of the first synthesis, to the value that
comes nearest the 28,000 cells per tile of the requirements. That synthesis
(run ``tile-synth-lanes``) gave 38,649 cells (5,281 um²) for two lanes and 20,514 cells (2,820 um²) for
one, so the block is built with ``LANES`` = 1. The RTL and the model still
support both values, and the tile's unit bench runs both. The dual-lane
derivative builds the tile with ``LANES`` = 2.

=========  ==================  ===================  ==================================
Clock      Period in ``func``  Period in ``shift``  Logic
=========  ==================  ===================  ==================================
``clk``    1.25 ns (800 MHz)   10 ns                sequencer, feeders, SRAMs,
                                                    reduction, result port, tiles
``hclk``   2.5 ns (400 MHz)    10 ns                AHB-Lite slave and its registers
=========  ==================  ===================  ==================================

The block is specified at these periods, with any phase and drift between the
two clocks. The two clocks are asynchronous. Everything that passes between
them goes through the handshake of the AHB slave (section AHB-Lite slave).

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and the
clocks run at full rate. In ``shift``, ``test_mode`` is 1 and both clocks run at
100 MHz. ``test_mode`` stays at 1 for the whole scan test and only ``scan_en``
changes between shift and capture, so the ``shift`` mode leaves ``scan_en`` free
and its timing covers a capture of one clock at a time, with ``rst_n`` and
``hresetn`` held still (Design review, R11).


Resets
======

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are
asynchronous inputs, active low. Each passes through a two-flop synchronizer in
its own domain (wrapper ``reset_sync``) that asserts asynchronously and releases
on the second clock edge. All other registers have a synchronous reset taken
from that output, because no ASAP7 scan flop has an asynchronous reset. The
synchronizer flops are not scanned, and in test mode the synchronizer output
follows the port, so ATPG controls the reset directly. The top registers its
synchronized clk reset once more before the tiles' ``rst_n`` ports.

The AHB slave also needs to know when the clk domain is in reset, so the hclk
side has its own synchronizer of ``rst_n``. It asserts asynchronously, which
catches a pulse shorter than an hclk cycle, but the hclk logic is not in reset
at that moment. If its output went straight to the slave, a fall just before an
hclk edge would land inside the setup window of the slave's state, request and
response registers and leave them mixed. Its output therefore passes through two
more hclk flops without asynchronous clear (a ``sync_2ff``) before the slave or
the crossing uses it, and the hclk side sees a clk reset two hclk edges after it
asserts and four after it releases (Design review, R20). In test mode this view
follows the port as well.

A reset must stay low for at least four hclk cycles (10 ns), and both clocks
must run while it is low, because the synchronous resets act on clock edges.

A reset of the clk domain alone (``rst_n``) has these effects:

* The running pass, the queued pass and the records streamed so far are lost.
  The pass queue, the host FIFO, the record ring, the reduction and the result
  FIFO are emptied.
* ``host_ready`` and ``res_valid`` go low as soon as ``rst_n`` falls, without
  waiting for a clock edge. After the release ``host_ready`` stays low until a
  new pass is queued, so the host starts again at record 0 of a new pass
  (Design review, R5).
* ``RESET_SEEN`` in ``STATUS`` is set and stays set until software clears it.
  The count of completed passes returns to 0.
* While ``RESET_SEEN`` is set, a ``START`` gets ERROR and queues nothing. The host
  may still be in the middle of the lost pass's records, and a new pass would
  take them as its own. Software restarts its stream source at record 0 of the
  next pass and only then clears ``RESET_SEEN`` (Design review, R21).
* The microcode SRAM is not reset and keeps its program. A word whose write was
  cut by the reset is either written whole or not written.
* The hclk domain keeps its staging registers. AHB accesses that need the clk
  domain get an ERROR response until the hclk side has seen the reset end, and
  a request that was pending when the reset came is ended with ERROR.

A reset of the hclk domain alone (``hresetn``) returns the AHB slave to idle
and clears the staging registers. It never ends a request that has been raised
to the clk domain. The crossing's registers have no reset (Design review, R4),
and its request flop ignores ``hresetn`` once set, so the clk domain carries the
request out whole and acknowledges it. A ``START`` copies the staging registers
on the clk side while its request is up, so the reset clears them only once the
crossing is idle, and the slave stays in reset until the clear is done
(Design review, R17). The clk domain keeps running, and queued passes, the host
stream and the result port go on undisturbed.

No port accepts a transfer while the logic behind it is in reset. The AHB
slave learns from the first flop of its reset synchronizer that ``hresetn`` has
risen. It keeps an address phase sampled at any hclk edge from the first after
that rise to the one that ends its own reset (normally the second), holds the
transfer's data phase with wait states until the reset has ended, and then
serves it. While ``hresetn`` is low, each hclk edge drops what the slave held.
A master can therefore put its first address phase at the first hclk edge
after ``hresetn`` rises, whichever slave drives its ``ahb_hready`` (Design
review, R23 and R25). ``ahb_hreadyout`` comes from the slave's register alone,
which each hclk edge sets while ``hresetn`` is low and the bus is idle, so the
port changes only at a rising edge of hclk and no path runs from ``hresetn`` to
it. The port values during and after each reset, and the outcome of an access
in the first cycles after one, are given in the Interface, section Resets at
the ports.


Units
=====

Sequencer (top, clk)
   It holds the program counter, the loop counter and the two-entry pass queue,
   and reads the 256 x 64 microcode SRAM (``fakeram_256x64`` behind wrapper
   ``ucode_ram``). Loop bounds come from the pass descriptor, so the next
   address never depends on the SRAM output. The fetched word is registered and
   enters the spine pipeline. Section Pass lifecycle gives the order of events.

j-distributor and feeders (top, clk)
   The host stream enters at the west end. The distributor assigns each record
   to a tile and a ring slot, and the writes travel east along the spine with
   the control word, one column per cycle, into the tile's 256 x 128 j-buffer
   (``fakeram_256x128`` behind wrapper ``jbuf_ram``, instances ``u_jbuf_0`` to
   ``u_jbuf_7``). The feeder of each buffer reads the record words that the
   control word loads and puts them on the tile's ``jword`` port in the same
   cycle as that word.

Lane front end (tile)
   A 64-bit subtractor forms the position difference of one axis per cycle and
   a converter turns it into FP32. A table gives a reciprocal-square-root seed
   of about 8 bits, which the kernel refines with two Newton steps.

Lane arithmetic (tile)
   One FP32 multiplier and one FP32 adder, each of which can start an operation
   every cycle, sit beside a 32 x 32 register file with two read ports and one
   write port. The register file is built from flops with a clock gate per row.
   Each operation carries its write-back address and enable, and its
   accumulator or nearest-neighbour update, down the pipeline from the word
   that issued it, so operations in flight complete correctly while bubbles
   pass (Design review, R1).

Accumulators and nearest neighbour (tile)
   Each lane has seven 64-bit fixed-point accumulators (three for acceleration,
   three for jerk, one for the potential) with a sticky flag each, a
   nearest-neighbour register, and a four-entry record history that remembers
   the skip flag and index of the last four records loaded.

Reduction and result port (top, clk)
   In each column the partial words of the lower and the upper tile and the
   running value from the column to the west are added or compared and
   registered. A 32-word result FIFO at the east end feeds the result port.

AHB-Lite slave (top, hclk)
   It holds the identification, the staging registers of the next pass, status
   and the microcode window. Requests that need the clk domain cross by a
   four-phase request and acknowledge handshake with two-flop synchronizers.
   The register map and the responses are specified in the interface document
   (Interface, section AHB-Lite slave).


Number formats
==============

FP32
----

Floating-point values are IEEE binary32 and all operations round to nearest
even. The differences from IEEE are these:

* A subnormal operand is read as a zero of its sign.
* A result whose exact value, before rounding, is below 2^-126 in magnitude is
  replaced by a zero of the sign of the exact result. Tininess is therefore
  detected before rounding, and a value that would round up to 2^-126 is
  flushed as well.
* Every NaN result is the canonical NaN ``0x7FC00000``, whatever the operands
  were. inf - inf and 0 x inf give it too.

Overflow rounds to infinity as IEEE does (an exact magnitude of at least
2^128 - 2^103). A sum x + (-x) of finite values is +0, (+0) + (-0) is +0 and
(-0) + (-0) is -0. A product takes the exclusive OR of the operand signs, also
when it is zero or flushed. The adder computes a - b as a plus b with its sign
bit inverted.

Positions and their conversion
------------------------------

Positions are 64-bit two's complement fixed point with 32 fraction bits, so a
value X stands for X x 2^-32 length units. The front end forms
d = (xj - xi) mod 2^64, read as a signed 64-bit integer, and converts it to the
FP32 value nearest to d x 2^-32, rounding the exact integer to nearest even.
The result has the sign of d and is +0 for d = 0. It is never subnormal, since
the smallest nonzero magnitude is 2^-32. Particles more than 2^31 units apart
wrap around, so the host must keep a pass within that range.

Reciprocal-square-root seed
---------------------------

The seed takes the FP32 bits of r after the flush and gives:

* the canonical NaN for a NaN, or for a negative value other than -0,
* +inf (``0x7F800000``) for +0 or -0,
* +0 for +inf,
* otherwise ``{1'b0, SE[7:0], T[7:0], 15'b0}``.

Here E = r[30:23] (1 to 254) and SE = 126 - floor((E - 127) / 2), with the
floor taken toward minus infinity. T is an 8-bit table indexed by
``{E[0], r[22:17]}``. With f = (r[22:17] + 0.5) / 64, the entry is
m = 2 / sqrt(1 + f) for E[0] = 1 (even unbiased exponent) and
m = sqrt(2) / sqrt(1 + f) otherwise, and T = min(255, round_half_even((m - 1)
x 256)) computed in double precision. The model generates the table, and the
RTL ROM is generated from the model.

Products to fixed point
-----------------------

An accumulator adds v = round_half_even(p x 2^s) for a product p, where s is
the signed 8-bit scale of that accumulator (``scale_acc`` for accumulators 0
to 2, ``scale_jerk`` for 3 to 5, ``scale_pot`` for 6). A value of v outside
[-2^63, 2^63 - 1] is clamped to the nearer bound and sets the accumulator's
flag. An infinite product is clamped to the bound of its sign and sets the
flag, a NaN product adds 0 and sets the flag, and a zero adds 0. The sum
acc + v is clamped to 64 bits in the same way, and the flag is set when the
clamp acts. Flags are sticky until the next clear. A result word therefore
stands for the value word x 2^-s. For example, with ``scale_acc`` = 40 an
acceleration product of 1.5 adds ``0x0000_0180_0000_0000``.

Within a tile the records are processed in order of arrival and accumulated in
that order. The top adds the words of the eight tiles exactly in 67 bits and
clamps the sum to 64 bits only at the east end, where a clamp sets a separate
flag in the flag word.

The nearest-neighbour unit keeps the smallest r2 (before softening), compared as
an unsigned 32-bit integer, which orders non-negative FP32 values correctly. A
tie keeps the lower index. The unit holds the 64-bit word ``{r2, index}``,
which is all ones after a clear, and the top takes the unsigned minimum of
these words across tiles, which keeps the same order.

Special values
--------------

Nothing is handled outside the rules above. The table lists what follows from
them for the cases a testbench should cover.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Zero distance, ``eps2`` > 0
     - rx, ry, rz and r2 are +0 and r2e equals ``eps2``. The acceleration
       products are zero, the jerk is mr3 times the velocity difference, and the
       record becomes the nearest neighbour with r2 = 0 unless one with a lower
       index already holds it.
   * - Zero distance, ``eps2`` = 0
     - r2e = +0, the seed is +inf and the first Newton step computes inf x 0, so
       all products are NaN. All seven accumulators of the lane keep their value
       and set their flags. The nearest-neighbour update still takes r2 = 0.
   * - Infinity or NaN in a velocity, the mass or ``eps2``
     - It propagates through the sequence. An infinite product saturates its
       accumulator and a NaN product adds nothing, both with the flag set.
   * - Subnormal velocity, mass or ``eps2``
     - Read as zero of its sign. A subnormal result is flushed, so its product
       adds 0.
   * - Self-interaction
     - A record whose index equals the lane's i-index is skipped in that lane. It
       changes no accumulator, flag or nearest neighbour, whatever its values
       produce.
   * - Null record
     - Bit 127 of word 2 set. It is skipped in every lane like a self record. The
       distributor uses null records to complete the last round of a pass, and the
       feeder supplies them for iterations past the last round.


The interaction
===============

This is the single definition of one interaction, which the NumPy model and the
kernel both follow operation by operation. Each line is one FP32 operation with
the rounding and flush rules above, in the operand order shown. The kernel may
add exact moves (x + (-0.0), or x * 1.0 on values that are never subnormal) but
no other operation, so the model
can compute each interaction from these equations instead of running the
microcode (Design review, R6).

::

   position differences (front end)
     rx  = cvt_pos(xj - xi)      ry  = cvt_pos(yj - yi)      rz  = cvt_pos(zj - zi)

   velocity differences (adder, subtract)
     dvx = vxj - vxi             dvy = vyj - vyi             dvz = vzj - vzi

   distance
     x2  = rx * rx               y2  = ry * ry               z2  = rz * rz
     s1  = x2 + y2               r2  = s1 + z2               (r2 -> nearest neighbour)
     r2e = r2 + eps2             h   = r2e * 0.5

   inverse distance (seed from the front end, two Newton steps)
     y0  = seed(r2e)
     t1  = y0 * y0     t2 = t1 * h     t3 = 1.5 - t2     y1   = y0 * t3
     u1  = y1 * y1     u2 = u1 * h     u3 = 1.5 - u2     rinv = y1 * u3

   acceleration and potential
     rinv2 = rinv * rinv         mr  = mj * rinv             mr3 = mr * rinv2
     ax  = mr3 * rx              ay  = mr3 * ry              az  = mr3 * rz
                                 (ax, ay, az -> accumulators 0, 1, 2, mr -> accumulator 6)

   jerk
     p1  = rx * dvx              p2  = ry * dvy              p3  = rz * dvz
     q1  = p1 + p2               rv  = q1 + p3
     a1  = rv * rinv2            alpha = a1 * 3.0
     bx  = alpha * rx            by  = alpha * ry            bz  = alpha * rz
     cx  = dvx - bx              cy  = dvy - by              cz  = dvz - bz
     jx  = mr3 * cx              jy  = mr3 * cy              jz  = mr3 * cz
                                 (jx, jy, jz -> accumulators 3, 4, 5)

That is 27 multiplications and 13 additions besides the four front-end
operations. The potential accumulator sums +mj / r, so the potential is its
negative.


Control word
============

The sequencer sends one 64-bit word per cycle, and every lane of all tiles
executes it, each on its i-particle, registers and accumulators. An all-zero word
does nothing.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
[4:0]    ``ra``       register-file read address, port A
[9:5]    ``rb``       register-file read address, port B
[13:10]  ``mul_a``    source of multiplier operand A
[17:14]  ``mul_b``    source of multiplier operand B
[21:18]  ``add_a``    source of adder operand A
[25:22]  ``add_b``    source of adder operand B
[26]     ``add_sub``  the adder computes a - b
[27]     ``mul_we``   write the product back
[32:28]  ``mul_wa``   register for the product
[33]     ``add_we``   write the sum back
[38:34]  ``add_wa``   register for the sum
[41:39]  ``acc``      0 none, 1 to 7 add the product into accumulator ``acc`` - 1
[43:42]  ``acc_age``  record that the accumulation belongs to, 0 for the newest
[44]     ``nn``       the sum is an r2 for the nearest-neighbour unit
[46:45]  ``nn_age``   record that this r2 belongs to
[49:47]  ``fe``       front end: 0 none, 1 to 3 convert the x, y or z difference
                      between the staged record and the i-particle, 4 seed of
                      the port A value, 5 to 7 none
[53:50]  ``load``     word on ``jword``: 0 none, 1 to 3 j-record word 0 to 2 into
                      the staging register, 4 to 6 i-record word 0 to 2 of lane
                      0, 12 to 14 i-record word 0 to 2 of lane 1, 7 parameter
                      word for every lane, all other codes none
[55:54]  ``drain``    0 none, 1 sum, 2 minimum, 3 OR: the tile drives a word on
                      ``psum`` and the top reduces it with that function
[59:56]  ``dsel``     drained item: [59] lane, [58:56] accumulator 0 to 6 or 7
                      for the nearest-neighbour word. With ``drain`` = 3 the
                      tile drives its flag word and ``dsel`` is ignored.
[60]     ``clear``    clear accumulators and flags, set the nearest-neighbour
                      word to all ones and mark all history entries as skip
[61]     ``last``     the result word made by this drain is the last of its pass
[63:62]  reserved     zero
=======  ===========  =========================================================

The operand fields select one of 16 sources.

====  =====================  ====  ==================
Code  Source                 Code  Source
====  =====================  ====  ==================
0     register file, port A  8     i-particle vy
1     register file, port B  9     i-particle vz
2     front-end result       10    ``eps2``
3     staged vx              11    +0.5
4     staged vy              12    +1.5
5     staged vz              13    +3.0
6     staged mass            14    -0.0
7     i-particle vx          15    +1.0
====  =====================  ====  ==================

The result registers of the multiplier and adder are not operand sources. All
values reach an operand through the register file, which frees codes for the
constants that the kernel needs (Design review, R14). With ``LANES`` = 1 the
lane 1 loads do nothing, and a drain of a lane 1 item gives the cleared state
of an empty lane (0, or all ones for item 7).

Timing inside the tile
----------------------

Word n is the n-th word at the tile's ``ucode`` port, one per cycle, bubbles
included. The RTL meets these rules and the assembler checks the kernel
against them.

* A write-back by word n is seen by reads of words n + 6 and later. Words n + 1
  to n + 5 never read that register. No word sets both ``mul_we`` and
  ``add_we``, because the register file has one write port.
* A front-end result of word n can be read as source 2 from word n + 4 until the
  next front-end result lands. The front end reads the staged position and the
  i-position, or port A, in word n itself.
* A load in word n is seen by words n + 1 and later.
* Each load of j-record word 2 pushes the skip flag and index of that record
  into the history. An operation of word n with age a uses the entry pushed by
  the (a + 1)-th most recent word-2 load before word n. The entry is read at
  issue and travels with the operation. The skip flag is set for a null record
  and, per lane, for a record whose index equals the lane's i-index.
* Accumulator and nearest-neighbour updates of word n are seen by drains of
  words n + 8 and later.
* A drain in word n appears on ``psum`` from a register 3 cycles after the word
  was at the ``ucode`` port.
* No operation is in flight across a ``clear``. Loads and operations after it
  see the cleared state.

The staging register holds one record at a time, but an interaction finishes up
to three iterations after its record was loaded. The history keeps the skip flag
and index of each record for that long, and the kernel moves the mass into the
register file with an exact move while the record is staged (Design review,
R15).


Kernel schedule
===============

Inside a lane the kernel is software-pipelined with an initiation interval of 48
cycles and about three interactions in flight. One iteration of the loop body
holds 27 multiplications and 13 additions, three j-loads, and the exact moves
the schedule needs. The register file offers 96 reads and 48 writes per
iteration, of which the kernel uses about 80 and 40.

Two rules make the kernel independent of the sequencer's stalls:

* The issue-to-use distance is 6 for both units. An operation reads the
  register file in its issue cycle, spends four cycles in the multiplier or
  adder and writes back in the sixth, so the earliest reader is word n + 6.
  This is why the multiplier gets no fifth stage.
* Bubbles (all-zero words) appear only at the loop head, in any number.

The rules in section Timing inside the tile count port words, and a bubble
only adds words between a producer and its consumer. Together with the ban on
reads at distances 1 to 5, any number of bubbles at the loop head gives the
same results.

The microcode image is built by a Python assembler from the kernel source. It
rejects a read closer than 6 words to the write-back that feeds it, two
write-backs in one word, a front-end read outside its window, a record age that
does not match the schedule, and any schedule whose result would depend on the
number of bubbles at the loop head. It also gives the ``PROG`` value of the
kernel, including ``loop_extra``.

A kernel source states its lane count with a ``.lanes`` line (1 or 2) ahead of
its first word, and a source without one is a one-lane kernel. The count sets
the drains that the assembler expects, lane 0's eight items, then lane 1's
eight at two lanes, then the flag word. It refuses a drain of a lane 1 item in
a one-lane kernel. At two lanes it also checks the i-particle reads against
lane 1's loads, so a read of the i-position or an i-velocity before both lanes
have loaded the word that holds it is refused. The scheduler writes both
kernels from one schedule. The two-lane kernel has the same body and adds lane 1's three
i-loads to the prologue and its eight drains to the epilogue.


Pass lifecycle
==============

A pass computes the interactions of the i-particle of each lane with ``COUNT``
j-records. With one lane that is the i-particle staged in ``I0``.

Queue
   Software writes the descriptor into the staging registers of the AHB slave
   (``PROG``, ``COUNT``, ``EPS2``, ``SCALE``, ``I0``, ``I1``) and then sets
   ``START``. The ``START`` transfer is held with wait states until the clk
   domain has copied the descriptor into its two-entry pass queue, so later
   writes prepare the next pass and never reach a queued one. The running pass
   reads only its own entry. A ``START`` is refused with ERROR, and changes
   nothing, when both entries are taken (the running pass included) or while
   ``RESET_SEEN`` is set.

Distributor
   Records arrive on the host stream, three words each. The distributor gives
   them to the oldest queued pass that still lacks records and sends record r
   of that pass to tile r mod 8. Eight records, one per tile, make a round.

Ring
   Each j-buffer is a ring of 84 record slots, slot s at word addresses 3s to
   3s + 2. Rounds are written into slots 0, 1, ... 83, 0, ... in order, across
   passes, so a pass starts at the slot after the previous pass's last round
   and may begin anywhere in either half of the buffer (Design review, R16).
   The distributor starts a round only while fewer than 84 rounds are written
   and not yet released. In steady state the host fills one half while the
   tiles read the other, as with ping-pong buffers, but the boundary moves
   round by round instead of half by half.

Padding
   A pass whose ``COUNT`` is not a multiple of 8 has its last round completed
   with null records, and the next pass begins at tile 0 (Design review, R2).

Sequencer
   The sequencer runs the pass at the head of the queue. It issues words 0 to
   ``loop_start`` - 1 (clear, i-loads and the parameter word), then the body
   ``loop_start`` to ``loop_end`` for rounds + ``loop_extra`` iterations, with
   rounds = ceil(``COUNT`` / 8). Before every iteration k < rounds, the first
   too, it issues all-zero words until round k is written in all buffers.
   Iterations from k = rounds on read null records, which the feeder supplies
   without reading the buffer. They fill and drain the software pipeline, so no
   word outside the body touches a record (Design review, R3). A round is
   released when the iteration that read it has issued its last word. The
   i-loads put the running pass's descriptor words on ``jword`` in record
   layout.

Result credit
   After the body, the sequencer issues all-zero words until the result FIFO
   has room for 8 x ``LANES`` + 1 words, counting words still in flight. It
   then runs words ``loop_end`` + 1 to ``prog_end``, which drain the results.
   The sequencer turns to the next queued pass in the cycle after the last
   word and issues its first word a cycle later. The finished pass leaves the
   queue five cycles after its last word was issued, when that word has left
   the fetch pipeline, and its entry is then free for the next ``START``. A program without an
   epilogue (``prog_end`` equal to ``loop_end``) drains nothing, so the
   sequencer skips the wait and the pass ends after its last iteration.

The distributor issues no buffer write in a cycle whose control word uses the
``jword`` bus, because the single-port buffer is read in that cycle. Writes and
reads move east together, so they cannot meet in any other column. With three
j-loads per iteration, 45 of 48 cycles are free for writes, against the 24
host words that a round needs.

Results
-------

In each column the top adds the ``psum`` words of tiles c and c + 4 to the
registered running value of column c - 1, or takes the unsigned minimum, or the
bitwise OR, as the drain word selects (Design review, R9). Because the control
word, the j-writes and the partial sums all move east one column per cycle,
column c runs c cycles behind column 0 and one register per column lines the
partial words up. The east end clamps sums to 64 bits, pushes the word into the
result FIFO with the ``last`` bit of its drain, and records the clamp in the
flag word. The shipped kernel drains lane 0 items 0 to 7 and then the flag
word, 9 words in all. A two-lane kernel, the derivative's, drains lane 1 items
0 to 7 before the flag word, 17 words. The interface document gives the words
and the port protocol (Interface, section Result port).

Throughput of a pass
--------------------

A pass of ``COUNT`` records takes about

   48 x (ceil(``COUNT`` / 8) + ``loop_extra``) + prologue + epilogue

cycles when records and result credit are ready in time. The shipped kernel
has a prologue of 5 words (three i-loads, the parameter word and the clear), a
``loop_extra`` of 2 and an epilogue of 15 words (six zero words before the
first drain, then 9 drains), and the east end adds its latency. The sustained
workload of the bench runs three back-to-back passes of 336 records and, in
the sign-off run of the bench (run ``rebuild-3``), measures 131.3 cycles per pass beyond 48 cycles per round, of which the two
extra iterations take 96. A pass of 336 records therefore takes about 2,147
cycles for 336 interactions, or 125 million interactions per second sustained
against 133 million for the kernel rate (Design review, R10). The next pass's
descriptor is queued while a pass runs, so its i-load comes from the queue and
its records fill the ring in the background.


Floorplan
=========

Tile outline
------------

The one-lane tile synthesizes to 20,514 cells and 2,820 um² (run
``rebuild-3``), of which 3,939
cells are flops. The outline is sized for the cells as global placement sees
them, which differ from the synthesized ones in three ways. Every flop is
replaced by its scan twin (``SDFHx1``), the buffers of synthesis are removed
and one buffer is put on each port but the clock, and the tap and end cells are
added.

============================================  ==========
Item                                          Area
============================================  ==========
cells after synthesis                         2,820 um²
3,939 flops swapped for scan flops            +287 um²
buffers of synthesis removed                  -109 um²
buffers on 267 ports                          +20 um²
tap and end cells                             +32 um²
cells to place                                3,049 um²
core at 58% utilization (3,049 / 0.58)        5,257 um²
============================================  ==========

At 1.5:1 a core of 5,257 um² is sqrt(1.5 x 5,257) = 88.8 um wide and
88.8 / 1.5 = 59.2 um tall. The flow applies the ratio to the die, which has a
margin of 1.08 um on each side, and rounds the core to whole rows of 0.27 um
and sites of 0.054 um. The core is therefore 89.37 x 58.86 um (218 rows) and
the die 91.53 x 61.02 um, at 1.5:1 and 57.97% utilization. The clock tree and
the repair buffers are placed in the rest of the core. The flow adds 4% to
the cells to place for their growth after placement, so the tile of run
``rebuild-3`` has a die of 93.15 x 62.10 um and a core of 90.99 x 59.94 um. It
came to 56.6% when placed. Its final database holds 20,856 cells of 3,189 um²,
which fill 58.9% of the core with the tap cells, after the repair and 654 hold
buffers that were added after placement (run ``rebuild-3``).

The two-lane tile of the derivative follows the same steps from its synthesis.
The plan estimated its flops at 7,162 and scaled the buffers of synthesis with
the area. The synthesized ``tile_dual`` (run ``tile_dual-place-1``) has the
cells and area of run ``tile-synth-lanes`` and 6,937 flops, 941 at the tile
level and 2,998 a lane, as the one-lane tile's 3,939 predict. The floorplan
script reads the netlist, so it sizes the tile from the second column.

============================================  ================  ================
Item, two lanes                               plan              synthesis
============================================  ================  ================
cells after synthesis                         5,281 um²         5,280.8 um²
flops swapped for scan flops                  7,162, +522 um²   6,937, +505.7 um²
buffers of synthesis removed                  -204 um²          -217.0 um²
buffers on 267 ports                          +20 um²           +19.5 um²
tap and end cells                             +53 um²           +53.0 um²
cells to place                                5,672 um²         5,642.0 um²
with 4% growth after placement                5,899 um²         5,867.7 um²
core at 58% utilization                       10,171 um²        10,116.7 um²
die, margins of 1.08 um and whole rows        126.36 x 84.24    125.982 x 83.970
============================================  ================  ================

The derivative's tile is therefore 125.982 x 83.970 um (10,579 um², 1.5003 : 1)
with a core of 123.822 x 81.810 um (303 rows). The plan's inputs give
126.36 x 84.24 um. Taking the core for the die, as the plan first did, would
give 123.55 x 82.35 um with the cells at 60.6% of its core (Design review,
D1).

All pins stand on the north edge, which is a long edge. The 268 signal pins
(``ucode``, ``jword``, ``psum``, clock, reset and test) need one M5 track in
seven of the 1,906 on that edge. The two-lane tile has the same 268 pins, all
on its north edge of 125.98 um.

Top outline and spine
---------------------

Eight tiles stand in two rows of four on a central spine. The upper row is
mirrored about the x axis (MX), so all tile pins face the spine. The spine holds
the SRAMs, the sequencer, the feeders and the reduction.

::

         north edge: backs of tiles 4 to 7 (MX, pins face south)
    +----------+    +----------+    +----------+    +----------+
    |  tile 4  |    |  tile 5  |    |  tile 6  |    |  tile 7  |
    +----------+    +----------+    +----------+    +----------+
  W  sequencer,      buffers 0, 4    buffers 1, 5    buffers 2, 6    buffers 3, 7     E
     AHB slave,      reduction 0     reduction 1     reduction 2     reduction 3,
     microcode,                                                      result FIFO
     distributor
    +----------+    +----------+    +----------+    +----------+
    |  tile 0  |    |  tile 1  |    |  tile 2  |    |  tile 3  |
    +----------+    +----------+    +----------+    +----------+
         south edge: backs of tiles 0 to 3 (R0, pins face north)

Four columns of tiles with three channels of at most 12 um between them set
the width. A tile of height H and width 1.5 H gives a width of 6 H + 36 um, and
a 2:1 outline is then 3 H + 18 um tall. Two tile rows take 2 H of it, which
leaves a spine of H + 18 um.

The spine must hold an upright j-buffer of 84 um with a 2 um halo above and
below, 88 um in all. The floorplan keeps a band of at least 5 um of standard-cell rows
beside the buffers, where the feeder, reduction and control-word registers of
one column reach the next on the layers that the buffers block (M1 to M4). The
spine is therefore never less than 93 um, which the formula gives for
H = 75 um. A tile under 70 um tall would leave too little spine for the
upright buffers in a plain 2:1 outline, and the floor of 93 um acts for any
tile under 75 um (Design review, R7). The spine then stays at 93 um and the
top is widened instead. Its height is 2 H + 93 and its width 4 H + 186, which
is 150 - 2 H more than the columns need. That extra width becomes a west-end
section for the sequencer, the AHB slave and the microcode SRAM.

The one-lane tile of 93.15 x 62.10 um (run ``rebuild-3``) is such a case. Its
pins on M5 must meet the top's M5 tracks, so the tiles stand on a grid of
0.432 um, the least common multiple of the site width and the M5 pitch (run
``top-cts-1``). The column pitch, a tile and a channel of at most 12 um on that
grid, is 104.976 um, which gives channels of 11.826 um, and the columns take
3 x 104.976 + 93.15 = 408.08 um, from x = 26.352 um to 0.27 um short of the
east edge. A 2:1 outline over them would leave a spine of 80 um, so the floor
sets the spine at 93.15 um (345 rows). The top is 2 x 62.10 + 93.15 =
217.35 um tall and 434.70 um wide, and the west section is 26.352 um wide. It
holds the 16.72 x 42 um microcode SRAM with its 2 um halos (20.72 um).

The derivative's tile of 125.982 x 83.970 um is taller than 75 um, so the
formula and not the floor sets its spine. On the same 0.432 um grid the column
pitch is 319 x 0.432 = 137.808 um, which gives channels of 11.826 um, and the
columns take 3 x 137.808 + 125.982 = 539.406 um, the whole width. At 2:1 the top
is 539.46 x 269.73 um (145,508 um²), and the spine is 269.73 - 2 x 83.97 =
101.79 um (377 rows), above the floor of 93 um. The plan's tile of
126.36 x 84.24 um gives 541.08 x 270.54 um and a spine of 102.06 um in the same
way. No west section is left, so the microcode SRAM stands at the west end of
column 0's spine section, beside that column's two j-buffers, with the
sequencer, the AHB slave and the distributor around it. The pins keep their
edges.

The two 16.72 x 84 um buffers of a column stand upright in its spine section,
one in R0 and one in MY, each with its pins toward its feeder. The
microcode SRAM stands at the west end beside the sequencer and the AHB slave.
Each macro keeps a 2 um halo and lies on the placement grid. The host stream
and AHB pins are on the west edge and the result pins on the east edge, at the
height of the spine, because the north and south edges are the backs of the
tiles.

The spine is sized by the buffers, not by the logic. The plan counted 16,000
cells for the top's own logic. Synthesis gave 32,839 (run ``rebuild-3``),
mostly in the reduction, the result FIFO and the descriptor registers, and the
final database holds 36,357 standard cells of 5,392 um² with the clock trees,
repair and hold buffers (run ``rebuild-3``). That is still a fifth of the about
24,500 um² of spine outside the macros and halos.

Layers
------

Tiles route M1 to M6, with nothing above M6. Their signal pins are on M5 (M3
if needed) and their supply pins on the M6 straps. The top routes signals on M2
to M7. The chip reserves a third of the M7 tracks over the whole block for its
own buses, and the top blocks them with a regular pattern of routing
obstructions. The top's nets stay in the spine, where M7 serves mostly power
vias. M8 and M9 carry power. As laid out, the reservation blocks 2,273 of the
6,792 M7 tracks (33.5%), and the top routes 8,957 um of wire on M7 (run
``rebuild-3``). The bands are given in the integration notes
(Integration notes, section Routing over the block).


Clocking and timing
===================

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C) a clk stage gets 1,250 ps. The setup
uncertainty takes 40 ps and the 5% derate about 60 ps of a full-cycle path,
which leaves about 1,150 ps. The RVT scan flop adds about 80 ps of
clock-to-output and 35 ps of setup at SS, so about 1,030 ps remain for logic and
wire in each stage. The multiplier and the adder have four stages each, and
the issue-to-use distance of 6 allows no more. The RVT floor of the Vt mix
falls on these paths.

Port budgets of the top
-----------------------

Port budgets count from the mean clock arrival at the port registers, so the
top's insertion delay does not reduce them. The requirements give the outside
part. ``host_ready`` and ``res_ready`` are not given there, so each takes the
budget of its interface's other direction. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

============================================  ========  ========  =====================================
Ports                                         Outside   Inside    Left for wire and buffers at SS
============================================  ========  ========  =====================================
``host_valid``, ``host_data``                 560 ps    690 ps    about 580 ps to the input register
                                                                  at the west pins
``host_ready``                                500 ps    750 ps    about 590 ps from the output
                                                                  register at the west pins
``res_valid``, ``res_last``, ``res_data``     500 ps    750 ps    about 590 ps from the output
                                                                  registers at the east pins
``res_ready``                                 560 ps    690 ps    about 580 ps to the register at the
                                                                  east pins
AHB inputs                                    1,000 ps  1,500 ps  about 1,350 ps to the address-phase
                                                                  registers
AHB outputs                                   1,000 ps  1,500 ps  about 1,300 ps from the data-phase
                                                                  registers
============================================  ========  ========  =====================================

The last column takes off the 40 ps uncertainty, the 5% derate, and the setup
or clock-to-output of the port register. Each port path is a register at the
pin and a short wire, so these budgets are generous.

Tile boundary
-------------

Tile inputs go straight to registers and tile outputs come straight from
registers. The registers sit behind the tile's clock tree, whose insertion
delay the plan estimated at about 200 ps at SS and 90 ps at FF. The routed tile's views
carry 197.5 ps at SS, 145.4 ps at TT and 115.7 ps at FF (run ``rebuild-3``).
If the top clocked its
spine registers at the time the clock reaches the tile's pin, a spine register
would launch a whole insertion delay early, and the short wire into a tile input
register would miss hold at FF by about 45 ps on every ``ucode``, ``jword`` and
``rst_n`` bit (Design review, R12).

The tile's timing views therefore carry its insertion delay, and the top's clock
tree balances the spine registers on both sides of the boundary against it, so
that both ends of each boundary path are clocked together. The tile's port
budgets count from the mean clock arrival at its registers, like the top's.
On that basis the boundary paths get the budgets below, which the tile's SDC
sets. The plan had 300 ps and 700 ps outside. The routed tile needs less
inside, so the spine side gets more.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Tile ports
     - Outside, max at SS
     - Inside at SS
     - Outside, min at FF
   * - ``ucode``, ``jword``, ``rst_n`` (in)
     - 600 ps for the spine register (about 80 ps) and up to one column of
       wire
     - 610 ps for the port buffer, the route to the register and setup
     - 25 ps
   * - ``psum`` (out)
     - 800 ps for the wire, the three-input 67-bit column adder and
       setup
     - 410 ps for the register-to-pin path
     - -10 ps (the spine register's hold)

The minimum at the inputs is what the top guarantees at FF. The earliest
source is a spine register (``word_out``, ``data_out``, ``null_previous``,
``marker_previous``, ``tile_reset_out_n``), whose clock-to-output is 37 ps for
SDFHx1 with the 0.95 derate (run ``top-eco-1``). The SRAM paths of ``jword``
add the macro's 218 ps and are never the earliest. The top's clock tree delays
early branches until they are within half a delay stage (10 ps) of the late
end, so a spine register is clocked at most 10 ps ahead of the tile's mean
arrival, and the data comes at least 37 - 10 = 27 ps after it. The budget is
rounded down to 25 ps, and flat timing measures it on every build. The first
routed tile counted 0 ps there and spent 702 of its 1,083 hold buffers on these
inputs (run ``tile-final-1``); the top's tree of that run clocked some spine
registers up to 60 ps ahead of the tiles, and flat timing read the earliest
``ucode`` bit 13.6 ps after the tile's mean arrival. The flat timing of both
netlists with every tile copy's parasitics now reads the earliest ``ucode`` bit
27.6 ps after the tile's mean arrival at FF, and leaves +180.1 ps of setup at
SS and +14.8 ps of hold at FF on the worst boundary path in ``func`` (run
``rebuild-3``).

SRAM hold
---------

The SRAM models are characterized at the typical corner only, so their arcs
carry a 10% derate in the slow and fast analysis, and every figure in this
section is an estimate. The model gives a flat hold of 50 ps at every corner. An
RVT scan flop that drives an SRAM pin directly arrives 44 to 52 ps after the
clock at FF, which misses 50 ps plus the 10 ps hold uncertainty by 8 to
16 ps on all 1,178 SRAM inputs (eight buffers of 138 inputs and the microcode
SRAM with 74) (Design review, R13).

Each SRAM is therefore clocked from an earlier tap of the tree than its input
registers, by about 60 ps at FF and about 130 ps at SS. Its input paths run
from registers placed beside the macro and need about 150 ps at SS (80 ps
clock-to-output, 20 ps wire and 55 ps derated setup), so they can give up the
130 ps. The read side gains the same amount, since the read data (218 ps from
the clock in the typical model, 240 ps derated) leaves earlier. Hold buffers
cover only what remains after the tap, and they are counted in the top's size.
On the final database every SRAM input keeps at least +24.0 ps of hold at FF,
the least at ``ce_in`` of ``u_jbuf_5`` (run ``rebuild-3``).

Clock trees as built
--------------------

Each level has its own clock tree script. The tile's tree balances its
registers to 169.3 ps at placement (run ``rebuild-3``), and its views carry
the insertion delays of section Tile boundary. The top builds one tree for ``clk`` and one for
``hclk``. The tiles' clock pins hang on taps chosen so that each tile's
registers are clocked with the spine registers they talk to (every tile within
12.7 ps of its goal at FF by the placement estimate), and each SRAM's clock pin
on a tap ahead of its input registers (run ``rebuild-3``).

======  ======  ============================  ==========================
Corner  Clock   Mean arrival at registers     Port-register skew, func
======  ======  ============================  ==========================
SS      clk     635.3 ps                      42.3 ps
SS      hclk    256.9 ps                      12.0 ps
FF      clk     391.6 ps                      47.1 ps
FF      hclk    138.2 ps                      7.9 ps
======  ======  ============================  ==========================

The figures are sign-off's, on the final database (run ``rebuild-3``). By the
placement estimate after the tree, the top's own ``clk`` registers arrive
between 628 and 681 ps at SS and between 386 and 431 ps at FF, and the tiles'
registers between 578 and 629 ps at SS and between 373 and 400 ps at FF. The
worst clock slew is 34.6 ps at TT (run ``rebuild-3``). The integration notes
give the figures at every corner (Integration notes, section Clocks).


Power
=====

The tile grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on
the M6 straps. The top has rails and M5 and M6 straps in the spine, and an M8
and M9 mesh over the whole block. The mesh reaches the tiles' M6 pins and the
spine straps through via stacks.

Static IR drop is analysed at SS (0.63 V, 100 C), the corner of the
requirements, at both levels. The drops of the two levels add, so the limit of
3% per rail, 0.03 x 630 mV = 18.9 mV, is shared out between them (Design
review, R8).

=====  ======  =============  ===============================================
Level  Share   Drop per rail  Measured from
=====  ======  =============  ===============================================
tile   0.75%   4.7 mV         its M6 supply pins to its cells
top    2.25%   14.2 mV        the bumps to the tile pins and the spine cells
sum    3%      18.9 mV
=====  ======  =============  ===============================================

The top is fed where a micro-bump array with a pitch of 40 um per rail lands on
the M9 straps. VDD and VSS are staggered, the VSS array offset by 20 um in both
directions. On the top of 434.70 x 217.35 um that is 66 VDD bumps (11 x 6) and
50 VSS bumps (10 x 5) (run ``rebuild-3``). Inside the arrays no cell is more
than 28 um across from a bump of each rail, and at the corners of the block the
nearest VSS bump is up to 54 um away (south-east corner). The bump pitch
is an assumption about the chip's bump array. For the analysis each
``fakeram_256x128`` counts 5 mW and the ``fakeram_256x64`` 3 mW, 43 mW in all.
The mesh has M7 straps of 0.544 um and M8 and M9 straps of 1.6 um, every 10 um
(run ``rebuild-3``). On the final databases of that run the drop is 0.11% on
VDD and 0.09% on VSS in the tile, and 0.90% on VDD and 1.36% on VSS in the top,
so each level stays within its share. The top's worst drop is at the microcode
SRAM on the west edge. The sum of both levels, 1.01% on VDD and 1.46% on VSS,
stays within 3%.


Vt mix, scan and clock gating
=============================

Flops and clock buffers are RVT, and synthesis and repair may use LVT and
SLVT. A step after routing returns every cell with enough slack to RVT. The
shares are counted on the final database of each level, against at most 35%
SLVT and at least 30% RVT of the cells. The tile has 1.49% SLVT and 98.25% RVT
and the top 20.39% SLVT and 67.80% RVT (run ``rebuild-3``).

Scan is inserted at both levels by a script of the project, which swaps flops
for ``SDFHx1`` after the floorplan and stitches chains by placement after global
placement. The tile has four chains of 984 or 985 flops on ``scan_in[3:0]``
and ``scan_out[3:0]``, and the top has four chains of its own, three of 1,912
or 1,913 ``clk`` flops and one of the 875 ``hclk`` flops of the AHB slave (run
``rebuild-3``). A chain never mixes clk and hclk flops, so no
lockup latches are needed. The top has twelve chains: chains 0 to 3 are its
own, chain 4 + c runs through chain c of tiles 0 to 3 in turn, and chain 8 + c
through tiles 4 to 7, so a tile chain is four tiles long (3,936 to 3,940
flops). Every ``scan_in`` is on the west edge, and every ``scan_out`` on the
east edge but that of chain 3, which stays at the AHB slave on the west edge. Clock gates come from a wrapper
around ``ICGx1_ASAP7_75t_R``, whose SE pin takes ``scan_en``. SRAMs, clock
gates and synchronizers each stand behind a wrapper module.


Dual-lane derivative
====================

The derivative is the block with two lanes in every tile, as the requirements
first planned it. Each pass computes two i-particles against the j-stream, one
per lane, and the 16 lanes give 16 interactions per 48 cycles. Only the lane
count changes. The kernel body, the nine SRAMs, the clocks, modes, ports, port
budgets and floorplan rules are those of the one-lane block, which keeps
building as released.

Names and sources
-----------------

The derivative's modules have names of their own, so that the views of both
blocks can stand in one library. Clocks, modes, port names and the pin lists of
tile and top are the one-lane block's.

==================  ==============================  ==============================  ==================================
Level and module    Contents                        Instances                       Sign-off configuration and limits
==================  ==============================  ==============================  ==================================
``tile_dual``       the tile at ``LANES`` = 2       ``u_tile_0`` to ``u_tile_7``    ``signoff/tile_dual.toml``,
                    (instance ``u_tile``)           in ``forcepipe_dual``           ``signoff/tile_dual.limits.toml``
``forcepipe_dual``  the top at two lanes, linking   one                             ``signoff/forcepipe_dual.toml``,
                    ``tile_dual``                                                   ``signoff/forcepipe_dual.limits.toml``
==================  ==============================  ==============================  ==================================

``rtl/`` and ``tb/`` stay as released, because the one-lane databases must
keep rebuilding from them. ``make dual-source`` copies both into
``build/dual/source`` and applies the two patches of the release 1.2 ECO,
which carry that release's function, and then the derivative's own patches
from ``dual/``, each without fuzz or offset. The RTL patch sets the top's lane
count to 2, names the top ``forcepipe_dual``, makes it link ``tile_dual``
(elaboration stops at any other lane count), adds the ``tile_dual`` wrapper
and passes the lane count to the AHB slave for ``ID``. Any later RTL change
for the derivative goes into that patch. The design files of ``tile_dual`` and
``forcepipe_dual`` list the copy's files.

Identification
--------------

``ID[3:0]`` holds the lane count minus one. The one-lane block reads
0x4650_0100 as before and the derivative 0x4650_0101. The field is a constant
of the slave's lane parameter, which only the copy sets, so the released RTL
is unchanged.

Kernel and results
------------------

The derivative runs the two-lane kernel image. Its prologue loads ``I0`` into
lane 0 and ``I1`` into lane 1 (8 words with the parameter word and the clear),
the body is the one-lane kernel's, and the epilogue drains 17 words: lane 0's
eight, lane 1's eight in the same order, then the flag word. Lane 1 owns flag
bits [14:8] for its tile flags and [46:40] for its east-end clamps. Each lane
skips the record that carries its own i-index.

A pass of ``COUNT`` records takes the cycles given in section Throughput of a
pass with a prologue of 8 words and an epilogue of 23 (six zero words and 17
drains). The result FIFO of 32 words and the sequencer's credits for
8 x ``LANES`` + 1 words are those of the one-lane RTL. The FIFO holds one
17-word pass, and the next pass waits after its loop until 17 places are free,
so back-to-back passes lose nothing while ``res_ready`` is low (Design review,
D4).

Matching the image to the block
-------------------------------

The sequencer takes its credits from the block's own lane count but drains
whatever the image asks for, so software must load the image built for the
block's lane count, which it reads in ``ID[3:0]``. A mismatched image goes
wrong in these ways:

* A two-lane image on the one-lane block drains 17 words against credits
  for 9. Lane 0's words are right, and lane 1's eight are the empty lane's
  cleared state (0, and all ones for the nearest-neighbour word). While
  ``res_ready`` is low a second such pass overruns the FIFO, and a word is
  lost (Design review, D5).
* A one-lane image on the derivative drains only lane 0, 9 words. Lane 1 never
  loads ``I1`` and computes with the i-particle that it held before, so bits
  [14:8] of the flag word belong to that stale particle, and lane 1's sums are
  never sent.

A guard in hardware would change the released block's RTL, so the mismatched
image stays a known weakness of both blocks. The model tests and the tile's
unit bench run each image on tiles of the other lane count and check the words
that they drain. The FIFO overrun at the top is not simulated.

Sizes
-----

The plan's sizes were estimates made before the first synthesis. The
derivative keeps the planned function, neither padded nor cut, so its measured
sizes replace them:

=====================================  ==============  ========================  ==============================
Item                                   Planned         Measured                  Run
=====================================  ==============  ========================  ==============================
``tile_dual`` after synthesis          28,000 cells    38,649 cells, 5,281 um²   ``dual-synth-1``
``forcepipe_dual``'s own cells after   16,000 cells    32,802 cells              ``dual-synth-1``
synthesis
all levels as placed (eight tiles      about 240,000   331,814 cells             ``tile_dual-place-1``,
and the top, taps left out)                                                      ``forcepipe_dual-layout-1``
=====================================  ==============  ========================  ==============================

Most of the tile's cells serve its registers and its adders. Each lane holds
2,998 flops, mostly the register file, the accumulators and the pipeline
stages of the multiplier and adder, and every flop is a scan flop. The adders
are mapped without the kit's full-adder cells, which the 1.25 ns stage needs
(section Stage budget), and that gives more and smaller cells. The top's own
logic is mostly the exact reduction adders, the result FIFO and the descriptor
registers, which the one-lane top has too (32,765 cells, run ``eco-2``), so
the second lane adds only 37 cells there. The placed count is 8 x 37,349 tile
cells and 33,022 top cells. Both levels pass sign-off's size check, which
compares the synthesized cells with the limits' ceilings.

Outline and status
------------------

The tile outline (125.982 x 83.970 um) and the top's outline and spine
(539.46 x 269.73 um, spine 101.79 um) are derived in section Floorplan from the
synthesized tile. The tree goals, port budgets and IR shares are the one-lane
block's. The layout of both levels and its sign-off are described in the run
records ``tile_dual-final-1`` and ``forcepipe_dual-layout-1``.
