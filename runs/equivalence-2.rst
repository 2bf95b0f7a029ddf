Equivalence proofs of the derivative's surviving mutants
========================================================

Run ``equivalence-2``: ``python3 -m pytest -q tests/test_equivalence.py`` (``tests/equivalence/prove.py``)
on the tree after commit e4979c8, with ``prove.py`` changed to run the derivative's proofs with
signal correspondence before PDR (``abc scorr; pdr``), and the mutant check of
``signoff run signoff/tile_dual.toml --only lock,design,bench,mutants -j 2`` and
``signoff run signoff/forcepipe_dual.toml --only lock,design,bench,mutants -j 3``, each with its
own ``--out``. The 19 proofs ran as three pytest invocations side by side, selected by test id.

The derivative's mutant check leaves three survivors, and both levels still pass the mutant bars
(tile 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20). Each change
was read in sign-off's ``mutated.v``:

* ``tile_dual`` 90 inverts ``rst_n`` on the reset write of lane 0's ``clear_pipe``, so that
  register keeps its value while ``rst_n`` is low and loads ``clear`` as before once it is high.
* ``forcepipe_dual`` 26 inverts bit 0 of the reset write's address of ``write_enable_pipe`` stage 3
  in lane 0 of ``u_tile_2``, so the reset goes to stage 2 (which is reset already) and stage 3
  keeps its value.
* ``forcepipe_dual`` 28 does the same to stage 1 in lane 1 of ``u_tile_2``, whose reset goes to
  stage 0.

Each is exactly the change of its proof entry, so no entry was changed. The entries act on one
lane through its ``LANE`` parameter and are proved on ``tile_dual``, which covers ``u_tile_2``
because a tile sees the top only through its ports.

With plain ``abc pdr`` the two-lane proofs had not finished within 900 s. Signal correspondence
merges every register pair that it proves equal by induction from the initial state, 5,945
registers down to 28 in ``forcepipe_dual_26``, and PDR then decides the rest in under a second.
Since only proved equalities are merged, the proof result is that of the full model. Every
counterexample is replayed by SymbiYosys on the unreduced model (``Assert failed in
equivalence_harness``).

=========================================  ==================================================  ====================  ======
proof                                      change                                              result                time
=========================================  ==================================================  ====================  ======
``tile_90``                                ``write_enable_pipe`` stage 0 keeps value           PASS                  85 s
``tile_94``                                ``write_enable_pipe`` stage 1 keeps value           PASS                  76 s
``tile_95``                                ``write_enable_pipe`` stage 4 keeps value           PASS                  81 s
``tile_105``                               ``nn_pipe`` stage 0 keeps value                     PASS                  79 s
``tile_107``                               ``drain_pipe`` keeps value                          PASS                  71 s
``top_92``                                 ``frontend_load`` stuck at 1                        PASS                  93 s
``tile_90_short_quiet``                    mutant 90 compared from the fourth cycle            FAIL, as it must      9 s
``lane_product_writes_lost``               product write-backs dropped                         FAIL, as it must      16 s
``tile_sum_drains_lost``                   sum drains load no ``psum``                         FAIL, as it must      22 s
``front_end_seed_not_loaded``              a seed op reads a stale operand                     FAIL, as it must      37 s
``forcepipe_dual_26``                      lane 0 ``write_enable_pipe`` stage 3 keeps value    PASS                  4 s
``forcepipe_dual_28``                      lane 1 ``write_enable_pipe`` stage 1 keeps value    PASS                  5 s
``tile_dual_90``                           lane 0 ``clear_pipe`` keeps value                   PASS                  4 s
``forcepipe_dual_26_short_quiet``          mutant 26 compared from the first cycle             FAIL, as it must      6 s
``forcepipe_dual_28_short_quiet``          mutant 28 compared from the third cycle             FAIL, as it must      6 s
``tile_dual_90_accumulators_compared``     mutant 90, accumulator inputs compared              FAIL, as it must      6 s
``lane_0_stage_3_writes_lost``             lane 0 write-backs dropped at stage 3               FAIL, as it must      7 s
``lane_1_stage_1_writes_lost``             lane 1 write-backs dropped at stage 1               FAIL, as it must      7 s
``lane_0_clear_lost``                      lane 0 accumulators never cleared                   FAIL, as it must      6 s
=========================================  ==================================================  ====================  ======

The times are SymbiYosys's own. The three invocations reported::

    7 passed in 205.23s (0:03:25)
    6 passed in 191.58s (0:03:11)
    6 passed in 236.32s (0:03:56)

So 19 of 19 passed in 237 s of wall time on three cores, and the proofs themselves took 620 s.

The same 19 were run again on the tree after commit 6d6bd7c with the same ``prove.py``, as four
invocations side by side: 19 of 19 passed, the longest invocation in 175 s.

What the proofs leave out: as in record ``equivalence-1``, the content of the register file, the
nearest-neighbour word and, for ``tile_dual_90``, the accumulators and flags is shared between both
copies after ``rst_n``, so that a value written there during the reset or the quiet cycles cannot
reach a result rests on the Interface and the assembler's check of each kernel, not on a proof.
The eight quiet cycles are assumed at the tile's ports from the top's Interface and are not proved
on ``forcepipe_dual``. The clock gate is the bench's model of the kit's cell. Sign-off's own mutant
check cannot use these assumptions and still lists the three as survivors. The one-lane proofs
still use plain PDR.
