Hand-off views of release 1.1 and their check
=============================================

Run ``views-1.1`` wrote the timing views of both levels again from the final databases of run
``rebuild-3``, with the scripts of commit 4588961. The tile's came from ``make tile-views`` and
``make top-tile-views``. The top's came from the three sessions of ``flow/forcepipe/views.sh``,
the three corners side by side (``VIEW_CORNERS``). After a fix in the model script, its model
and boundary sessions were run again by hand on the database session's files. ``make handoff``
then ran at commit 2cb64da (33 files) and ``make check-views`` on its folder, once with the
defaults (3 sessions of 4 threads, 4 minutes) and once at the release commit beside the release
runs (2 sessions of 2 threads).

The views
---------

Each level now ships ``LEVEL_CORNER_late.lib`` and ``LEVEL_CORNER_early.lib`` at SS, TT and FF,
for ``read_liberty -max`` and ``-min``. Both come from one ``write_timing_model`` library of the
corner. The early one moves each output's clock-to-output tables down by its latest minus its
earliest arrival, and nothing else. At SS that is 213.8 ps on ``res_valid``, 76.2 ps on
``ahb_hreadyout`` and 18 to 47 ps on the other outputs; at FF 124.4 ps on ``res_valid``.

Three more changes came from the check itself:

* The tile's hand-off views are written at the input slews that BUFx2 gives, in a second session
  after the one that writes the views for the top's flow. Its input arcs were 8.2 ps off at a
  zero slew (``ucode[59]``) and are now within 1.2 ps.
* The top is timed flat, in ``sta``, with each tile copy's netlist and extraction. With the
  tiles by their views, ``scan_out[8]`` was 6.2 ps off and ``scan_in[11]`` 15.7 ps. The scan
  outputs are now within 0.8 ps.
* ``scan_in[8]`` to ``scan_in[11]`` run far from their pins to their first buffer (17.0 fF on
  ``scan_in[11]``, 106 ps of slew under BUFx2). A chip's timer drives the view's pin as a lumped
  capacitance, and the view was 12.8 ps off that way at SS. A boundary session now measures
  BUFx2's delay into the lumped pin in a harness of the late view and moves each input's setup
  and hold arcs by the difference to its delay into the extracted net: up to 7.9 ps at SS. The
  remaining 4.9 ps is where the views' extraction and sign-off's differ on those long nets.

A second run of ``flow/forcepipe/views.sh`` as committed, the corners one after another as
``make top-views`` runs them, took 19 minutes on 4 threads and gave the same views. The LEF and
both FF views came out byte for byte equal. At SS and TT the views hold the same timing groups,
but ``write_timing_model`` wrote the groups of the two ports with arcs to both clocks (``rst_n``
and ``scan_en``) in the other order.

The views that the top's flow reads are unchanged, so the databases of run ``rebuild-3`` stand.
SHA-256 of the new build against the build folder of run ``rebuild-3``::

    77ed8fceacb0de8d5cb4f5ef23352a3fb0809e7517a9641cdd77624eb9a291fb  tile 6_final.odb       equal
    25dfa346f5f09487dc6b0306837e1924e000c718cd9e5695fe8b9177c0bbb3b1  forcepipe 6_final.odb  equal
    77c7958dd1817e4188eb324b33d2ba094b07689ad123500cfc6a0f35b0506396  tile.lef              equal
    98ced6b42af54ca7188c8b996d611d5127c6bc0f6f1a85c57ff1f7bc690606df  tile_slow.lib         equal
    667a8e122cad0347fee20893d65cc64500485fac492efdfa6e7ef948afd3c722  tile_typical.lib      equal
    2bddea28f64b8ac439a33499e5e40108a35bcda567f8aa6b603af064e42e1633  tile_fast.lib         equal
    6707cdf4837e9b5882f008645bee4d07d37cbf683d731f5d06d00c8cebb9ea61  tile_slow.clock       equal
    9dcd52fd7be5bea5d78413d40b44d0fc8646fa7c75934626a6177c4bdb142236  tile_typical.clock    equal
    6c961b0878a58092aab6239266e1841ee5d4833ef636756fac2cde958261140c  tile_fast.clock       equal

The first two are the final databases, and the others are what ``build/forcepipe/tile_views``
holds for the top's flow, written again by the new scripts. The same tile views, LEF and clock
files came out equal three times while the scripts changed.

The check
---------

``make check-views`` now times the late view as ``-max`` and the early view as ``-min`` library
of each level at SS, TT and FF, and compares every port arc with the level's netlist and
sign-off's extraction. The top's reference is flat with every tile copy. Four kinds are judged
within 5 ps: setup and hold at the inputs, and the latest and earliest arrival at the outputs.
Each port's value is taken from its own slack after one search; a search a port took over 15
minutes a corner on the flat top, and the whole check now takes 4.

To see what the check makes of release 1.0, its views were given to it as both the late and the
early view (the tile's fast view was then the earliest paths at FF, the others the latest). The
worst arc of each kind, view minus netlist, over SS, TT and FF::

    level      arc               release 1.0                      release 1.1
    tile       setup             -8.2 ps  ucode[59] SS            +0.7 ps  ucode[59] TT
    tile       hold              +7.4 ps  ucode[59] SS            -1.2 ps  scan_en SS
    tile       clock-to-output   -13.6 ps psum[28] FF             -0.9 ps  psum[18] SS
    tile       early output      +25.8 ps psum[24] SS             -0.9 ps  psum[18] TT
    forcepipe  setup             -14.2 ps scan_in[7] SS           +4.9 ps  scan_in[11] SS
    forcepipe  hold              +12.7 ps scan_in[7] SS           -4.9 ps  scan_in[11] SS
    forcepipe  clock-to-output   -16.5 ps scan_out[4] FF          -1.6 ps  res_data[59] SS
    forcepipe  early output      +213.6 ps res_valid SS           -1.6 ps  res_data[0] SS

Release 1.0's views also had no arcs at ``scan_en``, held at 0 when they were written. They
fail 8 of 17 items; the views of run ``views-1.1`` pass 17 of 17::

    PASS tile port arcs at SS: 1052 setup, hold, clock-to-output and early output arcs within 5 ps of the netlist
    PASS forcepipe port arcs at SS: 1247 setup, hold, clock-to-output and early output arcs within 5 ps of the netlist
    PASS forcepipe SRAM paths at SS: no port arc passes through the 9 SRAMs
    PASS damaged late view (res_data[5] clock-to-output x 1.1 at SS): caught, res_data[5] clock-to-output (rise) off by +81.8 ps
    PASS damaged early view (res_data[5] early output x 0.9 at FF): caught, res_data[5] early output (rise) off by -47.3 ps

The TT and FF lines read alike. Some rows of the top at SS::

    host_data      hold              256      -0.5     -0.0  worst host_data[46] rise  PASS
    res_valid      early output        2      -0.2     -0.2  worst res_valid rise  PASS
    scan_in        hold               24      -4.9     -0.1  worst scan_in[11] fall  PASS
    scan_in        setup              24      +0.1     +4.9  worst scan_in[11] fall  PASS

On every arc but the four long scan inputs the views are within 1.6 ps, so the 5 ps tolerance
holds there with room. On ``scan_in[8]`` to ``scan_in[11]`` the hold requirement of the view is
up to 4.9 ps below the netlist's, and the integration notes ask the chip for 5 ps of extra hold
margin on them. A buffer beside each of these pins would remove the difference; it is a change
of the layout and is not part of this release.

``scripts/layout_figures.py`` on the same databases now extracts the routed wires for its clock
figures and reports them without a verdict (7 passed, 6 reported). The top's ``clk`` insertion
at SS reads 461.5 to 734.7 ps, where placement parasitics gave 649.1 to 950.4 ps.

Not checked: the views carry no on-chip variation; the chip's port environment was tried only
as BUFx2 on the inputs and 5 fF on the outputs; the views are of ``test_mode`` at 0, so the
scan test's reset pass-through is in no view and was not timed; ``make signoff`` did not run
from a clean checkout of release 1.1, so the new view scripts ran on these databases only.
