Top: VSS drop at the microcode SRAM
===================================

Sign-off read the top's VSS drop at 2.47% (15.58 mV at the microcode SRAM, (10.4, 128.8) um)
against the top's 2.25% share of the 3% budget, while VDD read 1.43% (9.01 mV at ``u_jbuf_0``)
(run ``top-eco-1``). The maps of both rails of that run are ``ir-top-eco-1-vdd.png`` and
``ir-top-eco-1-vss.png`` in this folder, written by ``flow/forcepipe/ir_picture.py`` from
sign-off's voltage files. VSS is hot only at the west end, and only around the SRAM.

Cause
-----

The M7 and M9 straps stand in pairs of one net every 10 um: VDD at 5 and 15 um, VSS at 25 and
35 um, and so on every 40 um. M8 reaches M6 only through an M7 strap of its own net, and the
SRAMs' supply pins meet only the spine's M5 straps. The microcode SRAM (x from 2.05 to 18.77 um)
and the logic of the west section lie wholly under the first VDD pair. VDD goes straight up
there, but VSS has no way down west of 25 um: 7.21 mA of VSS current crossed x = 19 um sideways
on eleven 0.288 um M6 straps, up to 0.86 mA on one, to reach M7 at 25 um. Only 0.34 mA of VDD
crossed the same line. Everywhere else in the block each rail meets M7 within 15 um from both
sides, so only the west end was one-sided, and only for VSS.

Fix
---

``flow/forcepipe/pdn.tcl`` now puts a second M7 strap on every mesh line, of the other rail,
1.5 um east of the first (VSS at 5.956 um beside the VDD strap at 5 um, VDD at 25.956 um beside
the VSS strap at 25 um, and so on). Both rails now meet M6 on every line, at both ends of the
block too. M8, M9, the bumps and the M7 reservation are unchanged: the new straps stand about
1.5 um clear of the reserved bands. Power straps now take 12.8% of the M7 tracks instead of 6.4%,
and 53.7% of the tracks stay free for the top's own signals (60.1% before).

Before the rebuild the change was estimated with OpenROAD's ``analyze_power_grid`` on a copy
of the ``top-eco-1`` database whose grid was built again with the new script, with sign-off's
feed points and per-instance power. With the old grid this setup gave sign-off's figures to the
last digit; the estimating script was a scratch script and is not in the repository.

================  ==========================  ==========================
rail              ``top-eco-1`` (sign-off)    new grid, estimate
================  ==========================  ==========================
VDD               9.01 mV, 1.43%              5.86 mV, 0.93%
VSS               15.58 mV, 2.47%             8.48 mV, 1.35%
================  ==========================  ==========================

Result
------

Run ``top-final-1`` (the top of run ``rebuild-1`` with the new grid, taken on from its global
route at commit d39ca96), sign-off's static drop at SS::

    VDD  Worstcase IR drop: 5.68e-03 V   Percentage drop  : 0.90 %
    VSS  Worstcase IR drop: 8.60e-03 V   (1.37%)

================  ==========================  ==========================  ====================
rail              ``top-eco-1``               new grid, estimate          ``top-final-1``
================  ==========================  ==========================  ====================
VDD               9.01 mV, 1.43%              5.86 mV, 0.93%              5.68 mV, 0.90%
VSS               15.58 mV, 2.47%             8.48 mV, 1.35%              8.60 mV, 1.37%
================  ==========================  ==========================  ====================

Both rails are now within the top's 2.25% share. VSS stays about 3 mV worse than VDD because the
VSS bumps stand 20 um further from the west end than the VDD ones. The layout of ``top-final-1``
is not clean (record ``rebuild-1``), but its grid and its cells are those of the next build: the
microcode SRAM moves by 24 nm.
