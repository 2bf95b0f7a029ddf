Reset-sweep bench of both tops
==============================

Run ``reset-sweep-1``, at commit 158b01b, on this project's build machine (15 cores).

What was run
------------

* ``.ci/run`` from a clean clone with an empty ``HOME``: exit 0 after 35 min 10 s, 7 SIGNOFF
  PARTIAL with nothing failed. Its bench sign-offs,
  ``signoff run signoff/forcepipe_held.toml --only lock,design,bench,coverage,mutants -j 6`` and
  the same on ``signoff/forcepipe_dual_held.toml``, build and run the reset-sweep bench
  (``tb/forcepipe_reset_tb.sv``, ``tb/forcepipe_dual_reset_tb.sv``) as their ``[[extra_bench]]``
  in coverage and in every mutant.
* The fault, in a second clean clone: ``make held-source dual-source forcepipe_dual-held-source``,
  then ``patch -p2 -d build`` with ``tests/faults/release_reset_lost_held.patch`` and
  ``tests/faults/release_reset_lost_dual_held.patch`` (``build`` is a link, which GNU patch does
  not follow on ``-p1``), then ``signoff run CONFIG --only design,bench,coverage -j 6`` on both
  held configurations, each with its own ``--out``. The patch removes the reset of the sequencer's
  ``fetch_release`` register (line 318 of ``rtl/sequencer.sv``) in the copy that sign-off reads.

Not run: the faults check with the patches as ``[[fault]]`` entries passes neither (see below), and
``tile_dual``'s bench sign-off, which the reset-sweep bench does not touch, was run only by
``.ci/run``.

Results
-------

Clean sources (``.ci/run``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``forcepipe_held``
     - ``forcepipe_dual_held``
     - source
   * - reset-sweep run
     - BENCH PASS
     - BENCH PASS
     - coverage run's log
   * - clk cycles simulated
     - 51,865
     - 53,564
     - the bench's last line
   * - wall time of that run
     - 4.8 s
     - 7.1 s
     - Verilator's report, built with coverage
   * - main bench
     - 16 of 16 items
     - 16 of 16 items
     - bench check
   * - lines
     - 98.92%
     - 99.17%
     - coverage check
   * - branches
     - 97.60%
     - 98.15%
     - coverage check
   * - mutants, all
     - 30 of 30
     - 28 of 30
     - mutants check
   * - mutants, control
     - 19 of 20
     - 20 of 20
     - mutants check

Coverage and the mutant counts are those of the main bench alone too (sign-off's notes): the
reset-sweep bench reaches no line or branch that the main bench misses, and none of the 50 drawn
mutants of either top is the lost reset of ``fetch_release``.

With the fault:

* The main bench passes on both tops (16 of 16 items).
* The reset-sweep bench fails on both (coverage: ERROR, the run ends BENCH FAIL). A cut 46 clk
  cycles after the last host word, and again one at 94, leaves a round release in flight through
  the reset. The pass after it stops after two host words (``host stream stopped after 2 of 72
  words``) and gives no result words. The cuts at 47 and 95 then find that pass still queued and
  take no host word.
* With the patches as ``[[fault]]`` entries that must fail coverage (tried on scratch copies of the
  tree before commit 158b01b), sign-off's faults check answers ``no item of coverage went from pass to
  fail``: it takes the failing run of the second bench as an error, not as a failed item. The
  entries are therefore not committed, and CI does not plant the fault.

Excerpt of the one-lane run with the fault::

    56970.625 ns error, rst_n 46 clk cycles after the last host word: host stream stopped after 2 of 72 words
    81975.625 ns error, rst_n 46 clk cycles after the last host word: pass after rst_n at offset 46: 0 result words, expected 9
    163320.625 ns error, rst_n 94 clk cycles after the last host word: host stream stopped after 2 of 72 words
    BENCH FAIL
