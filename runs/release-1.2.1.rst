Release 1.2.1: signoff run --release at commit 272603b
======================================================

``signoff run --release`` on both one-lane levels, in the work folder of runs ``rebuild-7`` and
``held-1``, at commit 272603b:

==================  ====================================================================
level               result
==================  ====================================================================
``forcepipe_held``  SIGNOFF PASS, 32 passed, ``record`` 18 of 18 (antenna and faults
                    not applicable), ``-j 7``, beside the recorded run
``tile``            SIGNOFF PASS, 28 passed, ``record`` 17 of 17 (frozen, macros, antenna,
                    rebuilt, levels and faults not applicable), ``-j 7``, on run
                    ``rebuild-7``'s tile
==================  ====================================================================

Not run for this release: ``make signoff`` in one piece from a clean checkout of 272603b,
``make one-lane-equality`` and the SHA-256 list of the release's files.
