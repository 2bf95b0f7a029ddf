Run held-1: the held-phase ECO of the one-lane top
==================================================

``make held-synth held-route held-final held-views`` (8 threads) on release 1.2's routed top,
rebuilt byte for byte in run ``rebuild-7``, then ``signoff run signoff/forcepipe_held.toml
--record -j 7`` at commit 272603b.

The fault
---------

``hresetn`` released 10 ps after an hclk edge E0, and a master that starts at once, so that its
address phase is sampled at E1. Release 1.2's slave took the phase into its held state, and at
E2, still in reset with ``ahb_hready`` low from its own wait state, went back to idle. The master
saw OKAY at E3 with nothing done. The new scenario ``ahb_first_edge_after_release`` shows it on
release 1.2's RTL, the same in both HREADY modes and on both tops::

    EPS2 write at the first hclk edge after hresetn, HREADY from the interconnect: address phase taken at hclk edge 1 after the release, 1 wait states, OKAY
    EPS2 reads 00000000 after the write at the first hclk edge after hresetn, expected 3bf409cd
    ID read at the first hclk edge after hresetn: 00000000, expected 46500100

The mend
--------

The slave drops a held phase in reset only while the first flop of the ``hresetn`` synchronizer
is low, that is while ``hresetn`` was low at the last edge. In test mode that view follows the
port, as the synchronizer's output does; the first version did not, and the project's xcheck
found ``hresetn_released`` turning X in a capture cycle (4 of 6). With the mend every sub-step
reads ``address phase taken at hclk edge 1 after the release, 2 wait states, OKAY``, and the
bench passes 16 of 16 with the new scenario in the ``reset_ahb`` run.

Two structures were tried and left:

* Sign-off's crossings check refused the first flop's fan-out (``stage 1 of 2 must feed one
  flip-flop of its own clock and nothing else``). Its reset scheme takes no single-stage chain,
  so the held configurations list the ``hresetn`` crossing as scheme other, with its reason,
  ahead of the common entries. Sign-off prints it as not verified.
* Keeping any held phase over one more edge of the reset, with a new flop and no view of the
  synchronizer, fails the locked bench in ``reset_ahb``, whose check allows only one cycle of
  low ``ahb_hreadyout`` after a phase offered during ``hresetn``::

      3919.373 ns error in reset_ahb, hresetn while pass 0 runs and pass 1 is staged: AHB slave not idle (HREADYOUT high, OKAY) during hresetn

The round
---------

``eco/cone_patch.py`` walks the fan-in of the seven one-hot state flops and of the HREADYOUT
register back to registers and ports in the patched synthesis: 154 cells. ``eco/eco.tcl`` then
needed four fixes before it ran: it finds bused registers by their escaped names, reads port
loads behind the input and hold buffers (``ECO_PORT_BUFFERED``), sweeps the old cones by name
(a cell reached twice crashed ``dbInst::destroy``), and places a cell that joins only new cells
after its neighbours. The round's fill takes the prefix ``HELD_FILL_``, since release 1.2's
``ECO_FILL_`` names came back at other places and the frozen check read them as moved.

=========================================  ============================
item                                       result
=========================================  ============================
cells added (cones)                        154
gates of the old cones removed             36
fill taken out and put back                852 and 787
nets routed again                          245, 0 violations
cells of release 1.2 moved                 0
=========================================  ============================

Sign-off
--------

The first whole run, at commit ad23bc0, failed only ``rebuilt``: the
work folder lacked the bump list that run ``rebuild-7`` had written in its own build folder. With
it copied in, ``signoff run signoff/forcepipe_held.toml --record -j 7`` at commit 272603b ends in
SIGNOFF PASS (31 passed; antenna, faults and record not applicable), and ``runs/signoff.csv``
came out unchanged against the first run's rows. It ran beside the release runs, the
derivative's sign-off and a CI run, with mutants taking 43 minutes under that load.

=========================  ================  ================
figure                     release 1.2       ``held-1``
=========================  ================  ================
setup slack at SS          +44.2 ps          +43.4 ps
hold slack at FF           +9.6 ps           +9.6 ps
power at SS, workload      99.9 mW           99.9 mW
SLVT / RVT share           20.39 / 67.80%    20.47 / 67.72%
=========================  ================  ================

Among the checks: crossings 11 of 11 with ``hresetn`` listed as other and not verified, frozen
7 of 7, bench 16 of 16, gatesim 24 of 24, equivalence 6 of 6 and goals 5 of 5.
``levels`` read the tile's whole run of ``rebuild-7``'s tile (PASS). DRC ran on sign-off's
sampled windows only, as for every release.

Own checks
----------

``make own-checks`` on these databases and runs passed all eight: xcheck, scan shift, both Vt
shares, layout figures, flat timing (func and shift, +17.2 ps setup at SS and +9.6 ps hold at
FF, tile control inputs ``ucode`` 27.6 ps, ``jword`` 40.4 ps and ``rst_n`` 70.0 ps after the
tile's mean clock arrival), summed IR and port paths.

``make handoff`` (34 files) and ``make check-views`` on these databases passed 17 of 17, with
every port arc of ``tile`` and ``forcepipe`` within 5 ps of its netlist at SS, TT and FF and both
damaged views caught.
