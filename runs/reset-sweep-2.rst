Reset-sweep bench over the whole pass
=====================================

Run ``reset-sweep-2``, at commit d69bb52, on this project's build machine (15 cores).

The reset-sweep bench of run ``reset-sweep-1`` cut pass 5 of ``reset_clk`` only in the 96 clk
cycles after the pass's last host word. A lost reset of the sequencer's ``fetch_end`` register
(line 319 of ``rtl/sequencer.sv``) passed it and the main bench on both tops: the cut that shows
it comes at the pass end, after the null rounds and the epilogue. From commit 04f0665 the bench
runs pass 6 (16 records) whole, takes the span from the clk edge that takes its first host word to
the edge that takes its last result word, and cuts the pass after every edge of that span and
eight edges more. From d69bb52 it also checks ``host_ready``, ``res_valid`` and ``res_last``
during and after each reset, as the Interface's section Resets at the ports gives them.

What was run
------------

* Clean sources, in the working tree at d69bb52: ``make held-source dual-source
  forcepipe_dual-held-source``, then ``signoff run CONFIG --only design,bench,coverage -j 2`` on
  ``signoff/forcepipe_held.toml`` and ``signoff/forcepipe_dual_held.toml``, each with its own
  ``--out``.
* The faults, in two clean clones of d69bb52, one for each register: the same source targets,
  then ``patch -p2 -d build`` with ``tests/faults/end_reset_lost_held.patch`` and
  ``end_reset_lost_dual_held.patch`` (``fetch_end``) or ``release_reset_lost_held.patch`` and
  ``release_reset_lost_dual_held.patch`` (``fetch_release``), then ``signoff run CONFIG --only
  design,bench,coverage -j 3`` on both held configurations.
* The probe: ``python3 tests/faults/probe_lost_resets.py`` on each held copy, with the clean
  coverage runs above as ``--signoff-out``, ``-j 3 --make-jobs 2``. It removes each of the 88
  assignments in the clk domain's reset blocks of the copy in turn and runs the reset-sweep bench
  alone on each copy, built without coverage at ``-O1``. It exits 1 when a copy fails to build or
  its run ends without a BENCH line, and when its inputs are missing (seen with a
  ``--signoff-out`` that does not exist).

* ``.ci/run`` from a clean clone of 0670445 (this record's commit, on top of d69bb52, with docs and
  the probe only) with an empty ``HOME``: exit 0 after 38 min 26 s, 7 SIGNOFF PARTIAL with nothing
  failed. Its bench sign-offs run the reset-sweep bench in coverage and in every mutant.

Not run: the main bench on the probe's copies, and ``tile_dual``'s bench sign-off outside
``.ci/run``; the reset-sweep bench does not touch ``tile_dual``.

Results
-------

Clean sources:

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
   * - span, first host word to last result word
     - 248 clk edges
     - 259 clk edges
     - the bench's last line
   * - cuts
     - 257
     - 268
     - the bench's last line
   * - clk cycles simulated
     - 123,812
     - 134,115
     - the bench's last line
   * - main bench
     - 16 of 16 items
     - 16 of 16 items
     - bench check
   * - lines
     - 98.92%
     - 99.2%
     - coverage check
   * - branches
     - 97.60%
     - 98.2%
     - coverage check

In ``.ci/run`` the reset-sweep runs pass with the same figures, and the mutant counts are those of
``reset-sweep-1``: one-lane 30 of 30 and 19 of 20 control, derivative 28 of 30 and 20 of 20
control; the mutants checks took 486 s and 719 s (451 s and 619 s in ``reset-sweep-1``). Coverage
is unchanged from ``reset-sweep-1`` and equals the main bench's alone (sign-off's notes).

With the faults, every main bench passes 16 of 16 items, and every reset-sweep run ends BENCH
FAIL (coverage: ERROR, 1 of 2 items):

.. list-table::
   :header-rows: 1

   * - register kept through ``rst_n``
     - top
     - first failing cut
     - first error
   * - ``fetch_end``
     - ``forcepipe_held``
     - 234 edges after the first host word
     - STATUS after ``rst_n`` is 0001000e (QUEUED 3, PASSES_DONE 1)
   * - ``fetch_end``
     - ``forcepipe_dual_held``
     - 245
     - STATUS after ``rst_n`` is 0001000e
   * - ``fetch_release``
     - ``forcepipe_held``
     - 73
     - host stream stopped after 2 of 48 words
   * - ``fetch_release``
     - ``forcepipe_dual_held``
     - 76
     - host stream stopped after 2 of 48 words

Excerpt of the one-lane run with ``fetch_end``'s reset removed::

    138256.620 ns error, rst_n 234 clk edges after the first host word: STATUS after rst_n is 0001000e, expected 00000008
    163308.125 ns error, rst_n 234 clk edges after the first host word: host stream stopped after 2 of 48 words
    188313.125 ns error, rst_n 234 clk edges after the first host word: pass after rst_n at offset 234: 0 result words, expected 9
    rst_n cut pass 6 of tests/cases/reset_clk.hex at 235 of 257 offsets from its first host word (span 248 clk edges to its last result word); 150650 clk cycles
    BENCH FAIL

Probe of lost resets
--------------------

Of the 88 reset assignments of the clk domain, the reset-sweep bench catches 36 on the one-lane
copy and 38 on the derivative's, with no build or run error. The derivative's bench also catches
the sequencer's ``fetch_valid`` and ``output_valid`` (lines 317 and 320), which escape on the
one-lane copy. An earlier probe of the one-lane copy, on the bench before its port checks (the
working tree before commit 04f0665, which differs from 04f0665 only in its watchdog and in not
stopping at the first failing cut), caught 33: the port checks added the result port's
``res_last`` and the host distributor's ``words_needed`` and ``host_ready_q``.

An escape is either a reset whose loss nothing at the ports can show (a register that is 0 at
every cut, or that is written before it is read) or one that the bench misses. The probe does not
tell the two apart, and the main bench was not run on these copies. Escapes on both copies (line
numbers of the held copies)::

    accumulator_bank.sv:53 select_pipe   accumulator_bank.sv:134 flags   clk_crossing.sv:131 armed
    clk_crossing.sv:143 command_state    clk_crossing.sv:144 acknowledge
    clk_registers.sv:86 command_done     clk_registers.sv:87 read_wait
    host_distributor.sv:144 records_left host_distributor.sv:147 slot_base
    host_distributor.sv:148 round_written
    lane.sv:72-78 mul_we add_we acc nn fe load clear   lane.sv:163 skip_history   lane.sv:303 fe_q
    lane.sv:328-330 write_enable_pipe acc_pipe nn_pipe   lane.sv:363 clear_pipe
    pass_queue.sv:96 filled              result_port.sv:55 east_flags   result_port.sv:107 credit_return
    sequencer.sv:152-155 pc rounds_left extra_left iteration_real   sequencer.sv:249 rounds_ready
    sequencer.sv:277-278 ram_ce ram_we
    spine_column.sv:84-92 mask_out read_out null_out marker_out idata_out ram_ce_lower ram_we_lower
                          ram_ce_upper ram_we_upper
    spine_column.sv:114-115 null_previous marker_previous   spine_column.sv:140-141 credit_out level_out
    tile.sv:42-44 load fe drain          tile.sv:230 drain_pipe

On the one-lane copy only: ``sequencer.sv:317 fetch_valid`` and ``sequencer.sv:320 output_valid``.
