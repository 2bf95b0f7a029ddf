Run rebuild-7: release 1.2's databases rebuilt from a clean clone of commit 7712fc2
=====================================================================================

The machine came up with an empty cache, so the held-phase ECO needed release 1.2's routed top
again. In a clean clone of commit 7712fc2 with an empty build folder, ``make signoff-build-tile``
and then ``make signoff-build-top`` (the steps of ``make signoff`` at that commit, without the
sign-off runs) rebuilt the tile, the released top and release 1.2's ECO round, and their views,
with the flow threads at 8, beside run ``dual-rebuild-1``, from 21:59 to about 00:30 UTC.

=================================  ==========  ==========================================
database                           finished    SHA-256, first 16 digits
=================================  ==========  ==========================================
tile ``6_final.odb``               22:31       77ed8fceacb0de8d, as in ``rebuild-4``
released top ``6_final.odb``       23:57       25dfa346f5f09487, as in ``rebuild-4``
ECO'd top ``6_final.odb``          00:17       41c10419e74825b1, as in ``rebuild-4``
=================================  ==========  ==========================================

All three equal release 1.2's databases byte for byte, so the held round starts from release
1.2's own routed top. ``signoff run signoff/tile.toml --record`` on this tile, at commit 3a367ba,
passed (27 passed, +17.2 ps setup at SS, +15.2 ps hold at FF, as released).

Not run here: the sign-off of ``forcepipe_eco``, the own checks and ``make one-lane-equality``.
