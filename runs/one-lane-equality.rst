One-lane block rebuilt with the scripts that serve the derivative
=================================================================

Run ``one-lane-equality``: the flow and check scripts now take the level, the tile master, the RTL
folder and the build folder from variables (``TILE_MASTER``, ``TOP_NAME``, ``RTL_DIR`` and the
``FORCEPIPE_*`` make variables), whose defaults are the one-lane names. The one-lane block must
still rebuild byte for byte, so its stages were built again with the defaults into
``build/equality`` and compared with release 1.2's files by SHA-256.

``make one-lane-equality`` at commit b73cba8 rebuilt the tile through global placement (8
threads), the tile's views from its routed database, the released top through its floorplan and
the ECO's synthesis (8 threads), and checked 18 files against
``tests/cases/one_lane_release_1.2.sha256``, which was written from release 1.2's build folder. It
took 15 min 46 s beside a CI run and ended with every file OK::

    tile/results/asap7/tile/base/1_2_yosys.v: OK
    ...
    forcepipe/results/asap7/forcepipe/base/2_floorplan.odb: OK
    forcepipe/results/asap7/forcepipe/base/power_sources.toml: OK
    forcepipe/results/asap7/forcepipe/eco/1_2_yosys.v: OK

==============================================  ============================  =====================
file                                            SHA-256 (first 16 digits)     against release 1.2
==============================================  ============================  =====================
tile ``1_2_yosys.v``                            d9b6b86ce33b284c              equal
tile ``1_synth.odb`` to ``3_3_place_gp.odb``    eight databases               equal
top ``1_2_yosys.v``                             52b568da6396c930              equal
top ``1_synth.odb`` to ``2_floorplan.odb``      six databases, bump list      equal
ECO's top ``1_2_yosys.v`` (patched RTL)         666d88fc8ce95ad2              equal
==============================================  ============================  =====================

The top's clock-tree stage, whose scripts (``pre_cts.tcl``, ``post_cts.tcl``) changed too, was
run once from release 1.2's ``3_place.odb`` with the changed scripts into a scratch folder at
commit e3cbac2 with the top's changes of a701c72 (6 threads, 33 minutes): ``4_1_tree.odb``,
``4_1_cts.odb``, ``4_cts.sdc`` and ``scan_chains_cts.txt`` came out equal to the released ones.
The SDC files that the flow writes before the tree (``1_synth.sdc`` to ``2_floorplan.sdc``)
differ from the released ones in the order of two SRAM derate lines, and no database does.

The check was seen to fail: with one digit of the tile netlist's hash changed in a copy of the
list, ``sha256sum --check`` reports ``tile/results/asap7/tile/base/1_2_yosys.v: FAILED`` and
exits 1.

Not run: the top's placement, routing, timing ECO and final stages, the ECO's route, and the view
stages with the changed scripts. The own check scripts (``check_floorplan``, ``pin_table``,
``layout_figures``, ``port_paths``, ``ir_budget``, ``flat_timing`` in ``func`` at SS and
``check_views``, 17 of 17) were run with their defaults on release 1.2's databases and printed
the same results as the scripts of release 1.2.

View script
-----------

The tile's view script (``flow/tile/views.sh`` and ``views.tcl``) later took the master's name from
``TILE_MASTER``, so that it writes ``tile_dual``'s views under their own names, and the top's
abstract step stopped renaming them. Both scripts, before and after the change, were run on the
same databases, on a new build machine: the one-lane tile and ``tile_dual``, each rebuilt through
global placement at commit e4979c8 (8 and 4 threads). The one-lane tile's nine files of the list
above checked OK against release 1.2 there again. Each pair of view sets, 14 files (LEF, netlist,
nine Liberty files, three clock files), was equal byte for byte under ``cmp``. The routed tile's
views, with extraction, were not made with the changed script, because the routed tile was not
rebuilt on that machine.
