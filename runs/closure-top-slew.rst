Top: slew
=========

Sign-off read 20 pins over the 320 ps slew limit on the routed top (run ``top-route-2``) and 8
after the timing ECO (run ``top-eco-1``), the worst at 377 ps: the enables of the copies of the
clock gate of ``g_entry[25]`` in the result port and two buffers that the ECO had added.

Causes
------

- The flow repaired slew against the global route's estimate. On the long nets from the result
  port's control logic to the copies of its clock gates, which the tree spreads over the east end,
  the extracted wires read up to 16% more slew than that estimate, so nets repaired to just under
  320 ps came out over it.
- The ECO session never set the flow's list of cells not to use, so ``repair_design`` put
  ``HB1xp67`` hold buffers on long wires (``wire7963``, ``load_slew7962``), and it ran without any
  wire parasitics on the nets it created (EST-0027).
- Found on the rebuild: the flow holds ``test_mode`` at 0, so no repair ever buffered its net
  from the west edge to the reset synchronizers, and global routing of run ``rebuild-1`` read
  1,233 ps of slew on it. The earlier top had been placed with ``test_mode`` free.

Fix
---

The top's flow repairs slew and load 20% inside the kit's limits (``SLEW_MARGIN``,
``CAP_MARGIN``). The ECO applies the dont-use list, repairs on the placement estimate of every
net with the same margins and reads the extraction again for the timing repair, so only its new
nets keep an estimate. The ``test_mode`` net is repaired with its case released after global
placement and in the ECO.

Result
------

Run ``top-final-1``: sign-off's electrical check passes in both modes at every corner (13 of 13
items), with the worst slew at SS 306 ps at ``u_column_2/_0810_/B``, 14 ps inside the limit::

    PASS  electrical   13 of 13 items passed, 186 s

=========================  ============================  ============================
item                       ``top-eco-1``                 ``top-final-1``
=========================  ============================  ============================
pins over 320 ps, SS       8, worst 377 ps               0, worst 306 ps
=========================  ============================  ============================

The repair after global placement that frees ``test_mode`` came after this run's placement, so
its ``test_mode`` net was repaired by the ECO alone. The next build repairs it at placement.
