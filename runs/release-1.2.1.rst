Release 1.2.1: signoff run --release at commit c1499f7
======================================================

Release 1.2.1 is commit c1499f7. ``signoff run --release`` on both one-lane levels, in the clone
of run ``rebuild-8``, on that run's databases:

==================  ====================================================================
level               result
==================  ====================================================================
``forcepipe_held``  SIGNOFF PASS, 31 passed (lock, antenna and faults not applicable),
                    ``-j 13``, beside the own checks of ``make signoff``
``tile``            SIGNOFF PASS, 27 passed (lock, frozen, macros, antenna, rebuilt,
                    levels and faults not applicable), ``-j 4``
==================  ====================================================================

Sign-off found no lock in the clone, which lies outside the project's usual home, so ``lock``
was not applicable there; ``signoff lock`` in the project's home passes, and c1499f7 changes no
locked file.

The same databases passed ``--release`` before at commit 272603b, in the work folder of runs
``rebuild-7`` and ``held-1``: ``forcepipe_held`` 32 passed with ``record`` 18 of 18, ``tile`` 28
passed with ``record`` 17 of 17. The release is not named at 272603b, because ``make signoff``
there runs release 1.2's round with the held round's script and does not rebuild release 1.2's
database (run ``rebuild-8``, part 1).

Not run for this release: ``make one-lane-equality`` and a SHA-256 list of the release's files;
run ``rebuild-8`` compares the databases and views with release 1.2's and run ``held-1``'s instead.
