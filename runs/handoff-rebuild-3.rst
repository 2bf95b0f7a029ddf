Hand-off views of run rebuild-3 and their check
===============================================

``make handoff HANDOFF_TILE_RUN_NAME=rebuild-3 HANDOFF_TOP_RUN_NAME=rebuild-3`` and then
``make check-views`` ran in the build folder of run ``rebuild-3`` (commit 09cd2ef), after
``make signoff`` had passed. The hand-off holds 28 files with a generated manifest: GDS, LEF,
Liberty at SS, TT and FF, the netlist for simulation and the routed netlist, SPEF at SS, TT and FF
and the SDC of both modes for each level, the Vt share reports of both levels and the IR report
of tile, top and their sum. The manifest names for each file its source and its SHA-256, and the
SHA-256 of both final databases.

The check passes 9 of 9 items::

    PASS tile pins: LEF, netlist and Liberty at SS, TT, FF list the same 268 signal pins and directions; supplies VDD, VSS
    PASS forcepipe pins: LEF, netlist and Liberty at SS, TT, FF list the same 317 signal pins and directions; supplies VDD, VSS
    PASS read tile in func: LEF, Liberty at SS, TT, FF, netlist (20856 instances) and SDC (clocks clk 1250)
    PASS read tile in shift: LEF, Liberty at SS, TT, FF, netlist (20856 instances) and SDC (clocks clk 10000)
    PASS read forcepipe in func: LEF, Liberty at SS, TT, FF, netlist (36374 instances) and SDC (clocks clk 1250, hclk 2500)
    PASS read forcepipe in shift: LEF, Liberty at SS, TT, FF, netlist (36374 instances) and SDC (clocks clk 10000, hclk 10000)
    PASS port arcs at SS: 942 setup, hold and clock-to-output arcs within 5 ps of the netlist
    PASS port arcs at FF: 942 setup, hold and clock-to-output arcs within 5 ps of the netlist
    PASS damaged view (res_data[5] clock-to-output x 1.1 at SS): caught, res_data[5] clock-to-output (rise) off by +81.8 ps

The largest difference between the top's view and its netlist on a judged arc is 1.6 ps
(``res_data[59]`` clock-to-output at SS), against 5.0 ps on ``res_data[47]`` in run ``rebuild-2``
before the ECO buffered the outputs driven from afar. Some lines of the FF table, view minus
netlist in ps::

    host_data      hold              256      -0.7     -0.2  worst host_data[46] fall  PASS
    host_data      setup             256      +0.0     +0.6  worst host_data[46] fall  PASS
    res_data       clock-to-output   128      -1.4     -0.1  worst res_data[0] rise  PASS
    res_data       early output      128     +11.0    +23.1  worst res_data[47] fall  not judged
    res_valid      early output        2    +109.2   +124.3  worst res_valid fall  not judged

The rows named ``early output`` are not judged. The top's view has one clock-to-output table a
pin, from its latest path, so the earliest arrival at an output lies before it, by up to 213.6 ps
at SS on ``res_valid``. The integration notes tell the chip not to take hold at its receiving
registers from the view.

Not checked: the views hold no on-chip variation, and the chip's own port environment was not
tried beyond BUFx2 on the inputs and 5 fF on the outputs.
