========================================================
Integration notes for the Hermite gravity pipeline block
========================================================

The forcepipe block is a hard macro of 430.38 x 215.19 um in ASAP7 with one
compute clock (``clk``, 800 MHz), one AHB-Lite fabric clock (``hclk``,
400 MHz), a 128-bit host stream on the west edge, a 64-bit result stream on the
east edge and a 32-bit AHB-Lite slave on the west edge. It holds eight hardened
tiles (macro ``tile``) and nine SRAMs, and it is fed from the chip's micro-bump
array through its own M8 and M9 mesh. What happens at the ports is specified in
the Interface, and the design behind them in the Specification. These notes
give what the chip needs to place, route, power, time and test the block.

The block is **not signed off**. The tile passes its whole sign-off run on a
database rebuilt from a clean checkout (run ``rebuild-1``, 93.15 x 62.10 um). The
top was rebuilt on that tile (run ``top-final-1``, 434.70 x 217.35 um) and passes
timing in both modes at every corner, slew, IR and DRC in sign-off, but its route
has 12 violations at the microcode SRAM's pins, which stood 24 nm off the M4
track grid. The figures below are those of the runs named in each table. Where
a table names ``tile-final-1``, ``top-route-2`` or ``top-eco-1``, the figure is
of the earlier outline (tile 91.53 x 61.02 um, top 430.38 x 215.19 um) and is
replaced when the block is rebuilt and signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Sign-off
   * - tile-final-1
     - ``build/tile/results/asap7/tile/base/6_final.odb``
     - SIGNOFF PASS
   * - top-route-2
     - the top's floorplan, grid and route before the timing ECO
     - SIGNOFF FAIL
   * - top-eco-1
     - ``build/forcepipe/results/asap7/forcepipe/base/6_final.odb``
     - SIGNOFF FAIL


Outline and placement
=====================

The block is a rectangle with its origin at the lower left corner. It is meant
to be placed in R0 or MX (north and south edges swapped), which keeps the host
and AHB pins on the west edge and the result pins on the east edge.

==========================  ===========================  ===========
Item                        Value                        Run
==========================  ===========================  ===========
block outline               430.38 x 215.19 um (2 : 1)   top-eco-1
tile outline                91.53 x 61.02 um             tile-final-1
tiles                       two rows of four, 11.718 um  top-eco-1
                            channels, upper row in MX
spine                       93.15 um tall, from          top-eco-1
                            y = 61.02 to 154.17 um
west section                28.944 um wide               top-eco-1
cells of the top            41,692 standard cells        top-eco-1
==========================  ===========================  ===========

The backs of the tiles form the north and south edges, and no pin stands there.
The block's own cells, SRAMs and pins are in the spine.


Pins
====

Every signal pin is on M4 on the west or east edge, inside the height of the
spine. The west edge holds 239 pins at 0.180 um spacing and the east edge 78
pins at 1.143 um spacing (run ``top-route-2``). The tables in the next section
are generated from the final databases by ``scripts/pin_table.py``, which
writes ``doc/integration_pins.rst``. They give a summary by bus and every pin
with its edge, layer and centre.

.. include:: integration_pins.rst


Routing over the block
======================

The top routes signals on M2 to M7 and keeps M8 and M9 for power. The chip may
route over the block on M7 in the reserved bands and above M9.

A third of the M7 tracks over the whole block is left to the chip for its buses.
The M7 and M9 power straps stand every 10 um, with their east edges at
x = 5, 15, 25, ... um, and in every gap between two of them a band a third of
the gap wide, centred in the gap (x = 10 k ± 1.67 um), is blocked for the
block's own router over the full height. The block uses no track in these
bands.

===================================  ============================  ===========
Item                                 Value                         Run
===================================  ============================  ===========
M7 tracks reserved for the chip      2,253 of 6,725 (33.5%)        top-route-2
M7 wire of the block                 6,912 um                      top-eco-1
M8 and M9 wire of the block          none, power only              top-eco-1
===================================  ============================  ===========

Note that the LEF abstract blocks all of M7, M8 and M9 with one obstruction over
the whole outline (section Views). A chip router that reads it as it is will not
use the reserved bands. The bands can be opened by replacing the M7
obstruction of the abstract with its complement of the bands above.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The top has rails and M5 and M6 straps in the spine, and an M7, M8 and
M9 mesh over the whole block. The M9 straps (1.6 um wide, vertical) are the
block's supply pins. They come in pairs of one net every 40 um: ``VDD`` from
x = 3.4 to 5.0 um and 13.4 to 15.0 um, ``VSS`` from 23.4 to 25.0 um and 33.4 to
35.0 um, and so on across the block (run ``top-eco-1``). The M8 straps
(1.6 um wide, horizontal) alternate between the nets every 10 um.

The block is fed by micro-bumps on its own M9 straps. Each rail's bumps stand on
a 40 um grid, the ``VSS`` grid offset by 20 um in both directions, and each bump
is centred between the two straps of its pair and taken as a 16 um pad. The
feed points of the analysis lie on the east edges of the M9 straps, because the
straps stand 0.8 um west of the lines that the grid script plans. The
bump pitch is an assumption about the chip's bump array, and the block's drop
figures hold only for bumps at these points.

=====  =====  =====================================  ==============
Rail   Bumps  Bump centres (um)                      Run
=====  =====  =====================================  ==============
VDD    66     x = 10 + 40 i (i = 0 to 10),           top-route-2
              y = 10 + 40 j (j = 0 to 5)
VSS    50     x = 30 + 40 i (i = 0 to 9),            top-route-2
              y = 30 + 40 j (j = 0 to 4)
=====  =====  =====================================  ==============

Each bump is given to the drop analysis as six feed points on its two M9
straps, 4 um apart along them. The full list is ``signoff/forcepipe_bumps.toml``,
which the grid script writes (run ``top-route-2``).

=============================================  ================================  ==============
Figure, SS at 0.63 V and 100 C                 Value                             Run
=============================================  ================================  ==============
power on the bench's workload                  100.1 mW, of which 93.8 mW in     top-eco-1
                                               the tiles and SRAMs
average current                                159 mA, 2.4 mA per VDD bump and   top-eco-1
                                               3.2 mA per VSS bump
static drop of the top (share 2.25%)           VDD 0.90% (5.68 mV), VSS 1.37%    top-final-1
                                               (8.60 mV), with a second M7
                                               strap of the other rail on
                                               every mesh line
static drop of the tile (share 0.75%)          VDD 0.11%, VSS 0.09%              rebuild-1
drop of tile and top (limit 3%, 18.9 mV)       VDD 1.01%, VSS 1.46%              top-final-1
=============================================  ================================  ==============

The currents are averages over the workload, with each tile at its own 3.78 mW
(run ``tile-final-1``) and the SRAMs at 5 mW and 3 mW. Peak currents were not
analysed. The drop figures count from the bump points, so the chip's own drop
down to the bumps comes on top of them.


Clocks
======

``clk`` and ``hclk`` are asynchronous. Each enters on the west edge and drives
the block's own tree. The insertion delay below runs from the clock pin to the
register clock pins, with the clocks propagated and the routed wires
extracted. The mean is the reference of the port budgets. The range is the
earliest and the latest register, as the Liberty view carries it. Port-register
skew is the spread of the registers at the ports around the mean.

======  ======  ============  ================  ===========================  ===========
Corner  Clock   Mean arrival  Range             Port-register skew,          Run
                (ps)          (ps)              func (ps)
======  ======  ============  ================  ===========================  ===========
SS      clk     657.9         499.0 to 744.2    24.8                         top-eco-1
SS      hclk    255.2         223.4 to 258.8    10.0                         top-eco-1
TT      clk     507.3         388.9 to 581.7    25.4                         top-eco-1
TT      hclk    180.4         158.6 to 181.7    7.2                          top-eco-1
FF      clk     413.5         320.0 to 482.6    25.2                         top-eco-1
FF      hclk    137.5         120.2 to 139.1    6.4                          top-eco-1
======  ======  ============  ================  ===========================  ===========

The mean arrival is sign-off's, from its own extraction. The range comes from
the Liberty views, whose extraction sets no via resistance, so their mean is
about 15 ps lower at SS (643.0 ps for ``clk``). The worst clock slew is
59.4 ps at TT against the kit's 60 ps (run ``top-eco-1``). In ``shift`` both
clocks run at 100 MHz from the tester, with the same trees.


Port budgets
============

The budgets are the part of the cycle used outside the block. They count from
the mean clock arrival at the port registers (section Clocks), so the chip must
deliver its data that long after the clock edge reaches the block's registers,
not its clock pin. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
5 fF. The Specification, section Port budgets of the top, derives what is left
inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift`` (100 MHz)
   * - ``host_valid``, ``host_data``, ``res_ready``
     - clk
     - 560 ps
     - 560 ps
   * - ``host_ready``, ``res_valid``, ``res_last``, ``res_data``
     - clk
     - 500 ps
     - 500 ps
   * - AHB inputs and outputs
     - hclk
     - 1,000 ps
     - 1,000 ps
   * - ``scan_in``, ``scan_out``
     - clk (chain 3 hclk)
     - 40% of the period: 500 ps (chain 3 1,000 ps)
     - 4,000 ps
   * - ``scan_en``
     - clk and hclk
     - held at 0
     - 4,000 ps
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``hresetn``
     - own clock
     - asynchronous, no budget outside; the block bounds its own path from the
       pin to every register by one period of the reset's clock
     - as in ``func``

With these budgets the top passes setup with +23.8 ps at SS and hold with
+9.0 ps (``func``) and +2.5 ps (``shift``) at FF (run ``top-eco-1``). The
worst setup path is ``host_valid`` to the host distributor.


Resets and software sequences
=============================

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each is
asserted asynchronously and released through a synchronizer in its own
domain, so the chip may release it at any time. Each must stay low for at least
four ``hclk`` cycles (10 ns) while both clocks run. The two resets may come in
any order and alone. The Interface, section Resets at the ports, gives the
port values during and after each reset and the outcome of an access in the
first cycles after one.

At power-on the chip asserts both resets with both clocks running, releases
them, and then runs the first pass:

1. Write the microcode through the ``UCODE`` window, low half before high half
   of each word, while no pass is queued.
2. Clear ``RESET_SEEN`` by writing 1 to bit 3 of ``STATUS``. Every reset of the
   ``clk`` domain sets it, power-on included.
3. Write ``PROG``, ``COUNT``, ``EPS2``, ``SCALE`` and ``I0``, then ``CTRL`` with
   ``START`` set. The transfer completes once the pass is queued.
4. Stream the 3 x ``COUNT`` words of the pass's records on the host port.
5. Take 9 result words from the result port, the last with ``res_last``.

After a reset of the ``clk`` domain alone, queued passes and streamed records
are lost. Software restarts its stream source at record 0 of the next pass,
then clears ``RESET_SEEN``, and only then sets ``START`` again. A ``START``
while ``RESET_SEEN`` is set gets ERROR and queues nothing.

The queue holds two passes, the running one included. A ``START`` with two
passes queued gets ERROR and changes nothing, so software polls ``QUEUED`` in
``STATUS`` until it is below 2 before it starts a third pass. The result FIFO
holds three whole passes, and a consumer that holds ``res_ready`` low stalls
the block without loss.


Scan
====

The block has twelve scan chains. ``test_mode`` stays at 1 for the whole scan
test, and only ``scan_en`` changes between shift and capture. Every chain
shifts on the rising edge of its clock, and no chain mixes the two clocks.

=======  =========================  =====  ======  ==============  ===========================
Chain    Contents                   Clock  Flops   ``scan_out``    Ports (in, out)
=======  =========================  =====  ======  ==============  ===========================
0        the top's own flops        clk    1,912   true            west, east
1        the top's own flops        clk    1,912   true            west, east
2        the top's own flops        clk    1,913   inverted        west, east
3        the AHB slave              hclk   875     inverted        west, west
4 to 7   chain 0 to 3 of tiles      clk    3,936   true            west, east
         0, 1, 2 and 3 in turn             to
                                           3,940
8 to 11  chain 0 to 3 of tiles      clk    3,936   true            west, east
         4, 5, 6 and 7 in turn             to
                                           3,940
=======  =========================  =====  ======  ==============  ===========================

Chain c of a tile has 984 or 985 flops (run ``tile-final-1``). The lengths and
polarities are those of the project's scan shift check on the final databases
(runs ``tile-final-1`` and ``top-eco-1``), which simulates chains 0 to 3 flop
by flop and checks chains 4 to 11 by connectivity through the tiles' simulated
chains. The reset synchronizers are not scanned. In test mode they pass
``rst_n`` and ``hresetn`` through, so the tester drives both resets as
synchronous inputs.


Views
=====

``make handoff`` collects the views below from the final databases and their
sign-off runs into ``build/handoff``, with a SHA256SUMS file. Each level has its
own folder (``tile`` and ``forcepipe``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``LEVEL.gds``
     - layout, the top's with the tiles merged in
     - the flow's final stage
   * - ``LEVEL.lef``
     - abstract: pins, supply straps, and one obstruction over the whole outline on every layer the level uses
     - ``write_abstract_lef -bloat_occupied_layers`` in the views script of the level, TT session
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model: setup and hold of each input, clock-to-output of each output, clock insertion delay
     - ``write_timing_model`` in the views script of the level, one session a corner, on its own extraction of the database
   * - ``LEVEL.v``
     - netlist of the final database
     - sign-off's export
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final database, divider ``|``
     - sign-off's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as sign-off read them at SS
     - ``write_sdc`` in sign-off
   * - ``LEVEL_vt_share.txt``
     - Vt shares of the final database
     - ``scripts/vt_share.py``
   * - ``ir_drop.txt``
     - static drop of both levels against their shares
     - ``scripts/ir_budget.py``

The views script is ``flow/tile/views.tcl`` for the tile and ``flow/forcepipe/views.tcl``
for the top. Every file comes from the final database of run ``tile-final-1``
or ``top-eco-1`` and its sign-off run.

The three SPEF files of a level are identical, because the kit has one set of
extraction rules. The SRAMs have a typical Liberty view only, so every timing
figure that rests on them is an estimate.

View check
----------

``make check-views`` runs ``scripts/check_views.py`` on the hand-off folder.
It reads every LEF, Liberty (SS, TT and FF), netlist and SDC of both levels in
fresh OpenROAD sessions with only the kit's libraries and the fakeram views,
and fails on any error, unlisted warning, missing file, instance without a
Liberty or LEF view, pin that the LEF, Liberty and netlist do not list alike,
or clock period other than the Specification's. It then times the top's
Liberty view in a wrapper of its ports at SS and FF and compares each port arc
with the top's own netlist and parasitics, with the tiles by their Liberty
views, in ``func`` at the same corner: the setup and hold requirement of every
host, result and AHB input, and the clock-to-output of every host, result and
AHB output, rise and fall apart. Each arc must agree within 5 ps. Both sides
come from the same routed database, extraction rules and cell libraries, so
they differ only by the view's table interpolation, and 5 ps is an eighth of
the 40 ps setup uncertainty. Each run also damages a copy of the SS view (the
clock-to-output of ``res_data[5]`` scaled by 1.1) and fails unless that arc,
and only that arc, is reported.

On the hand-off of runs ``tile-final-1`` and ``top-eco-1`` the check gives:

======================================================  ===============================================
Item                                                    Result
======================================================  ===============================================
pins of LEF, Liberty (SS, TT, FF) and netlist           agree, 268 tile and 317 top signal pins
reading LEF, Liberty, netlists                          no error, no unlisted warning, every instance
                                                        has its views
SDC of both levels and modes                            FAIL: written in ns with no units command, so a
                                                        session with the kit's Liberty (ps) reads a
                                                        1.25 ps clock
port arcs at SS, 942 arcs                               all within 0.1 ps of the netlist
port arcs at FF, 942 arcs                               all within 0.1 ps of the netlist
damaged view                                            caught, ``res_data[5]`` off by +81.9 ps
======================================================  ===============================================

The SDC files read correctly after ``set_cmd_units -time ns -capacitance fF``.

The arcs agree only when the view is timed bare: without a driving cell on its
inputs and without a load on its outputs. The view was written under the top's
SDC, so its input constraints already include a ``BUFx2_ASAP7_75t_R`` driving
the port, and its clock-to-output tables include the SDC's 5 fF on top of
their own load index. A chip that times the view with its own drivers and
loads counts both twice. The check prints that case too, without judging it:

==================================  =====================  =====================
View minus netlist, timed as a      SS                     FF
chip times it
==================================  =====================  =====================
input setup (pessimistic)           +1.8 to +9.9 ps,       +1.0 to +4.5 ps,
                                    ``res_ready`` +73.7    ``res_ready`` +30.9
input hold (optimistic)             the same amounts       the same amounts
clock-to-output (pessimistic)       +10.0 to +15.0 ps      +5.3 to +6.9 ps
==================================  =====================  =====================

Three more limits of the views must be known to the chip's timing:

* The views carry no on-chip variation. Their arcs match the netlist timed
  without derate, so the chip applies its own 5% to them.
* Each output has one clock-to-output table, from the latest path. The earliest
  arrival at an output is earlier by 18 to 34 ps on most outputs at SS and by
  up to 188 ps on ``res_valid`` (80 ps on ``ahb_hreadyout``, 77 ps on
  ``host_ready``), so hold at the chip's receiving registers must not be taken
  from the view.
* ``ahb_hreadyout`` has a combinational arc from ``hresetn`` (Design review,
  R18).


Known weaknesses
================

* The block is not signed off. The top's last route has 12 violations at the
  microcode SRAM's pins, one of them a short (run ``top-final-1``); the
  floorplan fix is not yet built. The tile's control inputs at ``u_tile_6``
  reach it 3.2 ps after its mean clock arrival at FF, against the 25 ps that
  the tile's constraints assume, because the tile's clock pin hangs 36.8 ps
  after its goal; hold there is +40 ps.
* One lane per tile, so the block computes 8 interactions per 48 cycles, half
  the planned rate, and 125 million interactions per second sustained on
  passes of 336 records (bench workload run).
* The SDC views are in ns without a units command (section View check).
* The LEF abstract blocks all of M7, so the reserved bands are not visible to a
  chip router without an edited abstract.
* The Liberty views hold the SDC's input driver and output load, carry no
  derate and have no early clock-to-output (section View check).
* Sign-off's DRC ran on 194 of the top's 968 windows (run ``top-eco-1``).
* The top's placement stage last ran with an intermediate SDC. A rebuild from
  the committed files has not been run (run ``top-route-2``).
* ``ahb_hreadyout`` follows the inverted ``hresetn`` pin during the reset
  (Design review, R18).
