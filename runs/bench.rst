Bench and sign-off function checks
==================================

These runs of ``signoff run signoff/thaw_chk.toml --only
lock,design,bench,coverage,mutants`` decided the changes to the RTL and the
bench listed below. Each ran the twelve runs of ``design.json`` through
Verilator.

Continuity after unchecked encodings
------------------------------------

The bench's ``test=control`` run sent FADD.D followed by a lane with a wrong
PC, and the block committed the wrong lane::

   ERROR cycle 219: bundle 43 ... vd_commit 0011, expected 0001
   vd_restart_pc 801b254c, expected 801b2558

The lanes skipped PC continuity after every unchecked encoding, where the
specification skips it only after MRET, SRET, ECALL and EBREAK. The decoder
was corrected (commit 12c0394), and all twelve runs passed at four lanes.

Three lanes
-----------

With ``LANES = 3`` two runs failed with a PC gap of one instruction::

   ERROR cycle 95: bundle 24 mask 0111: vd_cause 4, expected 1 (lane 0)

The bench had built some bundles of four lanes and dropped the fourth at
three lanes after its own model had executed it. The bench now carries a long
lane list into the next bundle (commit 48d4d46). The design was right.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants caught (all)
     - Mutants caught (control)
     - Lines
     - Branches
   * - ``test=workload`` alone
     - 7 of 30
     - 9 of 20
     - 88.4%
     - 76.3%
   * - twelve runs, commit 626d52c
     - 23 of 30
     - passed
     - passed
     - passed
   * - twelve runs, commit 6f91b30
     - 30 of 30
     - 18 of 20
     - 99.8%
     - 98.8%

The seven survivors of the second row sat in the set decoders of the
valid-bit clear and of the squashed-store clear, in one tag bit (``PA[34]``),
in a counter's clear and in the pseudo-LRU update. The bench then gained an
exact check of line requests, a pass over all 64 sets with invalidations,
wipes and squashed stores, a walk over every tag bit, the replacement order
of the interface, and a check of each counter's clear. Each class was also
caught on a scratch copy of the RTL with the mutation made by hand.

Two control mutants still survive, both in the pseudo-LRU update of pipe 0
(``touch_way[1]`` stuck at 0 as the condition of the pair bit,
``rtl/chk_cache_ctrl.sv``). They change only which way a later fill
replaces. The bars are met with them, but they stay listed here as a
weakness of the bench.

At commit a1aab51 the draw over all modules caught 29 of 30. The survivor
inverts one bit of the C.SWSP expansion in lane 2 (``rtl/chk_rvc_expand.sv``),
reached through an ``IN`` flop copy of the reworked lanes, and needs a test of
that form in the third lane.

The AMO new-value checks were not exercised per function: a scratch copy in
which the 64-bit sum check always passed went through all twelve runs. The
``test=faults`` run now sends one correct and two wrong new values for every
AMO function in both widths (commit of the AMO and restore cases), and that
copy and four others fail it.

Not run
-------

Gate-level simulation, equivalence and the checks of the layout groups need
a final netlist and database, which no run has made yet.
