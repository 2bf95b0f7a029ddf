Equivalence proofs of the surviving mutants, minimum-length resets
==================================================================

Run ``equivalence-1``: ``make equivalence`` (``tests/equivalence/prove.py`` through
``tests/test_equivalence.py``, one proof at a time) on the tree that became commit 82f7f19, and
the bench's ``reset_clk`` and ``reset_ahb`` scenarios with their new steps.

Sign-off's mutant draw leaves five tile mutants and one of the top's alive. Its whole runs still
pass the mutant bars (tile 30 of 30 and 15 of 20, top 30 of 30 and 19 of 20), but each survivor
needs either a test that sees it or a proof that nothing can. Each change was read in sign-off's
``mutated.v``. The five tile mutants drop the reset of one stage of a write-enable, a
nearest-neighbour or a drain pipeline, so the stage keeps its value while ``rst_n`` is low. The
extra register-file write, nearest-neighbour update or ``psum`` load that follows can only happen
in the five cycles after ``rst_n`` rises, while the top sends nothing but zero control words,
because it refuses a ``START`` until software clears ``RESET_SEEN``. The Interface leaves the
register file, the nearest-neighbour word and ``psum`` outside a drain unspecified after
``rst_n``, so no port can show these mutants. The Interface now states the eight quiet cycles
that the tile may rely on.

The proofs copy the RTL, apply the change to the copy (the line must be found exactly once), and
compare the copy with ``rtl/`` in SymbiYosys (``abc pdr``). Large submodules are cut out of both
copies, their outputs shared and their inputs compared. A proof that does not end in PASS fails
the test, and so does a non-equivalent change that does not end in a counterexample.

=====================================  ===============================================  ========
proof                                  change                                           result
=====================================  ===============================================  ========
``tile_90``, ``tile_94``, ``tile_95``  ``write_enable_pipe`` stage 0, 1, 4 keeps value  PASS
``tile_105``                           ``nn_pipe`` stage 0 keeps value                  PASS
``tile_107``                           ``drain_pipe`` keeps value                       PASS
``top_92``                             ``frontend_load`` stuck at 1 (``lane.sv``)       PASS
``lane_product_writes_lost``           product write-backs dropped                      FAIL, as it must
``tile_sum_drains_lost``               sum drains load no ``psum``                      FAIL, as it must
``front_end_seed_not_loaded``          a seed op reads a stale operand                  FAIL, as it must
``tile_90_short_quiet``                mutant 90 compared from the fourth cycle         FAIL, as it must
=====================================  ===============================================  ========

::

    10 passed in 1188.79s (0:19:49)

The last negative case shows that the tile proofs depend on the eight quiet cycles: with four,
mutant 90's extra write is caught.

What the proofs leave out: the register-file and nearest-neighbour content written during reset
is shared between both copies, so that it cannot reach a result rests on the Interface and the
assembler's check of each kernel, not on a proof. The quiet cycles are assumed at the tile
boundary from the top's Interface and are not proved on the top. The clock gate is the bench's
model of the kit's cell. Sign-off's own mutant check cannot use these assumptions and still lists
the six as survivors; its bars pass.

Minimum resets
--------------

The bench's reset pulses were shorter than the specified minimum of four hclk cycles in some
scenarios, which tests the design beyond its specification but not at it. Scenario ``reset_clk``
now also holds ``rst_n`` low for exactly four hclk cycles in mid-pass and then runs a pass, and
``reset_ahb`` does the same with ``hresetn`` and then with both resets together; every result
word is compared with the model. With one expected word flipped in a copy of the cases, both
runs fail (``mismatch in pass 10 word 0`` and ``mismatch in pass 4 word 0``).
``signoff run signoff/forcepipe.toml --only lock,design,bench`` then passed 12 of 12 runs. The
runs with an hclk of 2,511 and 2,833 ps have no minimum-length reset.
