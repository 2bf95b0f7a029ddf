=========================
Design review of the plan
=========================

The plan of the block was reviewed before design work against the requirements
and the plan alone. The review worked concrete cases through it step by step,
recomputed its budgets, and reports only faults that a failing case shows. Each finding in the table was accepted,
and the Specification and the Interface carry its fix. Rows R14 to R16 were
found later, while the interfaces between the parts of the design were fixed,
and are given with their failing case and fix in the same form. Rows R20 to
R23 come from a second review of the plan, which worked the resets and the pass
queue through once more. It also reopened R17 and R18.

The plan had two lanes per tile. After the first synthesis the block was set
to one lane (Specification, section Levels, clocks and modes), and the failing
cases below keep the figures of the plan. Two of them now apply to the shipped
block directly. The one-lane tile is 91.53 x 61.02 um, a tile under 70 um tall
as in R7, so the top is widened by a west section of 28.944 um (run ``top-cts-1``). For R10 the
sustained workload measures 48.0 cycles per interaction per lane, 131.3 cycles
of overhead per pass and 125 million interactions per second, against a kernel
rate of 133 million. The change to one lane has not had a review of its own.

The review found these parts sound: the host stream bandwidth (24 words needed
and 45 write slots free per 48 cycles), the register-file bandwidth (about 80
of 96 reads and 40 of 48 writes per iteration), the issue-to-use distance of 6,
the column skew of the reduction, SRAM read timing, the tile area and outline,
and the pin counts on the tile edge and on the top's west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 48 write-backs in 48 cycles, operations issued in cycles 43 to 47 of
       the body write back in cycles 0 to 4 of the next iteration. A bubble at
       the loop head that took its write enable from the all-zero word would
       drop the result of cycle 43 or put a later one into its register.
     - serious
     - Each operation carries its write-back address and enable, and its
       accumulator update, down its own pipeline from the word that issued it.
     - Host stream with random gaps of 1 to 100 cycles, every result word
       compared with the model: scenario ``host_gaps`` of the top-level
       testbench, and ``kernel_bubbles`` for bubbles at the loop head.
   * - R2
     - Records were assigned before their pass's count was known. Pass B of 3
       records waits behind a long pass A, the host streams B and then C, and
       C's first records fill B's last round, where null records belong.
     - serious
     - A two-entry pass queue in the clk domain holds each started descriptor.
       The distributor fills and pads from the descriptor of the pass it
       fills and starts each pass at tile 0. ``host_ready`` is low while no
       queued pass lacks records.
     - Scenario ``back_to_back``: passes of 200, 12, 100, 3 and 16 records back
       to back with a gapless host and staging writes right after each
       ``START``. The plan's 2,000-record pass is not run. The ``workload``
       scenario adds back-to-back passes of 336 records.
   * - R3
     - Records were checked only at the loop head, but a software-pipelined
       prologue reads rounds 0 and 1 before that. A pass of 8 records, one
       round, gives a loop count of -1.
     - serious
     - Every j-read and accumulator update is in the body. The sequencer
       checks before each iteration, the first too, and the pipeline fills
       and drains on null rounds.
     - Scenario ``back_to_back``: passes of 0, 1, 8 and 9 records, some with
       their first or last host word held back after the start. No run holds
       the first word back by exactly 200 cycles.
   * - R4
     - ``hresetn`` during a microcode write cleared the crossing's address and
       data while the clk side still sampled them, so word 0 was written or a
       torn word landed. ``rst_n`` during a status read gave OKAY with data 0
       instead of ERROR.
     - serious
     - The crossing's address and data registers have no reset. The hclk side
       synchronizes ``rst_n`` itself and ends a pending request with ERROR.
       After ``hresetn`` it raises no request until the acknowledge is low.
     - Each reset alone, swept over eight phases of a microcode write and of a
       status read, checking word 0 and each response: scenarios
       ``reset_clk`` (``rst_n``) and ``reset_ahb`` (``hresetn``).
   * - R5
     - ``rst_n`` falls after word 0 of a record. The registered ``host_ready``
       still takes word 1, which is lost, the host resumes with word 2, and
       every later record is shifted by one word.
     - serious
     - ``host_ready`` is forced low as soon as ``rst_n`` asserts and stays low
       until a pass is queued. ``RESET_SEEN`` tells software that the clk
       domain was reset.
     - ``rst_n`` alone after word 0 of a record in mid-pass, then a host
       transfer and a status read in the first cycle after the release:
       scenario ``reset_clk`` (record 13 of its fifth pass).
   * - R6
     - A model that runs the microcode image agrees bit for bit with RTL that
       runs a wrongly scheduled kernel, for example a read at distance 5 that
       returns the previous interaction's value.
     - serious
     - The model computes each interaction from the equations in the specified
       FP32 order. The assembler rejects reads closer than the issue-to-use
       distance and schedules that break the bubble rules.
     - The assembler rejects a schedule with one read a cycle early
       (``tests/test_asm.py``, case ``bad_schedule_read_5_words``), and the
       Python executor of the microcode gives results that differ from the
       model for it (``tests/test_kernel.py``). The RTL bench has not been run
       with that mutant.
   * - R7
     - A 2:1 top with tiles of height H leaves a spine of H + 18 um, but an
       upright buffer with its halos needs 88 um. Any tile under 70 um tall,
       such as a one-lane tile of 82 x 55 um, breaks the floorplan.
     - serious
     - The spine is at least 93 um. A shorter tile widens the top instead, and
       the extra width becomes a west-end section.
     - ``scripts/check_floorplan.py`` in CI on the placed tile (run
       ``tile-place-1``) and on the placed top (run ``top-route-2``).
   * - R8
     - The IR shares were taken of 0.7 V at the typical corner, 21.0 mV in
       all, while the limit of 3% applies at SS and 0.63 V, which is 18.9 mV.
     - serious
     - Static drop is analysed at SS at both levels and split into 0.75%
       (4.7 mV) for the tile and 2.25% (14.2 mV) for the top.
     - Static IR runs of the tile and the top at SS, summed per rail against
       18.9 mV by ``scripts/ir_budget.py``: 1.01% on VDD and 1.46% on VSS
       (run ``rebuild-3``). The top's own drop is 0.90% on VDD and 1.36% on
       VSS, each within its 2.25% share.
   * - R9
     - Tiles 0 and 4 both saturate lane 0's x acceleration. The column adds
       1 + 1, and the flag word shows bit 1 instead of bit 0.
     - moderate
     - The control word selects sum, minimum or OR for each drained word.
     - A directed case that saturates one accumulator in both tiles of a
       column: scenario ``values`` (tiles 0 and 4 saturate ax).
   * - R10
     - The slope of two passes cancels about 126 cycles of overhead per pass,
       so a pass of 336 records runs at about 251 million interactions per
       second while the figure still says 48 cycles.
     - moderate
     - The limit stays on the kernel rate, as the requirements state it. The
       sustained workload also runs back-to-back passes of 336 records and
       reports the sustained rate and the overhead per pass. The next
       descriptor is queued early, so its i-load and fill overlap the running
       pass.
     - Scenario ``workload`` in sign-off's bench (run ``rebuild-3``): 48.0
       cycles per interaction per lane, 131.3 cycles of overhead per pass.
   * - R11
     - With capture in ``func`` (``test_mode`` = 0), every top register takes
       its reset from the unscanned synchronizer flops, so ATPG can neither set
       nor observe the reset terms.
     - moderate
     - ``test_mode`` stays 1 for the whole scan test. The ``shift`` mode leaves
       ``scan_en`` free, so its 100 MHz timing covers shift, and a capture of
       one clock at a time with ``rst_n`` and ``hresetn`` held still.
     - A four-state Icarus run of one capture cycle with the synchronizer flops
       at X, in which no top register captures X: ``tests/xcheck``, on the
       RTL.
   * - R12
     - A spine register that feeds a tile input register over a short wire
       misses hold at FF by about 45 ps behind a 90 ps tile tree, on every
       ``ucode``, ``jword`` and ``rst_n`` bit.
     - moderate
     - The tile's views carry its insertion delay, the top's tree balances the
       spine registers against it, and the tile's port budgets are derived on
       that basis.
     - Sign-off's hold at FF with the tiles by their views (+9.6 ps in both
       modes), and ``scripts/flat_timing.py`` across the hierarchy (+14.8 ps
       of hold at FF on the worst boundary path, and the earliest ``ucode``
       bit 27.6 ps after the tile's mean clock arrival against the 25 ps that
       the tile's constraints assume), both on run ``rebuild-3``.
   * - R13
     - The SRAM hold is a flat 50 ps at every corner, and an RVT scan flop that
       drives the pin directly misses it at FF by 8 to 16 ps on all 1,178 SRAM
       inputs.
     - moderate
     - Each SRAM is clocked from an earlier tap than its input registers, by
       about 60 ps at FF. Hold buffers cover only the rest and are counted in
       the top's size.
     - The top's FF hold after the tree, at the SRAM pins: at least +42.8 ps
       (run ``top-route-2``). In sign-off's hold at FF of run ``rebuild-3`` the
       worst of the 1,178 SRAM inputs has +24.0 ps (``u_jbuf_5``, ``ce_in``).
   * - R14
     - The plan lists the multiplier and adder result registers as operand
       sources. With the two read ports, the front end, four staged fields,
       three i-velocities and ``eps2`` that leaves three of the 16 source codes
       for constants, but the kernel needs five (0.5, 1.5, 3.0, -0.0 for exact
       moves on the adder and 1.0 for moves on the multiplier).
     - moderate
     - The result registers are dropped as sources. All values reach the
       operands through the register file at the issue-to-use distance of 6,
       which the schedule keeps anyway, and the freed codes carry -0.0, 1.0 and
       3.0.
     - The assembler's check of read distances (``tests/test_asm.py``), the
       comparison of all result words with the model in every scenario of the
       top-level testbench, and scenario ``custom_kernel`` for the constant
       and staged sources.
   * - R15
     - The j-staging register holds one record at a time, but with about three
       interactions in flight a record's mass, index and skip flag are needed
       up to three iterations after it was loaded. A self record followed by an
       ordinary one would be counted with the wrong skip flag, and mr would use
       a later record's mass.
     - serious
     - A four-entry record history keeps the skip flag and index of each
       record, and accumulator and nearest-neighbour updates name their record
       by age. The kernel moves the mass into the register file while the
       record is staged.
     - Scenario ``values`` (self-interaction and null records in a round of
       12 records with a different mass each) and ``custom_kernel`` (record
       age 3), compared with the model. The assembler rejects an age that does
       not match the schedule (case ``bad_schedule_wrong_age``). No run puts a
       self record at every position of a round.
   * - R16
     - The plan has the host fill one half of a buffer while the tile reads the
       other, but does not say where a pass begins when the previous one ended
       inside a half. Pass A of 100 records fills 13 rounds of half 0. If pass
       B continues in half 0, the host may not write there while the tile reads
       it, and B's first round never arrives. If B starts a fresh half instead,
       every short pass takes a whole half.
     - serious
     - The buffers are a ring of 84 record slots with round credit. Rounds are
       written in order across passes and released when read, which keeps the
       two halves of the plan and lets a pass start anywhere in either half.
     - Scenarios ``back_to_back`` (passes of 100 and 12 records and the
       sequences of R2 with a gapless host) and ``workload``.
   * - R17
     - ``hresetn`` during a START. The clk side copies the staging registers
       when it first sees the request, while ``hresetn`` clears them on the
       next hclk edge. A START cut at the wrong phase can queue a pass whose
       descriptor is partly cleared, so its results belong to no descriptor that
       software wrote.
     - moderate
     - ``hresetn`` no longer ends a request once it is raised, so the clk side
       always finishes and acknowledges it. The staging registers are cleared
       only when the crossing is idle, and the slave stays in reset until then.
       A START cut by ``hresetn`` queues its pass with the descriptor as
       written, or none. The three-sample check on the clk side is removed.
     - Scenario ``hresetn_start_sweep`` of the top-level testbench, with
       ``hresetn`` swept over a START and the results of any queued pass
       compared with the model.
   * - R18
     - ``ahb_hreadyout`` follows the inverted ``hresetn`` pin until the slave's
       synchronized reset releases, so the port has a combinational path from
       an asynchronous input, and a glitch on ``hresetn`` reaches the
       interconnect's HREADY multiplexer.
     - minor
     - Fixed in release 1.2 by an ECO of the routed top. ``ahb_hreadyout``
       comes from its register alone, which every hclk edge of the slave's
       reset sets while the bus is idle. An address phase that the slave holds
       over the end of its reset gets wait states from that register until
       the reset has ended (R23, R25), whichever slave drives ``ahb_hready``.
       Release 1.1 kept the gate, bounded by the reset's ``set_max_delay``.
     - Scenarios ``ahb_first_cycle_after_reset``, ``reset_ahb`` and
       ``hresetn_start_sweep`` of the ECO's testbench, whose assertion that
       ``ahb_hreadyout`` changes only at a rising hclk edge fails on release
       1.1's RTL. The port-path check (``make own-port-paths``) finds no path
       from an input to an output of the ECO's netlist and finds ``hresetn``
       to ``ahb_hreadyout`` in release 1.1's.
   * - R19
     - The one-lane tile holds the same four-stage arithmetic for one lane, so
       the block delivers 8 interactions per 48 cycles instead of 16. The
       two-lane tile came to 38,649 cells, 1.4 times the plan.
     - moderate
     - Accepted by the requirements (1 to 2 lanes, throughput in proportion).
       ``LANES`` stays a parameter, and the two-lane tile is still tested at
       unit level.
     - The unit bench of the tile at ``LANES`` = 1 and 2
       (``tests/unit/run_tile.py``), and the rate figures of scenario
       ``workload``.
   * - R20
     - ``rst_n`` falls just before an hclk edge while a STATUS read crosses.
       The hclk copy of the clk reset asserts at once and reaches the slave's
       state, request, ``ahb_hreadyout`` and ``ahb_hresp`` registers inside
       their setup window, while the hclk logic is not in reset, so the
       transfer can end in a mixed or metastable state.
     - serious
     - The asynchronous capture stays, so a short pulse is still seen, and its
       output passes through two more hclk flops without asynchronous clear
       before the slave or the crossing uses it. A crossing access now gets
       its ERROR at the third hclk edge after ``rst_n`` falls, two edges later
       than before.
     - Scenario ``reset_clk_ahb_abort`` of the top-level testbench.
   * - R21
     - ``rst_n`` alone while the host streams pass A. Software stages pass B and
       sets START, the host carries on with A's remaining words, and B takes
       them as its own records, so every result of B is wrong and the host
       stream stays shifted.
     - serious
     - A START gets ERROR and queues nothing while ``RESET_SEEN`` is set.
       Software restarts its stream source at record 0 before it clears
       ``RESET_SEEN``.
     - Scenario ``start_after_reset_clk`` of the top-level testbench.
   * - R22
     - START while one pass runs and a second waits for records. A third
       descriptor would overwrite an entry in use or be pushed past the two
       entries.
     - moderate
     - None needed. The copy into the queue is enabled only while fewer than
       two passes are queued, and the START then gets ERROR with the queue
       unchanged. The Interface now states when a finished pass frees its
       entry, four clk cycles after ``BUSY`` falls.
     - Scenario ``start_queue_full`` of the top-level testbench.
   * - R23
     - A master whose ``ahb_hready`` comes from the interconnect's default
       slave writes ``COUNT`` in the first cycle after ``hresetn`` rises. Its
       address phase is sampled at the second hclk edge, while the slave's
       synchronized reset still holds it idle, and the data phase ends with
       OKAY and nothing written.
     - serious
     - The slave keeps the address phase sampled at the last edge of its reset
       and serves it after one wait state. R25 extends this to the first edge
       after ``hresetn`` rises. Phases sampled while ``hresetn`` is low are
       dropped.
     - Scenario ``ahb_first_cycle_after_reset`` of the top-level
       testbench.
   * - R24
     - A front end with a shorter latency than the multiplier writes the
       register file directly. Its write in the first body word and a
       multiply from the last body word land in the same cycle when exactly
       one bubble stands at the loop head, and one result is lost.
     - serious
     - None needed. The front end's result is read as its own operand source
       and never written to the register file, and both the multiplier and
       the adder write back six words after issue, so bubbles move every
       write-back alike. The assembler rejects two write-backs in one word
       and any read whose value would depend on the bubble count.
     - Scenario ``kernel_bubbles`` of the top-level testbench (1, 2, 3 and 8
       bubbles forced from the host port), the tile's unit bench with 1, 2, 3
       and 7 bubbles at every loop head, and an assembler test that rejects a
       read whose source changes with exactly one bubble.
   * - R25
     - An address phase sampled at the first hclk edge after ``hresetn`` rises
       was dropped at the second edge, while the slave's reset still lasted,
       and the transfer ended with OKAY and nothing done. A master whose reset
       is released with ``hresetn`` can start at that edge.
     - serious
     - The slave keeps a held address phase once the first flop of its reset
       synchronizer has seen ``hresetn`` high, and serves it when its reset
       ends. An ECO of the routed tops of both blocks.
     - Scenario ``ahb_first_edge_after_release`` of the ECO's and the
       derivative's testbenches: a master whose first address phase is at the
       first edge after a synchronous release writes a staging register and
       reads it back, and reads ``ID``, each with ``ahb_hready`` from the
       interconnect and from this slave. It fails on release 1.2's RTL.

Dual-lane derivative
====================

The plan of the dual-lane derivative, the block at two lanes per tile beside
the released one-lane block, was reviewed once in the same way against the
requirements, its plan, and the one-lane block's Specification, Interface,
RTL, scripts and records. Each finding was accepted, and the plan carries its
fix. The last column gives each row's result on the derivative's final
databases of run ``dual-release-1``.

The review found these parts sound: the plan's outline arithmetic as written,
268 pins on a 126 um edge, the RTL's readiness for a 17-word drain (item
select, flag bits, lane 1's i-loads and its own self-skip history), the bench
bound of 16 interactions per 48 cycles, the sustained rate of about 249
million interactions per second, power of about 130 mW at a lower density
than the one-lane top, the tile's IR drop, scan chains of about 1,800 flops,
the 135 um column hop at 1.25 ns and the 25 ps hold budget at the tile inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan took the two-lane tile's core for its die. The
       Specification's derivation gives 5,672 um2 to place, 5,899 um2 after
       the 4% growth and a core of 10,171 um2 at 58%. Held at 123.55 x
       82.35 um, the core is 9,734 um2 and the cells fill 60.6% of it, and the
       top's outline, spine and the place of the microcode SRAM follow from
       the wrong tile.
     - serious
     - The tile's outline comes from its synthesized cells by the one-lane
       tile's script, about 126.4 x 84.2 um, and the top's from its floorplan
       script, about 541 x 271 um with a spine above 101 um and no west
       section, so the microcode SRAM stands at the west end of column 0's
       spine.
     - The floorplan check (``scripts/check_floorplan.py``, levels
       ``tile_dual`` and ``forcepipe_dual``) on the first placement and
       floorplan: the tile 125.982 x 83.970 um at 56.50% with taps before its
       growth (run ``tile_dual-place-1``), the top 539.46 x 269.73 um with a
       spine of 101.79 um and no west section (run
       ``forcepipe_dual-floorplan-1``). On the final database of run
       ``tile_dual-final-1`` the cells filled 59.18% of the core with the
       tap cells, because the tile grew 5.6% after placement where the
       outline allowed 4%. The derivative's outline now allows 5.6%
       (126.792 x 84.510 um), and on the final database of run
       ``dual-release-1`` the cells fill 58.69% of the core with the tap
       cells (6,024 of 10,263 um2) and 58.35% without them (sign-off's cell
       area of 5,988 um2): the layout-figures check passes within its one
       point.
   * - D2
     - A wrapper cannot change the tile master. ``forcepipe`` instantiates
       ``tile`` by name, so a ``forcepipe_dual`` around it links the one-lane
       macro, whose 268 pins are the same, and nothing complains. If the top
       names ``tile_dual`` instead, the floorplan, clock, grid and check
       scripts stop, because they select the tile by the name ``tile``.
     - serious
     - The derivative's top links ``tile_dual`` for its lane count of 2 and
       stops at elaboration for any other count. Every flow and check script
       takes the master's name from one variable whose default is ``tile``.
     - The synthesized ``forcepipe_dual`` links eight ``tile_dual``
       instances with the two-lane tile's views, and the floorplan check finds
       them by that master (run ``forcepipe_dual-floorplan-1``). The bench on
       the derivative's RTL checks 17 words in every pass. On the final
       layouts of runs ``forcepipe_dual-layout-1``, ``dual-release-1`` and
       ``forcepipe_dual-eco-3`` the routed database and sign-off's netlist hold ``tile_dual`` at
       ``u_tile_0`` to ``u_tile_7`` and no ``tile`` (``make
       dual-own-tile-instances``, seen to fail on a netlist with one
       one-lane tile), and sign-off's gate-level simulation of the bench
       passes on the synthesized and the final netlists of both levels.
   * - D3
     - Folding the ECO into ``rtl/`` breaks the released block's rebuild. The
       ECO's source script applies its patches without fuzz or offset, so a
       folded patch no longer applies, and a line added above a hunk moves it.
     - serious
     - ``rtl/``, ``tb/`` and the released flows stay as released. The
       derivative is a copy of them with the ECO's two patches and then its
       own, in ``dual/`` (``make dual-source``).
     - CI applies the derivative's patches without fuzz or offset
       (``make dual-source``). The one-lane netlists and databases rebuilt by
       the changed scripts equal release 1.2's by SHA-256 (record
       ``one-lane-equality``).
   * - D4
     - A 17-word result FIFO drops the second pass. With 5-bit pointers and the
       sequencer's depth of 32 for its credits, a second back-to-back pass
       writes pointers 17 to 31, which enable no entry, and 15 of its 17 words
       are lost.
     - serious
     - None in the RTL. The 32-word FIFO already holds a 17-word pass, and the
       sequencer's credits follow ``RESULT_WORDS``.
     - Scenario ``two_lanes`` of the derivative's bench: two
       back-to-back passes with ``res_ready`` held low, then words taken until
       the FIFO holds 32, then released, every word compared with the model.
   * - D5
     - The lane count is invisible at the ports. ``ID`` read the same in both
       blocks and the sequencer trusts the image's drain count, so a two-lane
       image on the one-lane block with ``res_ready`` low drains 34 words into
       33 places and drops one.
     - serious
     - ``ID[3:0]`` holds the lane count minus one, so the one-lane ``ID`` is
       unchanged, and the Interface says that software must load the image
       built for that count. A mismatched image stays a known weakness of both
       blocks, because a guard would change the released block's RTL.
     - Scenario ``two_lanes`` reads ``ID``'s lane field on the
       derivative (1), and the AHB scenarios of both benches read the whole
       ``ID`` (0x4650_0101 and 0x4650_0100). The model tests and the tile's
       unit bench run each image on tiles of the other lane count. The FIFO
       overrun of a mismatched image at the top is not simulated.
