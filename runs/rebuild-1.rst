Rebuild of both levels from a clean checkout
============================================

Run ``rebuild-1``: ``make signoff`` on a clean clone of commit f3351d1 with an empty build
folder, started at 20:04 UTC. The tile's flow ran on 8 threads and its sign-off with ``-j 4``
beside the top's flow, which also ran on 8 threads. The tile was built to GDS, passed its whole
sign-off run and recorded its figures (record ``closure-tile-utilization``). The top was built
through global routing, which ended without overflow and with 23.2 ps of setup slack by the
flow's estimate.

==================================  ============  ==========
stage                               threads       minutes
==================================  ============  ==========
tile, synthesis to GDS              8             59
tile, views                         4             2
tile, sign-off (beside the top)     4             29
top, synthesis to placement         8             17
top, clock tree                     8             19
top, global route                   8             17
top, detailed route                 8             stopped
==================================  ============  ==========

The top's detailed route did not converge. The router reported 13,490, 1,658, 1,227, 66, 21, 21
and 12 violations after its first seven iterations and then stayed between 10 and 25 for 18 more
(10, 23, 16, 15, 15, 12, 12, 12, 12, 25, 15, 15, ...), about 3 minutes each, with shorts on M4
and M5, one M4 spacing and three M5 end-of-line violations left. With 40 iterations of the
default 64 still to go, the run was stopped at 22:58, so ``make signoff`` did not finish and the
clean rebuild is not shown yet.

The route was then run again from the same global route with at most 8 iterations (commit
47e57b9, 14 threads, 30 minutes). It ended with 12 violations, all at the east pins of the
microcode SRAM::

    violation type: Short
        srcs: net:ucode_rd\[54\] inst:u_ucode/u_macro
        bbox = (18.7570, 124.7520) - (18.7720, 124.7760) on Layer M4

The new outline put the SRAM at y = 109.08 um, a whole number of rows but 24 nm off the M4 track
grid (2,272.5 pitches), so no track runs through the centres of its pins. The j-buffers stand on
the grid (66.384 um, 1,383 pitches). The floorplan now drops the microcode SRAM onto the track
grid as it does the j-buffers; this needs the top to be built again from its floorplan.

Three faults of the committed flow came out of this run, and were fixed after it:

- The microcode SRAM off the M4 track grid, above.

- The flow holds ``test_mode`` at 0, so no repair buffered its net, and global routing read
  1,233 ps of slew on it and on the reset synchronizers' muxes that it drives. The earlier top
  had been placed with ``test_mode`` free, which is why it had never shown. The net is now
  repaired with the case released, after global placement and in the ECO.
- The route now stops after 8 iterations, and the ECO stage routes again every signal net that
  the router's report names (it read only a fixed list of sign-off's DRC markers before).
