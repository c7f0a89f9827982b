Thaw-CHK design review
======================

The plan was reviewed before design work by working concrete cases through
it step by step: ordinary operation, limits, errors and mode changes, and
the budgets for area, pins, timing, clock and power. Each finding below was
shown with a failing case. The fix is now part of *Thaw-CHK specification*
and *Thaw-CHK interface*, and the last column names the testbench run
(``+test=NAME``) or the flow run that must show it. The testbench runs are the
twelve runs of the sign-off command's bench check, and each passes at three
lanes, the width that the design ships at. A build at four lanes fails every
run at its first bundle, because the retire port's split handles three lanes
only; the earlier text here said that every run passed at four lanes too,
which was wrong. Finding 16 came later, from the first placement at three
lanes, and its fix was reviewed in the same way. Findings 17 to 21 came from a
second pass over the design, with cases of memory ordering, store data,
uncached I/O, reset and port timing. The directed cases of 17 to 20 are in
the testbench runs named below, and 21 is shown by a flow run. Findings 22
and 23 came after RTL freeze, from a core-domain reset that meets a line
request and from uncached atomics, and each changed a rule at a port.
Seventeen findings are serious and six minor.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Bundle A misses, or meets a bank conflict, in S2 while bundle B, which
       hits, has already entered ``IN``, so B's verdict comes a whole fill
       later. A bundle of three hitting loads takes six cycles, and its
       second pair overwrites the first pair's load registers.
     - Serious
     - Every stall is taken in front of ``IN``. The tag read is driven from
       the pins or the skid register at the capture edge, so a miss is known
       in S1 while its own sub-bundle is still in ``IN``. The port splits a
       bundle after its second memory operation and before a second access to
       one bank. Each lane has its own load register.
     - The five-cycle bound is asserted on every verdict whose own
       operations hit, in every run. ``test=memory`` adds misses, same-bank
       pairs and bundles of three memory operations, and the mixed stream of
       ``test=workload`` sends bundles of three hitting ones. No run sends a
       bundle of four memory operations at three lanes, where none can occur.
       The four-lane build of ``test=memory`` sends them. ``test=port``
       predicts the entry edge and verdict cycle of every sub-bundle from the
       skid rules, in every lane combination and around a fill.
   * - 2
     - Two word stores to the two halves of one doubleword, or a narrow store
       followed in the next bundle by any access to its doubleword. The S2
       write of the read-modify-write meets the next access to the
       single-port macro, and one of them is lost or merges stale data.
     - Serious
     - The S2 write of a narrow store, word SC or AMO counts as an access.
       A sub-bundle that needs that bank in that cycle waits one cycle in the
       skid register.
     - ``test=memory``: both orders, within a bundle and across bundles.
       Random byte offsets in ``test=random`` (seeds 8 and 9),
       ``test=random_mem`` (seeds 10 and 12) and the last part of
       ``test=memory``.
   * - 3
     - ``amoswap.w`` sets a lock word, the checker cache keeps the old word,
       and a later ``lw`` is corrected to the stale value.
     - Serious
     - AMOs are checked in a memory pipe on both their old and new values,
       and the core's new value is written, or cleared by the flush if it is
       wrong. LR is a load, and a successful SC stores its data. Any other
       unchecked encoding that writes memory clears the valid bits of its
       set.
     - ``test=memory``: AMO then load, SC then load, a failed SC, LR, and an
       unchecked store encoding followed by a load of its line.
       ``test=faults``: a wrong AMO value in every lane position.
   * - 4
     - After ``sret`` the next PC comes from ``sepc``, so PC continuity fails
       on every return from a trap. With compressed code every 16-bit
       instruction fails it as well.
     - Serious
     - Continuity is taken as given, and counted, after MRET, SRET, ECALL and
       EBREAK, and into a lane marked by ``rt_redirect``. The length comes
       from ``insn[1:0]``, and RV64C is decoded.
     - ``test=control``: MRET, SRET, ECALL and EBREAK in each lane position,
       ``rt_redirect`` in each lane position, mixed 16-bit and 32-bit code,
       and a wrong PC after an unchecked encoding, which must fail because
       continuity is still checked there.
   * - 5
     - Under Sv39, ``ld a0, 8(sp)`` forms a virtual sum that never equals the
       physical ``rt_addr``. The lane restarts at the same PC until
       ``vd_fatal``.
     - Serious
     - The effective address is checked on bits 11 to 0 only. Translation is
       trusted, and the specification says so.
     - ``test=memory``: a mapped page whose virtual and physical page numbers
       differ, and a wrong page offset, which must fail. ``test=faults``: a
       wrong effective address in every lane position.
   * - 6
     - A core-domain reset alone in mid-traffic discards bundles that the
       core is still waiting on, so the next verdict is applied to the wrong
       bundle. A later restore would also send registers that are still
       unknown.
     - Serious
     - Leaving a core-domain reset ends with a resync flush. The core resends
       from its oldest uncommitted instruction, whose PC and epoch are taken
       unchecked, and the watchdog arms at that bundle. A restore sends only
       known registers.
     - ``test=core_reset``: three core-domain resets alone in mid-traffic,
       one with a line request outstanding and one with sub-bundles awaiting
       their verdicts, with the core offering bundles from the first cycle
       after each reset ends, and a restore after a reset with only the
       registers written since known. ``test=faults``: registers that the
       core changed during a reset are not compared, and a later operand
       failure restores only the known ones.
   * - 7
     - The core waits in WFI for an interrupt. The watchdog restarts it at
       the WFI again and again and raises ``vd_fatal`` on a healthy core. A
       slow fill triggers it too.
     - Serious
     - New input ``rt_pending``. The watchdog counts only while
       ``rt_pending`` is high, ``rt_ready`` is high and no miss is
       outstanding.
     - ``test=control``: a long idle with ``rt_pending`` low, a fill delayed
       beyond the limit, a real hang, which must fire, and the watchdog
       disabled with limit 0. ``test=cfg_reset``: a hang at the default limit
       after a configuration-domain reset.
   * - 8
     - At four lanes the units add up to 58,000 to 61,000 cells, and at three
       to 46,000 to 47,000, so the rule of the nearer size may choose three,
       which caps retirement below the goal of four instructions per
       cycle.
     - Serious
     - ``LANES`` is set from the first synthesis at both values (logic cells,
       buffers aside), and the pins, outline and throughput limit follow it.
       The synthesis gave 104,606 logic cells at four lanes and 83,584 at
       three, so ``LANES`` is 3 and the goal of 3,990 retired instructions
       per 1,000 cycles is not met by design.
     - Flow run: both first syntheses, recorded in the run record *First
       synthesis at four and three lanes*. ``test=workload`` measures 3,000
       retired instructions per 1,000 cycles at three lanes.
   * - 9
     - ``IN`` behind one clock gate needs three buffer levels under the gate,
       a register's gate only one. The branches differ by 70 to 100 ps at SS
       against 80 ps of skew.
     - Serious
     - Every gate drives 64 to 128 flops, cloned per lane and field group,
       and all gates sit at one level of the tree. Shallow branches are
       padded after the tree is built.
     - Flow run: clock tree, with the skew and insertion report. No such run
       is recorded yet, so the finding is not yet covered.
   * - 10
     - An AXI read of an error counter is accepted while the core domain is
       in reset.
     - Minor
     - The AXI ready outputs are low while either reset is active.
     - ``test=core_reset`` and ``test=cfg_reset``: an access started during
       each reset, which must wait and then complete after the reset ends.
       In every run the bench fails an AXI ready output that is high in any
       ``clk_core`` cycle after the edge at which either reset becomes
       active, up to the edge at which it ends (*Thaw-CHK interface*,
       section Resets).
   * - 11
     - The farthest data macro of a column lies 80 um from the load
       registers, not 40 um.
     - Minor
     - The load registers sit at the middle of the channel, and the S2
       budget uses 80 um.
     - Flow run: placed timing of the data read path. No such run is
       recorded yet, so the finding is not yet covered.
   * - 12
     - The data macros' supply stripes run east to west on M4, parallel to
       M8, so only an M9 strap that crosses a macro reaches them.
     - Minor
     - Each macro column gets its own M9 straps.
     - Flow run: static IR drop at each macro. Run ``grid-p1`` reads 1.33%
       at the worst tag macro and 0.67% at the worst data macro on the
       placed design. The sign-off figure waits for a whole run.
   * - 13
     - With random doubleword offsets, two memory operations per cycle fall
       to about 1.78.
     - Minor
     - The throughput is stated for operations on distinct banks, and the
       workload's address pattern is given beside the figure.
     - ``test=workload``: the random-offset figure, reported beside the main
       figures.
   * - 14
     - The kit's 10 um macro halo makes a column of eight 243 um tall,
       taller than the core.
     - Minor
     - Macros abut within a column, with halos only on faces toward
       standard-cell rows.
     - Flow run: floorplan, and the floorplan check in CI.
   * - 15
     - Alternating bundles of three and one memory operations run below two
       memory operations per cycle, because the slots do not cross bundle
       boundaries.
     - Minor
     - None. The stated throughput applies to bundles of at most two memory
       operations. A verdict marks its lanes in their retire-bundle
       positions, so a sub-bundle never spans two bundles.
     - ``test=workload``: the mixed-stream figure.
   * - 16
     - With the plan's one-bundle skid register, the next state of
       ``rt_ready`` is whether the skid will be full after the edge. That
       depends on the retire pins through the memory-operation decode and the
       sub-bundle split, and on the S1 miss. In the first placement at three
       lanes this path into ``rt_ready`` failed by 207 ps at the slow corner.
     - Serious
     - The skid register holds two whole bundles, and an order bit keeps the
       older one first. A taken bundle goes into a free entry, or straight
       into ``IN`` when nothing waits ahead of it. ``rt_ready`` is loaded low
       when a restore or the resync is in progress, when both entries are
       full, or when one is full and a bundle is taken, so it depends only on
       registered state and the take.
     - The twelve testbench runs pass on the new port. These cases were also
       worked through it cycle by cycle: one bundle a cycle, a bundle split
       into three sub-bundles while more arrive, a miss in ``IN`` while both
       entries fill, a flush with one entry full and a bundle taken at the
       kill edge, a bundle dropped for its epoch, a core-domain reset in
       mid-traffic, a register restore and the bank hold. No fault was found.
       In ``test=workload`` both entries are full in 746 cycles, and ``IN``
       never waits for a bundle while ``rt_ready`` is low, except in reset.
       No placement of the new port is recorded yet. The skid's own valid and
       mask flops still take the split and the miss hold from the pins, as
       they did in the failing run, so that placement must show them too.
       The pipeline model of *Checker cache protocol models* checks the two
       entries, the order bit and the ready rule, and fails when the rule
       ignores the bundle taken now (trace B3). ``test=port`` checks
       ``rt_ready`` in every cycle of its cases against the rule, with both
       entries full behind a miss and a bundle taken at the kill edge.
   * - 17
     - An ``sd`` to line A hits and writes the cache in S1. In the next cycle
       an invalidation from the L2 clears A's set, and a load of the same
       doubleword two bundles later misses. If the line request left at once,
       the L2 would answer without the store, whose verdict is still in the
       pipeline, and the load would be corrected to the stale value. An
       unchecked store encoding (``fsd``) clears its set in S1 and leads to
       the same request with no invalidation at all.
     - Serious
     - ``l2_req_valid`` stays low while an older cached store, successful
       SC, AMO or unchecked encoding that writes memory is in S2 to S5 or in
       the verdict register. Stores, SCs and AMOs already held it. The
       unchecked encodings were missing and are now tracked in the same
       stage rows.
     - Directed case in bench run ``test=memory``: the ``sd``, the
       invalidation one cycle later and the load, and the same with ``fsd``
       in place of ``sd``. The reference model case
       ``tests/cases/model_wipe_request.json`` gives the order of the verdict
       and the request.
   * - 18
     - The core retires ``sd x2, 0(x1)`` with ``rt_src2`` = 5, the value of
       x2, but ``rt_sdata`` = 7. Without a store data check the store
       commits and memory holds 7.
     - Serious
     - None needed in the RTL. S2 compares ``rt_sdata`` with rs2 in all 64
       bits for every store and SC, and a mismatch fails the lane with cause
       check. The lane does not commit, the core restarts at its PC, and the
       flush clears the line that the store wrote. The interface now states
       the compare exactly, and the reference model makes it for uncached
       stores and failed SCs as the RTL does.
     - Directed case in bench run ``test=faults``: wrong store data in each
       lane position and at each access width, on an uncached store and on a
       failed SC. Reference model case ``tests/cases/model_store_data.json``.
   * - 19
     - A bundle holds an older lane that fails and a younger uncached load
       from a receive FIFO, which the core has already performed. The flush
       makes the core perform the load again, and one entry of the FIFO is
       lost.
     - Serious
     - A rule for the core in *Thaw-CHK interface*, section Memory: it
       performs an uncached load only when every older instruction has
       committed, and sends it in lane 0. The checker does not enforce it,
       because only the core knows when it performed the access. Finding 23
       extends the rule to LR and AMO.
     - The testbench's retire driver must obey the rule, and an assertion in
       every run must fail on a bundle taken with an uncached load that
       breaks it. Directed case in bench run ``test=memory`` (uncached I/O).
   * - 20
     - After a core-domain reset the checker adopts the PC and epoch of the
       first bundle that it takes. A bundle that the core still offers from
       before the reset is taken as the resent one, and because the epoch is
       one bit, a stale bundle sent later matches half the time. Verdicts are
       then applied to the wrong instructions.
     - Serious
     - New input ``rt_resync``, which the core sets on the first bundle after
       the resync verdict. Until that bundle is taken the port takes and
       drops every bundle, as it drops one of a stale epoch, and then adopts
       the resync bundle's PC and epoch. ``rt_resync`` is sampled at the take
       like ``rt_epoch``, so ``rt_ready`` does not depend on it.
     - Directed case in bench run ``test=core_reset``, after each of three
       resets in mid-traffic: bundles of both epochs without ``rt_resync``
       after the resync verdict, then the resync bundle, and ``rt_resync``
       set outside the wait, where it is ignored.
       Reference model case ``tests/cases/model_resync_drop.json``.
   * - 21
     - The core's clock is balanced with this block's, so both have several
       hundred picoseconds of insertion delay. Port delays measured from an
       ideal clock edge would let setup gain that delay and make hold repair
       pad every retire input, and the input paths would fail in silicon
       although they pass in analysis.
     - Serious
     - None needed. Every port delay is given from the registers' mean clock
       arrival at each corner (``at_mean_arrival`` in the constraints), which
       stands for the core's equal latency. The flow reads the constraints
       again once the tree is built, before timing repair, so setup and hold
       are repaired against it.
     - Run ``rel1``, the tree stage's report: the input delay of
       ``rt_valid`` is counted from ``s3_res[1012]/CLK`` at 260.5 ps at the
       fast corner (*First clock trees*, section Port reference).
   * - 22
     - The L2 takes a line request, and a core-domain reset follows before
       the fill. The L2 does not see the reset and sends the beats once
       ``l2_fill_ready`` rises again. By then the resent bundle has missed
       and raised its next request, so the checker writes the old beats as
       that line, and loads are corrected to the old line's data. A beat 1
       whose beat 0 was taken before the reset completes a line with four
       doublewords never filled.
     - Serious
     - A beat is written only once the L2 has taken the request, which a
       flop already shows. The L2 must send the beats of a request that it
       took before the reset and take no new request until the edge after
       the last of them. A request still waiting for ``l2_req_ready`` is
       withdrawn by the reset. The address of a beat stays unread, because
       the order of the beats and the one request at a time identify it.
     - Bench run ``test=core_reset``: after each reset with a request taken,
       the L2 sends the owed beats with wrong data once the next request is
       raised, and a second reset withdraws a request that waits for
       ``l2_req_ready``. The RTL before the fix fails the run with value and
       operand verdicts. Reference model case
       ``tests/cases/model_owed_beats.json``.
   * - 23
     - A bundle holds an older lane that fails and a younger ``amoadd.w`` to
       a device register, or an ``lr.w`` from a receive FIFO. The core has
       performed it, and the flush makes it perform it again, so the device
       counts twice or loses an entry.
     - Serious
     - The rule of finding 19 covers uncached LR and AMO as well as loads. The
       checker does not enforce it.
     - The take assertion of every run covers LR and every AMO, and
       ``test=memory`` sends each in lane 0 behind its older verdicts. With
       ``+break_uncached_rule`` the assertion fails on a load, an LR and an
       AMO in lane 1 and on a load sent early.
