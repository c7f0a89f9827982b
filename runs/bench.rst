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

Cases of the second design pass
-------------------------------

The bench gained the directed cases of findings 17 to 20 of *Thaw-CHK design
review*, and better tests for the three survivors above. Every case was run
on the RTL that carries ``rt_resync`` (merge commit 7db5153), and the bench
of commit 3f7b9cf passes all twelve runs in 4.6 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - A store that hits, an invalidation of its set in the next cycle and a
       load of the same doubleword two bundles later that misses, for
       ``sd``, ``sw``, ``sb``, ``sc.d``, ``sc.w``, ``amoadd.d``,
       ``amoswap.w`` and ``amoxor.w``, and ``fsd`` with no invalidation
     - ``test=memory``
     - pass
   * - A wrong store data bit at the top of the access, inside it and, for
       narrow accesses, above it, for ``sb``, ``sh``, ``sw``, ``sd``,
       ``sc.w``, ``sc.d``, failed SCs and uncached stores, in every lane
     - ``test=faults``
     - pass
   * - An uncached load only in lane 0 and only with no older verdict
       outstanding, asserted on every bundle taken
     - all twelve
     - pass
   * - Stale bundles of both epochs without ``rt_resync`` after each of three
       core-domain resets in mid-traffic, then the resync bundle, and a stray
       ``rt_resync`` on one bundle in five elsewhere
     - ``test=core_reset``
     - pass
   * - The replacement order through both pipes in all 64 sets
     - ``test=memory``
     - pass
   * - C.SWSP with each offset bit set and clear in every lane, hitting and
       held in ``IN`` by its own miss, with right and wrong data
     - ``test=faults``
     - pass
   * - C.SRLI, C.SRAI, C.ANDI and the register forms in every lane, right and
       with a wrong result, hitting and held in ``IN``
     - ``test=control``
     - pass

The L2 model now answers a line request with the line as it stood when
``l2_req_valid`` rose, so a store whose verdict was still inside the checker
is missing from the fill. On a scratch copy of the RTL without the store wait
on ``l2_req_valid``, the ``sd`` case failed because the load was corrected to
the stale value::

   ERROR cycle 1412: bundle 126 mask 0001: vd_cause 1, expected 0 (lane -1)

The retire driver holds a bundle that leads with an uncached load until every
older verdict has left, and never puts one in another lane. The scratch run
``+test=memory +seed=2 +break_uncached_rule``, which is not one of the twelve,
breaks each half of the rule once::

   ERROR cycle 1078: uncached load rule: bundle taken with an uncached load in lane 1
   ERROR cycle 1093: uncached load rule: bundle taken while 1 older sub-bundles await their verdicts
   BENCH FAIL: 2 errors

On a scratch copy whose port takes ``rt_resync`` as always high, which is the
behaviour before the input was added, ``test=core_reset`` gave the stale
bundle taken after the first reset a verdict of its own::

   ERROR cycle 563: bundle 66 mask 0111: vd_commit 011, expected 111
   ERROR cycle 584: bundle 67 mask 0111: vd_cause 4, expected 0 (lane -1)

The store data case first expected a wrong bit above the access width to be
ignored, and the RTL failed those lanes with cause check. *Thaw-CHK
interface*, section Retire fields by instruction, now compares all 64 bits
for every store and SC, and the bench follows it, in the random faults too.

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants caught (all)
     - Mutants caught (control)
     - Lines
     - Branches
   * - twelve runs, commit 2670ef0
     - 29 of 30
     - 20 of 20
     - not run
     - not run
   * - twelve runs, commit 3f7b9cf
     - 29 of 30
     - 20 of 20
     - 99.8%
     - 98.8%
   * - twelve runs, commit 672d2ca
     - 29 of 30
     - 20 of 20
     - not run
     - not run

The two pipe 0 mutants of the pair bit, and the same condition inverted, are
caught by the pass over every set. The earlier orders ran in 17 sets only. The C.SWSP mutant of lane 2 is caught by ``test=faults``. One
mutant survives: the ``2'b10`` item of the C.ANDI case in
``rtl/chk_rvc_expand.sv`` stuck at 1 in lane 2. The directed compressed forms
in ``test=control`` did not catch it, even when they wait in the skid
register (commit 672d2ca), and the prover left it undecided, so it is not
known whether any input shows it.

The C.ANDI item in lane 2
-------------------------

The survivor of the second design pass is the ``2'b10`` item of the C.ANDI
case in ``rtl/chk_rvc_expand.sv`` (line 148) stuck at 1 in lane 2's decoder.
In the multiplexer tree that Yosys builds for that case, the C.ANDI item
then wins for every value of ``insn[11:10]``, so C.SRLI, C.SRAI and the six
register forms (C.SUB, C.XOR, C.OR, C.AND, C.SUBW, C.ADDW) all expand to
ANDI. The lane's ALU controls are decoded from the compressed bits
themselves and its operands are the core's, so every value comes out as
before. The only difference that reaches an output is that ANDI reads no
rs2, so the register forms lose the compare of ``rt_src2`` with the
register file.

The input that shows it is a register form in lane 2 whose ``rt_src2``
differs from a known register. *Thaw-CHK interface*, section Verdict,
expects cause operand, no commit of lane 2, a restore and a restart at its
PC. The earlier compressed cases sent right and wrong results only, and the
operand faults of ``test=faults`` use 32-bit forms. ``test=control`` now
sends each of the nine forms in every lane with a wrong rs1 and, for the
register forms, a wrong rs2, once with the result of the right operands and
once with the result that the core would compute from the wrong one. A
bundle that commits follows each case, so that the restarts of lane 0 do
not add up to the retry limit. The case adds about 4,100 cycles to the run.

The mutant build of the sign-off run, rebuilt with the new bench and run
with that mutant selected, gave cause value for the first form of the
case and let the lane commit for the second::

   ERROR cycle 7491: bundle 425 mask 0111: vd_commit 111, expected 011
   ERROR cycle 7491: bundle 425 mask 0111: vd_cause 1, expected 3 (lane 2)
   ERROR cycle 7505: bundle 427 mask 0111: vd_commit 111, expected 011
   ERROR cycle 7505: bundle 427 mask 0111: vd_cause 0, expected 3 (lane 2)

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants caught (all)
     - Mutants caught (control)
     - Lines
     - Branches
     - Twelve runs
   * - commit 7fb53f4
     - 29 of 30
     - 20 of 20
     - not run
     - not run
     - 3.3 s
   * - commit f93cc3f
     - 30 of 30
     - 20 of 20
     - 99.9%
     - 99.1%
     - 3.5 s

Both rows come from the same draw of the sign-off command (``--only
lock,design,bench,mutants``, with ``coverage`` added in the second), which
also proved two mutants of each class equivalent and replaced them. Every
run passed on the unmutated RTL. The lock check had nothing to compare and
was reported as not applicable.

Power-up on the netlists
------------------------

The sign-off command's gate-level check runs the twelve runs on the
synthesised and the final netlist, each from three random starts of every
flop and memory (``seed1`` to ``seed3``) and from all ones. It was run in a
scratch checkout of the bench on the synthesised netlist of run ``rel2`` and,
in place of a final netlist, on a placed database of the same design written
out by the final stage. No item passed. On the synthesised netlist every run
failed from ``seed1``, ``seed3`` and all ones, and on the placed one from all
four starts, always in the first two cycles::

   thaw_chk_tb: test workload seed 1 period 1.176 ns lanes 3
   ERROR cycle 1: unexpected resync verdict
   [1] resync verdict, 1 cycles after the reset pin rose
   ERROR cycle 1: line request for an uncached address 3fed7ef24
   BENCH FAIL: 2 errors

From all ones the AXI monitor also reported ``cfg_bvalid without a complete
write`` and ``cfg_rvalid without a read`` in cycle 2.

The block's flops have synchronous resets behind the two-flop reset
synchroniser, so at power-up the outputs carry the flops' start values until
the synchronised reset has reached them, three edges after the reset pin
falls. The bench checked the verdict, L2 and AXI outputs from the first
cycle. Verilator starts the RTL with every flop at 0, which hid this. The
design was right, and the RTL is unchanged. *Thaw-CHK interface*, section
Resets, now states that the outputs of each domain are unspecified at
power-up until its reset has been held low for the four cycles of its clock
that the integration notes require.

The bench now reads every output of the block as 0 until ``rst_core_n`` has
been held low for four ``clk_core`` edges (retire ready, verdict and L2) and
``rst_cfg_n`` for four ``clk_cfg`` edges (AXI). It drives its inputs in that
window as before. The window closes once, at power-up, so the checks around
a mid-run reset are those of the earlier bench. From the fifth cycle of the
power-up reset the bench checks that the verdict, retire ready and L2
outputs are idle, as it does at a mid-run reset. The earlier bench began
those checks in cycle 9. On the RTL the twelve runs give the same figures as
before, and ``test=workload`` the same 5,182 cycles.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starts
     - Runs passing at 47fd300
     - Runs passing at 1d42a53
   * - Synthesised (``rel2``)
     - ``seed1``, ``seed3``, ones
     - 0 of 12
     - 12 of 12
   * - Synthesised (``rel2``)
     - ``seed2``
     - 12 of 12
     - 12 of 12
   * - Placed, written as final
     - ``seed1`` to ``seed3``, ones
     - 0 of 12
     - 12 of 12
   * - Gate-level check
     - all
     - 0 of 24 items (432 s)
     - 24 of 24 items (423 s)

On the RTL the command's ``--only lock,design,bench,mutants,coverage`` at
commit 1d42a53 still catches 30 of 30 mutants and 20 of 20 in control, and
covers 99.9% of lines and 99.1% of branches, as at commit f93cc3f.

The pending row of the gate-level check has nothing under it in the scratch
checkout, and the command asks for its removal there. It stays, because the
whole run has not yet written a final netlist of its own. The lock check had
nothing to compare and was reported as not applicable.

Fixes after freeze
------------------

Four rules of *Thaw-CHK interface* were either broken by the frozen RTL or
not written down. Each fix came with a directed case in the bench, which was
run on the RTL before the fix and failed there, and all twelve runs pass
after it.

``rt_ready`` was cleared by the core reset copy, one edge after the reset
becomes active, so a bundle offered in the first cycle of a core-domain reset
was taken and lost. Its flop is now cleared from the synchroniser, one edge
earlier (commit a7cdf1c). ``test=core_reset`` keeps a bundle on the pins from
the cycle the reset pin falls, and adds a reset of a stream taken every
cycle::

   ERROR cycle 3038: rt_ready high during a core-domain reset
   ERROR cycle 3038: bundle taken in cycle 1 of a core-domain reset

An unchecked 16-bit encoding marked no register unknown, where the interface
marks the destination of every unchecked encoding. The decode now marks the
destination of the expansion, and the expansion gives C.FLD, C.FLDSP and the
reserved C.SUBW and C.ADDW forms their destination field (commit f72ce96).
``test=faults`` reads each destination after one encoding of each class, with
a value that the checker cannot know. Each of the six classes, run alone on
a scratch copy of the bench, fails on the old RTL, the first with::

   ERROR cycle 11451: bundle 1470 mask 0111: vd_cause 3, expected 0 (lane -1)

After a core-domain reset the L2 still sends the beats of a request that it
took before the reset. They can arrive while the checker's next request waits
for ``l2_req_ready``, and the old RTL wrote them as that line. A beat is now
written only once the L2 has taken the request (commit 983fdb0). The bench's
L2 sends such beats with inverted data as soon as the next request rises, and
takes no request until they are gone::

   ERROR cycle 631: bundle 76 mask 0111: vd_cause 1, expected 0 (lane -1)
   ERROR cycle 645: bundle 84 mask 0001: vd_cause 3, expected 0 (lane -1)

The uncached-load rule for the core now covers LR and AMO, and so does the
assertion on every take (commit 4e1e165). The RTL is unchanged. The scratch
run ``+test=memory +seed=2 +break_uncached_rule`` breaks the rule with a
load, an LR and an AMO in lane 1 and with a load sent early::

   ERROR cycle 1094: uncached read rule: bundle taken with an uncached load, LR or AMO in lane 1
   ERROR cycle 1109: uncached read rule: bundle taken while 1 older sub-bundles await their verdicts
   ERROR cycle 1110: uncached read rule: bundle taken with an uncached load, LR or AMO in lane 1
   ERROR cycle 1132: uncached read rule: bundle taken with an uncached load, LR or AMO in lane 1
   BENCH FAIL: 4 errors

The command's ``--only design,bench,mutants,coverage`` gave these figures
before and after the fixes.

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutants caught (all)
     - Mutants caught (control)
     - Lines
     - Branches
     - Twelve runs
   * - 0acc6b2, at freeze
     - 30 of 30
     - 19 of 20
     - 1,459 of 1,460
     - 566 of 571
     - pass
   * - 6aee4b9, after the fixes
     - 30 of 30
     - 19 of 20
     - 1,470 of 1,471
     - 570 of 575
     - pass, 2.8 s in all

The control survivor is the same in both, ``'!rst'`` stuck at 1 in
``rtl/chk_recovery.sv`` line 98. Neither the gate-level check nor timing has
run on the fixed RTL. The fixes add one path, from the core reset
synchroniser to the ``rt_ready`` flop, and one input to the fill drain from
the request flop, and no flop.

Not run
-------

Equivalence and the checks of the layout groups need a final netlist and
database, which no whole run has made yet. The gate-level check has run on
the synthesised netlist and on the placed stand-in above, but not on a
routed netlist.

Directed test of the retire port
--------------------------------

Run ``test=port`` checks the retire port's tag sets and skid against the
rules of *Thaw-CHK interface* (sections Acceptance and sub-bundles, Verdict
and Memory) and the decisions of *Checker cache protocol models*. It was
written from those documents before the rewrite of the port's tag address
and skid next state was looked at. Bundles are built from a plan when the
core offers them, so ``rt_valid`` stays high in every cycle of a case, and
after each case the bench replays the bundles that were taken. From the
split rule, the bank hold, the ``IN`` hold on a miss and the kill at the end
of a flushing verdict's cycle, it predicts the edge at which every
sub-bundle enters ``IN`` and the skid entries in use in every cycle. Each
verdict must then come in order, with the right ``vd_last`` and
``vd_commit``, exactly five cycles after its sub-bundle entered ``IN`` when
its own operations hit, and ``rt_ready`` must follow the ready rule in every
cycle. Every operation uses a line of its own set and tag, so a lookup in
any other set misses and raises a line request, which the hit cases forbid.
Invalid lanes carry a load or store encoding on a line that no case fills.

.. list-table::
   :header-rows: 1

   * - Case
     - What it sends
   * - Sets from the pins
     - Every lane combination of memory operations with every valid run that
       holds it, two passes over 16 classes (loads, stores, narrow stores,
       ``amoadd.d``, ``amoswap.w``, ``lr.d``, ``sc.w``, C.LD, C.SD, C.LDSP,
       C.SWSP), all hitting. Each bundle must enter ``IN`` from the pins.
   * - Around a fill
     - A bundle whose operation misses in pipe 0 or pipe 1 beside one that
       hits, then a pin bundle taken in each cycle from one before the edge
       that takes beat 1 to six after it, which covers the cycle of the
       fill's tag write and the edge at which ``IN`` reads its tags again.
   * - Split tails
     - Bundles split by a third operation or a repeated bank, each followed
       on the pins by the next bundle.
   * - Behind a miss
     - A miss in pipe 0, in pipe 1, in both pipes, and in the head of a
       bundle split on one doubleword, with five bundles behind it. Both
       entries must fill and ``rt_ready`` must fall.
   * - Three operations, one bank, bank hold
     - Bundles of three operations (one an uncached store), two operations
       on one doubleword or bank, and ``sw``, ``amoadd.w``, ``sc.w``, ``sb``
       and a split tail's ``sh`` followed by an access to their bank, with
       ``sd`` and other banks as controls.
   * - Flush at a skid write
     - A value failure followed by bundles of two or three loads, in six
       phases, so that a bundle is taken at the kill edge with the skid
       empty and with one entry in use. That bundle must enter ``IN`` one
       edge after the kill edge.

The documents leave two cycles open. The interface does not give the edge at
which ``IN`` reads its tags again after a fill, which the sweep measured at
two edges after the one that takes beat 1, and it does not give the entry
edge of the bundle kept at the kill edge, which the test takes as the next
edge. ``rt_ready`` in the cycle after the kill edge follows the ready rule
on the skid entries as they were before the kill.

Results
  The test passes at seeds 1 to 5 and 13 on the present RTL. With seed 13,
  as it runs in ``design.json``, it takes 2,340 cycles and 0.03 s, and it
  also passes on the rewrite of the port's tag address and skid next state
  (*Retire-port cone and capture clocks*, section The cone rebuilt in RTL),
  where the rest of the twelve runs pass as well. Sign-off allows twelve
  runs, so ``test=port`` takes the place of the third ``test=random`` run
  (seed 11). The command's ``--only lock,design,bench,mutants,coverage``
  gave these figures with three threads.

.. list-table::
   :header-rows: 1

   * - Commit
     - RTL
     - Mutants caught (all)
     - Mutants caught (control)
     - Lines
     - Branches
     - ``hit_latency_max``
   * - 7743b86
     - present port
     - 30 of 30
     - 19 of 20
     - 1,470 of 1,471
     - 570 of 575
     - 5
   * - 9d76802
     - rewritten port
     - 30 of 30
     - 19 of 20
     - 1,482 of 1,483
     - 570 of 575
     - 5

The same figures came from the bench before its ``l2_fill_ready`` check
(commit c3481be), on both ports. Both draws hold the same three mutants of
``chk_port`` (a skid valid bit in
the order bit's next state, the block of ``rt_ready`` and a constant in the
``IN`` reset), and all three are caught. The control survivor is the known
one of ``rtl/chk_recovery.sv`` line 98. The figures equal those of run
``rel9``, made on the same RTL and bench with the third random run in place
of ``test=port``, so the exchange costs nothing here.

Further draws
  The command's ``--seed`` draws other mutants for a review. Seeds 2 and 3
  met the bars on both ports and left the same survivors on each. Only the
  first showed a gap in the bench, which now checks the interface's rule
  that ``l2_fill_ready`` is low in the cycle after every message taken.

.. list-table::
   :header-rows: 1

   * - Seed
     - Survivor
     - What it changes
     - Outcome
   * - 2
     - ``fill_ready_q`` stuck at 1 (``rtl/chk_cache_ctrl.sv`` line 207)
     - ``l2_fill_ready`` stays high in the cycle after a message is taken
     - Caught once the bench checked the rule::

         ERROR cycle 84: l2_fill_ready high in the cycle after a fill message was taken
   * - 2
     - ``!(in_valid & in_wait)`` stuck at 1 in ``tag_read``
       (``rtl/chk_port.sv``)
     - The tag macros also read while ``IN`` waits for its fill. ``IN``
       reads them again after the fill, so no output sees the extra read.
     - Survives, not proved
   * - 3
     - A clock gate's ``test_enable`` stuck at 0
     - Only the scan shift mode
     - Survives
   * - 3
     - A data macro's enable stuck at 1 (``rtl/chk_mem_bank.sv`` line 70)
     - Reads that no pipe uses
     - Survives
   * - 3
     - The idle terms of ``watchdog_due`` stuck at 1
       (``rtl/chk_recovery.sv`` line 264)
     - The watchdog could fire while the count stands at the limit and the
       checker is not idle, which needs the core to stop being idle without
       sending a bundle
     - Survives, not proved
   * - 3
     - ``repeat_pc[1]`` stuck at 1 (``rtl/chk_writeback.sv`` line 116)
     - A restart at lane 1's PC counts as a repeat. Lane 0 of its bundle
       commits first, so the count starts again anyway
     - Survives, not proved
   * - 3
     - The reset of ``expected_pc`` lost (``rtl/chk_lanes.sv`` line 120)
     - The resync bundle's PC is taken unchecked after every reset
     - Survives, not proved

Scratch copies
  Three copies of ``chk_port`` were made wrong on purpose and not kept. With
  pipe 1's set taken from lane 0 in place of lane 1, the test failed in the
  first case::

     ERROR cycle 430: pins, pass 0: bundle 47 lanes 011 missed on a preloaded line
     ERROR cycle 430: pins, pass 0: bundle 48 does not enter IN from the pins

  With the test's first preload, two lines a bundle, the same copy hung in
  the preload instead, with one line requested again and again, so the
  preload now sends one load a bundle. With the repeated tag read after a fill losing to
  the pins, the sweep failed once the pin bundle met that read, the miss was
  requested twice and a load was corrected to a wrong value::

     ERROR cycle 1523: pin bundle -7 cycles after beat 1: 2 line requests since cycle 1491, expected 1
     ERROR cycle 1665: bundle 121 mask 0111: vd_cause 1, expected 0 (lane -1)

  With the skid's sets losing to the pins, the tail of the first split
  bundle missed::

     ERROR cycle 395: pins, pass 0: bundle 52 lanes 100 missed on a preloaded line

Not checked
  The test sends no unchecked store encoding, because it clears its set,
  and it runs at three lanes only. A scratch build at four lanes fails every
  one of the twelve runs at its first bundle (``vd_commit 0111, expected
  1111``), because the port's split has been written for three lanes since
  commit a1aab51, so the runs at four lanes that *Thaw-CHK design review*
  names no longer pass. A flushing verdict in it is always a
  value failure, and no case meets a register restore, a dropped bundle or
  a core-domain reset, which the other runs cover.
