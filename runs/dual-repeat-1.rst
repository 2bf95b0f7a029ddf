Run dual-repeat-1: does a rebuild of the derivative repeat?
===========================================================

The third ECO round of ``forcepipe_dual`` moves a clock gate to a gap that belongs to run
``dual-release-1``'s build, so a release build must repeat that run exactly. ``make dual-signoff
DUAL_RELEASE=1`` was started in a clean clone of commit 50d2e72 at 08:25 UTC, with the flow threads
at 8 as in run ``dual-release-1``, beside other runs, and was stopped unfinished in the tile's
final stage at the end of the session.

The tile's files were compared with run ``dual-release-1``'s by SHA-256:

==================================================  =========================================
files                                               result
==================================================  =========================================
``1_synth.odb`` to ``4_cts.odb``, their SDC files   equal
``1_2_yosys.v``                                     differs only in the source paths of its
                                                    ``src`` attributes (another build folder)
``5_1_grt.odb``                                     differs (not examined)
``5_2_route.odb``, ``5_3_fillcell.odb``,            equal
``5_4_eco.odb``, ``6_final.odb``
``6_final.gds``                                     differs (not examined)
==================================================  =========================================

So the tile's final database repeats byte for byte. The top's stages were not reached, so it is not
yet shown that the top's routed database, and with it the place of the DRC marker and the gap of
the third round, repeat.
