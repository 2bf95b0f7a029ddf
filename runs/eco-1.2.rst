Functional ECO of the top for release 1.2
=========================================

Runs ``eco-1`` and ``eco-2``: ``make eco-route eco-final`` (8 threads) on the released routed
database of the top, the one of run ``rebuild-3``, whose SHA-256 record ``handoff-1.1`` gives.
Run ``eco-2`` was then signed off with ``signoff run signoff/forcepipe_eco.toml --record -j 7``
and checked by every own check, and its views were written and checked (run ``views-1.2``).

The patch
---------

``eco/hreadyout_register.patch`` takes the gate from the ``hresetn`` pin out of the AHB slave,
so that ``ahb_hreadyout`` is the slave's register alone. ``eco/hreadyout_bench.patch`` changes
the bench to the Interface's new text (first access after ``hresetn`` taken at the second edge
with one wait state, whichever slave drives ``ahb_hready``) and adds the assertion that
``ahb_hreadyout`` changes only at a rising hclk edge.

A first bench run of the patched copy failed in ``reset_ahb``, where the bench offers a write
while ``hresetn`` is low::

    3916.873 ns error in reset_ahb, hresetn while pass 0 runs and pass 1 is staged: AHB slave not idle (HREADYOUT high, OKAY) during hresetn

The slave reads only the output of its reset synchronizer, so it cannot tell an edge inside the
reset from the edge that ends it, and it answers such an address phase with one cycle of
``ahb_hreadyout`` low, as at the last edge. AHB-Lite forbids the transfer, and the slave drops
it. The Interface now says so, and the bench's check during ``hresetn`` allows that one cycle
after an offered address phase. Every other case is as before. After that, all 12 runs pass on
the patched copy.

The bench patch alone on release 1.1's RTL fails the run that holds ``reset_ahb``,
``ahb_first_cycle_after_reset`` and ``hresetn_start_sweep``, with the assertion's 12 errors
before the bench stops, for example::

    4725.836 ns error in reset_ahb, hresetn across a microcode write: HREADYOUT changed to 0 1.463 ns after the last rising hclk edge, with hresetn 1
    3993.613 ns error in hresetn_start_sweep, hresetn 0.295 ns into the START of pass 1: HREADYOUT changed to 0 0.670 ns after the last rising hclk edge, with hresetn 1

The unpatched bench still passes on the unpatched RTL.

Synthesis of the patched copy gave the same netlist as release 1.1's for every module but the
AHB slave (74 cells fewer) and the top's port list, except that one unchanged reduction column
came out with the same 2,322 cells and 74 flops in another order and numbering. The new
synthesis names the register ``ahb_hreadyout$_DFFE_PP_`` after the port,
which the ECO maps back to ``hreadyout_q$_DFFE_PP_``. The changed endpoint's cone is one
``INVx1`` from the register's ``QN``.

Rounds
------

=====================  ==============================  ==============================
item                   ``eco-1``                       ``eco-2``
=====================  ==============================  ==============================
cone                   INVx1 at (2.38, 105.03) um,     the same
                       AOI21 and AND2 removed
pin buffers            2 to 3 um from the pins in x,   3.8 to 4.6 um from the pins,
                       but 15 to 16 um above them      within 0.8 um of their rows
fill taken out         96                              184
nets routed again      13                              13
router violations      46, 4, 8, 0 (4 iterations)      89, 2, 0 (3 iterations)
=====================  ==============================  ==============================

In ``eco-1`` the legalizer placed the four buffers up to 18.2 um from their starts. The input
buffers, flops and clock roots beside the west pins left no fill within 3 um of them, so the
window that the stage cleared held no room. ``eco-2`` clears 8 um in from a pin, and the buffers
stand 3.8 to 4.6 um from it. The round took 35 minutes, most of it in the router's pin access
and three passes over the whole die.

Sign-off
--------

The whole run passed 30 checks and failed ``frozen`` on its except list alone::

    FAIL  frozen       6 of 7 items passed, 180 s
            fail listed: 190 frozen.except names that match no change: ECO_FILL_*, eco_pin_buffer_scan_in_10, ...
            note: placement: frozen.except allows 2 changes

Sign-off's placement and clock-tree comparisons see neither added cells nor fill, so only the
two removed gates are changes. ``eco/frozen_except.py`` now lists only those and stops on any
change that the round does not expect. On the same database ``--only frozen,rebuilt`` then
passed::

    PASS  frozen       7 of 7 items passed, 107 s
    figures: cells_added=5 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=14

The goals were first written counting fill (193 cells added, 186 removed) and were set again
from the same patch without it (5 and 2) before the commit. Fourteen nets were routed again
against the 13 that the stage tore up, so the router moved one neighbour.

==============================  =========================  =========================
item                            ``rebuild-3`` (1.1)        ``eco-2``
==============================  =========================  =========================
setup, SS                       +42.3 ps                   +44.2 ps
hold, FF                        +9.6 ps                    +9.6 ps
port-register skew, clk, FF     47.1 ps                    47.1 ps
static IR drop, VDD / VSS       0.90% / 1.36%              0.90% / 1.36%
power at SS                     99.9 mW                    99.9 mW
cells after synthesis           32,839                     32,765
cells in the final database     36,357                     36,360
SLVT / RVT                      20.39% / 67.80%            20.39% / 67.80%
bench, coverage                 12 of 12, 98.91% / 97.78%  12 of 12 (patched bench),
                                                           98.91% / 97.77%
mutants, all / control          30 of 30, 20 of 20         30 of 30, 19 of 20
equiv against files.synth       pass                       pass, 6,624 registers
==============================  =========================  =========================

The one control mutant that survives is number 92, ``frontend_load`` stuck at 1 in
``lane.sv``, which record ``equivalence-1`` proves unobservable at the ports (``make
equivalence``). The draw moved because the patched copy's sources have another path.

Own checks on the database of ``eco-2``: xcheck 6 of 6 on the patched RTL, scan shift 18 of 18,
Vt shares 4 of 4, layout figures 7 of 7 (6 reported), flat timing 4 of 4 (+17.2 ps setup at SS,
+9.6 ps hold at FF, ``ucode`` 27.6 ps after the tile's mean clock arrival), IR 6 of 6 (sum 1.01%
on VDD, 1.46% on VSS), port paths 2 of 2 (no path on the tile or the top).

Port paths
----------

``make own-port-paths`` on release 1.1's netlists::

    port_paths forcepipe: netlist build/signoff/forcepipe/layout/final.v
      hresetn -> ahb_hreadyout  81.8 ps
    port_paths forcepipe: 1 paths from inputs to outputs, FAIL
    port_paths tile: 0 paths from inputs to outputs, PASS

and on the sign-off netlist of ``eco-2``::

    port_paths forcepipe: 0 paths from inputs to outputs, PASS

Paths through preset and clear arcs are not searched, as OpenSTA leaves those arcs off. With
them on, ``rst_n`` reaches ``res_valid`` and ``host_ready`` through the clears of their
registers, which the Interface gives as low from the moment ``rst_n`` falls.

Views
-----

Run ``views-1.2``: ``make eco-views`` on the database of ``eco-2`` (4 threads, 19 minutes), then
``make handoff`` and ``make check-views``, 17 of 17::

    worst forcepipe hold: scan_in[4] fall at SS, -1.4 ps
    worst forcepipe setup: scan_in[4] fall at SS, +1.5 ps
    PASS forcepipe port arcs at SS: 1246 setup, hold, clock-to-output and early output arcs within 5 ps of the netlist

``scan_in[8]`` to ``scan_in[11]`` were up to 4.9 ps off at SS in run ``views-1.1`` and are
within 1.5 ps now, like the other inputs. The boundary correction of the top's input arcs is
at most 1.0 ps (``scan_in[8]`` at SS), where it was 7.9 ps. Each corner has one arc fewer, the
one from ``hresetn`` to ``ahb_hreadyout``, whose clock-to-output at SS is now 389.3 ps from
hclk, 18.8 ps after its earliest path.

The clean rebuild of run ``rebuild-4`` repeated this round byte for byte (record ``rebuild-4``).
