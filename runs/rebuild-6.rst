Run rebuild-6: make signoff of the one-lane block at commit 844da9a
===================================================================

``make signoff`` ran in a clean clone of commit 844da9a with an empty build folder, beside the
derivative's release runs, a CI run and run ``dual-repeat-1``, with the flow threads at 8 (tile
and top) and sign-off on 4 jobs, from 07:28 to 10:10 UTC (161 minutes).

- Both levels SIGNOFF PASS with ``--record``: ``tile`` 27 passed, ``forcepipe_eco`` 31 passed.
- ``runs/signoff.csv`` came out unchanged (``git status`` clean in the clone), so every recorded
  figure of ``tile`` and ``forcepipe_eco`` equals release 1.2's.
- Every own check passed: xcheck, scan shift, Vt shares, layout figures, flat timing, IR and port
  paths.

Not run here: ``make one-lane-equality`` and the SHA-256 list of release 1.2's files.
